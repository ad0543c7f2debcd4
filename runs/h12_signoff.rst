H = 12 to GDS and sign-off
==========================

At H = 12 the first placement in the old 225.72 by 150.66 um core held
15,840 um2 of cells, taps and macros (47% of the core). Routing added 4.4% to
the placed area at H = 16, so the core was cut to 3704 sites by 494 rows,
200.02 by 133.38 um (26,678 um2), for a routed block near 62%. Synthesis gave
76,256 cells.

The flow then ran to GDS with the new final stage (fill check, supply
connection, DEF, netlist and SPEF) and the KLayout merge. The whole sign-off
ran once, on the layout of commit 2f62715, with ``signoff run signoff/imc.toml
--out build/signoff/imc -j 8``. Its first lines::

   PASS  placement    4 of 4 items passed
   FAIL  structure    5 of 6 items passed
         fail unread_input: 4 unread inputs not listed ... s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0], s_axi_awaddr[1]
   PASS  lvs          7 of 7 items passed
   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 94 ports meet logic with no buffer or pad between: aresetn, rst_n, rx_i[0] ...
   FAIL  slack        31 of 36 items passed
         fail setup/func/SS: -0.16537 ns, scan_in[7] to u_axi.u_sync_core_ready.stage1_q$_DFF_P_/SI
         fail hold/shift/FF: -0.040988 ns, aresetn to u_clocking.u_sync_aresetn.stage1_q$_DFF_P_/D; 49 of 25354 endpoints miss
   FAIL  crossings    2 of 3 items passed
         fail unlisted/func: 81 crossings with no [[crossing]] entry
   PASS  equiv        6 of 6 items passed

The netlist simulation after that run showed every ``scan_out`` unknown after
reset, because each chain ends on a flop without reset. The stitcher now
drives each ``scan_out`` through an AND with ``scan_mode``, so the outputs
are low in functional mode, as the RTL drives them. The layout of commit
7dc12a0 carries that change. The own checks ran on it, and the sign-off was
not run again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit 2f62715
     - Commit 7dc12a0
   * - Utilization (cells, taps, macros)
     - 61.1%
     - 61.5%
   * - SLVT share of logic cells
     - not run
     - 13.1% of 87,017
   * - WNS at SS, router's extraction (ps)
     - +10.7
     - +11.5
   * - Worst hold, router's extraction (ps)
     - +3.6
     - +0.5
   * - Router violations, antenna violations
     - 0, 0
     - 0, 0
   * - Insertion at SS, clk_pll / clk_half / clk_s / aclk (ps)
     - not run
     - 361.9 / 380.0 / 285.5 / 141.5
   * - Insertion at FF (ps)
     - not run
     - 247.7 / 249.3 / 184.8 / 91.9
   * - Worst skew at SS, within clk_pll / clk_half (ps)
     - not run
     - +129.8 / +129.5
   * - Worst skew at SS between domains (ps)
     - not run
     - -80.3 (clk_pll to clk_s)
   * - ``scan_out`` known after reset
     - no
     - yes
   * - Scan shift, 8 chains (1680 x 6, 1677, 90 flops)
     - pass
     - pass
   * - Equivalence, final netlist against the RTL
     - pass
     - pass

Insertion delays are nominal (derates off) and measured from the clock port
to every register and macro clock pin, one corner per session. The worst
within-domain skews are to the clock pins of the pending macros, which hang on
the nearest register's leaf net. Flops that the tap bus and the output stage
share across clk_pll, clk_half and clk_s miss the 60 ps limit by up to 20 ps.

Not checked here: the sign-off items after ``equiv`` were still running when
this was written (drc, rtl, gatesim, ir), and the sign-off has not seen the
gated scan outputs. The clock check at SS stopped with STA-2204 while it
listed the clk_s paths, so skew within clk_s and aclk was not measured at SS,
and the check counts as failed. At FF the skew within clk_pll is +89.0 ps, and
the crossings between domains stay within 54 ps.

.. image:: h12_signoff.png

The picture (scripts/picture.tcl) shades the cell density of the final layout
of commit 7dc12a0.
