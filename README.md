# Gondalen-IMC

Gondalen-IMC is the neural-network intermodulation canceller of a multiband
FDD radio unit. A two-layer time-delay network predicts, from three transmit
bands, the interference that they leave in one receive band, and a training
engine adapts the network from an observation of that band. The block is one
flat level, `imc`, in ASAP7 at a 1474.56 MHz core clock, with H = 12 hidden
lanes and 31 SRAM macros.

<img src="runs/eco_1_1.png" width="400" alt="Routed imc with the ECO 1.1 cells highlighted">

**Release 1.1 is commit 9d97777, signed off with nothing open.** Its layout is
the release 1.0 layout with one functional ECO, 39 cells that make a refused
weight read return 0 (runs/eco_1_1.rst, design review R25). From a clean
checkout of that commit, `make signoff` rebuilt 1.0 to GDS with the 1.0
netlist and parasitics byte-equal to the release 1.0 sums, gave SIGNOFF PASS
for 1.0 (29 checks), applied the ECO and gave SIGNOFF PASS for 1.1 (30 checks,
frozen pins, pin order, outline, clock tree and placement unchanged), with
every own check, the model check and their failing cases passing for both.
`signoff run signoff/imc_1_1.toml --release` on that build gave SIGNOFF PASS
(runs/release_1_1.rst).

`make signoff` also compares each rebuilt release with its record (netlist,
SPEF, and GDS without its dates). From a clean checkout of commit 96794a2,
whose flow scripts also build the closed 16-lane derivative, the rebuilt 1.0
and 1.1 equalled their release records in all three files, both gave SIGNOFF
PASS again (1.0: 30 checks, 1.1: 31), and every own check, model check and
failing case of both passed, the clock check keyed by pin among them (exit
status 0, 1 h 58 min, with CI and the derivative's own checks running beside
it). The commits after it change records, documents and the tool notes, and
make the model check's block side and the derivative's SDC check share one
script, whose outputs on the derivative came out byte-equal.

Release 1.0 is commit 04cdd3a (runs/release_1_0.rst). Its views stay in
views/, and the 1.1 views are in views/1_1. The 1.1 abstract has the outline,
pins and pin shapes of 1.0, and only its obstructions changed where the new
cells and wires lie. Because release 1.1 is an ECO, its RTL, model and bench
changes are patches in eco/ that make applies to a copy, and the working tree's
rtl/, model/, tb/ and flow/ are those of 1.0.

## Targets and results

Figures come from the runs named in runs/, on the release 1.1 layout, and
were matched by the clean-checkout sign-off of commit 9d97777. Every figure
that rests on the SRAM macros' typical-only views is an estimate.
"sign-off" means the whole `signoff run` on that layout.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cancellation throughput | 1 sample / 12 clk_pll cycles | 12 | sign-off bench |
| Training rate | 1 update / 8 frames | 8 | sign-off bench |
| Update to bank swap | 48 clk_half cycles | 40 (RTL assertion in every bench run) | sign-off bench |
| Die area (outline goal) | at most 27,700 um2 | 27,695 um2 (202.72 x 136.62 um) | sign-off goals |
| Placed instances | about 85,000 | 85,684 | sign-off placement |
| Utilization (routed) | 62% | 62.2% | sign-off placement |
| SLVT share | at most 25% | 21.7% | own check |
| Setup at SS with 5% OCV, both modes | 0 ps | +30.7 ps (est.) | sign-off slack |
| Hold at SS and FF, both modes | 0 ps | +4.8 ps (est., shift at FF) | sign-off slack |
| Insertion clk_pll / aclk at SS | 380 ps | 372.8 / 365.7 ps | own clock check |
| Insertion clk_half / clk_s at SS | 450 ps | 377.7 / 406.7 ps | own clock check |
| Skew within a domain, SS and FF | 60 ps | 29.5 ps (clk_half at FF) | own clock check |
| Skew between clk_pll, clk_half, clk_s, SS and FF | 60 ps | 55.2 ps (clk_half to clk_s at SS) | own clock check |
| Lag to the neighbors' clk_s edge, SS / FF | below 60 ps | 51.2 / 31.6 ps | sign-off clock means |
| Port skew (sign-off clocks) | 5% or 30 ps | 10.0 ps (clk_half at SS) | sign-off clocks |
| Static IR drop | 3% per rail | 1.97% | sign-off ir |
| DRC, LVS, router violations | clean | pass, pass, 0 | sign-off |
| Equivalence, final netlist to the patched synthesis and RTL | proved | pass | sign-off equiv, rtl |
| Line and branch coverage | 90% | 100% and 98.8% | sign-off coverage |
| Mutants, all and control | 85% and 70% | 100% and 85% | sign-off mutants |
| Timing models against the block | no port kinder | at most 0.45 ps kinder, within the 1 ps tolerance | own model check |
| ECO cells added, moved (release 1.1 targets) | at most 64, none | 39, 0 | sign-off frozen |
| ECO frozen pins, pin order, outline, clock tree, placement | unchanged | 0 changes | sign-off frozen |
| ECO clock insertion and skew | within 1.0's figures | insertion and the worst pair between domains equal; three pairs 0.1 ps over | own clock check |

