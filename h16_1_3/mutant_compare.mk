# Mutant comparison of release 1.3
#
# A copy of the release 1.3 RTL with one edit and its modules renamed runs
# beside the unchanged RTL in the locked bench, and every output port of the
# two is compared in every bench run. MUTANT names the edit, and RUNS may name
# some of the runs.

MUTANT_COMPARE_BUILD ?= $(H13_BUILD)/mutant_compare
MUTANT_COMPARE_CASES ?= $(MUTANT_COMPARE_BUILD)/cases
MUTANT_COMPARE_TOP := imc_mutant_compare
MUTANT_COMPARE_MUTANTS := 14 92 98 none probe

# Build on two jobs and one thread. The job options name both steps, so they
# hold over the -j of VERILATOR_FLAGS.
MUTANT_COMPARE_FLAGS = $(VERILATOR_FLAGS) --build-jobs 2 --verilate-jobs 2 --threads 1

# Build folder of the mutant, which stops a make that names no mutant or two
mutant_compare_name = $(if $(and $(filter 1,$(words $(MUTANT))),$(filter $(MUTANT_COMPARE_MUTANTS),$(MUTANT))),$(MUTANT),\
    $(error MUTANT must be one of $(MUTANT_COMPARE_MUTANTS)))
MUTANT_COMPARE_FOLDER = $(MUTANT_COMPARE_BUILD)/$(strip $(mutant_compare_name))

# Every run must show equal ports, and with the probe every run must differ
mutant_compare_mode = $(if $(filter probe,$(MUTANT)),refuse,pass)

# Run the compare top of the mutant: runs file, log folder
mutant_compare_runs = RUNS="$(RUNS)" h16_1_3/mutant_compare_runs.sh mutant_$(MUTANT) $(1) $(2) $(mutant_compare_mode) -- \
    $(MUTANT_COMPARE_FOLDER)/verilator/$(MUTANT_COMPARE_TOP) +period_ns=$(BENCH_PERIOD)

.PHONY: h16_1_3-mutant-compare-build h16_1_3-mutant-compare h16_1_3-mutant-scratch

# Copy the RTL, apply the mutant and rename the copy's modules to mutant_imc*
# 14: lane 6's master gate takes the inverse of its enable register
# 92: lane 6's copy write gate likewise. Sign-off's mutant inverts the enable
#   register instead, which only the gate reads, so the two differ only before
#   the first clk_pll edge.
# 98: the read gate enable register of pending macro 3 takes the inverse of
#   half_enable_next & ren
# none: no edit, so that only the rename differs
# probe: bit 0 of cancel_i inverted, which every run must show
h16_1_3-mutant-compare-build: h16_1_3-src
	rm -rf $(MUTANT_COMPARE_FOLDER)
	mkdir -p $(MUTANT_COMPARE_FOLDER)
	cp -r $(H13_SRC)/rtl $(MUTANT_COMPARE_FOLDER)/rtl
	rtl=$(MUTANT_COMPARE_FOLDER)/rtl; \
	case $(MUTANT) in \
	14) \
	    sed -i 's/^\(    \.enable    \)(master_clock_enable),/\1(LANE == 6 ? ~master_clock_enable : master_clock_enable),/' \
	        $$rtl/imc_lane.sv; \
	    edits=$$(grep -c 'LANE == 6 ? ~master_clock_enable' $$rtl/imc_lane.sv); \
	    expected=1;; \
	92) \
	    sed -i 's/^\(    \.enable    \)(copy_clock_enable),/\1(LANE == 6 ? ~copy_clock_enable : copy_clock_enable),/' \
	        $$rtl/imc_lane.sv; \
	    edits=$$(grep -c 'LANE == 6 ? ~copy_clock_enable' $$rtl/imc_lane.sv); \
	    expected=1;; \
	98) \
	    sed -i 's/^\( *\)read_clock_enable <= half_enable_next & ren\[k\];/\1read_clock_enable <= (k == 3) ? ~(half_enable_next \& ren[k]) : (half_enable_next \& ren[k]);/' \
	        $$rtl/imc_train_pending.sv; \
	    edits=$$(grep -c 'k == 3) ? ~(half_enable_next & ren\[k\])' $$rtl/imc_train_pending.sv); \
	    expected=1;; \
	probe) \
	    sed -i "s/^\( *\)cancel_i <= entry_i\[send_index\];/\1cancel_i <= entry_i[send_index] ^ 16'd1;/" $$rtl/imc_output.sv; \
	    edits=$$(grep -c "entry_i\[send_index\] ^ 16'd1;" $$rtl/imc_output.sv); \
	    expected=1;; \
	none) \
	    edits=0; \
	    expected=0;; \
	esac; \
	changed=$$(diff -r $(H13_SRC)/rtl $$rtl | grep -c '^>'); \
	if [ "$$edits" != "$$expected" ] || [ "$$changed" != "$$expected" ]; then \
	    echo "mutant $(MUTANT): the RTL edit did not apply ($$changed line(s) changed, $$expected expected)"; exit 1; fi; \
	diff -ru $(H13_SRC)/rtl $$rtl; \
	modules=$$(cat $$rtl/*.sv | grep -c '^module imc'); \
	sed -i 's/\bimc\(\w*\)/mutant_imc\1/g' $$rtl/*.sv; \
	renamed=$$(cat $$rtl/*.sv | grep -c '^module mutant_imc'); \
	if [ "$$modules" = 0 ] || [ "$$renamed" != "$$modules" ]; then \
	    echo "mutant $(MUTANT): $$renamed of $$modules modules were renamed"; exit 1; fi; \
	echo "mutant $(MUTANT): $$changed line(s) changed, $$renamed modules renamed"
	printf '%s\n' $(H13_SRC)/rtl/*.sv $(MUTANT_COMPARE_FOLDER)/rtl/*.sv $(H13_SRC)/tb/models/*.sv \
	    $(H13_SRC)/tb/models/*.v $(H13_SRC)/tb/imc_tb.sv h16_1_3/mutant_compare.sv > $(MUTANT_COMPARE_FOLDER)/files.f
	verilator $(MUTANT_COMPARE_FLAGS) --top-module $(MUTANT_COMPARE_TOP) --Mdir $(MUTANT_COMPARE_FOLDER)/verilator \
	    -o $(MUTANT_COMPARE_TOP) -f $(MUTANT_COMPARE_FOLDER)/files.f > $(MUTANT_COMPARE_FOLDER)/verilator.log 2>&1 \
	    || { tail -20 $(MUTANT_COMPARE_FOLDER)/verilator.log; exit 1; }

# Every run of the release 1.3 bench
h16_1_3-mutant-compare: h16_1_3-mutant-compare-build
	$(call mutant_compare_runs,$(H13_SRC)/design.json,$(MUTANT_COMPARE_FOLDER)/logs/bench)

# Restore passes under traffic after new weights were loaded into the master,
# once with and once without strobes in the first frames after the reset
h16_1_3-mutant-scratch: h16_1_3-mutant-compare-build
	python3 h16_1_3/mutant_cases.py --model $(H13_SRC)/model --out $(MUTANT_COMPARE_CASES)
	$(call mutant_compare_runs,$(MUTANT_COMPARE_CASES)/runs.json,$(MUTANT_COMPARE_FOLDER)/logs/scratch)
