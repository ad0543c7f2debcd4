Gondalen-IMC interface
======================

Gondalen-IMC predicts the intermodulation that three transmit bands leave in
one receive band, and outputs it as a cancellation signal. You feed it the
three transmit bands and an observation of the receive band, and it adapts its
network from the observation. This document gives everything that can be seen
at the ports and registers. The numeric function and the training rule are in
the specification, section Function.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Clock
     - Edge
     - Meaning
   * - clk_pll
     - 1
     - in
     -
     - west
     - core clock, 1474.56 MHz, from the radio PLL
   * - align_strobe
     - 1
     - in
     - clk_pll
     - west
     - sets the phase of clk_half and clk_s
   * - rst_n
     - 1
     - in
     - async
     - west
     - resets the clk_pll family, active low
   * - tx_valid
     - 1
     - in
     - clk_s
     - west
     - a transmit beat is on the bus
   * - tx_band
     - 2
     - in
     - clk_s
     - west
     - band of the beat (0, 1 or 2)
   * - tx_i, tx_q
     - 16 each
     - in
     - clk_s
     - west
     - transmit sample, two's complement
   * - rx_valid
     - 1
     - in
     - clk_s
     - east
     - an observation beat is on the bus
   * - rx_i, rx_q
     - 16 each
     - in
     - clk_s
     - east
     - observed receive-band sample
   * - cancel_valid
     - 1
     - out
     - clk_s
     - east
     - a cancellation sample is on the bus
   * - cancel_i, cancel_q
     - 16 each
     - out
     - clk_s
     - east
     - predicted interference, two's complement
   * - aclk
     - 1
     - in
     -
     - north
     - register clock, 632 to 737.28 MHz, asynchronous to clk_pll
   * - aresetn
     - 1
     - in
     - async
     - north
     - resets the aclk domain, active low
   * - s_axi_aw*, s_axi_w*, s_axi_b*, s_axi_ar*, s_axi_r*
     -
     -
     - aclk
     - north
     - AXI4-Lite slave, 12-bit address, 32-bit data
   * - scan_clk
     - 1
     - in
     -
     - south
     - scan shift clock, 100 MHz
   * - scan_mode, scan_en
     - 1 each
     - in
     - static
     - south
     - 0 in functional operation
   * - scan_in, scan_out
     - 8 each
     - in, out
     - scan_clk
     - south
     - scan chains

The AXI4-Lite port has AWVALID, AWREADY, AWADDR, WVALID, WREADY, WDATA, BVALID,
BREADY, BRESP, ARVALID, ARREADY, ARADDR, RVALID, RREADY, RDATA and RRESP. It
has no AWPROT, ARPROT or WSTRB, so every write is a full 32-bit write.

Clocks and phase
----------------

clk_half and clk_s are made inside the block from clk_pll, at one half and one
quarter of its rate. Each of their rising edges is a rising edge of clk_pll,
and every clk_s edge is also a clk_half edge. The sample ports are timed to
clk_s, and the neighbors learn its phase from the chip-wide alignment strobe.

``align_strobe`` is sampled on the rising edge of clk_pll. Call E the edge at
which it is sampled high. The strobe sets the new phase: clk_s rises only on
edges E + 4k and clk_half only on edges E + 2k. Edges up to E + 1 follow the old
phase. From E + 2 on, each divided clock rises only on edges of the new phase,
and skips any such edge that comes less than one of its own periods after its
previous rising edge. A divided clock is therefore never shortened, only
stretched. The first clk_s edge of the new phase is E + 4, or E + 8 if clk_s
rose at E + 1, so both divided clocks have the new phase within two clk_s
cycles of the strobe. A strobe that matches the current phase changes nothing. Strobes must come at least 16
clk_pll cycles apart. Closer strobes can stretch clk_s past the edge at which a
frame's taps are copied to the tap bus, and that frame is then computed with
the taps of the frame before it.

The phase logic has no reset, and ``rst_n`` does not move the phase. Give one
strobe after power-up, before you release ``rst_n``.

Transmit beats and frames
-------------------------

A beat on the transmit bus is captured at a rising edge of clk_s when
``tx_valid`` is high. Each band runs at one sample per frame, and you send the
three bands of a frame in the order 0, 1, 2, at most one beat per clk_s cycle.
A beat with ``tx_band`` = 3 is ignored. Any other order is not supported.

