Constraints erratum of release 1.1
==================================

Release 1.1.1 is ``imc_1_1_1``: the layout of release 1.1 (run record
eco_1_1, with its picture runs/eco_1_1.png), timed under functional
constraints whose neighbors' edges stand at or after their insertion limits
at SS (specification, section Timing budgets). No path of the 1.1 layout fails
under them. So the ECO stage adds no cell, and 1.1.1 keeps 1.1's netlist,
SPEF and GDS. Every figure below comes from the 1.1 layout as
``make eco-gds`` rebuilds it, equal to its release record. The runs took
their scripts and constraints from the working tree that became commits
8c49098 to b610178. The first sign-off slack and constraint timing on the
corrected constraints read the same lag lines from the func SDC itself, before
they moved into the lag file that the flow SDC shares. Release 1.1.1 is commit
5b8090e (run record release_1_1_1).

What was wrong
--------------

The released func constraints compute each neighbors' lag as mean x (limit -
least) / least. The mean is in the reading of ``mean_clock_arrival``, midway
between the earliest and the latest derated arrival. The least means (355, 398
and 360 ps) are judged in the clock check's reading, which comes later. The
constraint timing of the 1.1 layout under the released func SDC (the SDC
check's failing case, ``make erratum-check-sdc-case``) refuses all three
edges::

   sdc: FAIL SS neighbors' clk_pll edge 374.22 ps, mean 349.60 ps plus lag 24.62 ps, limit 380 ps
   sdc: FAIL SS neighbors' clk_s edge 442.64 ps, mean 391.49 ps plus lag 51.15 ps, limit 450 ps
   sdc: FAIL SS neighbors' aclk edge 377.35 ps, mean 357.49 ps plus lag 19.86 ps, limit 380 ps

Sign-off's own reading of the same means is 349.54, 392.13 and 358.65 ps. These
come from the lags in the constraints that its func runs hold, and put the
released edges at 374.2, 443.4 and 378.6 ps, that is 5.8, 6.6 and 1.4 ps early.
The figures of 6.1, 6.9 and 1.9 ps that were known before came from the lags
rounded to 0.1 ps in the integration notes.

Corrected constraints
---------------------

constraints/imc_1_1_1_func.sdc sources the released func SDC, and then
constraints/imc_1_1_1_lags.sdc. That file sets the three lags again from
least means of 349, 391 and 357 ps, each the lower of the two readings above
rounded down to the picosecond, and gives each lagged port delay again with
``-add_delay``. constraints/imc_1_1_1_flow.sdc sources the 1.1 flow SDC and the
same lag file, so the ECO stage times the lags that sign-off times. The shift
SDC (constraints/imc_1_1_1_shift.sdc) sources the released one unchanged. The
released files are unchanged, and 1.0 and 1.1 rebuild to their sums.

Neither the shift mode nor the scan ports' functional budgets use a lag (design
review E3). The port group listing of the SDC check shows it on every build:
in func mode, scan_in and scan_out 0 to 6 on clk_pll and 7 on aclk, each at
339.084 ps with "lag none"; in shift mode, every port on scan_clk at 3,000 ps
with "lag none".

Timing the 1.1 layout
---------------------

Sign-off's slack ran on the unchanged 1.1 layout twice, each in its own
``--out``:

- ``signoff run signoff/imc_1_1.toml --only slack --out build/signoff/imc_1_1_slack``
  (released constraints)
- ``signoff run signoff/imc_1_1_1.toml --only slack -D layout=build/imc_1_1 --out build/signoff/imc_1_1_1_on_1_1``
  (corrected constraints)

Both passed 36 of 36 items with setup +30.7 ps (func SS) and hold +4.8 ps (shift
FF). **No path fails under either.** The worst setup and hold endpoints of both
are inside the block or at the scan ports, and the lags do not reach them. The
+4.8 ps hold is ``u_axi.response_data[29]`` to ``u_axi.s_axi_rdata[29]`` in
shift mode. Only the func output hold items moved, all at the AXI4-Lite
outputs (``s_axi_rresp[0]``):

.. list-table::
   :header-rows: 1

   * - Item
     - Released (ps)
     - Corrected (ps)
   * - output_hold/func/SS
     - 105.83
     - 102.65
   * - output_hold/func/TT
     - 66.28
     - 63.96
   * - output_hold/func/FF
     - 44.19
     - 42.36

The worst port paths per port group, from the own constraint timing on the
flow's parasitics (``make erratum-check-sdc`` and its case, scripts/port_groups.py
on each port's worst setup and hold path), released first and corrected second:

