Neighbor edges
==============

A second review of the plan found that the port budgets counted from this
block's own mean clock arrival, about 260 ps for the clk_pll family and 145 ps
for aclk at SS, while the neighbors clock their port registers at 380 ps
(clk_pll, aclk) and 450 ps (clk_s). A cancellation output that changes 80 ps
after its edge then leaves the block before the receive decimator captures
that edge, and an AXI input arrives 230 ps later than sign-off allowed. The
same review asked for an output that stays silent after power-up and for a
tap fetch that cannot train one frame with another frame's taps, which
changed the RTL (commits c60323c and 5650fb4).

Fix
---

The clock tree stage (flow/clock_insertion.tcl) now grows a delay chain after
each root mux, coarse RVT buffers first and then SLVT ones, until the mean
register arrival at SS is as close to its ceiling as the steps allow, and puts
one SLVT buffer at each clk_s gate. The functional and flow constraints add
the lag to the neighbor's edge to every input's maximum delay and take it
from every output's minimum delay (specification, section Timing budgets). The
clock check holds the least mean at SS that the constraints assume.

From the clock tree stage of the layout of commit 34900f3::

   clock insertion: clk_pll mean 253.8 ps to 329.7 ps at the slow corner, ceiling 340 ps, stages BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_R
   clock insertion: aclk mean 148.0 ps to 353.9 ps at the slow corner, ceiling 365 ps, stages BUFx2_ASAP7_75t_R (8 of them) BUFx4f_ASAP7_75t_SL
   clock insertion: clk_s mean 326.7 ps to 344.7 ps at the slow corner, one buffer at each of 2 gates

A first try with a clk_pll ceiling of 325 ps gave a mean of 317.9 ps and a
latest pin at 334.2 ps. The latest pins sat only 16 ps after the mean, against
45 ps on the layout of commit 10d728b, so the ceiling went up to 340 ps.

Sign-off
--------

The whole sign-off ran once on the layout of commit 34900f3, with ``signoff
run signoff/imc.toml --out build/signoff/imc --record -j 8``::

   PASS  slack        36 of 36 items passed, 230 s
   PASS  clocks       19 of 19 items passed, 691 s
   PASS  bench        17 of 17 items passed, 757 s
   PASS  gatesim      24 of 24 items passed, 946 s
   PASS  mutants      2 of 2 items passed, 1079 s
   PASS  ir           2 of 2 items passed, 1116 s
   SIGNOFF PASS imc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The constraints as sign-off read them at SS::

   set_input_delay 1328.880005 -clock [get_clocks {clk_s}] -max ... [get_ports {tx_valid}]
   set_output_delay -108.879997 -clock [get_clocks {clk_s}] -min ... [get_ports {cancel_i[0]}]
   set_input_delay 291.363068 -clock [get_clocks {clk_pll}] -max ... [get_ports {align_strobe}]
   set_output_delay -30.032396 -clock [get_clocks {aclk}] -min ... [get_ports {s_axi_arready}]

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit 10d728b
     - Commit 34900f3
   * - Mean arrival clk_pll / clk_s / aclk at SS, sign-off (ps)
     - about 260 / 260 / 145
     - 321.2 / 336.5 / 350.4
   * - Latest pin clk_pll / clk_half / clk_s / aclk at SS, clock check (ps)
     - 297.5 / 287.7 / 274.5 / 141.1
     - 346.5 / 361.0 / 359.1 / 359.4
   * - Lag to the neighbor's edge at SS: strobe / samples / AXI (ps)
     - not timed
     - 54.4 / 108.9 / 30.0
   * - Worst skew within a domain / between domains at SS (ps)
     - 48.0 / 22.2
     - 35.6 / 28.7
   * - Setup at SS, func (ps)
     - +11.4
     - +14.8
   * - Hold, worst corner (ps)
     - +4.1
     - +6.1
   * - Output hold, func, worst corner (ps)
     - not recorded
     - +40.4 (s_axi_rresp[0] at FF)
   * - Placed cells
     - 85,696
     - 85,547
   * - Utilization
     - 61.1%
     - 61.0%
   * - Static drop, worst rail
     - 2.04%
     - 2.04%
   * - Power on the workload (mW)
     - 159.9
     - 159.9
   * - Control mutants caught
     - 17 of 20
     - 17 of 20 (the same three survivors)

The mean arrivals of commit 10d728b are the flow's estimate at the clock tree
stage of that layout, since its sign-off did not record them. Every timing
figure rests on the SRAM macros' typical-only views with a 10% derate, so it is
an estimate.

Rebuild after review
--------------------

Commit 4ac2064 made the delay stages with the trunk's own buffer procedure and
simplified the tap assertion, and commit 71b46fb made the clock check leave the
macro clock pins out of its mean by their cell. The rebuilt layout differs from
that of commit 34900f3 only in the order of four nets' pins in the DEF. The
whole sign-off ran again on it (commit 71b46fb) and gave SIGNOFF PASS with the
same figures: setup +14.8 ps, hold +6.1 ps, 85,547 placed cells, 2.04% drop.
The clock check now averages 4,903 clk_pll registers (329.8 ps) and 1,216
clk_s registers (344.0 ps), against 4,915 and 1,219 pins before, and every own
check and failing case passed again.

What stays open
---------------

The clk_s port registers are clocked about 109 ps before the neighbors' clk_s
edge at SS, more than the 60 ps to which the trees are otherwise balanced.
clk_s could only come later with clk_pll, whose latest pin must stay under
380 ps, or alone, which would break the 60 ps skew between clk_s and clk_pll
at the flops that exchange data. The lag is timed at every clk_s port, so the
remaining difference costs port margin, not correctness.
