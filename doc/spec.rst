Gondalen-IMC specification
==========================

Gondalen-IMC cancels the intermodulation that three transmit bands leave in
one receive band of a multiband FDD radio. A two-layer time-delay network
predicts the interference from the transmit samples, and a training engine
adapts the network from an observation of the receive band. The radio's
digital front end carries eight of these blocks, one per receive path.

The block is implemented flat in ASAP7, as one level named ``imc``, at a
1474.56 MHz core clock, with H = 12 hidden lanes and 2H + 7 = 31 SRAM macros
(section Size gives the choice of H).
What is seen at the ports and registers is given in the Gondalen-IMC interface
document. This document gives the function, the structure that implements it,
and the derivation of the main sizes and margins.

Function
--------

All arithmetic is two's complement. ``a >>> n`` is an arithmetic right shift,
which rounds toward minus infinity. ``satN(v)`` clamps v to the range of an
N-bit signed number. Products and sums are exact until a shift or a
saturation is written.

Taps
~~~~

A transmit beat of band b with samples I and Q gives three 10-bit taps:

.. list-table::
   :header-rows: 1

   * - Tap
     - Value
   * - in-phase
     - I >>> 6
   * - quadrature
     - Q >>> 6
   * - envelope
     - min((\|I\| + \|Q\|) >> 7, 511), with \|-32768\| = 32768

The envelope is the L1 magnitude, which needs no multiplier. Each band keeps
its last four beats. The tap vector of frame n holds 36 taps x_j, j = 0 to 35,
with j = 12 b + 3 k + s for band b, delay k (0 for the newest beat, 3 for the
oldest) and signal s (0 in-phase, 1 quadrature, 2 envelope). Word c of a frame
(c = 0 to 11) is the triple x_3c, x_3c+1, x_3c+2, which is band c / 4 at delay
c mod 4.

Hidden lanes
~~~~~~~~~~~~

Lane l holds 36 input weights w_lj, a bias b_l, and two output weights u_l
(in-phase) and v_l (quadrature), all 15-bit signed. For frame n:

.. code-block:: text

   S_l = sum over j of ((x_j * w_lj) >>> 6)  +  b_l * 128
   t_l = S_l >>> 14

Each product is at most 2^23 in magnitude, so after the shift it is at most
2^17. Thirty-six of them and the bias stay within 6,815,616, below 2^23, so
the 24-bit sum never overflows. t_l lies in -512 to 511. The activation a_l
(8-bit signed) and the derivative d_l (8-bit unsigned) are a piecewise-linear
tanh of m = \|t_l\|:

.. list-table::
   :header-rows: 1

   * - m
     - \|a_l\|
     - d_l
   * - 0 to 63
     - m
     - 128
   * - 64 to 191
     - 64 + ((m - 64) >> 1)
     - 64
   * - 192 to 512
     - 127
     - 8

a_l takes the sign of t_l. A value of 128 in a_l or d_l stands for 1.0.

Output
~~~~~~

.. code-block:: text

   P_I = sum over l of (a_l * u_l)        P_Q = sum over l of (a_l * v_l)
   cancel_i = sat16((P_I >>> 6) + OUT_BIAS.I)
   cancel_q = sat16((P_Q >>> 6) + OUT_BIAS.Q)

Training
~~~~~~~~

An update for training frame g uses the observation (r_I, r_Q) of frame g, the
cancellation sample (c_I, c_Q) that frame g produced, frame g's taps x_j, and
each lane's a_l and d_l from frame g's forward pass. The weights on the right
of each line are those in the master at the start of the update. STEP is the
CONTROL field of that time.

.. code-block:: text

   e_I  = sat10((c_I - r_I) >>> 6)         e_Q = sat10((c_Q - r_Q) >>> 6)
   q_l  = sat10((e_I * u_l + e_Q * v_l) >>> 14)
   δ_l  = (q_l * d_l) >>> 7
   w_lj = sat15(w_lj - ((δ_l * x_j) >>> STEP))
   b_l  = sat15(b_l  - ((δ_l * 64) >>> STEP))
   u_l  = sat15(u_l  - ((e_I * a_l) >>> STEP))
   v_l  = sat15(v_l  - ((e_Q * a_l) >>> STEP))

δ_l lies in -512 to 511. A commit pass and the restore pass copy the master as
it is.

Weight storage
~~~~~~~~~~~~~~

Each lane has a master macro (fakeram_32x46, single port, clk_half) and a copy
macro (fakeregfile_32x46, written on clk_half, read on clk_pll). A 46-bit word
holds three weights and a parity bit:

.. list-table::
   :header-rows: 1

   * - Bits
     - Content
   * - [14:0]
     - first weight
   * - [29:15]
     - second weight
   * - [44:30]
     - third weight
   * - [45]
     - even parity: the XOR of bits [44:0]

Master addresses 0 to 12 hold words 0 to 12 (interface document, section
Registers). The copy macro holds two banks: bank k, word c at address 16 k + c,
for c = 0 to 11. Word 12 (bias and output weights) is read at the end of the
frame, so it lives in two lane registers, one per bank, rather than in the
macro. The copy macros' write masks are tied high, because every write is a
whole word. Parity is checked on every master read of a pass or of a weight
read, and counted in PARITY_ERRORS. A word read with bad parity is used as
read. Copies and lane registers keep no parity.

Every pass reads each master word once: an update, a commit and the restore
each read 13 words.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period (ps)
     - Runs
   * - clk_pll
     - port, through the root scan mux
     - 678.168
     - tap bus, lanes, output sums, pending-store writes, phase counter
   * - clk_half
     - leaf clock gates on clk_pll
     - 1356.336
     - training engine, master macros, copy write ports, pending-store reads
   * - clk_s
     - leaf clock gates on clk_pll
     - 2712.672
     - sample port registers, envelope, taps, history
   * - aclk
     - port, through the root scan mux
     - 1356.336
     - AXI4-Lite slave
   * - scan_clk
     - port
     - 10000
     - every flop in shift mode

The divided clocks come from integrated clock gates (ICG cells of the kit),
not from divider flops. A 2-bit phase counter on clk_pll produces one-cycle
enables, and each gate passes one clk_pll pulse in two (clk_half) or four
(clk_s). Each gate's enable is registered next to it on clk_pll, so the enable
for an edge is decided on the clk_pll edge before it.

