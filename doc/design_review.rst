Design review
=============

The plan was reviewed before design work against concrete cases: area and pin
counts against the floorplan, timing budgets across boundaries and corners,
clock and power plans, and the design's own hazards. A second review of the
plan, after the first sign-off, added R16 to R21. R25 came from the synthesis
warnings after release 1.0, and the review of the plan for its ECO, release
1.1, added R26 to R30. The review of the power recovery plan for release 1.3
added P1 to P5, and the review of the constraints erratum plan for release
1.1.1 added E1 to E3. A1 came from a directed test of the AXI port under
``rst_n`` after release 1.3, and A2 from its mend's derivation read against a
slower aclk. Each finding below has a failing case, and the fix now stands in
the specification or the interface document. The last column names the
testbench run or flow run that covers it. A run that has not yet been made is
marked open.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - One register stage per lane column delays column k by k cycles, so a bank swap in one cycle for all lanes mixes old and new weights in one frame, once per update.
     - serious
     - The bank bit travels on the tap bus with the word number, each lane swaps at its own word 0, and the lane delays the bit to its bias adder and output multipliers.
     - bench run workload (every sample across many updates, bit-exact)
   * - R2
     - One product reaches 2^23 and 36 of them need about 30 bits, so a 24-bit sum wraps and tanh of a large positive sum comes out near -1.
     - serious
     - Each product is shifted right by 6 before the loop, so 36 x 2^17 plus the bias stays below 2^23.
     - bench run limits (taps at -512 and 511, weights at both limits)
   * - R3
     - With the phase counter on rst_n, a reset alone restarts the divided clocks 1 to 3 clk_pll cycles off the neighbors, and a transmit capture misses its 1,220 ps budget by 542 ps.
     - serious
     - Only the strobe sets the phase counter and the gate enables, which have no reset.
     - bench run reset_phase (rst_n released at each of the four phases, a beat in the first clk_s cycle after)
   * - R4
     - Reset closes the training clock gates, so a reset in the middle of an update leaves a master write pending, which fires at the first gated edge after reset.
     - serious
     - Every training gate is open while the synchronized rst_n is asserted.
     - bench run reset_update (a reset in each clk_half cycle of an update, then every master word read)
   * - R5
     - A weight access between updates finds the slice's clock gated off, so it is never served and BVALID never rises.
     - serious
     - The request is taken on the free clk_half, and the training gates open while an access is pending.
     - bench run axi (access with no update, during one, and in the cycle after one ends)
   * - R6
     - rst_n clears the lane registers while the macros keep the weights, so after a reset the output is the output bias alone until the next update.
     - serious
     - A restore pass copies every master word into both copy banks and both lane registers before the first frame can use them.
     - bench run resets (rst_n alone in mid-traffic after an odd number of updates)
   * - R7
     - Central delta computation for 16 lanes costs 14,000 to 24,000 cells in parallel, or puts the swap between cycles 45 and 51 if serial.
     - serious
     - Each slice forms its own delta with its three multipliers, the error is broadcast, and taps and activations are fetched before the observation arrives. The swap is at cycle 40.
     - RTL assertion on the 48-cycle bound, in every run; bench run delays (8 and 240 frames)
   * - R8
     - Training flops behind a leaf clk_half gate and a second idle gate arrive 39 to 52 ps later at SS than the clk_pll flops they exchange data with.
     - serious
     - The idle enable is folded into the leaf gate's registered enable, so no flop sits behind two gates, and each leaf's trees are built to the same depth.
     - clock check (scripts/check_clocks.tcl), run signoff_closure: 15.6 ps between domains at SS (80.3 ps before the macro clock buffers)
   * - R9
     - With scan_en held at 1 the timer passes no edge through an ASAP7 clock gate, so the flow never repairs shift hold through the gates, while sign-off times it.
     - serious
     - The flow reads its own SDC with scan_mode and scan_en free.
     - sign-off slack hold/shift/FF, run signoff_closure: +5.9 ps (-41 ps in run h12_signoff before the inputs were timed on scan_clk)
   * - R10
     - A core sized for 62% at first placement grows 8 to 24% in cell area and ends at 66 to 73% after routing.
     - serious
     - 62% is the routed figure, and the first placement starts near 55% (213 x 142 um).
     - sign-off placement, run supply_drop: 61.1% routed
   * - R11
     - Receiver, scan mux, two trunk drivers, the leaf cell and two local levels add up to 311 to 343 ps in LVT before skew and derate.
     - serious
     - Every clock-tree cell is SLVT, with a budget for each stage.
     - clock check, run signoff_closure: 267.8 ps for clk_pll at SS
   * - R12
     - Up to 30 predictions wait for their observation at a 240-frame loop delay, and the pending store is full.
     - minor
     - A 32-entry register FIFO in imc_training.
     - bench run delays (240 frames)
   * - R13
     - About 2,700 switching macro inputs need two or three hold buffers each at FF, which the budget did not hold.
     - minor
     - The copy and pending write masks are tied high, 4,000 buffers are budgeted, and a strip is kept free along each pin face.
     - run signoff_closure: 2,595 hold buffers after the clock tree
   * - R14
     - In func, scan_out has no delay, and in shift the cancel and AXI outputs have none.
     - minor
     - Each mode's SDC gives those ports a delay or a commented false path.
     - early sign-off (constrained) in CI
   * - R15
     - A 1.5% share of the IR limit for the block was proposed.
     - minor
     - No change: the requirements give this block, which is one level, 3% per rail, and the integration notes state that the chip grid feeds the M8 straps.
     - sign-off ir, run supply_drop: 2.04% on VDD
   * - R16
     - The plan gave a weight written over AXI no route into the double-banked copies. Written like an update, one write reverts every other word to the previous set. Written to the master alone, it never reaches inference while no observation comes.
     - serious
     - A write changes only the master. COMMIT copies the whole master into the inactive bank and swaps once, after a running pass, and an update that starts in the same cycle goes first.
     - bench run commit (a whole set loaded in traffic, then committed: every frame uses one set, the new one from 19 clk_s cycles after the response)
   * - R17
     - A prediction FIFO popped only on captured observations slips by one training frame at every missing observation, and a change of the loop delay leaves stale entries. In the RTL a change of D between the tap fetch and the observation trained frame g with another frame's taps.
     - serious
     - Predictions, activations and taps are kept by frame number. An update starts only when the fetched taps carry the observation's frame, a LOOP_DELAY write clears that tag and waits for a running pass.
     - bench run observe (missing observations, D from 80 to 40 between a fetch and its observation, a write during a pass)
   * - R18
     - An AXI access accepted just before rst_n asserts alone is lost on the clk_half side, so BVALID or RVALID never comes and the master, which is not reset, hangs.
     - serious
     - The aclk side keeps every accepted access until it is answered. One that rst_n cuts off before it is carried out ends with SLVERR, a write of it has no effect, and a read of it returns 0.
     - bench run reset_min (rst_n, aresetn and both in every cycle of a write and of a read)
   * - R19
     - The plan left open on which clk_pll edge the divided clocks rise after the strobe. A block whose clk_s rises two edges later than its neighbors' gives the decimator 1,356 ps for a 1,355 ps budget plus 81 ps of uncertainty.
     - serious
     - The interface fixes the edges: clk_s on E + 4k and clk_half on E + 2k, from E + 2 on. The testbench makes its port clock from that rule alone.
     - bench runs strobe and reset_phase, clocking unit bench (every phase and mid-traffic)
   * - R20
     - Port budgets counted from this block's mean arrival (about 260 ps) while the neighbors clock at 380 and 450 ps. A cancellation output that changes 80 ps after its edge leaves before the decimator captures that edge, and an AXI input loses 230 ps.
     - serious
     - Delay chains at the root muxes raise the tree towards the neighbors, and every port is timed against the neighbor's edge. clk_s stays short of 450 ps, by the lag that R22 brings below 60 ps.
     - sign-off output hold and setup in func, clock check (least mean at SS)
   * - R21
     - At power-up the masters hold arbitrary words, the restore pass copies them, and cancel_valid rises with them while the host cannot yet load weights.
     - serious
     - CONTROL.CANCEL_EN, cleared by rst_n, holds cancel_valid low until the host has loaded and committed the network. TRAIN_EN is 0 after reset too.
     - bench run power_up (traffic with unloaded masters, random and four-state), four-state reset simulation
   * - R22
     - The clk_s port registers were clocked 109 ps before the neighbors' 450 ps clk_s edge at SS, while the latest clk_pll pin stood at 346.5 ps against 380 and the worst pair between domains at 28.8 ps against 60, so the stated reason did not hold.
     - minor
     - The clk_pll chain reaches a mean of 358 ps, clk_s gets three buffers at each of its gates to a mean of 401 ps, the last stage of each chain is trimmed to a weaker buffer, and the macro clock pins get BUFx16f buffers, which took the latest clk_pll pin 7 ps earlier. The lag at the sample ports is 51 ps at SS and 32 ps at FF.
     - clock check at SS and FF (latest clk_pll pin 372.8 ps, worst pair between domains 55.2 ps, clk_s mean 401.4 ps against the least 398), sign-off setup and hold in func
   * - R23
     - The mutant check leaves three control mutants alive. The band-0 capture flag of the tap fetch (read_pending) stuck at 1 while rst_n is asserted (90) or at all times (101) reloads fetched tap slot 0 from the history macro, and lane 6's output-term register enabled in every cycle (92) reloads its product. Mutant 101 rewrites the slot one clk_s cycle after the training engine has copied the fetch, mutant 90 only in reset, before the next fetch writes the slot again, and mutant 92 changes the term only after rst_n has cut a frame between its two terms, when the output chain no longer adds it.
     - minor
     - None. Under the transmit order of the interface document band 0 ends its fetch reads last or together with the other bands, so mutant 101 never rewrites the slot before the copy, and no port shows any of the three. Mutant 101 reaches the output only with an order that the interface document does not support. The specification gives no rule for when the fetched taps or a lane's output term may change, the testbench does not reach inside the design, and the mutant check simulates a flattened netlist in which no probe could find these registers, so the three stay as survivors.
     - sign-off mutants (survivors 90, 92 and 101); each mutant applied by hand to a copy of the RTL beside the unchanged RTL in all twelve bench runs changed its register and no output
   * - R24
     - After a LOOP_DELAY write, a fetch that falls due while the previous one still runs may be made or skipped. The model refused such a case, so no run reached it, and an update that took the running fetch's taps under the new frame's tag would train one frame with another frame's taps unseen.
     - minor
     - The model runs a case with such a window both ways, and every sample, read and master check that differ carries the other way's value as its alternative. The testbench requires the LOOP_DELAY write to be taken after the first fetching close and answered before the second, with the closes at most 18 clk_half cycles apart, and every later result to follow one way, which it prints.
     - bench runs delays (closes 16 clk_half cycles apart, fetch skipped) and observe (18 clk_half cycles apart after a shortened first fetch, fetch made and its frame trained)
   * - R25
     - A weight read of lane 12 to 15 answers SLVERR with data read from past the end of the lane array, so the RTL drives X on s_axi_rdata and the netlist any value. Word 13 to 15 of a valid lane returns the lane's last master word. The interface document said nothing of the data, the model did not check them, and equivalence matches an X of the RTL with either value.
     - minor
     - From release 1.1 a refused weight read returns 0, as one refused in reset does, by a gate in front of the read data registers. The model answers every refused access at once with full mask, and every synthesis warning has a disposition in the specification.
     - bench run axi (20 refused reads and 13 refused writes, idle and during updates, failing on the 1.0 RTL in both simulators), sign-off of release 1.1
   * - R26
     - A repair or legalization in the ECO moves an unchanged neighbor of a new cell, which breaks the frozen placement of the 1.0 layout.
     - serious
     - The ECO locks every start cell before its edits, runs no repair, and fails if a start cell moved or changed size.
     - ECO failing case eco_frozen (a resized, a moved start cell refused), sign-off frozen placement of release 1.1
   * - R27
     - The router moves clock trunks near the new cells to make room, which the frozen clock tree (cells, places and sinks) does not see, while the worst pair between domains is 55.2 ps against 60.
     - serious
     - Every net but the 78 changed ones is held as special wiring while they are routed, and the ECO fails unless each held net keeps its 1.0 wiring exactly.
     - ECO failing case eco_frozen (a changed clock wire refused), clock check before and after the ECO
   * - R28
     - The new sign-off configuration has no rows in the run table, so its record check cannot pass until it is recorded.
     - minor
     - The ECO layout was signed off once with --record before the clean-checkout runs.
     - runs/signoff.csv rows of imc_1_1, release 1.1 sign-off
   * - R29
     - A refused read whose window meets an update makes the model look up lane 12 to 15 or word 13 to 15 of the master, which crashes the case generation.
     - minor
     - The patched model answers a refused access at once and never lets it wait with the reads that an update can overlap.
     - model tests RefusedReads and RefusedWrites (crash and wrong answer on the 1.0 model), bench run axi
   * - R30
     - A change in rtl/ or the flow scripts for the ECO would change the 1.0 database that make rebuilds, so 1.0 could no longer be reproduced.
     - serious
     - The ECO's RTL, model and bench changes are patches applied to a copy, and its layout is a script on the 1.0 database in a build folder of its own.
     - make signoff from a clean checkout (1.0 netlist and parasitics equal to the release 1.0 sums)
   * - D1
     - The refused-access tests of release 1.1 refuse lanes 12 and 15, which are valid at 16 lanes, so the model's self-test fails and no case is generated. The access to lane 16 (0x1010) wraps to STATUS in the bench's 12-bit address and gets OKAY.
     - serious
     - The derivative's model and bench patches refuse words 13 to 15 of lanes 0, 7 and 15, as reads and writes, idle and around updates, drop the access to lane 16, and check reads and writes of lanes 12 to 15 against the model.
     - model self-test at 16 lanes (30 tests, including UpperLanes), bench run axi at 16 lanes (22 refused reads, 23 refused writes, 26 reads and 17 writes of lanes 12 to 15), sign-off bench of imc_h16
   * - D2
     - The clock figures (least mean arrivals, insertion ceilings) stand in the released SDC, clock check and insertion script, so the larger tree would either change the released timing models or be held to figures that leave it no room.
     - serious
     - The derivative has its own func, flow and shift constraints, which time the ports again from its own least means, and a settings file with its ceilings and least means that only its make names. The specification budgets them.
     - own clock check of imc_h16 (means 356.0, 360.4 and 397.8 ps against 345, 360 and 392), release check of the rebuilt 1.0 (netlist, parasitics and GDS equal)
   * - D3
     - Nothing checks that the released design still rebuilds after a change of a shared flow script.
     - serious
     - make signoff compares the rebuilt 1.0 and 1.1 netlist, parasitics and GDS, the GDS without its dates, with the sums of their release records and fails on any difference.
     - release check failing case (a resized buffer, a moved vertex, a cut stream and a record without its GDS row refused), make signoff of the landing
   * - D4
     - The route check honours only pending rows named imc, so a derivative's listed miss fails it, and a row under imc would open the signed-off design.
     - minor
     - The route check takes the configuration's name.
     - route check failing case under imc_h16 (rows listed under imc refused)
   * - D5
     - CI with the derivative's flow added one after the other runs past its time.
     - minor
     - The two designs' flow steps run side by side, and CI logs each step's time and the total.
     - CI on a clean clone of commit 840953f with an empty HOME: 14 of 14 steps in 1,328 s, the two flows side by side in 328 and 386 s; on commit 5849ad1 alone, 14 of 14 in 925 s
   * - C1
     - The clk_s target was set against the wrong mean. The first pass's 389.6 ps is sign-off's mean over all 1,216 clk_s registers, not over the port registers (390.6 ps in the same timing), and the own clock check, which judges the 399 ps ceiling, reads the clk_s tree 8 to 11 ps later than sign-off.
     - serious
     - The 123 clk_s registers on port paths get sibling leaf buffers of their own, weakened until their mean reaches 401 ps in the flow's estimate, and the flow aims all clk_s registers at 396 ps. The least mean that the constraints take is finding C6.
     - sign-off of imc_h16 (port registers' mean 394.8 ps, all registers 384.5 ps at SS), own clock check (all registers 395.4 ps against the 399 ps ceiling), run record h16_closure
   * - C2
     - The clock check stores one arrival per cell, and the timer lists only the read clock of a two-clock macro as a register clock pin, so no write clock pin was measured and a write path was judged with the read pin's arrival.
     - serious
     - The check keys arrivals by pin, lists each macro master's clock pins, and measures every pin in the one clock that reaches it.
     - clock check failing case with 80 ps on a copy macro's write clock (passed by the previous check, refused by the fixed one on release 1.1 and the derivative), run record clock_check_pins
   * - C3
     - 380 ps is the wrong bound for a macro pin, since a pin can meet its insertion limit and still come 70 ps after the registers that write it.
     - serious
     - The check holds every macro clock pin within 60 ps of the registers that write the macro through it and of those that capture its reads, at SS and FF, beside the insertion limit. On release 1.1 the worst macro pin is 26.6 ps from its partners at SS and 29.5 ps at FF.
     - fixed clock check on release 1.1 (pass) and on the derivative's closed layout (pass, worst 26.6 ps at SS, 19.8 ps at FF)
   * - C4
     - A trunk branch cannot carry clk_half or clk_s, which exist only below their gates, and 39 of the 59 macro clock pins are on them.
     - serious
     - A gated macro pin is fed by a branch from its own gate's output and a clk_pll pin from the nearest trunk quadrant driver, each repeated every 80 um and set to its partners' mean by delay cells at its head. Moving the pending macros to their writers was weighed in the specification and not taken.
     - fixed clock check on the derivative's closed layout (latest clk_pll pin 367.8 ps, every macro pin within 26.6 ps of its partners), run record h16_closure
   * - C5
     - The derivative's views would read a self-sourcing SDC, since its constraints source the released file under whose name the views recipe copies them.
     - serious
     - make h16-sdc writes one self-contained SDC per mode, with every project file inlined, and the views and the model check read those. make h16-check-sdc times the routed block under both and compares the worst endpoints.
     - make h16-check-sdc on the first-pass layout (same worst endpoint and slack in all four mode and corner runs) and its failing case (an output delay 1 ps longer refused), make h16-views
   * - C6
     - The functional constraints model the neighbors' clk_s edge at the mean arrival times 450/392, with the mean in sign-off's reading (midway between the earliest and latest derated arrival) and 392 ps judged in the clock check's reading (latest rising arrival without derates), which comes 11 to 12 ps later on the derivative's clk_s tree, because its earliest arrivals come 24.5 ps before its latest on average. The edge stood 8.6 to 9.4 ps before 450 ps, so the transmit and observation inputs and the cancellation outputs' hold were timed that much too kindly. The released constraints share the method and place their edges up to 6.9 ps early.
     - serious
     - The derivative's functional constraints take the least means of clk_s and aclk in their own reading, 383 and 359 ps (aclk's edge had stood 0.04 ps early), and make h16-check-sdc holds each neighbors' edge, the mean in that reading plus the lag, at or after its insertion limit at SS. The flow's constraints keep 392 ps, since changing them changed the layout from the clock tree on. The releases' constraints stay as released, with the weakness listed.
     - make h16-check-sdc on the closed layout and its failing case (392 ps refused), sign-off of release 1.2, run record release_1_2. For the 12-lane block: release 1.1.1 sets the lags again from least means in the constraints' own reading (349, 391 and 357 ps), and make erratum-check-sdc on the 1.1 layout holds the edges at 380.66, 450.57 and 380.52 ps, where the released constraints, its failing case, put them at 374.22, 442.64 and 377.35 ps (run record erratum_1_1_1). Release 1.0 stays as released.
   * - D6
     - Control mutant 96 (lane 12's sum_done set while rst_core is asserted) survives the derivative's bench.
     - minor
     - No port-visible sequence exists, so the survivor stays listed. Let X be the clk_pll edge that first samples rst_n high. The mutant's pulse gives resolve_done at X + 4 and act_valid at X + 5, and writes pending macro 3 at X + 6, at the slot of the last frame whose word 11 reached column 3 before the reset, if that frame was a training frame (tag_train and tag_slot have no reset). Frames close from X + 12 on, at least 12 clk_pll cycles apart. An update reads only the slot of a training frame g that closed after the reset. Frame g writes the whole word (lanes 12 to 15) at C + 30, where C is its close, and its update reads it at R + 6, with R at least 12 D cycles after C and D at least 8, so the word is rewritten at least 72 cycles before it is read. At the earliest (slot 1, D = 8, frames at full rate) frame 8 rewrites the slot at X + 138 and the update reads it at X + 210. The other registers that the pulse loads (hidden, act, deriv, out_weight, term, the chain sums) are loaded again by frame 0 before the output stage takes a sum, since the output entries fill only on lane 15's term_valid.
     - sign-off mutants of imc_h16 (survivors 90, 96 and 102). The mutant applied by hand to a copy of the RTL ran beside the unchanged RTL in all twelve bench runs and in a scratch case with the earliest update after such a reset, with no output different in any cycle.
   * - P1
     - The 1.3 flow changes would go into files that the 1.2 build reads: the 383 and 359 ps least means in constraints/imc_h16_flow.sdc, and gate and enable placement in the shared tree and branch scripts, so 1.2 would no longer rebuild to its release sums.
     - serious
     - 1.3 has its own flow SDC (constraints/imc_h16_1_3_flow.sdc, sourcing the derivative's and setting the lags again) and its own settings (h16_1_3/layout.tcl). Every change to a shared flow script is behind the setting macro_gates, which only 1.3's settings turn on.
     - 1.0, 1.1 and 1.2 rebuilt from the working tree with the changed scripts, each equal to its release record in netlist, SPEF and dates-free GDS (run record power_1_3)
   * - P2
     - make signoff would sign off only the newest release, although 1.3 changes shared own checks and a matching sum shows only that a layout is unchanged.
     - serious
     - make signoff keeps the whole sign-off, own checks, model checks and failing cases of every release, 1.3 included.
     - make signoff from a clean clone of commit ad14b45: 1.0, 1.1, 1.2 and 1.3 equal to their release records, SIGNOFF PASS for all four (30, 31, 30 and 31 checks), every own check, model check and failing case passing, exit 0 after 4 h 9 min (run record release_1_3)
   * - P3
     - The power floor left out the macros' leakage (128.9 uW each, 5.0 mW for the 39).
     - minor
     - The specification derives each port group's power from the 1.2 release sign-off's per-instance power, leakage included (section Power recovery of the 16-lane block), and expects 156.7 mW.
     - sign-off of imc_h16_1_3: 157.0 mW, 0.3 mW over the derivation, every group within 0.1 mW (make h16_1_3-power, run record power_1_3)
   * - P4
     - The 1.3 LEF cannot equal 1.2's, since its obstructions follow the placement.
     - minor
     - The 1.3 abstract is compared with 1.2's in outline and pins only, as the ECO's abstract comparison does.
     - make h16_1_3-lef on the committed abstracts: outline, pins and pin shapes equal to 1.2's, and its moved-pin case refused; sign-off's rebuilt check (5 of 5) and frozen check (0 changes against the 1.2 final DEF) of imc_h16_1_3 (run record release_1_3)
   * - P5
     - The history gate's enable register at the trunk reads beat_valid and beat_band, clk_s transmit port registers at about 400 ps, a new clk_s to clk_pll pair of the kind that was already the worst (58.2 of 60 ps).
     - minor
     - Every enable register is a register of the clock check like any other, so its pairs are held within 60 ps. The 1.3 settings aim clk_pll 5 ps higher than 1.2's.
     - own clock check of imc_h16_1_3 at SS and FF: worst clk_s to clk_pll pair 47.1 ps at SS, 32.8 ps at FF (beat_valid to a history enable register), clk_pll to clk_s 49.0 ps (run record power_1_3)
   * - M1
     - Mutants 14 (lane 6's master gate enable inverted), 92 (lane 6's copy write gate enable inverted) and 98 (pending macro 3's read gate enable inverted) survive the locked bench in 1.3's sign-off. An inverted enable drops each due edge and passes every other clk_pll edge, so each access of that port comes one clk_pll cycle early, at H + 1 instead of at the next clk_half edge H' after the command registered at H, with the same order, address and data, and the idle edges come back.
     - minor
     - No port-visible sequence exists for any of the three, so the survivors stay listed while the bench is locked. Mutant 14: the master words are those of 1.2 written one cycle early, and only read_q takes each read word one training edge early. Update, commit and register reads are at least two steps apart, so word12_q, write_q, the parity and reg_rdata are unchanged. In a restore pass, bank 0 and both word 12 registers are right, and bank 1's copy of word w (0 to 11) holds word w + 1. The reset clears active_bank, so bank 1 is read only after a swap, which comes at step 39 of an update or commit, after steps 9 to 33 have rewritten all of bank 1 from the same read_q values as in 1.2. A reset before the swap restores again with bank 0 active. Mutant 92: updates and commits write the inactive bank, and a frame takes its bank at word 0. A pass's first copy write comes at least 20 clk_pll cycles after the swap before it, so only the restore pass can meet a read. It writes bank 0 word w at Hr + 4w + 6, where Hr is the first clk_half edge that samples rst_core low, and frames after a reset read one word per clk_pll from about Hr + 17 on, at least 12 cycles apart, so only frames 0 to 2 can read a word on its write edge. Those frames neither emit nor train (frame_emit needs frame 3, frame_train frame 8, and the reset clears wrapped), and frame 3 loads lane 6's hidden, act and term again. The Hr + 17 bound is derived to within a cycle or two, and frame 3 keeps about 13 cycles. Mutant 98: ren is pending_read_low, so the macro reads slot update_frame[7:3] one clk_pll cycle early and then holds it, and lanes 12 to 15 take the word only at steps 6 and 31. The word differs only if macro 3 is written at that slot in that cycle. Only a training frame g writes it, at C + 30, at least 72 cycles before the read (D6), and frame g + 256, which shares the slot, cannot have closed, since loop_delay is at most 240. A reset cuts the update and clears act_valid.
     - sign-off mutants of imc_h16_1_3 (survivors 14, 90, 92, 97, 98, 104; 90, 97 and 104 are 1.2's 90, 96 and 102), signoff/pending. Each mutant was applied by hand to a renamed copy of the 1.3 RTL and run beside the unchanged RTL, in Verilator from a zero start state, in all twelve bench runs and in two scratch cases that reset the block under full-rate frames (with and without strobes in the first frames), comparing all 108 output bits at every falling clock edge: no output differed in any cycle. A copy with one cancel_i bit inverted differed in all twelve runs, and an unchanged copy in none. The internal differences were those above: under mutant 14 bank 1 of lane 6's copy differed after restores (up to 1,582,455 cycles in reset_update) with no copy read returning another word; under 92 copy reads returned another word only in frames 0 and 1 after a reset (2 in resets, 8 and 6 in the scratch cases), and an emitting or training frame read a word no sooner than 14 clk_pll edges after its write; under 98 macro 3's read word differed for one cycle per update (47 in workload). The gate check refused all three on the workload run (31,957, 31,957 and 31,956 mismatching edges). Not run: random start states, the four-state simulator, four strobes within one restore, and the mutants in sign-off's mutated netlist. The comparison is ``make h16_1_3-mutant-compare MUTANT=14`` (or 92, 98): rerun with it, every mutant passed all twelve runs with 0 differing output samples and the internal counts above (for example 2,579 cycles of bank 1 in resets under 14, 2 reads under 92, 47 under 98), and ``MUTANT=probe`` was refused on the workload run (47,929 of 47,936 samples). Its scratch cases (``make h16_1_3-mutant-scratch``) and the gap figure were not rerun with it.
   * - E1
     - The ECO's hold rule cannot fix an output hold miss: the plan put a delay cell at the capturing register, which for an output lies outside the block. The review expected cancel_i[5] at +4.9 ps under the released edge and -2.0 ps under the corrected one.
     - serious
     - An output hold miss gets delay between its launching register and the pin, placed by the pin, with the port's setup timed against its budget in the same run. The premise did not hold on the layout: the +4.8 ps worst hold of release 1.1 is a shift-mode path inside the block (response_data[29] to s_axi_rdata[29] at FF), and no output comes near it. Under the corrected constraints the cancellation outputs keep 152.97 ps of hold at SS and 65.44 ps at FF (cancel_i[4], sign-off), and cancel_i[5] keeps 187.1 ps at SS. No path fails, so no ECO cell was needed.
     - sign-off slack on the unchanged 1.1 layout under the released and the 1.1.1 constraints, each in its own --out (36 of 36 items pass in both; only the func output hold items move, AXI4-Lite by 3.2 ps at SS), and the port groups' hold and setup at func SS and FF under both (make erratum-check-sdc and its case), run record erratum_1_1_1
   * - E2
     - The ECO stage would time against the released flow SDC, which must keep its early edges so that 1.1 rebuilds to its sums, and would then see no miss.
     - serious
     - Release 1.1.1 has a flow SDC of its own (constraints/imc_1_1_1_flow.sdc), which sources the 1.1 flow SDC and reads the same lag file as the 1.1.1 func SDC (constraints/imc_1_1_1_lags.sdc). The 1.1.1 ECO stage reads it, and release 1.1.2's flow constraints source it.
     - make erratum-eco on the 1.1 routed database at SS and FF: 0 failing setup and 0 failing hold endpoints, as sign-off's slack on the same layout, with lags of 31.05, 59.07 and 23.03 ps at SS (18.96, 36.26 and 13.14 ps at FF), those of the 1.1.1 func SDC (run record erratum_1_1_1)
   * - E3
     - The reviewer counted the scan ports among those whose functional budgets move.
     - rejected
     - The func SDC gives scan_in and scan_out 0 to 7 half a clk_pll period (aclk for chain 7) with no lag, since the chains carry no functional data, and the shift mode uses no lag, so the correction does not touch them. No fix.
     - make erratum-check-sdc lists each port group with its lag and the scan ports with none (scripts/port_groups.py), and its failing case, scan inputs with 10 ps of lag, is refused (run record erratum_1_1_1)
   * - A1
     - The AXI slave gates its ready outputs with the synchronized core_ready alone, which falls a clk_half edge after rst_core and then crosses two aclk flops, so it takes transfers up to about 7 ns after rst_n falls, when the clk_pll family is already in reset. They end with SLVERR and no effect.
     - serious
     - Releases 1.1.2 and 1.3.1: rst_n also passes a two-flop synchronizer into aclk, which closes the port at once, a flag keeps it closed until core_ready has been seen low, and rst_core rises 4 clk_pll cycles later (specification and interface document, sections Resets).
     - make reset-axi-case (fails on the 1.1.1 and 1.3 copies, 216 transfers taken in reset) and make reset-axi-fixed (passes with the mend), 1,520 trials each; the locked bench in sign-off of both releases (run records axi_reset, release_1_1_2, release_1_3_1)
   * - A2
     - A1's mend closes the port less than 3 aclk cycles after rst_n falls, and rst_core rises at least 7 clk_pll cycles (4.75 ns) after the fall. With aclk at a 9 ns period, an offer registered at the aclk edge before the fall can be taken at the next edge, after the clk_pll family has entered reset, and ends with SLVERR and no effect.
     - minor
     - The interface rates aclk at 632 to 737.28 MHz, the rates at which 3 aclk cycles fit in 7 clk_pll cycles (interface document, section Ports; specification, section Resets). The RTL is unchanged.
     - open: the directed test runs aclk at 737.28 MHz only, and no bench runs it at 632 MHz
