Release 3.0
===========

Release 3.0 was built by ``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release``
in a fresh clone of commit 99e26f2, beside the locked files, with an empty
build folder. The target synthesized revision 2.1's RTL, built the layout with
its one hold repair on the extracted route, the recovery stage and the ECO
stage, wrote the hand-off views with the spare list and read them back, drew
the pictures, ran the project's own checks, then the whole sign-off with the
release bars in the same run, and then the hold breakdown and the power by
unit on its reports. It started at 08:12 and ended after 47 minutes 41 s with
every part passed. The layout ran at 6 threads, which the Makefile pins.

The record that the sign-off step compared, ``runs/signoff.csv`` of commit
4aafe74, was written on layout H, whose flow differs from the release
commit's only in the spare-cell count (run record Hold recovery of revision
3.0). Every main figure of the release run lay within the command's 2% of it
(``record`` 21 of 21). The record was then written again from the release
layout by ``signoff run signoff/colobus_me.toml -j 8 --only
bench,size,placement,routing,power,slack,constrained,exceptions,goals
--record`` in the release clone, on the release run's build, and committed
after the release commit (19 figures written in 16 minutes). In that run the
goals group ended in error on ``port_skew_ns``, which only the clocks check
measures and which the run left out; the goal passed in the release run. Commits after 99e26f2 change only documents,
records, a tool note, the committed stall-path report and the pictures copied
from this run.

Release 3.0 is revision 2.1's function on a new base layout with every mask
new (Colobus-ME specification, section Full-layer respin with the hold padding
taken back; run records Hold recovery of revision 3.0, Hold cells and setup
slack of the final layout).

Sign-off
--------

The sign-off step, with the release bars (report excerpts)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 46 s
    PASS  placement    4 of 4 items passed, 62 s
    PASS  design       14 of 14 items passed, 74 s
    PASS  structure    7 of 7 items passed, 78 s
    PASS  bench        15 of 15 items passed, 88 s
    PASS  grid         7 of 7 items passed, 95 s
    PASS  coverage     3 of 3 items passed, 109 s
    PASS  crossings    2 of 2 items passed, 212 s
    PASS  equiv        6 of 6 items passed, 275 s
    PASS  parasitics   3 of 3 items passed, 398 s
    PASS  electrical   13 of 13 items passed, 399 s
    PASS  slack        36 of 36 items passed, 418 s
    PASS  macros       15 of 15 items passed, 419 s
    PASS  corners      11 of 11 items passed, 424 s
    PASS  lvs          7 of 7 items passed, 502 s
    PASS  rtl          7 of 7 items passed, 1032 s
    PASS  exceptions   3 of 3 items passed, 1225 s
    PASS  constrained  19 of 19 items passed, 1226 s
    PASS  clocks       10 of 10 items passed, 1226 s
    PASS  sdc          20 of 20 items passed, 1226 s
    PASS  gatesim      24 of 24 items passed, 1337 s
    PASS  power        3 of 3 items passed, 1337 s
    PASS  routing      5 of 5 items passed, 1425 s
    PASS  ir           2 of 2 items passed, 1610 s
    PASS  drc          3 of 3 items passed, 1840 s
            note: the deck ran on 125 of the die's 621 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1919 s
            note: survivor 17 (all): rtl/search_unit.sv:278: u_search.group[0].u_group.u_select.penalty[12] inverted ...
            note: survivor 94 (control): rtl/fine_group.sv:50: the value after 'active <= 1'b0;' stuck at 1 ...
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS colobus_me: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``report.json`` gives ``release: true`` and nothing not run. The goals:

.. code-block:: text

    pass bench_cycles_per_block | 1511 (at most 1528)
    pass steady_interval_margin | -63 (at most 0)
    pass die_area_um2 | 59637 (at most 59700)
    pass standard_cell_power_mw | 41.418 (at most 41.7)
    pass standard_cell_power_bound_mw | 41.418 (at most 45)
    pass power_mw | 111.69 (at most 111.96)
    pass power_bound_mw | 111.69 (at most 125)
    pass hold_slack_ns | 0.009672 (at least 0.006)
    pass setup_slack_ns | 0.048611 (at least 0.03)
    pass cell_area_um2 | 18976 (at most 19287)
    pass port_skew_ns | 0.020784 (at most 0.0283)

