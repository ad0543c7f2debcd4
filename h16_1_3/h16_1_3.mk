# Release 1.3, the 16-lane block with its idle macro ports clock-gated
#
# The sources are the 1.2 copy with one more RTL patch, and the layout runs the
# 1.2 make with a build folder, flow constraints and layout settings of its own.
# The func and shift constraints stay those of 1.2.

H13_BUILD := build/imc_h16_1_3
H13_SRC := $(H13_BUILD)/src
H13_PATCHES := $(H16_PATCHES) h16_1_3/rtl.patch
H13_NAME := h16_1_3
H13_CONFIG := imc_h16_1_3
H13_RELEASE := 1_3

# The stage keys hash the flow constraints and layout settings together with
# the 1.2 files that they source
H13_FLOW_SDC := constraints/imc_h16_1_3_flow.sdc
H13_SETTINGS := h16_1_3/layout.tcl
H13_SETUP := flow/setup.tcl $(H13_FLOW_SDC) $(H16_SOURCED) $(H13_SETTINGS)

# The 1.2 make, of which the later assignments take the place of its own
H13_MAKE = $(H16_MAKE) BUILD=$(H13_BUILD) RTL="$(addprefix $(H13_SRC)/,$(RTL))" \
    FLOW_SDC=$(H13_FLOW_SDC) LAYOUT_SETTINGS=$(H13_SETTINGS) SETUP="$(H13_SETUP)" CONFIG=$(H13_CONFIG) \
    PLACE_SOURCES="$(PLACE_SOURCES) flow/macro_gates.tcl"

# Copy the design and patch it in 1.2's make, with 1.3's patch last
.PHONY: h16_1_3-src
h16_1_3-src:
	$(MAKE) h16-src H16_BUILD=$(H13_BUILD) H16_PATCHES="$(H13_PATCHES)"

# Layout stages and own checks, each in 1.3's make
.PHONY: $(addprefix h16_1_3-,$(H16_TARGETS))
$(addprefix h16_1_3-,$(H16_TARGETS)): h16_1_3-src
	$(H13_MAKE) $(patsubst h16_1_3-%,%,$@)

# Pin edges and order against the 1.2 layout, whose abstract 1.3 keeps
H13_PIN_DEF ?= $(H16_BUILD)/6_final.def
.PHONY: h16_1_3-check-pin-order h16_1_3-check-pin-order-case
h16_1_3-check-pin-order:
	python3 scripts/compare_pin_order.py $(H13_PIN_DEF) $(H13_BUILD)/6_final.def

# The same check on the 1.2 layout with two pins swapped, which it must refuse
h16_1_3-check-pin-order-case:
	CASES=$(H13_BUILD)/cases tests/cases/pin_order/run.sh $(H13_PIN_DEF)

