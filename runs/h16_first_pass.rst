16-lane derivative, first full pass
===================================

.. image:: h16_first_pass.png
   :width: 500
   :alt: Routed imc_h16, four stacked weight columns, history macros west, pending macros east

The derivative ``imc_h16`` went from its patched sources to GDS with the
flow of commit 7018c90 (``make h16-gds``, 8 threads), and through the whole
``signoff run signoff/imc_h16.toml --record`` in both modes, run alone with
4 jobs. The verdict is SIGNOFF FAIL on one setup endpoint, which
signoff/pending lists::

   PASS  placement    4 of 4 items passed, 43 s
   PASS  size         2 of 2 items passed, 57 s
           note: the design has 97703 of the 224000 cells planned
   PASS  lvs          7 of 7 items passed, 291 s
   PASS  grid         7 of 7 items passed, 429 s
   PASS  equiv        6 of 6 items passed, 477 s
   FAIL  slack        35 of 36 items passed, 1289 s
           fail setup/func/SS: -0.004717 ns (at least 0), scan_in[0] to u_frontend.g_band[2].fetched[45]$_DFFE_PP_/SI; 1 of 30966 endpoints miss, by 0.004717 ns in all
   PASS  routing      5 of 5 items passed, 1434 s
   PASS  ir           2 of 2 items passed, 1563 s
   PASS  bench        17 of 17 items passed, 2127 s
   PASS  drc          3 of 3 items passed, 2827 s
   PASS  mutants      2 of 2 items passed, 3048 s
   SIGNOFF FAIL imc_h16 (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run took 51 minutes of wall time. The machine's memory in use peaked at
20.9 GB (2.9 GB before the run, sampled every 10 s), and the largest single
process of the run held 11.6 GB.

Beside release 1.1
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - imc_h16 first pass
   * - Synthesized cells
     - 75,799
     - 98,087
   * - Placed instances
     - 85,684
     - 112,081
   * - Macros
     - 31
     - 39
   * - Die (um)
     - 202.72 x 136.62, 27,695 um2
     - 226.91 x 152.82, 34,676 um2
   * - Routed utilization (sign-off, own check)
     - 62.2%, 62.2%
     - 62.3%, 62.3%
   * - SLVT share (own check)
     - 21.7%
     - 21.5%
   * - Setup, worst of both modes and all corners
     - +30.7 ps
     - -4.7 ps (func SS, one scan input)
   * - Hold, worst
     - +4.8 ps
     - +2.7 ps (shift FF)
   * - Insertion at SS, clk_pll / aclk (limit 380 ps)
     - 372.8 / 365.7 ps
     - 397.3 / 361.2 ps
   * - Insertion at SS, clk_half / clk_s (limit 450 ps)
     - 377.7 / 406.7 ps
     - 441.6 / 432.2 ps
   * - Skew within a domain, SS and FF (limit 60 ps)
     - 29.5 ps
     - 88.7 ps (clk_half at SS, pending macro 3)
   * - Skew between clk_pll, clk_half and clk_s (limit 60 ps)
     - 55.2 ps
     - 51.7 ps
   * - Lag to the neighbors' clk_s edge at SS (below 60 ps)
     - 51.2 ps
     - 60.4 ps (clk_s port registers at 389.6 ps)
   * - Static IR drop (limit 3%)
     - 1.97%
     - 2.03% (VDD), 1.97% (VSS)
   * - Power
     - 161.0 mW
     - 198.0 mW (168.3 mW of it in macros)
   * - Router violations, DRC
     - 0, pass
     - 0, pass
   * - Whole sign-off run time, peak memory
     - 27 min (release run), not recorded
     - 51 min, 20.9 GB

Insertion and skew come from the own clock check (``make h16-check-clocks``),
the lag from sign-off's mean clk_s arrival at the port registers, the rest
from sign-off. Release 1.1's figures are those of runs/release_1_1.rst.

Floorplan and core
------------------

The core is 4,122 sites by 550 rows (222.59 by 148.50 um). The routed layout
holds 20,579 um2 of cells, taps and macros, 62.3% of the core by the own
utilization check, so the core that the specification derived was kept. Each
lane column stacks its eight weight macros into one block of 112 um. The
history macros stand in the west corners and the pending macros in the east
corners. The global route ended with no overflow (the first routes were 3,647
tracks short, removed in four extra iterations), and the detailed router with
no violation::

   Total          6120772       1242035           20.29%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (148.2, 69.5) (150.5, 71.8) um: 124% of what detailed routing can fill; 2.1% of the die is above 100%.
   [INFO DRT-0199]   Number of violations = 0.

The placed slow-corner timing, with scan, the clock gates' generated clocks,
5% OCV and the setup uncertainty, had a worst setup slack of +15.2 ps with
ideal clocks (placement log), within 5% of the period, so no path of the
16 lanes needed an RTL change.

Clock tree
----------

Three faults of the released tree showed at 16 lanes and were mended in the
derivative's settings before this pass:

- The east clk_s gate drives registers spread over half the core. With the
  delay stages after it, the last (weakest) stage drove that whole net, and
  its registers came 58 ps after the west gate's. The stages now stand at the
  gates' clock inputs, and the clk_s spread fell from 66 to 12.7 ps on a
  trial layout.
- A repair of all cells together after the tree swapped 28,357 cells to SLVT
  (share 25.1%, over the 25% limit) for 22 near misses of at most 19 ps. The
  tree stage now repairs cell by cell, and the share is 21.5%.
- The macro clock buffers were fed from the net above the nearest register's
  leaf, which for a stacked column lay 60 to 90 um away. They are now fed
  from the nearest leaf buffer of their clock and placed there, with a second
  buffer at the pin above 40 um. clk_pll's latest pin fell from 433 to 397 ps.

The clk_pll mean landed at 356.0 ps at SS (least 345), aclk at 360.4 (least
360), clk_s at 397.8 (least 392).

Own checks
----------

On the same layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make h16-check-clocks``
     - fails at SS and FF on the pending macro 3 pins (below); every mean and every pair between domains passes
   * - ``make h16-check-utilization``
     - pass, 62.3% (20,579 of 33,054 um2), SLVT 21.5% of 112,081 cells
   * - ``make h16-check-floorplan``
     - pass, every rule, 14,405 flops on eight chains
   * - ``make h16-check-route`` and its failing case
     - pass, and the case refuses a bad route with rows listed under imc
   * - ``make h16-sim-reset``
     - pass, 2,000 samples with no unknown control output
   * - ``make h16-sim-scan``
     - pass, every chain shifted
   * - ``make h16-check-pin-order``
     - fails on all four edges (below)

The failing cases of the clock, utilization and simulation checks were not
run on the derivative. They are the released ones, and they ran on the
released layout.

Not met, and open
-----------------

- Setup at func SS, -4.7 ps from scan_in[0] to one scan input, in
  signoff/pending. With the row listed, ``signoff run signoff/imc_h16.toml
  --only slack`` on the same layout reads the item as open (``OPEN  slack
  35 of 36 items passed``). The flow constraints time the scan inputs only against
  scan_clk, so no stage saw the 339 ps functional budget of the scan ports.
- Own clock check: clk_pll insertion 397.3 ps at SS (limit 380), skew within
  clk_pll 87.9 ps at SS and 64.3 ps at FF, skew within clk_half 88.7 ps at SS
  and 65.8 ps at FF. Every one is at a clock pin of pending macro 3, which
  lies 100 um or more from the nearest leaf of its clocks; the nearest
  registers of its clock gates sit in the core's middle. clk_half and clk_s
  insertion pass (441.6 and 432.2 ps against 450) on the pending and history
  macro pins.
  These figures came from the check before it was keyed by pin. Measured by
  pin on the same layout, the latest clk_pll pin is lane 9's copy read pin
  (397.3 ps), all 20 clk_pll macro pins lie at 386 to 397 ps, and the skew
  misses are the four pending macros' clk_half read pins, 65.6 to 89.6 ps
  after their readers at SS (run record clock_check_pins).
- Lag to the neighbors' clk_s edge: 60.4 ps at SS against below 60 ps. The
  clk_s port registers' mean (389.6 ps in sign-off) sits 8 ps under the mean
  of all clk_s registers (397.8 ps) that the ceiling of 399 ps aims at. The
  389.6 ps is in fact sign-off's mean over all clk_s registers. The port
  registers' mean in sign-off was 390.6 ps, and the 397.8 ps is the own
  check's, which reads the tree about 8 ps later (run record h16_closure).
- Pin order: the pins stand on the released edges, but the pin placer chose
  its own order along each edge (``make h16-check-pin-order`` fails on all
  four edges).
- Mutants: a control survivor new to the derivative (96, the reset value of
  lane 12's sum_done inverted) gives one pulse after reset whose writes are
  overwritten before any update reads them, so no port shows it.
- The sign-off ``record`` item only wrote the derivative's first figures to
  runs/signoff.csv.
