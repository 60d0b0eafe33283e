Power by unit on the workload
=============================

Release 1.0 draws 171.2 mW on ``test=workload`` at the slow corner in mode
func, of which 116.5 mW is the SRAM models and 54.75 mW the standard cells.
This record splits the standard-cell part by unit and by the groups of the
sign-off power report, and gives for each of the 49 clock gates the registers
behind it and the share of workload cycles in which its clock runs. Nothing in
the design, the flow or the constraints was changed for it.

Every figure below comes from ``make power-units POWER_RUN=FOLDER`` on commit
59d156f, where FOLDER is the build folder of the release run (``make signoff``
in a fresh clone of commit d99b2ec). The target reads that run's final netlist
(``build/flow/7_eco.v``), the per-instance report of the sign-off power check
(``build/signoff/colobus_me/power/instances.tsv``, internal, switching and
leakage power of every instance) and the figures of its ``report.json``. The
gate counts come from a simulation of ``test=workload`` on the RTL with the
monitor ``tb/gate_activity.sv`` bound to every gate cell, which is a separate
target because the design's own bench may not write files. The RTL and
testbench files of commit 59d156f are those of the release run, since every
source file that sign-off hashed in that run is unchanged.

Attribution
-----------

Registers, clock gates, tie cells and SRAMs keep their hierarchical names in
the netlist and take the unit of their name:

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
   * - stream
     - ``u_cb_buffer``, ``u_stream`` except its result queue
   * - refill
     - ``u_rf_buffer``, ``u_rq_buffer``, ``u_refill``
   * - coarse array
     - ``u_search.u_coarse``
   * - fine group 0, 1, 2
     - ``u_search.group[r]``
   * - row broadcast
     - ``u_search.u_broadcast``
   * - pass control and stall
     - ``u_search.u_control``, ``u_search.u_stall`` and the registers of
       ``u_search`` itself (block record, fine parameters, coarse winners)
   * - decision and result queue
     - ``u_search.u_decision``, ``u_stream.u_queue``, ``u_res_buffer``

The ports count for the unit behind their register (``cb_*`` and ``rst_n`` for
the stream, ``rf_*`` and ``rq_*`` for refill, ``res_*`` for the decision and
result queue), and the scan ports for none. Cells without a hierarchical name
are assigned by connectivity:

- A clock gate and every clock buffer behind it belong to the gate's unit. A
  buffer of the free clock tree is split over the units of the clock pins that
  it reaches (register and SRAM clock pins, and each gate once), in proportion
  to their number. Of these, 176 cells (2.97 mW) reach more than one unit
  and are split.
- Any other cell (logic, hold and repair buffers) belongs to the unit of the
  registers, SRAM inputs, gate enables and output ports that its outputs reach
  through unnamed cells. This decides 80,228 cells and 11.03 mW.
- Where those lie in more than one unit, the unit of its start points
  (register and SRAM outputs, input ports) decides, if they lie in one unit.
  This decides 1,294 cells and 0.142 mW.
- The remaining 632 cells (0.010 mW) are split evenly over the units that they
  reach.

The groups are those of the sign-off report. A cell is in the clock tree when
every output lies on the clock network (buffers, inverters and gates), a
register when its Liberty cell is sequential, and combinational otherwise.
Leakage is a part of each group. The 141,926 fill, decap and tap cells have no
output and draw no power.

Standard cells by unit
----------------------

In mW, leakage included in each group:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Sequential
     - Clock tree
     - Combinational
     - Total
     - Of which leakage
   * - stream
     - 6,541
     - 1.27
     - 0.71
     - 0.10
     - 2.07
     - 0.062
   * - refill
     - 27,398
     - 7.58
     - 3.59
     - 1.17
     - 12.34
     - 0.307
   * - coarse array
     - 16,224
     - 3.34
     - 1.22
     - 1.13
     - 5.69
     - 0.153
   * - fine group 0
     - 18,099
     - 5.48
     - 1.83
     - 2.91
     - 10.23
     - 0.143
   * - fine group 1
     - 18,369
     - 5.45
     - 1.86
     - 2.91
     - 10.22
     - 0.150
   * - fine group 2
     - 18,316
     - 5.47
     - 1.94
     - 2.74
     - 10.15
     - 0.149
   * - row broadcast
     - 1,744
     - 0.59
     - 0.27
     - 0.09
     - 0.95
     - 0.007
   * - pass control and stall
     - 3,391
     - 1.35
     - 0.65
     - 0.08
     - 2.08
     - 0.036
   * - decision and result queue
     - 1,619
     - 0.68
     - 0.30
     - 0.05
     - 1.03
     - 0.056
   * - standard cells
     - 111,701
     - 31.20
     - 12.37
     - 11.18
     - 54.75
     - 1.062

