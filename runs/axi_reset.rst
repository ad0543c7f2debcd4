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
  with a ready output high comes less than 3 aclk cycles (4.07 ns at
  737.28 MHz) after the fall, and ``rst_core`` rises at least 7 clk_pll cycles
  (4.75 ns) after it.
- A 16-cycle ``rst_n`` holds ``rst_core`` for at least 12 clk_pll edges, which
  still hold a clk_s edge when a strobe stretches clk_s to 8 cycles.

The port flag (``core_reset_pending``) has no reset of its own. It is cleared
only when the slave sees ``core_ready`` low on an aclk edge, so the port stays
closed until the next ``rst_n`` if aclk stops while ``rst_n`` is low and
starts after the restore pass, or if a ``rst_n`` pulse shorter than about 5
clk_pll cycles, below the interface's minimum, reaches the aclk synchronizer
but not ``rst_core``. The integration notes ask for aclk to run while
``rst_n`` is low. Neither case is simulated.

The derivation first stated the 3 aclk cycles at the rated 737.28 MHz alone,
while the interface's port table named no other rate. Three aclk cycles fit in
7 clk_pll cycles only while an aclk cycle is at most 7 x 678.168 ps / 3 =
1,582.4 ps, that is at 632 MHz or faster. Below that, an offer registered at
the aclk edge just before ``rst_n`` falls can be taken after the clk_pll
family has entered reset, and it ends with SLVERR and has no effect. The RTL
is unchanged. The interface now rates aclk at 632 to 737.28 MHz (design review
A2). No bench has run aclk below 737.28 MHz.

Releases 1.1.2 and 1.3.1 carry the mend (run records release_1_1_2 and
release_1_3_1). The earlier releases keep their RTL and layouts.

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

The same bench on the releases' own copies, ``make reset-axi-test
RESET_AXI_TREE=build/imc_1_1_2/src`` and ``RESET_AXI_TREE=build/imc_h16_1_3_1/src``
(3 threads each), on commit cc6877c::

   reset-axi-test: release_imc_1_1_2 passes: RESET-AXI PASS 1520 trials, 2160 transfers, none taken in reset, none one-sided, no time-out
   reset-axi-test: release_imc_h16_1_3_1 passes: RESET-AXI PASS 1520 trials, 2160 transfers, none taken in reset, none one-sided, no time-out

Limits of the test: the simulation has zero delay and no metastability, aclk
is exactly twice the clk_pll period, and only LOOP_DELAY accesses with no
pass running, no ``aresetn`` and no strobe in a trial are driven. Response
codes are printed, not checked.

Development layouts
-------------------

Two development layouts first judged the mend at full size, each through its
line's flow as it stood. Both came out above the utilization window.

- 16 lanes, release 1.3's flow on its copy with the mend last: flow slack
  setup +24.5 ps and hold +7.4 ps, and 63.29% utilization (20,920 of 33,054
  um2), 472 um2 more than 1.3.
- 12 lanes, the 1.0 flow on release 1.1.1's RTL with the mend: setup +7.4 ps
  and hold +3.1 ps, and 63.00% utilization (16,536 um2).

A whole ``signoff run`` of the 16-lane layout, with a configuration equal to
imc_h16_1_3.toml but for its paths and a frozen start at the 1.3 final DEF
(not part of the project), passed 29 checks, among them slack, clocks,
crossings, equiv, rtl, gatesim, bench, coverage, mutants, frozen, drc and
lvs. It failed only rebuilt (no views were written) and record (no recorded
row)::

   PASS  slack        36 of 36 items passed, 318 s
   figures: ... synth_cells=97095 ... cell_area_um2=16027 ... power_mw=158.93 period_ns=0.67817 setup_slack_ns=0.01901 hold_slack_ns=0.005971 ...
   SIGNOFF FAIL imc_h16_1_3_axi_reset (not signed off): 29 passed; failed: rebuilt, record; not applicable: antenna, levels, faults

.. image:: axi_reset_h16.png

Cause of the area, 16 lanes
---------------------------

Synthesis of the mended RTL came out within 5 um2 of 1.3's, and the placement
at the same 59.6%. The difference arose in the hold repair after the clock
tree. In the shift mode the AXI inputs are timed against scan_clk at its mean
arrival, while the AXI request registers take scan_clk through the aclk delay
chain, about 200 ps later. The same inputs (``s_axi_awvalid``,
``s_axi_wvalid``) carry the request enable in the functional mode, where their
setup is tight. The repair left 34 request registers short of hold, the worst
by 89.6 ps at SS::

   u_axi.transfer_addr[2]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  599.50  509.94  -89.56 (VIOLATED)

