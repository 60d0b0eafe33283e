Lockstep with release 2.0
=========================

Revision 2.1 changes only the reset value of ``lambda``, from 0 to 16. The
lockstep bench binds the RTL of release 2.0, written from git at commit 36f9246
with its modules renamed to ``release_2_0_*``, beside the design in every run of
the design's bench, and compares the seven output ports in every cycle from
cycle 4. The figures below come from ``make cases-check``, ``make lockstep``, ``make
lockstep-negative``, ``make lockstep-negative-mark`` and ``make bench-negative``
at ``LOCKSTEP_JOBS=2``, all on commit a5f3d1d.

Mapping and crossings
---------------------

A block whose header is accepted before the first configuration beat after a
reset is searched with lambda 16 by the design and with lambda 0 by release 2.0.
The model writes, for every case, the pairs of release 2.0's beat and the
design's beat of each such block whose beat changes
(``tests/cases/CASE/reset_value_map.hex``). The lockstep maps release 2.0's
``res_tdata`` through these pairs in every cycle, valid or not, and compares
the result with the design's. The model refuses a release 2.0 beat that two
blocks of one case would map to different beats.

The exclusion map that the lockstep with release 1.2 needed is gone. Release
2.0 already holds the reference exclusion: at commit 36f9246 the fine select
ORs 0x3FFFF into the cost of a reference whose penalty is 0xFFFF, and the
decision sends reference 3 with cost 0xFFFFF when all three costs are 0x3FFFF.
This was checked by reading the RTL of that commit, and the lockstep passes
every exclusion case of the bench with no map.

Lambda is part of the coarse cost, so the coarse winner of a reset-value block
can move. When it moves across qdx = -11 and the next block slides on that
reference, one release fetches the departing column a second time and the
other does not. The model lists such blocks with the reference and both coarse
offsets (``tests/cases/CASE/coarse_crossings.hex``), and requires the block's
position to be unique in its case. The lockstep takes the position of each block
from the refill requester's header, and compares the ports up to and including
the cycle in which the coarse search of a listed block and reference is done.
In that cycle both designs must show the model's coarse offsets, or the run
fails. After it only the bench's own checks stand: every result exact to the
model, and every request as the DMA model checks it. A crossing that is not
followed by a slide changes no request, so it is not listed and its run is
compared in full.

The coarse winners of every reset-value block, as ``make cases-check`` writes
them to ``build/reset_values.txt`` (offsets in quarter pels, release 2.0 first):

::

    config A block 0 (5,2): coarse under lambda 0 -> 16: r0 (-14,6) -> (-14,6); r1 (-13,6) -> (-13,6); r2 (-12,-4) -> (-12,-4); result r0 (-58,25) 0 -> r0 (-58,25) 24
    config A block 1 (4,2): coarse under lambda 0 -> 16: r0 (13,-6) -> (13,-6); r1 (14,-6) -> (14,-6); r2 (10,-4) -> (10,-4); result r1 (57,-25) 0 -> r1 (57,-25) 24
    config A block 2 (6,2): coarse under lambda 0 -> 16: r0 (-2,2) -> (-2,2); r1 (-1,1) -> (-1,1); r2 (-5,3) -> (-5,3); result r2 (-22,11) 0 -> r2 (-22,11) 20
    config A block 3 (8,3): coarse under lambda 0 -> 16: r0 (-12,-6) -> (0,0) crosses -11, next block slides; r1 (11,-5) -> (11,-5); r2 (6,-3) -> (6,-3); result r0 (-48,-24) 0 -> r0 (0,0) 18
    config A block 4 (9,3): coarse under lambda 0 -> 16: r0 (1,-1) -> (1,-1); r1 (3,-1) -> (3,-1); r2 (-2,1) -> (-2,1); result r0 (5,-3) 165 -> r0 (5,-3) 177
    reset B block 0 (5,2): coarse under lambda 0 -> 16: r0 (-14,6) -> (-14,6); r1 (-14,5) -> (-14,5); r2 (-11,6) -> (-11,6); result r0 (-58,25) 0 -> r0 (-58,25) 24
    reset B block 1 (4,2): coarse under lambda 0 -> 16: r0 (-3,3) -> (-3,3); r1 (14,-6) -> (14,-6); r2 (5,-1) -> (5,-1); result r1 (57,-25) 0 -> r1 (57,-25) 24
    reset B block 2 (6,2): coarse under lambda 0 -> 16: r0 (-9,3) -> (-9,3); r1 (-11,5) -> (-11,5); r2 (-5,3) -> (-5,3); result r2 (-22,11) 0 -> r2 (-22,11) 20
    reset B block 3 (10,4): coarse under lambda 0 -> 16: r0 (-8,-6) -> (0,0); r1 (-10,-4) -> (-10,-4); r2 (-10,-2) -> (-10,-2); result r0 (-32,-24) 0 -> r0 (0,0) 18

