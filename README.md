# Gondalen-IMC

Gondalen-IMC is the neural-network intermodulation canceller of a multiband
FDD radio unit. A two-layer time-delay network predicts, from three transmit
bands, the interference that they leave in one receive band, and a training
engine adapts the network from an observation of that band. The block is one
flat level, `imc`, in ASAP7 at a 1474.56 MHz core clock. Releases 1.0 and 1.1
have H = 12 hidden lanes and 31 SRAM macros; release 1.2 is the derivative
`imc_h16`, with H = 16 lanes and 39 macros in a larger outline.

<img src="runs/h16_closure.png" width="360" alt="Routed imc_h16 of release 1.2: four stacked weight columns, history macros west, pending macros east">

**Release 1.2 is commit 150466e, the 16-lane derivative `imc_h16`.**
`make signoff` from a clean checkout of it rebuilt 1.0, 1.1 and the derivative
to their release records, gave SIGNOFF PASS for all three (30, 31 and 30
checks), and passed every own check, model check and failing case; it ran
alone and exited 0 after 3 h 1 min, with at most 24.9 GB in use
(runs/release_1_2.rst, section make signoff). `signoff run
signoff/imc_h16.toml --release` gave SIGNOFF PASS (30 checks) on the layout
that this make signoff built, and CI passed 14 of 14 steps on commit 150466e.

**Release 1.1 is commit 9d97777, signed off with nothing open.** Its layout is
the release 1.0 layout with one functional ECO, 39 cells that make a refused
weight read return 0 (runs/eco_1_1.rst, design review R25). Release 1.0 is
commit 04cdd3a (runs/release_1_0.rst, runs/release_1_1.rst). Their views stay
in views/ and views/1_1. Because release 1.1 is an ECO and release 1.2 a
derivative of it, their RTL, model and bench changes are patches in eco/ and
h16/ that make applies to copies, and the working tree's rtl/, model/, tb/ and
flow/ are those of 1.0 (the flow scripts also build the derivative).

**Release 1.3, the 16-lane block with its idle macro ports clock-gated, is
under work and not released.** `imc_h16_1_3` is release 1.2 with 43 macro
clock gates, the same function, ports, pins and outline. Its first layout gave
SIGNOFF PASS (29 checks) at 157.0 mW against the 170 mW goal and the derived
156.7 mW, with setup +6.1 ps and hold +0.6 ps, and every own check and failing
case passed on it (runs/power_1_3.rst). Its views, self-contained SDC, model
check, release run and sums, and make signoff with all four releases are still
to come, and CI does not build 1.3 yet. `.ci/run` on a clean clone of commit
b59bf6f with an empty HOME passed 14 of 14 steps in 1,307 s.

## Targets and results

Each figure names its run. For release 1.1 the runs are those on its layout
(runs/release_1_1.rst), whose figures the clean-checkout sign-off of commit
9d97777 matched. For release 1.2 they are those on the derivative's layout,
built from the flow of commit 5d917d4 and rebuilt byte-equal since
(runs/h16_closure.rst, runs/release_1_2.rst). "sign-off" is the whole
`signoff run` on that layout; "own" is the project's own check of the same
layout. Every figure that rests on the SRAM macros' typical-only views is an
estimate (est.).

