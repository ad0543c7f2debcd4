Release 1.3.1
=============

Release 1.3.1 is ``imc_h16_1_3_1``: release 1.3 with the AXI4-Lite port
closed under ``rst_n`` (run record axi_reset), in a new layout of the 1.3
flow with one more layout setting, in release 1.2's outline, pins and pin
order. Its sources are the copy that ``make h16_1_3_1-src`` writes, 1.3's
with axi_reset/rtl.patch last.

Layout
------

``make h16_1_3_1-gds`` runs the 1.3 flow on the copy with the layout settings
of axi_reset/layout_h16_1_3_1.tcl: the hold repair after the tree may take
setup slack, the macro clock gates' twins are fed from the centre driver, and
the root delays step in fine SLVT buffers up to aclk and clk_s ceilings 2 and
3 ps above 1.3's. The faults that shaped these settings are in run record
axi_reset. The flow's final timing gave setup +10.1 ps and hold +2.5 ps, after
the ECO stage had resized one cell for a hold miss of 2.5 ps left by the
route stage. The last global route reported 4 tracks of overflow on 4 gcell
edges, and the detailed route no violation.

.. list-table::
   :header-rows: 1

   * - Figure (own checks)
     - 1.3
     - 1.3.1
   * - Routed utilization, SLVT share
     - 61.86%, 19.6%
     - 62.17%, 23.1%
   * - Insertion at SS, clk_pll / aclk (limit 380 ps)
     - 376.2 / 376.0 ps
     - 374.8 / 372.6 ps
   * - Mean arrival at SS, clk_pll / aclk / clk_s (at least 345 / 360 / 392, clk_s at most 399)
     - 362.3 / 375.3 / 396.7 ps
     - 360.2 / 370.9 / 398.5 ps
   * - Worst skew between clk_pll, clk_half and clk_s (limit 60 ps)
     - 50.3 ps (clk_s to clk_half, SS)
     - 56.1 ps (clk_s to clk_half, SS)
   * - Worst skew within a domain (limit 60 ps)
     - 25.4 ps (clk_half, FF)
     - 19.2 ps (clk_half, FF)
   * - Neighbors' edges at SS, clk_pll / clk_s / aclk (own SDC check)
     - 388.7 / 452.8 / 388.3 ps
     - 387.95 / 456.77 / 385.73 ps

Whole sign-off
--------------

A first layout passed sign-off but not the own clock check, and a second
(with the clock settings above) failed sign-off's slack on one endpoint, hold
at FF -0.9 ps at pending macro 1's wdata_in[33], where the ECO stage had left
+2.5 ps on its own extraction. Its ECO stage now keeps 5 ps of hold in hand
(``eco_hold_margin``), and added five hold buffers on the same route. On that
layout, ``signoff run signoff/imc_h16_1_3_1.toml --record --out
build/signoff/imc_h16_1_3_1 -j 8`` ran from 23:49 to 00:16 UTC with the views
of views/h16_1_3_1. It took 26 min 25 s, its largest process held 14.2 GB,
and the machine at most 44.5 GB (sampled every 10 s). It was not alone: the
layout's own checks and a clone's build of it ran beside it. It gave::

   PASS  frozen       3 of 3 items passed, 262 s
   PASS  equiv        6 of 6 items passed, 269 s
   PASS  slack        36 of 36 items passed, 370 s
   PASS  crossings    6 of 6 items passed, 379 s
   PASS  lvs          7 of 7 items passed, 423 s
   PASS  power        4 of 4 items passed, 850 s
   PASS  clocks       19 of 19 items passed, 985 s
   PASS  sdc          22 of 22 items passed, 985 s
   PASS  rtl          7 of 7 items passed, 1339 s
   PASS  ir           2 of 2 items passed, 1347 s
   PASS  drc          3 of 3 items passed, 1406 s
   PASS  mutants      2 of 2 items passed, 1574 s
   figures: bench_output_interval_cycles=12 bench_training_interval_frames=8 synth_cells=97095 die_area_um2=34676 core_area_um2=33054 cell_area_um2=15658 wire_length_um=7.1404e+05 power_mw=157.16 period_ns=0.67817 setup_slack_ns=0.007655 hold_slack_ns=0.00274 timed_endpoints=62374 exceptions=12 excepted_endpoints=172 max_delays_ns=10.678
   SIGNOFF PASS imc_h16_1_3_1: 30 passed; not applicable: antenna, levels, faults, record

Against release 1.3 (run record power_1_3), setup at func SS is +7.7 ps
(+6.1 ps), at s_axi_wvalid to transfer_wdata[20], and hold +2.7 ps at FF
(+0.6 ps), at pending macro 1's wdata_in[7], and power 157.16 mW (157.01
mW). Static IR drop is 1.87% (VDD) and 1.81% (VSS), and the worst port skew
11.7 ps (clk_half at FF). The mutant survivors are those of 1.3: 14 of all,
and 90, 92, 97, 98 and 104 of the control mutants, with 96.7% and 75% caught,
and signoff/pending lists 14, 92 and 98 under this configuration as under
1.3's.

Release run
-----------

