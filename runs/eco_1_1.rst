ECO 1.1
=======

Release 1.1 is release 1.0's layout with one functional ECO. A weight read of
lane 12 to 15 answered SLVERR with data read from past the end of the lane
array, X in the RTL and any value in the netlist, and word 13 to 15 of a valid
lane returned the lane's last master word (design review, R25). From 1.1 on a
refused weight read returns 0 (Gondalen-IMC interface document, section
Registers). The RTL change forces the read data to 0 when the access is a
refused weight access. The 32 read data registers (``reg_rdata``) are the only
registers that it touches, and the patched synthesis equals the 1.1 RTL.

The 1.0 RTL, scripts and database stay as they are, and ``make`` still builds
the 1.0 layout from them. eco/rtl.patch, eco/model.patch and eco/bench.patch
are applied to a copy under build/imc_1_1/src (``make eco-src``), and the
layout stages of eco/ start from ``build/imc/6_final``. The figures below come
from the run of commit 9d97777 with 8 threads, and the sign-off with
``--record`` on the same layout.

Netlist change
--------------

The place stage (``make eco-place``) locks all 90,641 start cells and adds 39
cells, all RVT:

.. list-table::
   :header-rows: 1

   * - Cells
     - Masters
     - Where
     - Function
   * - eco_word_decode, eco_lane_decode, eco_read_decode
     - AO211x2, OR2x2, AO21x2
     - beside the address registers, at (102.5, 99.6) to (102.8, 100.2) um
     - read allowed, from the inverted outputs of reg_addr[3..6, 9..11]
   * - eco_read_allowed_buffer_0 to 3
     - BUFx4
     - at the centre of each group of gates
     - drive 8, 12, 2 and 10 gates
   * - eco_read_gate_0 to 31
     - AND2x2
     - next to their registers, at most 1.2 um away, in two clusters at (92 to 98, 127 to 130) um and (131 to 142, 83 to 127) um
     - read data AND read allowed, into the D pin

The registers keep their SI, SE, CLK and QN connections. 53 fillers under the
new cells were removed, every other filler stays under its 1.0 name, and 79
``ECO_FILLER_*`` cells fill the gaps.

The route stage holds every other routed net (93,623) as special wiring in a
scratch layout and routes the 78 changed nets alone: the 32 old data nets,
the 32 gated ones, the 7 address nets that gained a load and the 7 of the
decode and buffers. They take double spacing on M4 to M7 there, since the
held clock wires lose their own rule's spacing as special wires. Their wiring
is spliced into the placed layout. The final stage checks the result::

   eco: router violations 0, changed nets left open 0
   eco: wiring faults 0, router violations 0, antenna violations 0
   eco: changed nets 78 (39 new), of which 78 differ from the start, 0 unrouted
   eco: held nets 94163 of 94163 with the start's exact wiring, 0 faults
   eco: pass, start cells, pins, supply grid and held nets are those of build/imc/6_final.def

Place, route, final stage and GDS took 1 minute together. ``make
eco-frozen-case`` shows the script refusing a resized start cell, a start cell
moved by one site and a clock wire changed::

   eco: FAIL, start cell u_axi.reg_addr\[3\]$_DFFE_PP_ changed master from SDFHx1_ASAP7_75t_R to SDFHx2_ASAP7_75t_R
   eco: FAIL, start cell u_axi.reg_addr\[3\]$_DFFE_PP_ moved from PLACED ( 102708 98010 ) FS to PLACED ( 102762 98010 ) FS
   eco: FAIL, net _013314_ differs from the start but is not a changed net

.. image:: eco_1_1.png
   :width: 600

The added cells and nets are highlighted over the cell density.

Sign-off
--------

``signoff run signoff/imc_1_1.toml --record`` gave SIGNOFF PASS (30 checks,
antenna, levels, faults and record not applicable)::

   PASS  frozen       5 of 5 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        5 of 5 items passed
   SIGNOFF PASS imc_1_1: 30 passed; not applicable: antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
     - Target
   * - frozen pins, pin order, outline, clock tree, placement
     -
     - 0 changes each
     - 0
   * - cells added, removed, resized, moved
     -
     - 39, 0, 0, 0
     - at most 64 added, none moved
   * - nets rerouted
     -
     - 78
     -
   * - setup (func SS), hold (shift FF)
     - +30.7, +4.9 ps
     - +30.7, +4.8 ps
     - not negative
   * - placed cells, utilization
     - 85,645, 62.1%
     - 85,684, 62.2%
     -
   * - power on the workload, IR drop
     - 161.0 mW, 1.97%
     - 161.0 mW, 1.97%
     - 3% drop
   * - coverage (lines, branches)
     - 100%, 98.8%
     - 100%, 98.8%
     - 90%
   * - mutants (all, control)
     - 100%, 85%
     - 100%, 85%
     - 85%, 70%

