Release 2.0
===========

Release 2.0 was built by ``make signoff NUM_THREADS=6 SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--release`` in a fresh clone of commit 36f9246, beside the locked
files, with an empty build folder. The target built the layout from synthesis
with its spare cells, the hand-off views with the spare list and their
read-back, the pictures, ran the project's own checks and then the whole
sign-off with the release bars in the same run. It ended after 1 hour 17
minutes with every part passed.

The clone was brought to commit 7c55df1 before the target reached its sign-off
step. That commit adds only the figures of ``runs/signoff.csv``, written by
``signoff run signoff/colobus_me.toml --only
bench,size,placement,routing,slack,power,exceptions,constrained,equiv,goals,record
--record -j 6`` on a build of commit 36f9246 at 6 threads in another clone
(``/work/trial20``), whose final DEF and GDS have the same SHA-256 digests as
the release run's (``715449b4...`` and ``49e003f5...``). The layout, its views
and every own check come from commit 36f9246, whose files the later commit
leaves as they are, and the sign-off step compared the record of commit
7c55df1. Commits after 7c55df1 change only documents, records, the committed
stall-path report and the pictures copied from this run.

Release 2.0 is revision 2.0, the base layout with spare cells (Colobus-ME
specification, section Base layout with spare cells; run records Spare cells
and hold margin, Spare-cell check, Metal-only trial, Tests of the surviving
mutants).

Sign-off
--------

The sign-off step, with the release bars (report excerpts)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  placement    4 of 4 items passed, 82 s
    PASS  structure    7 of 7 items passed, 110 s
    PASS  grid         7 of 7 items passed, 140 s
    PASS  coverage     3 of 3 items passed, 151 s
    PASS  bench        15 of 15 items passed, 227 s
    PASS  equiv        6 of 6 items passed, 572 s
    PASS  slack        36 of 36 items passed, 745 s
    PASS  lvs          7 of 7 items passed, 750 s
    PASS  power        3 of 3 items passed, 2126 s
    PASS  rtl          7 of 7 items passed, 2252 s
            note: not a full proof: 46 of 87032 compare points rest on 20000 random cycles (u_search.group[0].u_group.u_select.rate4[10], ...)
    PASS  clocks       10 of 10 items passed, 2394 s
    PASS  constrained  19 of 19 items passed, 2394 s
    PASS  gatesim      24 of 24 items passed, 2441 s
    PASS  ir           2 of 2 items passed, 2547 s
    PASS  routing      5 of 5 items passed, 2631 s
    PASS  drc          3 of 3 items passed, 3215 s
            note: the deck ran on 125 of the die's 621 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 3262 s
            note: survivor 17 (all): rtl/search_unit.sv:278: u_search.group[0].u_group.u_select.penalty[12] inverted ...
            note: survivor 94 (control): rtl/fine_group.sv:50: the value after 'active <= 1'b0;' stuck at 1 ...
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    figures: ... synth_cells=96057 ... cell_area_um2=19287 wire_length_um=8.5848e+05 power_mw=111.95 period_ns=0.673 setup_slack_ns=0.01896 hold_slack_ns=0.01025 ... standard_cell_power_mw=41.699 ...
    SIGNOFF PASS colobus_me: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``report.json`` gives ``release: true`` and nothing not run. Its other figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 1.3
   * - Setup at SS, hold at FF
     - +19.0 ps (``x_cross[9]`` of the coarse magnitude), +10.3 ps (a scan
       input of fine group 0)
     - +30.0 ps, +2.1 ps
   * - Port skew, clock skew, clock slew
     - 28.3 ps, 46.0 ps, 28.6 ps
     - 21.4 ps, -, -
   * - Mean clock arrival at the port registers (SS, TT, FF)
     - 256.9, 201.4, 171.9 ps
     - 254.2, 199.5, 170.8 ps
   * - Power, standard cells, clock network
     - 111.95 mW, 41.70 mW, 9.79 mW
     - 111.11 mW, 40.83 mW, -
   * - IR drop
     - 1.26% (7.96 mV)
     - 1.00%
   * - Placed cells, cell area, utilization
     - 118,814, 19,287 um2, 65.3%
     - 112,822, 18,785 um2, 64.4%
   * - Wire length, vias, router and DRC violations
     - 858,478 um, 1,178,131, 0, 0
     - 856,497 um, -, 0, 0
   * - Mutants, control mutants by the design's own bench, coverage
     - 96.7% (29 of 30), 95.0%, 100% of lines and 99.8% of branches
     - 93.3% (28 of 30), 95.0%, 100% and 99.8%
   * - The bench's twelve runs (``rtl_simulation_s``)
     - 36.0 s
     - about 38 s

The mutant figure rises to 29 of 30 because the backpressure case now catches
the skid head mutant. The penalty hold-path mutant still survives the sign-off
command's runs, and the project's proof shows that it changes no output of the
fine group with ``scan_en`` low (run record Tests of the surviving mutants).

Own checks
----------

