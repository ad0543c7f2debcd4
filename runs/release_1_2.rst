Release 1.2
===========

Release 1.2 is the 16-lane derivative ``imc_h16``: the release 1.1 design with
H = 16, in the outline and flow of run record h16_closure. Its sources are the
patched copy that ``make h16-src`` writes, and its layout is the one of the
flow of commit 5d917d4, which later commits rebuild byte-equal. Release 1.2
is commit 150466e: ``make signoff`` from a clean checkout of it gave SIGNOFF
PASS for 1.0, 1.1 and ``imc_h16`` with every own check, model check and
failing case passing (section make signoff below).

Release run
-----------

``signoff run signoff/imc_h16.toml --release -j 8`` ran on commit 5855cd1,
from a clone beside the locked limits, on a copy of the derivative's build
whose netlist, SPEF and dates-free GDS equal the sums below and whose views
equal views/h16. It gave::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  slack        36 of 36 items passed, 375 s
   PASS  clocks       19 of 19 items passed, 1019 s
   PASS  sdc          22 of 22 items passed, 1019 s
   PASS  ir           2 of 2 items passed, 1287 s
   PASS  drc          3 of 3 items passed, 1350 s
   PASS  mutants      2 of 2 items passed, 1497 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_output_interval_cycles=12 bench_training_interval_frames=8 synth_cells=98087 die_area_um2=34676 core_area_um2=33054 cell_area_um2=15684 wire_length_um=7.0358e+05 power_mw=199.15 period_ns=0.67817 setup_slack_ns=0.010536 hold_slack_ns=0.006167 timed_endpoints=62088 exceptions=12 excepted_endpoints=168 max_delays_ns=10.678
   SIGNOFF PASS imc_h16: 30 passed; not applicable: frozen, antenna, levels, faults

Its report marks it as a release run (``"release": true``) with no check
unrun. Its figures are those of the closure run (run record h16_closure) to
the last digit printed: setup +10.5 ps at func SS, hold +6.2 ps at FF, die
34,676 um2, 199.15 mW. The port skew check's worst figures at SS are 22.3 ps
on clk_s (of 135.6 ps allowed), 6.5 ps on clk_half (of 67.8 ps), 4.9 ps on
clk_pll (of 33.9 ps) and 0.8 ps on aclk, and 133.4 ps on scan_clk in the shift
mode (of 500 ps). It took 25 minutes with 8 jobs. Its own processes held at
most 23.6 GB together and the machine 27.4 GB (sampled every 10 s). It was not
alone: the derivative's SDC check and model check ran beside it on the same
layout.

A second release run, ``signoff run signoff/imc_h16.toml --release --out
build/signoff/imc_h16_release -j 8``, ran on the layout that make signoff had
just built from commit 150466e (section make signoff below), from 14:32 to
14:58 UTC. It gave SIGNOFF PASS imc_h16 with 30 checks passed, the same
figures line to the last digit, a report marked ``"release": true`` with no
check unrun, and exit 0 after 25 min 40 s. Memory in use peaked at 26.0 GB
(its own processes 23.9 GB). It was not alone: CI ran beside it on another
clone, so the machine held up to 22 threads on 15 cores.

Commit 5855cd1 is the one that took the derivative's least means in the
constraints' own reading (design review C6). Its func SDC puts the neighbors'
edges at SS at 382.3 ps (clk_pll), 450.9 ps (clk_s) and 381.0 ps (aclk)
against 380, 450 and 380 ps, where the earlier constraints had put the clk_s
edge at 440.6 ps in the own timing and the aclk edge at 379.96 ps. The layout
does not read it: a build from RTL with the clk_s change in the func SDC gave
the sums below again, and ``make h16-views`` on the layout wrote models
byte-equal to views/h16.

Sums
----