``signoff run signoff/imc_h16_1_3_1.toml --release --out
build/signoff/imc_h16_1_3_1_release -j 8`` ran on commit de75b7e in a clean
clone, whose build was made from the committed files with ``make h16-gds``
(release 1.2, the frozen start) and ``make h16_1_3_1-views``, and whose
netlist, SPEF and GDS equal the sums below. It ran from 00:17 to 00:46 UTC,
took 29 min 12 s, its largest process held 14.7 GB and the machine at most
33.3 GB. It was not alone: the layout's own checks and failing cases and the
directed AXI test ran beside it. It gave::

   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  frozen       3 of 3 items passed, 274 s
   PASS  slack        36 of 36 items passed, 562 s
   PASS  clocks       19 of 19 items passed, 1325 s
   PASS  power        4 of 4 items passed, 1350 s
   PASS  drc          3 of 3 items passed, 1583 s
   PASS  mutants      2 of 2 items passed, 1740 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_output_interval_cycles=12 bench_training_interval_frames=8 synth_cells=97095 die_area_um2=34676 core_area_um2=33054 cell_area_um2=15658 wire_length_um=7.1404e+05 power_mw=157.16 period_ns=0.67817 setup_slack_ns=0.007655 hold_slack_ns=0.00274 timed_endpoints=62374 exceptions=12 excepted_endpoints=172 max_delays_ns=10.678
   SIGNOFF PASS imc_h16_1_3_1: 31 passed; not applicable: antenna, levels, faults

Its report marks it as a release run with no check failed or unrun, and its
figures equal those of the whole sign-off above to the last digit printed.

Own checks
----------

``make h16_1_3_1-own-checks`` passed on the layout of the sums, the route
check after its change to read the ECO stage's result (the first run refused
the route stage's -2.5 ps hold, which the ECO stage repairs). Utilization and
the clock check are given above. The SDC check gave the same worst endpoints,
slacks and constraints under the written and the sourced SDC in all four mode
and corner runs, the model check passed in all four (nearest port at most
0.34 ps kinder, s_axi_araddr[2] setup, func SS), the gate check passed all 12
bench runs in both simulators with 59 of 59 macro clock pins, and the reset
and scan simulations, pin order against 1.2 and equivalence passed. The port
lag on the sign-off's sinks is 52.9 ps, under 60 ps::

   port lag: pass, lag 52.9 ps to the 450 ps edge, limit 60 ps
   check_route: after the ECO stage, router violations 0, setup 10.1 ps, hold 5.3 ps
   compare_lef: pass, the outline, pins and pin shapes are equal
   equiv: pass, the netlist equals the RTL

``make h16_1_3_1-own-cases`` and its remaining cases, run again with more
threads after CI, refused every bad input as required: the clock check's late
source, early source and late write clock, the all-SLVT and trimmed-row
layouts, the flipped macro, the route check's bad logs (with the ECO stage's
hold miss), the cut reset, the tied scan enable, the swapped pins, the SDC
check's changed delay and late least mean, the model's shorter setup arc, the
three gate check mutations in both simulators, and the release check's four
changed inputs (with the changed dates accepted); and, run by hand, the port
lag without its sinks and the abstract with one pin shape moved. The release
check's case first stopped on 1.3.1, since it resized a BUFx2 delay buffer
that this layout no longer has; it now reads the buffer's cell (commit
f5be19d).

CI
--

``.ci/run`` on a clean clone of commit 8807668 with an empty HOME passed 21
of 21 steps in 1,468 s, not alone (the own failing cases above ran beside it).
It now runs release 1.3.1's lock, design, bench, coverage, mutants, flow to
detailed routing, early sign-off, floorplan check, route check and
equivalence, and release 1.1.2's lock, design and bench::

   ci: step h16_1_3_1_function passed in 320 s
   ci: step h16_1_3_1_flow passed in 442 s
   ci: step h16_1_3_1_early passed in 220 s
   ci: total 1468 s
   ci: 21 passed, 0 failed

.. image:: release_1_3_1.png
   :alt: Routed imc_h16_1_3_1 of release 1.3.1, placement density

Sums
----

``make h16_1_3_1-release-check`` compares a rebuilt block with the tables
below, as the other releases' record checks do.

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - views/h16_1_3_1/imc_h16_1_3_1.lef
     - 4,529,943
     - bdaf35abd51f010cc0bd4e5ab03ab73944ae3e59d5df1523451c64bca1593918
   * - views/h16_1_3_1/imc_h16_1_3_1_func_SS.lib
     - 595,156
     - 91955094cc45e87ca0b650762763ea694e2109c154dcafdc712621b3291049c2
   * - views/h16_1_3_1/imc_h16_1_3_1_func_FF.lib
     - 602,336
     - 6cbe5ac343d4715002091be0fbc0fc39d9fb8edb13cb879c28a6fc8452f0ae38
   * - views/h16_1_3_1/imc_h16_1_3_1_shift_SS.lib
     - 619,974
     - ef42c9e5c7000b3307932435b8718ff32fe845390712c17e4e4a1e2f2ba69544
   * - views/h16_1_3_1/imc_h16_1_3_1_shift_FF.lib
     - 625,510
     - 0fb85e66c155f26024805a9bb6f74f23b68b9a3b30b908aced91a3d3d4229745
   * - 6_final.spef
     - 125,730,153
     - b82dc80bcce65894b984bc6390966aae6aff353a29d79c849c97a1ca056fc8a1
   * - 6_final.v
     - 19,041,716
     - fd914a82a387cbc5156e01e16c475e6fe68a2be93dead1f4642e318f0b79c3fd

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256 with dates zeroed
   * - 6_final.gds
     - 132,871,076
     - e8aa3ae8d76043fbcc252a1ae3042c909f53bff38e8e80569313de11903f34eb
