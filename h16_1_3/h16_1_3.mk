# Release 1.3, the 16-lane block with its idle macro ports clock-gated
#
# The sources are the 1.2 copy with one more RTL patch, and the layout runs the
# 1.2 make with a build folder, flow constraints and layout settings of its own.
# The func and shift constraints stay those of 1.2.

H13_BUILD := build/imc_h16_1_3
H13_SRC := $(H13_BUILD)/src
H13_PATCHES := $(H16_PATCHES) h16_1_3/rtl.patch

# The stage keys hash the flow constraints and layout settings together with
# the 1.2 files that they source
H13_FLOW_SDC := constraints/imc_h16_1_3_flow.sdc
H13_SETTINGS := h16_1_3/layout.tcl
H13_SETUP := flow/setup.tcl $(H13_FLOW_SDC) constraints/imc_h16_flow.sdc constraints/imc_flow.sdc \
             h16/layout.tcl $(H13_SETTINGS)

# The 1.2 make, of which the later assignments take the place of its own
H13_MAKE = $(H16_MAKE) BUILD=$(H13_BUILD) RTL="$(addprefix $(H13_SRC)/,$(RTL))" \
    FLOW_SDC=$(H13_FLOW_SDC) LAYOUT_SETTINGS=$(H13_SETTINGS) SETUP="$(H13_SETUP)" CONFIG=imc_h16_1_3 \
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
