Power recovery, first layout of imc_h16_1_3
===========================================

.. image:: power_1_3.png
   :width: 600

``imc_h16_1_3`` is the 16-lane block of release 1.2 with 43 macro clock gates,
one per gated macro clock pin (specification, section Power recovery of the
16-lane block). Its sources are the 1.2 copy with h16_1_3/rtl.patch, and its
layout is the 1.2 floorplan with the flow of the working tree of this record's
commit and the settings h16_1_3/layout.tcl. ``signoff run
signoff/imc_h16_1_3.toml --record -j 8`` on it gave SIGNOFF PASS at 157.0 mW
against the 170 mW goal. The picture is the final layout's density map from
``make h16_1_3-picture``.

Power against the derivation
----------------------------

``make h16_1_3-power`` sets the sign-off's per-instance power of this layout
beside the derivation from the 1.2 release sign-off (make signoff of commit
150466e) and the access counts of the workload run. The whole block comes
0.3 mW over the derivation, and no group differs by more than 0.1 mW. The rest
of the block (logic, trunk and trees) gains 0.4 mW, mostly the enable logic
and the 122 more branch delay cells.

.. list-table:: Power per port group (mW), workload run, TT
   :header-rows: 1

   * - Port group
     - Release 1.2
     - Derived
     - imc_h16_1_3
     - Difference
   * - copy read (ungated)
     - 77.76
     - 77.76
     - 77.78
     - +0.02
   * - copy write
     - 22.78
     - 14.34
     - 14.28
     - -0.06
   * - master
     - 35.84
     - 28.86
     - 28.80
     - -0.06
   * - pending write
     - 18.01
     - 1.91
     - 1.89
     - -0.02
   * - pending read
     - 10.00
     - 1.91
     - 1.89
     - -0.02
   * - history
     - 5.82
     - 3.03
     - 3.02
     - -0.01
   * - rest of the block
     - 28.94
     - 28.94
     - 29.36
     - +0.42
   * - block
     - 199.1
     - 156.7
     - 157.0
     - +0.3

The gate check (``make h16_1_3-gate-check``) ran the twelve bench runs of the
locked bench in both simulators with a checker around it. Every one of the 59
macro clock pins rose exactly at the edges where the 1.2 port was enabled, and
the copy read pins at every clk_pll edge. Its three failing cases (a history
enable one cycle late, a pending write enable taken from ``wen`` instead of its
next state, and a master gate left open) were each refused in both. The last
of them passes the bench, which cannot see a gate that wastes power.

