# AXI4-Lite port under rst_n
#
# reset-axi-test          the bench on one RTL tree: RESET_AXI_TREE (a folder with rtl/),
#                         else the files of RESET_AXI_RTL, else the working tree's
# reset-axi-trees         patched copies of releases 1.1.1 and 1.3
# reset-axi-fixed-trees   the same two with the port fix
# reset-axi-case          releases 1.1.1 and 1.3, on which the bench must fail
# reset-axi-fixed         both with the fix, on which it must pass

RESET_AXI_DIR := build/reset_axi
RESET_AXI_BENCH := tb/imc_reset_axi_tb.sv
RESET_AXI_FIX := axi_reset/rtl.patch
RESET_AXI_SWEEPS ?= 20
RESET_AXI_THREADS ?= 4
RESET_AXI_SECONDS ?= 600

# Patches of each tree, in order
RESET_AXI_PATCHES.1_1_1 := eco/rtl.patch
RESET_AXI_PATCHES.1_3 := eco/rtl.patch h16/rtl.patch h16_1_3/rtl.patch
RESET_AXI_PATCHES.1_1_1_fix := $(RESET_AXI_PATCHES.1_1_1) $(RESET_AXI_FIX)
RESET_AXI_PATCHES.1_3_fix := $(RESET_AXI_PATCHES.1_3) $(RESET_AXI_FIX)

# One run: its files, log and exit status under runs/NAME
RESET_AXI_TREE ?=
RESET_AXI_RTL ?= $(if $(RESET_AXI_TREE),$(sort $(wildcard $(RESET_AXI_TREE)/rtl/*.sv)),$(BENCH_RTL))
RESET_AXI_NAME ?= $(if $(RESET_AXI_TREE),$(notdir $(RESET_AXI_TREE)),rtl)
RESET_AXI_RUN = $(RESET_AXI_DIR)/runs/$(RESET_AXI_NAME)

.PHONY: reset-axi-run reset-axi-test reset-axi-trees reset-axi-fixed-trees reset-axi-case reset-axi-fixed

# Copy rtl/ into a tree's folder and apply its patches
define reset_axi_copy
	rm -rf $(RESET_AXI_DIR)/$(1)
	mkdir -p $(RESET_AXI_DIR)/$(1)
	cp -r rtl $(RESET_AXI_DIR)/$(1)/
	for patch in $(RESET_AXI_PATCHES.$(1)); do \
	    echo "reset-axi: $(1): applying $$patch"; \
	    patch -p1 -s -d $(RESET_AXI_DIR)/$(1) --no-backup-if-mismatch < $$patch || exit 1; \
	done
endef

reset-axi-trees:
	$(call reset_axi_copy,1_1_1)
	$(call reset_axi_copy,1_3)

reset-axi-fixed-trees:
	@test -f $(RESET_AXI_FIX) || { echo "reset-axi: $(RESET_AXI_FIX) is missing"; exit 1; }
	$(call reset_axi_copy,1_1_1_fix)
	$(call reset_axi_copy,1_3_fix)

# Run the bench, keeping its exit status beside the log. A run that crashes or
# runs out of time has no verdict line, and a non-zero status. The console gets
# the failures, the sweeps and the verdict, the log every trial.
reset-axi-run:
	@test -n "$(RESET_AXI_RTL)" || { echo "reset-axi: no RTL files for $(RESET_AXI_NAME)"; exit 1; }
	rm -rf $(RESET_AXI_RUN)
	mkdir -p $(RESET_AXI_RUN)
	printf '%s\n' $(RESET_AXI_RTL) $(BENCH_MODELS) $(RESET_AXI_BENCH) > $(RESET_AXI_RUN)/files.f
	@echo "reset-axi: $(RESET_AXI_NAME), $(words $(RESET_AXI_RTL)) RTL files, log $(RESET_AXI_RUN)/run.log"
	set -o pipefail; start=$$(date +%s); \
	timeout -k 30 $(RESET_AXI_SECONDS) $(SIMULATE) -f $(RESET_AXI_RUN)/files.f $(SIM_TOP) imc_reset_axi_tb \
	    $(call SIM_THREADS,$(RESET_AXI_THREADS)) +sweeps=$(RESET_AXI_SWEEPS) +period_ns=$(BENCH_PERIOD) 2>&1 \
	    | tee $(RESET_AXI_RUN)/run.log | grep -Ev '^reset_axi: ( |trial )'; \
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

# Each released tree must fail with a transfer taken in reset, not by a crash
reset-axi-case: reset-axi-trees
	@status=0; \
	for tree in 1_1_1 1_3; do \
	    $(MAKE) --no-print-directory reset-axi-run RESET_AXI_TREE=$(RESET_AXI_DIR)/$$tree || status=1; \
	    run=$(RESET_AXI_DIR)/runs/$$tree; \
	    if $(call reset_axi_caught,$$run); then \
	        echo "reset-axi-case: $$tree fails as it must: $$(grep '^RESET-AXI' $$run/run.log)"; \
	    else \
	        echo "reset-axi-case: $$tree was not caught: $$(grep '^RESET-AXI' $$run/run.log || echo no verdict)"; \
	        status=1; \
	    fi; \
	done; \
	exit $$status

# Each fixed tree must pass
reset-axi-fixed: reset-axi-fixed-trees
	@status=0; \
	for tree in 1_1_1_fix 1_3_fix; do \
	    $(MAKE) --no-print-directory reset-axi-run RESET_AXI_TREE=$(RESET_AXI_DIR)/$$tree || status=1; \
	    run=$(RESET_AXI_DIR)/runs/$$tree; \
	    if $(call reset_axi_passed,$$run); then \
	        echo "reset-axi-fixed: $$tree passes: $$(grep '^RESET-AXI' $$run/run.log)"; \
	    else \
	        echo "reset-axi-fixed: $$tree FAILS: $$(grep '^RESET-AXI' $$run/run.log || echo no verdict)"; \
	        status=1; \
	    fi; \
	done; \
	exit $$status