.. list-table::
   :header-rows: 1

   * - Gate
     - Clock
     - Serves
   * - u_gate_s_west
     - clk_s
     - transmit capture, taps, history
   * - u_gate_s_east
     - clk_s
     - observation capture, cancellation output
   * - u_gate_half_east
     - clk_half, free
     - training control, register block, crossing, pending-store reads
   * - u_gate_train_east
     - clk_half, training
     - training engine datapath
   * - g_lane[i].u_gate_train
     - clk_half, training
     - lane i's training slice and its two macros

The training gates are open while a pass runs, while a weight access is
pending, and while the core is in reset, so that the flops behind them see
their reset. The idle enable is folded into the gate's own registered enable,
so no flop sits behind two gates. Every path between clk_pll, clk_half and
clk_s is timed as synchronous.

The phase counter follows the strobe rule of the interface document. On the
strobe it computes the new phase and holds its enables low until the first
edge of the new phase that is at least one period after the last edge of each
clock.

Frame pipeline
--------------

The following internal timings are fixed, because the update timing of the
interface document depends on them. C is the clk_s edge that captures the
band-2 beat of frame n, and times are in clk_pll cycles after C.

.. list-table::
   :header-rows: 1

   * - Event
     - Time
   * - Band-2 beat captured in the transmit register
     - 0
   * - Frame tap register loaded (36 taps)
     - 4
   * - Tap-bus source issues word 0 of frame n, with the bank bit
     - 8
   * - Tap-bus source issues word c
     - 8 + c
   * - Cancellation sample captured in the output register
     - 56 (14 clk_s cycles)

The tap-bus source samples the bank bit when it issues word 0. Column k of the
lanes (k = 0 to 3) receives each word k cycles later, through one register
stage per column, together with the word number and the bank bit. Each lane
reads word c of its active bank when word c arrives, and switches banks only at
word 0, so every frame is computed with one set of weights in every column.
The lane delays the bank bit to its bias adder and output multipliers.

The lane forms its three products over two stages in carry-save form and adds
them to its 24-bit sum in a loop that closes in one clk_pll cycle. The sum is
resolved once per frame. After word 11 the lane adds its bias, applies the
tanh, and multiplies a_l by u_l and v_l. The output terms are summed by a
pipelined adder chain that runs west to east through the lane columns to the
output stage, which adds OUT_BIAS, saturates and waits for the fixed output
time. The output register raises ``cancel_valid`` only while CANCEL_EN is 1,
and the sample still goes to the prediction table.

For training frames, each lane also writes a_l and d_l to the pending store.
The pending store is four two-clock 64x64 macros, each holding the pairs of
H / 4 lanes (16 bits a lane), at address (g / 8) mod 32. The output stage pushes the
training frame's cancellation sample into a 32-entry register table, at
entry (g / 8) mod 32. The taps (history macros), the activations (pending
store) and the predictions are all kept by frame number, so an observation
that never comes, or a change of D, cannot shift one against another. A loop
delay of at most 240 frames leaves every entry in place until its observation
is due.

Training engine
---------------

The engine runs on clk_half. Before the observation of training frame g can
arrive, it reads frame g's 36 taps from the history macros and every lane's a_l
and d_l from the pending store. The history macros hold each band's taps at
address n mod 256 for frame n, so they cover the longest loop delay (240
frames) with room for the four taps and the fetch.

A fetch lasts until 9 clk_s cycles after the close that requests it (18
clk_half cycles while no strobe stretches clk_s), longer than the two frames
before the observation can come, so the frame number is recorded when the
fetch is requested. An update reads the taps from its step 7 on, which is at least 19
clk_half cycles after the request, and an RTL assertion checks in every
simulation that the taps have arrived by then. An observation beat starts an
update only when the recorded number equals the beat's frame g. A write to
LOOP_DELAY clears the record, since a fetch under the old delay may still be
on its way, and the write waits until no pass runs, because a fetch under the
new delay could otherwise replace the taps while an update still reads them.

An update runs on a fixed schedule, in clk_half cycles after R, the edge that
captured the observation:

.. list-table::
   :header-rows: 1

   * - Cycles
     - Step
   * - 0 to 2
     - read the prediction of frame g, form e_I and e_Q, read word 12 of every master
   * - 3 to 6
     - each slice forms q_l and δ_l with its three multipliers
   * - 7 to 34
     - for each word: a master read, three products, saturating subtracts, a master write and a copy write into the inactive bank
   * - 40
     - bank swap
   * - 48
     - limit set by the requirements (65.1 ns)

An RTL assertion checks that every swap comes within 48 clk_half cycles of R.
Between passes, the training gates are closed. Weight accesses from the
register block are taken on the free clk_half and open the training gates of
every lane while they are pending.

The restore pass starts when the synchronized ``rst_n`` is released. It reads
master words 0 to 12 in turn and writes each into bank 0 and bank 1 of the
copy (words 0 to 11) or both lane registers (word 12). Bank 0 is active after
it. All of bank 0 is written before the first frame after reset can read it.

Registers and crossing
----------------------

The register block sits in imc_training on the free clk_half. The AXI slave on
aclk passes each transfer across a four-phase request and acknowledge handshake,
with a two-flop synchronizer on each direction, and returns the response. Its
ready signals stay low while the core is in reset or restoring, which the slave
learns through a third synchronizer. The core acts on a request only after it
has seen the request low since its own reset, so a request left over from
before the reset never runs.

Resets
------

``rst_n`` and ``aresetn`` each pass a two-flop synchronizer into their domain.
The synchronized ``rst_n`` is then registered in two more stages
(``reset_stage`` and ``rst_core``) to drive its fan-out. Entry into reset also
waits for a four-stage shift register (``reset_entry``) behind ``reset_stage``,
so ``rst_core`` rises at the 7th clk_pll edge after ``rst_n`` is first sampled
low and falls at the 3rd after it is first sampled high. The core therefore
enters reset 8 clk_pll cycles after ``rst_n`` is first sampled low, and leaves
it 4 clk_pll cycles after ``rst_n`` is sampled high. Control flops have a
synchronous reset, because the kit's scan flops have no asynchronous one.
CANCEL_EN and TRAIN_EN are such flops in the register block, so ``rst_n``
clears them and the block stays silent after power-up until the host has loaded
and committed the network. Datapath registers have none, since reset valid
flags qualify them. The phase counter and the gate enables have no reset.

