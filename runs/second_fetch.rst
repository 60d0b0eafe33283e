Second fetch behind the pass before
===================================

A slide whose previous coarse winner lies at qdx = -11 or less fetches its new
column twice, S(m) and then D(m), because F(m - 1) still reads the slot that the
new column replaces. In release 4.0 every word of D(m) was written only once
F(m - 1) had ended, and the window tracker counted the rows of D(m) from row 0.
A block whose own winner lies at the right edge reads that column from its
first cycles, so F(m) waited for the strips of all three references in row
order: row 48 of reference 2 about 177 beats after F(m - 1) ended. A row of
slides whose blocks take turns with left-edge and right-edge winners ran at
1,245 cycles a block against 1,220 in the first form of the case, and the
workload with the same content at up to 1,564.3 against 1,528.

The cases that show it: ``tests/cases/steady``, which ``test=steady`` reads, is
now such a row (24 blocks, left-edge winners at qdx = -13, right-edge winners
at (13, 6), in all three references), and ``make extra-cases`` runs the
workloads ``workload_slides``, ``workload_slides_mixed`` and, since the review
below, ``workload_slides_crossed`` as ``test=workload``, and the ordinary row
``steady_ordinary`` as ``test=steady``. The testbench itself is locked, so the
cases are run by name from a folder whose ``tests/cases`` maps them
(``scripts/extra_case.py`` judges the figure). On the RTL before the mend
(aa72f4f's RTL with the cases and testbench of 2b332f3, in the simulator):

::

    FIGURE steady_interval 1237
    FAIL workload_slides as test=workload: 1564.3 cycles a block against 1528
    FAIL workload_slides_mixed as test=workload: 1556.6 cycles a block against 1528
    FAIL workload_slides_crossed as test=workload: 1585.9 cycles a block against 1528
    PASS steady_ordinary as test=steady: steady interval 1157 cycles against 1220

Fix, first step (commit f01ba5a). S(m) of a second-fetch reference writes the
48 rows of the new column that F(m - 1) does not read, under the slide rule,
and D(m) writes only the 32 rows of F(m - 1)'s region, each once F(m - 1) has
read that row for the last time. The fine control marks the loads after which a
pass reads no row up to theirs again (``fine_free``), the receiver keeps that
row for each reference, and the tracker counts D(m)'s writes for each block
parity, since they now land while the pass of the other parity runs.

The review of that step (R41-3) found that D(m) still asked for all five window
strips. A row that the pass before frees only in its last step then holds every
later beat on the in-order stream, among them rows of another reference that
are needed at once. The crossed workload sets this up: reference 0 at
(-12, -6) on every block, references 1 and 2 taking turns at (-12, 6) and
(12, 6). It took 1,552.3 cycles a block at f01ba5a, with about 63 cycles of
stall in each right-edge pass.

Fix, second step (commit 5d6c631). D(m) asks only for the 32 rows of the
previous region, as two strips from its first row, the first strips of every
reference before the second ones. The three references pass the same region
row in the same cycle, so the first strips are all written by the start of the
last step and never wait behind a second strip. The reasoning is in the
specification, sections Refill phases and Throughput, and in Colobus-ME units,
section Block phases.

.. list-table::
   :header-rows: 1

   * - Figure (simulator, cases and testbench of 2b332f3)
     - RTL of aa72f4f, before
     - RTL of f01ba5a, first step
     - RTL of 2b332f3, second step
     - Limit
   * - ``test=steady`` (alternating row)
     - 1,237
     - 1,164
     - 1,162
     - 1,220
   * - ``steady_ordinary``
     - 1,157
     - 1,157
     - 1,157
     - 1,220
   * - ``test=workload``, cycles a block
     - 1,511
     - 1,511
     - 1,511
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
     - 1,585.9
     - 1,552.3
     - 1,510.5
     - 1,528

A probe bound into the steady run at f01ba5a counted 2,880 beats of second
fetches, of which 1,152 wrote a word, 829 of them while the pass before was
still running; since 5d6c631 the second fetch brings only those words. The
crossed workload ran with no stall in any of its 60 passes at 5d6c631, by a
pass probe in the simulator. All twelve runs of the testbench pass with every
result equal to the model's.

Checks of the new rule. The window store's overwrite assertion now allows a
write into the running pass's region on a row that the pass has read for the
last time, counted by a model of the read order of its own (region row k is
read for the last time by read 16 k up to k = 16, and by read 240 + k above).
``make mutant-free`` forces every read to be marked as the last of its row.
``test=steady`` then fails on that assertion and passes without the force. A
proof of the marking with the fine control's harness was tried and did not
finish: the property checker had reached frame 689 after 600 s (the other
proofs take 33 s together), so it was stopped, and the marking rests on the
assertion and the forced fault.

Stall runs. The gating bench fails a stall run below 100 underrun, 10
backpressure and 10 back-to-back stall episodes, so that it cannot thin out
unseen. With the first step most rows of a second fetch are written before the
pass that reads them starts, and both stall runs fell to 11 and 6 underrun
episodes on the old case. Retuning the testbench's pacing was tried first
(commits cff2c1b and 0d6c1fa) but changed the locked testbench, and 2b332f3
restores it. The stall case changes instead: every reference takes turns
between left-edge winners at qdy = 2, whose second fetch asks again for window
strips 2 and 3 so that the testbench's DMA model paces it as a repeated
rectangle, and right-edge winners at the bottom of the window, whose pass reads
rows 48 to 63 first, the rows that the pass before reads in its last step, with
the three references' strips behind one another on the stream. In the gating
bench at 2b332f3:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``seed=1``
     - ``seed=2``
     - Floor
   * - Underrun episodes
     - 130
     - 177
     - 100
   * - Backpressure episodes
     - 21
     - 21
     - 10
   * - Back-to-back episodes
     - 22
     - 21
     - 10
   * - Cycles, blocks bit-exact
     - 80,020, 43 of 43
     - 80,047, 43 of 43
     -

The case's seed is the one of the first four that met every planted winner whose
counts kept the largest least margin. The two-read runs, which read the same
case cut to 17 blocks, still raise their stalls with two reads in flight.

Lockstep with release 2.0. Release 2.0 writes a second fetch only after the pass
before and asks for the slide's five strips, so from the record of the first
block with a second fetch on, ``rq_data``, ``rf_tready`` and everything after
them may differ. Seven of the twelve runs failed on the RTL of f01ba5a, each
first at ``rf_tready``. The comparison now ends at that record, as it does at a
coarse crossing. All twelve runs pass at 2b332f3, two of them in full, with
541,139 of the runs' cycles compared; ``test=steady`` only to cycle 2,490, the
stall runs to cycles 9,534 and 8,830 and the workload to 15,875. The read-skid
copy of ``make lockstep-negative`` still fails on a port in
``test=backpressure``; the seven other runs that it named now end their
comparison before its first early read and fail only through the testbench's
own result check, so the case names backpressure alone. The lockstep therefore
checks far fewer cycles than before, which the README lists as open.

Trial layout. The RTL of f01ba5a with the flow of 826a147 closed at +11.2 ps
of setup at 625 ps in the flow's view and +12.1 ps of hold, with 8,015 delay
cells (826a147 itself: +9.4 ps, +12.3 ps and 9,535). The release layout is that
of the second step (run record Release 4.1).

Worst wait on the rows of the last step. The specification first bounded the
wait of a right-edge pass on its own second fetch at about 16 cycles, for a pass
whose first rows are region rows 16 to 31 of the pass before. That is the
mildest case that waits at all: reference 2's region row r comes r + 1 beats
after the pass before ends, behind the second strips of references 0 and 1, and
a pass whose qdy is larger by d = 4 to 7 starts on region row 4d and waits
4d - 1 cycles, 27 at d = 7 (section Throughput, Second fetch, now derives this
bound). The testbench reports only the mean interval of a ``test=steady`` row, so the
figures below come from runs at commit 17d0f80 (the RTL of release 4.1) with a
monitor bound into ``colobus_me`` that counts the cycles of ``underrun`` in each
fine pass and the interval of each result, on variants of the ``steady`` case
generated with fixed winners: the odd blocks at (-13, a) and the even ones at
(13, a + d) in all three references, predictor of the committed case. Neither
the monitor nor the variants are committed; the simulator ran the locked bench
at 4 threads, seed 1, and every run passed with all 24 results bit-exact.

.. list-table::
   :header-rows: 1

   * - a, d
     - Underrun cycles of each right-edge pass
     - Result intervals
   * - -1, 3
     - 0
     - 1,157
   * - -1, 4
     - 15
     - 1,157 and 1,172
   * - -1, 5
     - 19
     - 1,157 and 1,176
   * - -1, 6
     - 23
     - 1,157 and 1,180
   * - -1, 7 and -6, 7
     - 27
     - 1,157 and 1,184
   * - -2, 8 and -6, 12
     - 0
     - 1,157

The same monitor on the committed ``test=steady`` case, whose left-edge
winners have random qdy, read 23 cycles on block 16 (d = 6) and 27 on block
20 (d = 7), result intervals of 1,180 and 1,184 cycles, and 1,157 elsewhere;
the bench's figure, the mean over results 12 to 23, is 1,162.

Not checked. No committed check reads the wait of one pass, so the 27-cycle
bound rests on the derivation and the runs above. The clear of the receiver's
row flags at the end of a pass is a safeguard that no case exercises: the review
removed it and every run still passed, because a second fetch reaches the head
of the stream some 240 beats after the pass before it starts.