.. list-table::
   :header-rows: 1

   * - Port group
     - Setup at SS (ps)
     - Hold at SS (ps)
     - Setup at FF (ps)
     - Hold at FF (ps)
   * - transmit (35 in, clk_s)
     - 855.21 / 847.29
     - 100.15 / 100.15
     - 1124.19 / 1119.32
     - 50.09 / 50.09
   * - observation (33 in, clk_s)
     - 1029.37 / 1021.45
     - 157.58 / 157.58
     - 1297.49 / 1292.63
     - 66.65 / 66.65
   * - cancellation (33 out, clk_s)
     - 906.78 / 906.78
     - 159.59 / 151.66
     - 1091.85 / 1091.85
     - 69.14 / 64.28
   * - alignment strobe (clk_pll)
     - 139.14 / 132.71
     - 89.95 / 89.95
     - 277.96 / 274.03
     - 32.60 / 32.60
   * - AXI4-Lite in (61, aclk)
     - 55.95 / 52.78
     - 163.14 / 163.14
     - 311.16 / 309.35
     - 79.16 / 79.16
   * - AXI4-Lite out (41, aclk)
     - 312.61 / 312.61
     - 107.14 / 103.97
     - 453.82 / 453.82
     - 45.14 / 43.33
   * - scan in 0 to 6 (clk_pll, no lag)
     - 42.63 / 42.63
     - 35.32 / 35.32
     - 168.61 / 168.61
     - 6.60 / 6.60
   * - scan in 7 (aclk, no lag)
     - 473.66 / 473.66
     - 297.31 / 297.31
     - 741.86 / 741.86
     - 132.31 / 132.31

The scan outputs are held at 0 in func mode and have no timed path. The
corrected lags take from the inputs' setup and the outputs' hold, as the plan
said. They take at most 7.9 ps (cancellation hold at SS), and the worst port
left is the AXI4-Lite inputs' setup at +52.78 ps. Sign-off's outputs agree:
the cancellation outputs' worst hold is 160.91 ps before and 152.97 ps after at
SS, and 70.32 and 65.44 ps at FF, all at ``cancel_i[4]``. The review had taken
``cancel_i[5]`` for a +4.9 ps path (design review E1). In sign-off it holds
by 187.1 ps at SS under the corrected constraints.

ECO stage
---------

``make erratum-eco`` times the 1.1 routed netlist and parasitics under the
1.1.1 flow SDC, at SS and FF in a session each (erratum/eco_paths.tcl), and
lists every endpoint with negative setup or hold slack. It would fail on any,
since such a path needs a timing ECO on the 1.1 database. It found none, as
sign-off's slack found none, and it read the corrected lags::

   eco: SS worst setup slack 27.83 ps, 0 failing endpoints
   eco: SS worst hold slack 18.52 ps, 0 failing endpoints
   eco: SS lag clk_pll 31.05 ps
   eco: SS lag clk_s 59.07 ps
   eco: SS lag aclk 23.03 ps
   eco: pass SS, no endpoint fails under constraints/imc_1_1_1_flow.sdc
   eco: FF worst setup slack 274.03 ps, 0 failing endpoints
   eco: FF worst hold slack 3.54 ps, 0 failing endpoints
   eco: FF lag clk_pll 18.96 ps
   eco: FF lag clk_s 36.26 ps
   eco: FF lag aclk 13.14 ps
   eco: pass FF, no endpoint fails under constraints/imc_1_1_1_flow.sdc

The FF hold of 3.54 ps is a path of the flow constraints, which leave scan_en
free. The stage ran three times with 4 threads a session, and wrote the same
failing lists each time. Its first two runs also wrote a port table and the
constraints that the timer held, which nothing read. They were the same both
times. The stage now leaves them out and prints the same lines as above.
Its failing case (``make erratum-eco-case``) times the same database at SS
under a copy of the flow constraints whose clk_s least mean is 280 ps, which
raises the clk_s lag to 237.69 ps. The stage listed seven cancellation outputs'
hold paths, from -26.96 ps at ``cancel_i[4]`` to -2.30 ps at
``cancel_i[8]``, and failed::

   eco: SS worst hold slack -26.96 ps, 7 failing endpoints
   eco: FAIL SS, 0 setup and 7 hold endpoints fail under build/imc_1_1_1/cases/erratum_eco/flow.sdc; the 1.1 layout needs a timing ECO
   case: pass, the stage refused the layout and listed the failing paths

This case was added after the clean clone's run of the own cases (run record
release_1_1_1), so it has run on the development build only. The stage then takes the 1.1 final files as the 1.1.1 layout. So no cell
was added, no net rerouted, and the clock tree, macros, pins and outline are
1.1's. The own checks that an added cell would touch (clock, utilization,
floorplan, route, reset and scan simulations, equivalence) keep their 1.1
results on the same files and were not run again here.

SDC check
---------

``make erratum-check-sdc`` times the 1.1.1 layout under the sourced and the
written SDC of each mode at SS and FF. All four pairs gave the same worst
endpoints, slacks and constraints in the timer (func SS: 750 lines), and at SS
every neighbors' edge stands at or after its limit::

   sdc: pass SS neighbors' clk_pll edge 380.66 ps, mean 349.60 ps plus lag 31.05 ps, limit 380 ps
   sdc: pass SS neighbors' clk_s edge 450.57 ps, mean 391.49 ps plus lag 59.07 ps, limit 450 ps
   sdc: pass SS neighbors' aclk edge 380.52 ps, mean 357.49 ps plus lag 23.03 ps, limit 380 ps

