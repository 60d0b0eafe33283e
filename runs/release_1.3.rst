Release 1.3
===========

Release 1.3 was built by ``make signoff NUM_THREADS=8 SIGNOFF_JOBS=8`` in a
fresh clone of commit 71b4cf7, beside the locked files, with an empty build
folder. The target built release 1.2's layout from its unchanged files with its
views and pictures, then the reference exclusion ECO on that layout with its
views and pictures, ran the project's own checks of both levels and the whole
sign-off of each level, and ended after 1 hour 56 minutes with every part
passed. The release bars of the ECO level were then run on the same build
folder. The commits after 71b4cf7 change only documents, records and the
pictures copied from this run.

Release 1.3 is revision 1.3, reference exclusion, made as a functional ECO on
the routed layout of release 1.2 (run records Reference exclusion ECO and
Reference exclusion: cases, bench and lockstep).

Release 1.2's layout, rebuilt
-----------------------------

``make check-start-digests`` found the rebuilt GDS and DEF equal to those of
release 1.2's release run::

    build/flow/7_eco.gds: OK
    build/flow/7_eco.def: OK

The manifest of release 1.2's hand-off views and the stall-path report
(``runs/stall_paths.rpt``) are byte-identical to that run's, and the level
passed again with its record compared::

    PASS  record       19 of 19 items passed, 0 s
    figures: ... power_mw=111.06 period_ns=0.673 setup_slack_ns=0.03864 hold_slack_ns=0.002112 ...
    SIGNOFF PASS colobus_me: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ECO level
-------------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        15 of 15 items passed, 415 s
    PASS  equiv        6 of 6 items passed, 612 s
    PASS  frozen       6 of 6 items passed, 697 s
    PASS  coverage     3 of 3 items passed, 713 s
            note: lines: 100.0% by the design's own bench alone, which is what binds at a release
            note: branches: 99.8% by the design's own bench alone, which is what binds at a release
    PASS  slack        36 of 36 items passed, 743 s
    PASS  rtl          7 of 7 items passed, 1658 s
    PASS  power        3 of 3 items passed, 1958 s
    PASS  gatesim      24 of 24 items passed, 2112 s
    PASS  ir           2 of 2 items passed, 2344 s
    PASS  drc          3 of 3 items passed, 2975 s
    PASS  mutants      2 of 2 items passed, 3045 s
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
            note: control: 95.0% by the design's own bench alone, which is what binds at a release
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    figures: ... synth_cells=96057 ... power_mw=111.11 ... setup_slack_ns=0.029957 hold_slack_ns=0.002133 ... standard_cell_power_mw=40.832 eco_power_mw=111.11 eco_standard_cell_power_mw=40.832
    SIGNOFF PASS colobus_me_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ECO's views (manifest below) and every figure equal those of the layout
recorded in the run record Reference exclusion ECO, which was built the same
way from commit f89e323.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.2
     - Release 1.3
   * - goals
     - standard cells 40.782 mW, ``power_mw`` 111.06 mW
     - standard cells 40.832 mW (at most 45.0 and 41.2), ``power_mw``
       111.11 mW (at most 125 and 112.2), 0 cells moved, 120 added (at most
       240), 350 nets rerouted (at most 614), 1,511 cycles a block, steady
       margin -63, die 59,637 um2
   * - frozen
     - 
     - ports, pins, pin order, outline, clock tree and placement kept from
       release 1.2's final layout, 83 cells resized (the SLVT swaps), 0
       removed
   * - slack
     - setup +38.6 ps, hold +2.1 ps
     - setup +30.0 ps (func, SS, winner cost to ``result_data[27]``), hold
       +2.1 ps (func and shift, FF, ``scan_in[13]`` to the head of its chain)
   * - clocks
     - port skew 21.4 ps, slew 25.6 ps
     - port-register skew 21.4 ps at SS (limit 33.65), clock slew 25.6 ps at
       TT (limit 60), mean arrival at the port registers 254.2, 199.5 and
       170.8 ps
   * - ir
     - VDD 0.9976%, VSS 0.9975%
     - VDD 0.9976%, VSS 0.9975% (limit 2.5%)
   * - placement, size
     - 112,702 placed, 95,470 synthesized
     - 112,822 placed, 96,057 synthesized from the patched copy
   * - bench, gatesim
     - 15 and 24 items
     - 15 of 15 and 24 of 24 items on the patched bench, ``test=config``
       with blocks (5, 1) and (6, 1) as ``ref`` 3

