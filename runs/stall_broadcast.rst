Broadcast clock gate and the stall
==================================

A copy of the RTL whose current-row broadcast gate ignores the stall
(``tests/cases/broadcast_gate/stall_ignored.patch``, which drops ``& ~stall``
from the gate enable in ``row_broadcast.sv``) passed all twelve runs of the
bench and all five of the gating bench at commit b51fd86.

The two broadcast stages (``stage_valid``, ``stage_data``, then
``stage_last_valid`` and ``current_data``) load at every edge of the gated
clock and have no enable of their own. The skid in front of them holds its due
bits with ``~stall``, but it keeps its head row on its output for the whole
stall. The stall term of the gate enable is therefore the only thing that holds
the stages, and without it the gate runs in a stall whenever a row is due from
the skid or held in a stage. The lanes take ``current_data`` in fixed cycles
counted by the pass records, which the stall freezes. An edge in a stall thus
moves a row past the lanes, and the row that takes its place is whatever the
current-block buffer last returned.

Cycle by cycle, in ``test=backpressure`` as it now runs, where the stall rises
four cycles after row 0 of a pass is read (low 16 bits of each row, values from
a build-folder copy of the bench with a trace bound to the broadcast):

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
     - Stages 1 and 2, frozen RTL
     - Stages 1 and 2, copy
   * - 11116, 11117
     - Rows 0 and 1 of the pass read
     - Empty
     - Empty
   * - 11118
     - Row 0 due from the skid. Decimation reads of the next block start on
       the same buffer.
     - Empty
     - Empty
   * - 11119
     - Row 1 due
     - Row 0 (6d6b), empty
     - Row 0, empty
   * - 11120
     - First stalled cycle (the result of the block before meets a full
       queue). The lanes would take stage 2 at this edge.
     - Row 1 (8375), row 0. Gate shut.
     - Row 1, row 0. Gate runs.
   * - 11121
     - Stalled
     - Row 1, row 0
     - Decimation row (827d), row 1. Gate runs.
   * - 11122 to the end of the stall
     - Stalled until the sink opens at cycle 12,000
     - Row 1, row 0
     - Decimation row (7e7b), decimation row (827d). Gate shut again.
   * - First two cycles after the stall
     - The lanes take stage 2 as rows 0 and 1
     - Row 0, then row 1
     - 827d twice

The frozen RTL thus holds both rows for the lanes. The copy loses rows 0 and 1
of the first vertical offset and puts a row of the next block in their place,
which corrupts the SAD of 17 positions of every reference.

The earlier runs missed it because no stall rose with a row in a stage and
another row behind it. A monitor bound to the broadcast in a build-folder copy
of the bench sorted the 458 stall episodes of the twelve runs at commit b51fd86
by the state of the broadcast in their first cycle:

.. list-table::
   :header-rows: 1

   * - State in the first stalled cycle
     - Episodes
     - Gate of the copy runs in the stall
   * - A row read in the cycle before, stages empty
     - 380
     - Stays shut
   * - Rows 0 and 1 of a pass both due from the skid
     - 41
     - Runs, and loads the skid head (row 0) into both stages, which the
       frozen RTL then does as well
   * - One row due from the skid, stages empty
     - 21
     - Runs, and loads that row
   * - No row in flight
     - 15
     - Stays shut
   * - One row in stage 2 and no other read since
     - 1
     - Runs, and loads the same row again

A full-queue stall rises in the cycle after the decision takes the result of
the pass before, 36 cycles after that pass ends. The passes of the old
``test=backpressure`` ran back to back, each starting 2 cycles after the one
before ended and reading row 0 two cycles later, so all its full-queue stalls
rose 33 cycles after row 0, with one row due from the skid. For such a stall to
meet rows 0 and 1 in the stages the pass must start about 30 cycles after the
one before ends, which happens when the refill holds back its coarse search. A
sweep of the refill latency of ``test=backpressure`` from 300 to 420 cycles on
the copy (one run each) moved the start of the pass that first meets the full
queue by one cycle per cycle of latency from 346 on, 3 to 34 cycles after the
end of the pass before. The copy failed at 356, 357, 360, 361, 364, 365, 368, 369 and 373 to
375 cycles. In each of these the stall rose with a row in a stage and the buffer
had since returned a different row, row 1 of the pass or a decimation read,
which the stream unit interleaves with the row reads early in a pass. At 347,
348, 351 and 352 cycles the stall also met a row in a stage, but the buffer had
returned nothing since, so the rows that the gate moved on were copies of it. At
the other latencies the stages were empty.

Fix
---

``test=backpressure`` now runs at a refill latency of 374 cycles, in the middle
of the widest failing band (commit b04cb28). Every pass from the second until
the sink opens then starts 31 cycles after the one before ends, and the result
of block 7 meets the full queue as traced above. The run keeps its 27,612
cycles, its results and its other five stalls. The design is not changed.

