# Gondalen-IMC

Gondalen-IMC is the neural-network intermodulation canceller of a multiband
FDD radio unit. A two-layer time-delay network predicts, from three transmit
bands, the interference that they leave in one receive band, and a training
engine adapts the network from an observation of that band. The block is one
flat level, `imc`, in ASAP7 at a 1474.56 MHz core clock, with H = 12 hidden
lanes and 31 SRAM macros.

<img src="runs/neighbor_edges.png" width="400" alt="Routed imc, cell density">

**Status: signed off.** The whole sign-off (`signoff run signoff/imc.toml
--record`) gave SIGNOFF PASS on the layout of commit 71b46fb, 28 checks passed
(runs/neighbor_edges.rst), and the project's own checks (clocks, utilization,
reset simulation, scan shift, equivalence, floorplan and route checks, and
their failing cases) pass on the same layout. The layout of commit 34900f3
gave the same figures, and the table names it where a figure was first
measured.

## Targets and results

Figures come from the runs named in runs/, on the commits named. Every figure
that rests on the SRAM macros' typical-only views is an estimate. "sign-off"
means the whole `signoff run` on the layout of that commit.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Cancellation throughput | 1 sample / 12 clk_pll cycles | 12 | sign-off bench, 34900f3 |
| Training rate | 1 update / 8 frames | 8 | sign-off bench, 34900f3 |
| Update to bank swap | 48 clk_half cycles | 40 (RTL assertion in every bench run) | sign-off bench, 34900f3 |
| Placed instances | about 85,000 | 85,547 | sign-off placement, 34900f3 |
| Utilization (routed) | 62% | 61.0% | sign-off placement, 34900f3 |
| SLVT share | at most 25% | 15.6% | own check, 34900f3 |
| Setup at SS with 5% OCV, both modes | 0 ps | +14.8 ps (est.) | sign-off slack, 34900f3 |
| Hold at SS and FF, both modes | 0 ps | +6.1 ps (est.) | sign-off slack, 34900f3 |
| Insertion clk_pll / aclk at SS | 380 ps | 346.5 / 359.4 ps | own clock check, 34900f3 |
| Insertion clk_half / clk_s at SS | 450 ps | 361.0 / 359.1 ps | own clock check, 34900f3 |
| Skew within a domain, SS and FF | 60 ps | 35.6 ps (clk_half at SS) | own clock check, 34900f3 |
| Skew between clk_pll, clk_half, clk_s, SS and FF | 60 ps | 28.8 ps | own clock check, 34900f3 |
| Port skew (sign-off clocks) | 5% or 30 ps | 11.4 ps (clk_s at SS) | sign-off clocks, 34900f3 |
| Static IR drop | 3% per rail | 2.04% | sign-off ir, 34900f3 |
| DRC, LVS, router violations | clean | pass, pass, 0 | sign-off, 34900f3 |
| Equivalence, final netlist to RTL | proved | pass | sign-off equiv, 34900f3 |
| Line and branch coverage | 90% | 100% and 98.8% | sign-off coverage, 34900f3 |
| Mutants, all and control | 85% and 70% | 100% and 85% | sign-off mutants, 34900f3 |

Sign-off's own timing is flat, because the block is one level. The insertion
and skew figures come from the project's clock check (scripts/check_clocks.tcl),
which sign-off does not measure. The tree is delayed at its roots towards the
neighbors' 380 and 450 ps, and every port is timed against the neighbor's
clock edge (specification, sections Insertion towards the neighbors and Timing
budgets).

## What is closed and what is open

Closed: the specification (doc/spec.rst) and the interface (doc/interface.rst),
the bit-exact reference model (model/), the full RTL (rtl/), the self-checking
testbench with twelve runs that all pass in Verilator and in the simulator, the
clocking and AXI unit benches, the constraints of both modes and of the flow
(constraints/), and a flow that takes the full design from RTL to GDS
(flow/, Makefile). The design review (doc/design_review.rst) holds R1 to R21,
each with the run that covers it. The RTL is frozen at commit 5650fb4 (see
runs/README.rst).

The whole sign-off passes on the layouts of commits 34900f3 and 71b46fb, and
signoff/pending and tb/pending are empty. `make signoff` then ran from a clean checkout of
commit c3baa06: it rebuilt the same stages (same content keys), gave SIGNOFF
PASS with the recorded figures matched, and every own check and failing case
passed. `make views` on that build wrote the LEF, the SS and FF Liberty models,
the netlist, the SPEF and the SDC of both modes.

Known weaknesses:

- The clk_s port registers are clocked about 109 ps before the neighbors'
  clk_s edge at SS. The lag is timed at every clk_s port, but the trees are
  not balanced there to 60 ps (runs/neighbor_edges.rst).
- Strobes closer than 16 clk_pll cycles can make a frame use the previous
  frame's taps (interface document, Clocks and phase).
- After a LOOP_DELAY write, a tap fetch that falls due while the previous one
  still runs may be made or skipped (interface document, Observation beats),
  and no bench case exercises that window.
- Three mutants in control logic survive with no test that can see them from
  the ports: two keep the front end's history read pending, one keeps a
  lane's output-term register enabled where it reloads the same value.
- The own clock check measures without derates and at most four paths per
  endpoint.
- Gate-level simulation and the own simulations use cell models made from the
  platform's RVT models for every threshold.
- The Liberty models leave out path exceptions with -through or -to (the
  crossing bounds and the reset paths), so they can be tighter than the
  block's own timing at those ports.

## Using it

You need the installed `signoff` command, which is the project's sign-off, and
the tools that tools/README.rst lists with the step that each runs.

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks, the flow through routing, early sign-off, floorplan and route checks |
| `make bench` | the model's self-test, the unit benches and every bench run in Verilator and the simulator |
| `make cases` | regenerates tests/cases from the reference model |
| `make route`, `make gds` | the flow by stages; each stage restarts from the last saved database |
| `make signoff` | rebuilds to GDS from a clean checkout and runs the whole sign-off and the own checks |
| `make views` | the hand-off views: LEF, Liberty per corner, netlist, SPEF |

Make `build/` a link to a folder outside the checkout if you want results to
survive a fresh clone. The whole sign-off takes about 30 minutes and up to
36 GB at this size, so run one at a time.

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
| runs/ | run table and records |