Own checks
----------

Every own check of both levels passed in the same target: for release 1.2 the
floorplan (placed and final), the abstract and its negative case, the SLVT
share (7.6%), the stall paths and their negative case, the memory clock check's
negative case, scan shift (16 chains, 0 misses), four-state and equivalence
(EQUIVALENT). For the ECO the start digests, the final floorplan and the
abstract (415 pins, 0 moved), the SLVT share (7.8%), the stall paths (least
+59.1 ps), scan shift (16 chains, 0 misses), equivalence of the final netlist
with the patched copy (EQUIVALENT), and the four-state runs on the final
netlist (``test=config`` 39 s, ``test=reset_packet`` 96 s, ``test=reset_idle``
351 s) with their negative case failing on both broken netlists.

Hand-off views of the ECO's layout
----------------------------------

::

    file                          bytes  sha256
    colobus_me.gds            153739006  d81c3ba543637313c3094302a6fd205c6800e6000a694724409ea6071129b7a1
    colobus_me.lef              3664344  2d46fe6724e40e0afb849834ecc556e4e818f51908b4feaa187263c5323e13f2
    colobus_me.v               15544415  a691278abc22b99da4e0093214c4915ef267c902d909f10caff8650f78cb47fa
    colobus_me.spef           144900138  63a7c582507a296580661b5d9cccb5de4b4274079ab4b3dc6ae63a38315702bc
    colobus_me_func.sdc          217609  b51389935959e236bf84fde6c23ddfc6f2427a4e53a3914741ad6523def3c462
    colobus_me_shift.sdc         218024  b32f4dd42101ce4a22a5787256e67466be368add8102004f038d6caeb6583629
    colobus_me_SS.lib           1051950  016728e780931d21d4530f3717999ff2e153fc114d283e3d0ab33cbed0af3b4d
    colobus_me_TT.lib           1072951  e3784ffbdeb7596dad71bebf9030f96d81075bc76e38e09a4e9d1495365e4f22
    colobus_me_FF.lib           1063939  c5157aebe2d5dab4a62722ae793f184e7c7ee4996b552e583d8805ceb9fa74e6

The two SDC files are those of release 1.2, byte for byte.

Release bars
------------

``signoff run signoff/colobus_me_eco.toml --release -j 8 --out
build/signoff-release-eco`` on the same build folder passed in 66 minutes::

    PASS  coverage     3 of 3 items passed, 556 s
    PASS  mutants      2 of 2 items passed, 3097 s
            note: survivor 3 (all): .../eco/source/rtl/read_skid.sv:58: u_search.group[0].u_group.u_skid.head[17] stuck at 0
            note: survivor 17 (all): .../eco/source/rtl/search_unit.sv:278: u_search.group[0].u_group.u_select.penalty[12] inverted in 'if (start_taken & (start_parity == 1'(p))) begin'
            note: survivor 94 (control): .../eco/source/rtl/fine_group.sv:50: the value after 'active <= 1'b0;' stuck at 1
    SIGNOFF PASS colobus_me_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The report says ``release: true`` with nothing open. The mutants are drawn on
the patched RTL: 28 of 30 caught (one more proved equivalent), and 19 of 20
control mutants by the design's own bench, against bars of 85% and 70%. The
survivors are those of release 1.2, none in the exclusion logic, and no better
test was written for them in this release. Coverage is 100% of lines and 521
of 522 branches, the one left being the saturation of the stall-length
monitor in ``search_unit.sv``, which is taken only when its assertion fails.

Continuous integration
----------------------

``.ci/run`` passed on commit 71b4cf7 in a clean clone with an empty home
folder and 4 threads, 24 of 24 steps in 1,650 s, while the release run used
the machine.
