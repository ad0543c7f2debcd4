# Gondalen-IMC

Gondalen-IMC is the neural-network intermodulation canceller of a multiband
FDD radio unit. A two-layer time-delay network predicts, from three transmit
bands, the interference that they leave in one receive band, and a training
engine adapts the network from an observation of that band. The block is one
flat level, `imc`, in ASAP7 at a 1474.56 MHz core clock. Releases 1.0 to
1.1.2 have H = 12 hidden lanes and 31 SRAM macros. Releases 1.2 to 1.3.1 have
H = 16 lanes and 39 macros in a larger outline, and 1.3 and 1.3.1 gate the
clocks of the macro ports while they are idle. Releases 1.1.2 and 1.3.1 close
the AXI4-Lite port as soon as `rst_n` falls, before the core enters reset.

<img src="runs/power_1_3.png" width="300" alt="Routed imc_h16_1_3 of release 1.3: four stacked weight columns, history macros west, pending macros east">

## Releases

| Release | Configuration | Commit | What it is | Record |
|---|---|---|---|---|
| 1.0 | `imc` | 04cdd3a | H = 12, 31 macros | run record release_1_0 |
| 1.1 | `imc_1_1` | 9d97777 | 1.0 layout with a functional ECO: a refused weight read returns 0 | run record release_1_1 |
| 1.1.1 | `imc_1_1_1` | 5b8090e | 1.1 layout under corrected func constraints, which time every port against the neighbors' true edges; replaces 1.1's SDC and models | run records erratum_1_1_1, release_1_1_1 |
| 1.2 | `imc_h16` | 150466e | H = 16, 39 macros, new outline | run record release_1_2 |
| 1.3 | `imc_h16_1_3` | ad14b45 | 1.2 with 43 macro clock gates, in 1.2's outline and pins | run record release_1_3 |
| 1.1.2 | `imc_1_1_2` | 02e4ede | 1.1.1 with the AXI port closed under `rst_n`, a new layout in 1.0's outline and pins | run records axi_reset, release_1_1_2 |
| 1.3.1 | `imc_h16_1_3_1` | de75b7e | 1.3 with the AXI port closed under `rst_n`, a new layout in 1.2's outline and pins | run records axi_reset, release_1_3_1 |

