Tests for the two surviving mutants
===================================

The sign-off command's mutant runs of releases 1.2 and 1.3 left the same two of
the 30 drawn mutants alive. In release 1.3's ``make signoff`` of commit
71b4cf7, the level of release 1.2's layout caught 28 of 30:

::

    3,all,survived,,"rtl/read_skid.sv:58: u_search.group[0].u_group.u_skid.head[17] stuck at 0 (Yosys's $dff, pin Q, bit 17 of 256)"
    17,all,survived,,"rtl/search_unit.sv:278: u_search.group[0].u_group.u_select.penalty[12] inverted in 'if (start_taken & (start_parity == 1'(p))) begin', in the logic of u_search.fine_penalty (Yosys's $mux, pin A, bit 12 of 16)"

Mutant 3 is now caught by ``test=backpressure``, whose case was changed for it.
Mutant 17 cannot be caught by any run of the bench, and a proof shows that it changes no
output of the fine group while ``scan_en`` is low.

Skid head, bit 17
-----------------

Cause. A read skid holds a window row only when a stall falls in the two
cycles between the read and the cycle it is due. Each window row that the
pass control loads feeds one fine step (one row of vectors), and bit 17 of the
span is bit 1 of its pel 2, which only the candidates of the first three fine
columns read. A held row therefore changes a result only if the winner of that
block, or a close rival, sits in the first three columns of the step in which
the row was held. No case had such a winner.

Fix. In the backpressure case the coarse ranges are 0, so the coarse winner,
the refill requests, every pass and every stall fall in the same cycles
whatever the pels are. A probe bound to the bench (a build-folder file, not
kept) showed that fine group 0's skid holds five rows in this run, all in the
first fine step: one in block (7,2), which excludes all three references, and
one in each of blocks (8,2) to (11,2), which reference 0 wins. The generator
now plants reference 0's winner at (-6, -8) from the predictor instead of
(0, -8), so that it lies in the first fine row and the third column, where the
winner's first column is pel 2 of the span. Bit 1 of that picture column is set
in the 16 rows of the winner, and the block copies that column without noise,
so the held row's bit 17 is 1 and the winner's SAD changes by 2 when it is lost.

.. list-table:: Results of ``test=backpressure``, from the model (``python3 model/make_cases.py``)
   :header-rows: 1

   * - Block
     - Commit 3f45994
     - Commit 434cd64
   * - (0,2) to (3,2), (10,2), (11,2): penalties 0, 20, 20
     - ref 0 (0, -8), cost 311, 299, 331, 312, 310, 290
     - ref 0 (-6, -8), cost 291, 285, 314, 302, 295, 279
   * - (4,2), (5,2): 0xFFFF, 0xFFFE, 0xFFFE
     - ref 1 (-2, -9) cost 71,403, ref 1 (11, 7) cost 75,960
     - ref 2 (-3, 10) cost 74,681, ref 1 (10, -5) cost 72,340
   * - (6,2), (7,2): 0xFFFF on all three
     - ref 3 (0, 0), cost 0xFFFFF
     - the same
   * - (8,2), (9,2): 0, 0xFFFF, 0xFFFF
     - ref 0 (0, -8), cost 319 and 311
     - ref 0 (-6, -8), cost 300 and 300

The mutation by hand holds bit 17 of the head register at 0 in fine group 0
alone, with a force in a bind file (``tests/cases/mutants/skid_head_bit17.sv``).
The simulator ran the design's bench with and without it, from the project's
root at commit 7daf50b:

::

    SIMULATOR FILES.f +test=backpressure +period_ns=0.673