The late entry lets the AXI slave close its port before the clk_pll family is
in reset. ``rst_n`` also passes a two-flop synchronizer into aclk
(``u_sync_rst_n_axi``), whose output ``rst_pll_axi`` drops AWREADY, WREADY and
ARREADY at once and stops new offers. A flag that it sets,
``core_reset_pending``, keeps the port closed until the slave has seen
``core_ready`` low, because the synchronized ``core_ready`` stays high for a
few aclk cycles after the core enters reset. ``core_ready`` rises again at the
end of the restore pass, and the port opens then. The last aclk edge with a
ready output high comes less than 3 aclk cycles after ``rst_n`` falls, even
when the first synchronizer flop resolves late, and ``rst_core`` rises at
least 7 clk_pll cycles (4.75 ns) after the fall. Three aclk cycles take
4.07 ns at 737.28 MHz and fit in 4.75 ns down to 632 MHz, the least aclk rate
(interface document, section Ports). No transfer is therefore taken once the
clk_pll family is in reset.

A ``rst_n`` low for 16 clk_pll cycles is first sampled high 16 edges after it
is first sampled low, so the core sees ``rst_core`` at 12 clk_pll edges, the
8th to the 19th after the first low sample. Every flop of the clk_pll family
needs one edge of its own clock among them. A clk_s edge comes at most 8
clk_pll cycles after the previous one, also when a strobe stretches clk_s, and
every clk_s edge is a clk_half edge. The training gates pass those edges,
because their enable takes ``rst_core_next``, which is ``rst_core`` one edge
early. 16 clk_pll cycles therefore reach every flop of the clk_pll family,
with 4 edges to spare. The aclk synchronizer of ``rst_n`` sees the same pulse
for 8 aclk cycles at 737.28 MHz and more than 6 at 632 MHz. The aclk domain
needs two synchronizer stages and one edge of its own for ``aresetn``, so 4
aclk cycles suffice.

Releases 1.0 to 1.1.1, 1.2 and 1.3 have neither ``reset_entry`` nor the aclk
synchronizer of ``rst_n``, and their training gates open on ``reset_stage``.
The interface document, section Resets, gives what this changes at the ports.

Scan
----

Every flop is a scan flop on one of eight chains, from scan_in[i] to
scan_out[i]. In the shift mode, ``scan_mode`` and ``scan_en`` are 1, the root
muxes of clk_pll and aclk select scan_clk, and every clock gate's test enable
is ``scan_en``, so every flop shifts on scan_clk. The RTL drives ``scan_out``
low and ties the test enables to ``scan_en``. The chains are stitched after
the first placement.

Synthesis warnings
------------------

Synthesis of the RTL and the functional constraints prints 31 warnings, the
same in release 1.0 and 1.1. The table gives each one's disposition. A read
past the end of an array gives X in simulation and any value in the netlist, so
each such read is either fixed or unreachable. Release 1.1 adds an assertion on
each unreachable index, and the named testbench runs evaluate it. The
testbench turns these assertions on once ``rst_n`` has held the core in reset,
because a state from before the first reset is never judged. In release 1.0's
testbench they are on from the start, and an assertion of the output stage can
fire before the first reset from a random start (seeds 9, 12, 18 and 19 of the
power_up and reset_min runs, which the testbench does not use).

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Warning
     - Count
     - Disposition
   * - Read of ``read_word`` past lane 11 (imc_train_control)
     - 1
     - Reachable from the ports by a weight read of lane 12 to 15, which is
       refused. Fixed in release 1.1: a refused weight read returns 0 (Registers
       and crossing). The read itself stays and is still reported, because its
       value is no longer used.
   * - Read of ``parity_bad`` past lane 11 (imc_train_control)
     - 1
     - Unreachable. The index is read only in the access states after
       ACCESS_WAIT, which a refused access never enters. Assertion: no access
       past ACCESS_WAIT has a lane above 11. Every run evaluates it, and the axi run
       issues refused lanes and words, idle and while updates run.
   * - Read of ``word_copy`` outside words 1 to 11 (imc_tap_bus)
     - 1
     - Unreachable. The word is read only while words are sent, which a launch
       starts at word 1 and which stops after word 11. Assertion: a word being
       sent lies in 1 to 11. Every run evaluates it.
   * - Reads of the five output entries by ``send_index`` (imc_output)
     - 6
     - Unreachable. The entry indices reset to 0 and wrap after entry 4.
       Assertion: every entry index is below 5 out of reset. Every run evaluates it.
   * - Read of ``taps`` past bit 359 (imc_training)
     - 1
     - Unreachable. The read is guarded by a master address below 12 in the
       same condition, and a pass reads no word above 12. Assertion: a pass
       reads no master address above 12. Every run evaluates it. Every run
       starts with a restore pass, the workload run makes updates, and the
       commit run commits.
   * - A change of ``scan_mode`` reaches a clock by two ways (SV-265)
     - 20
     - Inherent in the root clock muxes, whose select drives both AND terms.
       One warning is printed for each clocked group behind the clk_pll and
       aclk roots. A change of ``scan_mode`` while a mux input is high can give
       a short clock pulse, so the chip must change ``scan_mode`` only while
       clk_pll, aclk and scan_clk are low, and reset both domains after the
       change to the functional mode (integration notes, section Scan).
   * - The ``ref_name`` filter of the leaf clock gates (SDC-002)
     - 1
     - No action. The filter in the functional constraints selects the leaf
       clock gates, which are instantiated in the RTL, and synthesis infers no
       other clock gate. Sign-off's constraint checks find every divided clock
       on its gate in the layout.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Macro
     - Count
     - Size (um)
     - Clocks
   * - imc_sram_history
     - fakeram7_256x32
     - 3
     - 8.36 x 42.0
     - clk_s
   * - imc_sram_master
     - fakeram_32x46
     - 12
     - 6.08 x 11.2
     - training clk_half of its lane
   * - imc_regfile_copy
     - fakeregfile_32x46
     - 12
     - 6.08 x 16.8
     - write on training clk_half, read on clk_pll
   * - imc_regfile_pending
     - fakeregfile_64x64
     - 4
     - 8.36 x 28.0
     - write on clk_pll, read on clk_half

