Release 2.1
===========

Release 2.1 was built by ``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release``
in a fresh clone of commit 02772a6, beside the locked files, with an empty
build folder. The target rebuilt release 2.0's layout from the copy of
``rtl/`` with the reset-value change taken back, ran the metal stage of
revision 2.1 on it, synthesized revision 2.1's RTL for equivalence, wrote the
hand-off views with the spare list and the list of changed layers and read
them back, drew the pictures, ran the project's own checks and then the whole
sign-off with the release bars in the same run. It ended after 1 hour 31
minutes with every part passed. The layout ran at 6 threads, which the
Makefile pins.

The record that the sign-off step compared, ``runs/signoff.csv`` of commit
decf32b, was written by ``signoff run signoff/colobus_me.toml -j 8 --record``
and ``signoff run signoff/colobus_me.toml --only size --record`` on a build of
commit 300238e in another clone, whose base and metal-stage files have the
same digests as the release run's. Commits after 02772a6 change only
documents, records, the committed stall-path report and the pictures copied
from this run.

Release 2.1 is revision 2.1, the reset value of ``lambda`` changed by metal
alone (Colobus-ME specification, section Metal-only change of the rate
weight's reset value; run records Metal-only change of revision 2.1, Checks of
the metal-only layout, Lockstep with release 2.0).

Layout
------

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
     - Same as
   * - ``build/flow/7_eco.def``, base
     - ``715449b4...``
     - release 2.0's release run
   * - ``build/flow/7_eco.gds``, base
     - ``49e003f5...``
     - release 2.0's release run
   * - ``build/flow/8_metal.def``
     - ``70816740...``
     - the metal stage in the checkout's build (twice) and in the record's
       clone
   * - ``build/flow/8_metal.gds``
     - ``79ce9a07...``
     - the same three runs

Sign-off
--------

The sign-off step, with the release bars (report excerpts)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 141 s
    PASS  coverage     3 of 3 items passed, 510 s
    PASS  equiv        6 of 6 items passed, 639 s
    PASS  bench        15 of 15 items passed, 672 s
    PASS  frozen       13 of 13 items passed, 733 s
    PASS  slack        36 of 36 items passed, 748 s
    PASS  lvs          7 of 7 items passed, 1006 s
    PASS  rtl          7 of 7 items passed, 1844 s
    PASS  constrained  19 of 19 items passed, 2018 s
    PASS  gatesim      24 of 24 items passed, 2363 s
    PASS  power        3 of 3 items passed, 2380 s
    PASS  routing      5 of 5 items passed, 2436 s
    PASS  ir           2 of 2 items passed, 2721 s
    PASS  drc          3 of 3 items passed, 3142 s
            note: the deck ran on 125 of the die's 621 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 3186 s
            note: survivor 17 (all): rtl/search_unit.sv:278: u_search.group[0].u_group.u_select.penalty[12] inverted ...
            note: survivor 94 (control): rtl/fine_group.sv:50: the value after 'active <= 1'b0;' stuck at 1 ...
    PASS  goals        13 of 13 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS colobus_me: 30 passed; not applicable: antenna, rebuilt, levels, faults

