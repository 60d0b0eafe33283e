Lockstep with release 1.1
=========================

Revision 1.2 must keep every output port of release 1.1 in every cycle of every
run of the design's bench. The lockstep bench binds the RTL of release 1.1,
written from git at commit eff670e with its modules renamed, beside the design
and compares the seven output ports from cycle 4 on (Colobus-ME specification,
section Verification plan). The figures below come from ``make lockstep`` and
``make lockstep-negative`` on commit 190fe91, whose RTL is unchanged since
commit 36821d4 (105 gates), unless a paragraph names another run. The twelve
runs took 19 s in all, two simulations of four threads at a time, and the
negative case 18 s.

Result
------

Every run fails, and every difference lies in ``res_tdata`` while
``res_tvalid`` is low in both designs. No control port and no transfer differs
in any cycle. The testbench's own checks pass in every run (every result
bit-exact, no error of its own), and the bench verdict is BENCH FAIL only
through the lockstep error.

::

    LOCKSTEP IDLE DATA cycle 3684 res_tdata: 0015d000800c0000, release 1.1 xxxxxxxxxxxxxxxx, res_tvalid low in both
    LOCKSTEP FAIL 90865 cycles compared from cycle 4, 0 mismatched, 87117 more only in idle data
    RUN workload case workload seed 1: 60 blocks, 90868 cycles, 0 resets, 60 results compared, 0 mismatches, 1 errors

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles compared
     - Differing in a transfer or control port
     - Differing only in idle ``res_tdata``
     - First idle difference
   * - ``test=workload``
     - 90,865
     - 0
     - 87,117
     - 3,684
   * - ``test=steady``
     - 21,235
     - 0
     - 17,540
     - 3,684
   * - ``test=stalls`` at ``seed=1``
     - 78,362
     - 0
     - 200
     - 78,166
   * - ``test=stalls`` at ``seed=2``
     - 79,056
     - 0
     - 200
     - 78,860
   * - ``test=edges``
     - 68,411
     - 0
     - 64,699
     - 3,684
   * - ``test=ties``
     - 82,266
     - 0
     - 78,564
     - 3,684
   * - ``test=config``
     - 60,629
     - 0
     - 56,910
     - 3,701
   * - ``test=reset_refill``
     - 60,532
     - 0
     - 45,751
     - 3,684
   * - ``test=reset_packet`` at ``seed=3``
     - 74,825
     - 0
     - 50,228
     - 3,686
   * - ``test=reset_twice`` at ``seed=4``
     - 65,863
     - 0
     - 37,931
     - 10,388
   * - ``test=backpressure``
     - 27,609
     - 0
     - 200
     - 27,413
   * - ``test=reset_idle``
     - 160,380
     - 0
     - 61,570
     - 3,674

Cause. The output register of the result port buffer (``u_res_buffer``, a
``stream_skid``) is now clocked only for a beat that it keeps. Between results
it therefore holds the last beat sent, while in release 1.1 it loads the head of
the result queue in every cycle in which it is free, which is unknown before the
first result and a later entry at the end of a run. A build-folder copy of the
RTL of commit 527cc09 with ``GATED`` set to 0 on ``u_res_buffer``, run by
``scripts/lockstep.sh``, gave no difference of either kind in any of the twelve
runs. The interface specification asks nothing of ``res_tdata`` while
``res_tvalid`` is low beyond the AXI4-Stream rules, but the rule of revision 1.2
is every port in every cycle, so the comparison counts these cycles as failures.
Either the buffer's data registers go back to a free clock or the rule and the
specification exempt data whose valid is low. Neither was done here.

The two stall runs also fail for a reason that the ports do not show. The
assertion ``no_live_overwrite`` of the window store fails there in the
simulator, 73 times at ``seed=1`` and 60 at ``seed=2``, in the design and in
release 1.1 alike, and in release 1.1 run alone. The assertion calls
``live_write``, which reads the store's state by name and not through its
arguments, and only the arguments are sampled in this simulator. Verilator,
which the sign-off command uses, passes the same runs (the Verilator runs
below). A build-folder copy whose ``live_write`` takes the state as arguments
passes both runs, and with its region test forced true the assertion still fails
(3,586 times in ``test=steady``). The release's assertions are turned off in the
lockstep bench, so these failures are the design's alone. With both copies'
changes together, all twelve runs passed, 870,033 cycles compared.

