Release 1.1.2
=============

Release 1.1.2 is ``imc_1_1_2``: release 1.1.1 with the AXI4-Lite port
closed under ``rst_n`` (run record axi_reset), in a new layout of the 1.0
flow under the 1.1.1 flow constraints, with the outline, pins and pin order of
releases 1.0 to 1.1.1. Its sources are the copy that ``make 1_1_2-src``
writes, 1.1.1's with axi_reset/rtl.patch last, and synthesis takes seed 2
(run record axi_reset, section Cause of the area, 12 lanes).

Layout
------

``make 1_1_2-gds`` runs the 1.0 flow on the copy, with the flow constraints
of constraints/imc_1_1_2_flow.sdc (1.1.1's, with the functional scan port
budgets) and the layout settings of axi_reset/layout_1_1_2.tcl (1.0's pins,
higher clk_s and aclk ceilings, finer root delay steps). The faults that
shaped these settings are in run record axi_reset. The flow's final timing
gave setup +5.3 ps and hold +1.1 ps with nothing left for the ECO stage to
repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1.1 (the 1.1 layout)
     - 1.1.2
   * - Synthesized cells (sign-off size)
     - 75,424
     - 75,941
   * - Routed utilization, SLVT share (own check)
     - 62.16%, 21.7%
     - 61.99%, 13.4%
   * - Setup, func SS with 5% OCV (sign-off)
     - +30.7 ps
     - +0.7 ps, scan_in[0] to the head of its chain
   * - Hold (sign-off)
     - +4.8 ps
     - +5.9 ps, shift FF
   * - Power on the sign-off workload
     - 160.98 mW
     - 159.87 mW
   * - Neighbors' edges at SS, clk_pll / clk_s / aclk (own SDC check)
     - 380.66 / 450.57 / 380.52 ps
     - 385.99 / 462.39 / 382.65 ps
   * - Clock means at SS, clk_pll / aclk / clk_s (own clock check)
     - 357.9 / 365.2 / 401.4 ps
     - 363.6 / 367.7 / 412.2 ps
   * - Latest clk_pll and aclk pins at SS (own clock check, limit 380 ps)
     - 372.8 / 365.7 ps
     - 375.2 / 368.6 ps

Whole sign-off
--------------

``signoff run signoff/imc_1_1_2.toml --record --out build/signoff/imc_1_1_2
-j 8`` ran from 22:01 to 22:20 UTC on the layout of the sums below, with the
views of views/1_1_2. It took 18 min 53 s, its largest process held 10.4 GB
and the machine at most 32.5 GB (sampled every 10 s). It was not alone:
release 1.3.1's flow ran beside it. It gave::

   PASS  frozen       3 of 3 items passed, 163 s
   PASS  equiv        6 of 6 items passed, 166 s
   PASS  slack        36 of 36 items passed, 248 s
   PASS  lvs          7 of 7 items passed, 287 s
   PASS  crossings    6 of 6 items passed, 328 s
   PASS  bench        17 of 17 items passed, 437 s
   PASS  power        4 of 4 items passed, 897 s
   PASS  clocks       19 of 19 items passed, 903 s
   PASS  sdc          22 of 22 items passed, 903 s
   PASS  ir           2 of 2 items passed, 1000 s
   PASS  drc          3 of 3 items passed, 1002 s
   PASS  rtl          7 of 7 items passed, 1008 s
   PASS  mutants      2 of 2 items passed, 1123 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_output_interval_cycles=12 bench_training_interval_frames=8 synth_cells=75941 die_area_um2=27695 core_area_um2=26248 cell_area_um2=12094 wire_length_um=5.2316e+05 power_mw=159.87 period_ns=0.67817 setup_slack_ns=0.000711 hold_slack_ns=0.00589 timed_endpoints=50932 exceptions=12 excepted_endpoints=172 max_delays_ns=10.678
   SIGNOFF PASS imc_1_1_2: 30 passed; not applicable: antenna, levels, faults, record

The setup margin is thin: the worst path runs from scan_in[0], whose
functional budget is half a clk_pll period, through its input and hold
buffers to the scan input of the first register of its chain, which the shift
mode's hold needs. Static IR drop is 2.35% (VDD) and 2.48% (VSS), line and
branch coverage 100% and 98.87%, and mutants 100% and 85% caught, with
control survivors 90, 92 and 101.

Release run
-----------

