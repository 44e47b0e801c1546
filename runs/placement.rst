Trial placement and the choice of ETA_ROWS
==========================================

Runs of 2026-12-19, synthesis and the flow through detailed placement (``make place``, 8 threads), from
commit 16a7217 (RTL at ``ETA_ROWS`` = 8) and from the same flow with ``ETA_ROWS`` = 6 (commit
2f9d10c). Timing is at the slow corner with the func constraints, 5% OCV, scan flops and ideal clocks.

Counts
------

.. list-table::
   :header-rows: 1

   * - ETA_ROWS
     - synthesized cells
     - registers
     - placed cells (no taps)
     - taps
     - die (um)
     - utilization
     - WNS (ps)
   * - 8
     - 57,004
     - 8,133
     - 60,559
     - 5,605
     - 240.4 x 184.9 core
     - 48.8%
     - +100.8
   * - 6
     - 49,985
     - 7,301
     - 53,031
     - 5,501
     - 236.7 x 182.8 die
     - 49.1%
     - +92.6

Two eta rows account for 7,019 synthesized and 7,528 placed cells, so one row costs about 3,760
placed cells, nearly all of it in the label array (32 cells of 13 registers and a 9-input minimum each) and
the summer's label select. The rest of the block (summer accumulators, noise bank, sorter, registers and
stream input) holds about 30,500 placed cells whatever the row count.

Projection to routing
---------------------

The growth after placement was projected per unit from the netlist:

* clock tree: the 48 tile and snapshot gates exist already; about 200 to 300 buffers for the trunk and the leaves
* scan shift hold: the QN to SI links are short, so a large share of the 7,301 flops may need a hold buffer at
  the fast corner, about 1,500 to 2,000 cells
* SRAM input hold: about 50 ps at every fakeram input, met once per bit at the write-bus root (256 bits) and at
  the address and enable registers, about 400 to 600 cells
* timing repair after the tree: about 500 to 1,000 cells at a placed WNS near +90 ps

That is 2,600 to 3,900 cells, so the routed block is expected at 55,600 to 57,000 cells with six rows, 59,400 to
60,800 with seven and 63,200 to 64,500 with eight. Six rows is the value in 6 to 8 that comes nearest 50,000
placed cells, and it was set as the default of ``clu``. The first routed run confirms the figure before RTL freeze.

Scan
----

At eight rows the 8,047 clk flops did not fit in fifteen chains of at most 500, and the stitch stage stopped
before it changed anything. At six rows the 7,215 clk flops make fifteen chains of 481 and the 86 pclk flops
chain 15, which leaves room for the late change's new flops.

What was not checked
--------------------

Clock tree, hold and routing were not run at this stage, so the projection above is an estimate.