**Release 1.1.1 is commit 5b8090e.** It is the 1.1 layout under
corrected func constraints, whose neighbors' edges stand at or after their
insertion limits at SS: 380.66, 450.57 and 380.52 ps for clk_pll, clk_s and
aclk (own SDC check). No path fails under them, so its netlist, SPEF and GDS
are 1.1's (run record erratum_1_1_1). `signoff run signoff/imc_1_1_1.toml
--release` gave SIGNOFF PASS with 31 checks, alone on a clean build of that
commit (run record release_1_1_1).

**Releases 1.1.2 and 1.3.1** close the AXI4-Lite port as soon as `rst_n`
falls and enter the core reset 4 clk_pll cycles later, so that no transfer is
taken once the clk_pll family is in reset (interface document and
specification, sections Resets). Each is a new layout of its line, with the
mend (axi_reset/rtl.patch) applied last to its copy: 1.1.2 in the 1.0 flow
under the 1.1.1 constraints, with 1.0's outline and pins, and 1.3.1 in the 1.3
flow, with 1.2's outline and pins. Their layout settings, and the faults that
shaped them, are in run record axi_reset. `signoff run signoff/imc_1_1_2.toml
--record` gave SIGNOFF PASS with 30 checks, setup +0.7 ps and hold +5.9 ps,
at 61.99% utilization (run record release_1_1_2), and its release run on a
clean clone of commit 02e4ede gave SIGNOFF PASS with 31 checks.
`signoff run signoff/imc_h16_1_3_1.toml --record` gave SIGNOFF PASS with 30
checks, setup +7.7 ps, hold +2.7 ps and 157.16 mW, at 62.17% utilization (run
record release_1_3_1), and its release run on a clean clone of commit de75b7e
gave SIGNOFF PASS with 31 checks.

`make signoff` from a clean checkout of commit dab38e7 rebuilt all five
releases to their release records, gave SIGNOFF PASS for each (30, 31, 31, 30
and 31 checks), and passed every own check, model check and failing case, in
3 h 58 min with at most 32.6 GiB of memory in use (run record release_1_1_1, section make
signoff).

Release 1.1's and 1.2's RTL, model and bench changes are patches (eco/, h16/)
that make applies to copies, 1.3's RTL change is one more patch
(h16_1_3/rtl.patch), and the AXI port mend of 1.1.2 and 1.3.1 is the last
(axi_reset/rtl.patch). The working tree's rtl/, model/ and tb/ are those of 1.0,
and the flow scripts build every release. The H = 12 releases' figures stand
in their release records.

## Targets and results

Each figure names its run. For 1.2 the runs are those on its layout (flow of
commit 5d917d4, run record h16_closure); for 1.3 they are those on its layout
(flow of commit b1d3de1, run record power_1_3); for 1.3.1 those on its layout
(flow of commit b11af73, run record release_1_3_1). "sign-off" is the whole
`signoff run` on that layout and "own" a project check of the same layout.
Figures that rest on the SRAM macros' typical-only views are estimates (est.).

| Target | Limit | 1.2 | 1.3 | 1.3.1 | Run |
|---|---|---|---|---|---|
| Cancellation throughput, training rate | 1 sample / 12 clk_pll cycles, 1 update / 8 frames | 12, 8 | 12, 8 | 12, 8 | sign-off bench |
| Update to bank swap | 48 clk_half cycles | 40 | 40 | 40 | fixed schedule, RTL assertion in every bench run |
| Die area | at most 34,700 um2 | 34,676 um2 | 34,676 um2 | 34,676 um2 | sign-off goals, frozen |
| Synthesized cells | within 224,000 | 98,087 | 97,037 | 97,095 | sign-off size |
| Routed utilization, SLVT share | 61.5 to 62.5%, at most 25% | 62.3%, 19.6% | 61.9%, 19.6% | 62.2%, 23.1% | own utilization |
| Setup, both modes, SS with 5% OCV | 0 ps | +10.5 ps (est.) | +6.1 ps (est.) | +7.7 ps (est.) | sign-off slack |
| Hold, both modes, SS and FF | 0 ps | +6.2 ps (est.) | +0.6 ps (est., FF) | +2.7 ps (est., FF) | sign-off slack |
| Insertion at SS, clk_pll / aclk | 380 ps | 367.8 / 369.1 ps | 376.2 / 376.0 ps | 374.8 / 372.6 ps | own clocks |
| Insertion at SS, clk_half / clk_s | 450 ps | 389.1 / 414.9 ps | 378.9 / 408.0 ps | 381.3 / 408.8 ps | own clocks |
| Mean arrival at SS, clk_pll / aclk / clk_s | at least 345 / 360 / 392 ps, clk_s at most 399 | 356.2 / 368.2 / 395.4 ps | 362.3 / 375.3 / 396.7 ps | 360.2 / 370.9 / 398.5 ps | own clocks |
| Skew within a domain, SS and FF | 60 ps | 15.8 ps | 25.4 ps (clk_half, FF) | 19.2 ps (clk_half, FF) | own clocks |
| Skew between clk_pll, clk_half and clk_s | 60 ps | 58.2 ps | 50.3 ps (clk_s to clk_half, SS) | 56.1 ps (clk_s to clk_half, SS) | own clocks |
| Macro clock pin to its data partners, SS / FF | 60 ps | 26.6 / 19.8 ps | 19.7 / 20.6 ps | 33.2 / 29.3 ps | own clocks, by pin |
| Neighbors' edges at SS, clk_pll / clk_s / aclk | at or after 380 / 450 / 380 ps | 382.3 / 450.9 / 381.0 ps | 388.7 / 452.8 / 388.3 ps | 388.0 / 456.8 / 385.7 ps | own SDC check |
| Lag of the clk_s port registers to the 450 ps edge | below 60 ps | 55.2 ps | 55.0 ps | 52.9 ps | own port lag on sign-off's sinks |
| Port skew | 5% of the period or 30 ps | 22.3 ps (clk_s) | 13.0 ps (clk_s) | 11.7 ps (clk_half, FF) | sign-off clocks |
| Static IR drop, worse rail | 3% | 2.74% (VSS) | 1.93% (VSS) | 1.87% (VDD) | sign-off ir |
| Power on the sign-off workload | 1.3: at most 170 mW | 199.1 mW (est.) | 157.0 mW (est.), derived 156.7 | 157.2 mW (est.) | sign-off power, own power derivation |
| DRC, LVS, router violations | clean | pass, pass, 0 | pass, pass, 0 | pass, pass, 0 | sign-off drc, lvs, routing |
| Equivalence, final netlist to synthesis and RTL | proved | pass | pass | pass | sign-off equiv, rtl |
| Line and branch coverage | 90% | 100%, 98.9% | 100%, 98.9% | 100%, 98.9% | sign-off coverage |
| Mutants, all and control | 85% and 70% | 100%, 85% | 96.7%, 75% | 96.7%, 75% | sign-off mutants |
| Timing models against the block | no port kinder than 1 ps | at most 0.42 ps kinder | at most 0.66 ps kinder (scan_in[1] hold, func SS) | at most 0.34 ps kinder (s_axi_araddr[2] setup, func SS) | own model check |
| Written SDC against the sourced one | same worst endpoints and slacks | same in 4 of 4 | same in 4 of 4 | same in 4 of 4 | own SDC check |
| Pins, pin order and outline | 1.2: 1.1's edges and order; 1.3 and 1.3.1: 1.2's | same | 0 changes, abstract's pins equal | 0 changes, abstract's pins equal | own pin order, sign-off frozen, own abstract comparison |
| Macro clock pins against the 1.2 accesses | every edge exactly where 1.2's port was enabled | | 59 of 59 pins in 12 of 12 runs | 59 of 59 pins in 12 of 12 runs | own gate check, both simulators |

The insertion, skew and mean figures come from the project's clock check
(scripts/check_clocks.tcl), which reads the latest rising arrival without
derates, and the neighbors' edges from its constraint timing
(scripts/sdc_timing.tcl). Sign-off times the block flat, one level.

## Closed and open

Closed, with their records: the specification, interface and integration
notes (doc/), the reference model, RTL, bench, constraints and a flow from RTL
to GDS with an ECO stage; releases 1.0 to 1.2; and for 1.3 the power
derivation, the gated RTL with its gate check, the layout, the whole sign-off,
the self-contained SDC, views, model check, integration notes section and
release sums (run records power_1_3 and release_1_3); and for 1.1.1 the
corrected constraints, the timing of the 1.1 layout under them with no path
failing, the ECO stage that lists failing paths, the SDC check with its port
groups, views, model check, erratum section of the integration notes and
release sums (run records erratum_1_1_1 and release_1_1_1), and `make signoff` of all five
releases at commit dab38e7; the own utilization check at the stated window, and
CI with release 1.3's coverage, mutants, early sign-off and floorplan check (run
record checks_1_3); and releases 1.1.2 and 1.3.1, which close the AXI4-Lite port
under `rst_n`: the RTL mend and its directed test, new layouts within the
utilization window, their whole sign-off and release runs, views, own checks
and release sums, and the Resets sections of the specification and interface
(run records axi_reset, release_1_1_2 and release_1_3_1). The design review
holds every finding, with the run that closes it or what stays open.

Open:

- Mutants 14, 92 and 98 of 1.3 (a gate enable inverted) survive the locked bench (signoff/pending, design review M1).
- Releases 1.0 to 1.1.1, 1.2 and 1.3 take AXI4-Lite transfers up to about 7 ns after `rst_n` falls (aclk at 737.28 MHz), when the clk_pll family is already in reset (answered SLVERR, no effect). Releases 1.1.2 and 1.3.1 replace them (interface document, section Resets).
- `make signoff` has not run with seven releases. Each of 1.1.2 and 1.3.1 had a whole sign-off and a release run on a clean clone's build, neither alone, and its own checks and failing cases (run records release_1_1_2, release_1_3_1).
- Release 1.1.2 keeps +0.7 ps of setup, at scan_in[0]'s path to the head of its chain under its functional budget, and 1.3.1 +2.7 ps of hold at FF, at a pending macro data pin. 1.3.1's clk_s mean is 398.5 ps under its 399 ps ceiling, its worst skew between clock domains 56.1 of 60 ps, and its SLVT share 23.1% of 25% (run record release_1_3_1).
- The AXI port flag of 1.1.2 and 1.3.1 has no reset of its own, so the port stays closed until the next `rst_n` if aclk stops while `rst_n` is low, or after a `rst_n` pulse under the minimum. The directed test runs at zero delay, without metastability, with aclk exactly twice clk_pll and LOOP_DELAY accesses only, and prints the responses without checking them (run record axi_reset). The port closes before the core enters reset only while aclk runs at 632 MHz or faster, so the interface rates aclk at 632 to 737.28 MHz; no bench runs it below 737.28 MHz (design review A2).
- Release 1.1.2's synthesis takes seed 2, chosen among three draws for its area, because the default draw put routed utilization at 63.2% (run record axi_reset).
- The 16-lane line's layout settings (since 1.2) pass the router's own cell-by-cell option to the setup repair after the tree, which OpenROAD's `repair_timing` does not have.
- 1.3's hold margin is +0.6 ps and its setup margin +6.1 ps, and its repair after the clock tree changes from run to run (run record power_1_3).
- The 1.0 and 1.1 func constraints put the neighbors' edges up to 6.6 ps before the insertion limits at SS. Release 1.1.1 corrects them for the 12-lane block with no path failing, and 1.0 stays as released (design review C6, run record erratum_1_1_1).
- Four control mutants of the earlier releases change a register but no port (design review R23, D6).
- Strobes closer than 16 clk_pll cycles, and a tap fetch in the window after a LOOP_DELAY write (interface document, Clocks and phase, Observation beats).
- The clock check reads the tree 8 to 12 ps later than sign-off (specification, section The 16-lane derivative).
- Gate-level and own simulations use RVT cell models for every threshold (integration notes, Known weaknesses).
- The least mean arrivals stand in the SDC files and the clock check and must change together (integration notes, Known weaknesses).
- 1.2's flow constraints keep the clock check's least means, about 9 ps kinder at the clk_s ports than sign-off (specification, section The 16-lane derivative).
- 1.2's worst pair between domains keeps 1.8 ps of its 60 ps limit (run record h16_closure).
- Three clock pairs are 0.1 ps worse on the 1.1 layout than on 1.0, and the ECO's layout script serves that patch alone (run record eco_1_1).
- Release 1.0's testbench can fire an assertion before the first reset from a random start (specification, section Synthesis warnings).
- The timing models carry 1% more late clock derate and are written by the router's timer (integration notes, Timing with the models).

## Using it

You need the installed `signoff` command, which is the project's sign-off,
and the tools that tools/ lists, with the step that each runs. Make
`build/` a link to a folder outside the checkout if results should survive a
fresh clone. A whole sign-off takes about 30 minutes and up to 36 GB, so run
one at a time (1.3's, alone: 26 min 16 s, at most 28.1 GB in use, run record
power_1_3).

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants of 1.0 and 1.3.1, lock, design and bench of the 1.1, 1.1.2 and 1.2 copies, 1.1.1's written constraints and configuration, the directed AXI test under rst_n, the released flow and 1.3.1 through detailed routing side by side, early sign-off and the floorplan and scan check of both placements, route checks, equivalence (21 steps in 1,468 s on commit 8807668, not alone, run record release_1_3_1). It leaves to `make signoff` the whole sign-off of every release, the 1.1, 1.1.1, 1.1.2, 1.2 and 1.3 layouts, views, model, clock, utilization, reset and scan checks, and the release sums |
| `make signoff` | from a clean checkout: every release rebuilt to GDS and views, compared with its release record, signed off once, and its own checks, model check and failing cases run (five releases: 3 h 58 min with 8 threads and at most 32.6 GiB, make signoff of commit dab38e7; not yet run with seven) |
| `make bench`, `make cases` | the model's self-test, unit benches and bench runs in both simulators; the bench cases from the model |
| `make route`, `make gds`, `make views` | the released flow by stages, each restarting from its last saved database; its hand-off views |
| `make own-checks`, `own-cases`, `check-models` | the released layout's own checks, their failing cases, the model check |
| `make eco-gds`, `eco-own-checks`, `eco-lef` | release 1.1: the ECO on the 1.0 database, its checks, its abstract against 1.0's |
| `make erratum-eco`, `erratum-views`, `erratum-own-checks`, `erratum-own-cases` | release 1.1.1: the 1.1 database timed under its constraints (failing paths listed), its views, SDC check with port groups, model check, abstract against 1.1's, and their failing cases |
| `make h16-gds`, `h16-views`, `h16-own-checks`, `h16-own-cases` | release 1.2: its copy's flow to GDS, views, own checks and failing cases |
| `make h16_1_3-gds`, `h16_1_3-views`, `h16_1_3-own-checks`, `h16_1_3-own-cases` | release 1.3 likewise, with its gate check, SDC check and model check among the own checks; `h16_1_3-lef` and `h16_1_3-port-lag` hold its abstract to 1.2's and its clk_s port lag under 60 ps |
| `make 1_1_2-gds`, `1_1_2-views`, `1_1_2-own-checks`, `1_1_2-own-cases` | release 1.1.2: its copy's flow to GDS, views, own checks with the SDC check, model check and abstract against 1.1.1's, and their failing cases |
| `make h16_1_3_1-gds`, `h16_1_3_1-views`, `h16_1_3_1-own-checks`, `h16_1_3_1-own-cases` | release 1.3.1 likewise, by 1.3's targets under 1.3.1's names (`h16_1_3_1-lef`, `-port-lag` too) |
| `make reset-axi-case`, `reset-axi-fixed` | the directed AXI test under `rst_n`: it must catch a transfer taken in reset on the 1.1.1 and 1.3 copies, and pass on both with the mend |
| `make h16_1_3-mutant-compare MUTANT=14` (92, 98, probe) | a surviving mutant's copy beside the unchanged RTL in every bench run, every output compared at every clock edge |
| `make h16_1_3-power-derivation`, `h16_1_3-power` | access counts, the derived power per port group, and the measured power beside it |
| `make release-check RELEASE=1_3` (`1_0`, `1_1`, `1_1_1`, `1_1_2`, `1_2`, `1_3_1`, with `RELEASE_BUILD`) | a rebuilt release's netlist, SPEF and dates-free GDS against its record |
| `make h16_1_3-integration-tables` (`integration-tables`, `h16-`, `erratum-`) | the generated tables of the integration notes |

| Folder | Content |
|---|---|
| doc/ | specification, interface, design review, integration notes |
| rtl/, model/, tb/ | release 1.0's RTL, reference model and bench |
| eco/, erratum/, h16/, h16_1_3/, axi_reset/ | the patches, layout settings, stages and make includes of releases 1.1, 1.1.1, 1.2, 1.3, and 1.1.2 with 1.3.1 |
| constraints/, flow/, scripts/ | SDC, layout stages, own checks |
| tools/ | tool commands, synthesis script, tool versions |
| signoff/ | sign-off configurations, locked limits, open items (signoff/pending) |
| views/ | hand-off abstracts and timing models of 1.0, 1.1 (views/1_1), 1.1.1 (views/1_1_1), 1.1.2 (views/1_1_2), 1.2 (views/h16), 1.3 (views/h16_1_3) and 1.3.1 (views/h16_1_3_1) |
| runs/ | run table and records |
