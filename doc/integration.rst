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
   * - Liberty timing model, one file per corner and mode
     - ``make views``
   * - gate-level netlist
     - ``make views``
   * - SPEF, one file per corner
     - ``make views``
   * - SDC, one file per mode (``func``, ``shift``)
     - constraints/

Clocks
------

clk_pll comes from the radio PLL at 1474.56 MHz and enters on the west edge.
The block makes clk_half and clk_s itself, so the chip routes no divided
clock to it. The chip-wide alignment strobe must reach every block on the same
clk_pll edge, because it sets the phase of the divided clocks, and with it the
clk_s phase of the sample ports. Give one strobe after power-up and before
releasing ``rst_n``.

The neighbors' trees are balanced to the block's insertion delay: at most
380 ps for clk_pll and aclk, and 450 ps for clk_half and clk_s. The port
budgets count from the mean clock arrival at the port registers, so a
neighbor times its own path against the same figure.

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
5. Load weights and OUT_BIAS if needed, and run a commit pass.
6. Start the transmit and observation streams, then set TRAIN_EN.

Each domain can be reset alone while the other runs. See the interface
document for the port behaviour around a reset.