The macros come from the ASAP7 platform. Their Liberty has a typical corner
only, so timing derates them by 10%, and every figure that rests on them is an
estimate. The register-file macros get simulation models of the project's own,
because the platform's have other ports. If H moves off 16, each lane keeps its
own pair, so the count is 2H + 7, which is 31 at H = 12.

Floorplan
---------

The core is a rectangle of about 1.5:1, and data flows from west to east.

.. list-table::
   :header-rows: 1

   * - Region (west to east)
     - Width (um)
     - Content
   * - west
     - 25
     - tx and strobe pins, clock root, imc_clocking, imc_frontend, history macros in the north-west and south-west corners, pins facing east
   * - lane columns 0 to 3
     - 36 each
     - three lanes each (lane i in column i / 3), their six weight macros stacked in a column, pins facing west to the lane logic
   * - east
     - 30
     - imc_output, imc_training, pending macros in the north-east and south-east corners with pins facing west, rx and cancel pins at mid-height
   * - north, middle
     -
     - imc_axi next to the AXI pins

A column's six macros are 3 x (11.2 + 16.8) = 84 um tall, which leaves room
in the core height for the tap-bus and output-chain registers. Each
lane's logic is placed beside its own macro pair. The tap bus and the output
chain cross the columns on horizontal layers with one register stage per
column.

The macros take 4,033 um2: 1,053 for history, 817 for masters, 1,226 for
copies and 936 for the pending store. The first placement starts near 55%
utilization, because scan, the clock tree, timing repair and the hold buffers
at the macro pins add 8 to 24% of cell area on ASAP7, which ends near the
routed target of 62%.

The core is 3,674 sites by 490 rows, 198.40 um by 132.30 um (26,248 um2). The
frozen design's routed layout at the previous core of 3,704 by 494 (commit
71b46fb) held 16,274 um2 of cells, taps and macros, fillers left out, which is
62.0% of the new core. A margin of 8 rows (2.16 um) on every side holds the
pins, so the die is 202.72 um by 136.62 um, or 27,695 um2, within the outline
of 27,700 um2. The runs that sized the earlier cores are recorded in runs/.

The fakeram pins lie on one edge, on M4, and need about 50 ps of hold at every
corner, which is two or three buffers for each switching input at FF. The
switching inputs number 1,706 (636 on masters, 696 on copies with the write
masks tied, 126 on history and 248 on the pending store), so about 4,000 hold
buffers are budgeted, and a strip of 2 to 3 um is kept free along every
macro's pin face for them.

Signals route on M1 to M7. The grid has rails on M1 and M2, straps on M5 and
M6, and the block's supply pins as straps on M8, which the chip grid feeds. The
static IR drop limit is 3% per rail, with 1.5 mW in each weight macro and
0.8 mW in each other macro, 41.6 mW of macro power in all.

Size
----

The requirements plan H at 16 and accept 8 to 20, and the plan aims at about
85,000 placed instances. At H = 16 the first full flow gave 97,988 synthesized
cells and 111,708 placed logic instances after routing (runs/, record
first_route), about 5,900 a lane and 17,300 shared. Each lane of fewer takes
about 5,900 instances and two macros away, so H = 12 gives about 88,000 and
comes nearest to the plan. H stays a parameter of the RTL (a multiple of 4,
lanes in four columns), and the sample throughput and training rate do not
depend on it.

Clock distribution
------------------

The clk_pll tree is staged and of equal length, after Yamada et al., "Layout
design method for clock logic in VLSI design", sections 4.1 to 4.3: a receiver
with the scan mux at the west pin, a driver at the core's centre, drivers at
the centres of the four quadrants, and leaf clusters in each quadrant. Every
stage uses one cell type and one fan-out. The trunk is placed by script and
routed first, on M6 and M7 with a double-width rule. The leaf clock gates of
the Clocking section sit at the leaf clusters, so all three clocks share every
buffer up to the leaf, and the tree builder adds only the local trees below
the leaves, each to the same depth. Macro clock pins hang on the local trees.

Every clock-tree cell is SLVT. The insertion budget at SS is:

.. list-table::
   :header-rows: 1

   * - Stage
     - Budget (ps)
   * - receiver and scan mux
     - 60
   * - centre and quadrant drivers with the trunk wire
     - 100
   * - leaf cell (buffer or clock gate)
     - 40
   * - two local levels
     - 120
   * - left for skew and derate
     - 60
   * - limit for clk_pll and aclk
     - 380

The divided clocks add nothing above the leaf, so they meet their 450 ps limit
with 70 ps more room. Skew is limited to 60 ps within each domain and between
clk_pll, clk_half and clk_s at flops that exchange data. The aclk tree is local
to the AXI region.

Insertion towards the neighbors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The neighbors' trees are balanced to the insertion limits, so their port
registers are clocked at 380 ps (clk_pll, aclk) and 450 ps (clk_s) at SS. The
stages above reach this block's registers at about 260 ps (clk_pll family) and
145 ps (aclk). Left there, a cancellation output that changes 80 ps after its
own clock edge would leave the block before the receive decimator captures the
same edge, and an AXI input would arrive 230 ps later than the port budget
assumes.

A delay chain after each root mux therefore raises the whole tree. The chain is
grown at the clock tree stage, coarse RVT buffers first and then SLVT ones, until
the mean register arrival at SS is as close to its ceiling as the steps allow.
clk_s then gets buffers of its own at its two gates. The last stage of each
chain is swapped for a weaker buffer where that comes closer to the ceiling.

.. list-table::
   :header-rows: 1

   * - Clock
     - Ceiling of the mean (ps)
     - Least mean at SS (ps)
     - Why the ceiling
   * - clk_pll
     - 362
     - 355
     - its latest pins sit about 15 ps after the mean and must stay under 380 ps
   * - aclk
     - 365
     - 360
     - its tree spreads by 1 ps, so it can come close to 380 ps
   * - clk_s
     - 404
     - 398
     - the clk_s registers must stay within 60 ps of the clk_pll and clk_half registers that they exchange data with

