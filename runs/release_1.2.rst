Release 1.2
===========

Release 1.2 was built by ``make signoff NUM_THREADS=8 SIGNOFF_JOBS=8`` in a fresh
clone of commit 3a4dd08, beside the locked files, with an empty build folder.
The target ran synthesis, the flow to GDS, the hand-off views with their
read-back and manifest, the pictures, the project's own checks and the whole
sign-off, and ended after 56 minutes with every part passed. The release bars
were then run on the same build folder. The commits after 3a4dd08 change only
documents, records and the pictures copied from this run.

Release 1.2 is the power recovery of revision 1.2 (run record Power recovery
of revision 1.2). Its RTL is that of commit 9a9178a, with 103 clock gates
against 49, and its clock-tree stage clocks every SRAM through its own gate
(run record Memory clocks behind their gates). The outline, the pins and the
M7 reserve bands are those of release 1.0, and the testbench is that of
release 1.1, which the lock compares.

Sign-off
--------

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        15 of 15 items passed, 332 s
    PASS  slack        36 of 36 items passed, 588 s
    PASS  coverage     3 of 3 items passed, 686 s
            note: lines: 100.0% by the design's own bench alone, which is what binds at a release
            note: branches: 99.8% by the design's own bench alone, which is what binds at a release
    PASS  power        3 of 3 items passed, 1576 s
    PASS  clocks       10 of 10 items passed, 1831 s
    PASS  drc          3 of 3 items passed, 2569 s
    PASS  mutants      2 of 2 items passed, 2691 s
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
            note: control: 95.0% by the design's own bench alone, which is what binds at a release
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: bench_cycles_per_block=1511 bench_steady_interval=1157 bench_fine_lanes=4 synth_cells=95470 die_area_um2=59637 core_area_um2=57537 cell_area_um2=18771 wire_length_um=8.5611e+05 power_mw=111.06 period_ns=0.673 setup_slack_ns=0.03864 hold_slack_ns=0.002112 timed_endpoints=1.1762e+05 exceptions=2 excepted_endpoints=0 ...
    SIGNOFF PASS colobus_me: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure lay within the record's tolerance of ``runs/signoff.csv``, whose
