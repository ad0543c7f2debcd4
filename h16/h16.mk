# The 16-lane derivative imc_h16
#
# The released design stays as the working tree holds it. The derivative's
# sources are the release 1.1 sources with H = 16: a copy under H16_BUILD with
# eco/'s patches and then this folder's. Its layout runs the shared flow scripts
# in a make of its own, with its own constraints and layout settings, which the
# released build never reads.

H16_BUILD := build/imc_h16
H16_SRC := $(H16_BUILD)/src
H16_STAMPS := $(H16_BUILD)/stamps
H16_PATCHES := eco/rtl.patch eco/model.patch eco/bench.patch h16/rtl.patch h16/model.patch h16/bench.patch
H16_SRC_KEY := $(call hash,$(H16_PATCHES) eco/copy_design.py $(ECO_COPIED),h16_src)

# The released abstract that the layout settings name for the pin order. A path
# in the settings is not hashed, so the floorplan's key takes the file here.
H16_PIN_ABSTRACT := views/imc.lef

# The flow constraints and layout settings, with the files that they source,
# which the stage keys hash; later 16-lane releases place theirs around them
H16_SOURCED := constraints/imc_h16_flow.sdc constraints/imc_scan_func.sdc constraints/imc_flow.sdc h16/layout.tcl

# The derivative's make: its build folder, sources, constraints and settings
H16_MAKE = $(MAKE) BUILD=$(H16_BUILD) RTL="$(addprefix $(H16_SRC)/,$(RTL))" \
    FUNC_SDC=constraints/imc_h16_func.sdc SHIFT_SDC=constraints/imc_h16_shift.sdc \
    FLOW_SDC=constraints/imc_h16_flow.sdc LAYOUT_SETTINGS=h16/layout.tcl CONFIG=imc_h16 \
    SETUP="flow/setup.tcl $(H16_SOURCED)" \
    FLOORPLAN_SOURCES="$(FLOORPLAN_SOURCES) $(H16_PIN_ABSTRACT)"

.PHONY: h16-src
h16-src: $(H16_STAMPS)/src.$(H16_SRC_KEY)

# Copy the design and patch it, as the ECO's copy is made
$(H16_STAMPS)/src.$(H16_SRC_KEY):
	mkdir -p $(H16_STAMPS)
	$(call patched_copy,$(H16_SRC),$(H16_PATCHES))
	rm -f $(H16_STAMPS)/src.*
	touch $@

# Layout stages and own checks of the derivative, each in the derivative's make
H16_TARGETS := synth floorplan place cts route eco final gds picture check-route check-route-case check-clocks \
               check-utilization check-floorplan sim-reset sim-scan equiv \
               check-clocks-case check-utilization-case check-floorplan-case sim-reset-case sim-scan-case
.PHONY: $(addprefix h16-,$(H16_TARGETS))
$(addprefix h16-,$(H16_TARGETS)): h16-src
	$(H16_MAKE) $(patsubst h16-%,%,$@)

# Pin edges and order against the released layout, which the derivative keeps
.PHONY: h16-check-pin-order h16-check-pin-order-case
h16-check-pin-order:
	python3 scripts/compare_pin_order.py $(BUILD)/6_final.def $(H16_BUILD)/6_final.def

# The same check on the released layout with two pins swapped, which it must refuse
h16-check-pin-order-case:
	CASES=$(H16_BUILD)/cases tests/cases/pin_order/run.sh $(BUILD)/6_final.def

# Self-contained constraints
# Each mode's SDC is written again with every file that it sources inlined,
# for the views and the model check. The sign-off helper stays sourced from
# where it is installed, as in the released constraints, because it ends its
# own reading with a return in some tools, which would end a merged file there.
# A later release of the block calls these targets with its own build folder,
# name and file stem, and with its own layout make (H16_LAYOUT_MAKE) and
# constraints (H16_CONSTRAINTS, the stem of each mode's file).
H16_NAME ?= h16
H16_CONSTRAINTS ?= constraints/imc_h16
H16_STEM ?= imc_h16
H16_LAYOUT_MAKE ?= $(H16_MAKE)
H16_SDC := $(H16_BUILD)/sdc
H16_MODES := func:$(H16_SDC)/$(H16_STEM)_func.sdc shift:$(H16_SDC)/$(H16_STEM)_shift.sdc
SDC_HELPER := /opt/signoff/sdc.tcl

