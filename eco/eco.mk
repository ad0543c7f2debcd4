# Functional ECO 1.1 on the 1.0 layout
#
# The 1.0 design stays as the working tree holds it, so that make rebuilds its
# database. The ECO's RTL, model and bench changes are patches in eco/, applied
# to a copy under ECO_BUILD, and its layout is a script on the 1.0 final database.

ECO_BUILD := build/imc_1_1
ECO_SRC := $(ECO_BUILD)/src
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_LOGS := $(ECO_BUILD)/logs
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/bench.patch
ECO_COPIED := design.json $(RTL) $(wildcard tb/*.sv tb/*.mk tb/*.sh tb/models/* tb/unit/*) \
              $(wildcard model/*.py) $(wildcard tests/cases/*/*)
ECO_RTL = $(addprefix $(ECO_SRC)/,$(RTL))

ECO_SRC_KEY := $(call hash,$(ECO_PATCHES) eco/copy_design.py $(ECO_COPIED),eco_src)
ECO_SYNTH_KEY := $(call hash,eco/rtl.patch $(RTL) tools/synth.tcl tools/tools.mk $(FUNC_SDC),eco_synth)

.PHONY: eco-src eco-synth
eco-src: $(ECO_STAMPS)/src.$(ECO_SRC_KEY)
eco-synth: $(ECO_STAMPS)/synth.$(ECO_SYNTH_KEY)

# Copy the design into a folder ($(1)), apply patches in order ($(2)), point its
# description at the copy, and run the copy's model test and case generator
define patched_copy
	rm -rf $(1)
	mkdir -p $(1)/tests
	cp -r design.json rtl tb model $(1)/
	cp -r tests/cases $(1)/tests/
	for patch in $(2); do \
	    echo "copy: applying $$patch"; \
	    patch -p1 -d $(1) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 eco/copy_design.py $(1)
	cd $(1) && python3 model/test_model.py && python3 model/gen_cases.py
endef

$(ECO_STAMPS)/src.$(ECO_SRC_KEY):
	mkdir -p $(ECO_STAMPS) $(ECO_LOGS)
	$(call patched_copy,$(ECO_SRC),$(ECO_PATCHES))
	rm -f $(ECO_STAMPS)/src.*
	touch $@

# Synthesize the patched RTL, which sign-off takes as the ECO's reference netlist
$(ECO_STAMPS)/synth.$(ECO_SYNTH_KEY): | $(ECO_STAMPS)/src.$(ECO_SRC_KEY)
	$(SYNTHESIZE) $(ECO_BUILD)/synth $(FUNC_SDC) $(ECO_RTL) 2>&1 | tee $(ECO_LOGS)/synth.log
	rm -f $(ECO_STAMPS)/synth.*
	touch $@

# Layout stages on the 1.0 final database
ECO_START := build/imc/6_final
ECO_ENV := BUILD_DIR=$(ECO_BUILD) FLOW_SDC=$(FLOW_SDC) ECO_START=$(ECO_START) ECO_REGISTERS=eco/registers.txt
ECO_PLACE_KEY := $(call hash,$(SETUP) eco/common.tcl eco/eco_layout.tcl eco/held_wires.py eco/registers.txt,$(GDS_KEY))
ECO_ROUTE_KEY := $(call hash,$(SETUP) eco/common.tcl eco/eco_route.tcl eco/held_wires.py,$(ECO_PLACE_KEY))
ECO_FINAL_KEY := $(call hash,$(SETUP) eco/common.tcl eco/eco_final.tcl scripts/read_views.tcl eco/held_wires.py,$(ECO_ROUTE_KEY))
ECO_GDS_KEY := $(call hash,flow/stream_gds.py tools/tools.mk,$(ECO_FINAL_KEY))

.PHONY: eco-place eco-route eco-final eco-gds eco-timing eco-frozen-case
eco-place: $(ECO_STAMPS)/7_eco_place.$(ECO_PLACE_KEY)
eco-route: $(ECO_STAMPS)/7_eco_route.$(ECO_ROUTE_KEY)
eco-final: $(ECO_STAMPS)/6_final.$(ECO_FINAL_KEY)
eco-gds: $(ECO_STAMPS)/6_gds.$(ECO_GDS_KEY)

# Add and place the gating logic, with every start cell locked
$(ECO_STAMPS)/7_eco_place.$(ECO_PLACE_KEY): | $(STAMPS)/6_gds.$(GDS_KEY)
	mkdir -p $(ECO_STAMPS) $(ECO_LOGS)
	$(ECO_ENV) $(ROUTER) eco/eco_layout.tcl 2>&1 | tee $(ECO_LOGS)/7_eco_place.log
	rm -f $(ECO_STAMPS)/7_eco_place.*
	touch $@

# Route the changed nets alone, with every other wire held
$(ECO_STAMPS)/7_eco_route.$(ECO_ROUTE_KEY): | $(ECO_STAMPS)/7_eco_place.$(ECO_PLACE_KEY)
	$(ECO_ENV) $(ROUTER) eco/eco_route.tcl 2>&1 | tee $(ECO_LOGS)/7_eco_route.log
	rm -f $(ECO_STAMPS)/7_eco_route.*
	touch $@

# Check, extract and save the 1.1 layout under the final stage's name
$(ECO_STAMPS)/6_final.$(ECO_FINAL_KEY): | $(ECO_STAMPS)/7_eco_route.$(ECO_ROUTE_KEY)
	$(ECO_ENV) $(ROUTER) eco/eco_final.tcl 2>&1 | tee $(ECO_LOGS)/6_final.log
	rm -f $(ECO_STAMPS)/6_final.*
	touch $@