Cell counts are fractional where a cell is split, and are rounded here.

The group sums match the sign-off figures of the release run to 0.001 mW:

::

    sequential: 31.204 mW here, 31.204 mW in sign-off
    clock: 12.366 mW here, 12.366 mW in sign-off
    combinational: 11.181 mW here, 11.181 mW in sign-off
    leakage: 2.867 mW here, 2.867 mW in sign-off
    total: 171.248 mW here, 171.248 mW in sign-off
    SRAMs: 58.497 mW in the per-instance report (leakage 1.805 mW), 58.000 mW more in sign-off, 58.000 mW by the limits' estimates, 116.497 mW in all

Two of the sign-off figures need care. Sign-off reports leakage (2.87 mW)
beside the groups, but it is a part of them and not a fourth group, so the
sequential, clock and combinational groups alone add up to the 54.75 mW of
standard cells. The 2.87 mW also holds 1.80 mW of SRAM leakage, so the
standard cells leak 1.06 mW. The SRAM figure of 116.5 mW is the 58.5 mW that
the Liberty views of the SRAMs give in the per-instance report plus the fixed
estimates of the sign-off limits (5, 3 and 2 mW a macro, 58.0 mW for the 14),
which the per-instance report leaves out. By unit, 12 of the SRAMs and 54 mW
of the estimates are in refill and 2 SRAMs and 4 mW in the stream unit.

Where the power goes
--------------------

The three fine groups draw 30.6 mW, 56% of the standard-cell power, refill
12.3 mW (23%) and the coarse array 5.7 mW (10%). The other four units together
draw 6.1 mW. Of the combinational power, 87% is in the fine groups (8.6 mW)
and the coarse array (1.1 mW).

Registers draw 31.2 mW, 57% of the whole. Of the 28,200 registers, 19,014 are
behind a clock gate and 9,186 run on the free clock. The free ones draw
14.0 mW, 45% of the sequential power, or 1.52 uW a register against 0.91 uW
for a gated one. Refill holds 4,416 of them (7.2 mW). Among those are 1,046
of the quarter builder (1.5 mW), the read capture registers of the SRAM
wrappers (128 in each of the nine window wrappers, 2.5 mW, and 257 in each of
the three quarter wrappers, 1.06 mW), the refill port buffers and the parts
of the window stores outside the write queue. The largest blocks of registers,
from the same run:

::

    registers of                          count  gated      mW  free mW
    u_search.group[0]                      3841   3316   5.483    0.742
    u_search.group[2]                      3841   3316   5.467    0.744
    u_search.group[1]                      3841   3316   5.451    0.737
    u_search.u_coarse                      3875   3253   3.337    0.893
    u_refill.u_quarter                     1814    768   1.533    1.511
    u_search                                748      0   1.033    1.033
    u_search.u_broadcast                    518    258   0.593    0.367
    u_refill.g_store[2]                    1365   1136   0.458    0.343

Each fine group's own gate runs in 76.8% of the cycles, close to the share of
the fine passes at L = 4 (60 passes of 1,156 cycles in 90,867 cycles, 76.3%),
so its 2,772 registers still draw 4.1 mW a group. The gates of the stream and
refill units run in 1.6% of the cycles or fewer, and their 5,555 registers
draw 0.36 mW.

Clock gates
-----------

