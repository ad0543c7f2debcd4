# AXI4-Lite port under rst_n
#
# reset-axi-test    the bench on one RTL tree: RESET_AXI_TREE (a folder with rtl/),
#                   else the files of RESET_AXI_RTL, else the working tree's
# reset-axi-case    the copies of releases 1.1.1 and 1.3, on which the bench must fail
# reset-axi-fixed   the same copies with the port mend last, on which it must pass

RESET_AXI_DIR := build/reset_axi
RESET_AXI_BENCH := tb/imc_reset_axi_tb.sv
RESET_AXI_FIX := axi_reset/rtl.patch
RESET_AXI_SWEEPS ?= 20
RESET_AXI_THREADS ?= 4
RESET_AXI_SECONDS ?= 600

# One run: its files, log and exit status under runs/NAME
RESET_AXI_TREE ?=
RESET_AXI_RTL ?= $(if $(RESET_AXI_TREE),$(sort $(wildcard $(RESET_AXI_TREE)/rtl/*.sv)),$(BENCH_RTL))
RESET_AXI_NAME ?= $(if $(RESET_AXI_TREE),$(notdir $(RESET_AXI_TREE)),rtl)
RESET_AXI_RUN = $(RESET_AXI_DIR)/runs/$(RESET_AXI_NAME)

.PHONY: reset-axi-run reset-axi-test reset-axi-fixed-copies reset-axi-case reset-axi-fixed

# Run the bench, keeping its exit status beside the log. A run that crashes or
# runs out of time has no verdict line, and a non-zero status.
reset-axi-run:
	@test -n "$(RESET_AXI_RTL)" || { echo "reset-axi: no RTL files for $(RESET_AXI_NAME)"; exit 1; }
	rm -rf $(RESET_AXI_RUN)
	mkdir -p $(RESET_AXI_RUN)
	printf '%s\n' $(RESET_AXI_RTL) $(BENCH_MODELS) $(RESET_AXI_BENCH) > $(RESET_AXI_RUN)/files.f
	@echo "reset-axi: $(RESET_AXI_NAME), $(words $(RESET_AXI_RTL)) RTL files, log $(RESET_AXI_RUN)/run.log"
	set -o pipefail; start=$$(date +%s); \
	timeout -k 30 $(RESET_AXI_SECONDS) $(SIMULATE) -f $(RESET_AXI_RUN)/files.f $(SIM_TOP) imc_reset_axi_tb \
	    $(call SIM_THREADS,$(RESET_AXI_THREADS)) +sweeps=$(RESET_AXI_SWEEPS) +period_ns=$(BENCH_PERIOD) 2>&1 \
	    | tee $(RESET_AXI_RUN)/run.log; \
	echo $$? > $(RESET_AXI_RUN)/status; \
	echo "reset-axi: $(RESET_AXI_NAME) ended with exit status $$(cat $(RESET_AXI_RUN)/status) after $$(( $$(date +%s) - start )) s"

# Verdicts of a run folder: passed, or failed with a transfer taken in reset
reset_axi_passed = test "$$(cat $(1)/status 2>/dev/null)" = 0 && grep -q '^RESET-AXI PASS' $(1)/run.log \
    && ! grep -q '^RESET-AXI FAIL' $(1)/run.log
reset_axi_caught = test -s $(1)/status && test "$$(cat $(1)/status)" != 0 \
    && grep -Eq '^RESET-AXI FAIL .* [1-9][0-9]* taken in reset' $(1)/run.log

reset-axi-test: reset-axi-run
	@if $(call reset_axi_passed,$(RESET_AXI_RUN)); then \
	    echo "reset-axi-test: $(RESET_AXI_NAME) passes: $$(grep '^RESET-AXI' $(RESET_AXI_RUN)/run.log)"; \
	else \
	    echo "reset-axi-test: $(RESET_AXI_NAME) FAILS: $$(grep '^RESET-AXI' $(RESET_AXI_RUN)/run.log || echo no verdict)"; \
	    exit 1; \
	fi

# Run the bench on named copies (name:folder pairs, $(2)) and require a verdict
# ($(3), passed or caught) of each, under the target's name ($(1))
define reset_axi_verdicts
	@status=0; \
	for pair in $(2); do \
	    name=$${pair%%:*}; run=$(RESET_AXI_DIR)/runs/$$name; \
	    $(MAKE) --no-print-directory reset-axi-run RESET_AXI_TREE=$${pair#*:} RESET_AXI_NAME=$$name || status=1; \
	    if $(call reset_axi_$(3),$$run); then \
	        echo "$(1): $$name $(3) as required: $$(grep '^RESET-AXI' $$run/run.log)"; \
	    else \
	        echo "$(1): $$name FAILS, not $(3): $$(grep '^RESET-AXI' $$run/run.log || echo no verdict)"; \
	        status=1; \
	    fi; \
	done; \
	exit $$status
endef

# The releases' own patched copies, each with the port mend applied last
reset-axi-fixed-copies:
	@test -f $(RESET_AXI_FIX) || { echo "reset-axi: $(RESET_AXI_FIX) is missing"; exit 1; }
	$(MAKE) eco-src ECO_BUILD=$(RESET_AXI_DIR)/1_1_1_fix ECO_PATCHES="$(ECO_PATCHES) $(RESET_AXI_FIX)"
	$(MAKE) h16_1_3-src H13_BUILD=$(RESET_AXI_DIR)/1_3_fix H13_PATCHES="$(H13_PATCHES) $(RESET_AXI_FIX)"

# Each released copy must fail with a transfer taken in reset, not by a crash
reset-axi-case: eco-src h16_1_3-src
	$(call reset_axi_verdicts,$@,1_1_1:$(ECO_SRC) 1_3:$(H13_SRC),caught)

# Each copy with the mend must pass
reset-axi-fixed: reset-axi-fixed-copies
	$(call reset_axi_verdicts,$@,1_1_1_fix:$(RESET_AXI_DIR)/1_1_1_fix/src 1_3_fix:$(RESET_AXI_DIR)/1_3_fix/src,passed)
