Core size
=========

The first full netlist (96,376 cells, 14,245 registers, 17,392 um2 of cells and
macros) was placed in the core of the first estimate, 213.84 by 141.75 um. The
placement filled 64.8% of the core before the clock tree and hold buffers,
against 62% for the routed block, because the netlist is about 13% larger than
the plan's 85,000 placed instances foresaw::

   [INFO DPL-0009] Utilization: 64.8%
   Design area 19591 um^2 65% utilization.

The core was grown to 4180 sites by 558 rows (225.72 by 150.66 um, still 1.5:1)
so that placement starts near 58% and the tree, hold buffers and repair stay
under 62%. The macro columns and pin spans follow the core by script, so
nothing else changed.

.. list-table::
   :header-rows: 1

   * - Figure
     - 213.84 x 141.75 um
     - 225.72 x 150.66 um
   * - Core area (um2)
     - 30,312
     - 34,007
   * - Utilization at placement
     - 64.8%
     - 57.6%
   * - WNS clk_pll (ps)
     - +7.2
     - +9.3
   * - WNS clk_half (ps)
     - +25.9
     - +26.9
   * - WNS aclk (ps)
     - +202.3
     - +281.0
   * - Worst hold, FF (ps)
     - -9.7
     - -9.7

Slacks are at SS with ideal clocks, scan flops, clock gates, 5% derates and
the setup uncertainty, by the router's wire estimate, so they beat the
placement targets of -34 ps (clk_pll) and -68 ps (clk_half, aclk). Hold is
left to the clock-tree stage. The RTL was the full top with the AXI slave and
the history wrapper still being written, so the cell count will move.

.. image:: core_size.png

The picture (``make picture``, scripts/picture.tcl) shades cell density over
the 225.72 um core, with the history macros west, the four lane columns, and
the pending store east.
