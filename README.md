# Gondalen-IMC

Gondalen-IMC is the neural-network intermodulation canceller of a multiband
FDD radio unit. A two-layer time-delay network predicts, from three transmit
bands, the interference that they leave in one receive band, and a training
engine adapts the network from an observation of that band. The block is one
flat level, `imc`, in ASAP7 at a 1474.56 MHz core clock, with H = 12 hidden
lanes and 31 SRAM macros.

<img src="runs/h12_signoff.png" width="400" alt="Routed imc, cell density">

**Status: not signed off.** The layout routes clean and meets setup and hold
at the router's own extraction, but the whole sign-off has open items, listed
in signoff/pending and below.

## Targets and results

Figures come from the runs named, on the commits named. "est." marks a figure
that rests on the typical-only SRAM views.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Cancellation throughput | 1 sample / 12 clk_pll cycles | 12 | bench workload, commit 63fbfcd |
| Training rate | 1 update / 8 frames | 8 | bench workload, commit 63fbfcd |
| Update to bank swap | 48 clk_half cycles | 40 (RTL assertion in every run) | bench, commit 63fbfcd |
| Placed instances | about 85,000 | 87,017 logic cells | h12_signoff, commit 7dc12a0 |
| Utilization (routed) | 62% | 61.5% | h12_signoff, commit 7dc12a0 |
| SLVT share | at most 25% | 13.1% | h12_signoff, commit 7dc12a0 |
| Setup at SS (router's extraction) | 0 ps | +11.5 ps, est. | h12_signoff, commit 7dc12a0 |
| Hold at SS and FF (router's extraction) | 0 ps | +0.5 ps, est. | h12_signoff, commit 7dc12a0 |
| Sign-off setup, func at SS | 0 ps | -165 ps (scan_in into a chain, see pending) | h12_signoff, commit 2f62715 |
| Sign-off hold, shift at FF | 0 ps | -41 ps (port inputs, see pending) | h12_signoff, commit 2f62715 |
| Insertion clk_pll / aclk at SS | 380 ps | 361.9 / 141.5 ps | h12_signoff, commit 7dc12a0 |
| Insertion clk_half / clk_s at SS | 450 ps | 380.0 / 285.5 ps | h12_signoff, commit 7dc12a0 |
| Skew within a domain | 60 ps | 129.8 ps clk_pll at SS (missed) | h12_signoff, commit 7dc12a0 |
| Skew between clk_pll, clk_half, clk_s | 60 ps | 80.3 ps at SS (missed) | h12_signoff, commit 7dc12a0 |
| Router DRC and antenna violations | 0 | 0 and 0 | h12_signoff, commit 7dc12a0 |
| LVS | clean | pass | h12_signoff, commit 2f62715 |
| Equivalence, final netlist to RTL | proved | pass | h12_signoff, commit 7dc12a0 |
| Line and branch coverage | 90% | 100% and 98.5% | sign-off coverage, commit 0dd0cc6 |
| Static IR drop | 3% per rail | not yet measured | |

The table is updated from each whole sign-off; runs/ holds each run's record.

## What is closed and what is open

Closed: the specification (doc/spec.rst) and the interface (doc/interface.rst),
the bit-exact reference model (model/), the full RTL (rtl/), the self-checking
testbench with nine runs that all pass in Verilator and in the simulator, the
clocking and AXI unit benches, the constraints of both modes and of the flow
(constraints/), and a flow that takes the full design from RTL to GDS
(flow/, Makefile). Early sign-off (constraints, exceptions, taps) passes on
the placed design. The RTL is frozen at commit f9e6262, its last functional change (see runs/README.rst).

Open, each listed in signoff/pending with its figure:

- skew within clk_pll and clk_half (the pending macros' clock pins) and
  between clk_pll and clk_s in the output stage;
- the sign-off items that the first whole run failed (port buffers, the func
  scan-input path, shift hold at port inputs), whose fixes are in the flow but
  not yet seen by a whole sign-off;
- DRC, IR drop, power and gate-level simulation, which no whole sign-off has
  reported yet.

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
