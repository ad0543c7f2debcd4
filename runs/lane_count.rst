Lane count
==========

The plan sizes the block at about 85,000 placed instances with H = 16, and
accepts H from 8 to 20. The first synthesis and the first route at H = 16
came out well above that, because a lane is larger than planned (5,124 cells
in synthesis against 4,250, of which the slice's three multipliers and
shifters take about 2,600).

.. list-table::
   :header-rows: 1

   * - Figure
     - H = 16 (first_route)
     - H = 12 (h12_signoff)
   * - Synthesized cells
     - 97,988
     - 76,256
   * - Placed logic instances after routing (no taps, fill or macros)
     - 111,708
     - 87,017
   * - Macros
     - 39
     - 31
   * - Core (um)
     - 225.72 x 150.66
     - 200.02 x 133.38

Each lane took about 5,900 placed instances, so H = 12 is the size nearest to
85,000 (H = 16 gives about 112,000, H = 8 about 64,000). The lane count also
keeps the whole sign-off within this machine's memory, which was seen to fit
about 110,000 cells. Throughput and training rate do not change with H.
