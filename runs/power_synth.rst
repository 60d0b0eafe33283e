Power of the synthesized netlist on the workload
================================================

Revision 1.2 gates the SRAM clocks and most free register groups, and its
savings were estimated from load rates and the release 1.1 layout
(specification, section Power). Before layout, the synthesized netlist of the
new RTL was simulated on ``test=workload`` and its power read by the timer, and
release 1.1's RTL was measured the same way, so that the change can be read
against the sign-off figures of release 1.1.

Runs
----

Every figure below comes from these runs on commit ac5d53f, whose RTL is that
of commit 9a9178a (103 gates), in a checkout that differed from it in documents
alone:

::

    make power-synth NUM_THREADS=4
    make power-synth POWER_SYNTH_COMMIT=eff670e NUM_THREADS=4
    make power-synth-negative NUM_THREADS=4
    make power-synth-negative POWER_SYNTH_COMMIT=eff670e NUM_THREADS=4

``make power-synth`` synthesizes the RTL with the synthesis script of the
flow. With ``POWER_SYNTH_COMMIT`` the RTL files of that commit are written from
git into the build folder and synthesized there. The netlist of release 1.1 made
this way is byte-identical to the synthesized netlist of the release 1.1
sign-off run. The netlist then runs ``test=workload`` in the design's bench
with the kit's cell models, the bench's models of the clock gate and of the
SRAMs, and the gate monitor ``tb/gate_activity.sv``. The simulator writes the
switching activity of every net of the design over the whole run, which is the
window of the sign-off power check (61,244.695 ns, 90,867 cycles at the bench's
674 ps). ``scripts/activity_pins.py`` gives each cell pin the activity of its
net, because the timer takes activity by pin only. ``scripts/power_synth.tcl``
reads the netlist with the slow-corner Liberty of the cells (``POWER_LIBERTY``,
as ``make power-units`` reads it) and of the three fakeram macros, the
functional constraints with ideal clocks and no parasitics, and the activity,
and reports power by group and by instance. ``scripts/power_table.py`` turns
those reports into the per-instance table and the figures of the sign-off
power report, with the limits' fixed SRAM power (58.0 mW) added to the SRAM and
total figures as sign-off adds it. ``scripts/power_units.py`` then splits the
standard cells by unit with the attribution of the power by unit, and checks
its sums against the timer's groups.

Both netlists ran the workload to the end with every result compared, each in
under five minutes:

::

    workload: 60 blocks in 90660 cycles from the first stream beat to the last result
    FIGURE cycles_per_block 1511
    RUN workload case workload seed 1: 60 blocks, 90868 cycles, 0 resets, 60 results compared, 0 mismatches, 0 errors
    BENCH PASS

Every one of the 382,615 pins of revision 1.2's netlist (383,881 of release
1.1's) carries the simulated activity. Each of the 103 gates of revision 1.2
and of the 49 of release 1.1 gave the same edges on the netlist as on the RTL.

By group
--------

In mW, at the slow corner, mode func, leakage included in each group:

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.1, synthesized
     - Release 1.1, sign-off
     - Revision 1.2, synthesized
     - Change before layout
   * - Sequential
     - 18.19
     - 31.20
     - 11.93
     - -6.25 (-34.4%)
   * - Clock (gates and tree)
     - 0.37
     - 12.37
     - 0.80
     - +0.43
   * - Combinational
     - 7.13
     - 11.18
     - 7.21
     - +0.08 (+1.1%)
   * - Standard cells
     - 25.68
     - 54.75
     - 19.94
     - -5.75 (-22.4%)
   * - SRAM pins
     - 57.87
     - 58.50
     - 11.95
     - -45.92 (-79.4%)
   * - SRAM fixed power of the limits
     - 58.00
     - 58.00
     - 58.00
     - 
   * - ``power_mw``
     - 141.55
     - 171.25
     - 89.89
     - -51.67

The release 1.1 sign-off figures are those of the release run (section Power
of the specification). The synthesized figures of release 1.1 leave out what
layout adds, which is why its standard cells come to 25.68 mW against 54.75 mW:

- The clock tree. Before layout the clock group holds only the gate cells, and
  every register clock pin sees an ideal edge. The free clock reaches 9,249 pins
  (4,556 fF of pin load) in release 1.1 and 2,855 pins (1,443 fF) in revision
  1.2.
- Wires. Without parasitics a net switches its pins' capacitance alone
  (4.86 mW of switching power in all, against 16.81 mW at sign-off), and slews
  come from unplaced loads.
- The cells that layout adds or swaps: scan flops in place of plain flops, hold
  and repair buffers and resized drivers (95,812 synthesized cells against
  111,701 placed in release 1.1).

The SRAM pins draw 0.63 mW less before layout, all of it on pins other than
the clock, whose table gives the same energy at every slew.

By unit
-------

