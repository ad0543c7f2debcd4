Model check
===========

``make check-models`` times the block once through each hand-off model and
once as the routed netlist, and compares every port's setup and hold slack.
The block side reads ``6_final.v`` with ``6_final.spef`` and the mode's
constraints in OpenROAD, one corner per session, as sign-off reads them. The
model side places the model alone in a one-block top and gives its ports the
budgets that the block's constraints gave, with each reference register's
clock arrival folded in. The check fails where a model is kinder than the
block by more than 1 ps.

The finding below was made on the layout of commit 71b46fb. The results come
from the layout of commit 320938d (core of 3,674 sites by 490 rows, clk_s
raised towards the neighbors), with the views that ``make views`` wrote from
it and the scripts of the commit that adds this record.

Finding and fix
---------------

The first complete comparison found the input hold arcs kinder than the block
at SS, by up to 2.35 ps in the func mode and 2.67 ps in the shift mode, at
every input whose capture path gets no reconvergence credit in the block. The
first line is from func SS, the others from shift SS::

   models: register in   hold     61  s_axi_wdata[31]         171.38    173.50     +2.12    -10.22  8 equal, 46 kinder, 3 tighter, 4 untimed
   models: scan in       hold      8  scan_in[2]               54.29     56.96     +2.67     +2.30  8 kinder
   models: FAIL shift SS, 126 port checks kinder through the model than in the block, or dropped

The model is true to the router's timer, which writes it. Timed in the router
from the same netlist and SPEF, s_axi_wdata[31] has 173.7 ps of hold, against
173.5 through the model and 171.4 in OpenROAD. The difference lies in the late
clock tree: its capture register is clocked at 374.55 ps in the router and
376.49 ps in OpenROAD, about half a percent apart. The views are now written
with a late clock derate 1% above the constraints' 5%, which makes those arcs
tighter than the block by 0.9 to 2.6 ps.

OpenROAD's own model writer was tried on func SS as a stand-in. It gave
scalar arcs and none at the 106 ports whose registers are on a divided clock,
so the check found 212 port checks dropped and others kinder by up to 52 ps.
It was not used.

The top needed four things before the comparison meant anything. Its clocks
must be propagated, because the models hold the insertion in their clock tree
path arcs, and with ideal clocks every port moved by about 330 ps. The divided
clocks stand at the top as virtual clocks on clk_pll's edges, with multicycles
of 4 (clk_s) and 2 (clk_half) and their own uncertainty. An input that the
block captures on another clock than its budget's (the func scan inputs) takes
that clock's uncertainty, which before was 61 ps kinder at scan_in[0]. In the
shift mode, OpenROAD passes no rising edge through a clock gate whose test
enable is held at 1, so the block session holds the gates' test enables at 0.
Until then the sample ports of the shift mode were timed through the model
only.

``rst_n`` and ``aresetn`` are not compared. The constraints bound them with
clock latency ignored, and a model's setup arc holds the insertion, so through
the model they read kinder by about the insertion (292 and 324 ps in func at
SS). The integration notes tell the chip to bound only its own wire to these
pins.

Before and after
----------------

The nearest difference to a kinder model over all ports, model slack minus
block slack, in ps:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Without the extra derate
     - With it
   * - func SS
     - +2.35 (scan_in[2] hold), 55 checks kinder
     - +0.42 (s_axi_wdata[12] setup), pass
   * - func FF
     - +0.89 (scan_in[2] hold), pass
     - +0.28 (s_axi_awaddr[4] setup), pass
   * - shift SS
     - +2.67 (scan_in[2] hold), 126 checks kinder
     - +0.08 (scan_in[3] setup), pass
   * - shift FF
     - +1.09 (scan_in[2] hold), 2 checks kinder
     - +0.09 (tx_q[11] setup), pass

Results
-------

Each cell gives the difference nearest to kinder and the tightest one, model
slack minus block slack in ps, over the port group. Untimed ports (the unread
byte offsets of the AXI addresses, func scan outputs held by ``scan_mode``,
the mode pins and clocks) are left out.

