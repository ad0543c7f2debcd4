# Releases 1.1.2 and 1.3.1, the AXI4-Lite port closed under rst_n
#
# Each is a new layout of its line from a copy with the port mend last:
# release 1.1.1's sources and constraints for 1.1.2, in the 1.0 flow, and
# release 1.3's for 1.3.1, in the 1.3 flow. Each has layout settings of its own.

MEND_PATCH := axi_reset/rtl.patch

# Release 1.1.2
I112_BUILD := build/imc_1_1_2
I112_SRC := $(I112_BUILD)/src
I112_LOGS := $(I112_BUILD)/logs
I112_CASES := $(I112_BUILD)/cases
I112_STEM := imc_1_1_2
I112_PATCHES := $(ECO_PATCHES) $(MEND_PATCH)
I112_CONSTRAINTS := constraints/imc_1_1_1
I112_SETTINGS := axi_reset/layout_1_1_2.tcl
I112_FLOW_SDC := constraints/imc_1_1_2_flow.sdc
I112_SETUP := flow/setup.tcl $(I112_FLOW_SDC) constraints/imc_scan_func.sdc $(I112_CONSTRAINTS)_flow.sdc \
    $(I112_CONSTRAINTS)_lags.sdc $(FLOW_SDC) $(I112_SETTINGS)

# Synthesis takes seed 2. The default draw of the mended RTL mapped about 580
# full adders to XOR and majority gates and came out 217 um2 (2%) larger than
# 1.1's, which put routed utilization at 63.2%; seed 2 is within 0.2% of 1.0's
# area, and the layout at 62.4%.
I112_SYNTH_SEED := 2
I112_MAKE = $(MAKE) BUILD=$(I112_BUILD) RTL="$(addprefix $(I112_SRC)/,$(RTL))" SYNTH_SEED=$(I112_SYNTH_SEED) \
    FUNC_SDC=$(I112_CONSTRAINTS)_func.sdc SHIFT_SDC=$(I112_CONSTRAINTS)_shift.sdc \
    FLOW_SDC=$(I112_FLOW_SDC) LAYOUT_SETTINGS=$(I112_SETTINGS) SETUP="$(I112_SETUP)" CONFIG=$(I112_STEM) \
    FLOORPLAN_SOURCES="$(FLOORPLAN_SOURCES) views/imc.lef"

# Copy the design as the 1.1 copy is made, with the mend last
.PHONY: 1_1_2-src
1_1_2-src:
	$(MAKE) eco-src ECO_BUILD=$(I112_BUILD) ECO_PATCHES="$(I112_PATCHES)"

# Layout stages and own checks, each in 1.1.2's make
.PHONY: $(addprefix 1_1_2-,$(H16_TARGETS))
$(addprefix 1_1_2-,$(H16_TARGETS)): 1_1_2-src
	$(I112_MAKE) $(patsubst 1_1_2-%,%,$@)

# Pin edges and order against the 1.0 layout, whose abstract 1.1.2 keeps
.PHONY: 1_1_2-check-pin-order 1_1_2-check-pin-order-case
1_1_2-check-pin-order:
	python3 scripts/compare_pin_order.py $(BUILD)/6_final.def $(I112_BUILD)/6_final.def

1_1_2-check-pin-order-case:
	CASES=$(I112_CASES) tests/cases/pin_order/run.sh $(BUILD)/6_final.def

# Self-contained constraints, SDC check, views and model check, by the 16-lane
# derivative's targets with 1.1.2's build folder, stem, constraints and make
I112_AS_H16 = H16_BUILD=$(I112_BUILD) H16_NAME=1_1_2 H16_STEM=$(I112_STEM) H16_CONSTRAINTS=$(I112_CONSTRAINTS) \
    H16_KEPT_VIEWS=views/1_1_2 'H16_LAYOUT_MAKE=$$(I112_MAKE)'
.PHONY: 1_1_2-sdc 1_1_2-check-sdc 1_1_2-check-sdc-case 1_1_2-views 1_1_2-copy-views 1_1_2-check-models \
        1_1_2-check-models-case
1_1_2-sdc:
	$(MAKE) h16-sdc $(I112_AS_H16)

1_1_2-check-sdc: 1_1_2-final
	$(MAKE) h16-check-sdc $(I112_AS_H16) H16_FINAL_STAGE=

