Spare cells and hold margin
===========================

Revision 2.0 adds spare clusters to a new base layout and raises the hold
margin at the fast corner to +6 ps (Colobus-ME specification, section Base
layout with spare cells). Both cost power, and the power goals of the level
leave 3% over release 1.3, so the cost was estimated from release 1.3's
sign-off before any layout of revision 2.0 was built.

Estimate before layout
----------------------

The estimate was run at commit 4a57c09 on the sign-off folder of the ECO level
of release 1.3's release run (``make signoff`` in a fresh clone of commit
71b4cf7), whose figures are release 1.3's (40.832 mW of standard cells,
111.11 mW in all):

::

    S=<release run>/build/signoff/colobus_me_eco
    python3 scripts/hold_estimate.py \
        --func-timing $S/timing/func/FF/sta.tsv --shift-timing $S/timing/shift/FF/sta.tsv \
        --power $S/power/instances.tsv --activity $S/activity/activity.tcl \
        --report $S/report.json --def $S/layout/final.def \
        --cell-lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
        --macro-lef (fakeram_256x128, fakeram7_64x256, fakeram7_128x64) \
        --slow-lib (AO, OA, SIMPLE, INVBUF and SEQ, RVT at SS) \
        --fast-lib (INVBUF, RVT at FF)

It plans the clusters on release 1.3's placement by the rules of the
specification, takes each spare's area from the kit's cell LEF and its leakage
from the SS Liberty in the state of mode func, and the spare gate's clock-pin
energy and capacitance at the workload's clock. For the hold buffers it reads
every hold endpoint at FF in both modes, takes the FF delay of the kit's hold
cells, and the power of the 10,237 hold buffers of release 1.3 with the
activity of their inputs. It prints, in part:

::

    clusters: 57 (45 on a 9 x 5 grid of 29.2 x 26.6 um with 9 moved off a macro, 12 in 6 pin channels, 0 added for gaps)
    clusters: farthest register 22.1 um from a centre (u_refill.g_store[1].u_store.u_queue.g_entry[6].value[8]$_DFF_P_)
    spares: 1368 cells, 175.4 um2 (0.93% of the cell area, 1.21% of the placed cells, 0.30% of the core)
    spares: clock 1.4837 GHz, gate clock pin 0.2868 fJ a cycle and 2.0635 fF at 0.63 V: internal 0.426 uW, pin charge 1.215 uW, tree share 0.720 uW a cluster
    spares: leakage 34.0 nW a cluster, 0.1365 mW in all
    hold: FF delay at 10 ps and 1.0 fF: HB1xp67 16.2 ps, HB2xp67 24.2 ps, HB3xp67 33.2 ps, HB4xp67 43.2 ps
    hold: endpoints under 6.0, 10.1, 12.0, 16.0 ps: 6, 77, 356, 3026
    hold: 77 endpoints under 10.1 ps (53 scan inputs), 77 HB1xp67 added, 4.5 um2
    hold: existing 10237 hold buffers, 0.2859 mW, 27.93 nW each on average (0.820 nW leakage, 0.372 fJ a transition of the input)
    hold: added buffers 0.0022 mW at the mean, 0.0031 mW by the activity of their endpoints
    estimate: standard_cell_power_mw 40.832 + 0.140 = 40.971 mW, goal 42.05 mW, 1.079 mW to spare
    HOLD-ESTIMATE PASS

The hold count rests on one assumption. The flow's last report of release
1.2's layout read +6.2 ps of hold at FF where sign-off read +2.1 ps, and the
flow's repair works on its own reading, so an endpoint is taken to need more
delay when its sign-off slack is under 6 ps plus that gap of 4.1 ps. One
``HB1xp67`` covers the largest shortfall (8.0 ps), so each of the 77 endpoints
takes one. The larger buffer power of the two figures is used.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Added
     - Estimate for 2.0
     - Goal
   * - Standard cells
     - 40.832 mW
     - 0.140 mW
     - 40.971 mW
     - At most 42.05 mW
   * - ``power_mw``
     - 111.109 mW
     - 0.140 mW
     - 111.249 mW
     - At most 114.4 mW
   * - Hold at FF, both modes
     - +2.1 ps
     - 77 hold buffers
     - +6 ps
     - At least +6 ps
   * - Placed cells
     - 112,822
     - 1,368 spares and 77 buffers
     - About 114,270
     -

