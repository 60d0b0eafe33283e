Stall injection
===============

The stall runs of the bench passed bit-exact, but raised few stalls. Counted by
the monitor that the gating bench now binds to the search unit, ``test=stalls``
as it stood at commit 1e90ec0 raised 3 stall episodes at ``seed=1`` and 6 at
``seed=2``. All came from a full result queue and none from underrun, all began
in a fine pass, and none came back to back. The case had left-edge winners on
reference 1, so second fetches were made, but no block after them had a
right-edge winner, so no fine pass ever read a second-fetch word before it
arrived. The sink filled the result queue in a few long closed phases, which
gave a few long stalls (up to 6,436 cycles) instead of many short ones.

Fix. ``test=stalls`` was rebuilt on a new case from ``model/make_cases.py``: 43
blocks, 40 of them along one block row on which references 0 and 1 take turns
with left-edge and right-edge winners, so that every block reads the column of
its own second fetch. The DMA model now sends a share of its column strips at
one beat in 4 to 10 cycles (60% of second-fetch strips, which it knows as a
rectangle asked for again, and 5% of the others). That is slower than the 4.25
cycles in which a fine pass at L = 4 reads each new row of its first sweep, so
the pass stalls on one row after another. From cycle 12,000 the sink takes one
result every 1,350 to 1,850 cycles and is ready in 70% of them, so most results
meet a full queue. The new DMA and sink settings default to the old behaviour,
and every other run keeps its cycle count and results. The gating bench runs
both stall runs, prints the counts as FIGURE lines, and fails a stall run below
100 underrun, 10 backpressure or 10 back-to-back episodes.

From the gating bench in the function checks of commit 97a7297:

::

    stall lengths: 63 of 1 to 2 cycles, 101 of 3 to 16, 25 of 17 to 256, 9 longer, longest 659
    stall starts: 3 in a coarse pass, 193 in a fine pass, with reads in flight on the coarse, fine and current-row paths 2, 26 and 193 (two reads 0, 0 and 15)
    FIGURE stall_episodes 198
    FIGURE stall_underrun_episodes 181
    FIGURE stall_backpressure_episodes 17
    FIGURE stall_back_to_back 24
    RUN stalls case stalls seed 1: 43 blocks, 78365 cycles, 0 resets, 43 results compared, 0 mismatches, 0 errors
    BENCH PASS

Stall episodes per run, before (commit 1e90ec0, counted by the same monitor in
a build-folder copy) and after (commit 97a7297):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``seed=1`` before
     - ``seed=1`` after
     - ``seed=2`` before
     - ``seed=2`` after
   * - Blocks, bit-exact
     - 20 of 20
     - 43 of 43
     - 20 of 20
     - 43 of 43
   * - Cycles
     - 59,947
     - 78,365
     - 62,868
     - 79,059
   * - Stall episodes
     - 3
     - 198
     - 6
     - 230
   * - From underrun
     - 0
     - 181
     - 0
     - 216
   * - From a full result queue
     - 3
     - 17
     - 6
     - 14
   * - Back to back
     - 0
     - 24
     - 0
     - 18
   * - Stalled cycles
     - 11,999
     - 7,562
     - 6,438
     - 10,096
   * - Of 1 to 16 cycles, of over 256
     - 0, 2
     - 164, 9
     - 0, 5
     - 196, 15
   * - Starting in a coarse pass
     - 0
     - 3
     - 0
     - 4
   * - Holding both current rows in the broadcast skid
     - 0
     - 9
     - 0
     - 12

The figures come from ``signoff run signoff/colobus_me.toml --only
lock,design,bench,coverage,mutants -j 4 --out build/signoff-function``, whose
coverage run keeps the gating bench's logs (``coverage/line1``). The function
checks gave the same figures as before:

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit 0ff280f
     - Commit 97a7297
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
     - 28.2 s
     - 30.8 s
   * - ``cycles_per_block`` of ``test=workload``
     - 1,511
     - 1,511

The first try of commit c80fcc5 bound the monitor to the top level and reached
the stall register by the search unit's instance name. The mutant runs flatten
the design, so the gating bench did not build there (``Can't find definition of
scope/variable: 'u_search'``). Commit 97a7297 binds the monitor to the search
unit, which a flattened design does not contain, so the mutant runs check the
stall runs by their results alone.

Each new check was seen to fail once on a bad input:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - What it reported
   * - Stall floors (gating bench)
     - The case of commit 1e90ec0 in a build-folder copy
     - ``too few stalls: 0 from underrun, 0 from backpressure, 0 back to
       back (floors 100, 10 and 10)`` at ``seed=1``, and 0, 1 and 0 at
       ``seed=2``
   * - Stall runs, bit-exact
     - An RTL copy in which the decision takes a winner during a stall
     - A result repeated from result 4 on, ``got block (4, 2)``, ``expected
       block (5, 2)``, at both seeds
   * - Stall runs
     - An RTL copy with the coarse skid's stall input tied low
     - ``a_window_present`` failed in the coarse array at both seeds
   * - Stall runs
     - An RTL copy whose coarse-array clock gate ignores the stall
     - No transfer for 20,000 cycles at ``seed=1``, ``a_window_present`` at
       ``seed=2``

All twelve runs of commit 1e90ec0 passed on each of these three RTL copies. Two
more copies were not caught by the new stall runs. The broadcast skid with its
stall input tied low is caught by ``test=edges`` and ``test=backpressure``, as
before. A broadcast clock gate that ignores the stall passed every run, old and
new, and was not analysed further.

Both stall runs also passed in the gating bench from ones and from random
register values at three seeds, with the same counts, in runs made outside the
sign-off command.

Not checked. At L = 4 the coarse array and the fine groups read in consecutive
cycles only at the first two rows of a pass, and no stall in these runs rose in
the cycle after, so two quarter or window reads in flight at a stall stay
unreached. Only the current-row path meets that case (15 starts a run). The new
stall runs have not run on the synthesized or routed netlists, because the
layout was not rebuilt, and the lock check had nothing to compare in this
checkout.