Blocks (8, 3) and (9, 3) of the config case and (10, 4) of the reset case are
new. Reference 0 holds blocks (8, 3) and (10, 4) at a far coarse offset with a
decimated SAD of 0, and at (0, 0) with one 4x4 cell raised by 1, a decimated
SAD of 1. At lambda 0 the far offset wins, and at lambda 16 its 24 MV bits cost more than the one
cost unit lost at (0, 0) with its 2 bits, so the coarse and fine winners both
move to (0, 0). In the config case the far offset is (-12, -6), across the line,
and block (9, 3) slides after it. In the reset case it is (-8, -6), so the four
reset runs keep no crossing and are compared in full.

Result
------

All twelve runs pass, eleven of them compared in full, 850,278 cycles in all:

::

    PASS test=config: 12812 of 77014 cycles compared to cycle 12815, the coarse decision of block (8, 3) reference 0, 5 map pairs, 1 crossings, 3 beats sent that the map changes, 3 cycles of changed result data, 0 of them held at the port
        LOCKSTEP CROSSING cycle 12815 block (8, 3) reference 0: coarse qdx 0, release 2.0 -12
    PASS test=reset_packet,seed=3: 78386 of 78389 cycles compared in full, 4 map pairs, 0 crossings, 8 beats sent that the map changes, 28639 cycles of changed result data, 3 of them held at the port
    LOCKSTEP PASS: 12 runs, 11 of them in full, 850278 cycles compared

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles compared
     - Span
     - Mapped beats sent
   * - ``test=workload``
     - 90,865
     - in full
     - 0
   * - ``test=steady``
     - 21,235
     - in full
     - 0
   * - ``test=stalls`` at ``seed=1``
     - 78,362
     - in full
     - 0
   * - ``test=stalls`` at ``seed=2``
     - 79,056
     - in full
     - 0
   * - ``test=edges``
     - 68,411
     - in full
     - 0
   * - ``test=ties``
     - 82,266
     - in full
     - 0
   * - ``test=config``
     - 12,812 of 77,014
     - to cycle 12,815, the coarse decision of block (8, 3) on reference 0
     - 3
   * - ``test=reset_refill``
     - 64,095
     - in full
     - 6
   * - ``test=reset_packet`` at ``seed=3``
     - 78,386
     - in full
     - 8
   * - ``test=reset_twice`` at ``seed=4``
     - 83,175
     - in full
     - 6
   * - ``test=backpressure``
     - 27,609
     - in full
     - 0
   * - ``test=reset_idle``
     - 164,006
     - in full
     - 5

The reset runs send the beats of the reset case's segment B after each reset,
so they send more mapped beats than the four pairs of the map. In the config
run the first three reset-value results leave before the crossing, and the
results of blocks (8, 3) and (9, 3) are checked by the bench alone. Under the
bench, release 2.0 took exactly as many cycles as the design in every run
(77,014 in the config run), so the second fetch delays no result there.

Negative cases
--------------

``make bench-negative`` runs release 2.0's RTL, written from git unrenamed,
under the design's bench. It must fail exactly the five runs listed in
``tests/cases/bench_negative/release_2_0.runs``, each first on a beat that the
reset-value map gives as the design's, and pass the other seven. It did. Each
of the five first failed on block (5, 2), whose cost rises from 0 to 24 at lambda
16, and each had as many mismatches as the lockstep counts mapped beats sent (5
to 8). In the config run the fourth was block (8, 3), ``00000ff47f400308``
(reference 0 at (-48, -24), cost 0) against ``0001200000000308`` ((0, 0), cost
18).

::

    PASS test=config fails on a reset-value block:   expected 0001800cff180205  block (5, 2) ref 0 mv (-58, 25) cost 24
    PASS test=backpressure passes with release 2.0

``make lockstep-negative`` removes ``in_valid`` from the enable of the read
skid's gate in a copy of the RTL. The same eight runs as against release 1.2
failed on a port. Where the case did not change, the first difference is in
the same cycle as before (for example cycle 24,129 of ``test=workload``,
``Xxxxxff7803a0102`` against ``0017c000800c0102``).