The run lasts 90,867 cycles. That is the window of the sign-off power check,
61,244.7 ns at the 0.674 ns clock that sign-off reports for the run. The share
is the number of edges of the gated clock over that number of cycles. Every
gate runs in each cycle of reset, as the specification states under Clock,
reset and test, and those edges are counted. The registers behind a gate are
traced from its output through the clock buffers of the final netlist, and
every one of them is in the gate's unit.

=========================================================== ============= ========= ====== ======
Gate                                                        Unit          Registers Edges  Share
=========================================================== ============= ========= ====== ======
``u_refill.g_store[0].u_store.u_queue.g_entry[0].u_gate``   refill        142       1,007  1.11%
``u_refill.g_store[0].u_store.u_queue.g_entry[1].u_gate``   refill        142       1,007  1.11%
``u_refill.g_store[0].u_store.u_queue.g_entry[2].u_gate``   refill        142       1,007  1.11%
``u_refill.g_store[0].u_store.u_queue.g_entry[3].u_gate``   refill        142       1,007  1.11%
``u_refill.g_store[0].u_store.u_queue.g_entry[4].u_gate``   refill        142       1,007  1.11%
``u_refill.g_store[0].u_store.u_queue.g_entry[5].u_gate``   refill        142       1,007  1.11%
``u_refill.g_store[0].u_store.u_queue.g_entry[6].u_gate``   refill        142       1,007  1.11%
``u_refill.g_store[0].u_store.u_queue.g_entry[7].u_gate``   refill        142       1,007  1.11%
``u_refill.g_store[1].u_store.u_queue.g_entry[0].u_gate``   refill        142       1,408  1.55%
``u_refill.g_store[1].u_store.u_queue.g_entry[1].u_gate``   refill        142       1,408  1.55%
``u_refill.g_store[1].u_store.u_queue.g_entry[2].u_gate``   refill        142       1,408  1.55%
``u_refill.g_store[1].u_store.u_queue.g_entry[3].u_gate``   refill        142       1,407  1.55%
``u_refill.g_store[1].u_store.u_queue.g_entry[4].u_gate``   refill        142       1,407  1.55%
``u_refill.g_store[1].u_store.u_queue.g_entry[5].u_gate``   refill        142       1,407  1.55%
``u_refill.g_store[1].u_store.u_queue.g_entry[6].u_gate``   refill        142       1,407  1.55%
``u_refill.g_store[1].u_store.u_queue.g_entry[7].u_gate``   refill        142       1,407  1.55%
``u_refill.g_store[2].u_store.u_queue.g_entry[0].u_gate``   refill        142       1,409  1.55%
``u_refill.g_store[2].u_store.u_queue.g_entry[1].u_gate``   refill        142       1,408  1.55%
``u_refill.g_store[2].u_store.u_queue.g_entry[2].u_gate``   refill        142       1,408  1.55%
``u_refill.g_store[2].u_store.u_queue.g_entry[3].u_gate``   refill        142       1,408  1.55%
``u_refill.g_store[2].u_store.u_queue.g_entry[4].u_gate``   refill        142       1,408  1.55%
``u_refill.g_store[2].u_store.u_queue.g_entry[5].u_gate``   refill        142       1,408  1.55%
``u_refill.g_store[2].u_store.u_queue.g_entry[6].u_gate``   refill        142       1,408  1.55%
``u_refill.g_store[2].u_store.u_queue.g_entry[7].u_gate``   refill        142       1,408  1.55%
``u_refill.u_quarter.g_carry[0].u_gate``                    refill        256       967    1.06%
``u_refill.u_quarter.g_carry[1].u_gate``                    refill        256       967    1.06%
``u_refill.u_quarter.g_carry[2].u_gate``                    refill        256       967    1.06%
``u_search.group[0].u_group.u_array.bank[0].u_gate``        fine group 0  272       43,357 47.7%
``u_search.group[0].u_group.u_array.bank[1].u_gate``        fine group 0  272       43,357 47.7%
``u_search.group[0].u_group.u_gate``                        fine group 0  2,772     69,747 76.8%
``u_search.group[1].u_group.u_array.bank[0].u_gate``        fine group 1  272       43,357 47.7%
``u_search.group[1].u_group.u_array.bank[1].u_gate``        fine group 1  272       43,357 47.7%
``u_search.group[1].u_group.u_gate``                        fine group 1  2,772     69,747 76.8%
``u_search.group[2].u_group.u_array.bank[0].u_gate``        fine group 2  272       43,357 47.7%
``u_search.group[2].u_group.u_array.bank[1].u_gate``        fine group 2  272       43,357 47.7%
``u_search.group[2].u_group.u_gate``                        fine group 2  2,772     69,747 76.8%
``u_search.u_broadcast.u_gate``                             row broadcast 258       48,847 53.8%
``u_search.u_coarse.u_array.bank[0].u_gate``                coarse array  348       29,257 32.2%
``u_search.u_coarse.u_array.bank[1].u_gate``                coarse array  348       29,257 32.2%
``u_search.u_coarse.u_gate``                                coarse array  2,557     35,887 39.5%
``u_stream.u_decoder.u_config_gate``                        stream        75        8      0.01%
``u_stream.u_records.g_record[0].u_header_gate``            stream        163       15     0.02%
``u_stream.u_records.g_record[1].u_header_gate``            stream        163       15     0.02%
``u_stream.u_records.g_record[2].u_header_gate``            stream        163       15     0.02%
``u_stream.u_records.g_record[3].u_header_gate``            stream        163       15     0.02%
``u_stream.u_records.g_record[4].u_header_gate``            stream        163       14     0.02%
``u_stream.u_records.g_record[5].u_header_gate``            stream        163       14     0.02%
``u_stream.u_records.g_record[6].u_header_gate``            stream        163       14     0.02%
``u_stream.u_records.g_record[7].u_header_gate``            stream        163       14     0.02%
=========================================================== ============= ========= ====== ======

