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

# The derivative's make: its build folder, sources, constraints and settings
H16_MAKE = $(MAKE) BUILD=$(H16_BUILD) RTL="$(addprefix $(H16_SRC)/,$(RTL))" \
    FUNC_SDC=constraints/imc_h16_func.sdc SHIFT_SDC=constraints/imc_h16_shift.sdc \
    FLOW_SDC=constraints/imc_h16_flow.sdc LAYOUT_SETTINGS=h16/layout.tcl CONFIG=imc_h16 \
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
               check-utilization check-floorplan sim-reset sim-scan equiv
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
