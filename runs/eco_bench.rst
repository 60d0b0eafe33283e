Reference exclusion: cases, bench and lockstep
==============================================

Revision 1.3 is tested on the patched copy that ``make eco-source`` builds in
``build/eco/source``. The model patch gives every fine candidate of a reference
with a penalty of 0xFFFF the cost 0x3FFFF, as the RTL patch does, and writes
the beat of reference 3 (vector 0, cost 0xFFFFF) when all three winners carry
that cost. The bench patch changes one statement, the folder that the copy of
the bench reads its cases from, because the sign-off command runs the bench from
the project's root and the locked bench would read release 1.2's cases there.
Every figure below comes from commit 6e046a1.

Cases
-----

The exclusion cases sit in four of the existing runs' cases, written again by
the patched model (``make eco-cases``) into ``eco/cases``, which the copy takes
over its ``tests/cases``. The workload, steady, stall and edge cases are
unchanged, so the workload still takes 1,511 cycles a block and the steady run
1,157. Where a penalty of 0xFFFE stands beside a mark, it lets the marked
reference win release 1.2, so that the mark changes the result. Every case
also has an exclusion map, the release 1.2 beat and the revision 1.3 beat of
each marked block, which the lockstep run reads.

.. list-table::
   :header-rows: 1

   * - Run (case)
     - Blocks
     - Penalties
     - Release 1.2 beat
     - Revision 1.3 beat
   * - ``config``
     - (5,1) and (6,1), lambda 65535
     - 0xFFFF on all three
     - ref 2 (-12, 5) cost 84,168, ref 1 (6, -3) cost 93,025
     - ref 3 (0, 0) cost 0xFFFFF
   * - ``config``
     - (1,4), (2,4), (3,4)
     - one reference at 0xFFFF, the others at 0xFFFE
     - ref 0, 1 and 2, cost 65,562 each
     - ref 1 cost 65,942, ref 2 cost 65,971, ref 0 cost 65,956
   * - ``config``
     - (4,4), (5,4), (6,4)
     - two references at 0xFFFF, the third at 0xFFFE
     - ref 0, 2 and 1, cost 65,562 each
     - ref 2 cost 65,985, ref 1 cost 65,944, ref 0 cost 65,950
   * - ``config``
     - (0,4) before and (7,4) after the six marked blocks
     - 0, 0, 0
     - ref 0 cost 27, ref 1 cost 27
     - the same, with the marks set and cleared while blocks are in flight
   * - ``ties``
     - (7,3), references 1 and 2 equal
     - 0xFFFF, 0, 0
     - ref 1 (-5, 3) cost 18
     - the same, the tie still to the lower index
   * - ``reset``, segment A
     - (1,2) to (8,2)
     - 0xFFFF, 0, 200
     - ref 1 (-5, 4), cost 446 to 517
     - the same
   * - ``reset``, segment A
     - (0,3) and (1,3)
     - 0xFFFF on all three
     - ref 2 (15, -4), cost 65,885 and 65,856
     - ref 3 (0, 0) cost 0xFFFFF
   * - ``reset``, segment B
     - (5,2), (4,2), (6,2) after the reset
     - reset values
     - ref 0, 1 and 2 at cost 0
     - the same, so the marks in effect at the reset (reference 0's, all three
       in ``test=reset_idle``) were cleared
   * - ``backpressure``
     - (4,2) and (5,2)
     - 0xFFFF, 0xFFFE, 0xFFFE
     - ref 0 (0, -8), cost 65,860 and 65,830
     - ref 1 (-2, -9) cost 71,403, ref 1 (11, 7) cost 75,960
   * - ``backpressure``
     - (6,2) and (7,2)
     - 0xFFFF on all three
     - ref 0 (0, -8), cost 65,855 and 65,839
     - ref 3 (0, 0) cost 0xFFFFF
   * - ``backpressure``
     - (8,2) and (9,2)
     - 0, 0xFFFF, 0xFFFF
     - ref 0 (0, -8), cost 319 and 311
     - the same