| Target | Limit | Release 1.1 (H = 12) | Run | Release 1.2 (H = 16) | Run |
|---|---|---|---|---|---|
| Cancellation throughput | 1 sample / 12 clk_pll cycles | 12 | sign-off bench | 12 | sign-off bench |
| Training rate | 1 update / 8 frames | 8 | sign-off bench | 8 | sign-off bench |
| Update to bank swap | 48 clk_half cycles | 40 | fixed schedule (specification, Training engine); RTL assertion in every bench run | 40 | the same schedule, which the derivative's patch leaves as it is; RTL assertion in every bench run |
| Die area (outline goal) | 1.1: at most 27,700 um2; 1.2: at most 34,700 um2 | 27,695 um2 (202.72 x 136.62 um) | sign-off goals | 34,676 um2 (226.91 x 152.82 um) | sign-off goals |
| Placed instances | 1.1: about 85,000; 1.2: within 224,000 synthesized cells | 85,684 | sign-off placement | 111,025 (98,087 synthesized) | sign-off placement, size |
| Utilization (routed) | 1.1: 62%; 1.2: 61.5 to 62.5% | 62.2% | sign-off placement | 62.3% | own utilization, sign-off placement |
| SLVT share | at most 25% | 21.7% | own utilization | 19.6% | own utilization |
| Setup at SS with 5% OCV, both modes | 0 ps | +30.7 ps (est.) | sign-off slack | +10.5 ps (est., func SS) | sign-off slack, release run |
| Hold at SS and FF, both modes | 0 ps | +4.8 ps (est., shift FF) | sign-off slack | +6.2 ps (est., FF) | sign-off slack, release run |
| Insertion clk_pll / aclk at SS | 380 ps | 372.8 / 365.7 ps | own clock check | 367.8 / 369.1 ps | own clock check |
| Insertion clk_half / clk_s at SS | 450 ps | 377.7 / 406.7 ps | own clock check | 389.1 / 414.9 ps | own clock check |
| Macro clock pin to its data partners, SS / FF | 60 ps | 26.6 / 29.5 ps | own clock check (by pin, runs/clock_check_pins.rst) | 26.6 / 19.8 ps | own clock check |
| Skew within a domain, SS and FF | 60 ps | 29.5 ps (clk_half at FF) | own clock check | 15.8 ps (clk_s at SS) | own clock check |
| Skew between clk_pll, clk_half, clk_s, SS and FF | 60 ps | 55.2 ps (clk_half to clk_s at SS) | own clock check | 58.2 ps (SS) | own clock check |
| Mean register arrival at SS, clock check's reading, clk_pll / aclk / clk_s | 1.1: at least 355 / 360 / 398 ps; 1.2: at least 345 / 360 / 392 ps, clk_s at most 399 | 357.9 / 365.2 / 401.4 ps | own clock check (integration notes, Clocks and insertion) | 356.2 / 368.2 / 395.4 ps | own clock check |
| Neighbors' edges at SS in the functional constraints, clk_pll / clk_s / aclk | at or after 380 / 450 / 380 ps | 373.9 / 443.1 / 378.1 ps, a known weakness (below) | sign-off lags (integration notes, Port timing) | 382.3 / 450.9 / 381.0 ps | own constraint timing (make h16-check-sdc) |
| Lag to the neighbors' clk_s edge at SS | below 60 ps | 58.1 ps from the mean of all clk_s registers (391.9 ps) | sign-off lags | 55.2 ps from the port registers' mean (394.8 ps) | sign-off clocks |
| Port skew (sign-off clocks) | 5% or 30 ps | 10.0 ps (clk_half at SS) | sign-off clocks | 22.3 ps (clk_s at SS, of 135.6 ps) | sign-off clocks |
| Static IR drop | 3% per rail | 1.97% | sign-off ir | 2.74% (VSS) | sign-off ir |
| Power on the sign-off workload | | 161.0 mW (est.) | sign-off power | 199.1 mW (est.) | sign-off power |
| DRC, LVS, router violations | clean | pass, pass, 0 | sign-off drc, lvs, routing | pass, pass, 0 | sign-off drc, lvs, routing |
| Equivalence, final netlist to synthesis and RTL | proved | pass | sign-off equiv, rtl | pass | sign-off equiv, rtl |
| Line and branch coverage | 90% | 100% and 98.8% | sign-off coverage | 100% and 98.9% | sign-off coverage |
| Mutants, all and control | 85% and 70% | 100% and 85% | sign-off mutants | 100% and 85% | sign-off mutants |
| Timing models against the block | no port kinder than 1 ps | at most 0.45 ps kinder | own model check | at most 0.42 ps kinder (s_axi_wdata[16], func SS) | own model check |
| Written SDC against the sourced one | same worst endpoint and slack | not applicable: the released SDC sources no project file | | same in all 4 mode and corner runs | own SDC check |
| Pin edges and order against release 1.1 | same on every edge | not applicable | | same | own pin order check |
| ECO cells added, moved | at most 64, none | 39, 0 | sign-off frozen | not an ECO | |
| ECO frozen pins, pin order, outline, clock tree, placement | unchanged | 0 changes | sign-off frozen | not an ECO | |

Sign-off's own timing is flat, because the block is one level. The insertion
and skew figures come from the project's clock check (scripts/check_clocks.tcl),
which sign-off does not measure, and the neighbors' edges from the project's
constraint timing (scripts/sdc_timing.tcl). The tree is delayed at its roots and
at the clk_s gates towards the neighbors' 380 and 450 ps, and every port is
timed against the neighbor's clock edge (specification, sections Insertion
towards the neighbors and Timing budgets).

