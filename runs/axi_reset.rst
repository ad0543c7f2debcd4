AXI4-Lite port under rst_n
==========================

Every release's AXI4-Lite slave took transfers after ``rst_n`` had put the
clk_pll family in reset. Its ready outputs were gated only by ``core_ready``,
which falls at the first clk_half edge after ``rst_core`` rises and then
crosses a two-flop synchronizer into aclk, so the port offered for up to three
aclk cycles after the core had entered reset. Such a transfer ended with
SLVERR and had no effect.

Mend
----

axi_reset/rtl.patch (commit f970798) applies after release 1.1.1's RTL and
after release 1.3's, with the same body:

- ``rst_n`` also passes a two-flop synchronizer into aclk, whose output closes
  the port at once. The port stays closed until ``core_ready`` has been seen
  low, so it opens again only after the restore pass.
- ``rst_core`` rises 4 clk_pll cycles later than before, at the 7th clk_pll
  edge after ``rst_n`` is sampled low, and falls as before, so the restore
  pass and the first beats after reset keep their timing. The last aclk edge
  with a ready output high comes less than 3 aclk cycles (4.07 ns) after the
  fall, and ``rst_core`` rises at least 7 clk_pll cycles (4.75 ns) after it.
- A 16-cycle ``rst_n`` holds ``rst_core`` for at least 12 clk_pll edges, which
  still hold a clk_s edge when a strobe stretches clk_s to 8 cycles.

No release carries the mend yet. The released RTL, layouts and documents are
unchanged, and the specification's and interface's Resets sections describe
the releases.

Directed test
-------------

tb/imc_reset_axi_tb.sv runs the top level beside the locked bench: frames at
full rate, the port idle, and ``rst_n`` low for 16 or 40 clk_pll cycles, with
a write to LOOP_DELAY or a read raised at each aclk edge from 2 before to 8
after the fall, transfers waiting and in flight, and the fall at a new phase
of both clocks in each of 1,520 trials. It fails on a handshake from the rise
of ``rst_core`` until the restore pass has ended, on a one-sided AW or W
handshake, and on a transfer never taken or answered.

The targets run the bench on the releases' own patched copies (make
eco-src and h16_1_3-src), and on the same copies made with the mend last.
On the commit that adds this paragraph::

   reset-axi-case: 1_1_1 caught as required: RESET-AXI FAIL 1520 trials, 2160 transfers, 216 taken in reset, 0 one-sided, 0 time-outs, 0 other
   reset-axi-case: 1_3 caught as required: RESET-AXI FAIL 1520 trials, 2160 transfers, 216 taken in reset, 0 one-sided, 0 time-outs, 0 other
   reset-axi-fixed: 1_1_1_fix passed as required: RESET-AXI PASS 1520 trials, 2160 transfers, none taken in reset, none one-sided, no time-out
   reset-axi-fixed: 1_3_fix passed as required: RESET-AXI PASS 1520 trials, 2160 transfers, none taken in reset, none one-sided, no time-out

On the released RTL the latest transfer taken in reset came 6.4 ns after the
fall, 4.0 ns after ``rst_core`` rose. With the mend, 240 transfers were taken
after the fall and before ``rst_core`` rose, the latest 2.68 ns after the
fall, and each was answered SLVERR. A weaker mend, the aclk synchronizer
without the later core reset, let 16 transfers through in reset, and the test
caught it. Cutting the response path and tying AWREADY low were caught as
time-outs and a one-sided handshake.

The locked top-level bench passed on both mended copies, each made as the
release's copy with the mend's patch last (models and bench patches
included), through ``signoff run --only lock,design,bench`` with a
configuration equal to the release's but pointing at that copy::

   PASS  bench        17 of 17 items passed, 22 s      (12 lanes, 1.1.1 and the mend)
   PASS  bench        17 of 17 items passed, 27 s      (16 lanes, 1.3 and the mend)

That configuration is not part of the project; the release of each line
will carry its own.

Limits of the test: the simulation has zero delay and no metastability, aclk
is exactly twice the clk_pll period, and only LOOP_DELAY accesses with no
pass running, no ``aresetn`` and no strobe in a trial are driven. Response
codes are printed, not checked.

Layout runs
-----------

Two development layouts judged the mend at full size. Neither is a release:
no views or sums were made, and both lie outside the utilization window.

- 16 lanes, release 1.3's flow on its copy with the mend last
  (``make h16_1_3-gds H13_BUILD=build/imc_h16_1_3_1 H13_PATCHES="<1.3's
  patches> axi_reset/rtl.patch" THREADS=8``): the flow's final timing gave
  setup +24.5 ps and hold +7.4 ps (release 1.3: +1.3 and +1.7). The own
  utilization check gave 63.29% (20,920 of 33,054 um2), above the window, as
  the repair placed 472 um2 more than in 1.3.
- 12 lanes, the 1.0 flow on release 1.1.1's RTL with the mend
  (``make gds BUILD=build/imc_1_1_2 RTL=<the copy's files> THREADS=7``), a new
  layout rather than an ECO on 1.1's: setup +7.4 ps and hold +3.1 ps in the
  flow's final timing, and 63.00% utilization (16,536 um2), also above the
  window.

A whole ``signoff run`` of the 16-lane layout, with a configuration equal to
imc_h16_1_3.toml but for its paths and a frozen start at the 1.3 final DEF
(not part of the project), passed 29 checks, among them slack, clocks,
crossings, equiv, rtl, gatesim, bench, coverage, mutants, frozen, drc and
lvs. It failed only rebuilt (no views were written) and record (no recorded
row)::

   PASS  frozen       3 of 3 items passed, 149 s
   PASS  crossings    6 of 6 items passed, 182 s
   PASS  slack        36 of 36 items passed, 318 s
   PASS  power        4 of 4 items passed, 709 s
   PASS  mutants      2 of 2 items passed, 1335 s
   figures: ... synth_cells=97095 ... cell_area_um2=16027 ... power_mw=158.93 period_ns=0.67817 setup_slack_ns=0.01901 hold_slack_ns=0.005971 ...
   SIGNOFF FAIL imc_h16_1_3_axi_reset (not signed off): 29 passed; failed: rebuilt, record; not applicable: antenna, levels, faults

.. image:: axi_reset_h16.png

Still open: releases of both lines with the mend, their layouts inside the
utilization window (for the 12-lane line most likely an ECO on the 1.1
layout, as release 1.1 was on 1.0), sign-off, views and sums, and the
specification's and interface's Resets sections for the new reset entry and
the latest aclk edge at which a transfer is still taken.
