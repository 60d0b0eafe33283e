Reset tests and the gating bench
================================

The function checks of the sign-off command (``--only
lock,design,bench,coverage,mutants``) on commit 9f4d6b7 passed, but left one
control mutant alive:

::

    PASS  mutants      2 of 2 items passed, 490 s
            note: survivor 94 (control): rtl/fine_group.sv:50: the value after 'active <= 1'b0;' stuck at 1, in the logic of u_search.group[2].u_group.active

The mutant holds the ``active`` register of fine group 2 at 1. A copy of the RTL
with that register set to 1 in both branches behaves like the mutant, and one
with only the reset value changed gives the extra edge after reset alone. With
the mutant the group's gated clock runs in every cycle without a stall, idle
ones included, and not only in the first cycle after reset as the verification
plan had assumed. Nothing changes at the ports in any run, because on the extra
edges the registers with a reset or an enable keep their values and the others
are loaded again before they are read. Only the gated clock itself shows it.

Fix. The specification now states when each of the 49 gates runs (Colobus-ME
specification, section Clock, reset and test). A second bench of the same top
binds a check to every gate cell and counts the edges of its gated clock
against that rule in ``test=reset_refill``, ``test=reset_twice`` at ``seed=4``
and ``test=reset_idle``. The design's own bench may not reach inside the
design, so the check lives only in that bench, which the sign-off command
counts for coverage and mutants but not at a release. On the mutant the check
fails in the first cycle after every reset and at the end of the run:

::

    ERROR cycle 8: colobus_me_tb.dut.u_search.group[2].u_group.u_gate.u_cell.u_check.unnamedblk1: gated edge while the engine is idle
    ERROR cycle 10495: colobus_me_tb.dut.u_search.group[2].u_group.u_gate.u_cell.u_check.unnamedblk1: gated edge while the engine is idle
    RUN reset_twice case reset seed 4: 20 blocks, 65866 cycles, 4 resets, 20 results compared, 0 mismatches, 172 errors
    BENCH FAIL

In the same change the reset runs were extended to the reset rules of the
interface specification. Every run now checks the port states in the first
cycle after each reset and that the first request after a reset restarts the
reload of the first complete block. ``test=reset_reload`` became
``test=reset_refill`` with three resets (mid-reload, a request waiting on
``rq_ready``, a refill beat waiting on ``rf_tready``). ``test=reset_packet``
keeps the packet offered through the reset and adds a reset while a result
waits. ``test=reset_twice`` makes four resets with one pair back to back, and
``test=reset_idle`` offers the first beat in the first cycle out of reset with
both outputs held.

Each new check was seen to fail once on a bad input, a copy of the RTL in the
build folder with one change:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - What it reported
   * - Gate rule (gating bench)
     - Mutant 94 of the sign-off run
     - ``gated edge while the engine is idle``, 172 errors in
       ``test=reset_twice`` at ``seed=4``
   * - Ports after reset
     - Input buffers that raise ``tready`` only while ``tvalid`` is high
     - ``ports in the first cycle after reset: cb_tready 1 rf_tready 0 rq_valid
       0 res_tvalid 0`` after every reset of ``test=reset_refill``
   * - First request after reset
     - A refill requester that keeps its issue state through reset
     - ``first request after reset is 042400400080, expected 042400000040``
       in ``test=reset_refill``, followed by a mismatch

Figures, before on commit 9f4d6b7 and after on commit 0ff280f:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Mutants, all
     - 30 of 30
     - 30 of 30
   * - Mutants, control
     - 19 of 20
     - 20 of 20 (19 of 20 by the design's own bench)
   * - Lines
     - 1,337 of 1,337
     - 1,337 of 1,337
   * - Branches
     - 517 of 518
     - 517 of 518
   * - Time of the 12 bench runs on the RTL
     - 34.7 s
     - 28.2 s
   * - ``cycles_per_block`` of ``test=workload``
     - 1,511
     - 1,511

The function checks were repeated on commit acb01c7, which only merged two
loops of the bench, with the same mutant, coverage and workload figures and
31.2 s for the 12 runs.

The stall part of the gate rule is not checked at the gate, since the stall is
inside the design. All twelve runs also passed with the gate checks bound, from
zeros, from ones and from random register values at three seeds, in runs made
outside the sign-off command. The gate-level simulations were not run, because
the layout was not rebuilt.
