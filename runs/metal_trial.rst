Metal-only change on the base layout
====================================

Revision 2.1 is planned as a change in metal alone on the base layout of
revision 2.0 (Colobus-ME specification, section Base layout with spare cells).
This trial makes the smallest such change on a scratch copy of the final
layout, checks it and is not released. ``make metal-trial`` copies
``build/flow/7_eco.def`` and its SPEF into ``build/metal_trial/``, runs
``flow/metal_trial.tcl`` there, and then runs the sign-off command's frozen
check from ``signoff/colobus_me_metal_trial.toml``, which compares the trial's
DEF with ``build/flow/7_eco.def``. Nothing in ``build/flow`` is written. The
stage writes ``metal_trial.def`` and ``metal_trial.v`` beside the copy.

The change
----------

An inverter pair of one cluster is spliced into one signal net, so that the
driver feeds ``inv0``, ``inv0`` feeds ``inv1`` and ``inv1`` feeds the net's
loads, and the function is unchanged. No cell is added, removed, moved or
resized, fill included. The script takes the cluster and the net from the
layout at hand by these rules:

.. list-table::
   :header-rows: 1

   * - Rule
     - Value
   * - Inverter pair
     - ``spare_<row>_<col>_inv0`` and ``inv1`` on an INV master, input on the
       cluster's tie net ``spare_<row>_<col>_low``, output unconnected
   * - Net
     - a signal net with one driver and 1 to 4 loads, all on standard cells,
       with no port, no ``CLK``, ``SE`` or ``SI`` pin, no clock gate, tie cell
       or spare, and not fed from a port through buffers and inverters alone,
       which leaves out the reset and ``scan_en`` trees
   * - Reach
     - every pin of the net within 10 um of the cluster centre, the mean of
       its cells' centres
   * - Slack
     - at least 100 ps of setup slack at the driver, at the slow corner in
       mode func on the start layout's parasitics, since the pair costs about
       30 ps there
   * - Choice
     - the net and cluster with the nearest farthest pin

On the final layout of commit fcd0f1a (``make gds NUM_THREADS=4``, 68 clusters,
``build/flow/7_eco.def`` with SHA-256 ``f9cd4a9d...15a85b8``) the script chose:

.. code-block:: text

   metal trial: 68 clusters with a free inverter pair
   metal trial: cluster spare_2_4 at 71.28 41.83 um
   metal trial: net _043289_, driver _114468_/Y (OAI22x1_ASAP7_75t_R)
   metal trial: load _114469_/B (OA21x2_ASAP7_75t_R)
   metal trial: farthest pin 0.22 um from the centre, setup slack 387.0 ps at the driver

.. list-table::
   :header-rows: 1

   * - Net
     - Before
     - After
     - Wire (um)
   * - ``_043289_``
     - ``_114468_/Y`` to ``_114469_/B``
     - ``_114468_/Y`` to ``spare_2_4_inv0/A``
     - 1.15
   * - ``spare_2_4_splice0`` (new)
     -
     - ``spare_2_4_inv0/Y`` to ``spare_2_4_inv1/A``
     - 0.05
   * - ``spare_2_4_splice1`` (new)
     -
     - ``spare_2_4_inv1/Y`` to ``_114469_/B``
     - 0.93
   * - ``spare_2_4_low``
     - ``spare_2_4_tie0`` to 45 spare inputs
     - the same less the two inverter inputs
     - 12.21

Routing
-------

The wires of ``_043289_`` and of the tie net are destroyed. The tie net must be
routed again whole, because its old wire still reaches the two inverter inputs
that now belong to the signal nets. Every other net, 126,190 in all, is made
special, so that the global and detailed routers leave it alone. The detailed
router sees a special net only by its special wires, so the shapes of the 2,730
held nets that reach a window 12 um around the touched pins (56.53 to 85.71 um
by 29.04 to 54.93 um) are copied as special boxes, 62,823 of them. The four
nets are then routed, the copies are removed, and the held nets are regular
again before the DEF and netlist are written. A routed wire must stay 4 um
inside the window, since outside it the router saw no held wire.

The router's own report on this session lists 32,877 cut shorts, each between
shapes of a single held net, and none on a touched net. Copied vias of one
regular net overlap as special boxes, so that report shows nothing about the
change. The layout is therefore checked again once the copies are gone: the
router's rule check finds 0 violations and the wiring check 0 opens, as on the
start layout. The stage takes about 50 s at 4 threads.

Results
-------

``make metal-trial`` at commit fcd0f1a took 365 s, of which the frozen check
took 314 s. The runs were made on a tree that differs from that commit only in
the plan's text, and ``make gds`` has nothing to do at that commit. The
Makefile did not yet hold the rules of the targets named here, so these runs
gave make their rules as a second makefile, with the same text.

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 314 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial
     - Negative copy (fill moved)
   * - Cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - Nets rerouted
     - 4
     - 4
   * - ``base_layers``
     - pass, 0 changes
     - fail, 2 changes
   * - Ports, pins, pin order, outline
     - pass, 0 changes
     - pass, 0 changes
   * - Rule violations before and after
     - 0, 0
     - 0, 0
   * - Wiring opens before and after
     - 0, 0
     - 0, 0
   * - Setup slack at ``_114469_/B``, slow corner, func
     - 387.0 ps, then 356.7 ps
     - the same
   * - Worst setup slack, slow corner, func
     - +27.5 ps, unchanged
     -