.PHONY: h16-sdc h16-check-sdc h16-check-sdc-case
h16-sdc:
	for mode in func shift; do \
	    tclsh scripts/merge_sdc.tcl -keep $(SDC_HELPER) \
	        -title "$(H16_STEM) constraints, $$mode mode, written by make $(H16_NAME)-sdc (scripts/merge_sdc.tcl) from" \
	        -title "$(H16_CONSTRAINTS)_$$mode.sdc and the files that it sources. Do not edit." \
	        $(H16_CONSTRAINTS)_$$mode.sdc $(H16_SDC)/$(H16_STEM)_$$mode.sdc || exit 1; \
	done

# Time the routed block under the sourced and the written SDC of each mode and
# corner, two sessions side by side, and compare the worst endpoints and the
# constraints that the timer holds. The port groups' clocks, budgets, lags and
# worst slack are listed from the written SDC's timing. The layout stage is a
# variable, so that a caller can check a layout that is already built.
H16_FINAL = $(H16_BUILD)/6_final
H16_LOGS := $(H16_BUILD)/logs
H16_SDC_CHECK := $(H16_BUILD)/sdc_check
H16_FINAL_STAGE ?= h16-final
h16-check-sdc: h16-sdc $(H16_FINAL_STAGE)
	mkdir -p $(H16_LOGS)
	status=0; \
	for mode in func shift; do \
	    for corner in SS FF; do \
	        pids=; \
	        for kind in sourced written; do \
	            sdc=$(H16_CONSTRAINTS)_$$mode.sdc; \
	            [ $$kind = sourced ] || sdc=$(H16_SDC)/$(H16_STEM)_$$mode.sdc; \
	            out=$(H16_SDC_CHECK)/$${mode}_$${corner}_$$kind; \
	            rm -rf $$out; \
	            CORNER=$$corner OUT=$$out NETLIST=$(H16_FINAL).v SPEF=$(H16_FINAL).spef SDC=$$sdc \
	                $(CHECKER) -threads $$(( ($(THREADS) + 1) / 2 )) scripts/sdc_timing.tcl \
	                > $(H16_LOGS)/sdc_timing_$${mode}_$${corner}_$$kind.log 2>&1 & \
	            pids="$$pids $$!"; \
	        done; \
	        for pid in $$pids; do wait $$pid || status=1; done; \
	        grep -h '^sdc:' $(H16_LOGS)/sdc_timing_$${mode}_$${corner}_*.log; \
	        python3 scripts/compare_sdc.py "$$mode $$corner" $(H16_SDC_CHECK)/$${mode}_$${corner}_sourced \
	            $(H16_SDC_CHECK)/$${mode}_$${corner}_written 2>&1 | tee $(H16_LOGS)/compare_sdc_$${mode}_$$corner.log \
	            || status=1; \
	        python3 scripts/port_groups.py $$mode $$corner $(H16_SDC_CHECK)/$${mode}_$${corner}_written 2>&1 \
	            | tee $(H16_LOGS)/port_groups_$${mode}_$$corner.log || status=1; \
	    done; \
	done; exit $$status

# The same comparison on a written func SDC whose cancellation outputs have a
# maximum delay 1 ps longer, which it must refuse. A caller whose own target
# has just run the check sets H16_SDC_CASE_STAGE empty.
H16_SDC_CASE_STAGE ?= h16-check-sdc
h16-check-sdc-case: $(H16_SDC_CASE_STAGE)
	NETLIST=$(H16_FINAL).v SPEF=$(H16_FINAL).spef SOURCED=$(H16_SDC_CHECK)/func_SS_sourced CASES=$(H16_BUILD)/cases \
	    CHECKER="$(CHECKER)" THREADS=$(THREADS) tests/cases/check_sdc/run.sh $(H16_SDC)/$(H16_STEM)_func.sdc

