Supply drop
===========

The whole sign-off on the layout of commit abba9b1 failed only on static IR
drop::

   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 5.7104 % (at most 3), 40 mV at g_lane[0].u_lane.u_copy.u_macro (60.334, 118.992)
         fail drop/VSS: 5.27 % (at most 3), 36.9 mV at g_lane[3].u_lane.u_copy.u_macro (96.622, 118.224)

The worst points sat on the copy macros, which draw most of the block's
current (135.6 mW of the 159.9 mW lies in the macros), through their M4 rails.
A core M5 strap at 5.4 um pitch crossed a 6.08 um wide macro once or twice,
and the M7 and M8 straps, at 21.6 um, fed the grid from six M8 pin shapes per
net. Commit 00876c4 halved the M7 and M8 pitch to 10.8 um and added M5 straps
at 1.08 um over every macro, joined to its M4 rails and to M6.

The whole sign-off with ``--record`` on that layout gave::

   PASS  ir           2 of 2 items passed
   FAIL  slack        34 of 36 items passed
         fail hold/func/FF: -0.0001 ns (at least 0), g_lane[5].u_lane.act[2]$_DFFE_PP_/QN to u_training.u_pending.g_macro[1].u_store.u_macro/wdata_in[34]; 1 of 25349 endpoints miss
   SIGNOFF FAIL imc (not signed off): 27 passed; failed: slack

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit abba9b1
     - Commit 00876c4
   * - Static drop, VDD (%)
     - 5.71
     - 2.04
   * - Setup at SS (sign-off, ps)
     - +12.8
     - +11.5
   * - Hold at FF (sign-off, ps)
     - +5.9
     - -0.1 (one endpoint)
   * - Router violations
     - 0
     - 0
   * - Placed cells (sign-off)
     - 84,537
     - 85,520
   * - Utilization
     - 60.7%
     - 61.1%

The denser grid moved routes enough to leave one pending-macro write pin
0.1 ps short of hold at FF. Commit 10d728b raised the route stage's hold
margin from 5 to 8 ps, after which the router's own extraction reads +4.3 ps
of hold and +7.4 ps of setup with no violation. A whole sign-off on that
layout was started next.