clk_half follows clk_pll. The pairs that exchange data between clk_s and the
clk_pll family spread by about 22 ps around the difference of the two means, so
a clk_s mean 44 ps after the clk_pll mean puts the worst pair near 55 ps. The
clk_s registers are then clocked about 58 ps before the neighbors' 450 ps edge
at SS on average, as sign-off extracts the tree, and the lag that the
constraints add from the least mean is 51 ps at SS and 32 ps at FF. The macro clock pins each have a BUFx16f of their own, because
each carries about 25 fF and a weaker buffer made the copy macros the latest
clk_pll pins. The functional constraints time every port against the
neighbor's edge (section Timing budgets), and the clock check holds each mean
at or above its least figure.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - clk_pll period
     - 678.168 ps (1474.56 MHz)
   * - setup uncertainty (3%)
     - 20.35 ps clk_pll, 40.69 ps clk_half and aclk, 81.38 ps clk_s, 300 ps scan_clk
   * - hold uncertainty
     - 8 ps
   * - derate
     - 5% early and late, 10% on the macros
   * - first placement
     - slow-corner WNS within 5% of each period (-34 ps on clk_pll)
   * - throughput
     - one cancellation sample per 12 clk_pll cycles, one update per 8 frames
   * - update latency
     - bank swap 40 clk_half cycles after the observation, limit 48

The port budgets are counted from the mean clock arrival at the port
registers, with minimum delays of 0 ps. Inputs are driven by
BUFx4_ASAP7_75t_R, and outputs drive 4 fF.

Each port is also timed against the neighbor's clock edge, which comes after
this block's mean arrival by the lag

.. code-block:: text

   lag = mean * (limit - least) / least

where limit is the neighbors' insertion (380 ps for clk_pll and aclk, 450 ps
for clk_s), least is the least mean arrival at SS from the table above, and
mean is this block's mean arrival at the corner being timed. The neighbors'
trees are assumed to scale with the corner as this one does.

The constraints read the mean as the sign-off helper's ``mean_clock_arrival``
does: at each register, midway between the earliest and the latest derated
arrival. The clock check reads the latest rising arrival without derates. The
two readings differ, and the least means of the table are judged in the clock
check's reading. The func constraints of releases 1.0 and 1.1 nonetheless take
them as least means in the lag, so they place the neighbors' edges before the
insertion limits at SS. On the 1.1 layout, sign-off reads the clk_pll mean at
349.5 ps, the clk_s mean at 392.1 ps and the aclk mean at 358.7 ps, which put
the released edges at 374.2, 443.4 and 378.6 ps, 5.8, 6.6 and 1.4 ps early
(run record Constraints erratum of release 1.1). Their figures are not for
integration. Chip-level timing of the 12-lane block uses the constraints and
models of release 1.1.1. Release 1.0 stays as released. The derivative takes
its least means in the constraints' own reading (section The 16-lane
derivative).

Release 1.1.1 keeps the 1.1 layout and takes its least means in the
constraints' own reading. Each is the lower of two readings of the 1.1
layout's mean at SS, rounded down to the picosecond: sign-off's, and the own
constraint timing's on the flow's parasitics.

.. list-table::
   :header-rows: 1

   * - Clock
     - Sign-off's mean (ps)
     - Own timing's mean (ps)
     - Least mean of 1.1.1 (ps)
     - Neighbors' edge at SS, sign-off / own (ps)
   * - clk_pll
     - 349.54
     - 349.60
     - 349
     - 380.59 / 380.66
   * - clk_s
     - 392.13
     - 391.49
     - 391
     - 451.30 / 450.57
   * - aclk
     - 358.65
     - 357.49
     - 357
     - 381.76 / 380.52

The edge is mean x limit / least. It is at or after its limit exactly when the
mean is at or above the least mean, and each least mean is at or below both
readings of the mean. The 1.1.1 layout is the 1.1 layout, so its means are
those measured. The SDC check holds the edge at or after its limit on every
build (``make erratum-check-sdc``). The scan ports' functional budgets use no
lag, and the shift mode uses none, so neither changes.

Against the neighbor's edge, an input is
launched a lag later, so its maximum delay grows by the lag. An output must
hold that much longer, so its minimum delay is minus the lag. A neighbor edge
that came earlier than this block's mean would need the other two checks, but
the insertion limits keep every mean below the neighbors' figures. A transmit input has 1,220 ps of
the 2,712 ps clk_s period outside, so 1,492 ps less uncertainty and setup
remain for its pin-to-register path.

The 16-lane derivative
----------------------

The derivative ``imc_h16`` is the released block with H = 16. Its ports,
clocks, modes, port budgets and register map are those of ``imc`` (the
interface document gives its weight map), and its sources are those of
release 1.1 with the lane count changed. It is built beside the released
design, in a layout of its own, and the released layout stays as it was.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Derivative
   * - Hidden lanes
     - 12
     - 16
   * - Macros
     - 31 (3 history, 12 master, 12 copy, 4 pending)
     - 39 (3 history, 16 master, 16 copy, 4 pending)
   * - Macro area
     - 4,033 um2
     - 4,714 um2
   * - Synthesized cells and area, macros included
     - 75,799 and 14,083 um2
     - 98,126 and 17,631 um2
   * - Core
     - 3,674 sites by 490 rows, 198.40 by 132.30 um
     - 4,122 sites by 550 rows, 222.59 by 148.50 um
   * - Die
     - 202.72 by 136.62 um, 27,695 um2
     - 226.91 by 152.82 um, 34,676 um2
   * - Static drop budget
     - 3% per rail with 41.6 mW of macro power
     - 3% per rail with 53.6 mW of macro power

Core size
~~~~~~~~~

The released layout holds 12,279 um2 of logic (cells, taps and repair
buffers, fillers left out) for 10,050 um2 of synthesized logic, a factor of
1.222. The derivative synthesizes 12,917 um2 of logic, so its routed layout was
estimated at 15,781 um2 of logic and 4,714 um2 of macros, 20,495 um2, which
needs 33,056 um2 of core at 62%. The core of 4,122 sites by 550 rows keeps
1.5:1 and gives 33,054 um2. The derivative's first routed layout held
20,579 um2, which is 62.3% of this core, within the 61.5 to 62.5% window,
so the core was kept (run record h16_first_pass). The same 8-row margin holds
the pins.

Floorplan
~~~~~~~~~