$(ECO_STAMPS)/6_gds.$(ECO_GDS_KEY): | $(ECO_STAMPS)/6_final.$(ECO_FINAL_KEY)
	DEF=$(ECO_BUILD)/6_final.def GDS=$(ECO_BUILD)/6_final.gds $(STREAM) flow/stream_gds.py 2>&1 | tee $(ECO_LOGS)/6_gds.log
	rm -f $(ECO_STAMPS)/6_gds.*
	touch $@

# Slack of the touched paths in each mode, on the 1.0 and the 1.1 layout
eco-timing: eco-final
	for sdc in $(FUNC_SDC) $(SHIFT_SDC); do \
	    for timed in $(ECO_START) $(ECO_BUILD)/6_final; do \
	        BUILD_DIR=$(ECO_BUILD) FLOW_SDC=$$sdc ECO_TIMED=$$timed ECO_REGISTERS=eco/registers.txt \
	            $(ROUTER) eco/eco_timing.tcl 2>&1 | tee $(ECO_LOGS)/timing_$$(basename $$sdc .sdc)_$$(basename $$(dirname $$timed)).log \
	            | grep -E '^eco: ' || exit 1; \
	    done; \
	done

# The layout script on a resized start cell, and the held-wire check on a moved
# start cell and a changed clock wire, each of which must be refused
eco-frozen-case: $(STAMPS)/6_gds.$(GDS_KEY)
	CASES=$(ECO_BUILD)/cases ECO_START=$(ECO_START) tests/cases/eco_frozen/run.sh

# Own checks, views and model check of the 1.1 layout, by the 1.0 targets
ECO_CHECK_VARS := BUILD=$(ECO_BUILD) RTL="$(ECO_RTL)" FINAL_STAGE= VIEWS_STAGE=
.PHONY: eco-views eco-own-checks eco-signoff
eco-views: eco-gds eco-synth
	$(MAKE) views $(ECO_CHECK_VARS)

# The 1.1 abstract against the 1.0 one, and the same comparison with one pin
# shape moved, which it must refuse. Release 1.3 calls both with its own
# abstracts and folders.
LEF_BEFORE ?= views/imc.lef
LEF_AFTER ?= views/1_1/imc.lef
LEF_LOGS ?= $(ECO_LOGS)
LEF_CASES ?= $(ECO_BUILD)/cases
.PHONY: eco-lef eco-lef-case
eco-lef:
	mkdir -p $(LEF_LOGS)
	python3 eco/compare_lef.py $(LEF_BEFORE) $(LEF_AFTER) 2>&1 | tee $(LEF_LOGS)/compare_lef.log

eco-lef-case:
	mkdir -p $(LEF_CASES)
	awk '/^  PIN / && !done { pin = 1 } pin && /RECT/ && !done { $$2 = $$2 + 0.1; done = 1; $$0 = "        " $$0 } { print }' \
	    $(LEF_AFTER) > $(LEF_CASES)/moved_pin.lef
	! python3 eco/compare_lef.py $(LEF_BEFORE) $(LEF_CASES)/moved_pin.lef
	@echo "eco-lef-case: the moved pin shape of $(LEF_AFTER) was refused"

eco-own-checks: eco-views
	$(MAKE) -k own-checks own-cases check-models check-models-case $(ECO_CHECK_VARS)

# Picture of the ECO layout with the added cells and nets highlighted
.PHONY: eco-picture
eco-picture: eco-final
	DEF=$(ECO_BUILD)/6_final.def PNG=$(CURDIR)/$(ECO_BUILD)/eco.png $(VIEWER) eco/picture.tcl

# The 1.1 bench's axi run on the 1.0 RTL, which must fail on the data of a
# refused read, in Verilator and in the simulator
ECO_BENCH_1_0 := $(ECO_BUILD)/bench_1_0
ECO_BENCH_FILES_1_0 = $(RTL) $(wildcard $(ECO_SRC)/tb/models/*.sv $(ECO_SRC)/tb/models/*.v) $(ECO_SRC)/tb/imc_tb.sv
.PHONY: eco-axi-1_0
eco-axi-1_0: eco-src
	rm -rf $(ECO_BENCH_1_0)
	mkdir -p $(ECO_BENCH_1_0)
	verilator $(VERILATOR_FLAGS) --top-module imc_tb --Mdir $(ECO_BENCH_1_0)/verilator -o imc_tb \
	    $(ECO_BENCH_FILES_1_0) > $(ECO_BENCH_1_0)/build.log 2>&1
	! $(ECO_BENCH_1_0)/verilator/imc_tb +test=axi +cases=$(ECO_SRC)/tests/cases +period_ns=$(BENCH_PERIOD) \
	    > $(ECO_BENCH_1_0)/verilator.log 2>&1
	grep -m 1 "BENCH FAIL axi: .*refused read" $(ECO_BENCH_1_0)/verilator.log
	printf '%s\n' $(ECO_BENCH_FILES_1_0) > $(ECO_BENCH_1_0)/files.f
	! $(SIMULATE) -f $(ECO_BENCH_1_0)/files.f $(SIM_TOP) imc_tb +test=axi +cases=$(ECO_SRC)/tests/cases \
	    +period_ns=$(BENCH_PERIOD) > $(ECO_BENCH_1_0)/simulator.log 2>&1
	grep -m 1 "BENCH FAIL axi: .*refused read" $(ECO_BENCH_1_0)/simulator.log
	@echo "eco-axi-1_0: the 1.1 axi run fails on the 1.0 RTL in both simulators"