The spares' power is almost all at the gates' clock pins (0.094 mW) and in the
tree that drives them (0.041 mW), and their leakage is 2 uW, about half of the
0.3 mW first assumed for them. The hold buffers are the weak part of
the estimate. The count rises steeply above 10 ps (356 endpoints under 12 ps,
3,026 under 16 ps), and the tree stage repairs on placement estimates with
11 ps, so the new layout may add many more than 77. The whole population of
release 1.3's hold buffers draws 0.286 mW, so even twice their number leaves
the standard cells near 41.3 mW, under the goal.

Run against the sign-off folder of release 1.2's level in the same release
run, the estimate counts 4 and 68 endpoints under 6 and 10.1 ps, and the same
57 clusters.

Not estimated: the spread of a new layout from synthesis (placement, tree and
repair), which comes on top of release 1.3's figures; glitch power, as in
every power figure of the project; the switching of the clusters' own wires;
and how the structure and equivalence checks of sign-off treat the spare
cells, which only the release run shows. The clock-tree share of a new sink is
release 1.1's average per pin, and the gate's clock slew is taken at the tree's
limit of 55 ps.

The estimate's negative run, ``HOLD_ARGS=... scripts/hold_estimate_negative.sh
$S <cell LEF> build/hold_estimate_negative``, gives it five broken inputs from
``tests/cases/hold_estimate``, and each one failed as it must:

::

    PASS unparsed-slack fails as it must: hold-estimate: FAIL unparsed line 410713 of build/hold_estimate_negative/unparsed_slack.tsv: ...
    PASS worst-line fails as it must: hold-estimate: FAIL worst hold 0.100 ps of build/hold_estimate_negative/worst_line.tsv is not its least endpoint slack 2.133 ps
    PASS power-header fails as it must: hold-estimate: FAIL unparsed power report build/hold_estimate_negative/power_header.tsv: header instance	cell	internal	switching	leakage	total
    PASS missing-tie fails as it must: hold-estimate: FAIL no size for TIELOx1_ASAP7_75t_R in build/hold_estimate_negative/missing_tie.lef
    PASS missing-activity fails as it must: hold-estimate: FAIL cannot read build/hold_estimate_negative/missing_activity.tcl: No such file or directory
    HOLD-ESTIMATE-NEGATIVE PASS

The fold and the lock
---------------------

At commit 87e15ad, the fold itself, ``scripts/eco_source.sh`` of a worktree
at release 1.3's commit 6210496 wrote the patched copy, and ``diff -r`` found
``rtl/`` and ``model/`` equal to it and ``tests/cases`` equal but for the
copy's ``exclusion_lockstep`` folder, whose two files moved to
``tests/cases/lockstep/wrong_mark.*``. The same held at commit 7388a8a, where
``rtl/`` (36 files) and ``model/`` (3 files) equal the patched copy that
release 1.3's release run wrote into its build folder, by ``diff -rq``. Two
later commits change the cases on purpose: the backpressure case's winner
moves (run record Tests of the surviving mutants), and every case now begins
with the model's plain first line. ``tests/cases`` holds every case folder of that copy except
``exclusion_lockstep``, the maps of the ECO lockstep, and adds the cases of
the lockstep negative run and of the estimate.

``signoff run --only lock`` beside the locked files passed 3 of 3 items for
``colobus_me`` and 2 of 2 for ``colobus_me_eco``, both at release 1.3's commit
6210496 and at commit 7388a8a. ``signoff lock`` found none of the 10 locked
files missing or changed at 7388a8a. The lock check of the 2.0 release commit
is run in the release run.

Layouts of revision 2.0
-----------------------

