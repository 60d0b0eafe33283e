Second fetch behind the pass before
===================================

A slide whose previous coarse winner lies at qdx = -11 or less fetches its new
column twice, S(m) and then D(m), because F(m - 1) still reads the slot that the
new column replaces. Every word of D(m) was written only once F(m - 1) had
ended, and the window tracker counted the rows of D(m) from row 0. A block whose
own winner lies at the right edge reads that column from its first cycles, so
F(m) waited for the strips of all three references in row order: row 48 of
reference 2 about 177 beats after F(m - 1) ended. A row of slides whose blocks
take turns with left-edge and right-edge winners therefore ran at 1,245 cycles
a block against 1,220, and the workload with the same content at up to 1,564.3
against 1,528.

The cases that show it are the slides case of ``test=steady`` and the two runs
of ``make slides-workload`` (commits f90965c to aa72f4f). On the RTL before the
mend, at aa72f4f in the simulator:

::

    steady slides: results 11 to 23, 14940 cycles, intervals 1157 to 1333
    FIGURE steady_interval_slides 1245
    ERROR cycle 53843: steady interval of case slides is 1245 cycles, over 4624 / 4 + 64
    FAIL workload_slides: 1564.3 cycles a block, longest interval 3739 cycles up to result 36
    FAIL workload_slides_mixed: 1556.6 cycles a block, longest interval 3675 cycles up to result 24

Fix, first step (commit f01ba5a). S(m) of a second-fetch reference now writes
the 48 rows of the new column that F(m - 1) does not read, under the slide rule,
and D(m) writes only the 32 rows of F(m - 1)'s region, each once F(m - 1) has
read that row for the last time. The fine control marks the loads after which a
pass reads no row up to theirs again (``fine_free``), the receiver keeps that
row for each reference, and the tracker counts D(m)'s writes for each block
parity, since they now land while the pass of the other parity runs.

The review of that step (R41-3) found that D(m) still asked for all five window
strips. A row that the pass before frees only in its last step then holds every
later beat on the in-order stream, among them rows of another reference that
are needed at once. The crossed workload (commit ba0fc95) sets this up: reference
0 at (-12, -6) on every block, references 1 and 2 taking turns at (-12, 6) and
(12, 6). It took 1,552.3 cycles a block at f01ba5a, with about 63 cycles of stall
in each right-edge pass.

Fix, second step (commit 5d6c631). D(m) asks only for the 32 rows of the
previous region, as two strips from its first row, the first strips of every
reference before the second ones. The three references pass the same region
row in the same cycle, so the first strips are all written by the start of the
last step and never wait behind a second strip. The reasoning is in the
specification, sections Refill phases and Throughput, and in Colobus-ME units,
section Block phases.

.. list-table::
   :header-rows: 1

   * - Figure (simulator)
     - aa72f4f, before
     - f01ba5a, first step
     - 5d6c631, second step
     - Limit
   * - ``steady_interval_ordinary``
     - 1,157
     - 1,157
     - 1,157
     - 1,220
   * - ``steady_interval_slides``
     - 1,245 (1,157 and 1,333)
     - 1,157
     - 1,157
     - 1,220
   * - ``test=workload``, cycles a block
     - 1,511.0
     - 1,511.0
     - 1,511.0
     - 1,528
   * - ``workload_slides``, cycles a block
     - 1,564.3
     - 1,511.8
     - 1,511.7
     - 1,528
   * - ``workload_slides_mixed``, cycles a block
     - 1,556.6
     - 1,511.0
     - 1,511.0
     - 1,528
   * - ``workload_slides_crossed``, cycles a block
     - 1,584.4
     - 1,552.3
     - 1,510.5
     - 1,528

A probe bound into the steady run at f01ba5a counted 2,880 beats of second
fetches, of which 1,152 wrote a word, 829 of them while the pass before was
still running; since 5d6c631 the second fetch brings only those words. All
twelve runs of the bench passed at both steps with every result equal to the
model's, and the crossed workload at 5d6c631 ran with no stall in any of its 60
passes (a pass probe in the simulator).

