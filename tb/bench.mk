# Test cases and testbench runs
#
# The simulator's command and options come from tools/tools.mk: SIMULATE runs a
# file list, SIM_TOP names the top module, and $(call SIM_RANDOM,SEED,SCOPE)
# starts the named instance from a random state.

BENCH_DIR := build/verif
BENCH_PERIOD := 0.678168
BENCH_RUNS := workload resets reset_phase strobe axi delays limits reset_min reset_update power_up observe commit
BENCH_RANDOM_RUNS := reset_min power_up
BENCH_SEEDS := 3 11
BENCH_RTL ?= $(if $(RTL),$(RTL),$(wildcard rtl/*.sv))
BENCH_MODELS := $(wildcard tb/models/*.sv tb/models/*.v)
BENCH_FILES := $(BENCH_RTL) $(BENCH_MODELS) tb/imc_tb.sv
CLOCKING_FILES := rtl/imc_clocking.sv rtl/imc_clock_mux.sv rtl/imc_clock_gate.sv rtl/imc_sync.sv \
                  $(wildcard tb/models/*_ASAP7_75t_*.sv) tb/unit/imc_clocking_tb.sv
AXI_FILES := rtl/imc_axi.sv rtl/imc_sync.sv tb/unit/imc_axi_tb.sv
VERILATOR_FLAGS := --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY -j 4 --x-assign unique --x-initial unique
export BENCH_PERIOD

# Options of one run are joined by @, since make splits words at spaces
bench_space := $(subst ,, )
bench_join = $(subst $(bench_space),@,$(strip $(1)))

.PHONY: cases model-test bench bench-verilator bench-simulator bench-units bench-selftest

# Regenerate the cases from the reference model, after its own test
cases: model-test
	python3 model/gen_cases.py

model-test:
	python3 model/test_model.py

bench: model-test bench-selftest bench-units bench-verilator bench-simulator

# Build each bench once in Verilator
$(BENCH_DIR)/verilator/imc_tb: $(BENCH_FILES)
	verilator $(VERILATOR_FLAGS) --top-module imc_tb --Mdir $(@D) -o imc_tb $(BENCH_FILES)

$(BENCH_DIR)/verilator_clocking/imc_clocking_tb: $(CLOCKING_FILES)
	verilator $(VERILATOR_FLAGS) --top-module imc_clocking_tb --Mdir $(@D) -o imc_clocking_tb $(CLOCKING_FILES)

$(BENCH_DIR)/verilator_axi/imc_axi_tb: $(AXI_FILES)
	verilator $(VERILATOR_FLAGS) --top-module imc_axi_tb --Mdir $(@D) -o imc_axi_tb $(AXI_FILES)

# Every run in Verilator, then the reset runs from random start states
bench-verilator: $(BENCH_DIR)/verilator/imc_tb
	tb/bench_runs.sh verilator $(BENCH_DIR)/logs/verilator -- $< -- $(addprefix test=,$(BENCH_RUNS)) \
	    $(foreach run,$(BENCH_RANDOM_RUNS),$(foreach seed,$(BENCH_SEEDS),\
	        test=$(run)@$(call bench_join,+verilator+rand+reset+2 +verilator+seed+$(seed))))

# Every run in the simulator, four-state, then the reset runs from random start states
$(BENCH_DIR)/files.f: $(BENCH_FILES)
	@mkdir -p $(@D)
	printf '%s\n' $(BENCH_FILES) > $@

bench-simulator: $(BENCH_DIR)/files.f
	tb/bench_runs.sh simulator $(BENCH_DIR)/logs/simulator -- $(SIMULATE) -f $< $(SIM_TOP) imc_tb -- \
	    $(addprefix test=,$(BENCH_RUNS)) \
	    $(foreach run,$(BENCH_RANDOM_RUNS),$(foreach seed,$(BENCH_SEEDS),\
	        test=$(run)@$(call bench_join,$(call SIM_RANDOM,$(seed),imc_tb.dut))))

bench-units: $(BENCH_DIR)/verilator_clocking/imc_clocking_tb $(BENCH_DIR)/verilator_axi/imc_axi_tb
	tb/bench_runs.sh verilator $(BENCH_DIR)/logs/units -- $(BENCH_DIR)/verilator_clocking/imc_clocking_tb -- \
	    unit=imc_clocking
	tb/bench_runs.sh verilator $(BENCH_DIR)/logs/units -- $(BENCH_DIR)/verilator_axi/imc_axi_tb -- unit=imc_axi
	tb/bench_runs.sh simulator $(BENCH_DIR)/logs/units -- $(SIMULATE) $(CLOCKING_FILES) $(SIM_TOP) imc_clocking_tb -- \
	    unit=imc_clocking
	tb/bench_runs.sh simulator $(BENCH_DIR)/logs/units -- $(SIMULATE) $(AXI_FILES) $(SIM_TOP) imc_axi_tb -- unit=imc_axi

# The bench must reject a case whose expected sample was corrupted
bench-selftest: $(BENCH_DIR)/verilator/imc_tb
	rm -rf $(BENCH_DIR)/selftest
	mkdir -p $(BENCH_DIR)/selftest
	cp -r tests/cases/workload $(BENCH_DIR)/selftest/
	sed -i '40{s/0$$/Z/; s/[1-9a-f]$$/0/; s/Z$$/1/}' $(BENCH_DIR)/selftest/workload/expect.hex
	sed -n 40p tests/cases/workload/expect.hex $(BENCH_DIR)/selftest/workload/expect.hex
	@if $< +test=workload +cases=$(BENCH_DIR)/selftest > $(BENCH_DIR)/selftest/run.log 2>&1; then \
	    echo "bench-selftest: a corrupted cancel sample was not detected"; exit 1; fi
	grep -m 1 "BENCH FAIL" $(BENCH_DIR)/selftest/run.log
	@echo "bench-selftest: the corrupted sample was rejected"