values had been taken from the timing and power sign-off and the reports of
the layout of commit 881dfdc. The release run rebuilt that layout exactly: the
same slacks, power, macro clock arrivals and stall-path report
(``runs/stall_paths.rpt``, byte for byte).

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.1
     - Release 1.2
   * - goals
     - 
     - standard cells 40.782 mW (at most 45.0), ``power_mw`` 111.06 mW (at
       most 125), 1,511 cycles a block, steady margin -63, die 59,637 um2
   * - slack
     - setup +25.9 ps, hold +6.0 ps
     - setup +38.6 ps (func, SS), hold +2.1 ps (func and shift, FF, on
       ``scan_in[13]`` to the head of its chain)
   * - clocks
     - port skew 11.8 ps, slew 32.3 ps
     - port-register skew 21.4 ps at SS (limit 33.65), clock slew 25.6 ps at
       TT (limit 60), mean arrival at the port registers 254.2, 199.5 and
       170.8 ps at SS, TT and FF
   * - ir
     - VDD 1.6751%, VSS 1.6548%
     - VDD 0.9976%, VSS 0.9975% (limit 2.5%)
   * - power
     - 171.2 mW, 116.5 mW of it the SRAMs
     - 111.1 mW on ``test=workload`` at SS, 70.3 mW of it the SRAMs
   * - routing, drc, lvs
     - clean
     - 0 router violations, 0 DRC violations, LVS clean
   * - placement, size
     - 111,701 placed, 95,812 synthesized
     - 112,702 placed cells, 64.4% of the core, 95,470 cells after synthesis
   * - bench, gatesim
     - 15 and 24 items
     - 15 of 15 and 24 of 24 items, workload 1,511 cycles a block
   * - coverage, mutants
     - 30 of 30, 20 of 20 (19 by the own bench)
     - 100% of lines and 99.8% of branches, 28 of 30 mutants (one more
       proved equivalent) and 20 of 20 control mutants (95.0%, 19 of 20, by
       the design's own bench alone)

The two surviving mutants are a stuck bit in fine group 0's skid head, which
the gating bench's skid scoreboard catches on an RTL copy but which the mutant
runs leave out, and an inverted bit in the hold path of a fine parameter
register, which its gate reaches only in reset cycles before the register is
loaded, so no run can show it. The control mutant that only the gating bench
catches is fine group 2's activity register held at 1, as in release 1.1.

Own checks
----------

Every own check of ``make signoff`` passed: the floorplan against the released
figures on the placed and the final layout, the abstract against the released
outline and pins (415 pins, 0 moved) and its negative case, the SLVT share
(7.6% of 112,702 cells), the stall paths at SS with no exception (least slack
+59.1 ps, the report equal to ``runs/stall_paths.rpt``) and its negative case,
the memory clock check's negative case (3 of 14 memories), the four-state
simulation, the scan shift through 16 chains of 1,763 and 1,764 flops (0
misses) and the equivalence of the final netlist with the RTL (EQUIVALENT).
The memory clocks arrive 22.0 ps before to 23.2 ps after the registers' mean
at SS.

Hand-off views
--------------

``make handoff`` wrote every view and read each back without a miss:

::

    file                          bytes  sha256
    colobus_me.gds            153588200  c3a37f14d19fa507309a8f167f2c1056ff8c9c22e5a81abcb99d8e27d2a2b9fc
    colobus_me.lef              3652745  86e7c848c9c5b906399c0691dd4b8bc61db472473b5f98be1ad5b8b37514da8f
    colobus_me.v               15520142  58b844580810e8642b1841c915d3311c1b3406421e788ed6586c33da9b5c353d
    colobus_me.spef           144804493  062c27f150854b1116bc7551f280b9469c57ed240da5bc8e8947d6d8b57aade7
    colobus_me_func.sdc          217609  b51389935959e236bf84fde6c23ddfc6f2427a4e53a3914741ad6523def3c462
    colobus_me_shift.sdc         218024  b32f4dd42101ce4a22a5787256e67466be368add8102004f038d6caeb6583629
    colobus_me_SS.lib           1051950  c74692e3c5ea65a776817e2391a9c80ba2dc1a8e637c399c09dc9f922a20dc9c
    colobus_me_TT.lib           1072801  5570ea8e643c667cd511082b8056f7fd01a94e89346ef214fe6ee2dd8d621764
    colobus_me_FF.lib           1063958  b8efb743783635796c864c6303b1f1067bd3377b1da9d5714988337af6c18e2e

The integration notes were brought to these views: the boundary table, the
clock arrivals, the supply figures and what changed for the chip top level.

Release bars
------------

``signoff run signoff/colobus_me.toml --release -j 8 --out
build/signoff-release``, on the build folder of the release run:

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  coverage     3 of 3 items passed, 235 s
    PASS  bench        15 of 15 items passed, 272 s
    PASS  slack        36 of 36 items passed, 708 s
    PASS  drc          3 of 3 items passed, 2934 s
    PASS  mutants      2 of 2 items passed, 3022 s
            note: survivor 3 (all): rtl/read_skid.sv:58: u_search.group[0].u_group.u_skid.head[17] stuck at 0 (Yosys's $dff, pin Q, bit 17 of 256)
            note: survivor 17 (all): rtl/search_unit.sv:278: u_search.group[0].u_group.u_select.penalty[12] inverted in 'if (start_taken & (start_parity == 1'(p))) begin', in the logic of u_search.fine_penalty (Yosys's $mux, pin A, bit 12 of 16)
            note: survivor 94 (control): rtl/fine_group.sv:50: the value after 'active <= 1'b0;' stuck at 1, in the logic of u_search.group[2].u_group.active
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS colobus_me: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The report gives release true with nothing open. At a release the design's own
bench alone counts, so the mutants stand at 28 of 30 (93.3%, bar 85%) and the
control mutants at 19 of 20 (95%, bar 70%), the survivors being those named
under Sign-off. The run took 50 minutes.

Continuous integration
----------------------

``.ci/run`` on commit 3a4dd08, in a fresh clone with an empty home folder
(``env -i``, ``NUM_THREADS=4``), passed every step of the test command in 1,505
s:

::

    PASS gate-negative (7 s)
    PASS function (635 s)
    PASS lockstep (26 s)
    PASS lockstep-negative (27 s)
    PASS flow (347 s)
    PASS early (333 s)
    PASS equivalence (44 s)
    check: 16 passed, 0 failed
