Release 1.0
===========

Release 1.0 of imc is commit 04cdd3a. It was checked from a clean checkout of
that commit, with an empty build folder, in two runs:

1. ``make signoff`` (8 threads), which rebuilt the layout to GDS and the
   hand-off views, ran the whole sign-off once, and then the own checks, the
   model check and their failing cases. It ended with status 0.
2. ``signoff run signoff/imc.toml --release``, on the build of the first run,
   from a checkout beside the locked limits so that the lock check could run.

Every stage came out under the content keys of the layout of commit 320938d
(synthesis 9312d681000e7daf to GDS a565a41581cc8312), and the netlist and SPEF
are byte-equal to those of the layout that was signed off on commit d54876a.

Sign-off
--------

From ``make signoff``::

   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  slack        36 of 36 items passed
   PASS  goals        3 of 3 items passed, 0 s
   figures: bench_output_interval_cycles=12 bench_training_interval_frames=8 synth_cells=75768 die_area_um2=27695 core_area_um2=26248 cell_area_um2=12134 wire_length_um=5.1468e+05 power_mw=160.98 period_ns=0.67817 setup_slack_ns=0.030681 hold_slack_ns=0.004869 timed_endpoints=50904 exceptions=12 excepted_endpoints=168 max_delays_ns=10.678
   SIGNOFF PASS imc: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The clean checkout has no locked limits beside it, so the lock check did not
apply there. The release run, from a checkout that has them, gave::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS imc: 30 passed; not applicable: frozen, antenna, levels, faults

Its report marks the run as a release run, with the verdict PASS and no check
left unrun. Its figures are the same as those of the first run.

The own checks and failing cases of the same run::

   clocks: SS pass
   clocks: FF pass
   utilization: pass utilization: 62.1% (16311 of 26248 um2), target 62% within 1.5 points
   utilization: pass slvt: 21.8% of 85645 cells (18629 SLVT), at most 25%
   reset: pass
   scan: pass
   equiv: pass, the netlist equals the RTL
   case: pass, the check refused tests/cases/check_clocks/late_source.sdc on insertion clk_pll
   case: pass, the check refused tests/cases/check_clocks/early_source.sdc on mean aclk
   case: pass, the check refused the SLVT layout
   case: pass, the simulation refused the cut reset
   case: pass, the shift refused the tied scan enable
   models: pass func SS, no port is kinder through the model by more than 1.0 ps
   models: pass func FF, no port is kinder through the model by more than 1.0 ps
   models: pass shift SS, no port is kinder through the model by more than 1.0 ps
   models: pass shift FF, no port is kinder through the model by more than 1.0 ps
   case: pass, the check refused the shorter setup arc

The floorplan and route checks are not part of ``make signoff``. They ran in
the continuous-integration run of the same commit (``.ci/run`` on a clean
clone with an empty HOME and 4 threads), which passed 8 of 8 steps in
14 minutes.

Views
-----

The views that ``make views`` wrote in the clean build are byte-equal to the
committed ones in views/. The GDS, SPEF and netlist stay out of git:

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - views/imc.lef
     - 3,640,188
     - 8882baf09eea1a4943de011162e05488372e37418c8cc8d515b491d7041ef6f1
   * - views/imc_func_SS.lib
     - 601,520
     - 8c79f1de97198f5ea17143d8bf1c05e936e630e95950160b3c77e69ac8d9b9f1
   * - views/imc_func_FF.lib
     - 603,134
     - e971ce513e0686d37899b07e953a07a207a28a526bfc8e907b6ea830732d0820
   * - views/imc_shift_SS.lib
     - 625,060
     - c167fb5630a6266bcd957172130694a495a3c91b432ded4f7b4887565540cce3
   * - views/imc_shift_FF.lib
     - 634,978
     - 7d45df277dea475febca711669e6427f7ca063025655442701a91da1105f873e
   * - 6_final.gds
     - 102,126,342
     - 2dc98c3527beda79b5a1ff81f544bcc910ada5d6db2d407e4057a7c468668879
   * - 6_final.spef
     - 91,863,093
     - 89878eed03e2a367732edc01679f0b8703412893d6db162832e2102cc3ad633e
   * - 6_final.v
     - 14,711,561
     - 7d808a3d1e045823be725a3c17363b99503e631dec8115f7227f29205cabb5cd

