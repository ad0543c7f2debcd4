Runs
====

Each row is a run of the flow that decided something, with a record of its
own beside this file. Slack is in ps at the slow corner for setup and the
worse of both corners for hold, with the flow's constraints. Area is the
placed cell and macro area.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - core_size (213.84 x 141.75 um)
     - placement
     - +7.2
     - 0
     - -9.7
     - not run
     - not run
     - 19,591
   * - core_size (225.72 x 150.66 um)
     - placement
     - +9.3
     - 0
     - -9.7
     - not run
     - not run
     - 19,532
   * - clock_trunk (leaf nets listed)
     - clock tree
     - 0.0
     - 0
     - +5.0
     - not run
     - not run
     - 20,670
   * - clock_trunk (built from the roots)
     - clock tree
     - +11.7
     - 0
     - +5.2
     - not run
     - not run
     - 20,062
   * - first_route
     - detailed route
     - +14.5
     - 0
     - +3.3
     - 0
     - 0
     - 20,303
   * - first_route (committed RTL)
     - detailed route
     - +6.5
     - 0
     - +4.5
     - 0
     - 0
     - 20,383
   * - h12_signoff, first placement at H = 12 (225.72 x 150.66 um)
     - placement
     - +12.1
     - 0
     - -8.1
     - not run
     - not run
     - 15,840
   * - h12_signoff (200.02 x 133.38 um, commit 2f62715)
     - GDS, whole sign-off
     - +10.7
     - 0
     - +3.6
     - 0
     - 0
     - 16,288
   * - h12_signoff, scan outputs gated (commit 7dc12a0)
     - GDS
     - +11.5
     - 0
     - +0.5
     - 0
     - 0
     - 16,410
   * - signoff_closure (commit abba9b1)
     - GDS, whole sign-off
     - +7.9
     - 0
     - +5.0
     - 0
     - 0
     - 16,181
   * - supply_drop (commit 00876c4, sign-off slack)
     - GDS, whole sign-off
     - +11.5
     - 0
     - -0.1
     - 0
     - 0
     - 16,153
   * - signoff_pass (commit 10d728b, sign-off slack)
     - GDS, whole sign-off, SIGNOFF PASS
     - +11.4
     - 0
     - +4.1
     - 0
     - 0
     - 16,165

   * - neighbor_edges (commit 34900f3, sign-off slack)
     - GDS, whole sign-off, SIGNOFF PASS
     - +14.8
     - 0
     - +6.1
     - 0
     - 0
     - 16,128

   * - neighbor_edges, rebuilt after review (commit 71b46fb, sign-off slack)
     - GDS, whole sign-off, SIGNOFF PASS
     - +14.8
     - 0
     - +6.1
     - 0
     - 0
     - 16,128

   * - outline_62, run 1: core 3,674 x 490, clk_s raised uniformly (flow only)
     - GDS
     - +8.2
     - 0
     - +4.6
     - 0
     - 0
     - 16,341 (flow's report, taps included)
   * - outline_62, run 2: macro clock buffers and trimmed gate stage (sign-off slack)
     - GDS, whole sign-off
     - +13.8
     - 0
     - +3.6
     - 0
     - 0
     - 16,151
   * - outline_62, run 3: trimmed root stage (commit 320938d, sign-off slack)
     - GDS, whole sign-off, ECO stage with no change
     - +30.7
     - 0
     - +4.9
     - 0
     - 0
     - 16,166
   * - release_1_0, clean checkout of commit 04cdd3a (sign-off slack)
     - GDS, make signoff and the release run, SIGNOFF PASS
     - +30.7
     - 0
     - +4.9
     - 0
     - 0
     - 16,166
   * - eco_1_1, functional ECO on the 1.0 layout (commit 9d97777, sign-off slack)
     - ECO to GDS, whole sign-off with --record, SIGNOFF PASS
     - +30.7
     - 0
     - +4.8
     - not read (78 nets routed)
     - 0
     - 16,170 (39 cells, 4 um2 added)
   * - release_1_1, clean checkout of commit 9d97777 (sign-off slack)
     - 1.0 and ECO to GDS, make signoff and the release run, SIGNOFF PASS
     - +30.7
     - 0
     - +4.8
     - not read (78 nets routed)
     - 0
     - 16,170
   * - h16_first_pass, 16-lane derivative (flow of commit 7018c90, sign-off slack)
     - GDS, whole sign-off
     - -4.7
     - -4.7
     - +2.7
     - 0 (final global route)
     - 0
     - 20,400
   * - h16_closure, 16-lane derivative closed (flow of commit 5d917d4, sign-off slack)
     - GDS, whole sign-off with --record, SIGNOFF PASS
     - +10.5
     - 0
     - +6.2
     - 0 (final global route)
     - 0
     - 20,397
   * - release_1_2, the derivative's layout of the flow of commit 5d917d4 (sign-off slack)
     - GDS, the release run and make signoff, SIGNOFF PASS
     - +10.5
     - 0
     - +6.2
     - 0 (final global route)
     - 0
     - 20,397
   * - power_1_3, the 16-lane block with gated macro clocks (sign-off slack)
     - GDS, whole sign-off with --record, SIGNOFF PASS at 157.0 mW
     - +6.1
     - 0
     - +0.6
     - 3 tracks on 3 gcell edges (last global route report of the route log)
     - 0
     - 20,448
   * - release_1_3, the 1.3 layout of the flow of commit b1d3de1 (sign-off slack)
     - GDS, views, the release run, SIGNOFF PASS at 157.0 mW
     - +6.1
     - 0
     - +0.6
     - 3 tracks on 3 gcell edges (as power_1_3)
     - 0
     - 20,448
   * - erratum_1_1_1, the 1.1 layout under the 1.1.1 constraints (sign-off slack, and the ECO stage)
     - timing of the routed database, no path failing, so no ECO cell; whole sign-off with --record, SIGNOFF PASS
     - +30.7
     - 0
     - +4.8
     - as eco_1_1 (layout unchanged)
     - 0
     - 16,170
   * - release_1_1_1, the 1.1 layout under the 1.1.1 constraints (sign-off slack)
     - views, SDC, model check, the release run and make signoff, SIGNOFF PASS
     - +30.7
     - 0
     - +4.8
     - as eco_1_1
     - 0
     - 16,170
   * - axi_reset, development layouts with the AXI port mend (16 and 12 lanes, flow slack)
     - GDS; the 16-lane one through a whole sign-off with a configuration outside the project
     - +24.5, +7.4
     - 0
     - +7.4, +3.1
     - not read
     - not read
     - 20,920, 16,536
   * - release_1_1_2, a new 12-lane layout with the AXI port mend (sign-off slack)
     - GDS, views, SDC and model checks, whole sign-off with --record and the release run, SIGNOFF PASS
     - +0.7
     - 0
     - +5.9
     - 1 track on 1 gcell edge (last global route report of the route log)
     - 0
     - 16,272
   * - release_1_3_1, a new 16-lane layout with the AXI port mend (sign-off slack)
     - GDS, views, SDC and model checks, whole sign-off with --record and the release run, SIGNOFF PASS at 157.16 mW
     - +7.7
     - 0
     - +2.7
     - 4 tracks on 4 gcell edges (last global route report of the route log)
     - 0
     - 20,551

RTL freeze
----------

The RTL was first frozen at commit f9e6262. The runs up to then settled the
lane count (H = 12, specification, section Size) and fixed two faults that the
testbench found: the output buffer lost samples when a strobe stretched clk_s,
and a weight write met by ``rst_n`` reached the master but was answered SLVERR.

A second review of the plan (design review, R16 to R21) reopened it. Commits
c60323c and 5650fb4 added CONTROL.CANCEL_EN, which keeps the output silent
after power-up, tagged the tap fetch with its frame at the request, cleared the
tag on a LOOP_DELAY write, and held such a write behind a running pass. The
RTL is frozen again at commit 5650fb4, and commit 4ac2064 changed only an
assertion's form after it. Later RTL changes need a reason from a
report, a review or a failing test.