The four nets rerouted are exactly the touched ones, so the held nets kept
their wires. The slack after the change comes from an extraction of the trial
layout in the same session.

``make metal-trial-negative`` runs the same stage with the fill cell nearest
the cluster centre moved east by one site before routing. The stage's own
checks pass on it, and the frozen check fails on base layers alone, as it
must (commit fcd0f1a, 367 s):

.. code-block:: text

   metal trial: fill cell FILLER_145_1283 (FILLER_ASAP7_75t_R) moved east by one site
   FAIL  frozen       4 of 5 items passed, 303 s
           fail base_layers: 2 changes: FILLER_145_1283 (FILLER_ASAP7_75t_R gone from 71.442 41.31 MX), FILLER_145_1283 (FILLER_ASAP7_75t_R new at 71.496 41.31 MX)

Note that ``cells_moved`` stays 0 on that copy, because the figure leaves fill
out. Only ``base_layers`` sees a moved fill cell, so a metal-only change must
keep that item.

The same script stopped at once on the final layout of commit 5a67bbd, which
was built before the spare step: ``metal trial: the layout holds no spare
cluster``. An earlier try of the negative copy, on a trial layout of revision
2.0 whose spare step was not yet committed, moved ``spare_7_13_inv1`` by one
site. Its output pin then lay on a neighbour's M1 pin, the rule check found two
violations on ``spare_7_13_splice1`` and the stage failed before sign-off ran,
so a spare cannot be nudged in a metal-only change.

Equivalence
-----------

``make metal-trial-equiv`` proved the trial's netlist equal to the RTL in
functional mode (``scan_en`` held at 0) in 49 s, with the same job as the
final netlist's proof. ``make metal-trial-equiv-negative`` runs that proof on
a copy whose load reads ``spare_2_4_splice0``, after one inverter alone
(``tests/cases/metal_trial/one_inverter.sed``). It must not pass, and it did
not: the prover gave no proof and no trace (exit 2) after 393 s, rather than
a difference. Both ran at commit fcd0f1a.

On the release layout
---------------------

The trial was run again on the release layout of release 2.0, in the build
folder of its release run (``make metal-trial NUM_THREADS=6`` and
``make metal-trial-negative NUM_THREADS=6`` in the clone of commit db74e60,
whose flow files are those of commit 36f9246). The rule chose cluster
``spare_8_12`` at (191.91, 121.61) um and net ``_087589_``, driven by a
``NOR2x1`` into pins A2 and A3 of one ``AO332x1``, 0.25 um from the centre at
most, with 231.0 ps of setup slack at the driver (205.1 ps after the splice).
2,803 held nets were copied into the window as 71,775 special shapes, and the
written layout had 0 rule violations before and after.

::

    PASS  frozen       5 of 5 items passed, 304 s
    cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=4

    FAIL  frozen       4 of 5 items passed, 307 s
            fail base_layers: 2 changes: FILLER_440_3508 (FILLERxp5_ASAP7_75t_R gone from 191.592 120.96 R0), FILLER_440_3508 (FILLERxp5_ASAP7_75t_R new at 191.646 120.96 R0)

The second run is the negative variant, with the fill cell nearest the
cluster moved by one site, and it fails the base layers as it must. The
equivalence of this trial's netlist was not run again.

What it shows for revision 2.1
------------------------------

- A spare gate of the nearest cluster can be joined to a net by metal alone,
  with every cell, the fill and every other wire in place, and the frozen
  check counts exactly the touched nets.
- Holding every other net special and copying its wires near the change keeps
  the router off them, and the whole stage takes under a minute.
- Each spare input taken from the tie net reroutes the whole tie net of its
  cluster, 12.21 um here, so a change that uses several spares of one cluster
  reroutes that net once for all.
- The router took the short nets up to M5, where the old signal net used M1
  to M3, so this change alters the masks of M1 to M5 and of the vias between
  them. Fewer masks would need a layer range for the touched nets.
- The router's report of the routing session is of no use here, and only the
  check after the copies are removed counts.

Not run or not checked
----------------------

- Only the frozen check of the sign-off command ran on the trial. Routing,
  antenna, DRC, LVS, timing at the fast corner and power of the trial layout
  were not checked, and no GDS of it was written.
- The trial used an inverter pair on a net 0.22 um from its cluster centre. A
  net near the 25 um bound of the spare plan, a gate with several inputs, and
  a spare flop or clock gate were not tried.
- The frozen table holds no metal layer, and no trial limited the touched nets
  to fewer layers.
- The netlist was not simulated. Its function rests on the proof.
- ``make check-spares`` was not run on the trial. It would report the two
  inverters as taken off their tie net and loaded, which is the change itself.
- None of these targets runs in continuous integration or in ``make signoff``.