.. list-table:: func
   :header-rows: 1

   * - Ports
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - transmit
     - -31.8 / -38.5
     - -32.9 / -36.6
     - -17.9 / -21.6
     - -18.9 / -21.3
   * - observation
     - -42.9 / -43.2
     - -44.8 / -50.7
     - -25.3 / -25.4
     - -27.3 / -30.0
   * - cancellation
     - -25.6 / -31.1
     - -29.8 / -34.5
     - -15.9 / -19.0
     - -17.3 / -20.0
   * - strobe
     - +0.3
     - -1.2
     - +0.1
     - -1.3
   * - AXI in
     - +0.5 / -12.1
     - -1.3 / -7.4
     - +0.3 / -4.0
     - -1.3 / -4.1
   * - AXI out
     - -19.9 / -24.6
     - -22.3 / -27.0
     - -11.4 / -13.4
     - -12.1 / -14.1
   * - scan in
     - +0.5 / -0.1
     - -0.8 / -1.3
     - +0.3 / 0.0
     - -1.1 / -1.4

.. list-table:: shift
   :header-rows: 1

   * - Ports
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - transmit
     - +0.1 / -6.6
     - -0.8 / -4.6
     - 0.0 / -3.7
     - -0.9 / -3.3
   * - observation
     - +0.1 / -0.3
     - -1.7 / -7.6
     - 0.0 / -0.1
     - -1.9 / -4.6
   * - cancellation
     - -16.9 / -22.2
     - -21.5 / -26.2
     - -9.6 / -12.6
     - -11.4 / -14.0
   * - strobe
     - +0.1
     - -1.3
     - 0.0
     - -1.4
   * - AXI in
     - +0.1 / -7.4
     - -2.5 / -8.6
     - 0.0 / -3.9
     - -2.0 / -4.8
   * - AXI out
     - -17.9 / -22.5
     - -21.2 / -25.8
     - -11.0 / -12.9
     - -12.2 / -14.1
   * - scan in
     - +0.1 / -0.3
     - -0.9 / -2.5
     - 0.0 / -0.2
     - -1.2 / -2.1
   * - scan out
     - -11.3 / -26.0
     - -15.9 / -30.0
     - -7.8 / -14.9
     - -9.4 / -16.4

The models are tighter by 8 to 51 ps at every output, and at the sample ports
of the func mode. No port is kinder than the block by more than 0.5 ps in any
mode or corner. The block's timing credits there the part of the clock tree
that the reference register of a port budget shares with the register that
launches or captures the data. A neighbor's clock shares none of it, so the
models, which cannot take that credit, are the better figure at the chip. The
late clock derate adds about 1% of the insertion to the input hold and output
setup differences. No port is affected by the exceptions that the models leave
out, the bounds of the aclk crossing, because no port path crosses.

The failing case (``make check-models-case``) takes 20 ps off the setup arc of
s_axi_wdata[12] in a copy of the func SS model. The check refused it::

   models: FAIL s_axi_wdata[12] setup slack 177.00 ps through the model against 156.57 ps in the block
   case: pass, the check refused the shorter setup arc

Not checked
-----------

The block side reads the flow's SPEF, not the sign-off's own extraction, so
its slacks differ from sign-off's by a few ps. Only port setup and hold are
compared: the models' pulse width, period, transition and capacitance limits,
pin capacitances and power are not. The typical corner has no model.

16-lane derivative
------------------

The derivative's models are written from its self-contained SDC of each mode
(``make h16-sdc``), which times the routed block as the sourced constraints do
in all four mode and corner runs (``make h16-check-sdc``). ``make
h16-check-models`` passed on the layout of the flow of commit 5d917d4 in all
four runs. The port nearest to a kinder model is s_axi_wdata[16] at func SS,
0.42 ps kinder for setup, within the 1 ps tolerance. The sample ports are
14 to 62 ps tighter through the func models, the largest at the observation
inputs' hold at SS.

The check was run again on the same layout under the constraints of commit
5855cd1, whose func SDC takes the derivative's least means in the constraints'
own reading (clk_s 383 ps, aclk 359 ps). The models written from it are
byte-equal to those in views/h16, since a model's arcs do not hold the port
delays. All four runs passed with the same nearest port and the same
0.42 ps, and the sample ports stay 14.4 to 62.2 ps tighter through the func
models. The failing case, run on the derivative's func SS model, was refused::

   models: FAIL s_axi_wdata[12] setup slack 126.42 ps through the model against 106.05 ps in the block
   case: pass, the check refused the shorter setup arc

Both slacks are 1.06 ps less than under the earlier constraints (127.48 and
107.11 ps), since the aclk lag is now 21.06 ps rather than 20.00 ps.
