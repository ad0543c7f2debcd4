Release 1.1.1
=============

Release 1.1.1 is ``imc_1_1_1``: the 12-lane block of release 1.1, with its
layout, netlist, SPEF and GDS unchanged, under functional constraints whose
neighbors' edges stand at or after their insertion limits at SS (run record
erratum_1_1_1). For integration it replaces release 1.1's SDC and timing
models, and through them release 1.0's.

Release 1.1.1 is commit 5b8090e.

Release run
-----------

``signoff run signoff/imc_1_1_1.toml --release --out
build/signoff/imc_1_1_1_release -j 8`` ran alone on commit 5b8090e from 06:45
to 07:10 UTC. It ran in the clean clone of the section below, on the layout
and views that its build wrote, with the locked limits copied in. It gave::

   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  lock         2 of 2 items passed, 1 s
   PASS  frozen       3 of 3 items passed, 170 s
   PASS  slack        36 of 36 items passed, 246 s
   PASS  power        4 of 4 items passed, 638 s
   PASS  clocks       19 of 19 items passed, 846 s
   PASS  sdc          22 of 22 items passed, 846 s
   PASS  drc          3 of 3 items passed, 930 s
   PASS  mutants      2 of 2 items passed, 1065 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_output_interval_cycles=12 bench_training_interval_frames=8 synth_cells=75424 die_area_um2=27695 core_area_um2=26248 cell_area_um2=12137 wire_length_um=5.1493e+05 power_mw=160.98 period_ns=0.67817 setup_slack_ns=0.030681 hold_slack_ns=0.004846 timed_endpoints=50904 exceptions=12 excepted_endpoints=168 max_delays_ns=10.678
   SIGNOFF PASS imc_1_1_1: 31 passed; not applicable: antenna, levels, faults

Its report marks it as a release run (``"release": true``) with no check
failed or unrun. The record check compared its figures with the first whole
sign-off's (run record erratum_1_1_1) and found them equal. It took 25 min 21 s
with 8 jobs. Its process tree held at most 21.8 GB and the machine 22.3 GB
(sampled every 5 s).

Second build from a clean clone
-------------------------------

A clean clone of commit 6174b85, whose build files equal 5b8090e's, with the
locked limits copied in and build/ empty, ran what ``make signoff`` runs for
1.0, 1.1 and 1.1.1 except the three sign-offs. It ran alone from 06:09 to 06:40
UTC, 30 min 46 s with 8 threads, and exited 0:

- ``make views`` built 1.0 from RTL to GDS and its views, and ``make eco-views``
  applied the 1.1 ECO and wrote 1.1's views. Both equal their release records.
- ``make erratum-views`` ran the ECO stage, which again listed no failing
  endpoint at SS or FF, and wrote the 1.1.1 views. All five equal views/1_1_1
  byte for byte.
- ``make erratum-release-check`` passed in 3 of 3 files (below). This is the
  second build of the 1.1.1 sums. The first is the development build, whose
  1.0 and 1.1 came from ``make signoff`` of commit ad14b45.
- ``make -k erratum-own-checks erratum-own-cases`` passed. The SDC check with
  its port groups passed in all four mode and corner runs. The model check
  passed in all four, and the abstract comparison with 1.1's passed. Eight
  ``case: pass`` lines and none that failed came from the failing cases: the
  released func SDC, the scan inputs' lag, the shortened model arc, the
  resized buffer, the moved vertex, the cut stream, the record without its GDS
  row, and the changed dates, which it accepted as it must. The moved pin
  shape of the abstract was refused.

::

   release: pass 6_final.v, 14718277 bytes, SHA-256 e72c73f4bb9a89cc4c845f9616ee364b81931c838b2de5fb6bb4b7548e01753e
   release: pass 6_final.spef, 91995065 bytes, SHA-256 86e8c27a0ffaac2694d0dac60ca92c0c6636f1f6f9f23003e49df0161c2cb711
   release: pass 6_final.gds with dates zeroed, 102205882 bytes, SHA-256 5dc5975731e01b2d416e9d8aacb66e30d48f140551eaa78330d00e333831c7ae
   release: pass, build/imc_1_1_1 equals runs/release_1_1_1.rst in 3 of 3 files

CI
--

``.ci/run`` on a clean clone of commit 6a94253 with an empty HOME passed 16 of
16 steps in 1,076 s, alone. It ran 07:13 to 07:31 UTC. Step times in seconds:
function 176, eco_function 28, erratum_constraints 1, h16_function 30,
h16_1_3_function 32, flow 155 and h16_1_3_flow 354 side by side, early 158,
floorplan 63, floorplan_case 57, route_result 1, route_case 0,
h16_1_3_route_result 1, h16_1_3_route_case 1, equiv 65, h16_1_3_equiv 109.
It passed again, 16 of 16 steps in 1,017 s and alone, on a clean clone of
commit 274f77d, which adds the ECO stage's failing case (07:37 to 07:54 UTC).
The new step erratum_constraints writes 1.1.1's self-contained SDC and reads
its configuration. CI does not build the 1.1 layout, so 1.1.1's timing, views
and checks are left to make signoff.