The GDS is the same size as the one of the earlier build but not byte-equal,
because the stream carries its time of writing.

Figures against the README
--------------------------

Every figure of the README's table was compared with this run. Sign-off's
figures (setup +30.7 ps, hold +4.9 ps, die 27,695 um2, 85,645 placed cells,
62.1% utilization, 1.97% drop, 161.0 mW, coverage 100% and 98.8%, mutants
100% and 85%) are the same to the last digit printed. The clock check logs at
SS and FF are identical line by line, and so are the utilization and SLVT
figures and the model check's verdicts. No figure differs.

What stays open
---------------

Nothing is on the pending list. The weaknesses that the README lists stay as
they are: clk_s 58 ps before the neighbors' edge at SS within 4.8 ps of the
skew limit, the strobe spacing, the LOOP_DELAY window that goes either way,
three unobservable control mutants, the own clock check's reading without
derates, RVT cell models in the own simulations, and the limits of the timing
models.

After the release
-----------------

A later commit moved the extraction that the route, ECO and final stages each
wrote out into one procedure of the flow setup, and the reading of a corner's
libraries that the clock check, the model check and the view writer each held
into scripts/read_corner.tcl, and gave the own checks' failing cases a folder
under the build they read. The flow was rebuilt from the floorplan on. The
routed and final DEF, the netlist and both SPEF files are byte-equal to those
of the release, the ECO stage again changed nothing, the rewritten views are
byte-equal to those in views/, and the clock check and model check logs are
the same line by line. Every failing case was refused as before.

Release check
-------------

``make signoff`` compares the rebuilt 1.0 netlist, parasitics and GDS with
this record (``make release-check RELEASE=1_0``) before the ECO of release 1.1
starts from them. The netlist and SPEF must equal the sums of the table of
views. The GDS carries its time of writing in the modification and access
dates of its BGNLIB and BGNSTR records, so it is compared by its size and by
the SHA-256 of the stream with those dates set to zero, as
scripts/release_sums.py reads it:

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256 with dates zeroed
   * - 6_final.gds
     - 102,126,342
     - b2bc38784d8f34ddfafd4fd88019e40753336110b2fb5780fbbf81ac6bbf800c

This sum was added after the release. Five separate writes of the 1.0 layout
gave it:

- the release build's GDS, whose whole-file SHA-256 is the one in the table of
  views,
- the 1.0 GDS that the clean-checkout sign-off of release 1.1 rebuilt,
- the GDS of the development build (build/imc), whose netlist and SPEF equal
  the sums above,
- two merges of that build's final DEF with the flow's GDS script, written
  about half a minute apart.

The two merges differ in 1,048 bytes, and every one of them lies in a BGNLIB or
BGNSTR date. On the development build the check gives::

   release: pass 6_final.v, 14711561 bytes, SHA-256 7d808a3d1e045823be725a3c17363b99503e631dec8115f7227f29205cabb5cd
   release: pass 6_final.spef, 91863093 bytes, SHA-256 89878eed03e2a367732edc01679f0b8703412893d6db162832e2102cc3ad633e
   release: pass 6_final.gds with dates zeroed, 102126342 bytes, SHA-256 b2bc38784d8f34ddfafd4fd88019e40753336110b2fb5780fbbf81ac6bbf800c
   release: pass, build/imc equals runs/release_1_0.rst in 3 of 3 files

Its failing case (``make release-check-case``) refuses a netlist with the
first aclk delay buffer resized from BUFx2 to BUFx3, a GDS with one vertex
moved by one database unit, a GDS cut 4 kB short and a copy of this record
without the row above. It accepts a GDS whose dates alone were changed.
