Outline at 62% and clock edges towards the neighbors
====================================================

The layout of commit 71b46fb signed off on a die of 28,137 um2 (204.34 by
137.70 um) at 61.0% routed utilization, against the outline of at most
27,700 um2. Its clk_s port registers were clocked 108.9 ps before the
neighbors' 450 ps clk_s edge at SS, while the latest clk_pll pin stood at
346.5 ps against 380 ps and the worst pair between domains at 28.8 ps against
60 ps.

Outline
-------

The core is now 3,674 sites by 490 rows (198.40 by 132.30 um, 26,248 um2), so
the die is 202.72 by 136.62 um, or 27,695 um2. The routed layout of 71b46fb
held 16,274 um2 of cells, taps and macros, which is 62.0% of the new core
(specification, section Floorplan). Macros, pins, keep-outs and the grid
follow the core by script, so nothing else changed. The first placement read::

   [INFO DPL-0009] Utilization: 60.2%
   slack: worst setup 10.8, total 0.0
   slack: worst hold -8.6, total -216.7

The hold misses at placement are the macro inputs that the clock tree stage
repairs, as before. After the tree one aclk endpoint missed setup by 1.4 ps
(u_axi.transfer_wdata[28]), which the route stage's repair took back. Global
routing ended without overflow, and the tightest area lies in the lane logic
west of the second column::

   [INFO GRT-9038] Overflow of the first routes: 2953 tracks on 1790 gcell edges, 1790 edges short of tracks.
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2              736132         86814           11.79%             0 /  0 /  0
   M3             1102823        228307           20.70%             0 /  0 /  0
   M4              827675        196849           23.78%             0 /  0 /  0
   M5              877782        132744           15.12%             0 /  0 /  0
   M6              640302        148288           23.16%             0 /  0 /  0
   M7              654878        107674           16.44%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (57.0, 16.0) (59.3, 18.2) um: 118% of what detailed routing can fill; 0.8% of the die is above 100%.

Detailed routing ended with no violation, and the ECO stage found nothing to
repair (0 cells changed, 0 nets rerouted).

Clock edges
-----------

The lag that the constraints add at a port is the mean register arrival times
(limit - least) / least, so it falls only if the clk_s mean and its least
figure rise together. About 9,500 register paths join clk_s registers to
clk_pll and clk_half ones, and at 71b46fb their clock skew spread from 7 to
29 ps, clk_s always the later. clk_s can therefore lead the clk_pll
family by about 30 ps more than it did, and only if clk_pll rises too. Three
runs were made.

1. Uniform raise. The clk_pll ceiling went from 340 to 358 ps and clk_s got
   three BUFx6f at each of its two gates. The latest clk_pll pins were then the
   copy macros' clock pins at 376.9 ps, 8 ps after the latest register, because
   a BUFx8 drives each macro pin of about 25 fF. The clk_s mean of 395.4 ps
   left a lag of 60.8 ps with a least figure of 390 ps.
2. Stronger macro buffers and a trimmed gate stage. BUFx16f at the macro clock
   pins took the latest clk_pll pin to 369.8 ps. The last clk_s stage became a
   BUFx3, which brought the mean to 396.8 ps. Sign-off passed (setup +13.8 ps,
   hold +3.6 ps), but it extracts the tree about 9 ps faster than the flow, so
   its clk_s mean of 388.0 ps stood 62.0 ps before the neighbors' edge.