make signoff
------------

``make signoff THREADS=8`` ran from a clean clone of commit dab38e7 beside the
locked limits, with an empty build folder, from 14:29:25 to 18:27:40 UTC, and
exited 0 after 3 h 58 min 15 s. It ran alone: nothing else ran on the machine
but file edits. The machine's memory in use peaked at 33,385 MiB (32.6 GiB, ``free``,
sampled every 10 s). In order, it gave::

   release: pass, build/imc equals runs/release_1_0.rst in 3 of 3 files
   SIGNOFF PASS imc: 30 passed; not applicable: frozen, antenna, levels, faults
   release: pass, build/imc_1_1 equals runs/release_1_1.rst in 3 of 3 files
   SIGNOFF PASS imc_1_1: 31 passed; not applicable: antenna, levels, faults
   release: pass, build/imc_1_1_1 equals runs/release_1_1_1.rst in 3 of 3 files
   SIGNOFF PASS imc_1_1_1: 31 passed; not applicable: antenna, levels, faults
   release: pass, build/imc_h16 equals runs/release_1_2.rst in 3 of 3 files
   SIGNOFF PASS imc_h16: 30 passed; not applicable: frozen, antenna, levels, faults
   release: pass, build/imc_h16_1_3 equals runs/release_1_3.rst in 3 of 3 files
   SIGNOFF PASS imc_h16_1_3: 31 passed; not applicable: antenna, levels, faults

The own checks, model checks and failing cases of each release ran in the
background beside the next release's build and sign-off, and 1.3's after its
sign-off. Every set ended with exit status 0, and 66 lines ``case: pass`` and
no line ``case: FAIL`` stand in the log. For 1.1.1 the SDC check held the
edges at 380.66, 450.57 and 380.52 ps at SS and refused the released 1.1 func
SDC at 374.22, 442.64 and 377.35 ps, and the model check passed in all four
mode and corner runs, with its failing case refused. 1.3's sign-off gave
157.01 mW, setup +6.1 ps and hold +0.6 ps, as its release run did.

The utilization check in this run is that of commit dab38e7, which accepted
62% within 1.5 points. The check of the stated window, 61.5 to 62.5%, ran
afterwards on the same five layouts (run record checks_1_3).

Views
-----

``make erratum-views`` writes the self-contained SDC of each mode, the
abstract and a timing model per mode and corner, each in a session of its own,
as release 1.1's are written. ``make erratum-copy-views`` puts the abstract and
the models in views/1_1_1, and sign-off compares them with the built ones
(``[[rebuilt]]``, 5 of 5). The abstract equals 1.1's but for its first line,
which names it. ``make erratum-lef`` holds it to 1.1's as the ECO's abstract
comparison does, and refuses a copy with one pin shape moved. The four models
equal 1.1's but for their header lines and library names. A model holds the
block's own arcs, and the lags are outside delays, which the models leave to
the chip's constraints. The GDS, SPEF and netlist stay out of git:

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - views/1_1_1/imc_1_1_1.lef
     - 3,639,735
     - c25f65cd37408f0b528726ce82f145c099395e2e7c2444e07a88f522ac4bee4d
   * - views/1_1_1/imc_1_1_1_func_SS.lib
     - 601,625
     - 128ef4ed0cc903e78f058e62e6af5d1ad7217e19bfdb44d6993caef0446c2726
   * - views/1_1_1/imc_1_1_1_func_FF.lib
     - 603,112
     - 50c3732290e2bba75380ddefc5ae09d8ca43fda294e22eaecd11a0c76d77267c
   * - views/1_1_1/imc_1_1_1_shift_SS.lib
     - 625,186
     - b9f023f5e6ab8a263d3133174aca3518bdf1856ab39326f949c61af219fb0224
   * - views/1_1_1/imc_1_1_1_shift_FF.lib
     - 635,072
     - 03af0029ac1e8b7ce35c20e8b55939602df1e56d634c845a871b08636dd1c563
   * - 6_final.spef
     - 91,995,065
     - 86e8c27a0ffaac2694d0dac60ca92c0c6636f1f6f9f23003e49df0161c2cb711
   * - 6_final.v
     - 14,718,277
     - e72c73f4bb9a89cc4c845f9616ee364b81931c838b2de5fb6bb4b7548e01753e

The GDS is compared by its size and by the SHA-256 of the stream with the
dates of its BGNLIB and BGNSTR records set to zero, as for the other
releases:

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256 with dates zeroed
   * - 6_final.gds
     - 102,205,882
     - 5dc5975731e01b2d416e9d8aacb66e30d48f140551eaa78330d00e333831c7ae

The netlist, SPEF and GDS are release 1.1's, whose record has the same three
sums. ``make erratum-release-check`` compares a build's 1.1.1 layout with this
record.
