Reference exclusion ECO
=======================

Revision 1.3 is laid out as a functional ECO on release 1.2's final database
(``build/flow/7_eco.odb`` with its parasitics), by the stage
``flow/exclusion.tcl`` (``make eco-layout``), which writes
``build/eco/flow/8_exclusion``. ``make eco-gds`` merges its GDS and ``make
eco-handoff`` writes and reads back its views with release 1.2's scripts. The
start database is the one that ``make`` builds from release 1.2's unchanged
RTL and scripts, and ``make check-start-digests`` holds its GDS and DEF to the
SHA-256 digests of release 1.2's release run (``eco/start.sha256``). The same
comparison fails on release 1.1's build folder (``build/flow/7_eco.gds:
FAILED``, ``build/flow/7_eco.def: FAILED``, exit 1).

The patch
---------

The gates are those of the plan's section Reference exclusion, written by hand
from the difference of the RTL patch and connected by name to release 1.2's
registers. Each AND of register bits is built from NOR gates on the flops'
inverting outputs. The decision's ``take`` is found as the other input of the
NOR2 that loads ``result_data[62]`` (``net2189``). The new cells and nets are
named ``exclusion_*`` and ``exclusion_net_*``.

.. list-table::
   :header-rows: 1

   * - Cell
     - Fine selects
     - Decision
   * - NOR4xp75 (LVT)
     - 12
     - 13
   * - NOR2x1 (LVT)
     -
     - 1
   * - AND4x2 (LVT)
     - 3
     - 1
   * - AND4x1, AND2x2 (LVT)
     -
     - 3, 1
   * - OR2x2 (SLVT)
     - 54
     - 4
   * - AND2x2 (SLVT), on ``mv_x`` and ``mv_y``
     -
     - 26
   * - AND2x4, NAND2x2 (SLVT), joining ``take``
     -
     - 1, 1
   * - In all
     - 69
     - 51

No start cell moved, grew or was removed. The 102 flops that gain a load (48
``penalty4`` and 54 ``best_cost``) were swapped to their SLVT flavour where
they were not SLVT already, 83 of them, which keeps footprint, pins and
routing. The router rebuilt 350 nets: the 307 that the patch touches and 43
neighbours. Detailed routing ended with 0 violations (12, 5, then 0 in its
passes). The kit states no antenna rules, so the antenna check found nothing
to repair, and fill was removed before the new cells were legalized and placed
again afterwards. The stage takes about two minutes at 8 threads.

Timing of the touched paths
---------------------------

The first layout placed every new cell at the mean of the pins it joins. The
layout stage's report on extracted wires then read:

.. code-block:: text

   cost5, slow corner         cost5[16]        6.5 (MET)     release 1.2: 59.3
   result_data, slow corner   result_data[27] -22.4 (VIOLATED) release 1.2: 42.9

Two causes showed in the paths. The NOR input and its wire on the inverting
output of each ``penalty4`` and ``best_cost`` flop slowed the flop by 14 to
16 ps and the gates after it by 8 ps more. On ``result_data[27]`` the AND2 was
put behind the hold buffer that drives D, whose delay rose from 39.5 to
55.7 ps on the longer wire. The second layout places each OR2 and AND2 on a D
input beside its register, puts the gate ahead of a hold buffer that drives D
alone (only ``result_data[27]`` has one) and swaps the loaded flops to SLVT.

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Release 1.2, SS setup
     - First layout
     - ECO, SS setup
     - Release 1.2, FF hold
     - ECO, FF hold
   * - ``cost5``
     - +59.3 ps
     - +6.5 ps
     - +39.9 ps
     - +34.6 ps
     - +41.7 ps
   * - ``result_data``
     - +42.9 ps
     - -22.4 ps
     - +26.5 ps
     - +21.3 ps
     - +24.7 ps

A third fix was needed for the hand-off read-back, not for timing. The first
names gave a new cell and its output net the same name, and the parasitics
file maps both through one name table, so OpenSTA found 1,718 nodes on pins
that do not exist and left 115 drivers partly annotated. The nets now carry a
name of their own.

Sign-off of the ECO level
-------------------------

``signoff/colobus_me_eco.toml`` includes the locked limits, reads the patched
copy (``build/eco/source/design.json``) and its own synthesis
(``build/eco/synth/colobus_me.v``, 96,057 cells, the same 28,209 register
names as release 1.2's), and holds the layout to release 1.2's:

.. code-block:: toml

   [frozen]
   start = "build/flow/7_eco.def"
   keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

Fill is not counted by the placement keep, and an ``except = ["FILLER_*"]``
entry was rejected as matching no change, so the table has none.

A run of all but the function checks on the second layout (``signoff run
signoff/colobus_me_eco.toml --only`` with the layout, logic, timing and goal
checks, commit f89e323) passed every check but two: ``frozen``, on the fill
exception above, and ``goals``, whose bench figures that run did not measure.

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   figures: setup_slack_ns=0.029957 hold_slack_ns=0.002133 power_mw=111.11
            standard_cell_power_mw=40.832 cells_added=120 cells_moved=0
            cells_removed=0 cells_resized=83 nets_rerouted=350

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Release 1.2
     - ECO
   * - ``cells_moved``
     - 0
     -
     - 0
   * - ``cells_added``
     - at most 240
     -
     - 120
   * - ``nets_rerouted``
     - at most 614
     -
     - 350
   * - ``power_mw``
     - at most 112.2 mW
     - 111.06 mW
     - 111.11 mW
   * - Standard cells
     - at most 41.2 mW
     - 40.78 mW
     - 40.83 mW
   * - Setup at SS
     - slack >= 0
     - +38.6 ps
     - +30.0 ps
   * - Hold at FF
     - slack >= 0
     - +2.1 ps
     - +2.1 ps
   * - Static IR drop
     - 2.5%
     - 1.00%
     - 1.00%
   * - SLVT share (own check)
     - 32%
     - 7.6%
     - 7.8%

The ECO's own checks (``make eco-own-checks``, commit f89e323 and later) all
passed: the final netlist proved EQUIVALENT to the patched RTL with
``scan_en`` at 0, the scan shift through all 16 chains with 0 misses, the
four-state runs of the patched bench on the final netlist (and the negative
case failing on two broken netlists), the stall paths at SS with no exception
(least +59.1 ps, unchanged, and +92.9 ps from the decision's stall copy), the
final floorplan and the abstract (415 pins against 415 released, 0 moved,
18 M7 bands), and the digests of the start layout.

The hand-off views of the ECO's layout differ from release 1.2's in GDS, LEF
obstructions, netlist, parasitics and Liberty. The two SDC files are
byte-identical to release 1.2's, and the boundary table of the Liberty views
moves by at most 0.1 ps.

What went unchecked
-------------------

- The gates are connected to release 1.2's registers by name and to ``take``
  by the structure of one NOR2, so the script holds only for release 1.2's
  database. Equivalence with the patched RTL is what shows the patch right.
- The 43 neighbours that the router rebuilt were not chosen by the script.
- Figures of the ECO level's release run are in the run record Release 1.3.