In sign-off's reading the edges stand at 380.59, 451.30 and 381.76 ps.

The failing case, the released func SDC on the same layout, was refused at SS
on all three edges (lines above, under What was wrong), and the port group
listing refused a copy of the func SS timing with 10 ps of lag on the scan
inputs::

   ports: FAIL func SS, scan in 0 to 6 has a lag of 10.00 ps where it takes none
   case: pass, the port groups refused the scan inputs' lag

The SDC check is shared with the 16-lane releases. With the port group
listing added, ``make h16_1_3-check-sdc`` passed again on the 1.3 layout in all
four mode and corner runs. Its figures are unchanged, and its port groups
listed with the 1.3 lags (transmit 67.41 ps at SS) and the scan ports with
none.

Whole sign-off
--------------

``signoff run signoff/imc_1_1_1.toml --record --out build/signoff/imc_1_1_1
-j 8`` ran alone from 05:44 to 06:08 UTC on the 1.1.1 layout and gave::

   PASS  frozen       3 of 3 items passed, 230 s
   PASS  slack        36 of 36 items passed, 298 s
   PASS  power        4 of 4 items passed, 812 s
   PASS  clocks       19 of 19 items passed, 846 s
   PASS  sdc          22 of 22 items passed, 846 s
   PASS  drc          3 of 3 items passed, 1111 s
   PASS  mutants      2 of 2 items passed, 1216 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_output_interval_cycles=12 bench_training_interval_frames=8 synth_cells=75424 die_area_um2=27695 core_area_um2=26248 cell_area_um2=12137 wire_length_um=5.1493e+05 power_mw=160.98 period_ns=0.67817 setup_slack_ns=0.030681 hold_slack_ns=0.004846 timed_endpoints=50904 exceptions=12 excepted_endpoints=168 max_delays_ns=10.678
   SIGNOFF PASS imc_1_1_1: 30 passed; not applicable: antenna, levels, faults, record

It took 23 min 37 s with 8 jobs. Its process tree held at most 23.4 GB and the
machine 24.2 GB (sampled every 5 s). The figures are 1.1's: setup +30.7 ps
at func SS, hold +4.8 ps at shift FF, 161.0 mW, 27,695 um2 of die. The record
row of ``imc_1_1_1`` in runs/signoff.csv is its first.

The first whole run, started at 05:15 beside the SDC check and the model
check, stopped its frozen check with ``error run: frozen.start is the final
layout itself``. Its 29 other checks passed. The configuration had named the 1.1
final DEF as the start, as planned. The 1.1.1 DEF is that file byte for byte,
since no ECO cell was added, and sign-off refuses a start that equals the
layout that it judges. The start is now the 1.0 final DEF. Release 1.1 kept its
outline, pins and pin order (1.1's own frozen check, and ``make eco-lef``), and
chip integration holds that one abstract for both releases. The frozen check
then passed 3 of 3 items: pins, pin order and outline are unchanged.

Views and model check
---------------------

``make erratum-views`` wrote the self-contained SDC of each mode and the views,
each model in a session of its own, and ``make erratum-copy-views`` put the
abstract and models in views/1_1_1. The models equal 1.1's but for their
header lines and library names, and the abstract equals 1.1's but for its first
line. So the review's open question, whether the timing models change when
only the constraints do, has the answer no: a model holds the block's own arcs,
and the lags are outside delays. ``make erratum-lef`` passed
(outline, pins and pin shapes equal to views/1_1) and refused its moved pin
shape. ``make erratum-check-models`` passed in all four mode and corner runs.
No port is kinder through a model than in the block by more than 0.46 ps
(scan_in[7] setup, func SS), against 0.45 ps for 1.1. Its failing case, a func
model with one setup arc 20 ps shorter, was refused.

Not run, and limits of this record
----------------------------------

- The clock, utilization, floorplan, route, reset and scan simulation and
  equivalence checks were not run again on 1.1.1. Its layout files are 1.1's,
  whose checks passed in make signoff of commit ad14b45.
- The own port table times each port's worst path with OpenSTA. In shift mode
  it leaves the sample ports untimed, since a clock gate whose test enable is
  held at 1 passes no edge there, while sign-off times them. Shift mode has no
  lag, so the listing there checks clocks and budgets only.
- The port table's input figures are exact per port. Sign-off's per-endpoint
  slack rows give only an endpoint's worst path, so only its output figures
  are quoted beside them.
- ``make signoff`` with release 1.1.1 ran later, from a clean clone of commit
  dab38e7, and passed (run record release_1_1_1, section make signoff).
