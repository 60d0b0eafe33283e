Release 1.0
===========

Release 1.0 was built by ``make signoff NUM_THREADS=8 SIGNOFF_JOBS=8`` in a fresh
clone of commit d99b2ec with an empty build folder. The target ran synthesis,
the flow to GDS, the hand-off views with their read-back and manifest, the
pictures, the project's own checks and the whole sign-off, and exited with
status 0. The commits after d99b2ec change only documents, records and the
floorplan picture, which was copied from this run.

Sign-off
--------

::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_cycles_per_block=1511 bench_steady_interval=1157 bench_fine_lanes=4 synth_cells=95812 die_area_um2=59637 core_area_um2=57537 cell_area_um2=18696 wire_length_um=8.5057e+05 power_mw=171.25 period_ns=0.673 setup_slack_ns=0.025921 hold_slack_ns=0.005956 ...
    SIGNOFF PASS colobus_me: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The goals include the die area, 59,637 um2 against at most 59,700 um2. Every
figure lay within the record's tolerance of ``runs/signoff.csv``, which was
written by a recorded run (``--only slack,power,placement,routing --record``)
on the same layout before the release run.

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

Own checks
----------

Each ran inside the same ``make signoff`` and passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan, placed and final
     - Passes, 14 macros, 415 ports on their edges and layers, 18 reserve
       bands holding 33.3% of the M7 tracks, 16 chains of 1,762 to 1,763
       flops
   * - SLVT share
     - 7.9% of 111,701 cells (limit 32%)
   * - Stall paths at SS
     - Pass, least slack +71.1 ps, no exception, and the negative case with a
       false path fails as it must
   * - Four-state simulation
     - Passes in ``test=config``, ``test=reset_packet`` and ``test=reset_idle``
   * - Scan shift
     - 16 chains, 0 misses
   * - Equivalence of the final netlist with the RTL
     - EQUIVALENT

Continuous integration (``.ci/run``) passed 12 of 12 steps on commit d99b2ec in
a clean clone with an empty home folder, at four threads in 1,665 s.

Hand-off views
--------------

Every view was read back by its open tool before the manifest was written
(``build/handoff/MANIFEST.txt``):

::

    file                          bytes  sha256
    colobus_me.gds            152450666  545c961bca74dcca69e93ce81c23b789c0521622abc9a1357851d7b99ed9795b
    colobus_me.lef              3702473  9cbdf56cf51026cff756c2d28aee7a4ff756c6a610ed85f1c7947e8f7f1f29a6
    colobus_me.v               15409349  2be414bb9ed17714c6b9977d83ddace6021a0f34ce03b8c3e9107f951d783cc8
    colobus_me.spef           143483961  86b3ff727c698dc38759b65a61640cc668647b865d4b41870e77031c27ef7751
    colobus_me_func.sdc          220093  09ba8573518d0bf6029c4646835a85e62089fb71db646a074ad2fe9d9fac0068
    colobus_me_shift.sdc         220508  18d084e2e6ae4648eb6ef321de6b2b0f9ca00845d343a7db7731cb075b2ca13e
    colobus_me_SS.lib           1063783  0f40dff0078a857ba317deb47899b9fdf8274f36c37043052b8a8eacf70b91ef
    colobus_me_TT.lib           1081687  748a5c264f3237c00b09a87d6077ef7579e810d005848378557da0574e0986ea
    colobus_me_FF.lib           1088040  4d1a927cbb550d64612335ee6e078504e44c8bd30e484cdaca843018d9f8aa09

The boundary table of the Liberty views and the stall-path report of this run
are identical to those committed in the integration notes and in
``runs/stall_paths.rpt``.

Open at release
---------------

- The chip top level has not yet read the views.
- Paths through the SRAMs, the power and the drop rest on the typical-only
  SRAM timing views and the fixed SRAM power, so they are estimates.
- The route stage's first global route leaves 12 gcell edges one track over
  the derated capacity at the pin edges of the middle quarter SRAM, with free
  tracks and a clean detailed route.
- The control mutant of fine group 2's activity register is caught only by the
  gating bench, which the sign-off command does not count at a release. The
  ``--release`` bars of the sign-off command were not run.
