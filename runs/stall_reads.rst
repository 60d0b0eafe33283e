Two reads in flight at a stall
==============================

Design-review finding DR-3 is a stall that rises while two reads of one frozen
path are in flight, so that both land in the read skid. The stall runs of
commit 97a7297 met that case on the current-row path alone (15 starts at each
seed, all from underrun) and never on the coarse or fine read path. At L = 4
those paths read in consecutive cycles only at the first two rows of a pass, so
the stall must rise exactly two cycles after a pass starts reading, and random
injection seldom lands there. Runs of ``test=stalls`` at seeds 1 to 8 with
refill latencies of 50, 300, 600, 900 and 1,200 cycles gave one such start, on
the coarse path from a full queue (seed 5, latency 300). These 40 runs and the
probe runs below used a build-folder copy of the testbench of commit b51fd86
with a probe bound to the search unit and plusargs for the run settings.

Cause by cause, the specification (section Stall) works out which stalls can
meet the two reads. A full result queue can do so on both paths. Underrun cannot
on either. The fine pass looks ahead only to its next read, which comes six
records after the second one, and a coarse pass of block m + 1 starts only on
quarter windows whose beats follow every beat of D(m), the only second fetch that
the running fine pass can wait for.

Fix. With a refill latency long enough that every block waits for its windows,
the passes keep fixed distances from one another. In probe runs of the stall
case with no refill pacing or gaps and an open sink, a fine pass started 257,
657 and 1,057 cycles after the one before ended at latencies of 600, 1,000 and
1,400 cycles (latency - 343), and a fine winner arrived 36 cycles after its
pass ended. A latency of 375 therefore starts the next pass so that its first two
window reads are in flight when the winner meets a full queue, and a latency of
786 starts a coarse pass 4 cycles before the winner. Two runs of the gating bench
use these latencies on a new case of 20 blocks, the stall case cut short
(``model/make_cases.py stall_reads``, in ``tests/cases/stall_reads``), with no refill pacing or gaps and a sink
that empties the result queue in bursts 12,000 cycles apart, so that a winner
meets a full queue every few blocks. The stall monitor counts the two-read starts
by path and cause, prints them as FIGURE lines, and fails a run whose own pair
stays at zero. It also fails any run in which a two-read start on the coarse or
fine path comes from underrun. For the fine path ``make formal`` proves that case
unreachable for the fine pass control at L = 4 and L = 10 (SymbiYosys with abc
pdr, about 5 s in all), and a cover shows the two consecutive reads themselves.

From the gating bench in the function checks of commit 6063837:

::

    FIGURE stall_two_reads_fine_backpressure 1
    FIGURE stall_two_reads_row_underrun 7
    RUN two_reads_fine case stall_reads seed 1: 20 blocks, 48201 cycles, 0 resets, 20 results compared, 0 mismatches, 0 errors
    BENCH PASS

    FIGURE stall_two_reads_coarse_backpressure 2
    RUN two_reads_coarse case stall_reads seed 1: 20 blocks, 48202 cycles, 0 resets, 20 results compared, 0 mismatches, 0 errors
    BENCH PASS

and from ``make formal``:

::

    SBY [../build/formal/fine_reads_prove] DONE (PASS, rc=0)
    SBY [../build/formal/fine_reads_ten] DONE (PASS, rc=0)
    SBY [../build/formal/fine_reads_cover] DONE (PASS, rc=0)
    SBY [../build/formal/fine_reads_sixteen] DONE (FAIL, rc=2)

Stall starts with two reads in flight, by path and cause, before (commit
97a7297) and after (commit 6063837). Every result was bit-exact.

.. list-table::
   :header-rows: 1

   * - Run
     - Coarse, full queue
     - Coarse, underrun
     - Fine, full queue
     - Fine, underrun
     - Current row, full queue
     - Current row, underrun
   * - ``test=stalls`` at ``seed=1``, before and after
     - 0
     - 0
     - 0
     - 0
     - 0
     - 15
   * - ``test=stalls`` at ``seed=2``, before and after
     - 0
     - 0
     - 0
     - 0
     - 0
     - 15
   * - ``test=two_reads_fine`` (new)
     - 0
     - 0
     - 1
     - 0
     - 0
     - 7
   * - ``test=two_reads_coarse`` (new)
     - 2
     - 0
     - 0
     - 0
     - 0
     - 0

