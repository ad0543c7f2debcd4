16-lane derivative, closure
===========================

.. image:: h16_closure.png
   :width: 500
   :alt: Routed imc_h16 after closure, four stacked weight columns, history macros west, pending macros east

The derivative ``imc_h16`` was closed in its locked outline (die 226.91 by
152.82 um, 34,676 um2, core 4,122 sites by 550 rows). The layout was built by
``make h16-gds`` (8 threads) from the flow of commit 5d917d4, and the whole
``signoff run signoff/imc_h16.toml --record`` on it gave SIGNOFF PASS::

   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  placement    4 of 4 items passed, 42 s
   PASS  lvs          7 of 7 items passed, 227 s
   PASS  slack        36 of 36 items passed, 834 s
   PASS  equiv        6 of 6 items passed, 1055 s
   PASS  bench        17 of 17 items passed, 1325 s
   PASS  clocks       19 of 19 items passed, 1804 s
   PASS  ir           2 of 2 items passed, 2382 s
   PASS  routing      5 of 5 items passed, 2448 s
   PASS  drc          3 of 3 items passed, 2869 s
   PASS  mutants      2 of 2 items passed, 3064 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS imc_h16: 29 passed; not applicable: frozen, antenna, levels, faults, record

The run took 51 minutes of wall time with 4 jobs. Its own processes held at
most 21.1 GB together (sampled every 10 s). It was not alone on the machine:
the fixed clock check ran beside it on the first-pass layout, one timer
session at a time, and the machine's memory in use peaked at 30.9 GB, of which
up to 18.9 GB was not the sign-off's.

Every own check passed on the same layout (below). signoff/pending has no row
for the derivative.

Misses of the first pass, cause and fix
---------------------------------------

**Setup at a scan input.** The first pass missed setup by 4.7 ps at func SS,
from scan_in[0] to the scan input of a band 2 history register. The flow
constraints timed the scan ports against scan_clk alone, so no flow stage saw
their functional budget of half a clk_pll period. The derivative's flow
constraints now carry the func budgets beside the scan_clk ones (commit
f624b0b). The worst func setup path at SS is now inside lane 7. At TT and FF
the worst func setup paths start at scan inputs (scan_in[5] and scan_in[0])
and have 122 and 167 ps.

**Macro clock pins.** The first pass's clock figures were partly false: the
clock check kept one arrival per cell, so a write clock pin was never measured
(run record clock_check_pins). Measured by pin, the first-pass layout had all
20 clk_pll macro pins at 386 to 397 ps (limit 380), the latest lane 9's copy
read pin, and the four pending macros' read pins (clk_half) 65.6 to 89.6 ps
after the registers that capture their data. Each macro pin hung below a leaf
of its clock, a stage after its registers, and the pending macros' read pins
were fed 100 um and more from the nearest leaf of u_gate_half_east, whose
1,662 loads spread over the whole core. Each macro pin now has a branch of its
own from the nearest trunk quadrant driver (clk_pll) or its own gate's output
(clk_half, clk_s), repeated every 80 um and ended at the pin, with delay cells
at its head that bring it within 8 ps of its partners' mean in the flow's
estimate (commit 5d917d4, specification, section Macro clock branches). The
flow added 68 delay cells for the 59 pins. Moving the pending macros to their
writers was weighed and not taken, since it would put them far from their
readers and take the east pins' region.

**Lag to the neighbors' clk_s edge.** The first-pass figure of 389.6 ps was
sign-off's mean over all 1,216 clk_s registers (clock_arrival_clk_s_func_SS),
not over the port registers, whose mean in the same sign-off timing was
390.6 ps (from the sink latencies of its timing report). The own clock check
reads the clk_s tree 8 to 11 ps later than sign-off, and the derivative's
ceiling of 399 ps is judged by the own check. The 123 clk_s registers on port
paths now have sibling leaf buffers of their own, weakened until their mean
reaches 401 ps in the flow's estimate, and the flow aims all clk_s registers
3 ps lower than before. In sign-off the port registers' mean is 394.8 ps, so
their lag to the neighbors' 450 ps edge is 55.2 ps, while the own check's mean
of all clk_s registers is 395.4 ps, under its 399 ps ceiling.