``report.json`` gives ``release: true`` and nothing not run. Its figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 2.0
   * - Setup at SS, hold at FF
     - +19.0 ps, +10.3 ps
     - +19.0 ps, +10.3 ps
   * - Port skew, clock skew, clock slew
     - 28.3 ps, 46.0 ps, 28.6 ps
     - 28.3 ps, 46.0 ps, 28.6 ps
   * - Power, standard cells
     - 111.95 mW, 41.70 mW (goals 113.1 and 42.05)
     - 111.95 mW, 41.70 mW
   * - Frozen against release 2.0's final DEF
     - 13 of 13 items, 0 cells added, removed, resized or moved, 5 nets
       rerouted, V4 to M7 kept
     -
   * - Synthesized cells, placed cells, cell area
     - 96,344 (revision 2.1's RTL), 118,814, 19,287 um2
     - 96,057, 118,814, 19,287 um2
   * - Signal wire
     - 858,516 um
     - 858,478 um
   * - IR drop, DRC, router violations
     - 1.26%, 0, 0
     - 1.26%, 0, 0
   * - Bench, cycles a block and steady interval
     - 35.6 s, 1,511 and 1,157
     - 36.0 s, 1,511 and 1,157
   * - Mutants, coverage
     - 29 of 30, 20 of 20 (19 of 20 by the design's own bench), 100% and
       99.8%
     - the same

The synthesized count is that of ``files.synth``, revision 2.1's RTL
synthesized apart. The base is synthesized from release 2.0's RTL, with
96,057 cells as before, and its netlist is byte for byte release 2.0's.

Own checks
----------

Every own check of ``make signoff`` passed in the release run: the base's
digests and a moved cell failing them, the touched pins' timing at SS and FF
and its three broken reports, the GDS layer by layer (7 of 38 layers differ,
all on M1 to M4 and V1 to V3) with a moved fill cell and an M5 wire failing,
the spare cells (1,698 free, 2 used, farthest register 22.13 um) with five
broken copies failing, the spare list and its negative, scan shift through 16
chains of 1,771 and 1,772 flops, four-state runs of the RTL and of the metal
stage's netlist with two broken netlists failing, release 2.0's netlist failing
the config run, equivalence of the metal stage's netlist with revision 2.1's
RTL and of release 2.0's netlist with release 2.0's RTL, release 2.0's netlist
not proved against revision 2.1's RTL, floorplan, abstract against the
released outline and 415 pins with a moved pin failing, SLVT share 7.3%, the
stall paths with no exception (+65.0 ps) and their negative, and the memory
clocks' negative.

Hand-off
--------

``build/handoff/MANIFEST.txt`` of the release run:

.. code-block:: text

   colobus_me.gds            155622198  79ce9a07930c29b44afe45738259e9b3fce0784593792cf7790c98da920925a4
   colobus_me.lef              3623148  5f4386e23d6606afb1cb07ab7ab5542e932e9b08636f2af763f6ab6ee12f3699
   colobus_me.v               16029606  7c4fb509c12bf0d574a238dc5eb42cc6fc3ab9d62c131f2ccddb1abc6bf54508
   colobus_me.spef           146453868  7aba954888788bce329975ec071d5f65ce094c3080a6650a557a03fa253b48e1
   colobus_me_spares.txt        154494  5084beab8a14a514dd585d741a2e9e96bf50145548d50dc85433d035778e1c51
   colobus_me_masks.txt           3013  631ceb4b6961fa8dd363ee85ee2254ffbabc66c9bf7a8c16f54c0bd72d00d805
   colobus_me_func.sdc          219265  31be320b2bce9ac7c65adaa71b7477ffb36430a4077a1f8042d81867541bd032
   colobus_me_shift.sdc         219680  69b79837f6cd14a42b35f2de2ded463f6fec2260f5b98f2d91e5128ea0dfefe9
   colobus_me_SS.lib           1023627  46ebf9a8356b97703d29e3a4f31f4b79afc2685eaa9fe8d790c68cff3b353258
   colobus_me_TT.lib           1057630  c25661d00818f7933f4cf639c60f1aeb395765e0abc87c6a8ec2d372850dd8fc
   colobus_me_FF.lib           1065654  ba395e8695a840983acb89756cc20007bba704a58b8c7e62c5b6bc52d10ace0e

The constraint views are byte for byte release 2.0's. The GDS, abstract,
netlist, SPEF and Liberty views differ, and the boundary table of the Liberty
views equals release 2.0's but for one rounding (integration notes, Changes
in release 2.1).

Continuous integration
----------------------

``.ci/run`` in a clean clone of commit 0d15025 (whose files differ from
02772a6 only in documents), under ``env -i`` with an empty ``HOME``, passed 29
of 29 steps in 2,559 s, beside the release run. The longest steps were the
function checks (502 s, the bench within its 40 s), the failing proof of release
2.0's netlist against the RTL (413 s), the early sign-off (396 s) and the flow
with the base rebuild and the metal stage (383 s). That is over the 30 minutes
that CI aims at, on a machine shared with the release run.

Not run or open
---------------

No deck check covered the new wires (run record Metal-only change of revision
2.1). The proof of release 2.0's netlist against revision 2.1's RTL ends
inconclusive rather than with a trace. The other open items are those of the
README.
