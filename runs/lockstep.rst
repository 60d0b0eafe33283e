Lockstep with release 1.1
=========================

Revision 1.2 must keep every output port of release 1.1 in every cycle of every
run of the design's bench. The lockstep bench binds the RTL of release 1.1,
written from git at commit eff670e with its modules renamed, beside the design
and compares the seven output ports from cycle 4 on (Colobus-ME specification,
section Verification plan). The figures below come from ``make lockstep`` and ``make lockstep-negative``
on commit 9a9178a (103 gates), unless a paragraph names another run. The
twelve runs took 16 s in all, two simulations of four threads at a time, and
the negative case about 18 s.

Result
------

All twelve runs pass, with every output port equal to release 1.1's in every
compared cycle, 870,033 cycles in all:

::

    PASS test=workload: 90865 of 90868 cycles compared
    PASS test=stalls,seed=1: 78362 of 78365 cycles compared
    PASS test=reset_idle: 160380 of 160383 cycles compared
    LOCKSTEP PASS: 12 runs, 870033 cycles compared

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles compared
   * - ``test=workload``
     - 90,865
   * - ``test=steady``
     - 21,235
   * - ``test=stalls`` at ``seed=1``
     - 78,362
   * - ``test=stalls`` at ``seed=2``
     - 79,056
   * - ``test=edges``
     - 68,411
   * - ``test=ties``
     - 82,266
   * - ``test=config``
     - 60,629
   * - ``test=reset_refill``
     - 60,532
   * - ``test=reset_packet`` at ``seed=3``
     - 74,825
   * - ``test=reset_twice`` at ``seed=4``
     - 65,863
   * - ``test=backpressure``
     - 27,609
   * - ``test=reset_idle``
     - 160,380

Earlier failures. The first runs, on commit 190fe91 (105 gates), failed all
twelve runs in ``res_tdata`` while ``res_tvalid`` was low in both designs, and
in no transfer or control port (87,117 such cycles in ``test=workload``). The
result buffer's output register was then gated and held the last beat sent,
while release 1.1 loads the head of the result queue in every free cycle. The
request buffer's output register had the same origin (``rq_data`` differed in
cycle 4 when the registers start from zeros). Commit 9a9178a puts both output
registers back on the free clock, since they drive ports.

The two stall runs also failed the window store's assertion
``no_live_overwrite`` in the simulator, 73 times at ``seed=1`` and 60 at
``seed=2``, in release 1.1 run alone as well. The assertion called
``live_write``, which read the store's state by name inside a concurrent
assertion, and the simulator reads such names after the edge, where only the
arguments are sampled. Verilator, which the sign-off command uses, passed the
same runs. Commit 9a9178a passes the state as arguments. A copy with its region
test forced true still fails the assertion (3,586 times in ``test=steady``).
The release's own assertions are turned off in the lockstep bench, so they
cannot fail a run.

Negative case
-------------

``make lockstep-negative`` removes ``in_valid`` from the enable of the read
skid's gate in a copy of the RTL. Eight runs then differ in a transfer, each
at a result with unknown bits, and the target passed (commit 190fe91, and
again on commit 9a9178a with the same eight runs and first differences). The
four others (``test=steady``, ``test=ties``, ``test=config`` and
``test=reset_idle``) pass, because no read lands before it is due in them.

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
lockstep bench. The window store change above has since passed in Verilator in
the sign-off command's bench, coverage and mutant runs of the release run. The
lockstep bench was not combined with the stall monitor or the stall checks of
the gating bench. The four-state comparison takes an unknown bit in both designs
as equal, so it did not show the difference of ``rq_data`` in cycle 4 that the
two-state run found.