Sign-off's own timing is flat, because the block is one level. The insertion
and skew figures come from the project's clock check (scripts/check_clocks.tcl),
which sign-off does not measure. The tree is delayed at its roots and at the
clk_s gates towards the neighbors' 380 and 450 ps, and every port is timed
against the neighbor's clock edge (specification, sections Insertion towards
the neighbors and Timing budgets). The lag is the figure that the constraints
add at the sample ports, from sign-off's mean clk_s arrival.

## What is closed and what is open

Closed: the specification (doc/spec.rst) and the interface (doc/interface.rst),
the bit-exact reference model (model/), the full RTL (rtl/), the self-checking
testbench with twelve runs that all pass in Verilator and in the simulator, the
clocking and AXI unit benches, the constraints of both modes and of the flow
(constraints/), and a flow that takes the full design from RTL to GDS
(flow/, Makefile), with an ECO stage between routing and the final stage
(runs/eco_stage.rst). The hand-off views (views/: the LEF abstract and timing
models of the func and shift modes at SS and FF) are kept in git, sign-off
compares them with the ones just built, and the model check finds no port
kinder through a model than in the block (runs/model_check.rst). The
integration notes (doc/integration.rst) cover the pins, supplies, clocks,
budgets, sequences, scan chains, power and macros. The design review
(doc/design_review.rst) holds R1 to R30, and C1 to C5 and D1 to D6 for the 16-lane derivative, each with the run that covers it. The
RTL is frozen at commit 5650fb4 (see runs/README.rst).

Release 1.1 closes the refused weight read. The interface document states its
data (0 from 1.1 on, undefined in 1.0), the specification tabulates every
synthesis warning with its disposition and an RTL assertion on each
unreachable index, and the integration notes give the rule for changing
scan_mode. The patched bench's axi run checks 20 refused reads and 13 refused
writes and fails on the 1.0 RTL in both simulators (`make eco-axi-1_0`). The
ECO's layout stages lock every start cell, route the 78 changed nets with
every other wire held, and refuse a moved or resized start cell and a changed
clock wire (runs/eco_1_1.rst).

signoff/pending has no row for release 1.0 or 1.1; its one row is the 16-lane derivative's (below). On the 1.0 layout the flow's own ECO stage (make
eco) found nothing to repair, so it changed no cell or wire; its repair was shown on a test case
with tightened clocks.

Known weaknesses:

- Three pairs of the own clock check are 0.1 ps worse on the 1.1 layout than
  on 1.0 (clk_half within its domain at SS, 25.1 ps, and clk_pll with
  clk_half at FF), from the coupling of the ECO's new wires. Insertion and the
  worst pair between domains are unchanged.
- The ECO's layout script holds the decode of a refused access (address bits
  3 to 6 and 9 to 11) as written from the RTL, and its list of registers
  (eco/registers.txt) was taken from the RTL, so the script serves this patch
  alone.
- In release 1.0's bench an RTL assertion of the output stage can fire before
  the first reset from a random start (seeds 9, 12, 18 and 19 of power_up and
  reset_min, which the bench does not use). The 1.1 bench turns the design's
  assertions on once the reset has acted.
- The clk_s registers are clocked about 58 ps before the neighbors' 450 ps
  clk_s edge at SS as sign-off extracts the tree, and the worst pair between
  domains is within 4.8 ps of the 60 ps skew limit, so clk_s cannot come
  later without a finer tree (runs/outline_62.rst).
- Strobes closer than 16 clk_pll cycles can make a frame use the previous
  frame's taps (interface document, Clocks and phase).
- After a LOOP_DELAY write, a tap fetch that falls due while the previous one
  still runs may be made or skipped (interface document, Observation beats).
  Bench runs delays and observe drive that window, one each way. Which way
  it goes depends on internal timing, not on the ports.
