Release 1.3
===========

Release 1.3 is ``imc_h16_1_3``: the 16-lane block of release 1.2 with its idle
macro clock pins gated (specification, section Power recovery of the 16-lane
block), in the 1.2 floorplan, outline and pins, with the layout of run record
power_1_3. Its sources are the copy that ``make h16_1_3-src`` writes, and its
layout is the one of the flow of commit b1d3de1.

Release run
-----------

``signoff run signoff/imc_h16_1_3.toml --release --out
build/signoff/imc_h16_1_3_release -j 8`` ran on commit d385b29 from 21:59 to
22:35 UTC, on the layout of the sums below with the views of views/h16_1_3.
It gave::

   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  lock         2 of 2 items passed, 1 s
   PASS  frozen       3 of 3 items passed, 349 s
   PASS  slack        36 of 36 items passed, 495 s
   PASS  power        4 of 4 items passed, 899 s
   PASS  clocks       19 of 19 items passed, 1427 s
   PASS  sdc          22 of 22 items passed, 1428 s
   PASS  ir           2 of 2 items passed, 1437 s
   PASS  drc          3 of 3 items passed, 1861 s
   PASS  mutants      2 of 2 items passed, 2022 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_output_interval_cycles=12 bench_training_interval_frames=8 synth_cells=97037 die_area_um2=34676 core_area_um2=33054 cell_area_um2=15555 wire_length_um=7.1423e+05 power_mw=157.01 period_ns=0.67817 setup_slack_ns=0.006124 hold_slack_ns=0.000606 timed_endpoints=62346 exceptions=12 excepted_endpoints=168 max_delays_ns=10.678
   SIGNOFF PASS imc_h16_1_3: 31 passed; not applicable: antenna, levels, faults

Its report marks it as a release run (``"release": true``) with no check
failed or unrun. Its figures equal those of the first whole sign-off (run
record power_1_3) to the last digit printed: 157.01 mW, setup +6.1 ps at func
SS, hold +0.6 ps at FF. It took 36 min 16 s with 8 jobs, its largest process
held 13.6 GB, its process tree at most 26.3 GB and the machine 28.5 GB
(sampled every 5 s). It was not alone: the 1.3 model check and its failing
case ran beside it on the same layout with 8 and 4 threads.

Constraints, views and model check
----------------------------------