where ``FILES.f`` lists the RTL and bench files of ``design.json``, the gate
cell and SRAM models of ``tb/``, and for the mutant the bind file
(``tools/tools.mk`` gives the simulator's command line as ``SIMULATE_BENCH``).
The intact design passed with 0 mismatches in 27,612 cycles, and the mutant
failed on the four blocks that reference 0 decides:

::

    MISMATCH result 8 at cycle 23209
      got      0012effc7fe80208  block (8, 2) ref 0 mv (-6, -8) cost 302
      expected 0012cffc7fe80208  block (8, 2) ref 0 mv (-6, -8) cost 300
    ...
    RUN backpressure case backpressure seed 1: 12 blocks, 27612 cycles, 0 resets, 12 results compared, 4 mismatches, 0 errors
    BENCH FAIL

The same two runs on the cases of commit 3f45994, before the change, both
pass, so the forced bit is not seen there (``BENCH PASS`` with 0 mismatches
for the mutant).

The sign-off command's own mutant runs (``signoff run signoff/colobus_me.toml
--only coverage,mutants -j 4``, commit 7daf50b, 647 s) catch it on
the same run:

::

    3,all,caught,test=backpressure,"rtl/read_skid.sv:58: u_search.group[0].u_group.u_skid.head[17] stuck at 0 (Yosys's $dff, pin Q, bit 17 of 256)"
    PASS  mutants      2 of 2 items passed, 647 s