The control survivors are the three of 1.0 (90, 92 and 101), none in a line
that the patch changed. Hold at the shift FF corner is 4.846 ps against 1.0's
4.9, which the router's timer reads as unchanged (4.2 ps with the flow
constraints before and after).

Touched paths
-------------

``make eco-timing`` times the 1.0 and 1.1 layouts with each mode's
constraints, on the router's own extraction (ps):

.. list-table::
   :header-rows: 1

   * - func, check, corner
     - worst, 1.0 to 1.1
     - into the gated registers
     - from the address registers
   * - setup SS
     - 27.6 to 27.6
     - 288.1 to 238.2
     - 193.9 to 193.7
   * - setup FF
     - 168.4 to 168.3
     - 814.8 to 799.9
     - 508.0 to 507.9
   * - hold SS
     - 18.5 to 18.5
     - 108.6 to 133.3
     - 44.9 to 44.9
   * - hold FF
     - 8.1 to 8.1
     - 55.5 to 66.1
     - 17.2 to 17.2

In the shift mode the worst figures are unchanged too (hold 5.6 ps at FF).

Clocks
------

The own clock check (``make eco-own-checks``) gives the same insertion at
both corners as on 1.0, and the same worst pair between domains, 55.2 ps
(clk_half to clk_s at SS). Three pairs moved by 0.1 ps: the worst clk_half
pair at SS from 25.0 to 25.1 ps, and at FF clk_pll to clk_half from -15.9 to
-16.0 ps and clk_half to clk_pll from 17.2 to 17.3 ps. No clock wire changed,
so the rise comes from the coupling of the new wires, and is 0.1 ps above
1.0's figures on those three pairs.

.. list-table::
   :header-rows: 1

   * - Figure (SS)
     - 1.0
     - 1.1
     - Limit
   * - latest clk_pll pin
     - 372.8 ps
     - 372.8 ps
     - 380 ps
   * - clk_s mean
     - 401.4 ps
     - 401.4 ps
     - 398 ps least
   * - worst pair within a domain
     - 25.0 ps (clk_half)
     - 25.1 ps (clk_half)
     - 60 ps
   * - worst pair between domains
     - 55.2 ps
     - 55.2 ps
     - 60 ps

Other checks
------------

Also in ``make eco-own-checks``: the utilization and SLVT check (62.2%, 21.7%
SLVT), the four-state reset simulation (no unknown control output in 2,000
cycles) and the scan shift through all eight chains on the ECO netlist,
equivalence of the ECO netlist with the 1.1 RTL, the views and the model
check. Through the 1.1 models no port is kinder than in the block by more than
0.45 ps (s_axi_wdata setup), and outputs and sample ports are 11 to 51 ps
tighter. Each check's failing case was refused.

The 1.1 abstract has the outline, pins and pin shapes of 1.0 (``make
eco-lef``, which refuses a copy with one pin shape moved). Its obstructions
changed where the new cells and wires lie:

.. list-table::
   :header-rows: 1

   * - Layers
     - Shapes removed, added
   * - LVTN, LVTP, RVTN, RVTP, SLVTN, SLVTP (implants under the new cells)
     - 6 and 8, 7 and 8, 3 and 8, 3 and 8, 3 and 5, 3 and 5
   * - M2, M3
     - 0 and 1, 72 and 68
   * - M4, M5, M6, M7
     - 88 and 86, 159 and 127, 12 and 16, 31 and 37

The obstructions are merged rectangles, so a new wire replaces the shapes
around it.

The 1.1 bench's axi run fails on the 1.0 RTL in both simulators (``make
eco-axi-1_0``) and passes on the 1.1 RTL::

   BENCH FAIL axi: operation 35 (slot 0): refused read of e10 gave 61dc3e1c with response 2, expected 0 with SLVERR (time 750863)
   BENCH FAIL axi: operation 31 (slot 0): refused read of 9e8 gave XxxxXxxx with response 2, expected 0 with SLVERR (time 674927)
   bench: 20 refused weight reads and 13 refused weight writes checked

The patched model's tests fail on the 1.0 model: a refused read whose window
meets an update stops the case generation with ``IndexError`` (lane 12 and 15)
or ``ValueError`` (word 13 and 15), and a refused access during a pass is
answered only after the pass.

Not run or open
---------------

The decode's address bits are written into the layout script from the RTL, so
the script serves this patch alone. The register list (eco/registers.txt) was
taken from the RTL, where ``read_data`` feeds only ``reg_rdata``; an
equivalence run of the 1.0 netlist against the 1.1 RTL first differs at
``s_axi_rdata[0]``, but its list of differing points is too broad to derive
the list from. The three clock pairs above are 0.1 ps over 1.0's figures.