``make h16_1_3-sdc`` writes each mode's SDC with the files that it sources
inlined, from release 1.2's func and shift constraints, which 1.3 keeps. On the
layout, ``make h16_1_3-check-sdc`` timed the routed block under the written
and the sourced SDC of each mode at SS and FF, and all four runs gave the same
worst setup and hold endpoint and slack and the same constraints in the timer
(func SS: setup +1.38 ps at lane 8's ``term[21]``, hold +17.07 ps, 793 lines).
The neighbors' edges at SS stand at 388.67 ps (clk_pll), 452.78 ps (clk_s) and
388.33 ps (aclk), at or after 380, 450 and 380 ps::

   sdc: pass SS neighbors' clk_pll edge 388.67 ps, mean 352.88 ps plus lag 35.80 ps, limit 380 ps
   sdc: pass SS neighbors' clk_s edge 452.78 ps, mean 385.36 ps plus lag 67.41 ps, limit 450 ps
   sdc: pass SS neighbors' aclk edge 388.33 ps, mean 366.87 ps plus lag 21.46 ps, limit 380 ps

The clk_pll and aclk edges stand 8.7 and 8.3 ps after their limits (2.3 and
1.0 ps in 1.2), because 1.3's means in the constraints' reading are 5.8 and
6.9 ps later than 1.2's, while the constraints keep 1.2's least means (345 and
359 ps). A later edge lengthens each input's maximum delay and each output's
hold, so the ports are timed more strictly than against the limits.

``make h16_1_3-views`` wrote the abstract and the four models, each mode and
corner in a session of its own, and ``make h16_1_3-copy-views`` put them in
views/h16_1_3. ``make h16_1_3-lef`` compares the abstract with 1.2's as the
ECO's abstract comparison does::

   compare_lef: pass, the outline, pins and pin shapes are equal

Only obstructions differ, since they follow the placement. ``make
h16_1_3-check-models`` passed in both modes at SS and FF, with no port kinder
through a model than in the block by more than 0.66 ps (scan_in[1] hold, func
SS)::

   models: pass func SS, no port is kinder through the model by more than 1.0 ps
   models: pass func FF, no port is kinder through the model by more than 1.0 ps
   models: pass shift SS, no port is kinder through the model by more than 1.0 ps
   models: pass shift FF, no port is kinder through the model by more than 1.0 ps

Sums
----

``make release-check RELEASE=1_3 RELEASE_BUILD=build/imc_h16_1_3`` (``make
h16_1_3-release-check``) compares a rebuilt block with the tables below. The
netlist and SPEF must equal their whole-file sums. The GDS is compared by its
size and by the SHA-256 of the stream with the modification and access dates
of its BGNLIB and BGNSTR records set to zero (scripts/release_sums.py).

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - views/h16_1_3/imc_h16_1_3.lef
     - 4,697,420
     - 52fb36b0d6fb10d1a969e6caf45540db7b62a5cbe50cafd7f2b935dbb2ca6338
   * - views/h16_1_3/imc_h16_1_3_func_SS.lib
     - 596,263
     - db7e9d6128fa24523805c2eacf6641e63a30a48a2c62f3a5e76ca2357a90898a
   * - views/h16_1_3/imc_h16_1_3_func_FF.lib
     - 600,713
     - 92b1f4b35fe718c3e9fd9324ba5e96b9e212d6c823e5aab69ecd9b367ae86529
   * - views/h16_1_3/imc_h16_1_3_shift_SS.lib
     - 627,161
     - 21769781a9c41021905f1a83d231f113f8ea888a0dfb2127dfdb278b9554e2c2
   * - views/h16_1_3/imc_h16_1_3_shift_FF.lib
     - 634,165
     - ac367d3904a717b4374efdee1ad6a86c02bcae3a5bd95159b60afc1c9a7f07dd
   * - 6_final.spef
     - 125,288,802
     - 733a5b8cee600b8daae407b41d6b884c396b472229f4c3dd250730bbff5733b7
   * - 6_final.v
     - 18,936,514
     - ca7528fed6abb8c812fc8b1df34666011eb3ca6872f3860f4ae71d7ad86236f9

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256 with dates zeroed
   * - 6_final.gds
     - 132,482,168
     - f2f14daf4c6b1190555edcfc75ac98836c23112d30902abe8e81860b60a71f4e

Release check
-------------

Its failing cases (``make h16_1_3-release-check-case``) on the layout of the
sums were::

   case: pass, the check refused the resized delay buffer
   case: pass, the check refused the moved vertex
   case: pass, the check accepted the changed dates
   case: pass, the check refused the cut stream
   case: pass, the check refused the record without a GDS row

make signoff
------------

``/usr/bin/time -v make signoff THREADS=8`` ran alone from a clean clone of
commit ad14b45 beside the locked limits, with an empty build folder, from
22:58 to 03:07 UTC, and exited 0 after 4 h 8 min 56 s. The machine's memory in
use peaked at 32.5 GB and the make process tree at 32.2 GB together (sampled
every 5 s); the largest single process held 15.4 GB. For its first minute an
SDC check of the 1.3 layout in the working copy ran beside it on 4 threads, and
was then stopped. In order, it gave::

   release: pass, build/imc equals runs/release_1_0.rst in 3 of 3 files
   SIGNOFF PASS imc: 30 passed; not applicable: frozen, antenna, levels, faults
   release: pass, build/imc_1_1 equals runs/release_1_1.rst in 3 of 3 files
   SIGNOFF PASS imc_1_1: 31 passed; not applicable: antenna, levels, faults
   release: pass, build/imc_h16 equals runs/release_1_2.rst in 3 of 3 files
   SIGNOFF PASS imc_h16: 30 passed; not applicable: frozen, antenna, levels, faults
   release: pass, build/imc_h16_1_3 equals runs/release_1_3.rst in 3 of 3 files
   SIGNOFF PASS imc_h16_1_3: 31 passed; not applicable: antenna, levels, faults

The 1.3 build in it, from RTL in the clean clone, is the second build of the
sums above, and its sign-off gave the figures of the release run to the last
digit printed (157.01 mW, setup +6.1 ps, hold +0.6 ps). The own checks, model
checks and failing cases of each release ran in the background beside the next
release's build and sign-off, and 1.3's after its sign-off
(scripts/make_signoff.sh). Each set ended with exit status 0: the clock check at
SS and FF, utilization, reset and scan simulations and the model check of every
layout, the ECO's placement, routing and timing checks and the 1.1 abstract
against 1.0's, the pin order, SDC check and model check of 1.2 and 1.3, and on
1.3 the floorplan and route checks, the gate check in both simulators, its
abstract against 1.2's and the clk_s port lag (55.0 ps). Of the failing cases,
57 print ``case: pass``: the changed GDS dates accepted and every other case
refused, the release check's five cases on 1.0, 1.2 and 1.3 among them. The
route check's, the ECO's frozen and abstract cases and the gate check's cases
print their own lines; make ran them with ``-k`` and exited 0. No line
``case: FAIL`` stands in its log.

1.3's SDC and model checks ran twice in it, since each failing case's target
called the check again in a make of its own. Both runs printed the same
worst endpoints, slacks and port figures. From commit 914c41d the case targets
leave the second run out.

CI
--

``.ci/run`` on a clean clone of commit ad14b45 with an empty HOME passed 15 of
15 steps in 1,286 s (21 min 26 s in all, exit 0), from 22:37 to 22:58 UTC. The
release run above had ended, and the 1.3 model check's case and a rerun of its SDC check
ran beside it on 4 threads. It builds release 1.3 through detailed routing on
8 threads beside the released flow on 7, and its routed DEF came out equal to
the one of the sums' build (SHA-256 09c0011f…). Its steps took:

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
   * - function (lock, design, bench, coverage and mutants of 1.0)
     - 211
   * - eco_function, h16_function, h16_1_3_function (lock, design and bench of each copy)
     - 32, 38, 42
   * - flow (1.0 to detailed routing) beside h16_1_3_flow (1.3 from synthesis to detailed routing)
     - 199 beside 434
   * - early (early sign-off of 1.0's placement)
     - 203
   * - floorplan, floorplan_case
     - 68, 61
   * - route_result, route_case, h16_1_3_route_result, h16_1_3_route_case
     - 0, 1, 1, 1
   * - equiv, h16_1_3_equiv
     - 57, 137

1.3's route check read 0 router violations, setup +1.3 ps and hold +1.7 ps
after routing, and its equivalence passed.