Five layouts were built before the release run, each from synthesis with the
spare step, and four were judged by the sign-off command (``--only`` runs of
slack, power and the checks named, and one whole run of layout 2). Slack is
sign-off's, at SS for setup and FF for hold, standard-cell power on the
workload at SS. Layouts 3 to 5 were built at 6 threads, the others at 8.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Setup
     - Hold
     - Standard cells
     - Found
   * - 1, a working tree ahead of c421068
     - Spares (66 clusters by a first rule), margins 11 and 8 ps, each
       corner's parasitics
     - +6.7 ps
     - +10.7 ps
     - 41.6 mW
     - The refill inputs padded with four delay cells each (+60 ps of hold),
       14,469 hold cells against 10,237
   * - 2, c086088
     - Hold repair keeps 20 ps of setup, the plan's cluster rules (68)
     - +17.3 ps
     - +10.9 ps
     - 41.58 mW
     - Spare supply pins off the grid, 80 spare flops undecided by equiv, 82
       scan inputs unconstrained, two scan ports without arcs in the views
   * - 3, 3253d54
     - Spares on the supplies, chain ends off spare flops
     -
     -
     -
     - 2,196 clock buffers against 1,590 (sign-off not run)
   * - 4, 88fc9ce
     - Spare gates' enables tied high
     - +2.0 ps
     - +11.1 ps
     - 43.10 mW
     - Equiv and constrained pass, the standard cells over 42.05 mW: 0.96 mW
       in a clock tree of 2,242 buffers, 0.29 mW in the clocked spare flops
   * - 5, 36f9246
     - Tree leaves filled up to 40 sinks
     - +19.0 ps
     - +10.3 ps
     - 41.70 mW
     - 1,560 clock buffers at the tree stage; the release layout

The first layout showed what the higher margins cost when each stage pads on
its own estimate: sign-off found the refill data inputs at +60 ps of hold and
+6.7 ps of setup, the padding of earlier stages never taken back. From the
second layout on, hold repair keeps 20 ps of setup slack. The second layout
was the first judged whole; its findings are review row SP-6 and the supply
connection of the spare step. The tree builder's buffer count moved by 40%
between layouts 2 and 3, whose placements differ only in a few scan nets; the
leaves are now filled up to 40 sinks, which gave 1,560 buffers on layout 5.

Measured in the release run
---------------------------

Layout 5 is the release layout: the release run at commit 36f9246 built it
again with the same DEF and GDS digests (run record Release 2.0). Its figures
against the estimate:

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
     - Release run of 2.0
   * - Clusters, farthest register from a centre
     - 57, 22.1 um
     - 68, 22.13 um
   * - Spare cells, hold cells
     - 1,368, 10,237 + 77
     - 1,700, 14,096
   * - Hold at FF (``hold_slack_ns``)
     - at least +6 ps
     - +10.3 ps
   * - Setup at SS
     - not estimated
     - +19.0 ps (release 1.2: +38.6 ps)
   * - Standard cells
     - 40.971 mW
     - 41.70 mW (goal 42.05)
   * - ``power_mw``
     - 111.249 mW
     - 111.95 mW (goal 114.4)
   * - Scan chains
     - 13 of 1,770 and 3 of 1,771 flops
     - 1,771 and 1,772 flops, 28,345 in all

The standard cells by kind, from the sign-off power report of each release
run (per-instance power on the workload at SS, summed by cell and name):

.. list-table::
   :header-rows: 1

   * - Kind
     - Release 1.3 (mW)
     - Release 2.0 (mW)
   * - Flops
     - 21.398
     - 21.390
   * - Clock tree buffers
     - 9.019 (1,681)
     - 9.310 (1,574)
   * - Other logic
     - 6.085
     - 6.158
   * - Other buffers and inverters
     - 3.746
     - 3.781
   * - Hold cells
     - 0.286 (10,237)
     - 0.380 (14,096)
   * - Design clock gates
     - 0.298
     - 0.359
   * - Spare cells
     -
     - 0.320 (flops 0.195, clock gates 0.124)
   * - In all
     - 40.832
     - 41.699

The estimate held for the spares' leakage but not for the rest. It counted
77 more hold cells and 0.003 mW, and the flow added 3,859 for 0.094 mW,
because every hold margin rose by 6 ps and the tree stage pads on placement
estimates, as the estimate's own caveat said. The spares draw 0.320 mW against
0.140 estimated, because their flops load in every cycle since review finding
SP-6. The clock tree's share depends more on the builder than on the sinks:
the same design took from 1,560 to 2,242 buffers before its leaves were
limited to 40 sinks.