The band-2 beat closes a frame. Frames are numbered from 0, the first frame
closed after reset. Frames must close at least three clk_s cycles apart, which
the order above already ensures. At full rate a frame closes every three clk_s
cycles, which is 12 clk_pll cycles.

After reset, the block ignores transmit beats until the first band-0 beat, so
that every frame holds one beat of each band. The taps of frame n are the last
four beats of each band up to and including frame n. Frames 0 to 2 fill the taps
and produce no output.

Cancellation output
-------------------

Each frame n of 3 or more produces one cancellation sample. ``cancel_valid``
is high for exactly one clk_s cycle, the one that starts at the clk_s edge
14 clk_s cycles after the edge that captured the band-2 beat of frame n.
``cancel_i`` and ``cancel_q`` hold the sample during that cycle and are
undefined outside it. Samples leave in frame order, one per frame, so at full
rate one leaves every 12 clk_pll cycles.

Observation beats
-----------------

A beat on the observation bus is captured at a rising edge of clk_s when
``rx_valid`` is high. Call t the number of the last frame closed at or before
that edge. The beat is the observation of frame g = t - D, where D is the loop
delay (register LOOP_DELAY). Only the first observation beat after each frame
close counts, and a beat before the first close is ignored.

Frames with g a multiple of 8 and g at least 8 are training frames. When the
beat belongs to a training frame and TRAIN_EN is 1, the block runs an update
from it (see Updates). Other beats are ignored.

The block fetches a training frame's taps two frames before its observation
is due. When frame n closes and g = n + 2 - D is a training frame, with D the
value of LOOP_DELAY at that time, the taps of frame g are fetched. A beat for
training frame g runs an update only if the last fetch before it was of frame
g, and no write to LOOP_DELAY, of any value, was carried out between that
fetch and the beat. While D is steady this always holds. After a write to
LOOP_DELAY, the beats of up to two frames run no update. A fetch lasts until
9 clk_s cycles after the close that starts it (18 clk_half cycles while no
strobe stretches clk_s). One whose close comes at most 9 clk_s cycles after
the previous fetching close, which can happen only just after a LOOP_DELAY
write, may be made or skipped. A skipped fetch costs its frame's update and
nothing else.

Entries are not removed once trained. After D is raised, a training frame can
therefore be trained a second time, from its own taps, activations and
prediction, with the weights of that time.

The predictions, activations and taps of pending training frames are kept by
frame number, not in arrival order. A training frame whose observation never
comes therefore costs its own update and nothing else.

Updates
-------

An update subtracts the observation from the cancellation sample that the
block gave for frame g, backpropagates the error through frame g's network
state, and changes the master weights (specification, section Training). It
then writes the new weights into the inactive copy bank and swaps banks.

The timing of an update is fixed. Call R the clk_s edge that captured the
observation beat. The bank swap occurs at the 40th clk_half edge after R. The
first frame computed with the new weights is the first frame whose band-2 beat
is captured after the clk_pll edge 8 cycles before the swap. Without a strobe
between R and the swap, that is the first frame whose band-2 beat is captured
at or after clk_s edge R + 19 clk_s cycles. Every frame is computed with one
set of weights: old or new, never a mix. At full rate and without a strobe,
with the observation beat in any clk_s cycle of the interval after frame t
closes, the first frame with the new weights is frame t + 7.

An update must end before the next one. At full rate two training frames are
eight frames apart, which is 48 clk_half cycles. An observation beat that
arrives while a pass (update, commit or restore) is running is ignored.

Registers
---------

