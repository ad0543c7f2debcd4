Release 1.1
===========

Release 1.1 is commit 9d97777. Its layout is the release 1.0 layout of commit
320938d with the functional ECO of runs/eco_1_1.rst, which makes a refused
weight read return 0. Both runs below started from a clean clone of that
commit, with build/ empty and 8 threads.

Clean-checkout sign-off
-----------------------

``make signoff`` rebuilt release 1.0 from RTL to GDS and its views, signed it
off, ran its own checks, then applied the ECO, wrote the 1.1 views and signed
off the 1.1 layout with the same own checks. It took about 70 minutes and
ended with exit 0::

   SIGNOFF PASS imc: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS imc_1_1: 30 passed; not applicable: lock, antenna, levels, faults
   PASS  frozen       5 of 5 items passed
   PASS  record       17 of 17 items passed
   equiv: pass, the netlist equals the RTL
   models: pass func SS, no port is kinder through the model by more than 1.0 ps
   eco: held nets 94163 of 94163 with the start's exact wiring, 0 faults
   compare_lef: pass, the outline, pins and pin shapes are equal

Lock is not applicable in that clone, because the locked limits are not
reachable from its folder. Every own check passed on both layouts, and every
failing case was refused: the clock check on a late and an early source, the
utilization check on an all-SLVT layout, the reset simulation on a cut rst_n,
the scan shift on a tied scan enable, the model check on a shortened setup
arc, the ECO on a resized and a moved start cell and a changed clock wire,
and the abstract comparison on a moved pin shape.

The release run, ``signoff run signoff/imc_1_1.toml --release``, read the
same build from a clone of the commit beside the locked limits::

   PASS  lock         1 of 1 items passed
   PASS  frozen       5 of 5 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        5 of 5 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS imc_1_1: 31 passed; not applicable: antenna, levels, faults

Its report marks it as a release run with no check unrun. It took 27 minutes.

Release 1.0 still rebuilds
--------------------------

The 1.0 netlist and parasitics of this build are byte-equal to the sums in
runs/release_1_0.rst, and the 1.0 views equal the committed ones in views/.
The GDS has the same size, 102,126,342 bytes, and differs only in its time of
writing.

Views
-----

The 1.1 views that the clean build wrote equal the committed ones in
views/1_1. The GDS, SPEF and netlist stay out of git:

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - views/1_1/imc.lef
     - 3,639,717
     - 70e17088ccfc6db7e693b46df3c0922493225937e5196b238f93c30a39f07dc3
   * - views/1_1/imc_func_SS.lib
     - 601,587
     - 9902877d33246f4445f2c607e265f83921cedea827e7d9e562fe69cf1bfade36
   * - views/1_1/imc_func_FF.lib
     - 603,074
     - 821f3e9d4deecdf35b01435fef5c24f54a80418ce8f043f709f6b7cbd1840fff
   * - views/1_1/imc_shift_SS.lib
     - 625,148
     - f865de86be96e74c2c842e0aa753e999cc119b90397206d2ee71da33ce5bca7f
   * - views/1_1/imc_shift_FF.lib
     - 635,034
     - 913918801288f05d799fd0f38ee99e32a53cd2b6df83daf8eaf5893d177f634f
   * - 6_final.gds
     - 102,205,882
     - 917e110433f28f4c9e4c50c3a0b76077089c55916705d09932de135ad9dfcc99
   * - 6_final.spef
     - 91,995,065
     - 86e8c27a0ffaac2694d0dac60ca92c0c6636f1f6f9f23003e49df0161c2cb711
   * - 6_final.v
     - 14,718,277
     - e72c73f4bb9a89cc4c845f9616ee364b81931c838b2de5fb6bb4b7548e01753e

The 1.1 netlist and parasitics are byte-equal to those of the development
build of the same commit, from which the --record run took its figures.

Figures against the README
--------------------------

Sign-off's figures of the clean build (setup +30.7 ps, hold +4.8 ps, die
27,695 um2, 85,684 placed cells, 62.2% utilization, 1.97% drop, 161.0 mW,
coverage 100% and 98.8%, mutants 100% and 85%, 39 cells added and none moved)
are those of the README to the last digit printed, and so are the own clock
check's figures at SS and FF and the utilization and SLVT figures. No figure
differs.

Continuous integration
----------------------

``.ci/run`` on a clean clone of commit 9d97777, with an empty HOME and 4
threads, passed 9 of 9 steps, the new check of the 1.1 copy's lock, design
and bench among them.

What stays open
---------------

Nothing is on the pending list. The weaknesses of the README stay, with three
that release 1.1 adds: three pairs of the own clock check 0.1 ps over 1.0's
figures, the ECO script's decode written for this patch alone, and the list
of gated registers taken from the RTL.

After the release
-----------------

The ECO stages' reading of the register list and counting of router
violations, which two stages each wrote out, are now the procedures of
eco/common.tcl, and the final stage reads the views through
scripts/read_views.tcl. The ECO stages were run again from the 1.0 final
database on the refactored scripts: the placed, routed and final DEF, the
netlist and the SPEF are byte-equal to the release build's, the GDS has the
same size, the touched paths' slack is unchanged, and the three failing cases
were refused again. The router's violation counting of the flow's own ECO
stage (flow/eco.tcl) is left as it is, because it belongs to the 1.0 scripts
that rebuild the 1.0 database.

Release check
-------------

``make signoff`` compares the 1.1 netlist, parasitics and GDS with this record
(``make release-check RELEASE=1_1 RELEASE_BUILD=build/imc_1_1``) once the ECO
has written them. The netlist and SPEF must equal the sums of the table of
views. The GDS is compared by its size and by the SHA-256 of the stream with
the modification and access dates of its BGNLIB and BGNSTR records set to
zero, because those dates hold its time of writing:

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256 with dates zeroed
   * - 6_final.gds
     - 102,205,882
     - 5dc5975731e01b2d416e9d8aacb66e30d48f140551eaa78330d00e333831c7ae

This sum was added after the release, and scripts/release_sums.py took it on
five separate writes of the 1.1 layout, which all gave it:

- the release build's GDS, whose whole-file SHA-256 is the one in the table of
  views,
- an earlier GDS of the development build, kept with its views,
- the GDS of the ECO stages' run after the release (build/imc_1_1), whose
  netlist and SPEF equal the sums above,
- two merges of that run's final DEF with the flow's GDS script, written about
  half a minute apart.

The two merges differ in 1,052 bytes, and every one of them lies in a BGNLIB or
BGNSTR date. On the build of the run after the release the check gives::

   release: pass 6_final.v, 14718277 bytes, SHA-256 e72c73f4bb9a89cc4c845f9616ee364b81931c838b2de5fb6bb4b7548e01753e
   release: pass 6_final.spef, 91995065 bytes, SHA-256 86e8c27a0ffaac2694d0dac60ca92c0c6636f1f6f9f23003e49df0161c2cb711
   release: pass 6_final.gds with dates zeroed, 102205882 bytes, SHA-256 5dc5975731e01b2d416e9d8aacb66e30d48f140551eaa78330d00e333831c7ae
   release: pass, build/imc_1_1 equals runs/release_1_1.rst in 3 of 3 files