- Three mutants in control logic survive: two keep the front end's history
  read pending, one keeps a lane's output-term register enabled. Each changes
  a register but no port (design review R23). Sign-off's design check bars a
  testbench that reaches inside the design, so no test can see them.
- The own clock check measures the flow's extraction without derates, and
  reads the clock tree about 9 ps slower than sign-off does.
- The least mean arrivals stand in both SDC files and in the clock check, and
  must be changed together. The derivative's stand in its own SDC files and
  its layout settings (h16/layout.tcl), under the same rule.
- Gate-level simulation and the own simulations use cell models made from the
  platform's RVT models for every threshold.
- The timing models are written by the router's timer and carry 1% more late
  clock derate to stay at or below the block's timing. A port on clk_s or
  clk_half is timed through them with a multicycle on clk_pll, and rst_n and
  aresetn carry the insertion in their setup arcs (integration notes, Timing
  with the models).

## The 16-lane derivative

`imc_h16` is the same block at H = 16 with 39 macros, built beside the
released design from a patched copy of the release 1.1 sources (h16/, make
`h16-src`) and signed off with signoff/imc_h16.toml. It is closed in its locked
outline. Its specification is the section The 16-lane derivative of
doc/spec.rst, its register map the section of the same name in
doc/interface.rst, and its records runs/h16_first_pass.rst and
runs/h16_closure.rst.

<img src="runs/h16_closure.png" width="400" alt="Routed imc_h16 after closure">

Figures of the closed layout, built by `make h16-gds` from the flow of commit
5d917d4, from the whole `signoff run signoff/imc_h16.toml --record` on it
(SIGNOFF PASS, 29 checks) and the own checks on the same layout:

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, training rate | 12 cycles, 8 frames | 12, 8 | sign-off bench |
| Synthesized cells, placed instances | within 224,000 cells | 98,087, 111,025 | sign-off size, placement |
| Die (outline goal) | at most 34,700 um2 | 34,676 um2 (226.91 x 152.82 um) | sign-off goals |
| Utilization (routed) | 61.5 to 62.5% | 62.3% | own check and sign-off |
| SLVT share | at most 25% | 19.6% | own check |
| Setup, both modes | 0 ps | +10.5 ps (est., func SS) | sign-off slack |
| Hold, both modes | 0 ps | +6.2 ps (est., FF) | sign-off slack |
| Insertion clk_pll / aclk at SS | 380 ps | 367.8 / 369.1 ps | own clock check |
| Insertion clk_half / clk_s at SS | 450 ps | 389.1 / 414.9 ps | own clock check |
| Macro pin to its data partners, SS / FF | 60 ps | 26.6 / 19.8 ps | own clock check |
| Skew within a domain, SS and FF | 60 ps | 15.8 ps (clk_s at SS) | own clock check |
| Skew between clk_pll, clk_half, clk_s | 60 ps | 58.2 ps (SS) | own clock check |
| Means at SS, clk_pll / aclk / clk_s | at least 345 / 360 / 392 ps, clk_s at most 399 | 356.2 / 368.2 / 395.4 ps | own clock check |
| clk_s port registers' mean at SS | above 390 ps | 394.8 ps (lag 55.2 ps) | sign-off clock timing |
| Static IR drop | 3% | 2.74% (VSS) | sign-off ir |
| Power on the workload | | 199.1 mW (est.) | sign-off power |
| DRC, LVS, router violations | clean | pass, pass, 0 | sign-off |
| Equivalence to the patched RTL | proved | pass | sign-off equiv, rtl |
| Coverage, lines and branches | 90% | 100%, 98.9% | sign-off coverage |
| Mutants, all and control | 85%, 70% | 100%, 85% | sign-off mutants |
| Pin order against the release | same on every edge | same | own check |
| Whole sign-off | | 51 min, its processes 21.1 GB | runs/h16_closure.rst |

Every own check passed on that layout (clock at SS and FF, utilization,
floorplan, route, reset and scan simulations, pin order), and each one's
failing case was refused on the derivative's inputs. The closure record has
the cause and fix of each first-pass miss.

The derivative's hand-off views (the abstract and the func and shift models at
SS and FF, from self-contained SDCs that make writes) are kept in views/h16,
and sign-off compares them with the built ones. Its release is still to come.

CI builds the derivative's flow through detailed routing beside the released
one, with its route check and equivalence. `.ci/run` on a clean clone of
commit 1b72794 with an empty HOME passed 14 of 14 steps in 1,245 s, the two
flows side by side in 189 and 360 s, while `make signoff` ran beside it.

Open on the derivative:

- The constraints place the neighbors' clk_s edge at sign-off's mean of all
  clk_s registers times 450/392. That mean is 384.5 ps at SS, under the
  392 ps least mean, which only the own check judges (395.4 ps), so the edge
  stands at 441.4 ps, 8.6 ps before the neighbors' 450 ps. It is listed in
  signoff/pending as imc_h16.least-mean-clk_s.
- The worst pair between domains keeps 1.8 ps of its 60 ps limit, and the
  drop on VSS 0.26 points of its 3% limit, at the north-east trunk driver
  beside the heads of the clk_pll macro branches.
- A control mutant new to the derivative survives (lane 12's sum_done reset
  value inverted). No port shows it (design review D6).
- The whole sign-off ran beside the own clock check on another layout, so its
  memory figure is that of its own processes.

## Using it

You need the installed `signoff` command, which is the project's sign-off, and
the tools that tools/README.rst lists with the step that each runs.

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks, the lock, design and bench of the 1.1 copy and the derivative, both flows through routing side by side, early sign-off, floorplan, route checks and equivalence of both |
| `make bench` | the model's self-test, the unit benches and every bench run in Verilator and the simulator |
| `make cases` | regenerates tests/cases from the reference model |
| `make route`, `make gds` | the flow by stages; each stage restarts from the last saved database |
| `make eco` | the ECO stage on the routed database (part of `make gds`) |
| `make signoff` | rebuilds 1.0 to GDS and the views from a clean checkout, checks it against the release 1.0 record, applies the ECO, checks 1.1 against its record, and runs the whole sign-off, the own checks and the model check of both releases |
| `make views` | the hand-off views: LEF, a Liberty model per mode and corner, netlist, SPEF, sums |
| `make check-models` | times each model in a one-block top and compares every port with the routed block |
| `make integration-tables` | regenerates the pin, supply, clock and scan tables of the integration notes |
| `make eco-src`, `make eco-synth` | the patched copy of release 1.1 under build/imc_1_1/src, and its synthesis |
| `make eco-gds` | the ECO layout stages on the 1.0 final database, to the 1.1 GDS |
| `make eco-views`, `make eco-own-checks` | the 1.1 views, and the own checks and model check on the 1.1 layout |
| `make eco-timing`, `make eco-lef`, `make eco-frozen-case` | the touched paths before and after, the abstract against 1.0's, the ECO's failing cases |
| `make release-check RELEASE=1_0` (or `1_1` with `RELEASE_BUILD`) | compares a rebuilt release's netlist, parasitics and GDS with its release record |
| `make h16-src`, `make h16-gds` | the derivative's patched copy under build/imc_h16/src, and its flow to GDS |
| `make h16-check-clocks`, `h16-check-utilization`, `h16-check-floorplan`, `h16-check-route`, `h16-sim-reset`, `h16-sim-scan`, `h16-check-pin-order` | the own checks on the derivative's layout; each has a `-case` target, its failing case on the derivative's inputs, and `h16-own-checks` and `h16-own-cases` run them all |
| `make h16-sdc`, `h16-check-sdc` | the derivative's self-contained SDC per mode, and the routed block timed under it and under the sourced SDC |
| `make h16-views`, `h16-copy-views`, `h16-check-models`, `h16-integration-tables` | the derivative's hand-off views, their copy to views/h16, the model check on them, and the derivative's tables of the integration notes |

Make `build/` a link to a folder outside the checkout if you want results to
survive a fresh clone. The whole sign-off takes about 30 minutes and up to
36 GB at this size, so run one at a time. The views and the model check add
about 20 minutes. `make signoff` with both releases takes about 70 minutes with 8
threads.

## Where things are

| Folder | Content |
|---|---|
| doc/ | specification, interface, design review, integration notes |
| rtl/ | SystemVerilog, one module per file, macros and clock cells behind wrappers |
| model/ | bit-exact reference model and the case generator |
| tb/ | top-level testbench, unit benches, simulation models of the macros and cells |
| tests/cases/ | generated bench cases and the failing inputs of the own checks |
| constraints/ | SDC of the func and shift modes, and the flow's own |
| flow/, scripts/ | layout stages and the own checks |
| tools/ | tool commands, synthesis script, tool versions |
| signoff/ | sign-off configuration, locked limits, open items |
| views/ | hand-off abstract and timing models of 1.0, written by `make views`, and of 1.1 in views/1_1 |
| eco/ | the release 1.1 patches, the ECO layout stages and their make include |
| h16/ | the 16-lane derivative's patches, layout settings and make include |
| runs/ | run table and records |
