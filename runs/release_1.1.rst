Release 1.1
===========

Release 1.1 was built by ``make signoff NUM_THREADS=8 SIGNOFF_JOBS=8`` in a fresh
clone of commit eff670e with an empty build folder. The target ran synthesis,
the flow to GDS, the hand-off views with their read-back and manifest, the
pictures, the project's own checks and the whole sign-off, and exited with
status 0 after 68 minutes. The release bars were then run on the same build
folder. The commits after eff670e change only documents and records.

The RTL, the layout and every figure of the sign-off are those of release 1.0:
the synthesized netlist, the final netlist, the SPEF, the LEF, the Liberty and
the SDC views have release 1.0's digests, and the GDS differs from it only in
its header dates (``runs/gds_reproducible.rst``). What is new is verification,
the released outline and pins, the reproducible GDS and the power record.

Sign-off
--------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  coverage     3 of 3 items passed, 322 s
            note: lines: 100.0% by the design's own bench alone, which is what binds at a release
            note: branches: 99.8% by the design's own bench alone, which is what binds at a release
    PASS  bench        15 of 15 items passed, 324 s
    PASS  slack        36 of 36 items passed, 892 s
    PASS  mutants      2 of 2 items passed, 3312 s
            note: all: 100.0% by the design's own bench alone, which is what binds at a release
            note: control: 95.0% by the design's own bench alone, which is what binds at a release
    PASS  drc          3 of 3 items passed, 3334 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_cycles_per_block=1511 bench_steady_interval=1157 bench_fine_lanes=4 synth_cells=95812 die_area_um2=59637 core_area_um2=57537 cell_area_um2=18696 wire_length_um=8.5057e+05 power_mw=171.25 period_ns=0.673 setup_slack_ns=0.025921 hold_slack_ns=0.005956 ...
    SIGNOFF PASS colobus_me: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure lay within the record's tolerance of ``runs/signoff.csv`` and