``make eco-cases-check`` writes every case again with the patched model into
``build/eco/cases`` and compares each file with ``eco/cases``, or with
``tests/cases`` where ``eco/cases`` has none: 21 files equal to ``eco/cases``
and 45 written in all. With one digit of ``eco/cases/config/results.hex``
changed, it failed with ``MISS config/results.hex differs from eco/cases``.
The model refuses a map in which one release 1.2 beat would stand for two
blocks with different new beats. Given one block twice, first with 0xFFFF,
0xFFFE, 0xFFFE and then with 0xFFFF on all three, it stopped with ``block
(2,1): release 1.2 beat 1002900200140102 maps to 113a30107fb10102 and
fffff00000030102``. The model's tests (``make eco-model-test``) ran 62 tests,
all passed, among them the exclusion tests and a brute-force search with one,
two and three references excluded.

Bench
-----

``signoff run signoff/colobus_me_eco.toml --only lock,design,bench -j 4``
gave SIGNOFF PARTIAL with design (14 of 14) and bench (15 of 15) passed,
``bench_cycles_per_block`` 1,511 and ``bench_steady_interval`` 1,157. Lock
was not applicable, because the checkout that the runs used has no locked
limits beside it. The limits file was compared byte for byte with the locked
limits instead, and is the same. The twelve runs simulate 891,860 cycles against 870,069 with
release 1.2's cases (2.5% more). The command gave their time as 37.7 s.
Earlier runs of the same cases took 35.1 s, and 40.7 s at a load average of
14 on 15 cores, with a note that it is over 40 s. Release 1.2's cases took
34.7 s.

Before the bench patch, the ECO level's bench read release 1.2's cases and
failed the config run on block (5,1), as the review expected:

::

    MISMATCH result 6 at cycle 17860
      got      fffff00000030105  block (5, 1) ref 3 mv (0, 0) cost 1048575
      expected 148c8002ffd20105  block (5, 1) ref 2 mv (-12, 5) cost 84168

``make eco-bench-negative`` runs release 1.2's RTL in the patched bench on
the config run, which fails at the same block the other way round, as it must:

::

    MISMATCH result 6 at cycle 17860
      got      148c8002ffd20105  block (5, 1) ref 2 mv (-12, 5) cost 84168
      expected fffff00000030105  block (5, 1) ref 3 mv (0, 0) cost 1048575

Lockstep with release 1.2
-------------------------

``make eco-lockstep`` runs every run of the patched bench with release 1.2's
RTL, written from git at commit 3a4dd08 with the prefix ``release_1_2_``,
beside the patched RTL. Every output port is compared from cycle 4 on, and
release 1.2's ``res_tdata`` is first mapped through the case's exclusion map
in every cycle, valid or not. All twelve runs pass, 891,824 cycles in all
(``ECO LOCKSTEP PASS: 12 runs, 891824 cycles compared``). Changed data
counts the cycles in which the map changed release 1.2's result data, and the
stall column counts cycles with the search stalled while the fine pass of a
marked block runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles compared
     - Map pairs
     - Changed beats sent
     - Changed data (held at the port)
     - Stalled in a marked pass
   * - ``test=workload``
     - 90,865
     - 0
     - 0
     - 0
     - 0
   * - ``test=steady``
     - 21,235
     - 0
     - 0
     - 0
     - 0
   * - ``test=stalls`` at ``seed=1``
     - 78,362
     - 0
     - 0
     - 0
     - 0
   * - ``test=stalls`` at ``seed=2``
     - 79,056
     - 0
     - 0
     - 0
     - 0
   * - ``test=edges``
     - 68,411
     - 0
     - 0
     - 0
     - 0
   * - ``test=ties``
     - 82,266
     - 1
     - 0
     - 0
     - 0
   * - ``test=config``
     - 72,291
     - 8
     - 8
     - 8,394 (0)
     - 0
   * - ``test=reset_refill``
     - 60,532
     - 10
     - 0
     - 0
     - 0
   * - ``test=reset_packet`` at ``seed=3``
     - 74,825
     - 10
     - 0
     - 0
     - 0
   * - ``test=reset_twice`` at ``seed=4``
     - 75,992
     - 10
     - 0
     - 0
     - 1,373
   * - ``test=backpressure``
     - 27,609
     - 6
     - 4
     - 5,604 (5,600)
     - 1,341
   * - ``test=reset_idle``
     - 160,380
     - 10
     - 2
     - 7,300 (0)
     - 0