# Hand-off views
# The derivative's files are named by its configuration, imc_h16, so that none
# can be taken for a release 1.1 file, while the cell in them stays imc, the top
# module of its netlist and GDS. Each mode's timing model and the model check
# read the self-contained SDC.
H16_VIEW_STEM := $(H16_STEM)
H16_VIEW_VARS := MODES="$(H16_MODES)" VIEW_STEM=$(H16_VIEW_STEM) VIEWS_STAGE= FINAL_STAGE= MODELS_STAGE=
H16_VIEWS_STAGE ?= h16-gds
.PHONY: h16-views h16-copy-views h16-check-models h16-check-models-case
h16-views: $(H16_VIEWS_STAGE) h16-sdc
	$(H16_LAYOUT_MAKE) views $(H16_VIEW_VARS)

# Copy the abstract and the models to views/h16, where sign-off compares them
# with the built ones. The netlist, SPEF and GDS are never committed.
H16_KEPT_VIEWS ?= views/h16
H16_KEPT_FILES := $(H16_VIEW_STEM).lef $(foreach model,func_SS func_FF shift_SS shift_FF,$(H16_VIEW_STEM)_$(model).lib)
h16-copy-views:
	mkdir -p $(H16_KEPT_VIEWS)
	cp $(addprefix $(H16_BUILD)/views/,$(H16_KEPT_FILES)) $(H16_KEPT_VIEWS)/
	cd $(H16_KEPT_VIEWS) && sha256sum $(H16_KEPT_FILES)

# Port timing through each model against the routed block. A caller that has
# just written the views sets H16_MODELS_STAGE empty.
H16_MODELS_STAGE ?= h16-views
h16-check-models: $(H16_MODELS_STAGE)
	$(H16_LAYOUT_MAKE) check-models $(H16_VIEW_VARS)

# The same check on a func model with one setup arc 20 ps shorter, which it must refuse
H16_MODELS_CASE_STAGE ?= h16-check-models
h16-check-models-case: $(H16_MODELS_CASE_STAGE)
	BUILD=$(H16_BUILD) VIEW_STEM=$(H16_VIEW_STEM) CHECKER="$(CHECKER)" THREADS=$(THREADS) tests/cases/check_models/run.sh

# Rebuilt netlist, parasitics and GDS against the release 1.2 record, and the
# record check's failing cases on them
.PHONY: h16-release-check h16-release-check-case
h16-release-check:
	$(MAKE) release-check RELEASE=1_2 RELEASE_BUILD=$(H16_BUILD)

h16-release-check-case:
	$(MAKE) release-check-case RELEASE=1_2 RELEASE_BUILD=$(H16_BUILD) CASES=$(H16_BUILD)/cases

# Own checks of the derivative's layout and views, and their failing cases
.PHONY: h16-own-checks h16-own-cases
h16-own-checks: h16-check-clocks h16-check-utilization h16-check-floorplan h16-check-route h16-sim-reset h16-sim-scan \
                h16-check-pin-order h16-equiv h16-check-sdc h16-check-models
h16-own-cases: h16-check-clocks-case h16-check-utilization-case h16-check-floorplan-case h16-check-route-case \
               h16-sim-reset-case h16-sim-scan-case h16-check-pin-order-case h16-check-sdc-case h16-check-models-case \
               h16-release-check-case

# Refresh the derivative's generated tables of the integration notes from its
# committed abstract, the own checks and constraint timing of this build, and
# its whole sign-off; RUN names the layout
.PHONY: h16-integration-tables
h16-integration-tables:
	python3 scripts/integration_tables.py --doc doc/integration.rst --section h16 --lef $(H16_KEPT_VIEWS)/$(H16_VIEW_STEM).lef \
	    --released-lef views/1_1/imc.lef --clocks $(H16_LOGS)/check_clocks_SS.log $(H16_LOGS)/check_clocks_FF.log \
	    --chains $(H16_LOGS)/scan_chains.log \
	    --lags $(H16_LOGS)/sdc_timing_func_SS_written.log $(H16_LOGS)/sdc_timing_func_FF_written.log \
	    --sdc $(H16_SDC)/imc_h16_func.sdc \
	    --power build/signoff/imc_h16/report.json imc_h16 \
	    --run "$${RUN:-layout of commit $$(git rev-parse --short HEAD)}"
