# Release 1.1.1, the 1.1 layout under corrected functional constraints
#
# The released func constraints of 1.0 and 1.1 put the neighbors' clock edges
# before their insertion limits at SS. Release 1.1.1 times the 1.1 routed
# database under constraints of its own, which set the neighbors' lags again
# (constraints/imc_1_1_1_*.sdc). Its ECO stage lists every path that fails
# under the 1.1.1 flow constraints; none fails, so the 1.1.1 layout is the 1.1
# layout, whose files the stage takes as they are. 1.0 and 1.1 keep their
# constraints, layouts and sums.

E111_BUILD := build/imc_1_1_1
E111_STAMPS := $(E111_BUILD)/stamps
E111_LOGS := $(E111_BUILD)/logs
E111_CASES := $(E111_BUILD)/cases
E111_START := $(ECO_BUILD)/6_final
E111_STEM := imc_1_1_1
E111_FLOW_SDC := constraints/imc_1_1_1_flow.sdc
E111_FLOW_SOURCES := $(E111_FLOW_SDC) constraints/imc_1_1_1_lags.sdc $(FLOW_SDC)
E111_LAYOUT_FILES := odb def v spef gds
E111_ECO_KEY := $(call hash,erratum/eco_paths.tcl scripts/read_block.tcl scripts/read_views.tcl scripts/read_corner.tcl \
                  $(E111_FLOW_SOURCES),$(ECO_GDS_KEY))

# ECO stage: time the 1.1 routed database at SS and FF under the 1.1.1 flow
# constraints, a session a corner side by side, and list every failing
# endpoint. It fails if any path fails, since that path needs a timing ECO;
# otherwise it takes the 1.1 final files as the 1.1.1 layout.
.PHONY: erratum-eco
erratum-eco: $(E111_STAMPS)/eco.$(E111_ECO_KEY)

$(E111_STAMPS)/eco.$(E111_ECO_KEY): | $(ECO_STAMPS)/6_gds.$(ECO_GDS_KEY)
	mkdir -p $(E111_STAMPS) $(E111_LOGS)
	rm -f $(addprefix $(E111_BUILD)/6_final.,$(E111_LAYOUT_FILES))
	status=0; pids=; \
	for corner in SS FF; do \
	    rm -rf $(E111_BUILD)/eco/$$corner; \
	    CORNER=$$corner OUT=$(E111_BUILD)/eco/$$corner NETLIST=$(E111_START).v SPEF=$(E111_START).spef \
	        SDC=$(E111_FLOW_SDC) $(CHECKER) -threads $$(( ($(THREADS) + 1) / 2 )) erratum/eco_paths.tcl \
	        > $(E111_LOGS)/eco_$$corner.log 2>&1 & \
	    pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h '^eco:' $(E111_LOGS)/eco_SS.log $(E111_LOGS)/eco_FF.log; exit $$status
	cp $(addprefix $(E111_START).,$(E111_LAYOUT_FILES)) $(E111_BUILD)/
	rm -f $(E111_STAMPS)/eco.*
	touch $@

# The stage on a copy of the flow constraints with a far longer clk_s lag,
# where it must list the cancellation outputs' hold paths and fail
.PHONY: erratum-eco-case
erratum-eco-case: $(ECO_STAMPS)/6_gds.$(ECO_GDS_KEY)
	E111_START=$(E111_START) CASES=$(E111_CASES) CHECKER="$(CHECKER)" THREADS=$(THREADS) tests/cases/erratum_eco/run.sh

# Self-contained constraints and the SDC check, by the derivative's targets with
# 1.1.1's build folder, file stem and constraints
E111_AS_H16 = H16_BUILD=$(E111_BUILD) H16_NAME=erratum H16_STEM=$(E111_STEM) H16_CONSTRAINTS=constraints/imc_1_1_1 \
    H16_KEPT_VIEWS=views/1_1_1
.PHONY: erratum-sdc erratum-check-sdc erratum-check-sdc-case
erratum-sdc:
	$(MAKE) h16-sdc $(E111_AS_H16)

erratum-check-sdc: erratum-eco
	$(MAKE) h16-check-sdc $(E111_AS_H16) H16_FINAL_STAGE=