The stall runs and their case are unchanged, so their episode counts in the
record of the stall requirement still hold. The function checks come from
``signoff run signoff/colobus_me.toml --only design,bench,coverage,mutants -j 4
--out build/signoff-function``, run on the files of commit 6063837 with this
record added, which changes documents only:

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit 97a7297
     - Commit 6063837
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
   * - Time of the 12 bench runs on the RTL
     - 30.8 s
     - 44.6 s (33.5 s at a lower load)
   * - Time of the gating bench's seven runs (coverage build)
     - 
     - 32.0 s, of which the two new runs 6.2 s (21.2 s and 3.7 s at a lower
       load)
   * - ``cycles_per_block`` of ``test=workload``
     - 1,511
     - 1,511

The 12 runs of the design's own bench are unchanged by this work, and their time
follows the load that other jobs put on the machine. This run noted ``the runs
took 45 s in all; over 40 s makes gatesim and mutants slow``. An earlier run of
the function checks on the same design and bench files, at a load average of
about 4 on 15 cores, took 33.5 s for them, and one at a load average between 8
and 18 took 40.6 s.

The first function run, on the files of commit 2292fb5, failed the mutant check
before any mutant was drawn. The testbench then also failed a two-read run in
which the monitor was not bound, and the mutant runs flatten the design, so the
monitor never binds there (``this run counts stalls with the stall monitor,
which only the gating bench binds`` on ``test=two_reads_fine`` with no mutant
on). Commit 6063837 drops that check, so the mutant runs judge the two-read runs
by their results alone, as they judge the stall runs.

Each new check was seen to fail once on a bad input, the testbench checks in a
build-folder build of the gating bench of commit 6063837:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - What it reported
   * - Floor of ``test=two_reads_fine``
     - ``+latency=50`` added to the run
     - ``no stall from backpressure rose with two fine reads in flight``
   * - Floor of ``test=two_reads_coarse``
     - ``+latency=50`` added to the run, and before that a trial with bursts
       9,000 cycles apart, in which no winner met a full queue
     - ``no stall from backpressure rose with two coarse reads in flight``
   * - Underrun check of the monitor
     - A build-folder copy of the monitor whose underrun input is the full-queue
       term, on ``test=two_reads_coarse``
     - ``stall from underrun with two coarse reads in flight``
   * - ``make formal``
     - The fine pass control at L = 16, outside the allowed range, where the
       lane span wraps on most records
     - A counterexample at step 8, which the target requires

Not checked. The coarse path's case from underrun rests on the argument above
and on the monitor's check, not on a proof, and the monitor binds only in the
gating bench, so the design's own bench and the mutant runs (whose flattened
design has no search unit to bind to) do not carry the check. The mutant runs
judge the two-read runs by their results alone, without their floors. A sweep of
241 runs of the stall case with every second fetch paced at one beat in 10
cycles and latencies of 60 to 300 cycles (build-folder bench) raised no such
start. The fine path is reached from a full queue in one episode of one run, and
both two-read runs depend on exact cycle distances, so a change to the pass or
decision latencies will make them fail rather than pass. The current-row path
from a full queue is not reached by any run. The new runs have run on the RTL
only and from zeros (the mutant runs start from ones), not from random register
values, nor on the synthesized or routed netlists, since the gate-level runs of
the sign-off command take the design's own bench alone. The lock check was not
part of this function run.

A proof for the coarse path was also tried, with the same formulation as the
monitor, on a harness that holds the whole engine (the window tracker's
underrun depends on the refill requester's strip order, the receiver, the write
queue and the quarter builder), the SRAMs with free read data, the clock gates
modelled, and the refill DMA held only to the interface specification's rules
(beats only for requests taken, in order, valid held until taken, one reset at
the start). Property-directed reachability on its 19,310 latches was stopped
undecided after 1,500 s at frame 41, and a cover of the two coarse reads found
nothing within 40 steps, while the first coarse read after reset comes about
1,900 cycles in. Neither is a result, and the harness is not committed. A proof
would need helper invariants on the strip order, the receiver's beat counts and
the write queue, or a split at the boundary between refill and search.