**Pin order.** The pin placer chose its own order along each edge. The
floorplan now reads the released abstract and places the pins by script in the
released order, stretched over the derivative's regions and kept on their
layers' tracks (commit b150b7f). ``make h16-check-pin-order`` passes on all
four edges, and its failing case refuses two swapped pins.

**aclk mean.** With the pins in the released order, the aclk registers' mean
came 3 ps under the flow's estimate and failed the 360 ps least mean on two
trial layouts (357.3 and 357.1 ps). The flow's aim for aclk was raised to
376 ps, and the mean is now 368.2 ps.

**Mutant 96.** No port-visible sequence exists, so the survivor stays listed.
The cycle-by-cycle argument is in the design review, D6.

Trial layouts
-------------

The fixes were tried on three layouts built beside the project's build, all
with the pins in the released order. Figures are from the own clock check
before it was keyed by pin, at SS:

.. list-table::
   :header-rows: 1

   * - Trial
     - Settings
     - Result
   * - 1
     - macro branches, port registers 4 ps over the all-register mean, ceilings as in the first pass
     - clk_s mean 401.9 ps (over the 399 ps ceiling), aclk 357.3 ps (under 360), clk_pll to clk_s pair 60.4 ps; every macro pin within 28 ps of its partners, latest clk_pll pin 370.5 ps
   * - 2
     - clk_s aimed at 396 ps, port registers at 401 ps, aclk at 370 ps
     - aclk 357.1 ps (its next root step would pass 370), every other rule passed
   * - 3
     - aclk aimed at 376 ps
     - every rule passed; this is the closed layout, rebuilt byte-equal by the project's make

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass
     - Closed
   * - Setup, worst of both modes (sign-off)
     - -4.7 ps (scan_in[0], func SS)
     - +10.5 ps (g_lane[7].u_lane.act[2] to term[21], func SS)
   * - Hold, worst (sign-off)
     - +2.7 ps (shift FF)
     - +6.2 ps (func and shift FF)
   * - clk_pll insertion at SS, latest pin
     - 397.3 ps (lane 9 copy read pin)
     - 367.8 ps (a lane 6 register)
   * - Worst macro pin against its partners, SS / FF
     - 89.6 / 65.8 ps (pending macro 3 read pin)
     - 26.6 / 19.8 ps (lane 8 copy write pin)
   * - Worst pair between clk_pll, clk_half, clk_s, SS / FF
     - 51.7 / 34.0 ps
     - 58.2 / 35.9 ps (a lane 13 register to an observation port register)
   * - Means at SS, clk_pll / aclk / clk_s (own check)
     - 356.0 / 360.4 / 397.8 ps
     - 356.2 / 368.2 / 395.4 ps
   * - clk_s port registers' mean at SS (sign-off)
     - 390.6 ps
     - 394.8 ps
   * - Mean of all clk_s registers at SS (sign-off)
     - 389.6 ps
     - 384.5 ps
   * - Routed utilization, SLVT share (own check)
     - 62.3%, 21.5%
     - 62.3%, 19.6%
   * - Placed instances
     - 112,081
     - 111,025
   * - Static drop, VDD / VSS (sign-off)
     - 2.03% / 1.97%
     - 2.24% / 2.74%
   * - Power on the workload
     - 198.0 mW
     - 199.1 mW
   * - Global route
     - 3,647 tracks short at first, four extra rounds, tightest area 124%
     - 3,593 tracks short at first, two extra rounds, tightest area 119%

The first-pass clock figures are those of the fixed check on the first-pass
layout (run record clock_check_pins), apart from the means. The first-pass port
register mean comes from sign-off's clock timing of a rebuild of the
first-pass flow, whose mean of all clk_s registers (389.55 ps) equals the
first pass's. The worst
pair between domains rose by 6.5 ps, because the raised port registers are
those that meet clk_pll and clk_half data, and it keeps 1.8 ps of the 60 ps
limit. The drop on VSS rose to 2.74%, at the north-east trunk quadrant driver,
where the head buffers of the clk_pll macro branches sit beside it.