Every own check of ``make signoff`` passed (``make -k own-checks`` in the same
run):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-floorplan``, ``check-final-floorplan``
     - Outline, 415 pins and 18 M7 bands as released, released core
       262.764 x 218.970 um
   * - ``check-abstract``, ``check-abstract-negative``
     - 415 pins against 415 of release 1.0, 0 moved, outline as released;
       the copy with one pin moved one M4 track fails
   * - ``check-vt``
     - SLVT share 7.3% of 118,814 cells
   * - ``stall-paths``, ``stall-paths-negative``
     - Every stall path single-cycle with no exception, least slack +65.0 ps
       (``stall_pass`` into the tracker's ``written_count``), gate enables
       from +91.6 ps; the copy with a false path fails. The report is now
       ``runs/stall_paths.rpt``, which held release 1.2's until this release.
   * - ``memory-clocks-negative``
     - The copy with broken memory gates fails
   * - ``check-spares``, ``check-spares-negative``
     - 68 of 68 clusters, 1,700 of 1,700 spares on their listed cells, 0 of
       2,992 data inputs off their tie net, 0 loads on spare outputs and tie
       nets, 0 clock-gate faults (6 to 7 tree cells above each spare gate),
       0 test enables off ``scan_en``, 136 of 136 spare flops in one chain
       each, farthest register 22.13 um from a cluster centre
       (``u_rf_buffer.spare_data[100]`` to ``spare_13_13``); the copies with
       a cluster removed (32 registers over 25 um, up to 52.19 um), an input
       floating and a spare resized each fail
   * - ``scan-shift``
     - 16 chains of 1,771 and 1,772 flops, 28,345 in all, the 136 spare flops
       counted, no miss
   * - ``equiv``
     - EQUIVALENT, the final netlist against the RTL with ``scan_en`` at 0
   * - ``four-state``, ``four-state-netlist``, ``four-state-netlist-negative``
     - The RTL and the final netlist from unknown registers pass
       ``test=config``, ``test=reset_packet +seed=3`` and ``test=reset_idle``;
       the netlist with an unknown valid register and the one without its
       ``endmodule`` fail

Hand-off views
--------------

``make handoff`` wrote the views with their read-back and manifest, and
``make spare-list`` the list of 1,700 spares:

::

    file                          bytes  sha256
    colobus_me.gds            155616520  49e003f5e97dc02956c170ff35edbd55bf6b66f51f190f7f269f09bf80ef97cd
    colobus_me.lef              3623235  13c49cf7a445d78b67ded6230c686ca75d6b73744e5a93cda6dc5f3cf3b951d2
    colobus_me.v               16029518  0d43415ee054f1274274f3ca4a10b256ac7db22bb53a4e84696338af41a4ca16
    colobus_me.spef           146416556  33c12484a05b0030a42c9c88fe5fca2f9b5b9521c56c9a07806f98aade13953e
    colobus_me_spares.txt        154363  a79f69cc3060e6ffec67b7060c54709b7927285e9ca09602befcdd2d5d752a14
    colobus_me_func.sdc          219265  31be320b2bce9ac7c65adaa71b7477ffb36430a4077a1f8042d81867541bd032
    colobus_me_shift.sdc         219680  69b79837f6cd14a42b35f2de2ded463f6fec2260f5b98f2d91e5128ea0dfefe9
    colobus_me_SS.lib           1023656  9557be8a18bfa37db748c8b0ae9a0ebe2a892a4ecb566d8883b58cc53dc2dae5
    colobus_me_TT.lib           1057644  ceebfcea27b1de5cd4f0aa27095c5e4a40807fe885b0bf4603063207c38339dc
    colobus_me_FF.lib           1065678  bc2e569b83cc09b994f9a72e0893d4da99ab6c789662694bb83f6b39fe19218c

The constraint files are those of release 1.3. The hand-off SDCs differ from
release 1.3's only in the register whose clock pin the port budgets count from
(``u_stream.u_queue.write_pointer[0]``, 0.843 ps from the mean arrival at
worst), which follows the new tree. The first build's read-back of the
functional timing views stopped on the 136 spare flops, which OpenSTA leaves
unclocked behind gates whose enable is held at 1; the read-back now lets those
pass as it did the gated registers of mode shift (commit 9fb0cd2).

Continuous integration
----------------------

``.ci/run`` passed 22 of 22 steps on commit 36f9246 in a clean clone, under
``env -i`` with an empty ``HOME`` and 4 threads, in 1,950 s (32.5 min), while
the release run used the machine. It runs ``make check``: model, cases,
formal, gate-negative, mutant-skid, the function checks of the sign-off
command (lock, design, bench, coverage, mutants), bench-negative, the lockstep
and its two negatives, the flow with its spares through the last fixes, the
flow report, the early sign-off, floorplan, threshold, stall paths and their
negative, the spare check and its negative, four-state, scan shift and
equivalence.

Not run or not checked
----------------------

- The metal-only trial (``make metal-trial``) is not part of ``make signoff``.
  It was run afterwards on this run's build folder, and passed the frozen
  check with base layers kept, its moved-fill negative failing (run record
  Metal-only trial).
- ``make power-units`` was not run on this layout.