# Power of the macro port groups
# The accesses are counted on the sign-off workload, the bench's workload run
# with seed 1, on the 1.2 RTL with a counter bound to every macro clock pin.
# The derivation reads the 1.2 release sign-off's per-instance power and
# activity, and make h16_1_3-power sets the 1.3 sign-off's beside it.
H13_POWER := $(H13_BUILD)/power
H13_COUNTS := $(H13_POWER)/access_counts.log
H12_SIGNOFF := build/signoff/imc_h16
H13_SIGNOFF := build/signoff/imc_h16_1_3
MACRO_LIBERTY := $(foreach macro,fakeram7_256x32 fakeram_32x46 fakeregfile_32x46 fakeregfile_64x64,\
                   $(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
POWER_GROUPS = python3 scripts/power_groups.py --power $(H12_SIGNOFF)/power/instances.tsv \
    --netlist $(H16_BUILD)/6_final.v --activity $(H12_SIGNOFF)/activity/activity.tcl \
    --liberty $(MACRO_LIBERTY) --limits signoff/imc_h16.limits.toml --counts $(H13_COUNTS)

.PHONY: h16_1_3-access-counts h16_1_3-power-derivation h16_1_3-power
h16_1_3-access-counts: h16-src
	mkdir -p $(H13_POWER)
	verilator $(VERILATOR_FLAGS) --top-module imc_tb --Mdir $(H13_POWER)/counter -o imc_tb_count \
	    $(H16_SRC)/rtl/*.sv $(H16_SRC)/tb/models/*.sv $(H16_SRC)/tb/models/*.v $(H16_SRC)/tb/imc_tb.sv h16_1_3/port_count.sv
	$(H13_POWER)/counter/imc_tb_count +verilator+seed+1 +test=workload +cases=$(H16_SRC)/tests/cases \
	    +period_ns=$(BENCH_PERIOD) | tee $(H13_COUNTS)

h16_1_3-power-derivation: h16_1_3-access-counts
	$(POWER_GROUPS) | tee $(H13_POWER)/derivation.txt

h16_1_3-power: h16_1_3-access-counts
	$(POWER_GROUPS) --measured $(H13_SIGNOFF)/power/instances.tsv --measured-netlist $(H13_BUILD)/6_final.v \
	    --measured-activity $(H13_SIGNOFF)/activity/activity.tcl | tee $(H13_POWER)/measured.txt

# Release steps: self-contained constraints, hand-off views, model check and
# release record
# They are 1.2's targets, called with 1.3's build folder, file stem, kept views
# and layout make. The func and shift constraints are 1.2's, and the written
# SDC of each mode is named by 1.3's stem.
H13_STEM := imc_h16_1_3
H13_KEPT_VIEWS := views/h16_1_3
H13_AS_H16 = H16_BUILD=$(H13_BUILD) H16_NAME=$(H13_NAME) H16_STEM=$(H13_STEM) H16_KEPT_VIEWS=$(H13_KEPT_VIEWS) \
    'H16_LAYOUT_MAKE=$$(H13_MAKE)'
H13_FINAL_STAGE ?= h16_1_3-final
H13_VIEWS_STAGE ?= h16_1_3-gds
H13_MODELS_STAGE ?= h16_1_3-views

.PHONY: h16_1_3-sdc h16_1_3-check-sdc h16_1_3-check-sdc-case
h16_1_3-sdc:
	$(MAKE) h16-sdc $(H13_AS_H16)

h16_1_3-check-sdc: $(H13_FINAL_STAGE)
	$(MAKE) h16-check-sdc $(H13_AS_H16) H16_FINAL_STAGE=

h16_1_3-check-sdc-case: h16_1_3-check-sdc
	$(MAKE) h16-check-sdc-case $(H13_AS_H16) H16_FINAL_STAGE= H16_SDC_CASE_STAGE=

.PHONY: h16_1_3-views h16_1_3-copy-views h16_1_3-check-models h16_1_3-check-models-case
h16_1_3-views: $(H13_VIEWS_STAGE)
	$(MAKE) h16-views $(H13_AS_H16) H16_VIEWS_STAGE=

h16_1_3-copy-views:
	$(MAKE) h16-copy-views $(H13_AS_H16)

h16_1_3-check-models: $(H13_MODELS_STAGE)
	$(MAKE) h16-check-models $(H13_AS_H16) H16_MODELS_STAGE=

h16_1_3-check-models-case: h16_1_3-check-models
	$(MAKE) h16-check-models-case $(H13_AS_H16) H16_MODELS_STAGE= H16_MODELS_CASE_STAGE=

# Rebuilt netlist, parasitics and GDS against the release 1.3 record, and the
# record check's failing cases on them
.PHONY: h16_1_3-release-check h16_1_3-release-check-case
h16_1_3-release-check:
	$(MAKE) release-check RELEASE=$(H13_RELEASE) RELEASE_BUILD=$(H13_BUILD)

h16_1_3-release-check-case:
	$(MAKE) release-check-case RELEASE=$(H13_RELEASE) RELEASE_BUILD=$(H13_BUILD) CASES=$(H13_BUILD)/cases

# Own checks of 1.3's layout and views, and their failing cases
.PHONY: h16_1_3-own-checks h16_1_3-own-cases
h16_1_3-own-checks: h16_1_3-check-clocks h16_1_3-check-utilization h16_1_3-check-floorplan h16_1_3-check-route \
                    h16_1_3-sim-reset h16_1_3-sim-scan h16_1_3-check-pin-order h16_1_3-equiv h16_1_3-check-sdc \
                    h16_1_3-check-models h16_1_3-gate-check
h16_1_3-own-cases: h16_1_3-check-clocks-case h16_1_3-check-utilization-case h16_1_3-check-floorplan-case \
                   h16_1_3-check-route-case h16_1_3-sim-reset-case h16_1_3-sim-scan-case h16_1_3-check-pin-order-case \
                   h16_1_3-check-sdc-case h16_1_3-check-models-case h16_1_3-gate-check-case h16_1_3-release-check-case

# The 1.3 abstract against 1.2's in outline, pins and pin shapes, as the 1.1
# ECO's abstract comparison holds them, and the same comparison with one pin
# shape moved, which it must refuse. Obstructions may differ.
H13_LEF_VARS := LEF_BEFORE=$(H16_KEPT_VIEWS)/$(H16_VIEW_STEM).lef LEF_AFTER=$(H13_KEPT_VIEWS)/$(H13_STEM).lef \
    LEF_LOGS=$(H13_BUILD)/logs LEF_CASES=$(H13_BUILD)/cases
.PHONY: h16_1_3-lef h16_1_3-lef-case
h16_1_3-lef:
	$(MAKE) eco-lef $(H13_LEF_VARS)

h16_1_3-lef-case:
	$(MAKE) eco-lef-case $(H13_LEF_VARS)

# Refresh 1.3's generated tables of the integration notes from its committed
# abstract against 1.2's, the clock check of this build, its whole sign-off
# and its measured port group power; RUN names the layout
.PHONY: h16_1_3-integration-tables
h16_1_3-integration-tables:
	python3 scripts/integration_tables.py --doc doc/integration.rst --section h16_1_3 --tables clocks,power,groups,ports \
	    --lef $(H13_KEPT_VIEWS)/$(H13_STEM).lef --released-lef $(H16_KEPT_VIEWS)/$(H16_VIEW_STEM).lef --same-places \
	    --clocks $(H13_BUILD)/logs/check_clocks_SS.log $(H13_BUILD)/logs/check_clocks_FF.log \
	    --power $(H13_SIGNOFF)/report.json imc_h16_1_3 --groups $(H13_POWER)/measured.txt \
	    --run "$${RUN:-layout of commit $$(git rev-parse --short HEAD)}"

# Lag of the clk_s port registers to the neighbors' 450 ps edge, from the
# whole sign-off's sink latencies at func SS, within 60 ps; and the same with
# the sink rows cut off, which it must refuse
H13_SINKS := $(H13_SIGNOFF)/timing/func/SS/sta.tsv
.PHONY: h16_1_3-port-lag h16_1_3-port-lag-case
h16_1_3-port-lag:
	python3 scripts/port_lag.py $(H13_BUILD)/6_final.v $(H13_SINKS) | tee $(H13_BUILD)/logs/port_lag.log

h16_1_3-port-lag-case:
	mkdir -p $(H13_BUILD)/cases/port_lag
	grep -v '^sink	clk_s	' $(H13_SINKS) > $(H13_BUILD)/cases/port_lag/sta.tsv
	! python3 scripts/port_lag.py $(H13_BUILD)/6_final.v $(H13_BUILD)/cases/port_lag/sta.tsv
	@echo "case: pass, the port lag check refused the timing without clk_s sinks"
