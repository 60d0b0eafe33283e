Power recovery of revision 1.2
==============================

Revision 1.2 takes 60.2 mW out of the workload at the slow corner without
changing a port in any cycle: 171.2 mW in release 1.1, 111.1 mW now, against
the goal of 125 mW. The standard cells draw 40.78 mW against 54.75 mW and the
goal of 45.0 mW. Two measures were laid out, one after the other:

1. The SRAM clocks, the capture registers and the read skids (RTL of commit
   afadd01, 82 gates). Each macro is clocked through its own gate, enabled for
   a read or a write, each capture register only in the cycle after a read,
   and each skid's data registers when a read lands or while they hold data.
2. Everything else of the plan on top of it (RTL of commit 9a9178a, 103
   gates): the window and current rows of the four SAD arrays behind gates
   with their unit's stall term, the block record and the fine parameters of
   each parity, the quarter builder's chain and macro write data, and the
   refill port buffer and the spare entries of the request and result
   buffers.

The first layout was built from the RTL of commit afadd01 with the clock-tree
stage of commit c17b0b8 (``make gds`` at 4 threads), the second is the layout
of commit 881dfdc, built the same way. Both were judged by ``signoff run
signoff/colobus_me.toml --only timing,power`` and split by ``make power-units``
of commit 1c7907d or later, whose sums equal the sign-off figures to 0.001 mW
in each run. Release 1.1's figures are those of its release run (run record
Power by unit on the workload). The release run of revision 1.2 rebuilds the
second layout from an empty build folder (run record Release 1.2).

By group
--------

In mW, on ``test=workload`` at SS in mode func, 61,244.7 ns:

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.1
     - SRAM clocks, captures, skids
     - Revision 1.2
   * - Sequential
     - 31.20
     - 25.54
     - 21.36
   * - Clock tree
     - 12.37
     - 10.69
     - 9.32
   * - Combinational
     - 11.18
     - 10.32
     - 10.11
   * - Standard cells (goal 45.0)
     - 54.75
     - 46.55
     - 40.78
   * - Of which cell leakage
     - 1.06
     - 0.96
     - 1.17
   * - SRAM models (Liberty)
     - 58.50
     - 12.27
     - 12.28
   * - SRAM estimates of the limits
     - 58.00
     - 58.00
     - 58.00
   * - ``power_mw`` (goal 125)
     - 171.25
     - 116.81
     - 111.06
   * - Setup at SS, hold at FF (ps)
     - +25.9, +6.0
     - +20.5, +6.8
     - +38.6, +2.1

The SRAM gain is the fakeram model's clock-pin energy, 1.345 pJ on every clock
edge whatever ``ce_in`` says, which the release 1.1 clocks paid in every cycle.
The macros are now clocked in 5.4% to 21.7% of the cycles. A compiled SRAM
that gates its own clock when ``ce_in`` is low would show less of this gain,
and the fixed estimates of the limits (58.0 mW) are unchanged by design. The
standard-cell leakage grew by 0.11 mW with the larger clock tree.

By unit
-------

In mW, with the attribution of the power by unit record:

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.1
     - SRAM clocks, captures, skids
     - Revision 1.2
   * - stream
     - 2.07
     - 1.97
     - 2.08
   * - refill
     - 12.34
     - 8.87
     - 6.94
   * - coarse array
     - 5.69
     - 4.72
     - 4.47
   * - fine group 0
     - 10.23
     - 9.08
     - 8.38
   * - fine group 1
     - 10.22
     - 9.12
     - 8.40
   * - fine group 2
     - 10.15
     - 9.10
     - 8.34
   * - row broadcast
     - 0.95
     - 0.54
     - 0.52
   * - pass control and stall
     - 2.08
     - 2.13
     - 0.70
   * - decision and result queue
     - 1.03
     - 1.02
     - 0.95
   * - standard cells
     - 54.75
     - 46.55
     - 40.78

The first measure takes 3.5 mW out of refill (the window and quarter capture
registers, 3.6 mW on the free clock in release 1.1) and 1.1 mW out of each
fine group (the skid). The second takes 1.9 mW more out of refill (the quarter
builder falls from 1.51 to 0.06 mW on the free clock), 0.7 mW out of each fine
group (the rows) and 1.4 mW out of pass control (block record and fine
parameters). The registers on the free clock fall from 9,186 to 2,752.

New gates
---------

Registers behind each gate and the share of the workload's 90,867 cycles in
which its clock runs, reset included, from the layout of commit 881dfdc. The
register figures are those of each gate's branch and registers in that run.

.. list-table::
   :header-rows: 1

   * - Gates
     - Count
     - Registers (or macros) each
     - Clock runs
     - Branch and registers (mW)
   * - SRAM macro, window / quarter / current block
     - 9 / 3 / 2
     - 1 macro
     - 21.7% / 5.4% / 20.1%
     - 0.062 (buffers only)
   * - SRAM capture, window / quarter / current block
     - 9 / 3 / 2
     - 128 / 256 / 64
     - 18.0% / 4.4% / 19.0%
     - 1.125
   * - Read skid, fine groups / coarse / broadcast
     - 3 / 1 / 1
     - 512 / 512 / 256
     - 18.0% / 10.3% / 18.0%
     - 0.826
   * - Window rows, fine groups / coarse
     - 3 / 1
     - 512
     - 18.0% / 10.5%
     - 0.996
   * - Current rows, fine groups / coarse
     - 3 / 1
     - 256 / 64
     - 18.0% / 10.5%
     - 0.488
   * - Block record
     - 1
     - 294
     - 0.1%
     - 0.013
   * - Fine parameters, one a parity
     - 2
     - 210
     - 0.03%
     - 0.014
   * - Quarter builder: held beat, pair, sum, moved
     - 4
     - 143 / 86 / 54 / 54
     - 33.5% / 33.5% / 26.8% / 26.8%
     - 0.390
   * - Quarter builder: accumulators with the done stage, write data
     - 2
     - 416 / 256
     - 26.8% / 3.2%
     - 0.296
   * - Refill buffer spare and output, request and result spares
     - 4
     - 128 / 128 / 48 / 64
     - 34.5% / 34.5% / 1.1% / 0.1%
     - 0.295

Clock tree
----------

From ``make clock-figures`` on the final layouts (run record Memory clocks
behind their gates):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Revision 1.2
   * - Clock buffers
     - 1,275
     - 1,681
   * - Clock gates
     - 49
     - 103
   * - Routed clock wire
     - 50,724 um
     - 53,870 um
   * - Clock-tree power (``clock_power_mw``)
     - 12.37 mW
     - 9.32 mW
   * - Macro clock arrival against the registers' mean at SS
     - +20.0 to +35.5 ps
     - -22.0 to +23.2 ps

The tree has more buffers and wire, because 54 more gated branches each get
their own subtree, but most of it now runs only with its gate, so its power
falls by 3.05 mW.

Not measured
------------

- Glitch power. The activity comes from runs without cell delays.
- The SRAMs beyond their typical Liberty views and the fixed estimates.
- Any run but ``test=workload``, any corner but SS, and scan shift.
- The gates of the second measure one by one. They were laid out together, so
  their shares of its 5.8 mW come from the attribution above and the estimate
  of the specification's Power section, not from layouts of their own.
- The layout of the first measure was not routed through the whole sign-off
  (timing and power only), and its RTL was never released.
- The read skids' data registers load far less often than their gates open
  (push or pop 0 to 3 times a run against 10% to 18% of cycles), because a row
  delivered as it lands passes them by. A gate on push or pop would save about
  0.75 mW more but would not open while a skid holds data, which the rule of
  the specification asks for, so it was not built.
