Sign-off pass
=============

Commit 10d728b raised the route stage's hold margin from 5 to 8 ps, after the
whole sign-off on the layout of commit 00876c4 had found one pending-macro
write pin 0.1 ps short of hold at FF (runs/supply_drop.rst). The layout was
rebuilt with ``make gds`` and the whole sign-off ran once on it, with
``signoff run signoff/imc.toml --out build/signoff/imc --record -j 8``, which
also wrote runs/signoff.csv. Its report::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 29 s
   PASS  size         2 of 2 items passed, 42 s
   PASS  structure    7 of 7 items passed, 52 s
   PASS  grid         7 of 7 items passed, 58 s
   PASS  design       14 of 14 items passed, 64 s
   PASS  lvs          7 of 7 items passed, 255 s
   PASS  parasitics   3 of 3 items passed, 317 s
   PASS  electrical   13 of 13 items passed, 317 s
   PASS  slack        36 of 36 items passed, 320 s
   PASS  corners      11 of 11 items passed, 320 s
   PASS  equiv        6 of 6 items passed, 325 s
   PASS  crossings    6 of 6 items passed, 421 s
   PASS  bench        14 of 14 items passed, 462 s
   PASS  coverage     3 of 3 items passed, 462 s
   PASS  power        4 of 4 items passed, 738 s
   PASS  constrained  19 of 19 items passed, 869 s
   PASS  exceptions   3 of 3 items passed, 869 s
   PASS  clocks       19 of 19 items passed, 869 s
   PASS  sdc          22 of 22 items passed, 869 s
   PASS  routing      5 of 5 items passed, 924 s
   PASS  ir           2 of 2 items passed, 984 s
   PASS  macros       19 of 19 items passed, 1022 s
   PASS  gatesim      18 of 18 items passed, 1041 s
   PASS  drc          3 of 3 items passed, 1098 s
   PASS  rtl          7 of 7 items passed, 1109 s
   PASS  mutants      2 of 2 items passed, 1192 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS imc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit 00876c4
     - Commit 10d728b
   * - Setup at SS (ps)
     - +11.5
     - +11.4
   * - Hold, worst corner (ps)
     - -0.1 (one endpoint)
     - +4.1
   * - Static drop, VDD (%)
     - 2.04
     - 2.04
   * - Placed cells
     - 85,520
     - 85,696
   * - Cell area (um2)
     - 12,120
     - 12,132
   * - Utilization
     - 61.1%
     - 61.1%
   * - Clock skew at port registers, sign-off (ps)
     - 30.0
     - 31.1
   * - Power on the workload (mW)
     - 159.9
     - 159.9

Every timing figure rests on the SRAM macros' typical-only views with a 10%
derate, so it is an estimate. The project's own checks then ran on
the same layout and passed::

   clocks: SS pass insertion clk_pll: 297.5 ps at most, 250.3 ps least, limit 380 ps, 4915 pins
   clocks: SS pass insertion clk_half: 287.7 ps at most, 248.3 ps least, limit 450 ps, 5654 pins
   clocks: SS pass skew clk_half: +48.0 ps limit 60 ps (u_training.u_control.cmd_restore to g_lane[11].u_lane.u_copy.u_macro)
   clocks: SS pass skew clk_half to clk_pll: +22.2 ps limit 60 ps
   clocks: FF pass skew clk_pll: +28.0 ps worst over 28530 paths, limit 60 ps
   utilization: pass utilization: 61.1% (16310 of 26678 um2), target 62% within 1.5 points
   utilization: pass slvt: 12.4% of 85696 cells (10664 SLVT), at most 25%
   reset: 2000 samples, 0 with an unknown control output
   scan: pass

The hand-off views (``make views``) were not made, and ``make signoff`` was not
run as one command from a clean checkout; its stages ran one by one.