The gating bench now also checks the stall part of the gate rule (commit
1deea2b). A check bound to ``row_broadcast``, ``fine_group``, ``coarse_array``
and ``sad_array`` counts the edges of those 13 gated clocks and fails on any
edge in a cycle in which the unit's stall copy is high outside reset. It is
bound to the units because the stall copy is not visible at the gate cell. It
catches the copy at every stall in which the gate runs, whether or not a row is
lost.

Runs
----

From ``signoff run signoff/colobus_me.toml --only lock,design,bench --out
build/signoff-bench`` and ``--only coverage,mutants -j 4 --out
build/signoff-function`` on the bench, RTL and sign-off files of commit 7a3382e
(coverage keeps the gating bench's logs in ``coverage/line1``), and ``--only
design,bench`` on build-folder copies of commits b51fd86 and 7a3382e with the
patch applied:

::

    FAIL  bench        14 of 15 items passed, 41 s
            fail run/test=backpressure: BENCH FAIL, after: MISMATCH result 7 at cycle 21808
      got      00460ffc00000207  block (7, 2) ref 0 mv (0, -8) cost 1120
      expected 00130ffc00000207  block (7, 2) ref 0 mv (0, -8) cost 304

    clock gates in a stall: 13 gates, 98306 cycles stopped as required
    RUN stalls case stalls seed 1: 43 blocks, 78365 cycles, 0 resets, 43 results compared, 0 mismatches, 0 errors

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit b51fd86
     - Commit 7a3382e
   * - Frozen RTL, twelve bench runs
     - Pass
     - Pass
   * - Copy, twelve bench runs
     - Pass
     - ``test=backpressure`` fails, result 7 of 12
   * - Copy, gating bench
     - Pass
     - Four of five runs fail on the stall check
   * - ``test=backpressure``, cycles
     - 27,612
     - 27,612
   * - ``test=backpressure``, stall episodes (with a row in a stage)
     - 6 (0)
     - 6 (1)
   * - Gate cycles checked in a stall (13 gates times stalled cycles),
       gating bench (``reset_refill``, ``reset_twice``, ``reset_idle``,
       ``stalls`` at seeds 1 and 2)
     - None
     - 4,576, 5,499, 0, 98,306, 131,248
   * - Mutants, all
     - 30 of 30
     - 30 of 30
   * - Mutants, control
     - 20 of 20 (19 of 20 by the design's own bench)
     - 20 of 20 (19 of 20 by the design's own bench)
   * - Lines
     - 1,337 of 1,337
     - 1,337 of 1,337
   * - Branches
     - 517 of 518
     - 517 of 518
   * - ``cycles_per_block`` of ``test=workload``
     - 1,511
     - 1,511
   * - Time of the twelve bench runs on the RTL, four ``--only bench`` runs
       each, taken in turn
     - 35.2 to 42.9 s
     - 36.5 to 43.2 s

The mutant and coverage figures of commit b51fd86 are those of commit 97a7297
(record Stall injection), whose bench and RTL files are the same. They were not
run again on commit b51fd86.

The times vary by several seconds from run to run with the load of the machine
(a load average of 15 to 20 on 15 cores), and one run of each commit went over
40 s, with the sign-off command's note that the runs took 43 s. The ``--only
lock,design,bench`` run of commit 7a3382e took 37.3 s. ``test=backpressure``
keeps its cycle count, so the change adds no simulation work to the main bench.

Each new check was seen to fail once on a bad input:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - What it reported
   * - ``test=backpressure``
     - The copy
     - ``MISMATCH result 7``, cost 1120 against 304
   * - Stall part of the gate rule (gating bench)
     - The copy
     - ``colobus_me_tb.dut.u_search.u_broadcast.u_stall_check: gated edge in
       a stall``, 3,233 errors at ``seed=1`` and 1,321 at ``seed=2`` of
       ``test=stalls``, 2 each in ``test=reset_refill`` and
       ``test=reset_twice``
   * - Stall part of the gate rule (gating bench)
     - An RTL copy whose accumulator bank gates ignore the stall
     - ``gated edge in a stall`` at both banks of every array from cycle
       10,706 of ``test=stalls`` at ``seed=1``

The gating-bench runs of the two copies were made outside the sign-off command,
in a Verilator build of the same files. The bank copy also fails four runs of
the bench by their results.

Not checked. The bench reaches the case once, at one refill latency, and the
band in which it fails is three cycles wide. A change of the pipeline or the
refill timing by more than a cycle can move the run out of it, and the run
would then pass on such a copy. The gating bench still catches the copy then,
but that bench does not count at a release and is left out of the mutant runs.
No run of the bench loses a row through a decimation read with only one row in
the stages, which the sweep reached at other latencies. The gate-level
simulations were not run, because the layout was not rebuilt, and the lock
check had nothing to compare in this checkout.