``make lockstep-negative-mark`` has two parts. In the first, fine group 1 of a
copy of the RTL takes the exclusion mark of reference 0. Seven runs failed,
as listed in ``tests/cases/lockstep/wrong_mark.runs``. Six of them failed on
``res_tdata`` (``test=ties`` first at cycle 28,624). The config run is compared
only up to its crossing, and the fault shows after it, where the bench's own
check failed at result 26 (block (1, 4), reference 2 against reference 1). The
target now takes a bench mismatch after a crossing as that run's failure.

In the second part the true RTL runs on a copy of the cases with two faults in
the maps. With the crossing left out of the config case's list, the config run
failed on the request port 399 cycles after the coarse decision, where release
2.0 issues the second fetch of reference 0's column and the design issues the
next strip of reference 2:

::

    LOCKSTEP MISMATCH cycle 13214 rq_valid: 0000000000000000, release 2.0 0000000000000001
    LOCKSTEP MISMATCH cycle 13214 rq_data: 0000040401400342, release 2.0 0000040400400340
    LOCKSTEP FAIL 77011 cycles compared from cycle 4 in full, 85 mismatched, 842 more only in idle data

With the beat of block (10, 4) of the reset case mapped to cost 19 in place of
18, the four reset runs failed on ``res_tdata`` (``test=reset_refill`` first at
cycle 33,977). The other seven runs passed in both parts.

Other runs
----------

.. list-table::
   :header-rows: 1

   * - Command (commit a5f3d1d)
     - Result
   * - ``python3 -m unittest discover -s model``
     - 64 tests pass, among them the example of a decimated SAD of D at
       (-12, -6) and D + 1 at (0, 0) under both weights
   * - ``make cases-check``
     - 54 files as the model writes them
   * - ``make mutant-skid``
     - the backpressure run passes intact and fails with the mutant
   * - ``make formal``
     - every proof passes and every negative task fails, unchanged, since the
       proofs read neither the model nor the cases
   * - ``signoff run signoff/colobus_me.toml --only lock,design,bench``
     - design and bench pass, 12 of 12 runs, 1,511 cycles a block and a
       steady interval of 1,157. From the working folder the lock check found
       no locked files to compare with, so it was run alone in a clone of the
       branch placed where it finds them, and passed (3 of 3 items)

The two new blocks add 2 of 33 blocks to the config run and 1 of 15 to the
reset case's segment B, which the reset runs send again after each reset. The
twelve runs then simulate 914,513 cycles against 891,860 with release 2.0's
cases, 2.5% more:

.. list-table::
   :header-rows: 1

   * - Run
     - Release 2.0 (36f9246), blocks and cycles
     - Revision 2.1, blocks and cycles
   * - ``test=config``
     - 31, 72,294
     - 33, 77,014
   * - ``test=reset_refill``
     - 20, 60,535
     - 21, 64,098
   * - ``test=reset_packet`` at ``seed=3``
     - 20, 74,828
     - 21, 78,389
   * - ``test=reset_twice`` at ``seed=4``
     - 19, 75,995
     - 20, 83,178
   * - ``test=reset_idle``
     - 25, 160,383
     - 26, 164,009
   * - the other seven runs
     - 447,825 cycles
     - unchanged

The time of the twelve runs (``rtl_simulation_s`` of ``signoff run
signoff/colobus_me.toml --only bench``) varied more with the load of the
machine, a load average of 9 to 10 on 15 cores, than with the change. A single
run's time moved by up to a third between two sign-off runs of the same files.
Release 2.0's checkout was run back to back with this one four times:

.. list-table::
   :header-rows: 1

   * - Pair
     - Release 2.0 (36f9246)
     - Revision 2.1
   * - 1
     - 38.7 s
     - 34.7 s
   * - 2
     - 39.2 s
     - 41.0 s
   * - 3
     - 38.2 s
     - 42.3 s
   * - 4
     - 38.8 s
     - 40.5 s

The four sign-off runs of this branch alone gave 36.2 s, 41.3 s, 43.0 s and
40.1 s, the last on commit a5f3d1d. All four runs of release 2.0 stayed under
40 s (38.2 to 39.2 s), and two of the eight runs of revision 2.1 did (34.7 to
43.0 s). The 40 s target is therefore missed under this load, and stays open.
Over 40 s the command notes that gatesim and mutants get slow, and the bench
check still passes. The release run of release 2.0, on a quieter machine, gave
36.0 s, and 2.5% more cycles would give about 36.9 s there. That figure is an
estimate, since no run of revision 2.1 was made on an idle machine.

Not checked
-----------

The lockstep ran in the simulator only, not in Verilator, and not with the
gate checks or stall monitors bound. Coverage and mutants of the sign-off
command were not run on the new cases. The final netlist of the metal-only
change was not run under the bench or the lockstep here, so release 2.0's
failure on the reset-value runs is shown at RTL only.