The regions are those of the released design. The west region stays 25 um
wide and the east region 30 um, so the four lane columns are 41.9 um wide.
Each column holds four lanes (lane i in column i / 4). Its four macro pairs
are stacked into one block of 4 x (11.2 + 16.8) = 112 um at the core's
middle, at the column's east side with pins facing west, which leaves
18 um above and below for the tap bus and the output chain to cross. The
history macros stay in the north-west and south-west corners, two pending
macros in each east corner, and the pins keep their edges and order.

Clock tree
~~~~~~~~~~

The staged tree of the Clock distribution section is kept: receiver, centre
driver, four quadrant drivers, leaf clusters. The larger core lengthens the
trunk by about an eighth, and the stage budget at SS becomes:

.. list-table::
   :header-rows: 1

   * - Stage
     - Budget (ps)
   * - receiver and scan mux
     - 60
   * - centre and quadrant drivers with the trunk wire
     - 110
   * - leaf cell (buffer or clock gate)
     - 40
   * - two local levels
     - 120
   * - left for skew and derate
     - 50
   * - limit for clk_pll and aclk
     - 380

The tree before the root delay reaches the clk_pll registers at about 270 ps
at SS, as in the released design, and the delay chains raise it as the
section Insertion towards the neighbors describes. The derivative's figures
are its own:

.. list-table::
   :header-rows: 1

   * - Clock
     - Ceiling of the mean (ps)
     - Least mean at SS (ps)
     - Reason
   * - clk_pll
     - 357
     - 345
     - the latest registers sit up to 23 ps after the mean, and the RVT steps of about 24 ps land the mean between 347 and 357 ps
   * - aclk
     - 365
     - 360
     - as released
   * - clk_s
     - 399
     - 392
     - the lag to the neighbors' 450 ps edge stays under 60 ps, and the registers stay within 60 ps of the clk_pll family

The late spread of clk_pll grows from 15 to about 23 ps over the mean, so the
ceiling drops by 5 ps to keep the latest register under 380 ps. The
cross-domain budget is the difference of the clk_s and clk_pll means, 40 to
44 ps, with the pairs that exchange data spreading by up to 12 ps around it,
which leaves at least 4 ps of the 60 ps limit. The clock check judges these
least means in its own reading, the latest rising arrival without derates.
The clk_s gates are delayed at their clock inputs, because the east gate's
output net spans half the core and a weak last stage on it made its registers
58 ps later than the west gate's.

The functional constraints of the derivative, which sign-off, the views and
the model check read, time the ports from least means in their own reading
(section Timing budgets): 345 ps for clk_pll, 359 ps for aclk and 383 ps for
clk_s. On the derivative's clk_s tree the earliest arrival at a register comes
on average 24.5 ps before the latest without derates, so the constraints read
the clk_s mean 11 to 12 ps under the clock check. On the closed layout (run
record h16_closure) it is 383.8 ps in the own constraint timing and 384.5 ps
in sign-off's clock means, against 395.4 ps in the clock check, and the clock
check's 392 ps would have put the neighbors' clk_s edge 8.6 to 9.4 ps before
450 ps. With 383 ps it stands at or after 450 ps while the constraints' mean
is 383 ps or more. aclk's mean in the constraints' reading is 8 ps under the
clock check's (359.96 against 368.2 ps), which put its neighbors' edge 0.04 ps
before 380 ps with 360 ps, so aclk takes 359 ps. The constraint timing of the
routed block (``make h16-check-sdc``) holds each neighbors' edge, the mean in
the constraints' reading plus its lag, at or after its insertion limit at SS.
The flow's constraints keep 392 and 360 ps, with which the closed layout was
made, so the flow times the clk_s ports against an edge about 9 ps earlier,
and the AXI ports against one 1 ps earlier, than sign-off does. A trial build with 383 ps in them gave a different layout
from the clock tree stage on, so they change with the derivative's next
layout, not under a signed-off one.

The flow aims the root and gate delays at its own estimate of the means, which
differed from the routed layout by a few picoseconds on the trial layouts (run
record h16_closure). Its aim for aclk is therefore 376 ps, since aclk's root
steps are 24 ps and its routed mean came 3 ps under the estimate, and its aim
for all clk_s registers is 396 ps, since their routed mean came 2 ps over it.
The routed means are judged against the table above.

Macro clock branches
~~~~~~~~~~~~~~~~~~~~

A macro clock pin must come within 60 ps of the registers that write or read
the macro through it, at SS and FF, as well as within its clock's insertion
limit. Hung below a leaf, a pin comes a whole stage after its registers, and a
pin far from every leaf of its clock comes later still. On the first pass the
copy and pending macros' clk_pll pins came at 386 to 397 ps, and the pending
macros' clk_half pins 66 to 90 ps after their readers, since the nearest leaf
of their gate (u_gate_half_east, whose 1,662 loads spread over the whole core)
lay 100 um and more away.

Two cures were weighed. Moving each pending macro to its writers, the four
lanes of its column, would put it 40 to 150 um from its readers in the training
engine, and would take the east pins' region, which lies between the pending
macros. Feeding each pin from a branch of its own keeps the floorplan, so the
derivative does that:

- a clk_pll pin is fed from the nearest quadrant driver of the trunk, which
  clocks nothing else below the leaf level;
- a gated pin (clk_half, clk_s) is fed from its own gate's output, since the
  divided clocks exist only below their gates;
- the branch has a strong buffer (BUFx16f) at its head, one at least every
  80 um along the way, and one at the pin;
- delay cells (BUFx4f, about 15 ps at SS) at the head then bring the pin to
  within 8 ps of the mean arrival of its data partners in the flow's estimate.

The budget holds with room. The quadrant drivers' outputs reach about 270 ps
at SS and the gates' outputs about 245 ps, against partners at 350 to 365 ps.
The longest branch, 233 um from u_gate_half_east to the south-east pending
macro, takes four stages of 25 to 30 ps. On the closed layout every macro pin came
within 26.6 ps of its partners at SS and 19.8 ps at FF, and no clk_pll pin
later than 367.8 ps (run record h16_closure).

Port registers on clk_s
~~~~~~~~~~~~~~~~~~~~~~~