.. list-table:: Mutants
   :header-rows: 1

   * - Draw
     - Commit 71b4cf7 (release 1.3)
     - Commit 7daf50b
   * - All modules
     - 28 of 30 caught
     - 29 of 30 caught, one proved equivalent and one set aside by the
       command and redrawn
   * - Control
     - 20 of 20 (19 by the design's own bench)
     - 20 of 20 (19 by the design's own bench)

The draw differs from release 1.3's in one mutant of the decision unit, whose
file changed when the exclusion was folded into the RTL (``block_y[7]`` stuck
at 0 in place of ``~stall`` stuck at 0, both caught). Every other mutant is
the same, and each one caught in release 1.3's run is caught again, most by a
different first failing run.

The backpressure run still takes 27,612 cycles. The bench check of ``signoff
run signoff/colobus_me.toml --only lock,design,bench -j 4`` on commit 7daf50b
passed the lock and all twelve runs, with 1,511 cycles a block on the workload
and a steady interval of 1,157, as before. The twelve runs took 36.7 s of
simulation (``rtl_simulation_s``) against the 40 s that the command allows,
and commit 3f45994, run next at the same load (an average of 17 on the
machine's 15 cores from other jobs), took 36.0 s.

Penalty hold path, bit 12
-------------------------

Cause. The parameters of each fine pass parity sit in registers behind one
clock gate, which opens for the load of that parity and in every reset cycle.
The mutant inverts bit 12 of the hold input of the parity 0 penalty of fine
group 0, so the bit toggles on each gated edge that does not load, and those
come only in reset. A candidate of parity 0 exists only after a pass of that
parity has started since the reset, and the start loads the register. The
selector reads the penalty at its third stage, for every candidate and also in
idle cycles, but the cost reaches the winner only for a valid candidate. No
bench can show the mutant, because the bench holds ``scan_en`` low.

Proof. The command's mutant check tries a proof of each survivor for about a
minute and leaves this one undecided on the whole design. A miter of two whole fine group selectors with the group's pass
control was tried first and was stopped undecided after 27 minutes (three of
its six outputs proved), so it is not kept and is no result. The proof in
``formal/penalty.sby`` has two parts instead:

.. list-table::
   :header-rows: 1

   * - Task
     - Unit
     - Claim
   * - ``loads``
     - ``fine_control``, ``sad_array``, one ``fine_select`` and the clock gate
       cell as they stand, with the parity registers, the group clock gate and
       the activity register of the search unit and fine group written out
       beside them and the mutant's copy of the penalty register; window
       data, drain values, selector parameters and every input of the pass
       control are free, ``scan_en`` is 0, and one free stall serves the pass
       control and the group, as the stall unit's two registers do
     - From zeros and reset, the mutant's register equals the design's
       whenever the selector's third stage holds a valid candidate of that
       parity. Asserted with the same rule at each stage that a candidate's
       parity passes (sequencer, pass records, SAD array records,
       accumulator, drain, selector stages 1 and 2), which makes it 1-inductive
   * - ``select``
     - two ``fine_select`` as they stand, all inputs free and shared, the
       second with a penalty that is free except at the parity that a valid
       candidate at the third stage reads, where it equals the first's
     - From zeros and reset, ``busy`` and every winner output of the two
       copies are equal in every cycle

Together they give the claim on the group. Every signal of the design with
the mutant equals the design's up to the penalty register, the first part
holds the register to the design's wherever the selector reads it for a
candidate, and the second shows the selector's outputs then equal, ``busy``
among them, so the group clock and the decision see the same values.

Commands, from ``formal/`` at commit 7daf50b
(``sby -f -d ../build/formal/penalty_TASK penalty.sby TASK``):

.. list-table::
   :header-rows: 1

   * - Task
     - Engine
     - Result
     - Time
   * - ``loads``
     - SymbiYosys, two clock phases a cycle (``multiclock on``), k-induction
       on smtbmc with Z3, depth 8 steps
     - PASS, induction at step 7
     - 1 s
   * - ``loads_pdr``
     - the first part without the stage rules, abc pdr
     - PASS
     - 534 s
   * - ``select``
     - abc pdr
     - PASS
     - 19 s
   * - ``loads_inverted_load``
     - bit 12 inverted in the loaded value of parity 1 (a path that
       candidates read), inputs held steady after reset, abc bmc3 to 200 steps
     - FAIL, ``assert (agree)`` at step 168, the third stage of the first
       pass's first drained candidate
     - 9 s
   * - ``loads_scan``
     - the mutant on parity 1 with ``scan_en`` free, the same bounded run
     - FAIL at step 168
     - 9 s
   * - ``select_unrelated``
     - the second selector's penalty free at every parity, abc pdr
     - FAIL, ``winner_cost`` differs at step 7
     - 5 s

The failing variants use parity 1, which the first pass after reset takes, so
that a counterexample is 84 cycles long; parity 0 needs a whole first pass
before its own. A bounded run of the stage rules on the load-path variant
failed at step 4 (a build-folder copy of the task), which shows that the
hierarchical names of the stage rules reach the design's registers.

Other checks
------------

On commit 7daf50b, ``python3 -m unittest discover -s model`` ran 62 tests
(OK), and ``make cases-check`` wrote every case again, 45 files each equal to
``tests/cases`` (against commit 3f45994 only the four files of the
backpressure case differ). ``make gate-negative`` still sees both
broken gate copies fail, the window-row gate on ``test=backpressure``.
``make lockstep`` passed every run beside release 1.2 through the exclusion
map:

::

    PASS test=backpressure: 27609 of 27612 cycles compared, 6 map pairs, 4 beats sent that the map changes, 5604 cycles of changed result data, 5600 of them held at the port, 1341 stalled cycles in the fine pass of a marked block
    LOCKSTEP PASS: 12 runs, 891824 cycles compared

and ``make lockstep-negative`` and ``make lockstep-negative-mark`` saw their
broken copies fail every listed run, ``test=backpressure`` among them. The
coverage check of the sign-off run above (``--only coverage,mutants``) gave
1,361 of 1,361 lines and 521 of 522 branches, as in release 1.3.

Not checked, and weaknesses
---------------------------

- The sign-off command still counts mutant 17 as a survivor, since its proof
  does not decide it on the whole design. The project's proof stands beside the
  command's figure, which stays at 29 of 30.
- The proof leaves out ``scan_en`` high. In shift mode the gate runs and the
  mutant toggles the bit, as the chain itself changes every register.
- The proof's unit writes out the parity registers and the fine group's gate
  and activity register instead of reading ``search_unit.sv`` and
  ``fine_group.sv``, and it covers the penalty of fine group 0 alone.
- Mutant 3 is caught by one run, on rows that wait in the skid at one point of
  the pass. A change of the pass or decision latency can move the stall away
  from the first fine step, and the bench would then pass that mutant again.
  Bit 17 of the skids of fine groups 1 and 2, and other head bits of group 0,
  decide a result only where a held row happens to meet a winner.
- The gating bench's runs ran only inside the mutant runs, with no mutant on.
  Gate-level runs of the new case were not made.