## What is closed and what is open

Closed: the specification (doc/spec.rst) and the interface (doc/interface.rst),
the bit-exact reference model (model/), the full RTL (rtl/), the self-checking
testbench with twelve runs that all pass in Verilator and in the simulator, the
clocking and AXI unit benches, the constraints of both modes and of the flow
(constraints/), and a flow that takes the full design from RTL to GDS
(flow/, Makefile), with an ECO stage between routing and the final stage
(runs/eco_stage.rst). The hand-off views (views/, views/1_1 and views/h16: the
LEF abstract and timing models of the func and shift modes at SS and FF) are
kept in git, sign-off compares them with the ones just built, and the model
check finds no port kinder through a model than in the block
(runs/model_check.rst). The integration notes (doc/integration.rst) cover the
pins, supplies, clocks, budgets, sequences, scan chains, power and macros of
the released block and of the derivative. The design review
(doc/design_review.rst) holds R1 to R30 for the released design, and C1 to C6
and D1 to D6 for the derivative, each with the run that covers it. The RTL is
frozen at commit 5650fb4 (see runs/README.rst).

Release 1.1 closes the refused weight read. The interface document states its
data (0 from 1.1 on, undefined in 1.0), the specification tabulates every
synthesis warning with its disposition and an RTL assertion on each
unreachable index, and the integration notes give the rule for changing
scan_mode. The patched bench's axi run checks 20 refused reads and 13 refused
writes and fails on the 1.0 RTL in both simulators (`make eco-axi-1_0`). The
ECO's layout stages lock every start cell, route the 78 changed nets with
every other wire held, and refuse a moved or resized start cell and a changed
clock wire (runs/eco_1_1.rst).

Release 1.2 closes the derivative: its lanes 12 to 15 in the register map,
its outline, clock tree with a branch of its own for each macro clock pin,
port registers on clk_s, pins in the released order, self-contained SDC per
mode, views, model check and integration notes (runs/h16_first_pass.rst,
runs/h16_closure.rst, runs/release_1_2.rst).

signoff/pending lists the three mutants of 1.3's gate enables that survive the
locked bench (design review M1). On the 1.0 layout the flow's own ECO stage (make
eco) found nothing to repair, so it changed no cell or wire; its repair was
shown on a test case with tightened clocks.

Open, and known weaknesses:

- Released constraints: the functional constraints of releases 1.0 and 1.1
  time the ports against neighbors' edges from least mean arrivals that the
  clock check judges in its own reading (latest rising arrival, no derates),
  while the constraints read the mean midway between the earliest and latest
  derated arrival. On their layout that puts the modelled neighbors' edges at
  SS 6.1 ps (clk_pll), 6.9 ps (clk_s) and 1.9 ps (aclk) before the insertion
  limits, so those ports are timed that much too kindly. The releases stay as
  released; the derivative takes its least means in the constraints' reading
  and its SDC check holds every edge at or after its limit (design review C6,
  specification, section The 16-lane derivative).
- The derivative's flow constraints keep the clock check's least means (392
  and 360 ps), with which its layout was made, so the flow times its clk_s
  ports against an edge about 9 ps earlier than sign-off does. Changing them
  changed the layout from the clock tree on, so they change with the
  derivative's next layout.
- The derivative's worst pair between domains keeps 1.8 ps of its 60 ps
  limit, and its drop on VSS 0.26 points of its 3% limit, at the north-east
  trunk driver beside the heads of the clk_pll macro branches.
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
- The released clk_s registers are clocked about 58 ps before the neighbors'
  450 ps clk_s edge at SS as sign-off extracts the tree, and the worst pair
  between domains is within 4.8 ps of the 60 ps skew limit, so clk_s cannot
  come later without a finer tree (runs/outline_62.rst).
- Strobes closer than 16 clk_pll cycles can make a frame use the previous
  frame's taps (interface document, Clocks and phase).
- After a LOOP_DELAY write, a tap fetch that falls due while the previous one
  still runs may be made or skipped (interface document, Observation beats).
  Bench runs delays and observe drive that window, one each way. Which way
  it goes depends on internal timing, not on the ports.
