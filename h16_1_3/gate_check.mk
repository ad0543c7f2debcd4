# Macro clock gate check of release 1.3
#
# Every bench run of the release 1.3 copy, with a checker top around the
# locked bench, in Verilator and in the simulator. The copy and the stage that
# makes it come from the release 1.3 make, and the runs' plusargs name the
# derivative's cases, hence h16-src.

H16_1_3_SRC ?= $(H13_SRC)
H16_1_3_SRC_STAGE ?= h16_1_3-src
GATE_CHECK_BUILD ?= $(H13_BUILD)/gate_check
GATE_CHECK_TOP := imc_gate_check
GATE_CHECK_CASES := late_history pending_from_wen master_open

# Simulator run of the checker top on one file list, on 4 threads. The thread
# options come from tools/tools.mk (SIM_THREADS), and a make without them
# stops here rather than let the simulator take every core.
GATE_CHECK_THREADS := 4
gate_check_simulate = $(if $(value SIM_THREADS),$(SIMULATE) $(call SIM_THREADS,$(GATE_CHECK_THREADS)) -f $(1) \
    $(SIM_TOP) $(GATE_CHECK_TOP),$(error tools/tools.mk gives no SIM_THREADS for the simulator's thread count))

# Write the file list of one source copy: RTL folder, bench folder, list
gate_check_files = printf '%s\n' $(1)/rtl/*.sv $(2)/tb/models/*.sv $(2)/tb/models/*.v $(2)/tb/imc_tb.sv \
    h16_1_3/gate_check.sv > $(3)

# Build the checker top in Verilator: file list, build folder
gate_check_verilate = verilator $(VERILATOR_FLAGS) --top-module $(GATE_CHECK_TOP) --Mdir $(2) -o $(GATE_CHECK_TOP) \
    -f $(1) > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }

.PHONY: h16_1_3-gate-check h16_1_3-gate-check-case

h16_1_3-gate-check: $(H16_1_3_SRC_STAGE) h16-src
	rm -rf $(GATE_CHECK_BUILD)/main
	mkdir -p $(GATE_CHECK_BUILD)/main
	$(call gate_check_files,$(H16_1_3_SRC),$(H16_1_3_SRC),$(GATE_CHECK_BUILD)/main/files.f)
	$(call gate_check_verilate,$(GATE_CHECK_BUILD)/main/files.f,$(GATE_CHECK_BUILD)/main/verilator)
	status=0; \
	h16_1_3/gate_check_runs.sh verilator $(H16_1_3_SRC)/design.json $(GATE_CHECK_BUILD)/main/logs/verilator pass -- \
	    $(GATE_CHECK_BUILD)/main/verilator/$(GATE_CHECK_TOP) || status=1; \
	h16_1_3/gate_check_runs.sh simulator $(H16_1_3_SRC)/design.json $(GATE_CHECK_BUILD)/main/logs/simulator pass -- \
	    $(call gate_check_simulate,$(GATE_CHECK_BUILD)/main/files.f) || status=1; \
	exit $$status

# Broken copies of the RTL, which the check must refuse on the workload run
# late_history: the band history gate's enable register takes its value one
#   clk_pll cycle late, behind one more register
# pending_from_wen: each pending write gate is enabled from wen, which is
#   one clk_pll cycle late, instead of from its next state
# master_open: each master gate passes every training edge, as in 1.2, which
#   wastes power but changes no function, so only this check can see it
h16_1_3-gate-check-case: $(H16_1_3_SRC_STAGE) h16-src
	status=0; \
	for case in $(GATE_CHECK_CASES); do \
	    folder=$(GATE_CHECK_BUILD)/cases/$$case; \
	    rm -rf $$folder; \
	    mkdir -p $$folder; \
	    cp -r $(H16_1_3_SRC)/rtl $$folder/rtl; \
	    case $$case in \
	    late_history) \
	        sed -i -e 's/^\( *\)logic history_clock_enable;/&\n\1logic history_enable_early;/' \
	            -e 's/^\( *\)history_clock_enable <= \(s_enable_next & (write | read);\)/\1history_enable_early <= \2\n\1history_clock_enable <= history_enable_early;/' \
	            $$folder/rtl/imc_frontend.sv; \
	        edits=$$(grep -c history_enable_early $$folder/rtl/imc_frontend.sv); \
	        expected=3;; \
	    pending_from_wen) \
	        sed -i 's/write_clock_enable <= wen_next\[k\];/write_clock_enable <= wen[k];/' $$folder/rtl/imc_train_pending.sv; \
	        edits=$$(grep -c 'write_clock_enable <= wen\[k\];' $$folder/rtl/imc_train_pending.sv); \
	        expected=1;; \
	    master_open) \
	        sed -i 's/master_clock_enable <= train_enable_next & master_ce;/master_clock_enable <= train_enable_next;/' \
	            $$folder/rtl/imc_lane.sv; \
	        edits=$$(grep -c 'master_clock_enable <= train_enable_next;' $$folder/rtl/imc_lane.sv); \
	        expected=1;; \
	    esac; \
	    if [ "$$edits" != "$$expected" ]; then echo "gate check case $$case: the RTL edit did not apply"; exit 1; fi; \
	    diff -u $(H16_1_3_SRC)/rtl $$folder/rtl; \
	    $(call gate_check_files,$$folder,$(H16_1_3_SRC),$$folder/files.f); \
	    $(call gate_check_verilate,$$folder/files.f,$$folder/verilator); \
	    RUNS=workload h16_1_3/gate_check_runs.sh verilator $(H16_1_3_SRC)/design.json $$folder/logs/verilator refuse -- \
	        $$folder/verilator/$(GATE_CHECK_TOP) || status=1; \
	    RUNS=workload h16_1_3/gate_check_runs.sh simulator $(H16_1_3_SRC)/design.json $$folder/logs/simulator refuse -- \
	        $(call gate_check_simulate,$$folder/files.f) || status=1; \
	done; exit $$status