Routing
-------

The global router's first pattern routes were 3,593 tracks short on 2,268 gcell
edges. Its first rip-up round left 3 edges short and its extra rounds removed
them in two rounds, so the global route ended with no overflow, and detailed
routing with no violation. A separate global route of the same tree stage,
with a report after each round, put the edges still short after the first
round at the west faces of the column 0 and column 2 weight stacks (63.8,
59.9 um and 145.9, 77.0 um) and beside column 1's stack (110.6, 104.3 um).
The tightest areas of the three trial routes and of the closed layout (119 to
121%) lie over a stacked weight macro, at (65.0, 70.7), (108.3, 96.9) and
(189.2, 33.1) um. The hot spots have two causes:

- The weight macros' pins all face west, so each stack's eight macros bring
  about 1,000 signal pins to one 112 um edge.
- Over a stacked macro only the layers above its obstruction are free, while
  the tap bus and the output chain cross each column from west to east.

The dense patch at the north edge in the picture is the register port. Its
104 pins stand in the released order over a 100 um span, each with its port
buffer, and the AXI slave's port registers sit against them. No overflow lies
there. The global route ends with no overflow as it is, so no change was
made for routing.

Own checks
----------

On the closed layout, with the fixed clock check:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Failing case on the derivative's inputs
   * - ``make h16-check-clocks``
     - pass at SS and FF: every insertion, mean and pair, and all 59 macro pins (worst 26.6 ps at SS)
     - refused (late clk_pll source, early aclk source, late copy write clock)
   * - ``make h16-check-utilization``
     - pass, 62.3% (20,577 of 33,054 um2), SLVT 19.6% of 111,025 cells
     - refused (every cell SLVT, 82.0%)
   * - ``make h16-check-floorplan``
     - pass, every rule, 14,405 flops on eight chains
     - refused
   * - ``make h16-check-route``
     - pass, 0 router violations
     - refused (rows listed under imc)
   * - ``make h16-sim-reset``
     - pass, 2,000 samples with no unknown control output
     - refused (rst_n cut, 2,000 unknown samples)
   * - ``make h16-sim-scan``
     - pass, all eight chains shifted
     - refused (one scan enable tied low, 256 mismatches)
   * - ``make h16-check-pin-order``
     - pass on all four edges
     - refused (clk_pll and rst_n swapped)

Not met, and open
-----------------

- The functional constraints place the neighbors' clk_s edge at sign-off's
  mean of all clk_s registers times 450/392. That mean is 384.5 ps, under the
  least mean of 392 ps that the constraints assume, so they place the edge at
  441.4 ps, 8.6 ps before the neighbors' 450 ps. The first pass placed it
  2.8 ps early (mean 389.6 ps). The least mean is judged by the own check
  (395.4 ps), which reads the clk_s tree about 11 ps later than sign-off. The
  constraints are therefore up to 8.6 ps kinder than the neighbors at the
  transmit and observation inputs and at the cancellation outputs' hold. The
  fix is to judge the least mean on sign-off's figure, which needs the
  derivative's constraints and a new layout. It is listed in signoff/pending.
  The kindness hides no miss. Timed by the own timer on sign-off's SS
  parasitics (mean 384.5 ps there too), the transmit and observation inputs
  keep 806 and 982 ps of setup and the cancellation outputs 140 ps of hold.
  With the least mean set to 384 ps, which puts the edge at 450.6 ps, they
  keep 797, 973 and 131 ps.
  Closed since on the same layout: the functional constraints now take a
  least mean of 383 ps in their own reading, and the constraint timing holds
  the edge at or after 450 ps (design review C6, run record release_1_2).
- The whole sign-off did not run alone, as said above.
- The worst pair between domains keeps 1.8 ps of its limit at SS.
- The fixed clock check searches the four worst paths of each endpoint for
  register pairs, as before.