The sample ports meet the neighbors' registers, which are clocked at 450 ps at
SS, so this block's clk_s port registers must come within 60 ps of that edge,
above 390 ps in sign-off. Sign-off reads the clk_s tree 8 to 12 ps earlier
than the own clock check (section The 16-lane derivative gives the cause), while the mean of all clk_s registers, as the own
check reads it, may not pass the 399 ps ceiling. The 123 clk_s registers on
port paths therefore get sibling leaf buffers of their own, fed from the same
nets as their leaf buffers and weakened a size at a time until their mean
reaches 401 ps in the flow's estimate. The other clk_s registers stay where
the gate delays put them.

Power grid
~~~~~~~~~~

The grid of the released design is kept. Its rails and straps are set per
unit of core area and the M8 supply pins cover the whole block, so the drop
follows the power density rather than the block size. The derivative's macro
power is 53.6 mW (32 weight macros at 1.5 mW, 7 others at 0.8 mW) in 1.26
times the core area, and its logic scales with the core, so its density and
its drop were expected near the released 1.97%. The first pass measured
2.03% on VDD and 1.97% on VSS (run record h16_first_pass).

Power recovery of the 16-lane block
-----------------------------------

Release 1.3 is the 16-lane block of release 1.2 with its idle macro ports
clock-gated. Every macro clock pin except the copy read pins gets a clock gate
of its own at the head of its branch, fed from the clk_pll trunk. The gate
passes exactly the edges at which the 1.2 macro saw the port's enable
asserted, so the function, pins and outline stay those of release 1.2, while
the pin and its branch stop between accesses. The power goal is 170 mW on the
sign-off workload.

.. list-table::
   :header-rows: 1

   * - Port group
     - Macro pin
     - Pins
     - Clock in 1.2
     - Gate in 1.3 passes the edges with
   * - copy read
     - fakeregfile_32x46 rclk
     - 16
     - clk_pll
     - (ungated)
   * - copy write
     - fakeregfile_32x46 wclk
     - 16
     - the lane's training clock
     - wen_in
   * - master
     - fakeram_32x46 clk
     - 16
     - the lane's training clock
     - ce_in
   * - pending write
     - fakeregfile_64x64 wclk
     - 4
     - clk_pll
     - wen_in
   * - pending read
     - fakeregfile_64x64 rclk
     - 4
     - clk_half
     - ren_in
   * - history
     - fakeram7_256x32 clk
     - 3
     - clk_s
     - ce_in

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Release 1.2 draws 199.1 mW on the sign-off workload (sign-off of the 1.2
release layout, make signoff of commit 150466e). The macros' Liberty charges
1.345 pJ on every rise and every fall of a clock pin, whether the port is
enabled or not, and 128.9 uW of leakage per macro. Sign-off adds the fixed
figures of the limits (1.5 mW per weight macro, 0.8 mW per other macro, 53.6 mW
in all) to every run, and these do not depend on activity. The power run
charges the Liberty's 0.013 pJ per data pin toggle on the scalar pins alone,
so the data pins cost little.

The table gives each port group's share of the 199.1 mW (sign-off of the 1.2
release layout, make signoff of commit 150466e). A clock pin's power is the
Liberty's energy at the pin's transition rate in the power run's activity.
The data pins take the rest of the macro's internal power and its output
switching. The leakage and the fixed figure of a two-port macro are shared
evenly between its two ports. The branch cells are the 197 repeaters and delay
cells between each pin and its quadrant driver or gate, since every macro
clock pin has a branch of its own.

.. list-table:: Power of the port groups in release 1.2 (mW)
   :header-rows: 1

   * - Port group
     - Clock pins
     - Data pins
     - Leakage
     - Fixed figure
     - Branch cells
     - Total
   * - copy read
     - 63.48
     - 0.15
     - 1.03
     - 12.00
     - 1.09
     - 77.76
   * - copy write
     - 9.61
     - 0.01
     - 1.03
     - 12.00
     - 0.13
     - 22.78
   * - master
     - 9.61
     - 0.04
     - 2.06
     - 24.00
     - 0.13
     - 35.84
   * - pending write
     - 15.87
     - 0.00
     - 0.26
     - 1.60
     - 0.28
     - 18.01
   * - pending read
     - 7.94
     - 0.00
     - 0.26
     - 1.60
     - 0.20
     - 10.00
   * - history
     - 2.98
     - 0.01
     - 0.39
     - 2.40
     - 0.05
     - 5.82
   * - rest of the block
     -
     -
     -
     -
     -
     - 28.94
   * - block
     - 109.47
     - 0.21
     - 5.03
     - 53.60
     - 1.89
     - 199.1

The macros' clock pins therefore draw 109.5 mW, of which 46.0 mW is on the
ports that release 1.3 gates. The fixed figures and the leakage stay whatever
the gates do.

Accesses on the workload
~~~~~~~~~~~~~~~~~~~~~~~~

The accesses are counted on the workload that sign-off's power uses: the
testbench's workload run with its own cases, seed 1 and clk_pll at 0.678168 ns,
which lasts 21,667.5 ns. The counting run is that workload on the 1.2 RTL with
a counter bound to every macro clock pin, outside the testbench. Each counter
counts the pin's rising edges and those at which the port's enable is high.
Its edge counts equal those of the sign-off activity on every pin, and the
enables' duty in that activity gives the same access counts.

.. list-table:: Accesses per pin on the sign-off workload (counting run)
   :header-rows: 1

   * - Port group
     - Enable
     - Clock edges
     - Edges with the enable high
     - Share
     - Accesses per second
   * - copy read
     - ren_in
     - 31,958
     - 4,800
     - 15.0%
     - 221.5 M
   * - copy write
     - wen_in
     - 4,836
     - 600
     - 12.4%
     - 27.7 M
   * - master
     - ce_in
     - 4,836
     - 1,326
     - 27.4%
     - 61.2 M
   * - pending write
     - wen_in
     - 31,958
     - 49
     - 0.15%
     - 2.26 M
   * - pending read
     - ren_in
     - 15,979
     - 47
     - 0.29%
     - 2.17 M
   * - history
     - ce_in
     - 7,989
     - 592
     - 7.4%
     - 27.3 M

Expected power after gating
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Behind its gate a pin rises and falls once per access, so its clock power
scales to the accessed edges. The dynamic power of its branch cells scales to
the pin's duty, which is the share in the table above. The leakage, the data
pins and the fixed figures stay. Each gate with its enable register is priced
at 5.33 uW, the median power of a clock gate (3.43 uW) and of a register
(1.90 uW) on clk_pll in the 1.2 layout (sign-off of the 1.2 release layout,
make signoff of commit 150466e).

