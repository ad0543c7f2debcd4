Clock check by pin
==================

The own clock check (scripts/check_clocks.tcl) kept one arrival per cell. The
timer lists only the read clock of a two-clock macro as a register clock pin,
so the write clock pins (``wclk``) of the copy and pending macros were never
measured. A path into a macro's write side was then judged with the arrival
of its read pin (``rclk``), which is on another clock. A macro pin was also
held only to its clock's insertion limit, not to the registers that it
exchanges data with.

Fix
---

The check now keys every arrival by the full pin name. The clock pins of each
macro master are listed in the script (``clk``, or ``wclk`` and ``rclk``), and
each pin is measured in the one clock that reaches it, so a pin reached by no
clock or by several fails as a register does. Each clock's insertion includes
its macro pins and names its latest pin. The means stay over registers only.

Each macro clock pin is compared with two sets of registers, at the corner
that is loaded, against the specification's 60 ps:

- the writers, which are the start registers in the fan-in of the data,
  address and enable pins that the pin times. The fan-in is traced through
  enabled arcs only, so the scan paths that the mode turns off are left out.
- the readers, which are the capture registers of every path from the pin.

A register on a clock unrelated to the pin (aclk against the core clocks) is
left out, because it meets the macro through synchronizers. The
register-to-register pairs are searched as before, within and between
clk_pll, clk_half and clk_s and within aclk, and now leave paths to or from a
macro to the macro check. Each macro pin gets its own rule line, and each
clock a line with its worst macro pin pair::

   clocks: SS pass macro skew g_lane[11].u_lane.u_copy.u_macro/wclk: +26.6 ps worst over 99 writers and 0 readers, limit 60 ps, pin on clk_half at 376.7 ps (u_training.u_control.cmd_restore$_DFF_P_/CLK to g_lane[11].u_lane.u_copy.u_macro/wclk)
   clocks: SS worst macro pin pair on clk_half: +26.6 ps (u_training.u_control.cmd_restore$_DFF_P_/CLK to g_lane[11].u_lane.u_copy.u_macro/wclk)

The insertion and mean lines keep the form that scripts/integration_tables.py
reads, so that script is unchanged.

Failing case
------------

``tests/cases/check_clocks/late_write_clock.sdc`` sets 80 ps on the wire into
the write clock pin of lane 0's copy macro. With propagated clocks the timer
ignores a network latency on that pin and refuses a source latency there,
while it keeps a net delay set in the constraints over the extracted one (the
pin moved from 364.8 to 443.0 ps on release 1.1). The case runs beside the two source-latency cases in
``make check-clocks-case``.

.. list-table::
   :header-rows: 1

   * - Layout, SS
     - Previous check
     - Fixed check
   * - Release 1.1
     - pass, every line equal to the run without the case (the pin is not measured)
     - refused on ``macro skew g_lane[0].u_lane.u_copy.u_macro/wclk``, +92.9 ps from ``u_training.u_control.cmd_restore``, while clk_half insertion passes at 443.0 ps
   * - Derivative
     - fails on its own misses as without the case, every line equal (the pin is not measured)
     - refused on the same rule, +109.5 ps from ``g_lane[0].u_lane.u_slice.write_q[32]``, pin at 462.1 ps

The case also ran at FF on both layouts. The previous check again printed
every line as without the case on release 1.1, and the fixed check refused
the pin by +97.0 ps (release 1.1) and +97.5 ps (derivative). Both older cases
still fail as they must on both layouts: the late clk_pll source on
``insertion clk_pll`` (572.8 ps on release 1.1, 597.3 ps on the derivative)
and the early aclk source on ``mean aclk`` (265.2 and 260.4 ps against 360).

Layouts
-------

- Release 1.1: the release 1.1 layout rebuilt by make gds and make eco-gds of
  commit 42fb90a. Its netlist, parasitics and GDS equal the release record
  (``make release-check RELEASE=1_1``).
- Derivative: the derivative layout of make h16-gds at commit 42fb90a (the
  first-pass flow).

The fixed check ran by ``make check-clocks`` on each layout, at SS and FF,
with the constraints and settings that ``make eco-own-checks`` and ``make
h16-check-clocks`` give it. The failing cases ran by ``make
check-clocks-case`` on release 1.1, and by the same case script with the
derivative's settings on the derivative. The previous check and the FF runs of
the new case ran by hand on the same files.

Release 1.1
-----------

Every rule passes at SS and FF. The 47 macro clock pins (31 before, one per
macro) are all within 30 ps of their writers and readers, and every insertion
is under its limit with the macro pins included.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - SS before
     - SS after
     - FF before
     - FF after
   * - clk_pll insertion, latest pin
     - 372.8
     - 372.8 (lane 1 ``act[0]``)
     - 226.0
     - 226.1 (pending macro 0 ``wclk``)
   * - clk_half insertion
     - 377.7
     - 377.7 (pending macro 3 ``rclk``)
     - 238.6
     - 238.6 (pending macro 3 ``rclk``)
   * - clk_s insertion
     - 406.7
     - 406.7 (history macro 2 ``clk``)
     - 249.7
     - 249.7 (history macro 0 ``clk``)
   * - aclk insertion
     - 365.7
     - 365.7
     - 207.9
     - 207.9
   * - Worst register pair within clk_pll / clk_half / clk_s / aclk
     - +24.5 / +25.1 / +9.0 / +0.9
     - +24.5 / +24.4 / +8.0 / +0.9
     - +22.4 / +29.5 / -6.7 / +0.7
     - +14.6 / +22.3 / +5.2 / +0.7
   * - Worst register pair between clk_pll, clk_half and clk_s
     - +55.2
     - +55.2
     - -40.8
     - -40.8
   * - Worst macro pin pair, pins on clk_pll / clk_half / clk_s
     - not measured
     - +17.5 / +26.6 / +9.4
     - not measured
     - -11.9 / +29.5 / -6.7