Winning the setup back that the hold buffers took, the repair then resized
43,491 cells at once (15,544 up, 27,369 to another threshold) for 2.3% more
area. Release 1.3.1 lets the hold repair after the tree take setup slack
(``cts_hold_options``, ``-allow_setup_violations``, axi_reset/layout_h16_1_3_1.tcl).
The repair then met hold at +5.0 ps and left setup at +10.3 ps, and nothing
was resized at once.

Cause of the area, 12 lanes
---------------------------

Here synthesis made the difference. The mended RTL came out at 10,591.8 um2
of cells, 217 um2 (2%) over release 1.1's 10,374.6 um2 and 189 um2 over
1.0's. About 580 full adders became XOR and majority gates (FAx1 down by 579,
XOR2x2 up by 682, MAJx2 by 504). No datapath choice in the log differs, so the
draw of gate order made it, which synthesis sets by a seed. A new run with the
1.1.1 flow constraints and the 1.3.1 hold setting did not help: it reached
63.2% after routing and left setup at -100.5 ps after the clock tree. Three
seeds were drawn:

.. list-table::
   :header-rows: 1

   * - Seed
     - Cell area (um2)
     - Worst slack in synthesis (ps)
   * - default (0)
     - 10,591.8
     - -69.2
   * - 1
     - 10,415.3
     - -183.9
   * - 2
     - 10,417.6
     - -97.3
   * - 3
     - 10,556.2
     - -124.8

Release 1.1.2 takes seed 2, whose slack in synthesis is near 1.0's (-110.0
ps). Its layout through the unchanged 1.0 flow, with the 1.1.1 flow
constraints, reached 62.36%. The same netlist with the cell-by-cell setup
repair after the tree, as the 16-lane line uses, reached 62.70% with 23.5%
SLVT, so 1.1.2 keeps the 1.0 flow's repair as it is.

Three more faults came out of the first 12-lane layouts, each fixed in the
release's settings or constraints:

- The pin placer put the pins elsewhere for the new netlist, and sign-off's
  frozen check refused the layout (1 of 3 items). The floorplan now draws
  every pin exactly where release 1.0's abstract has it
  (``released_pin_places``).
- The flow constraints time the scan ports on scan_clk alone, while sign-off's
  func mode gives scan_in[0] to scan_in[6] half a clk_pll period. The hold
  buffers at scan_in[0] took its path to the head of the chain 18.8 ps past
  that budget at SS. constraints/imc_1_1_2_flow.sdc adds the functional scan
  budgets, as the 16-lane flow constraints have them.
- The routed clk_s mean in the constraints' reading came to 389.2 ps, and then,
  with clk_s raised, the aclk mean to 355.3 ps, under the least means of the
  1.1.1 lags (391 and 357 ps). The neighbors' edges stood at 447.97 and 378.21
  ps, before their limits. The clk_s and aclk ceilings are now 4 ps higher, and
  the root delay takes the 16-lane line's finer steps.

Cause of the clock limits, 16 lanes
-----------------------------------

The first 1.3.1 layout passed sign-off (run record release_1_3_1), but the own
clock check refused two limits. Pending macro 0's clock pins came 391.5 ps at
SS, past the 380 ps insertion limit, because the tree builder had put two
buffers in front of the north-east quadrant driver, which the twin driver of
the macro clock gates shares, and branch balancing only adds delay. The aclk
mean came 355.3 ps, under its 360 ps least mean: the new ``rst_n``
synchronizer on aclk starts the registers' mean 21 ps later than in 1.3, and
the coarse root delay steps left no step under the ceiling. The twins are now
fed from the centre driver (``gate_twins_from_centre``), and the root delays
are stepped in fine SLVT buffers up to an aclk ceiling 2 ps higher than 1.3's.

.. list-table::
   :header-rows: 1

   * - Layout
     - Utilization
     - Flow setup, hold (ps)
   * - 16 lanes, 1.3 flow
     - 63.29%
     - +24.5, +7.4
   * - 16 lanes, release 1.3.1
     - 62.11%
     - +10.1, +4.2
   * - 12 lanes, 1.0 flow, default seed
     - 63.00%
     - +7.4, +3.1
   * - 12 lanes, release 1.1.2
     - 62.36%
     - +10.7, +3.9

The layouts of the releases are those of runs release_1_1_2 and
release_1_3_1.
