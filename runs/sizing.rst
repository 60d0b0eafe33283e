Sizing from the first synthesis
===============================

The first synthesis of the full RTL at the slow corner, with the func
constraints, gave these counts (cells include registers and the SRAM
wrappers' capture registers, not the 14 macros):

.. list-table::
   :header-rows: 1

   * - FINE_LANES
     - Cells
     - Registers
     - Area (um2)
   * - 8
     - 118,039
     - 29,268
     - 35,636
   * - 6
     - 107,379
     - 27,876
     - 34,099
   * - 4
     - 95,197
     - 26,263
     - 32,446

Each step of L costs about 5,700 cells, and about 72,000 cells do not depend on
L: the write queues, the SRAM capture registers, the skids and row registers
of the fine groups, the coarse array and the block records. L = 4 comes
nearest the planned 80,000 cells, and it also keeps the design within what the
sign-off command fits on one machine (about 110,000 cells), which L = 8 does
not.

The testbench measured both throughput goals at each size before the choice:

.. list-table::
   :header-rows: 1

   * - FINE_LANES
     - cycles_per_block (limit 1,528)
     - steady_interval
     - limit 4624 / L + 64
   * - 8
     - 908
     - 585
     - 642
   * - 6
     - 1,098
     - 773
     - 834.7
   * - 5
     - 1,261
     - 926
     - 988.8
   * - 4
     - 1,511
     - 1,157
     - 1,220

L = 4 was chosen. Its workload margin is 17 cycles a block, so any later
change that adds latency to the fine pass control loop must be measured
against it.
