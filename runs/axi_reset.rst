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

::

   reset-axi-case: 1_1_1 fails as it must: RESET-AXI FAIL 1520 trials, 2160 transfers, 216 taken in reset, 0 one-sided, 0 time-outs, 0 other
   reset-axi-case: 1_3 fails as it must: RESET-AXI FAIL 1520 trials, 2160 transfers, 216 taken in reset, 0 one-sided, 0 time-outs, 0 other
   reset-axi-fixed: 1_1_1_fix passes: RESET-AXI PASS 1520 trials, 2160 transfers, none taken in reset, none one-sided, no time-out
   reset-axi-fixed: 1_3_fix passes: RESET-AXI PASS 1520 trials, 2160 transfers, none taken in reset, none one-sided, no time-out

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