Checks of the new rule. The window store's overwrite assertion now allows a
write into the running pass's region on a row that the pass has read for the
last time, counted by a model of the read order of its own (region row k is
read for the last time by read 16 k up to k = 16, and by read 240 + k above).
``make mutant-free`` forces every read to be marked as the last of its row. The
slides case then fails on that assertion (``g_check[1].no_live_overwrite`` of
reference 0's store at 16,257,891 ps) and passes without the force. A proof of
the marking with the fine control's harness was tried and did not finish: the
property checker had reached frame 689 after 600 s (the other proofs take 33 s
together), so it was stopped, and the marking rests on the assertion and the
forced fault.

Stall runs. The gating bench fails a stall run below 100 underrun, 10
backpressure and 10 back-to-back stall episodes, so that it cannot thin out
unseen. With the first step most rows of a second fetch are written before the
pass that reads them starts, and both stall runs fell to 11 and 6 underrun
episodes. The DMA model then paced every second-fetch strip (60% before) at one
beat in 9 to 19 cycles (4 to 10), and the sink took one result every 1,800 to
2,300 cycles (1,350 to 1,850), commit cff2c1b. The settings were tried in the
simulator on the RTL of f01ba5a (period, spread, share of other column strips
paced, sink period, then underrun, backpressure and back-to-back episodes at
seed 1 and seed 2):

.. list-table::
   :header-rows: 1

   * - Setting
     - Seed 1
     - Seed 2
   * - 4, 6, 5%, 1,350 (the old one, 60% of second fetches)
     - 11, 29, 3
     - 6, 32, 2
   * - 8, 8, 5%, 1,350
     - 171, 0, 14
     - 158, 0, 12
   * - 8, 8, 5%, 1,700
     - 105, 22, 11
     - 108, 30, 15
   * - 8, 10, 5%, 1,700
     - 145, 20, 16
     - 133, 14, 12
   * - 10, 6, 5%, 1,700
     - 161, 14, 16
     - 154, 11, 14
   * - 9, 10, 5%, 1,800 (chosen)
     - 126, 18, 14
     - 132, 21, 17

The counts are not monotonic in any one setting, because a pass that waits long
on a slow second fetch lets the sink drain the result queue, so the chosen one
keeps the largest least margin over the three floors. With the second step a
second fetch has 32 beats a reference, and the DMA model takes rows of a column
asked for again as a second fetch, since the rectangles are no longer the
slide's. The same pacing then gave 98 and 118 underrun episodes, and commit
0d6c1fa paces them at one beat in 16 to 28 cycles: 124 and 122 underrun, 31 and
32 backpressure and 17 and 15 back-to-back episodes, 43 of 43 results bit-exact,
98,000 and 99,474 cycles (78,365 before any of this). The settings tried for it
are in that commit's message.

Lockstep with release 2.0. Release 2.0 writes a second fetch only after the pass
before and asks for the slide's five strips, so from the record of the first
block with a second fetch on, ``rq_data``, ``rf_tready`` and everything after
them may differ. Seven of the twelve runs failed on the RTL of f01ba5a, each
first at ``rf_tready``. The comparison first ended at the first refill beat of
such a block (commit bdf0780) and, since 5d6c631, at its record, as it does at
a case switch and a coarse crossing. All twelve runs pass, two of them in full,
with 560,036 of the runs' 983,269 cycles compared; the stall runs only to
cycles 9,682 and 8,830 and the workload to 15,875. The read-skid copy of
``make lockstep-negative`` still fails on a port in ``test=backpressure``; the
seven other runs that it named now end their comparison before its first early
read and fail only through the bench's own result check, so the case names
backpressure alone. The lockstep therefore checks far fewer cycles than before,
which the README lists as open.

Trial layout. The RTL of f01ba5a with the flow of 826a147 closed at +11.2 ps
of setup at 625 ps in the flow's view and +12.1 ps of hold, with 8,015 delay
cells (826a147 itself: +9.4 ps, +12.3 ps and 9,535). The receiver's row flags
and the tracker's counts appeared among the worst endpoints during repair and
were closed there. The release layout is that of the second step (run record
Release 4.1).

Not checked. The worst stall left, about 16 cycles when all three references
need the rows that the pass before read in its last step, is an estimate from
the schedule; no case sets it up exactly. The clear of the receiver's row
flags at the end of a pass is a safeguard that no case exercises: the review
removed it and every run still passed, because a second fetch reaches the head
of the stream some 240 beats after the pass before it starts.