``make release-check RELEASE=1_2 RELEASE_BUILD=build/imc_h16`` compares a
rebuilt derivative with the tables below. The netlist and SPEF must equal
their whole-file sums. The GDS is compared by its size and by the SHA-256 of
the stream with the modification and access dates of its BGNLIB and BGNSTR
records set to zero (scripts/release_sums.py), since the stream holds its
time of writing.

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - views/h16/imc_h16.lef
     - 4,668,452
     - c88795e36dc3c2c8b256b4934c8d0ee8514bf9cf55f27ac470f4084a5576ef46
   * - views/h16/imc_h16_func_SS.lib
     - 591,531
     - 1d94095b81d8a3d554937fd626ccdfeb0b85951a92d447f994e0a1bcd34f8c0a
   * - views/h16/imc_h16_func_FF.lib
     - 597,299
     - c502a6e75aef3ff26076849712f0144ce3be646a62cf96ad703555c0ac53fb99
   * - views/h16/imc_h16_shift_SS.lib
     - 620,999
     - c2d4ff2475aaca956f7822384cba82410e141106f52a47f8f0d239517ba898ac
   * - views/h16/imc_h16_shift_FF.lib
     - 629,573
     - d6733eaf8248b62165c4d58ab4ce3e3cf1f6056266c94a991d191f91c97cb144
   * - 6_final.spef
     - 124,143,702
     - 030bdd977d55c1524ad462a4bf98b1da7005297b0d43b20b2925b3c6ffebbca3
   * - 6_final.v
     - 18,891,597
     - c289b8f8e5962a5f9ec550b907674e666aa82d0138c33bdb5ac955b6f2d10794

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256 with dates zeroed
   * - 6_final.gds
     - 131,892,988
     - 4f4c4cfde0b7523fc73e986eebf29aa8a9c81d7049def7680eae3a61f0c09299

These sums were taken on two separate writes of the layout, each a whole
build from RTL to GDS in its own build folder with 8 threads, on commit
6c79599. Both gave the same netlist, SPEF and dates-zeroed GDS; the two GDS
files differ as whole files (SHA-256 f975365c… and 9afab4d9…), only in their
dates. A third build, with the clk_s change of commit 5855cd1 in the func SDC,
gave the same three sums.

Release check
-------------

``make release-check RELEASE=1_2 RELEASE_BUILD=build/imc_h16`` (``make
h16-release-check``) compares a rebuilt derivative with the two tables above.
Its failing cases (``make h16-release-check-case``) on the second build were::

   case: pass, the check refused the resized delay buffer
   case: pass, the check refused the moved vertex
   case: pass, the check accepted the changed dates
   case: pass, the check refused the cut stream
   case: pass, the check refused the record without a GDS row

make signoff
------------

``/usr/bin/time -v make signoff THREADS=8`` ran alone from a clean clone of
commit 150466e beside the locked limits, with an empty build folder, from
09:15 to 12:16 UTC, and exited 0 after 3 h 0 min 42 s. The machine's memory in
use peaked at 24.9 GB and the make process tree at 24.6 GB together (sampled
every 5 s); the largest single process held 14.4 GB. In order, it gave::

   release: pass, build/imc equals runs/release_1_0.rst in 3 of 3 files
   SIGNOFF PASS imc: 30 passed; not applicable: frozen, antenna, levels, faults
   release: pass, build/imc_1_1 equals runs/release_1_1.rst in 3 of 3 files
   SIGNOFF PASS imc_1_1: 31 passed; not applicable: antenna, levels, faults
   release: pass, build/imc_h16 equals runs/release_1_2.rst in 3 of 3 files
   SIGNOFF PASS imc_h16: 30 passed; not applicable: frozen, antenna, levels, faults

and between them the own checks of each layout (clock check at SS and FF,
utilization, reset and scan simulations, the ECO's placement, routing and
timing checks, the 1.1 abstract against 1.0's, and on the derivative the pin
order check on all four edges), the model checks of all three in both modes
at SS and FF, the derivative's SDC check (neighbors' edges at SS 382.31,
450.95 and 381.01 ps against 380, 450 and 380 ps) and the failing cases. Of
those, 39 print ``case: pass``: the changed GDS dates accepted and every other
case refused, the release check's five cases on 1.0 and on the derivative
among them (the 1.1 recipe runs none). The route check's, the ECO's frozen and
abstract cases print no such line; make ran them with ``-k`` and exited 0. No
line ``case: FAIL`` stands in its log.

CI
--

``.ci/run`` on a clean clone of commit 150466e with an empty HOME, beside the
second release run above, passed 14 of 14 steps in 1,095 s (18 min 16 s in
all, exit 0).