equalled that of release 1.0:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup +25.9 ps (func, SS), hold +6.0 ps (func and shift, FF)
   * - clocks
     - port-register skew 11.8 ps at SS (limit 33.65), clock slew 32.3 ps at
       TT (limit 60), mean arrival at the port registers 245.9, 191.6 and
       162.7 ps at SS, TT and FF
   * - ir
     - VDD 1.6751%, VSS 1.6548% (limit 2.5%)
   * - power
     - 171.2 mW on ``test=workload`` at SS, 116.5 mW of it the SRAM models
   * - routing, drc, lvs
     - 0 router violations, 0 DRC violations, LVS clean
   * - placement, size
     - 111,701 placed cells, 64.2% of the core, 95,812 cells after synthesis
   * - bench, gatesim
     - 15 of 15 and 24 of 24 items, workload 1,511 cycles a block
   * - coverage, mutants
     - 100% of lines and 99.8% of branches, 30 of 30 mutants and 20 of 20
       control mutants (95.0%, 19 of 20, by the design's own bench alone)

Release bars
------------

``signoff run signoff/colobus_me.toml --release -j 8 --out
build/signoff-release``, on the build folder of the release run:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  coverage     3 of 3 items passed, 341 s
    PASS  bench        15 of 15 items passed, 343 s
            note: the runs took 41 s in all; over 40 s makes gatesim and mutants slow
    PASS  slack        36 of 36 items passed, 723 s
    PASS  drc          3 of 3 items passed, 3273 s
    PASS  mutants      2 of 2 items passed, 3305 s
            note: survivor 94 (control): rtl/fine_group.sv:50: the value after 'active <= 1'b0;' stuck at 1, in the logic of u_search.group[2].u_group.active
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS colobus_me: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check passed with nothing open, and the report marks the run as a
release. At a release only the design's own bench counts for coverage and
mutants: lines 100%, branches 99.8%, mutants 30 of 30 (bar 85%) and control
mutants 19 of 20 (95%, bar 70%), the survivor being the activity register of
fine group 2 that only the gating bench catches. The bench note on 41 s is a
note and no miss. The run took 55 minutes at eight jobs.

The same command on release 1.0's build folder, from a checkout of commit
b51fd86 in which the lock check had nothing to compare, also gave SIGNOFF PASS
(28 checks, the lock not applicable), with the same surviving control mutant.

Own checks
----------

Each ran inside the same ``make signoff`` and passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan, placed and final
     - Passes. Die, core, 415 pins (0 missing, 0 moved) and 18 M7 bands at the
       released figures, 14 macros, 16 chains of 1,762 to 1,763 flops
   * - Abstract against the released figures
     - Passes, size and 415 pins, and its negative case (one pin moved by an
       M4 track) fails on that pin as it must
   * - SLVT share
     - 7.9% of 111,701 cells (limit 32%)
   * - Stall paths at SS
     - Pass, report identical to ``runs/stall_paths.rpt`` (least slack
       +71.1 ps, no exception), and the negative case with a false path fails
       as it must
   * - Four-state simulation
     - Passes in ``test=config``, ``test=reset_packet`` and ``test=reset_idle``
   * - Scan shift
     - 16 chains, 0 misses
   * - Equivalence of the final netlist with the RTL
     - EQUIVALENT

Continuous integration (``.ci/run``) passed 13 of 13 steps on commit eff670e
in a clean clone with an empty home folder, at four threads in 1,605 s, the
proof of ``make formal`` among them.

Hand-off views
--------------

Every view was read back by its open tool before the manifest was written
(``build/handoff/MANIFEST.txt``). A second build of eff670e in another fresh
clone (``make gds handoff NUM_THREADS=4``) wrote the same manifest:

::

    file                          bytes  sha256
    colobus_me.gds            152450666  4c72302f8a1a0ba8463c231e68f34f9578b26c22dd7fce6710e84966a564367f
    colobus_me.lef              3702473  9cbdf56cf51026cff756c2d28aee7a4ff756c6a610ed85f1c7947e8f7f1f29a6
    colobus_me.v               15409349  2be414bb9ed17714c6b9977d83ddace6021a0f34ce03b8c3e9107f951d783cc8
    colobus_me.spef           143483961  86b3ff727c698dc38759b65a61640cc668647b865d4b41870e77031c27ef7751
    colobus_me_func.sdc          220093  09ba8573518d0bf6029c4646835a85e62089fb71db646a074ad2fe9d9fac0068
    colobus_me_shift.sdc         220508  18d084e2e6ae4648eb6ef321de6b2b0f9ca00845d343a7db7731cb075b2ca13e
    colobus_me_SS.lib           1063783  0f40dff0078a857ba317deb47899b9fdf8274f36c37043052b8a8eacf70b91ef
    colobus_me_TT.lib           1081687  748a5c264f3237c00b09a87d6077ef7579e810d005848378557da0574e0986ea
    colobus_me_FF.lib           1088040  4d1a927cbb550d64612335ee6e078504e44c8bd30e484cdaca843018d9f8aa09

Changes since release 1.0
-------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Record
   * - ``test=backpressure`` meets a full result queue with rows 0 and 1 in
       the broadcast stages, and the gating bench holds the 13 gates of the
       search unit without an edge in a stall. A copy whose broadcast gate
       ignores the stall fails both.
     - ``runs/stall_broadcast.rst``
   * - Two gating-bench runs raise a full-queue stall with two reads in flight
       on the coarse and on the fine read path, and fail at a count of zero.
       ``make formal`` proves that underrun cannot meet two fine reads.
     - ``runs/stall_reads.rst``
   * - The outline, pins and M7 bands are released figures that the floorplan
       reads and the floorplan and abstract checks hold.
     - ``runs/released_outline.rst``
   * - The GDS has zero header dates, so a rebuild gives the same bytes.
     - ``runs/gds_reproducible.rst``
   * - The standard-cell power of the workload by unit and group, and the
       registers and running share of each clock gate.
     - ``runs/power_by_unit.rst``

Open at release
---------------

- The chip top level has not yet read the views.
- Paths through the SRAMs, the power and the drop rest on the typical-only
  SRAM timing views and the fixed SRAM power, so they are estimates.
- The route stage's first global route leaves 12 gcell edges one track over
  the derated capacity at the pin edges of the middle quarter SRAM, with free
  tracks and a clean detailed route.
- The control mutant of fine group 2's activity register is caught only by the
  gating bench, which the sign-off command does not count at a release, so the
  control mutants stand at 19 of 20 there (bar 14 of 20).
- The design's own bench reaches the broadcast stages in a stall at one refill
  latency, and two reads in flight on the coarse and fine paths only in the
  gating bench. Underrun with two coarse reads in flight rests on the refill
  order and the stall monitor's check. A proof through the whole engine was
  tried and stopped undecided, so there is no proof
  (``runs/stall_reads.rst``).