# The case's late clk_s least mean is 410 ps, above the layout's mean in the
# constraints' reading, where the 1.1.1 lags take 391 ps
1_1_2-check-sdc-case: 1_1_2-check-sdc
	$(MAKE) h16-check-sdc-case $(I112_AS_H16) H16_FINAL_STAGE= H16_SDC_CASE_STAGE= SDC_CASE_LEAST=391 SDC_CASE_LATE=410

I112_MODELS_STAGE ?= 1_1_2-views
1_1_2-views: 1_1_2-gds
	$(MAKE) h16-views $(I112_AS_H16) H16_VIEWS_STAGE=

1_1_2-copy-views:
	$(MAKE) h16-copy-views $(I112_AS_H16)

1_1_2-check-models: $(I112_MODELS_STAGE)
	$(MAKE) h16-check-models $(I112_AS_H16) H16_MODELS_STAGE=

1_1_2-check-models-case: 1_1_2-check-models
	$(MAKE) h16-check-models-case $(I112_AS_H16) H16_MODELS_STAGE= H16_MODELS_CASE_STAGE=

# The abstract against 1.1.1's, as the 1.1 ECO's comparison holds them, and its
# failing case with one pin shape moved
I112_LEF_VARS := LEF_BEFORE=views/1_1_1/imc_1_1_1.lef LEF_AFTER=views/1_1_2/$(I112_STEM).lef \
    LEF_LOGS=$(I112_LOGS) LEF_CASES=$(I112_CASES)
.PHONY: 1_1_2-lef 1_1_2-lef-case
1_1_2-lef:
	$(MAKE) eco-lef $(I112_LEF_VARS)

1_1_2-lef-case:
	$(MAKE) eco-lef-case $(I112_LEF_VARS)

# Rebuilt netlist, parasitics and GDS against the release record
.PHONY: 1_1_2-release-check 1_1_2-release-check-case
1_1_2-release-check:
	$(MAKE) release-check RELEASE=1_1_2 RELEASE_BUILD=$(I112_BUILD)

1_1_2-release-check-case:
	$(MAKE) release-check-case RELEASE=1_1_2 RELEASE_BUILD=$(I112_BUILD) CASES=$(I112_CASES)

# Own checks of the layout and views, and their failing cases
.PHONY: 1_1_2-own-checks 1_1_2-own-cases
1_1_2-own-checks: 1_1_2-check-clocks 1_1_2-check-utilization 1_1_2-check-floorplan 1_1_2-check-route 1_1_2-sim-reset \
                  1_1_2-sim-scan 1_1_2-check-pin-order 1_1_2-equiv 1_1_2-check-sdc 1_1_2-check-models 1_1_2-lef
1_1_2-own-cases: 1_1_2-check-clocks-case 1_1_2-check-utilization-case 1_1_2-check-floorplan-case 1_1_2-check-route-case \
                 1_1_2-sim-reset-case 1_1_2-sim-scan-case 1_1_2-check-pin-order-case 1_1_2-check-sdc-case \
                 1_1_2-check-models-case 1_1_2-lef-case 1_1_2-release-check-case

# Release 1.3.1
# Its targets are 1.3's, called with 1.3.1's build folder, patches, settings,
# file stem, kept views, release record and sign-off folder
H131_BUILD := build/imc_h16_1_3_1
H131_STEM := imc_h16_1_3_1
H131_SETTINGS := axi_reset/layout_h16_1_3_1.tcl
H131_AS_H13 = H13_BUILD=$(H131_BUILD) H13_PATCHES="$(H13_PATCHES) $(MEND_PATCH)" H13_SETTINGS=$(H131_SETTINGS) \
    H13_SETUP="$(H13_SETUP) $(H131_SETTINGS)" H13_NAME=h16_1_3_1 H13_CONFIG=$(H131_STEM) H13_STEM=$(H131_STEM) \
    H13_KEPT_VIEWS=views/h16_1_3_1 H13_RELEASE=1_3_1 H13_SIGNOFF=build/signoff/$(H131_STEM)

# Every target of 1.3 under its 1.3.1 name
h16_1_3_1-%:
	$(MAKE) h16_1_3-$* $(H131_AS_H13)