Before the fix, the within-domain figures mixed in macro ends by cell. At SS
+25.1 and +9.0 were the lane 11 master macro and history macro 2, and at FF
+22.4, +29.5 and -6.7 were pending macro 3 (twice) and history macro 0. After
the fix, the worst macro pairs are pending macro 0's ``wclk``
against lane 0 ``deriv[7]`` (clk_pll), lane 11's copy ``wclk`` against
``u_training.u_control.cmd_restore`` (clk_half) and history macro 2 against
``u_frontend.frame_closed`` (clk_s) at SS. At FF they are lane 3's copy
``rclk`` against ``weights_2[14]``, pending macro 3's ``rclk`` against
``u_training.u_control.pending_read_high`` and history macro 0 against
``fetched[19]``. Release 1.1 has no miss under the fixed check.

Derivative
----------

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - SS before
     - SS after
     - FF before
     - FF after
   * - clk_pll insertion, latest pin (limit 380)
     - 397.3, fail
     - 397.3, fail (lane 9 copy ``rclk``)
     - 244.8
     - 244.8 (lane 6 copy ``rclk``)
   * - clk_half insertion (limit 450)
     - 441.6
     - 441.6 (pending macro 3 ``rclk``)
     - 279.3
     - 279.3 (pending macro 3 ``rclk``)
   * - clk_s insertion
     - 432.2
     - 432.2 (history macro 1 ``clk``)
     - 267.1
     - 267.1 (history macro 1 ``clk``)
   * - aclk insertion
     - 361.2
     - 361.2
     - 204.3
     - 204.3
   * - Worst register pair within clk_pll / clk_half / clk_s / aclk
     - +87.9 fail / -88.7 fail / +35.6 / -1.2
     - +11.5 / -15.8 / +9.2 / -1.2
     - +64.3 fail / -65.8 fail / -24.7 / +1.0
     - +9.2 / -14.0 / -4.9 / +1.0
   * - Worst register pair between clk_pll, clk_half and clk_s
     - -51.7
     - -51.7
     - -34.0
     - -34.0
   * - Worst macro pin pair, pins on clk_pll / clk_half / clk_s
     - not measured
     - -43.6 / -89.6 fail / +35.9
     - not measured
     - -31.6 / -65.8 fail / -24.7

The fixed check fails the derivative on five rules at SS and one at FF::

   clocks: SS FAIL insertion clk_pll: 397.3 ps at most, 349.6 ps least, limit 380 ps, 6179 pins of which 20 on macros, latest g_lane[9].u_lane.u_copy.u_macro/rclk
   clocks: SS FAIL macro skew u_training.u_pending.g_macro[0].u_store.u_macro/rclk: -65.6 ps worst over 7 writers and 340 readers, limit 60 ps, pin on clk_half at 419.4 ps (... to g_lane[3].u_lane.u_slice.product_q[0][6]$_DFF_P_/CLK)
   clocks: SS FAIL macro skew u_training.u_pending.g_macro[1].u_store.u_macro/rclk: -67.4 ps ... pin on clk_half at 421.0 ps (... to g_lane[7].u_lane.u_slice.product_q[1][13]$_DFF_P_/CLK)
   clocks: SS FAIL macro skew u_training.u_pending.g_macro[2].u_store.u_macro/rclk: -79.0 ps ... pin on clk_half at 434.7 ps (... to g_lane[11].u_lane.u_slice.product_q[2][24]$_DFF_P_/CLK)
   clocks: SS FAIL macro skew u_training.u_pending.g_macro[3].u_store.u_macro/rclk: -89.6 ps ... pin on clk_half at 441.6 ps (... to g_lane[13].u_lane.u_slice.delta_q[2]$_DFFE_PP_/CLK)
   clocks: FF FAIL macro skew u_training.u_pending.g_macro[3].u_store.u_macro/rclk: -65.8 ps ... pin on clk_half at 279.3 ps (... to g_lane[13].u_lane.u_slice.product_q[1][21]$_DFF_P_/CLK)

Keyed by pin, the derivative's misses move. The previous check's within-domain
failures were all at pending macro 3 (+87.9 and -88.7 ps at SS, +64.3 and
-65.8 at FF), and its clk_s figures (+35.6 and -24.7 ps) were at history
macro 1. Its clk_pll failures paired clk_pll writers with that macro's
clk_half read pin and were not real. The four pending macros' clk_pll write
pins sit at 386.1 to 389.0 ps at SS, within 36.2 ps of their writers. The
real misses are on the clk_half read pins of all four pending macros, which
are clocked 65.6 to 89.6 ps after the lane slice registers that capture their
read data at SS. The clk_pll insertion miss is not at a pending macro
either. All 20 clk_pll macro pins (16 copy ``rclk``, 4
pending ``wclk``) lie between 386.1 and 397.3 ps at SS, above the 380 ps
limit, and each is within 43.6 ps of its partners, so only the limit fails
there.

Not checked
-----------

- Writers come from the fan-in of the macro's data pins, so a path that a
  timing exception removes would still count. No exception of the func
  constraints lies between registers of the core clocks.
- The register-to-register search still takes the four worst paths per
  endpoint, so a pair on no such path is not seen.
- Arrivals are the latest rising ones with the derates off. The macros have
  typical views only, so every figure is an estimate.
- A session of the check holds 10 to 14 GB during the register path search.
  Three sessions started side by side beside other jobs ran out of memory,
  so the recorded runs were made one at a time.