.. list-table:: Expected power after gating (mW), from the 1.2 sign-off and the counting run
   :header-rows: 1

   * - Port group
     - Release 1.2
     - Clock pins
     - Branch cells
     - Gates and enable registers
     - Expected
     - Saving
   * - copy read
     - 77.76
     - 63.48
     - 1.09
     -
     - 77.76
     - 0.00
   * - copy write
     - 22.78
     - 1.19
     - 0.02
     - 0.09
     - 14.34
     - 8.44
   * - master
     - 35.84
     - 2.63
     - 0.04
     - 0.09
     - 28.86
     - 6.98
   * - pending write
     - 18.01
     - 0.02
     - 0.00
     - 0.02
     - 1.91
     - 16.11
   * - pending read
     - 10.00
     - 0.02
     - 0.00
     - 0.02
     - 1.91
     - 8.09
   * - history
     - 5.82
     - 0.22
     - 0.00
     - 0.02
     - 3.03
     - 2.78
   * - rest of the block
     - 28.94
     -
     -
     -
     - 28.94
     - 0.00
   * - block
     - 199.1
     -
     -
     -
     - 156.7
     - 42.4

The block is expected to draw 156.7 mW on the sign-off workload, with the 5.0 mW
of macro leakage counted, which leaves 13.3 mW of margin to the 170 mW goal.
With every gated port stopped it would draw 152.6 mW, so the accesses
themselves cost 4.1 mW. The estimate leaves out the enable logic ahead of the
registers, the change in the rest of the layout (the branches' delay cells are
set again for the gates' own delay), and glitches, which the power run does
not count.

You derive these figures with scripts/power_groups.py from the 1.2 sign-off's
per-instance power, routed netlist and activity, the macros' Liberty, the
limits and the counting run's log. Once release 1.3 is signed off, you give
the script its per-instance power, routed netlist and activity as well
(--measured, --measured-netlist, --measured-activity), and it prints the
measured figure of every group and part beside the expected one, with the
difference. The script stops with a message, and exits non-zero, on any line
that it cannot read, on a missing input, on an instance that the netlist and
the power file do not share, and on a macro or branch cell that belongs to no
group.

Macro clock gates
~~~~~~~~~~~~~~~~~

Release 1.3 gives each gated macro clock pin a clock gate of its own, an ICG
behind the clock-gate wrapper, whose clock is clk_pll at the trunk and whose
output drives that one pin. Every copy read port stays on clk_pll, ungated,
since it reads a word in every clk_pll cycle of traffic.

.. list-table::
   :header-rows: 1

   * - Port
     - Gates
     - Gate (per macro)
     - Clock that it passes
     - Enable register loads
   * - pending write
     - 4
     - g_macro[k].u_gate_pending_write
     - clk_pll
     - ``wen_next[k]``, the next state of ``act_valid & tag_train``
   * - pending read
     - 4
     - g_macro[k].u_gate_half_pending_read
     - clk_half
     - ``half_enable_next & ren[k]``
   * - history
     - 3
     - g_band[b].u_gate_s_history
     - clk_s
     - ``s_enable_next & (write | read)``
   * - master
     - 16
     - g_lane[i].u_lane.u_gate_train_master
     - lane training clock
     - ``train_enable_next & master_ce``
   * - copy write
     - 16
     - g_lane[i].u_lane.u_gate_train_copy
     - lane training clock
     - ``train_enable_next & copy_wen``

Each gate's enable register is a clk_pll flop loaded on the edge before the
edge that it decides, as the gate latches its enable while clk_pll is low. The
gates on clk_half and clk_s carry the names that the constraints' generated
clock query finds, so each gated pin keeps its clock's definition. The pending
write gate's name matches neither, so it passes clk_pll. Every gate's test
enable is scan_en, so scan shift clocks the macros as before, and the enable
registers are on the chains like every other flop.

A gate passes exactly the edges at which the 1.2 macro port was enabled.
Number the clk_pll edges t. In 1.2 the port sees an edge at t when its clock
rises at t, and it samples its enable E(t), the value held just before t. In
1.3 the pin rises at t when the enable register holds 1 after t - 1.

- A port on a divided clock (pending read, history, master, copy write). Its
  clock rises at t exactly when the phase counter's next-edge enable of that
  clock (``half_enable_next``, ``s_enable_next`` or ``train_enable_next``)
  was 1 at t - 1, since the clock's own gate registers that same term. The
  port's enable is formed only from registers on that divided clock or on
  clk_half, which change only at clk_half edges. Two edges of a divided clock
  are at least two clk_pll cycles apart, also after a strobe, so t - 1 is not
  one of them, and the enable seen at t - 1 equals E(t).
- The pending write port, on clk_pll. Its clock rises at every edge, and
  ``wen`` after t - 1 is a function of ``act_valid`` and ``tag_train`` after
  t - 1. ``wen_next`` is the same function of their next states
  (``~rst_core & resolve_done`` and the word-11 load of ``tag_train``), so the
  register loads E(t) at t - 1.

The argument holds for every source of an access, because each gate's term is
the port's own enable and not a decode of the training sequence:

- The restore pass writes each copy word from the master word that it read
  (24 copy writes, 13 master reads), through ``cmd_copy_write`` and
  ``cmd_master_read``.
- A weight access from the register block reads or writes the master of one
  lane through ``cmd_access`` and ``cmd_lane``, which form ``master_ce``.
- A reset in any cycle of an update opens the training clocks through
  ``rst_core_next``, which ``train_enable_next`` holds. A master or copy port
  whose command registers still hold a command at the first reset edge gets
  that edge, as it did in 1.2, and none after, since the reset clears the
  commands.

The only edges dropped are those at which the port's enable was low. On them
the 1.2 macros kept their contents, and the master and copy macros their read
outputs. The history macro's model gives an unknown read word after an idle
edge, where 1.3 keeps the last word. Its read word is captured only on the
clk_s edge after a read, so neither is ever used.

The enable registers have no reset, like the phase counter's own enables.
Before the first strobe and reset the divided clocks are unknown in both
releases, and the macros hold no defined word.
