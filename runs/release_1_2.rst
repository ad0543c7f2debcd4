Release 1.2
===========

Release 1.2 is the 16-lane derivative ``imc_h16``: the release 1.1 design with
H = 16, in the outline and flow of run record h16_closure. Its sources are the
patched copy that ``make h16-src`` writes, and its layout is the one of the
flow of commit 5d917d4, which later commits rebuild byte-equal.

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
dates. ``make release-check RELEASE=1_2`` was seen to refuse a changed file
(section Release check).