Negative case
-------------

``make lockstep-negative`` removes ``in_valid`` from the enable of the read
skid's gate in a copy of the RTL. Eight runs then differ in a transfer, each
at a result with unknown bits, and the target passed. The four others
(``test=steady``, ``test=ties``, ``test=config`` and ``test=reset_idle``)
show only the idle differences above, because no read lands before it is due
in them.

.. list-table::
   :header-rows: 1

   * - Run
     - First difference in a transfer
     - Cycles differing
   * - ``test=workload``
     - cycle 24,129, ``Xxxxxff7803a0102`` against ``0017c000800c0102``
     - 1
   * - ``test=stalls`` at ``seed=1``
     - cycle 16,816, ``Xxxxx00800320205`` against ``000b4ff400c00205``
     - 36,405 (the run then stops on its idle watchdog)
   * - ``test=stalls`` at ``seed=2``
     - cycle 16,833, ``Xxxxx00800320205`` against ``000b4ff400c00205``
     - 31,844
   * - ``test=edges``
     - cycle 41,419, ``Xxxxxff1000e0207`` against ``000aefff80000207``
     - 4
   * - ``test=reset_refill``
     - cycle 56,688, ``Xxxxx00600ce0005`` against ``000e100c00b00005``
     - 2
   * - ``test=reset_packet`` at ``seed=3``
     - cycle 70,979, ``Xxxxx00600ce0005`` against ``000e100c00b00005``
     - 4
   * - ``test=reset_twice`` at ``seed=4``
     - cycle 56,805, ``Xxxxx00600ce0005`` against ``000e100c00b00005``
     - 3,904
   * - ``test=backpressure``
     - cycle 20,408, ``Xxxxxffd7fda0207`` against ``00130ffc00000207``
     - 7,005

The other failure paths of ``scripts/lockstep.sh`` were each seen once. A
simulator command that prints nothing failed all twelve runs with no LOCKSTEP
line, a run with no simulator command stopped at once, and a bench run with an
unknown test printed ``LOCKSTEP FAIL 0 cycles compared from cycle 4``.

Gate checks and the sign-off command
------------------------------------

The gate checks cannot be bound in the simulator beside the release, so the
lockstep bench leaves them out. Built by hand in Verilator (``verilator
--binary --timing --assert``) on the files of commit 527cc09 with
``tb/gate_check.sv`` added, no gate check failed in any run, and the count
lines took in the release's 49 gates beside the design's 105
(``test=reset_refill``: 154 gates, 2,464 edges in reset, 26,334 cycles stopped
as required). The stall line still counts the 13 gates of the search unit,
which the release's renamed units do not match. The twelve runs took 89 s in
all, one at a time, against 42 s for the design's bench alone built the same
way.

The bench is not named as an ``[[extra_bench]]`` in the sign-off
configuration. A copy of the configuration in the build folder with it as a
second extra bench, all twelve runs, was accepted by ``signoff validate``, and
``signoff run build/lockstep/colobus_me_lockstep.toml --only coverage -j 4``
on the files of commit 527cc09 then failed in 86 s on its first run:
from zeros, ``rq_data`` differs in cycle 4 (``0000000000000000`` against
``0000042400000000``, ``rq_valid`` low in both), which four-state simulation
shows as unknown in both designs. The release's request buffer loads its
output register in every free cycle from the start, while the design's first
loads it at edge 4, when the unit reset opens its gate. In that simulator every
run therefore fails from cycle 4 until idle data are settled as above. The
release file is made by ``make lockstep``, so the sign-off command can only
find it after that target has run. The sign-off command runs
extra benches for coverage and for every mutant, so the lockstep bench would add
about twice the time of the design's own bench to each mutant.

Not checked
-----------

The twelve runs were not repeated in Verilator with the lockstep bench alone,
nor from random register values. Coverage and mutants were not run with the
lockstep bench. The window store change above was not run in Verilator. The
lockstep bench was not combined with the stall monitor or the stall checks of
the gating bench. The four-state comparison takes an unknown bit in both designs
as equal, so it did not show the difference of ``rq_data`` in cycle 4 that the
two-state run found.
