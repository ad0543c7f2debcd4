Release 1.1.1
=============

Release 1.1.1 is ``imc_1_1_1``: the 12-lane block of release 1.1, with its
layout, netlist, SPEF and GDS unchanged, under functional constraints whose
neighbors' edges stand at or after their insertion limits at SS (run record
erratum_1_1_1). For integration it replaces release 1.1's SDC and timing
models, and through them release 1.0's.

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