Registers sit in the clk_pll family and are reached over AXI4-Lite through a
handshake crossing. Addresses are byte addresses, and address bits [1:0] are
ignored. Reserved bits read 0 and are ignored on write. Addresses 0x01C to
0x7FF read 0 and ignore writes, with an OKAY response. A write to STATUS or
PARITY_ERRORS has no effect and gets OKAY.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
     - Meaning
   * - 0x000
     - CONTROL
     - RW
     - [0] TRAIN_EN, [1] CANCEL_EN, [7:4] STEP
     - 0x080
     - TRAIN_EN enables updates. CANCEL_EN lets cancellation samples out. STEP is the right shift applied to every gradient, 0 to 15.
   * - 0x004
     - LOOP_DELAY
     - RW
     - [7:0] D
     - 16
     - Frames between a frame and its observation. A write below 8 stores 8, above 240 stores 240.
   * - 0x008
     - OUT_BIAS
     - RW
     - [15:0] I, [31:16] Q
     - 0
     - Output bias, two's complement, added to every cancellation sample.
   * - 0x00C
     - COMMAND
     - WO
     - [0] COMMIT
     - 0
     - Writing 1 runs a commit pass. Reads 0.
   * - 0x010
     - STATUS
     - RO
     - [0] BUSY, [31:16] UPDATES
     - 0
     - BUSY is 1 while a pass runs. UPDATES counts updates since reset and wraps.
   * - 0x014
     - PARITY_ERRORS
     - RO
     - [15:0] COUNT
     - 0
     - Master words read with bad parity since reset, saturating at 0xFFFF.
   * - 0x018
     - TEST
     - RW
     - [0] PARITY_INJECT
     - 0
     - The next weight write stores the word with inverted parity. The bit then clears.
   * - 0x800 to 0xFFF
     - WEIGHTS
     - RW
     - see below
     -
     - master weights

Weights are reached at address 0x800 + 128 lane + 8 word + 4 half, for lane 0
to 11 and word 0 to 12. Words 0 to 11 hold the input weights of taps 3 word,
3 word + 1 and 3 word + 2. Word 12 holds the lane's bias, its I output weight
and its Q output weight, in that order. Half 0 carries the first weight of the
word in bits [14:0] and the second in bits [30:16]. Half 1 carries the third
in bits [14:0]. Weights are 15-bit two's complement. Other bits read 0 and are
ignored on write. A lane above 11 or a word above 12 gets SLVERR and has no
effect.

A refused weight access (a lane above 11 or a word above 12) is answered
without waiting for a pass, whether or not an update or commit pass is
running. From release 1.1 on, a refused weight read returns 0 with SLVERR, as a
read refused under ``rst_n`` does. Release 1.0 answers such a read with SLVERR
at the same time, but its data are not defined. A lane above 11 returns an
undefined value (X in the RTL), and word 13 to 15 of a valid lane returns a
half of the master word that the lane read last, in a weight access or a pass.
Use no data of a refused read from release 1.0.

A weight read returns the master word. If its parity is wrong, the response is
SLVERR, the data are returned all the same, and PARITY_ERRORS counts one. A
weight write replaces the weights of its half in the master word, leaves the
other weights of the word as they were, and stores the word with correct
parity, or inverted parity when PARITY_INJECT is set. A weight write counts no
parity error and answers OKAY, whatever the parity of the word it changes. A
write changes only the master. The network uses the new value from the next
update or commit pass, which copies the master into the copy bank.

A commit pass copies every master word into the inactive copy bank and swaps
banks, like an update that changes no weight. Its first frame is unspecified
within eight frames at full rate, so you commit while no checked traffic runs.

A write to OUT_BIAS is used by the frames that are in flight at some point
within four frames. A frame may take one half of the new value with the other
half of the old one. Write it while no checked traffic runs.

While CANCEL_EN is 0, ``cancel_valid`` stays low, and the samples that would
have left are dropped. The frames are still computed, and their predictions
still serve training. A sample whose clk_s cycle starts after the response to
a CONTROL write follows the new CANCEL_EN. One whose cycle starts before the
write's address handshake follows the old value, and one in between may follow
either.

Power-up and weight loading
---------------------------

After power-up the master macros hold arbitrary words, and the restore pass
copies them into the copy banks. CANCEL_EN and TRAIN_EN are 0 after ``rst_n``,
so no cancellation sample leaves and no update runs until you have loaded the
network. Load it in this order:

1. Write every weight (13 words of two halves in each lane).
2. Write COMMIT, and wait until STATUS.BUSY reads 0.
3. Set CANCEL_EN, and TRAIN_EN if the network is to adapt.

``rst_n`` alone clears both bits too. The master keeps its contents, and the
restore pass copies them into both banks, so after such a reset you only set
the bits again. ``aresetn`` leaves both bits as they are.

AXI4-Lite transfers
-------------------

The slave takes the next transfer only after the response to the previous one
has been taken. AWREADY and WREADY rise together, once both AWVALID and WVALID
are high. When a read and a write wait at the same time, the write is taken
first. The slave chooses at the aclk edge before it raises its ready signals.
It takes the write if AWVALID and WVALID are both high at that edge, and
otherwise the read. The response comes once the access has been carried out in
the clk_pll family. Reads of registers and weights return the value at that
time.