In the config run the changed data stands at the idle port for 8,386 cycles
beyond the eight transfers, which is the case that a comparison of valid
beats alone would fail. The three reset runs that reset in segment A do so
before its two blocks with all three references excluded are sent, so only
``test=reset_idle`` sends them.

``make eco-lockstep-negative`` runs the same on a copy of the patched RTL in
which fine group 1 takes the mark of reference 0 in place of its own (one line
of ``search_unit.sv``). The seven runs with marked blocks fail on
``res_tdata`` and the five without pass, as the target requires:

::

    FAIL test=ties: ... LOCKSTEP MISMATCH cycle 28624 res_tdata: 00012001ffee0307, release 1.2 00012001ffed0307
    FAIL test=config: ... LOCKSTEP MISMATCH cycle 65152 res_tdata: 101a2ffcfff60401, release 1.2 10196ff8803d0401
    FAIL test=reset_refill: ... LOCKSTEP MISMATCH cycle 3683 res_tdata: 0021effe804a0201, release 1.2 001c20027fed0201
    FAIL test=backpressure: ... LOCKSTEP MISMATCH cycle 16205 res_tdata: 1238d00500020204, release 1.2 116ebffbfff90204
    ECO LOCKSTEP FAIL: 7 of 12 runs failed

A lockstep run whose case had no exclusion map first printed ``LOCKSTEP
PASS`` beside the bench's error. It now prints ``LOCKSTEP FAIL``, and the
steady run with its map taken out of the copy failed with ``lockstep: no
exclusion map in build/eco/source/tests/cases/steady/exclusion_map.hex``.

Faults in the new logic
-----------------------

No mutant of the sign-off draw fell in the exclusion logic, so four faults
were put by hand into copies of the patched RTL (``build/eco/faults``), each
a ``sed`` on one line, and each copy was run in the patched bench with the
simulator command of ``tools/`` on the config, backpressure and ties runs.
Every fault failed the config run, and the ties run passed each. These runs
have no make target.

.. list-table::
   :header-rows: 1

   * - Fault
     - Config
     - Backpressure
   * - the decision takes references 0 and 1 alone as all excluded
     - fails at (4,4), ref 3 against ref 2
     - passes
   * - the decision writes ref 2 in the all-excluded beat
     - fails at (5,1)
     - fails at (6,2)
   * - the fine select marks on penalty bits 15 to 1, so 0xFFFE excludes
     - fails at (1,4), ref 3 against ref 1
     - fails at (4,2)
   * - the fine select ORs the mark into cost bits 16 to 0 only
     - fails at (5,1), ref 0 cost 131,071
     - fails at (6,2)

Mutants
-------

``signoff run signoff/colobus_me_eco.toml --only mutants -j 4`` passed in
628 s with 28 of 30 mutants caught (93.3%, one more proved equivalent, one set
aside) and 20 of 20 control mutants (one set aside). The design's own bench
alone catches 28 of 30 and 19 of 20 (95.0%), which is what binds at a
release. The survivors are those of release 1.2, in logic that the exclusion
does not touch:

- ``read_skid.sv:58``, bit 17 of fine group 0's skid head stuck at 0.
- ``search_unit.sv:278``, bit 12 of fine group 0's penalty inverted in the
  hold path of its register, which its gate reaches only in reset before the
  register is loaded.
- ``fine_group.sv:50`` (control), fine group 2's activity register held at 1,
  which only the extra bench with the gate checks catches (its
  ``test=reset_refill`` run).

No better test was written for them here.

Not checked
-----------

- Gate-level simulation, coverage and equivalence of the ECO level were not
  run here.
- The gating bench ran on the patched copy only inside the mutant check. The
  lockstep with release 1.1 was not run on the copy.
- The lockstep and negative targets run on the simulator of ``tools/``, the
  sign-off bench on Verilator. The lockstep's stall figure reads the search unit's
  internal signals by name.
- The lock check was not applicable in the checkout that the runs used (see
  Bench).