Standard cells in mW, split with the attribution of the record Power by unit
on the workload, which also gives the sign-off column. In revision 1.2 the
search unit's record and parameter gates count to pass control and stall with
the registers behind them. Before layout, buffers tie the scan outputs low until
the chains are stitched, and they count to the stream unit.

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.1, sign-off
     - Release 1.1, synthesized
     - Revision 1.2, synthesized
     - Registers on the free clock, 1.1 and 1.2
   * - stream
     - 2.07
     - 1.31
     - 1.20
     - 914, 786
   * - refill
     - 12.34
     - 6.78
     - 3.82
     - 4,416, 1,192
   * - coarse array
     - 5.69
     - 2.57
     - 2.10
     - 622, 110
   * - fine group 0
     - 10.23
     - 4.21
     - 3.91
     - 525, 13
   * - fine group 1
     - 10.22
     - 4.19
     - 3.89
     - 525, 13
   * - fine group 2
     - 10.15
     - 4.12
     - 3.84
     - 525, 13
   * - row broadcast
     - 0.95
     - 0.54
     - 0.28
     - 260, 4
   * - pass control and stall
     - 2.08
     - 1.33
     - 0.37
     - 937, 223
   * - decision and result queue
     - 1.03
     - 0.63
     - 0.54
     - 462, 398
   * - standard cells
     - 54.75
     - 25.68
     - 19.94
     - 9,186, 2,752

Of the 6.25 mW that the registers save, refill gives 3.17 mW (the SRAM capture
registers, the quarter builder and the refill port buffer), the fine groups and
the coarse array 1.63 mW, pass control and stall 0.97 mW (block record and fine
parameters) and the row broadcast 0.28 mW. Synthesis of revision 1.2 gives
95,470 cells, 342 fewer than release 1.1's, and the combinational power is
unchanged within 0.08 mW.

The estimate against this measurement
-------------------------------------

The specification estimates the layout of revision 1.2 at 40.60 mW of standard
cells (41.22 mW if the tree gains only at its leaves) and 111.25 mW in all,
from a saving of 9.24 mW at the registers, 4.96 mW in the clock tree and 45.84
mW at the SRAM clock pins. Before layout the registers save 34.4% of their
power, where the estimate takes 29.6% of release 1.1's 31.20 mW. The SRAM pins
come to 11.95 mW, or about 12.6 mW with the 0.63 mW that layout added in
release 1.1, where the estimate gives 12.66 mW. The combinational power, which
the estimate keeps, is unchanged.

The change can be carried to the layout in two ways, neither of which is a
measurement. Scaled by release 1.1's ratio of sign-off to synthesized power in
each group (1.72 for registers, 1.57 for combinational cells), the registers
come to 20.48 mW and the combinational cells to 11.30 mW. Taken as the same
difference in mW instead, they come to 24.95 mW and 11.26 mW. The clock tree is
not measured here. With the estimate's tree of 7.41 mW (12.37 less 4.96, the
new gates included), the standard cells come to 39.2 to 43.6 mW against the
target of 45.0 mW, and ``power_mw`` to 109.8 to 114.2 mW against 125 mW. With
no gain in the tree at all they would come to 44.1 to 48.6 mW, so the target
still rests on the tree, as the specification says. The free clock now reaches
2,855 pins in place of 9,249, a third of its load.

Checks
------

``make power-synth`` fails when the netlist run fails or compares a result
wrongly, when a pin sits on a net that the activity file does not hold, when a
name cannot be written for the timer, when the timer reports any pin without
activity, when an instance lacks power or is reported twice, when a gate gives
other edges or cycles on the netlist than on the RTL, when the sum of the
timer's groups differs from its total by more than 0.1%, and on every check of
the power by unit (the units' sums against the timer's groups within
0.005 mW, a cell that reaches no unit, a gate that drives anything but
registers, clock buffers or SRAM clock pins, a gate count other than the RTL
run's). The timer adds its total in single precision, which drifted by
0.009 mW from the sum of its groups on release 1.1, so the figures are the
groups' sums. ``make power-synth-negative`` breaks four inputs, each of which
must fail with its message, and did on both netlists (the lines of revision
1.2):

::

    PASS missing-net fails as it must: activity-pins: FAIL 2 pins sit on nets without activity (first ['rst_n'])
    PASS unannotated fails as it must: power-table: FAIL 382615 pins annotated, 12 not
    PASS extra-instance fails as it must: power-table: FAIL 1 instances have no power (first ['u_search.group[0].u_group.spare_sum[0]$_DFF_P_'])
    PASS gate-edges fails as it must: power-table: FAIL 1 gates give other cycles or edges on the netlist (first u_search.u_broadcast.u_gate.u_cell: (90867, 48847) against (90867, 1))
    POWER-SYNTH-NEGATIVE PASS

Left out
--------

The clock tree, wires, scan flops and repair cells are left out, as listed
under By group, so the synthesized figures are no estimate of sign-off power
by themselves. The two readings for the layout are estimates that assume the
layout adds to revision 1.2 as it added to release 1.1. The netlist runs in four
states from unknown registers, and 78,308 of the 127,459 nets stay unknown for
more than 1 us at the start (3.2 us on average, 5% of the run) until reset and
their first load, where the sign-off run starts from random values. A register
that starts from a random value toggles at most once on its first load, so
little activity is lost. Glitches are not
counted, as in sign-off. Only ``test=workload`` was run. The SRAM figures rest
on the typical-only fakeram views and on the limits' fixed power, and are
estimates. The layout of revision 1.2 and its sign-off power were not run here.