Margins before and after
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - imc_h16_1_3
     - Source
   * - setup slack, func SS
     - +10.5 ps
     - +6.1 ps (scan_in[0] to a band-2 fetched register's scan input)
     - sign-off slack
   * - hold slack, FF
     - +6.2 ps
     - +0.6 ps (lane 4's resolve_done to a predictions register's scan input)
     - sign-off slack
   * - worst pair between domains, SS
     - 58.2 ps (of 60)
     - 50.3 ps (clk_s to clk_half)
     - own clock check
   * - history enable registers against the transmit port registers
     - none in 1.2
     - within 47.1 ps at SS, 32.8 ps at FF
     - own clock check
   * - mean of all clk_s registers, SS
     - 384.5 ps
     - 387.3 ps
     - sign-off clocks
   * - lag of the clk_s port registers to the 450 ps edge, SS
     - 55.2 ps (of 60)
     - 55.0 ps
     - make h16_1_3-port-lag on sign-off's sinks
   * - VDD / VSS drop
     - 2.24 / 2.74%
     - 1.86 / 1.93%
     - sign-off ir
   * - routed utilization
     - 62.3%
     - 61.9%
     - own utilization check

The lag of the clk_s port registers to the neighbors' 450 ps edge is 55.0 ps
on this layout against 55.2 ps in 1.2 (``make h16_1_3-port-lag``,
scripts/port_lag.py): the mean of sign-off's func SS sink latencies over the
124 registers that the port branch put on sibling leaf buffers is 395.0 ps
(394.8 ps over 1.2's 123 in the 1.2 release sign-off, the same reading as run
record h16_closure). Its case, the timing with the clk_s sink rows cut, is
refused.

Cause and fix of the clock misses
---------------------------------

The first layout hung the 43 gates' clock pins straight on the quadrant nets
once the tree was built. Their load (2.2 fF each, up to 12 a quadrant) made the
registers below three quadrant drivers 4 to 14 ps later at SS than those of
the fourth, and five clock rules failed at SS: aclk's latest register at
385.8 ps against 380, and four pairs between domains at 69.6 to 80.8 ps. Each
quadrant's gates now hang on a twin of its driver, on the same input net and
at the same place. aclk's ceiling came down to 364 ps, since its routed mean
came 11 to 13 ps over the flow's estimate. clk_pll's ceiling went up to
362 ps with a BUFx6f_R root delay step, because the history enable registers
at the trunk read the transmit port registers, and after two BUFx2 stages the
root delay could only stop 5 ps short or 8 ps over. Five layouts led there.
The last one was built twice from placement with equal DEF, netlist and SPEF.

Own checks on this layout
-------------------------

All pass with their failing cases refused: clock at SS and FF (and its three
cases), utilization (61.9%, SLVT 19.6%), floorplan, route (0 violations,
setup +1.3 ps, hold +1.7 ps after routing), reset and scan simulations
(14,448 flops on eight chains), pin order against the 1.2 final DEF, and
equivalence with the 1.3 RTL. With the changed shared flow scripts, 1.0, 1.1
and 1.2 rebuilt equal to their release records in netlist, SPEF and
dates-free GDS, twice, in separate build folders.

Sign-off
--------

The whole sign-off took 29 min 6 s with 8 jobs, its largest process 14.7 GB
and the machine at most 26.2 GB. It was not alone: from 19:47 to 19:57 UTC a
rebuild of this layout from placement ran beside it, which rewrote the layout
files with equal content. ::

   PASS  equiv        6 of 6 items passed, 307 s
   PASS  frozen       3 of 3 items passed, 322 s
   PASS  slack        36 of 36 items passed, 412 s
   PASS  bench        17 of 17 items passed, 484 s
   PASS  power        4 of 4 items passed, 1370 s
   PASS  clocks       19 of 19 items passed, 1393 s
   PASS  gatesim      24 of 24 items passed, 1468 s
   PASS  ir           2 of 2 items passed, 1573 s
   PASS  mutants      2 of 2 items passed, 1734 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: bench_output_interval_cycles=12 bench_training_interval_frames=8 synth_cells=97037 die_area_um2=34676 core_area_um2=33054 cell_area_um2=15555 wire_length_um=7.1423e+05 power_mw=157.01 period_ns=0.67817 setup_slack_ns=0.006124 hold_slack_ns=0.000606 timed_endpoints=62346 exceptions=12 excepted_endpoints=168 max_delays_ns=10.678
   SIGNOFF PASS imc_h16_1_3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check found 0 changes to pins, pin order and outline against the
1.2 final DEF. Mutants 14, 92 and 98 (a gate enable inverted) survive the
locked bench and are listed in signoff/pending (design review M1).

A second ``signoff run signoff/imc_h16_1_3.toml --record -j 8`` ran alone on
the same layout, with the views of views/h16_1_3, from 03:12 to 03:38 UTC
after the make signoff of commit ad14b45. It gave SIGNOFF PASS imc_h16_1_3
with 30 checks (rebuilt now applies) and the same figures line to the last
digit, and exited 0 after 26 min 16 s. Its largest process held 14.3 GB, its
process tree at most 26.7 GB and the machine 28.1 GB (sampled every 5 s).
These are the sign-off's own time and memory, since nothing else ran.

The views, SDC check, model check, release run, sums and make signoff with all
four releases are in run record release_1_3.