Each gate is the cell ``u_cell`` of the named ``clock_gate`` instance. The
simulation ran the workload to the end with every result compared:

::

    workload: 60 blocks in 90660 cycles from the first stream beat to the last result
    FIGURE cycles_per_block 1511
    RUN workload case workload seed 1: 60 blocks, 90868 cycles, 0 resets, 60 results compared, 0 mismatches, 0 errors
    BENCH PASS

Checks
------

``make power-units`` fails on a statement or connection of the netlist that
it does not parse, when an instance of the netlist has no power in the report
or the other way round, when a named instance matches no unit or a cell
reaches no unit, when a cell without outputs draws power, when the units' sums
differ from the groups' or a group from its sign-off figure by more than
0.005 mW, when the extra SRAM power of sign-off differs from the limits'
estimates, or when the gates of the simulation and of the netlist differ. It
passed on the release run. ``make power-units-negative`` runs it on four
broken inputs made from those of the release run with the files in
``tests/cases/power_units`` and requires each to fail. It did, in the same
run:

::

    PASS extra-instance fails as it must: power-units: FAIL 0 netlist instances without power (first []), 1 reported instances not in the netlist (first ['u_search.group[0].u_group.spare_sum[0]$_DFF_P_'])
    PASS dropped-gate fails as it must: power-units: FAIL gates simulated and in the netlist differ: ['u_search.u_broadcast.u_gate.u_cell']
    PASS report-offset fails as it must: power-units: FAIL sequential power 31.2036 mW against 31.3036 mW of sign-off
    PASS unknown-unit fails as it must: power-units: FAIL no unit matches u_spare.u_stall.stall_broadcast$_DFF_P_

What was not measured
---------------------

- Glitch power. The sign-off activity comes from a run without cell delays.
- The SRAMs, whose power is the Liberty figure plus a fixed estimate a macro,
  so their share is an estimate and is not split further.
- Any other run than ``test=workload``, any corner but the slow one, and scan
  shift.
- The split of the free clock tree (2.97 mW) and of cells reaching several
  units (0.15 mW) rests on the rules above, not on a measurement.
- The gate shares come from the simulation of the RTL, not from the
  netlist's activity. The final netlist was proven equal to the RTL in the
  release run. In the first three cycles, before the reset reaches the gates,
  every gate enable is unknown in this four-state simulation, which can add
  at most three edges a gate.
- The toggle rates of single registers behind a gate, and the power that
  gating more registers would save. Nothing was changed for power in this
  release.
