First route
===========

The full block went through every stage of the flow (synthesis, floorplan,
placement with scan, clock tree, global and detailed routing) in about four
minutes on 8 threads. The detailed router ended clean::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   slack: worst setup 14.5, total 0.0
   slack: worst hold 3.3, total 0.0

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Placed instances (without fillers)
     - 115,802 (109,394 logic, 6,369 taps and end caps, 39 macros)
   * - SLVT share of logic cells
     - 20.4%
   * - Utilization
     - 60%
   * - WNS, SS, extracted (ps)
     - +14.5 (clk_pll), +42.6 (clk_half), +219.1 (aclk)
   * - Worst hold, SS and FF, extracted (ps)
     - +3.3
   * - Global route overflow
     - 0 (empty congestion report)
   * - Detailed route violations
     - 0
   * - Wire length (um)
     - 682,414
   * - Latency at SS, early to late (ps)
     - clk_pll 236 to 344, clk_half 236 to 347, clk_s 237 to 321, aclk 129 to 152

Hold repair at this stage added 1,480 buffers for 21 endpoints that missed by
at most 1.9 ps, because the 5 ps hold margin pads every path under it.

The run was repeated on the committed RTL of commit 9876a9c (97,988 cells
from synthesis), with the same flow:

.. list-table::
   :header-rows: 1

   * - Figure
     - Working copy
     - Commit 9876a9c
   * - Placed instances (without fillers)
     - 115,802
     - 118,116
   * - SLVT share of logic cells
     - 20.4%
     - 13.1%
   * - Hold buffers, clock and routing stages
     - 6,383
     - 6,555
   * - WNS, SS, extracted (ps)
     - +14.5
     - +6.5 (clk_pll), +23.1 (clk_half), +194.7 (aclk)
   * - Worst hold (ps)
     - +3.3
     - +4.5
   * - Detailed route violations
     - 0
     - 0
   * - Utilization
     - 60%
     - 60%

On the placed DEF of the second run, the early sign-off passed lock, taps,
constrained and exceptions, and failed only the sdc items that need a
``[[timing.port]]`` entry for the scan ports in func, for every port in shift,
and for the driver and load of every port.

Not checked: the slack comes from the router's own extraction with the flow's
constraints, not from sign-off; the latencies mix early and late derates, so
their spread is no skew figure; no GDS was written, so DRC, LVS, grid and IR
drop were not run.

.. image:: first_route.png

The picture (``make picture``, scripts/picture.tcl) shades the routed cell
density of the run on commit 9876a9c.
