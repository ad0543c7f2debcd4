Release 1.3
===========

Release 1.3 is ``imc_h16_1_3``: the 16-lane block of release 1.2 with its idle
macro clock pins gated (specification, section Power recovery of the 16-lane
block), in the 1.2 floorplan, outline and pins, with the layout of run record
power_1_3. Its sources are the copy that ``make h16_1_3-src`` writes, and its
layout is the one of the flow of commit b1d3de1.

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
