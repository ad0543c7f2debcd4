# Gondalen-IMC build

include tools/tools.mk
include tb/bench.mk
include tb/reset_axi.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

THREADS ?= 8
BUILD := build/imc
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR THREADS

# Sources by stage
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
RTL := $(if $(RTL),$(RTL),$(wildcard rtl/*.sv))
FUNC_SDC := constraints/imc_func.sdc
SHIFT_SDC := constraints/imc_shift.sdc
FLOW_SDC := constraints/imc_flow.sdc
# Seed of synthesis, where a release names one; empty takes synthesis's default draw
SYNTH_SEED ?=
# A derivative's layout settings, which override the released figures of the
# flow scripts; the released build reads none
LAYOUT_SETTINGS ?=
SETUP := flow/setup.tcl $(FLOW_SDC) $(LAYOUT_SETTINGS)
FLOORPLAN_SOURCES := flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/grid.tcl
PLACE_SOURCES := flow/place.tcl flow/scan_swap.tcl flow/scan_stitch.tcl
CTS_SOURCES := flow/cts.tcl flow/clock_trunk.tcl flow/clock_insertion.tcl flow/macro_clocks.tcl flow/port_branch.tcl $(TRUNK_HOOK)
ROUTE_SOURCES := flow/route.tcl
ECO_SOURCES := flow/eco.tcl $(ECO_HOLD_HOOK)
FINAL_SOURCES := flow/final.tcl

# Content keys
# A stage's key hashes its own sources and the key of the stage before it, so a
# stage is redone when the content of anything upstream changes, whatever the dates.
hash = $(shell { echo $(2); sha256sum $(1) 2>&1; } | sha256sum | cut -c1-16)
SYNTH_KEY := $(call hash,$(RTL) tools/synth.tcl tools/tools.mk $(FUNC_SDC),synth$(SYNTH_SEED))
FLOORPLAN_KEY := $(call hash,$(SETUP) $(FLOORPLAN_SOURCES),$(SYNTH_KEY))
PLACE_KEY := $(call hash,$(SETUP) $(PLACE_SOURCES),$(FLOORPLAN_KEY))
CTS_KEY := $(call hash,$(SETUP) $(CTS_SOURCES),$(PLACE_KEY))
ROUTE_KEY := $(call hash,$(SETUP) $(ROUTE_SOURCES),$(CTS_KEY))
ECO_KEY := $(call hash,$(SETUP) $(ECO_SOURCES),$(ROUTE_KEY))
FINAL_KEY := $(call hash,$(SETUP) $(FINAL_SOURCES),$(ECO_KEY))
GDS_KEY := $(call hash,flow/stream_gds.py tools/tools.mk,$(FINAL_KEY))

STAMPS := $(BUILD)/stamps
CASES := $(BUILD)/cases
LOGS := $(BUILD)/logs
FLOW_ENV := BUILD_DIR=$(BUILD) NETLIST=$(BUILD)/1_synth.v FLOW_SDC=$(FLOW_SDC) TRUNK_HOOK=$(TRUNK_HOOK) \
            LAYOUT_SETTINGS=$(LAYOUT_SETTINGS)

.PHONY: all synth floorplan place cts route eco final gds early check-floorplan check-floorplan-case picture clean
all: place

synth: $(STAMPS)/1_synth.$(SYNTH_KEY)
floorplan: $(STAMPS)/2_floorplan.$(FLOORPLAN_KEY)
place: $(STAMPS)/3_place.$(PLACE_KEY)
cts: $(STAMPS)/4_cts.$(CTS_KEY)
route: $(STAMPS)/5_route.$(ROUTE_KEY)
eco: $(STAMPS)/5_eco.$(ECO_KEY)
final: $(STAMPS)/6_final.$(FINAL_KEY)
gds: $(STAMPS)/6_gds.$(GDS_KEY)

$(STAMPS) $(LOGS):
	mkdir -p $@

# Mark a stage done under its key, dropping its older keys
define finish
	rm -f $(STAMPS)/$(1).*
	touch $(STAMPS)/$(1).$(2)
endef

$(STAMPS)/1_synth.$(SYNTH_KEY): | $(STAMPS) $(LOGS)
	SYNTH_SEED=$(SYNTH_SEED) $(SYNTHESIZE) $(BUILD)/synth $(FUNC_SDC) $(RTL) 2>&1 | tee $(LOGS)/1_synth.log
	cp $(BUILD)/synth/imc.v $(BUILD)/1_synth.v
	$(call finish,1_synth,$(SYNTH_KEY))

$(STAMPS)/2_floorplan.$(FLOORPLAN_KEY): | $(STAMPS)/1_synth.$(SYNTH_KEY) $(LOGS)
	$(FLOW_ENV) $(ROUTER) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_floorplan.log
	$(call finish,2_floorplan,$(FLOORPLAN_KEY))

$(STAMPS)/3_place.$(PLACE_KEY): | $(STAMPS)/2_floorplan.$(FLOORPLAN_KEY)
	$(FLOW_ENV) $(ROUTER) flow/place.tcl 2>&1 | tee $(LOGS)/3_place.log
	$(call finish,3_place,$(PLACE_KEY))

$(STAMPS)/4_cts.$(CTS_KEY): | $(STAMPS)/3_place.$(PLACE_KEY)
	$(FLOW_ENV) $(ROUTER) flow/cts.tcl 2>&1 | tee $(LOGS)/4_cts.log
	$(call finish,4_cts,$(CTS_KEY))

$(STAMPS)/5_route.$(ROUTE_KEY): | $(STAMPS)/4_cts.$(CTS_KEY)
	$(FLOW_ENV) $(ROUTER) flow/route.tcl 2>&1 | tee $(LOGS)/5_route.log
	$(call finish,5_route,$(ROUTE_KEY))

# Repair the last timing and limit misses on the routed database
$(STAMPS)/5_eco.$(ECO_KEY): | $(STAMPS)/5_route.$(ROUTE_KEY)
	$(FLOW_ENV) ECO_HOLD_HOOK=$(ECO_HOLD_HOOK) $(ROUTER) flow/eco.tcl 2>&1 | tee $(LOGS)/5_eco.log
	$(call finish,5_eco,$(ECO_KEY))

$(STAMPS)/6_final.$(FINAL_KEY): | $(STAMPS)/5_eco.$(ECO_KEY)
	$(FLOW_ENV) $(ROUTER) flow/final.tcl 2>&1 | tee $(LOGS)/6_final.log
	$(call finish,6_final,$(FINAL_KEY))

# Merge the cell layouts into the routed DEF
$(STAMPS)/6_gds.$(GDS_KEY): | $(STAMPS)/6_final.$(FINAL_KEY)
	DEF=$(BUILD)/6_final.def GDS=$(BUILD)/6_final.gds $(STREAM) flow/stream_gds.py 2>&1 | tee $(LOGS)/6_gds.log
	$(call finish,6_gds,$(GDS_KEY))

# Early sign-off of the constraints and taps on the placed DEF
early: place
	signoff run signoff/imc.toml --early $(BUILD)/3_place.def --out $(BUILD)/early -j $(THREADS)

# Floorplan and scan targets on the placed DEF
check-floorplan: place
	DEF=$(BUILD)/3_place.def $(CHECKER) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

# The same check on a placement with one macro flipped, which it must refuse
check-floorplan-case: place
	CASES=$(CASES) tests/cases/check_floorplan/run.sh $(BUILD)/3_place.def

# Layout pictures of every saved stage
picture: place
	for stage in 2_floorplan 3_place 4_cts 5_route 5_eco 6_final; do \
	    test -f $(BUILD)/$$stage.def || continue; \
	    DEF=$(BUILD)/$$stage.def PNG=$(CURDIR)/$(BUILD)/$$stage.png $(VIEWER) scripts/picture.tcl || exit 1; \
	done

clean:
	rm -rf $(BUILD)

# Router violations and negative slack that signoff/pending does not list under
# the configuration's name, as the ECO stage leaves them
CONFIG ?= imc
.PHONY: check-route check-route-case ci signoff
check-route: eco
	python3 scripts/check_route.py $(LOGS)/5_route.log $(BUILD)/5_route_drc.rpt signoff/pending $(CONFIG) $(LOGS)/5_eco.log

# The same check on a route log with violations, which it must refuse with no
# row listed and with the rows listed under another configuration's name
OTHER_CONFIG := $(if $(filter imc,$(CONFIG)),imc_h16,imc)
check-route-case:
	mkdir -p $(CASES)/check_route
	! python3 scripts/check_route.py tests/cases/check_route/bad_route.log tests/cases/check_route/empty_drc.rpt /dev/null $(CONFIG)
	printf '%s:routing router violations\n%s:slack setup\n' $(OTHER_CONFIG) $(OTHER_CONFIG) > $(CASES)/check_route/pending
	! python3 scripts/check_route.py tests/cases/check_route/bad_route.log tests/cases/check_route/empty_drc.rpt $(CASES)/check_route/pending $(CONFIG)
	python3 scripts/check_route.py tests/cases/check_route/route_hold_miss.log tests/cases/check_route/empty_drc.rpt /dev/null \
	    $(CONFIG) tests/cases/check_route/eco_repaired.log
	! python3 scripts/check_route.py tests/cases/check_route/route_hold_miss.log tests/cases/check_route/empty_drc.rpt /dev/null \
	    $(CONFIG) tests/cases/check_route/eco_hold_miss.log
	@echo "check-route-case: the check refused the bad route log, and the ECO stage's hold miss"

# Continuous integration, the README's test command
ci:
	THREADS=$(THREADS) scripts/ci.sh

# Own checks on the final layout
FINAL := $(BUILD)/6_final

# Stages that the checks and views wait for. The ECO runs them on a layout
# that its own targets have built, and sets both empty.
FINAL_STAGE ?= final
VIEWS_STAGE ?= gds
ROUTED_ENV := DEF=$(FINAL).def SPEF=$(FINAL).spef SDC=$(FUNC_SDC) LAYOUT_SETTINGS=$(LAYOUT_SETTINGS)
MACRO_MODELS := $(wildcard tb/models/fake*)
SIM := $(BUILD)/sim
.PHONY: check-clocks check-clocks-case check-utilization check-utilization-case
.PHONY: sim-reset sim-reset-case sim-scan sim-scan-case sim-models equiv views signoff own-checks own-cases

# Clock insertion and skew, one corner loaded at a time
check-clocks: $(FINAL_STAGE)
	status=0; for corner in SS FF; do \
	    CORNER=$$corner $(ROUTED_ENV) $(CHECKER) -threads $(THREADS) scripts/check_clocks.tcl 2>&1 \
	        | tee $(LOGS)/check_clocks_$$corner.log | grep --line-buffered -E '^(clocks|read):' || status=1; \
	done; exit $$status

# The same check with a late clock source, an early one and a late macro write
# clock, each of which it must refuse
check-clocks-case: $(FINAL_STAGE)
	$(ROUTED_ENV) CASES=$(CASES) tests/cases/check_clocks/run.sh

# Routed utilization and SLVT share
check-utilization: $(FINAL_STAGE)
	DEF=$(FINAL).def $(CHECKER) scripts/check_utilization.tcl 2>&1 | tee $(LOGS)/check_utilization.log | grep -E '^utilization:'

# The same check with every RVT cell made SLVT, and with the top rows removed,
# each of which it must refuse
check-utilization-case: $(FINAL_STAGE)
	DEF=$(FINAL).def CASES=$(CASES) tests/cases/check_utilization/run.sh

sim-models: $(FINAL_STAGE)
	mkdir -p $(SIM)
	python3 scripts/cell_models.py $(SIM)/cells.v

# Control outputs known after reset, in a four-state netlist simulation
sim-reset: sim-models
	$(SIMULATE_NETLIST) reset_tb scripts/sim_reset_tb.sv $(FINAL).v $(SIM)/cells.v $(MACRO_MODELS) 2>&1 \
	    | tee $(LOGS)/sim_reset.log

# The same simulation with rst_n cut from the netlist, which it must refuse
sim-reset-case: sim-models
	SIMULATE_NETLIST="$(SIMULATE_NETLIST)" NETLIST=$(FINAL).v CELLS=$(SIM)/cells.v MODELS="$(MACRO_MODELS)" CASES=$(CASES) tests/cases/sim_reset/run.sh

# Scan shift through every chain of the routed netlist
sim-scan: sim-models
	python3 scripts/scan_chains.py $(FINAL).v $(SIM)/chains.svh 2>&1 | tee $(LOGS)/scan_chains.log
	$(SIMULATE_NETLIST) scan_tb +incdir+$(SIM) scripts/sim_scan_tb.sv $(FINAL).v $(SIM)/cells.v $(MACRO_MODELS) 2>&1 \
	    | tee $(LOGS)/sim_scan.log

# The same shift with one flop's scan enable tied low, which it must refuse
sim-scan-case: sim-models
	SIMULATE_NETLIST="$(SIMULATE_NETLIST)" NETLIST=$(FINAL).v CELLS=$(SIM)/cells.v MODELS="$(MACRO_MODELS)" CASES=$(CASES) tests/cases/sim_scan/run.sh

# Final netlist against the RTL
equiv: $(FINAL_STAGE)
	$(EQUIV) $(FINAL).v $(BUILD)/synth/stages $(BUILD)/equiv $(RTL) 2>&1 | tee $(LOGS)/equiv.log

own-checks: check-clocks check-utilization sim-reset sim-scan equiv
own-cases: check-clocks-case check-utilization-case sim-reset-case sim-scan-case

# Hand-off views: the abstract, a timing model per mode and corner, netlist,
# parasitics, constraints and GDS. Each model is written in a session of its own,
# from its mode's constraints without the input driving cells, which would count
# into every arc. views/ keeps a copy of the abstract and the models, which
# sign-off compares with these.
# A derivative names its files by a stem of its own and gives each mode a
# self-contained SDC.
VIEWS := $(BUILD)/views
VIEW_STEM ?= imc
MODES := func:$(FUNC_SDC) shift:$(SHIFT_SDC)
MODE_SDCS = $(foreach pair,$(MODES),$(word 2,$(subst :, ,$(pair))))
views: $(VIEWS_STAGE)
	mkdir -p $(VIEWS)/model_sdc $(LOGS)
	for pair in $(MODES); do \
	    mode=$${pair%%:*}; sdc=$${pair#*:}; \
	    grep -v set_driving_cell $$sdc > $(VIEWS)/model_sdc/$(VIEW_STEM)_$$mode.sdc || exit 1; \
	    for corner in SS FF; do \
	        MODE=$$mode CORNER=$$corner MODE_SDC=$$sdc VIEW_SDC=$(VIEWS)/model_sdc/$(VIEW_STEM)_$$mode.sdc \
	            VIEW_STEM=$(VIEW_STEM) $(FLOW_ENV) \
	            $(ROUTER) flow/views.tcl 2>&1 | tee $(LOGS)/views_$${mode}_$$corner.log || exit 1; \
	        test -s $(VIEWS)/$(VIEW_STEM)_$${mode}_$$corner.lib || exit 1; \
	    done; \
	done
	cp $(FINAL).v $(FINAL).spef $(FINAL).gds $(MODE_SDCS) $(VIEWS)/
	python3 scripts/view_sums.py $(VIEWS)/6_final.gds $(VIEWS)/6_final.spef $(VIEWS)/6_final.v | tee $(LOGS)/view_sums.log

# Port timing through each model against the routed block, per mode and corner
# A caller that has just written the views sets MODELS_STAGE empty.
MODEL_CHECK := $(BUILD)/model_check
MODELS_STAGE ?= views
.PHONY: check-models check-models-case
check-models: $(MODELS_STAGE)
	status=0; \
	for pair in $(MODES); do \
	    mode=$${pair%%:*}; sdc=$${pair#*:}; \
	    for corner in SS FF; do \
	        out=$(MODEL_CHECK)/$${mode}_$$corner; \
	        rm -rf $$out; \
	        CORNER=$$corner OUT=$$out NETLIST=$(FINAL).v SPEF=$(FINAL).spef SDC=$$sdc \
	            $(CHECKER) -threads $(THREADS) scripts/model_block.tcl 2>&1 | tee $(LOGS)/model_block_$${mode}_$$corner.log \
	            | grep --line-buffered -E '^block:' || { status=1; continue; }; \
	        CORNER=$$corner OUT=$$out MODEL=$(VIEWS)/$(VIEW_STEM)_$${mode}_$$corner.lib LEF=$(VIEWS)/$(VIEW_STEM).lef \
	            $(CHECKER) -threads $(THREADS) scripts/model_top.tcl 2>&1 | tee $(LOGS)/model_top_$${mode}_$$corner.log \
	            | grep --line-buffered -E '^model:' || { status=1; continue; }; \
	        python3 scripts/compare_models.py $$mode $$corner $$out 2>&1 \
	            | tee $$out/compare.log || status=1; \
	    done; \
	done; exit $$status

# The same check on a func model with one setup arc 20 ps shorter, which it must refuse
check-models-case: check-models
	BUILD=$(BUILD) VIEW_STEM=$(VIEW_STEM) CHECKER="$(CHECKER)" THREADS=$(THREADS) tests/cases/check_models/run.sh

# Refresh the generated tables of the integration notes from the committed
# abstract and this build's clock and scan logs; RUN names the layout
.PHONY: integration-tables
integration-tables:
	python3 scripts/integration_tables.py --doc doc/integration.rst --lef views/imc.lef \
	    --clocks $(LOGS)/check_clocks_SS.log $(LOGS)/check_clocks_FF.log --chains $(LOGS)/scan_chains.log \
	    --run "$${RUN:-layout of commit $$(git rev-parse --short HEAD)}"

# Sign-off from a clean build of every release, 1.0, 1.1, 1.1.1, 1.1.2, 1.2,
# 1.3 and 1.3.1: each layout to GDS and its views, its release record, the
# sign-off command once, and the own checks, the model check and their failing
# cases (scripts/make_signoff.sh)
signoff:
	THREADS=$(THREADS) scripts/make_signoff.sh

# Rebuilt netlist, parasitics and GDS against a release record. The GDS is
# compared without the dates of its library and structure records, which hold
# its time of writing.
RELEASE ?= 1_0
RELEASE_BUILD ?= $(BUILD)
.PHONY: release-check release-check-case
release-check:
	python3 scripts/release_sums.py check runs/release_$(RELEASE).rst $(RELEASE_BUILD)

# The same check on a resized delay buffer, a moved GDS vertex, a cut GDS and a
# record without its GDS row, which it must refuse, and on changed GDS dates alone
release-check-case:
	CASES=$(CASES) tests/cases/release_sums/run.sh runs/release_$(RELEASE).rst $(RELEASE_BUILD)

# Functional ECO 1.1
include eco/eco.mk

# Release 1.1.1, the 1.1 layout under corrected functional constraints
include erratum/erratum.mk

# The 16-lane derivative
include h16/h16.mk

# Release 1.3, the 16-lane block with gated macro clocks
include h16_1_3/h16_1_3.mk
include h16_1_3/gate_check.mk
include h16_1_3/mutant_compare.mk

# Releases 1.1.2 and 1.3.1, the AXI port closed under rst_n
include axi_reset/axi_reset.mk