# The released func constraints on the same layout at SS and FF: at SS the
# check must refuse all three neighbors' edges; the port groups of both corners
# give the released lags. Then the port group listing on a copy of the 1.1.1
# timing whose first scan input takes a lag, which it must refuse.
erratum-check-sdc-case: erratum-check-sdc
	E111_FINAL=$(E111_BUILD)/6_final CASES=$(E111_CASES) LOGS=$(E111_LOGS) CHECKER="$(CHECKER)" THREADS=$(THREADS) \
	    WRITTEN=$(E111_BUILD)/sdc_check/func_SS_written tests/cases/check_sdc_released/run.sh $(FUNC_SDC)

# Hand-off views of 1.1.1, written as 1.1's are, from its self-contained SDC
E111_SDC := $(E111_BUILD)/sdc
E111_VIEW_VARS := BUILD=$(E111_BUILD) MODES="func:$(E111_SDC)/$(E111_STEM)_func.sdc shift:$(E111_SDC)/$(E111_STEM)_shift.sdc" \
    VIEW_STEM=$(E111_STEM) VIEWS_STAGE= FINAL_STAGE= MODELS_STAGE=
E111_KEPT_VIEWS := views/1_1_1
.PHONY: erratum-views erratum-copy-views erratum-check-models erratum-check-models-case
erratum-views: erratum-eco erratum-sdc
	$(MAKE) views $(E111_VIEW_VARS)

erratum-copy-views:
	$(MAKE) h16-copy-views $(E111_AS_H16)

# Port timing through each model against the routed block, and its failing
# case. A caller that has just written the views sets E111_MODELS_STAGE empty.
E111_MODELS_STAGE ?= erratum-views
erratum-check-models: $(E111_MODELS_STAGE)
	$(MAKE) check-models $(E111_VIEW_VARS)

erratum-check-models-case: erratum-check-models
	BUILD=$(E111_BUILD) VIEW_STEM=$(E111_STEM) CHECKER="$(CHECKER)" THREADS=$(THREADS) tests/cases/check_models/run.sh

# The 1.1.1 abstract against 1.1's, as the 1.1 ECO's abstract comparison holds
# them, and its failing case with one pin shape moved
E111_LEF_VARS := LEF_BEFORE=views/1_1/imc.lef LEF_AFTER=$(E111_KEPT_VIEWS)/$(E111_STEM).lef \
    LEF_LOGS=$(E111_LOGS) LEF_CASES=$(E111_CASES)
.PHONY: erratum-lef erratum-lef-case
erratum-lef:
	$(MAKE) eco-lef $(E111_LEF_VARS)

erratum-lef-case:
	$(MAKE) eco-lef-case $(E111_LEF_VARS)

# Rebuilt netlist, parasitics and GDS against the release 1.1.1 record, and
# the record check's failing cases on them
.PHONY: erratum-release-check erratum-release-check-case
erratum-release-check:
	$(MAKE) release-check RELEASE=1_1_1 RELEASE_BUILD=$(E111_BUILD)

erratum-release-check-case:
	$(MAKE) release-check-case RELEASE=1_1_1 RELEASE_BUILD=$(E111_BUILD) CASES=$(E111_CASES)

# Own checks that the correction touches, and their failing cases. No cell is
# added, so the clock, utilization, floorplan, route, simulation and
# equivalence checks of release 1.1 stand for the same layout.
.PHONY: erratum-own-checks erratum-own-cases
erratum-own-checks: erratum-check-sdc erratum-check-models erratum-lef
erratum-own-cases: erratum-check-sdc-case erratum-check-models-case erratum-lef-case erratum-release-check-case \
                   erratum-eco-case

# The erratum section's table of the integration notes, from the port groups of
# the released and the corrected constraints on this build, by the shared
# generator; RUN names the layout
.PHONY: erratum-integration-tables
erratum-integration-tables:
	python3 scripts/integration_tables.py --doc doc/integration.rst --section erratum --lef $(E111_KEPT_VIEWS)/$(E111_STEM).lef \
	    --port-groups $(E111_LOGS)/released_port_groups_func_SS.log $(E111_LOGS)/released_port_groups_func_FF.log \
	        $(E111_LOGS)/port_groups_func_SS.log $(E111_LOGS)/port_groups_func_FF.log \
	    --tables "port lags" --run "$${RUN:-layout of commit $$(git rev-parse --short HEAD)}"