Its figures beside release 2.1's release run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0
     - Release 2.1
   * - Setup at SS, hold at FF
     - +48.6 ps, +9.7 ps
     - +19.0 ps, +10.3 ps
   * - Worst setup path
     - ``weight_y2[3]`` to ``rate3[15]`` in the coarse select, logic alone
     - a coarse pair register into ``x_cross[9]``
   * - Worst hold end
     - ``u_refill.u_window_ref1_bank2.u_macro/wd_in[108]``
     - a scan input of fine group 0
   * - Delay cells (HB1 to HB4)
     - 8,375 (160,533 ps at FF)
     - 14,096 (249,644 ps)
   * - Port skew, clock skew, clock slew
     - 20.8 ps, 44.0 ps, 28.0 ps
     - 28.3 ps, 46.0 ps, 28.6 ps
   * - Mean arrival at the port registers, SS, TT, FF
     - 246.6, 190.5, 160.6 ps
     - 256.9, 201.4, 171.9 ps
   * - Power, standard cells, clock
     - 111.69 mW, 41.42 mW, 9.42 mW
     - 111.95 mW, 41.70 mW, 9.79 mW
   * - Synthesized cells, placed cells, cell area
     - 96,344, 114,135, 18,976 um2
     - 96,344, 118,814, 19,287 um2
   * - Signal wire, vias
     - 869,145 um, 1,173,731
     - 858,516 um
   * - IR drop (VDD, VSS), DRC, router violations
     - 1.17% and 1.14%, 0, 0
     - 1.26%, 0, 0
   * - Timed endpoints
     - 117,888
     - 117,888
   * - Spare cells
     - 68 clusters, 1,700 cells, all free, farthest register 22.61 um
     - 68 clusters, 1,698 free and 2 used, 22.13 um
   * - Mutants, coverage
     - 29 of 30, 19 of 20, 100% and 99.8%
     - the same survivors, 100% and 99.8%

Bench
-----

The bench ran its twelve runs once each, on revision 2.1's cases, which are
unchanged, in 18.98 s in all (``rtl_simulation_s`` 18.97), against the 40 s that
the sign-off command allows and 35.6 s in release 2.1's release run:

.. list-table::
   :header-rows: 1

   * - Run
     - Wall time (s)
   * - ``test=workload``
     - 1.75
   * - ``test=steady``
     - 0.47
   * - ``test=stalls,seed=1``
     - 1.86
   * - ``test=stalls,seed=2``
     - 1.35
   * - ``test=edges``
     - 1.65
   * - ``test=ties``
     - 1.84
   * - ``test=config``
     - 1.65
   * - ``test=reset_refill``
     - 1.50
   * - ``test=reset_packet,seed=3``
     - 1.79
   * - ``test=reset_twice,seed=4``
     - 1.74
   * - ``test=backpressure``
     - 0.57
   * - ``test=reset_idle``
     - 2.82

The times are the simulator's own wall time of each run
(``build/signoff/colobus_me/bench/run.*.log``). ``rtl/``, ``tb/``, ``model/``
and the cases are those of commit 02772a6.

Own checks
----------

Every own check of ``make signoff`` passed in the release run:

- floorplan and final floorplan: 415 ports on their edges and layers, 18 M7
  bands, 16 chains of 1,771 to 1,772 flops, every macro in its place;
- abstract against the released outline and the 415 pins, 0 moved, and a
  moved pin failing it;