``signoff run signoff/imc_1_1_2.toml --release --out
build/signoff/imc_1_1_2_release -j 8`` ran on commit 02e4ede in a clean
clone, whose build was made from the committed files of its parent abf93ad
with ``make gds`` (release 1.0, the frozen start) and ``make 1_1_2-views``.
02e4ede adds the views, this record and a failing case, none of which the
build reads, and the clone's netlist, SPEF and GDS equal the sums below. It ran from 23:25 to 23:47 UTC, took 22 min 33 s, its largest
process held 9.0 GB and the machine at most 28.3 GB. It was not alone:
release 1.3.1's flow and 1.1.2's SDC case ran beside it. It gave::

   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  frozen       3 of 3 items passed, 203 s
   PASS  slack        36 of 36 items passed, 304 s
   PASS  power        4 of 4 items passed, 692 s
   PASS  clocks       19 of 19 items passed, 942 s
   PASS  drc          3 of 3 items passed, 1201 s
   PASS  mutants      2 of 2 items passed, 1343 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_output_interval_cycles=12 bench_training_interval_frames=8 synth_cells=75941 die_area_um2=27695 core_area_um2=26248 cell_area_um2=12094 wire_length_um=5.2316e+05 power_mw=159.87 period_ns=0.67817 setup_slack_ns=0.000711 hold_slack_ns=0.00589 timed_endpoints=50932 exceptions=12 excepted_endpoints=172 max_delays_ns=10.678
   SIGNOFF PASS imc_1_1_2: 31 passed; not applicable: antenna, levels, faults

Its report marks it as a release run with no check failed or unrun, and its
figures equal those of the whole sign-off above to the last digit printed.

Own checks
----------

``make 1_1_2-own-checks`` passed on the layout of the sums: the clock check at
SS and FF, utilization, floorplan and scan chains, route result, reset and
scan shift simulation of the routed netlist, pin edges and order against 1.0,
equivalence of the final netlist with the RTL, the SDC check, the model check
and the abstract comparison with 1.1.1's::

   utilization: pass utilization: 61.99% (16272 of 26248 um2), window 61.5 to 62.5%
   sdc: pass SS neighbors' clk_pll edge 385.99 ps, mean 354.50 ps plus lag 31.49 ps, limit 380 ps
   sdc: pass SS neighbors' clk_s edge 462.39 ps, mean 401.77 ps plus lag 60.63 ps, limit 450 ps
   sdc: pass SS neighbors' aclk edge 382.65 ps, mean 359.49 ps plus lag 23.16 ps, limit 380 ps
   models: pass func SS, no port is kinder through the model by more than 1.0 ps
   compare_lef: pass, the outline, pins and pin shapes are equal
   equiv: pass, the netlist equals the RTL

The SDC check gave the same worst endpoints, slacks and constraints under
the written and the sourced SDC in all four mode and corner runs. The model
check passed in all four, and the nearest port through a model came at most
0.40 ps kinder than in the block (s_axi_wdata[12] setup, func SS). Only
obstructions differ from 1.1.1's abstract.

``make 1_1_2-own-cases`` ran every failing case of these checks, and each
bad input was refused as required, but for the SDC check's case, which was
written for the 16-lane constraints and changed no line of 1.1.2's
(``case: FAIL, 0 lines changed where one was meant``). It now takes the
release's least clk_s mean, 391 ps, and a late one, 410 ps, and on the same
layout it gave::

   case: pass, the comparison refused the changed delay
   case: pass, the timing refused the neighbors' clk_s edge before 450 ps

.. image:: release_1_1_2.png
   :alt: Routed imc_1_1_2 of release 1.1.2, placement density

Sums
----

``make 1_1_2-release-check`` compares a rebuilt block with the tables below,
as the other releases' record checks do.

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - views/1_1_2/imc_1_1_2.lef
     - 3,570,164
     - 68f4bbdcedec39b1a103019c7c8ffb6155eb4d6a397ae75bcadee79451fbd423
   * - views/1_1_2/imc_1_1_2_func_SS.lib
     - 591,560
     - 339a83724ac2f79c90921d856fd3970ad71b52c15d6690dfad072a18022ca748
   * - views/1_1_2/imc_1_1_2_func_FF.lib
     - 595,456
     - 8ffeb9f30de374857a48a9931699f1deaab9a344f35128cee81bb91c84d9b92a
   * - views/1_1_2/imc_1_1_2_shift_SS.lib
     - 611,355
     - df2946e4afe96d78bb90e44abe10f027e487caa8e5153eeccb2f1f1ba38aca8c
   * - views/1_1_2/imc_1_1_2_shift_FF.lib
     - 618,294
     - 9c74f8925d9ef629e336c0548fe510e8b6d6c1cb78c935cb676e8679b6ffbe8e
   * - 6_final.spef
     - 91,578,266
     - 0d12d5351ab5b3a34b9dffb3477552ef9571ffb56b040e43309b72bbd6670633
   * - 6_final.v
     - 14,721,712
     - 4eda647095347d22a31dd43305bbf9481359349339afd5e5308f8b36e1e44d69

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256 with dates zeroed
   * - 6_final.gds
     - 103,138,326
     - 65f49b48884b7e0beb116cb872c3e556a398352f7393407b3353b4f09456e992
