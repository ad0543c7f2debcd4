Integration notes
=================

Gondalen-IMC is handed to chip integration as one hard block, ``imc``, placed
once for each receive path. This page lists what the chip must provide and
what it receives.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Made by
   * - GDS
     - ``make gds``
   * - LEF abstract
     - ``make views``
   * - Liberty timing model of the func mode, one file for SS and one for FF
     - ``make views``
   * - gate-level netlist
     - ``make views``
   * - SPEF (the kit has one set of extraction rules for every corner)
     - ``make views``
   * - SDC, one file per mode (``func``, ``shift``)
     - constraints/

Each Liberty model is written in a session that loads its corner alone, from
the functional constraints without the input driving cells. The models leave
out the exceptions that name -through or -to points (the crossing bounds and
the reset paths), so they can be tighter than the block's own timing there.

Clocks
------

clk_pll comes from the radio PLL at 1474.56 MHz and enters on the west edge.
The block makes clk_half and clk_s itself, so the chip routes no divided
clock to it. The chip-wide alignment strobe must reach every block on the same
clk_pll edge, because it sets the phase of the divided clocks, and with it the
clk_s phase of the sample ports. Give one strobe after power-up and before
releasing ``rst_n``.

The neighbors' trees are balanced to 380 ps for clk_pll and aclk, and 450 ps
for clk_half and clk_s. The block's tree is delayed at its roots towards these
figures, and its ports are timed against a neighbor edge at them, so a
neighbor can time its own path against its own clock. The clk_s port registers
are clocked about 110 ps before the neighbors' clk_s edge at SS (specification,
section Insertion towards the neighbors), which the block's own constraints
cover. A chip-level timing run must use the same neighbor figures.

aclk, at 737.28 MHz, has no phase relation to clk_pll. scan_clk runs at
100 MHz in the shift mode only.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Outside budget
     - Edge
   * - transmit bus in
     - clk_s
     - 1,220 ps
     - west
   * - observation in
     - clk_s
     - 1,085 ps
     - east
   * - cancellation out
     - clk_s
     - 1,355 ps
     - east
   * - alignment strobe in
     - clk_pll
     - 237 ps
     - west
   * - AXI4-Lite in and out
     - aclk
     - 746 ps
     - north
   * - scan in and out
     - scan_clk
     - 3,000 ps
     - south

Minimum delays are 0 ps. The block expects its inputs to be driven by a
BUFx4_ASAP7_75t_R or stronger, and its outputs to see at most 4 fF.

Power
-----

The block's supply pins are straps on M8, which the chip grid must feed along
their length. The block uses M1 to M7 for signals and rails, straps on M5 and
M6, and M8 for its pins. The static IR drop limit of 3% per rail belongs to
the block alone. The chip grid's own drop down to the M8 straps is the chip's
budget and is not part of this figure.

Resets and start-up
-------------------

1. Start clk_pll and aclk.
2. Give one alignment strobe.
3. Release ``rst_n`` after at least 16 clk_pll cycles, and ``aresetn`` after
   at least 4 aclk cycles.
4. Wait until an AXI read completes, which shows that the restore pass has
   ended.
5. Load every weight and OUT_BIAS, run a commit pass, and wait until
   STATUS.BUSY reads 0.
6. Set CANCEL_EN, start the transmit and observation streams, then set
   TRAIN_EN.

``cancel_valid`` stays low until CANCEL_EN is set, so the receive path sees no
cancellation made from the arbitrary words that the masters hold at power-up.
After ``rst_n`` alone, set CANCEL_EN and TRAIN_EN again.

Each domain can be reset alone while the other runs. See the interface
document for the port behaviour around a reset.