- SLVT share 7.4% of 114,135 cells (LVT 14.2%, RVT 78.3%);
- stall paths with no exception, worst +51.4 ps at SS (``stall_pass`` into a
  store's read bank address), and a false path failing them
  (``runs/stall_paths.rpt``);
- the memory clocks' negative: a copy with broken gates failing with its
  three expected lines;
- spare cells: 68 clusters and 1,700 cells as listed and as planned, every
  data input tied, every gate output unloaded, farthest register 22.61 um;
  a floating input, a resized spare, a cluster removed and a cluster left out
  of the list each failing;
- scan shift through the 16 chains, 28,345 flops, 0 misses;
- equivalence of the final netlist with the RTL: ``EQUIVALENT``;
- four-state runs of the RTL and of the final netlist, and two broken
  netlists failing.

After the sign-off command, ``make hold-breakdown`` (8,375 delay cells) and
its six broken reports, and ``make power-units`` and its four broken inputs,
passed. ``scripts/check_flow.sh build/flow`` on the release build gave 0
router violations after each routing stage, the flow's final slack of +45.3 ps
(setup) and +12.3 ps (hold), and 8,375 delay cells, at most 10,237.

Boundary
--------

``make boundary-compare`` against release 2.1's commit 02772a6 built again in
another clone (``make gds handoff``, then ``signoff run --only slack,clocks``,
setup +18.96 ps and hold +10.25 ps, views with the digests of release 2.1's
manifest) kept every port at least +13.3 ps of hold at FF in both modes, put
the functional mean arrival inside every partner clock window at every
corner, and gave the largest view change at the ``rf_*`` clock to output at
SS (30.0 to 44.0 ps shorter). The integration notes give the tables (section
Changes in release 3.0).

Release 2.1's commit 02772a6 in its own clone passed ``signoff run
signoff/colobus_me.toml --only lock`` beside the locked files: ``PASS lock 3
of 3 items passed``.

Hand-off
--------

``build/handoff/MANIFEST.txt`` of the release run:

.. code-block:: text

   colobus_me.gds            155282716  0eba4bef4da75fe5e7f5a37aedd28744cb7780b4a570fdc0e77ffbbcbf8d5246
   colobus_me.lef              4098723  325d886729840702e01313bff744ca4f047281ac5e541c93baeafeeaa8ceb2ea
   colobus_me.v               15643291  c44987c0bd9a2c4677ae61b1d2f4c62c53c18d8f2c89cbe39b8d8c9836602bee
   colobus_me.spef           146077097  5d81e78db4a45c898a72a21cda5589766dd865f91705c85049727be6570d57a7
   colobus_me_spares.txt        154313  914b0e40073c033fae738ab67308258c4c586f52a0c5cba70107fccb20ecccab
   colobus_me_func.sdc          219265  6ec167f96c548ffd520c6be9bd660cb30a0d875791b358d9e24f8d46d7afb2e3
   colobus_me_shift.sdc         219680  3a64bd115a63b414ca46959e72faf5b460b4766d7d1e62e92c757bdc47d7b68d
   colobus_me_SS.lib           1078344  a0dcf8a641a34838e0c27eb521fa6d5d12ff584c5b3a8dd3e9541b4d51c380fe
   colobus_me_TT.lib           1101098  9c0ddc6f97e0b2e1621d54175f8431783f9d25b42f35bea5250ba89560b5ee92
   colobus_me_FF.lib           1100734  f3a2ca7678481a8fd44588b4a3cbb6f81c06067cfceeb889af755d85d6e2a361

Every view differs from release 2.1's. The SDC views equal release 2.1's
line for line but for the reference register of the port budgets (integration
notes, section Changes in release 3.0). The spare list holds 1,700 spares,
every one free.

Second run on the record's commit
---------------------------------

The same command in a fresh clone of commit c209f82, which holds the record of
this layout and the documents, with an empty build folder, ended after 42
minutes 37 s with ``SIGNOFF PASS`` with the release bars (29 passed, the same
five not applicable), ``record`` 21 of 21 against the new record and the goals
11 of 11, and every own check, the hold breakdown and the power by unit
passed. Its ``MANIFEST.txt`` equals the release run's in every digest, and
every figure of its ``report.json`` equals the release run's but the bench's
time (17.24 s for the twelve runs).

Continuous integration
----------------------

``.ci/run`` in a clean clone under ``env -i`` with an empty ``HOME`` at 6
threads passed 21 of 21 steps in 610 s on commit a2231ac (whose files differ
from 99e26f2 only in a tool note), beside the release run's sign-off step,
and 21 of 21 in 553 s on commit c209f82, beside the second run.

Not run or open
---------------

The deck ran on 125 of the die's 621 windows. The chains were not reordered by
clock arrival. The recovery's estimate ignores the wire that replaces a cell,
and the ECO stage put one delay cell in front of the one end that it left
under the margin. The other open items are those of the README.
