ECO stage
=========

The flow has an ECO stage between routing and the final stage (``make eco``,
flow/eco.tcl). It loads the routed database, times it on the route stage's
extracted parasitics at both corners, and repairs the setup, hold, slew and
capacitance misses that are left, by sizing and buffering at their endpoints.
Only the new and resized cells are legalized, since every other placed cell is
locked for the placer. The nets whose pins changed or moved lose their wires
and are routed again incrementally, the rows are refilled, and the result is
saved as ``5_eco``, which the final stage loads. The stage then extracts the
new wires and fails on router violations, on unrouted nets and on any miss
that the round made. When nothing misses, it saves the database unchanged and
does not run the detailed router.

Every round below ran the stage directly on copies of ``5_route.odb`` and
``5_route.spef`` of the layout of commit 71b46fb, which passed sign-off, with
the flow constraints of commit ac28d70 and 4 threads. The flow was not rerun.

Signed-off layout
-----------------

Nothing misses on that layout, so the stage changed no cell or wire and its
own extraction read the same slack before and after::

   eco: before, setup at slow: worst +9.9 ps, total 0.0 ps, 0 endpoints miss
   eco: before, hold at fast: worst +7.0 ps, total 0.0 ps, 0 endpoints miss
   eco: nothing to repair
   eco: nets rerouted 0
   eco: after, setup at slow: worst +9.9 ps, total 0.0 ps, 0 endpoints miss
   eco: after, hold at fast: worst +7.0 ps, total 0.0 ps, 0 endpoints miss
   eco: pass, 0 cells changed, 0 nets rerouted

It took 30 s and 1.9 GB. Through ``make final`` on a copy, with the earlier
stages' stamps set by hand, the same round ran from the Makefile rule, and the
final stage loaded ``5_eco`` and gave 85,547 cells, 61.0% utilization and the
same slack.

Tightened clocks
----------------

To give the stage real endpoints to repair, the test constraints of
tests/cases/eco add 15 ps of setup uncertainty to clk_pll (35.345 ps) and 9 ps
of hold uncertainty to every clock (17 ps). On the signed-off layout that
leaves 37 clk_pll setup endpoints and 23 hold endpoints at the fast corner
short::

   eco: before, setup at slow: worst -5.1 ps, total -50.9 ps, 37 endpoints miss
   eco: before, hold at fast: worst -2.0 ps, total -17.2 ps, 23 endpoints miss

Setup repair, limited to upsizing, buffering and threshold swaps, found 58
endpoints under its 2 ps margin and resized 88 cells (24 larger, 64 to a
faster threshold, 32 of them full adders from LVT to SLVT). It also added 6
hold buffers. Hold repair through the router's hook then found 114
endpoints under the 2 ps hold margin, added 90 buffers and resized 31 cells.
The placer moved none of the 85,425 locked cells. Repair itself had moved two
unchanged cells, ``_109359_`` by one site and ``input4959`` by three, and their
nets were rerouted too. The incremental detailed route started from 35
violations and was clean after four iterations::

   eco: routing 628 nets in detail
   [INFO DRT-0199]   Number of violations = 35.
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.
   eco: cells added 96
   eco: cells resized 120
   eco: nets with new wires 461, router violations 0, antenna violations 0
   eco: after, setup at slow: worst +1.8 ps, total 0.0 ps, 0 endpoints miss
   eco: after, hold at fast: worst +2.0 ps, total 0.0 ps, 0 endpoints miss
   eco: pass, 218 cells changed, 628 nets rerouted

Two variants of the same round show what the hook and the last step are for.
Without the hook, the router's plain ``repair_timing -hold`` also padded
endpoints that met the margin. With the hook replaced by an empty file, the
stage's own step put one BUFx2 in front of each of 113 endpoints under the
margin and left one AXI endpoint, whose setup slack was under 60 ps, to the
report.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After, with the hook
     - After, without the hook
     - After, buffers at the endpoints
   * - Setup at slow, worst (ps)
     - -5.1
     - +1.8
     - +1.6
     - +1.8
   * - Setup at slow, total (ps)
     - -50.9
     - 0
     - 0
     - 0
   * - Hold at fast, worst (ps)
     - -2.0
     - +2.0
     - +0.8
     - +1.7
   * - Hold at fast, total (ps)
     - -17.2
     - 0
     - 0
     - 0
   * - Hold at slow, worst (ps)
     - +11.0
     - +13.9
     - +12.2
     - +13.9
   * - Cells added
     -
     - 96
     - 1,273
     - 119
   * - Cells resized
     -
     - 120
     - 498
     - 89
   * - Nets rerouted
     -
     - 628
     - 3,696
     - 612
   * - Router violations
     - 0
     - 0
     - 0
     - 0
   * - Run time, peak memory
     -
     - 36 s, 2.4 GB
     - 36 s, 2.4 GB
     - 34 s, 2.4 GB

On the round with the hook, the final stage's netlist was proved equal to the
RTL by the project's equivalence script (22 s), and the utilization check
passed with 61.0% and an SLVT share of 15.7% (13,417 of 85,643 cells, against
13,372 of 85,547 before). No clock-tree cell was resized, though 19 scan flops
were, which changes the load on their leaf nets. The clock check, on the
final stage of this round and of the unchanged round at SS and FF, passed on
both and moved no insertion or skew figure by more than 0.3 ps. The worst
clk_pll skew at SS, before and after the round::

   clocks: SS pass skew clk_pll: +34.9 ps worst over 28530 paths, limit 60 ps (g_lane[11].u_lane.act[4]$_DFFE_PP_ to u_training.u_pending.g_macro[3].u_store.u_macro)
   clocks: SS pass skew clk_pll: +35.2 ps worst over 28530 paths, limit 60 ps (g_lane[11].u_lane.act[4]$_DFFE_PP_ to u_training.u_pending.g_macro[3].u_store.u_macro)

Stale parasitics
----------------

The second part of the case gives the stage a parasitics file with its
resistance and capacitance units halved. The light wires hide the setup misses
and show 267 hold misses at the fast corner instead, so the stage padded hold
with 413 buffers. Its own extraction after the route then found the setup
misses, and the stage failed as it must::

   eco: before, setup at slow: worst +1.3 ps, total 0.0 ps, 0 endpoints miss
   eco: before, hold at fast: worst -22.6 ps, total -1269.5 ps, 267 endpoints miss
   eco: after, setup at slow: worst -19.7 ps, total -93.3 ps, 42 endpoints miss
   eco: after, hold at fast: worst -1.8 ps, total -3.4 ps, 4 endpoints miss
   Error: eco.tcl, 365 eco: FAIL, 42 new or worse setup slow misses; 4 new or worse hold fast misses

tests/cases/eco/run.sh runs both parts and passes only if the first repairs
every miss with a clean route and the second fails on new setup misses. It
took 80 s and 2.4 GB with 4 threads on the layout of commit 71b46fb.

Not checked
-----------

Sign-off was not run on any layout of these rounds. The test constraints are
not sign-off's, and the signed-off layout came through the stage unchanged.
On the layout of commit 71b46fb the stage's extraction reads setup 4.9 ps
below sign-off (+9.9 against +14.8 ps) and hold 0.9 ps above it (+7.0 against
+6.1 ps), which is why both repair margins are 2 ps. A round that ends with
+2.0 ps of hold by the stage's extraction may therefore have about 1 ps at
sign-off. No case gives the stage a route that ends with violations, so that reason to fail
has not been seen to fire, and antenna violations are reported but do not fail
the stage. The route check in CI still reads the route stage's log, and the
ECO stage's result reaches CI through the final stage, which the equivalence
step builds.