- Three mutants in control logic survive in the released design: two keep the
  front end's history read pending, one keeps a lane's output-term register
  enabled. Each changes a register but no port (design review R23). Sign-off's
  design check bars a testbench that reaches inside the design, so no test can
  see them. In the derivative a fourth, lane 12's sum_done reset value
  inverted (mutant 96), survives for the same reason (design review D6).
- The own clock check measures the flow's extraction without derates and takes
  the latest rising arrival, and reads the clock tree 8 to 12 ps later than
  sign-off does (specification, section The 16-lane derivative).
- The clock check's least mean arrivals stand in both SDC files and in the
  clock check, and must be changed together. The derivative's stand in its
  layout settings (h16/layout.tcl), and its constraints' own in its SDC files.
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
`h16-src`) and signed off with signoff/imc_h16.toml. Its specification is the
section The 16-lane derivative of doc/spec.rst, its register map the section of
the same name in doc/interface.rst, its integration notes the section of the
same name in doc/integration.rst, and its records runs/h16_first_pass.rst,
runs/h16_closure.rst (with the layout picture) and runs/release_1_2.rst. Its
hand-off views (the abstract and the func and shift models at SS and FF, from
the self-contained SDCs that make writes) are kept in views/h16, and sign-off
compares them with the built ones.

CI builds the derivative's flow through detailed routing beside the released
one, with its route check and equivalence. `.ci/run` on a clean clone of commit 150466e with an empty HOME passed 14
of 14 steps in 1,095 s (runs/release_1_2.rst, section CI).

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
| `make signoff` | from a clean checkout: rebuilds 1.0 to GDS and its views and checks it against the release 1.0 record, applies the ECO and checks 1.1 against its record, builds the derivative from its patched copy and checks it against the release 1.2 record, and runs the whole sign-off, the own checks, the model check and their failing cases of all three |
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
| `make h16-sdc`, `h16-check-sdc`, `h16-check-sdc-case` | the derivative's self-contained SDC per mode; the routed block timed under it and under the sourced SDC, with the neighbors' edges at SS held at or after their limits; and its failing cases (a longer output delay, the clock check's least mean for clk_s) |
| `make h16-views`, `h16-copy-views` | the derivative's hand-off views (GDS, LEF abstract, a Liberty model per mode and corner, netlist, SPEF, SDC), and the copy of the abstract and models to views/h16 |
| `make h16-check-models`, `h16-check-models-case` | each derivative model timed in a one-block top against the routed block, and its failing case (a setup arc 20 ps shorter) |
| `make h16-release-check` (`make release-check RELEASE=1_2 RELEASE_BUILD=build/imc_h16`), `h16-release-check-case` | the rebuilt derivative's netlist, SPEF and dates-free GDS against runs/release_1_2.rst, and the failing cases of that comparison |
| `make h16-integration-tables` | regenerates the derivative's tables of the integration notes |
| `make h16_1_3-src`, `make h16_1_3-gds` | the copy of release 1.3 under build/imc_h16_1_3/src (1.2's copy with h16_1_3/rtl.patch), and its flow to GDS with its own flow SDC and settings |
| `make h16_1_3-check-clocks` and the other `h16_1_3-` own checks, each with its `-case` | the own checks on the 1.3 layout, pin order against the 1.2 final DEF |
| `make h16_1_3-gate-check`, `h16_1_3-gate-check-case` | every bench run with a checker that each macro clock pin rises exactly at the edges where the 1.2 port was enabled, in both simulators, and its failing cases |
| `make h16_1_3-power-derivation`, `h16_1_3-power` | the access counts on the sign-off workload, the power per port group derived from the 1.2 release sign-off, and the 1.3 sign-off's power beside it |

Make `build/` a link to a folder outside the checkout if you want results to
survive a fresh clone. The whole sign-off takes about 30 minutes and up to
36 GB at this size, so run one at a time. The views and the model check add
about 20 minutes. `make signoff` with all three releases took 3 h 1 min with 8 threads and
at most 24.9 GB (make signoff of commit 150466e).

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
| views/ | hand-off abstract and timing models of 1.0, written by `make views`, of 1.1 in views/1_1 and of 1.2 (the derivative) in views/h16 |
| eco/ | the release 1.1 patches, the ECO layout stages and their make include |
| h16/ | the 16-lane derivative's patches, layout settings and make include |
| h16_1_3/ | release 1.3's RTL patch, layout settings, gate check and make include |
| runs/ | run table and records |
