Sign-off misses at H = 12
=========================

The first whole sign-off at H = 12 (commit 2f62715, in the record "H = 12 to
GDS and sign-off") failed on unbuffered ports, one setup path in functional
mode and hold from the inputs in shift mode. The own clock check also failed on skew at SS. The
layout in build/imc was rebuilt from a clean folder on commit abba9b1 with
``make gds``, and the whole sign-off ran on it with ``signoff run
signoff/imc.toml --out build/signoff/imc -j 8``.

Causes and fixes
----------------

Ports. The flow placed no buffer at the ports, so 94 of them met logic
directly. A ``buffer_ports`` step now follows the scan stitch in placement
and put a BUFx4 on 138 inputs and 82 outputs (commit 1ce8566).

Chain 7. The eighth chain links the 90 aclk flops, but the functional SDC
budgeted every ``scan_in`` and ``scan_out`` on clk_pll. The path from
``scan_in[7]`` into the SI pin of ``u_axi.u_sync_core_ready`` therefore ran
as a clk_pll to aclk crossing and missed by 165 ps. The chain 7 ports now take
the same budget on aclk (commit 32cbe7e).

Shift hold. The 49 misses at FF were of two kinds. The resets went straight
into the first stage of their synchronizers, and the AXI address inputs
reached the D pins of ``u_axi.transfer_addr``. The timer checks a D pin
against scan_clk even while ``scan_en`` is 1, and sign-off keeps the hold
check of every clocked port. The resets are held high during shift, so the
shift SDC now bounds them like the functional one, with no hold check. The
flow SDC also times the functional inputs on scan_clk, so that the router's
hold repair covers them (commit 9467010).

Macro clocks. The flow takes the macro clock pins off their nets before the
tree is built, and then hung each one on the leaf net of its nearest
register. All four pending macros landed on one leaf of the clk_half tree,
whose load and wire clocked them up to 384 ps at SS, against about 250 ps for
the registers. Each macro
clock pin now has a BUFx8 of its own at the pin, fed from the net above that
leaf (commit abba9b1). This also cut the hold buffers after the clock tree
from 3,120 to 2,595.

Clock check. The check stopped with STA-2204 on the clk_s paths, where the
timer returns several cells for one start pin. It now takes the register name
from the pin name (commit 5caefca), and measures skew within clk_s and aclk at
SS.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - Commit abba9b1
   * - Ports with no buffer (sign-off electrical)
     - 94
     - 0
   * - Setup, func, SS (sign-off, ps)
     - -165.4
     - +12.8
   * - Hold, shift, FF (sign-off, ps)
     - -41.0 (49 endpoints)
     - +5.9
   * - WNS at SS, router's extraction (ps)
     - +11.5
     - +7.9
   * - Worst hold, router's extraction (ps)
     - +0.5
     - +5.0
   * - Utilization (cells, taps, macros)
     - 61.5%
     - 60.7%
   * - SLVT share of logic cells
     - 13.1%
     - 13.5% of 84,537
   * - Insertion at SS, clk_pll / clk_half / clk_s / aclk (ps)
     - 361.9 / 380.0 / 285.5 / 141.5
     - 267.8 / 291.6 / 270.5 / 143.4
   * - Worst skew at SS, within clk_pll / clk_half / clk_s / aclk (ps)
     - +129.8 / +129.5 / not measured / not measured
     - +42.7 / -38.1 / +23.6 / +1.0
   * - Worst skew at SS between domains (ps)
     - -80.3 (clk_pll to clk_s)
     - +15.6 (clk_s to clk_half)
   * - Worst skew at FF, within clk_pll (ps)
     - +89.0
     - +31.8
   * - Router violations, antenna violations
     - 0, 0
     - 0, 0

In the Before column the sign-off figures are from the layout of commit
2f62715 and the rest from that of commit 7dc12a0. The clock figures come from ``make check-clocks`` run on a layout built in a
side folder from the same commit, whose DEF is identical to the one in
build/imc. The reset simulation, the scan shift (8 chains, 1,936 cycles, no
mismatch), the equivalence check and the utilization check passed on
build/imc. The clock check refused its late-clock case after the change to
its script, and the utilization check refused its SLVT case. The failing
cases of the reset and scan simulations were not run again on this layout,
and the hand-off views were not made.

Sign-off
--------

The whole sign-off ran twice on the same layout. The first run failed on
crossings, ir and record. The crossing entry for the resets in shift mode
matched nothing, because the sign-off searches only the functional mode, and
that entry was then dropped from the configuration (commit 9662a51). The
second run, with ``--record``, read the configuration of that commit and
wrote its figures to runs/signoff.csv. Its key lines::

   PASS  crossings    6 of 6 items passed, 263 s
   PASS  electrical   13 of 13 items passed, 294 s
   PASS  slack        36 of 36 items passed, 296 s
   PASS  clocks       19 of 19 items passed, 747 s
   PASS  constrained  19 of 19 items passed, 747 s
   PASS  exceptions   3 of 3 items passed, 747 s
   FAIL  ir           0 of 2 items passed, 1021 s
         fail drop/VDD: 5.7104 % (at most 3), 40 mV at g_lane[0].u_lane.u_copy.u_macro (60.334, 118.992)
         fail drop/VSS: 5.27 % (at most 3), 36.9 mV at g_lane[3].u_lane.u_copy.u_macro (96.622, 118.224)
         note: static, with ideal supplies: VDD over its 6 pin shapes on M8; VSS over its 7 pin shapes on M8
   SIGNOFF FAIL imc (not signed off): 27 passed; failed: ir

The worst slacks were +12.8 ps for setup (func, SS) and +5.9 ps for hold
(FF, both modes). The first run's report gave a clock skew of 22.7 ps and a
port skew of 8.6 ps.

The supply drop is the one remaining miss. It had not been measured before,
because the earlier sign-off was stopped ahead of its ir item. The worst
points lie on the top row of the copy macros (y near 119 um), and the drop
analysis feeds the grid only at its M8 pin shapes. It was not worked on here.

.. image:: signoff_closure.png

The picture (scripts/picture.tcl) shades the cell density of the final layout
of commit abba9b1.
