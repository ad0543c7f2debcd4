Clock trunk
===========

The clock stage places the clk_pll trunk by script: the root scan mux beside
the clk_pll pin, one SLVT driver at the core's centre and one at the centre of
each quadrant, which takes every clock pin of its quadrant (1,322 to 1,746
each). The first version then had the tree builder build only below the
quadrant nets, the 20 leaf gate outputs and the aclk root, by listing those
nets. Each gated tree was then balanced on its own and started behind a gate
that sat deep in a quadrant tree, so the gated flops were clocked well after
the free clk_pll flops. Hold repair needed 10,745 buffers::

   [INFO RSZ-0046] Found 3012 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 10745 hold buffers.

With no list, the builder starts from the clock roots, keeps the placed trunk
and balances the gated branches against the free ones. Hold repair then
needed 4,661 buffers, within the plan's 5,000, and setup improved. A tree with
no placed trunk at all, tried for comparison, needed 3,712.

.. list-table::
   :header-rows: 1

   * - Figure
     - Leaf nets listed
     - From the roots, with trunk
     - From the roots, no trunk
   * - Hold buffers at the clock stage
     - 10,745
     - 4,661
     - 3,712
   * - Worst hold endpoint before repair (ps)
     - not kept
     - -116.9
     - not kept
   * - WNS after repair, SS (ps)
     - 0.0
     - +11.7
     - +10.5
   * - Utilization
     - 60.9%
     - 59.1%
     - 59.2%
   * - Placed instances
     - 120,732
     - 114,251
     - 113,373

The flow keeps the trunk and builds from the roots. The trunk costs about 950
hold buffers over a plain tree, which the balanced staged distribution of the
plan is meant to pay back in skew; that has not been measured yet. The worst
hold endpoints before repair were fakeregfile_64x64 write data pins, which
need about 50 ps of hold. Figures rest on the router's wire estimate and on
typical-only macro views, so they are estimates.
