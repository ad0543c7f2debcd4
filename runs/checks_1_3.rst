Utilization window and CI coverage of release 1.3
=================================================

Utilization
-----------

The own utilization check (scripts/check_utilization.tcl) passed 62% within
1.5 points, so any layout from 60.5 to 63.5% passed, although the
specification and the README give the routed window as 61.5 to 62.5%. From
commit 81c5756 it tests that window and prints the figure to two decimals.
Its failing case keeps the layout with every RVT cell made SLVT, refused on
the SLVT share, and adds the routed layout with the top 2% of its row
heights removed, which must be refused on utilization.

The check and its case ran once on each release's layout, as rebuilt by the
make signoff of commit dab38e7 (run record release_1_1_1), with the script
of commit 81c5756:

.. list-table::
   :header-rows: 1

   * - Release
     - Utilization (cell and macro area over core)
     - SLVT case
     - Rows removed, utilization of the case
   * - 1.0
     - 62.14% (16,311 of 26,248 um2), pass
     - refused
     - 10 of 490, 63.44%, refused
   * - 1.1
     - 62.16% (16,315 of 26,248 um2), pass
     - refused
     - 10 of 490, 63.45%, refused
   * - 1.1.1 (1.1's layout files)
     - 62.16%, pass
     - refused
     - 10 of 490, 63.45%, refused
   * - 1.2
     - 62.25% (20,577 of 33,054 um2), pass
     - refused
     - 11 of 550, 63.52%, refused
   * - 1.3
     - 61.86% (20,448 of 33,054 um2), pass
     - refused
     - 11 of 550, 63.12%, refused

Every layout lies in the window, so none changed. The cases of 1.0, 1.1,
1.1.1 and 1.3 lie inside the old 60.5 to 63.5% and would have passed the old
check; 1.2's case lies just above it.

CI
--

CI ran coverage and mutants on the 1.0 RTL only, lock, design and bench on
the 1.2 and 1.3 copies, and the early sign-off and the floorplan and scan
check on the 1.0 placement only, although it already routes 1.3. From commit
f4c4455 the function step runs lock, design, bench, coverage and mutants on
1.0 (7 threads) and on the 1.3 copy (8 threads) side by side, the early
sign-off runs on both placements side by side, and the floorplan and scan
check and its failing case run on both, four side by side.

``.ci/run`` on a clean clone of commit f4c4455 with an empty HOME passed 19
of 19 steps in 973 s (16 min 13 s), from 18:30 to 18:47 UTC. It was not
alone: the utilization runs above, the directed AXI test (a few seconds each)
and two bench runs of the locked bench ran beside it for parts of that time.
Its steps took:

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
   * - function (1.0) beside h16_1_3_function (1.3), each lock, design, bench, coverage and mutants
     - 182, 241
   * - eco_function, erratum_constraints, h16_function
     - 23, 1, 27
   * - flow (1.0 to detailed routing) beside h16_1_3_flow (1.3)
     - 127, 283
   * - early (1.0) beside h16_1_3_early (1.3)
     - 134, 166
   * - floorplan, floorplan_case, h16_1_3_floorplan, h16_1_3_floorplan_case, side by side
     - 59, 61, 90, 94
   * - route_result, route_case, h16_1_3_route_result, h16_1_3_route_case
     - 0, 0, 1, 0
   * - equiv, h16_1_3_equiv
     - 48, 89

This is the first early sign-off of the 1.3 placement, and it gave SIGNOFF
PARTIAL with no failure. CI now leaves to ``make signoff`` the whole sign-off
of every release, the builds of 1.1, 1.1.1 and 1.2 and their timing, the
views and model checks, the clock, utilization, reset and scan checks, and
the release sums. Commit d9dbdc3 adds one step, the directed AXI test under
rst_n.

``.ci/run`` on a clean clone of commit cc84ed7, with that step, passed 20 of
20 steps in 915 s, alone, from 19:25 to 19:40 UTC: function 170 and
h16_1_3_function 224, eco_function 21, erratum_constraints 1, reset_axi 2,
h16_function 24, flow 119 and h16_1_3_flow 267, early 127 and h16_1_3_early
155, floorplan 54, floorplan_case 55, h16_1_3_floorplan 82 and
h16_1_3_floorplan_case 86, the four route steps 0 to 1, equiv 47 and
h16_1_3_equiv 86 s.
