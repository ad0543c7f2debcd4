# Gondalen-IMC build

include tools/tools.mk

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
SETUP := flow/setup.tcl $(FLOW_SDC)
FLOORPLAN_SOURCES := flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/grid.tcl
PLACE_SOURCES := flow/place.tcl flow/scan_swap.tcl flow/scan_stitch.tcl
CTS_SOURCES := flow/cts.tcl flow/clock_trunk.tcl $(TRUNK_HOOK)
ROUTE_SOURCES := flow/route.tcl
FINAL_SOURCES := flow/final.tcl

# Content keys
# A stage's key hashes its own sources and the key of the stage before it, so a
# stage is redone when the content of anything upstream changes, whatever the dates.
hash = $(shell { echo $(2); sha256sum $(1) 2>&1; } | sha256sum | cut -c1-16)
SYNTH_KEY := $(call hash,$(RTL) tools/synth.tcl tools/tools.mk $(FUNC_SDC),synth)
FLOORPLAN_KEY := $(call hash,$(SETUP) $(FLOORPLAN_SOURCES),$(SYNTH_KEY))
PLACE_KEY := $(call hash,$(SETUP) $(PLACE_SOURCES),$(FLOORPLAN_KEY))
CTS_KEY := $(call hash,$(SETUP) $(CTS_SOURCES),$(PLACE_KEY))
ROUTE_KEY := $(call hash,$(SETUP) $(ROUTE_SOURCES),$(CTS_KEY))
FINAL_KEY := $(call hash,$(SETUP) $(FINAL_SOURCES),$(ROUTE_KEY))
GDS_KEY := $(call hash,flow/stream_gds.py tools/tools.mk,$(FINAL_KEY))

STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
FLOW_ENV := BUILD_DIR=$(BUILD) NETLIST=$(BUILD)/1_synth.v FLOW_SDC=$(FLOW_SDC) TRUNK_HOOK=$(TRUNK_HOOK)

.PHONY: all synth floorplan place cts route final gds early check-floorplan check-floorplan-case picture clean
all: place

synth: $(STAMPS)/1_synth.$(SYNTH_KEY)
floorplan: $(STAMPS)/2_floorplan.$(FLOORPLAN_KEY)
place: $(STAMPS)/3_place.$(PLACE_KEY)
cts: $(STAMPS)/4_cts.$(CTS_KEY)
route: $(STAMPS)/5_route.$(ROUTE_KEY)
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
	$(SYNTHESIZE) $(BUILD)/synth $(FUNC_SDC) $(RTL) 2>&1 | tee $(LOGS)/1_synth.log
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

$(STAMPS)/6_final.$(FINAL_KEY): | $(STAMPS)/5_route.$(ROUTE_KEY)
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
	tests/cases/check_floorplan/run.sh $(BUILD)/3_place.def

# Layout pictures of every saved stage
picture: place
	for stage in 2_floorplan 3_place 4_cts 5_route 6_final; do \
	    test -f $(BUILD)/$$stage.def || continue; \
	    DEF=$(BUILD)/$$stage.def PNG=$(CURDIR)/$(BUILD)/$$stage.png $(VIEWER) scripts/picture.tcl || exit 1; \
	done

clean:
	rm -rf $(BUILD)

# Router violations and negative slack that signoff/pending does not list
.PHONY: check-route check-route-case ci signoff
check-route: route
	python3 scripts/check_route.py $(LOGS)/5_route.log $(BUILD)/5_route_drc.rpt signoff/pending

# The same check on a route log with violations, which it must refuse
check-route-case:
	! python3 scripts/check_route.py tests/cases/check_route/bad_route.log tests/cases/check_route/empty_drc.rpt /dev/null

# Continuous integration, the README's test command
ci:
	THREADS=$(THREADS) scripts/ci.sh