Where requests meet on one resource, the outcome is as follows.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Weight access while an update, commit or restore pass runs
     - The access waits until the pass has written its last word, then runs. A read returns the new value.
   * - COMMIT while an update, commit or restore pass runs
     - The write waits until the pass has ended, and is answered when its own commit pass starts. An update that starts in the same cycle goes first.
   * - Observation beat for an update while a weight access runs
     - The update runs on its fixed schedule. The access finishes first.
   * - Observation beat while a pass runs
     - Ignored, no update.
   * - Weight access with no pass running
     - Runs at once. The training clock is enabled for it.
   * - Two strobes
     - Each sets the phase in turn.
   * - Strobe during traffic
     - Frames keep their content, provided strobes come at least 16 clk_pll cycles apart. Beats must follow the new clk_s phase from E + 8 on.
   * - Write to CONTROL or LOOP_DELAY during traffic
     - Used from the next observation beat on. A LOOP_DELAY write that meets a running pass waits until the pass has written its last word.
   * - Weight writes while the network runs
     - Only the master changes. The copy banks keep the set in use until the next commit or update, which swaps in the whole master at once.

Resets
------

``rst_n`` resets the clk_pll family, which is everything but the AXI slave.
``aresetn`` resets the AXI slave alone. Either may be asserted while the
other domain runs. Both are asynchronous inputs, synchronized inside.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
   * - rst_n
     - 16 clk_pll cycles (4 clk_s cycles)
     - taps, frame count, pipeline, training state, registers, copy banks
   * - aresetn
     - 4 aclk cycles
     - AXI slave state and its side of the crossing

Call F the rising edge of clk_pll at which ``rst_n`` is first sampled low,
and X the one at which it is first sampled high. The clk_pll family is held in
reset at edges F + 8 to X + 3. Transmit and observation beats captured at
clk_s edges up to X + 3 are ignored, and those at X + 4 or later are taken.
The master weights keep their contents through ``rst_n``. After ``rst_n``, a
restore pass copies every master word into both copy banks, with bank 0
active. It ends within 32 clk_half cycles of X, before any frame can read the
copy banks.

``rst_n`` also closes the AXI slave before the clk_pll family enters reset.
The last aclk edge at which the slave can take a transfer is the second one at
which ``rst_n`` is sampled low, less than 3 aclk cycles after ``rst_n`` falls.
From then on AWREADY, WREADY and ARREADY stay low until the restore pass has
ended. They are also low while ``aresetn`` is asserted.

A transfer in flight when the clk_pll family enters reset, whether it was
taken before or after ``rst_n`` fell, ends with SLVERR unless the family has
already carried it out. Such a write has no effect, and such a read returns 0.
A transfer already carried out ends with its own response. A transfer cut off
by ``aresetn`` gets no response, and a write of it may or may not take effect.
After either reset the handshake starts afresh, and the first transfer behaves
as any other.

Releases 1.0 to 1.1.1, 1.2 and 1.3 hold the clk_pll family in reset from
F + 4, 4 clk_pll cycles earlier. Their AXI slave can still take a transfer up
to about 7 ns after ``rst_n`` falls at 737.28 MHz, later at a slower aclk, when
the clk_pll family is already in reset, and such a transfer ends with SLVERR
and has no effect.

The 16-lane derivative
----------------------

The derivative ``imc_h16`` is the block with 16 hidden lanes. Its ports,
clocks, timing, registers and weight layout are those given above, and it
answers refused weight accesses as release 1.1 does. Only the lane count
changes what you can reach.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1 (12 lanes)
     - imc_h16 (16 lanes)
   * - Valid weight lanes
     - 0 to 11
     - 0 to 15
   * - Refused weight addresses
     - a lane above 11, or word 13 to 15 of a valid lane
     - word 13 to 15 of every lane
   * - Weight writes in a full load
     - 312
     - 416

A lane 16 would start at address 0x1000, beyond the 12-bit address, so every
lane that an address can name is valid, and only the word decides whether a
weight access is refused. A refused access gets its response at once,
without waiting for a pass, whether or not one is running. A refused read
returns 0 with SLVERR. A refused write gets SLVERR and has no effect, so it
leaves PARITY_INJECT set.