3. Trimmed root stage. The last clk_pll root stage became a BUFx2 as well,
   with ceilings of 362 and 404 ps. This is the layout of commit 320938d.

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - 71b46fb
     - Run 1
     - Run 2
     - Run 3 (320938d)
   * - clk_pll mean / latest pin (ps), clock check
     - 329.8 / 346.5
     - 355.7 / 376.9
     - 355.2 / 369.8
     - 357.9 / 372.8
   * - clk_s mean (ps), clock check / sign-off
     - 344.0 / 336.5
     - 395.4 / not run
     - 396.8 / 388.0
     - 401.4 / 392.1
   * - least clk_pll / aclk / clk_s (ps)
     - 325 / 350 / 340
     - 345 / 350 / 390
     - 352 / 360 / 395
     - 355 / 360 / 398
   * - worst pair between domains (ps)
     - 28.8
     - 48.8
     - 52.3
     - 55.2
   * - lag at the sample ports, SS / FF (ps)
     - 108.9 / not recorded
     - 60.8 / not run
     - 54.0 / 33.3
     - 51.2 / 31.6
   * - clk_s mean before the 450 ps edge, sign-off (ps)
     - 113.5
     - not run
     - 62.0
     - 57.9

The lags come from the sign-off mean at each corner. Run 3 keeps 7.2 ps under
the 380 ps clk_pll limit and 4.8 ps under the 60 ps skew, and the clk_s mean
lies 3.4 ps over its least figure. The worst pairs are the front end's fetch
registers against the training engine's (u_training.fetch_frame[7] to
u_frontend.fetch_base[7], +55.2 ps) and the tap bus
(u_frontend.frame_taps[235] to u_tap_bus.word_copy[7][25], -54.2 ps). The
paths from clk_s to clk_pll gained slack rather than lost it, and sign-off
setup rose from +13.8 to +30.7 ps.

Sign-off by class
-----------------

Run 3 was signed off as a whole (``signoff run``) before its views were
written, and every check passed except the comparison of rebuilt views, for
which no view yet existed, and the record, whose setup figure had moved. No
class broke on the new outline and clock edges, so none needed a fix.

.. list-table::
   :header-rows: 1

   * - Class
     - 71b46fb
     - 320938d
   * - setup, func SS (ps)
     - +14.8
     - +30.7
   * - hold, worst of both modes (ps)
     - +6.1
     - +4.9 (shift, FF)
   * - hold, func FF (ps)
     - not recorded
     - +6.7
   * - slew / capacitance misses
     - 0 / 0
     - 0 / 0
   * - static IR drop
     - 2.04%
     - 1.97%
   * - DRC, LVS, router violations
     - pass, pass, 0
     - pass, pass, 0
   * - placed cells / utilization
     - 85,547 / 61.0%
     - 85,645 / 62.1%
   * - power on the workload
     - 159.9 mW
     - 161.0 mW

The worst hold endpoint is in shift mode at FF, from u_axi.response_data[29]
to u_axi.s_axi_rdata[29]::

   hold/shift/FF 0.004869 ns (at least 0), u_axi.response_data[29]$_DFFE_PP_/QN to u_axi.s_axi_rdata[29]$_DFFE_PP_/D
   setup/func/SS 0.030681 ns (at least 0), g_lane[2].u_lane.weights_2[40]$_DFF_P_/QN to g_lane[2].u_lane.product_high_3[2][13]$_DFF_P_/D
   drop/VDD 1.9719 % (at most 3), 13.8 mV at g_lane[3].u_lane.u_copy.u_macro (95.812, 117.936)

The clock check measures the flow's own extraction without derates, while the
constraints take the lag from sign-off's mean, so the least figures hold with
about 9 ps to spare against sign-off's reading. Run 1 was not signed off.

Whole sign-off
--------------

With the views written by ``make views`` and committed (commit d54876a), the
whole sign-off ran once more on the same layout, with ``signoff run
signoff/imc.toml --out build/signoff/imc --record -j 8``::

   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  slack        36 of 36 items passed, 537 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: ... die_area_um2=27695 core_area_um2=26248 cell_area_um2=12134 wire_length_um=5.1468e+05 power_mw=160.98 period_ns=0.67817 setup_slack_ns=0.030681 hold_slack_ns=0.004869 ...
   SIGNOFF PASS imc: 29 passed; not applicable: frozen, antenna, levels, faults, record

The figures went to runs/signoff.csv. The own checks and their failing cases
(clocks, utilization, reset simulation, scan shift, equivalence, floorplan,
route) and the model check passed on the same layout.

