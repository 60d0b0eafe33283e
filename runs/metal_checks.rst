Checks of the metal-only layout
===============================

Revision 2.1 changes the reset value of ``lambda`` on the final layout of
release 2.0 by metal alone. Three of the project's checks hold that layout to
its base: a comparison of the two GDS files layer by layer, the spare-cell check
with the spares that the change used counted apart, and the spare list of the
hand-off with those spares listed as used.

GDS comparison
--------------

``make compare-gds`` runs ``scripts/compare_gds.py`` on the kit's layer map,
the base GDS (``build/flow/7_eco.gds``) and the final one. Both files are read
with their hierarchy and compared with KLayout's layout difference: the cell
definitions by name, and in every cell the instances by cell and transform and
the shapes of each layer as sets. A changed instance counts against every
layer that its cell holds, with the cells below it, so that a moved fill cell
shows on its well, fin and select layers. Every GDS layer of either file is
printed by number and kit name, with the count of shapes and instances that
differ.

Only the drawn shapes of M1, V1, M2, V2, M3, V3 and M4 may differ. Every other
layer is held: the base layers below M1 with V0, every layer above M4, and the
pin and label datatypes of M1 to M4, which carry the ports and the cells' pins.
The last line is ``GDS PASS`` or ``GDS FAIL``.

``make compare-gds-negative`` runs ``scripts/compare_gds_negative.sh``. The base
must equal itself on every layer, and each script in
``tests/cases/compare_gds`` writes a broken copy of the final GDS that must fail
with the lines the case expects. ``moved_fill.py`` moves the fill cell nearest
the middle of the die east by one site (0.054 um), and ``m5_wire.py`` adds a
wire of 2 by 0.024 um on M5.

Spare-cell check
----------------

``make check-spares`` gives ``scripts/check_spares.tcl`` the list of used spares
(``SPARES_USED``, by default ``build/flow/reports/used_spares.txt``), one line a
spare with its name, cell and the net that its output now drives. A missing or
empty list means that no spare is used. A used spare must be a spare of the
placement's list on its listed cell, have every input on a net, and be the one
driver of the listed net, which must have a load. Its inputs may stay on the
tie nets of its cluster. Every free spare is held as before, with each data
input on the tie-low net and its output unloaded. The used spares are counted
by kind and by cluster, and every cluster must still hold its 25 cells, used
and free.

The check also reads the spare list of the base layout
(``build/flow/reports/base_spares.txt``, written from ``build/flow/7_eco.def``
by ``scripts/spare_list.tcl``) and fails on a spare that is not at its base
place and orientation.

``make check-spares-negative`` adds two cases to the three of release 2.0.
``used_list_emptied.used`` empties the list of used spares and checks the intact
layout, which must then fail on the used cells' inputs and outputs.
``used_input_floating.tcl`` cuts the first input of a used spare that is not on
a tie net.

Spare list
----------

``make spare-list`` writes ``colobus_me_spares.txt`` with the free spares in the
columns of release 2.0, and after a blank line the used spares with a last
column ``net``, the net that the spare's output drives in the layout. The list
is not written when that net differs from the one in the used list, or when a
used spare is missing from the layout. ``make spare-list-negative`` shows that
on a used list edited by ``tests/cases/spare_list/wrong_net.sed``.

First metal layout
------------------

The checks ran on a first build of the metal stage (``flow/metal_eco.tcl``)
made outside this record, so its files are named by SHA-256:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``7_eco.def`` (base, release 2.0)
     - ``715449b4...d00c50d9a``
   * - ``7_eco.gds`` (base, release 2.0)
     - ``49e003f5...bf80ef97cd``
   * - ``8_metal.def``
     - ``70816740...e35cc9f7``
   * - ``8_metal.gds``
     - ``79ce9a07...da920925a4``
   * - ``used_spares.txt``
     - ``9b3096f5...a8ac5c935e``

The stage used two spares of cluster ``spare_2_1``:

::

    spare_2_1_inv0 INVx1_ASAP7_75t_R spare_2_1_eco0
    spare_2_1_nand20 NAND2x1_ASAP7_75t_R spare_2_1_eco1

The runs below were made at commit 13fa080 on copies of these files, with
``-o`` on the layout files and the two spare lists so that make took them as
they were. The GDS merge of ``8_metal.def`` by
``flow/gds_merge.py`` was also compared with ``8_metal.gds`` and equals it on
every layer, so the GDS is that of the DEF.

``make compare-gds`` passed in 24 s. Seven layers differ, all of them free:

::

    ok   19/0 M1 drawing: differs, 0 shapes and 53 instances, allowed
    ok   20/0 M2 drawing: differs, 114 shapes and 140 instances, allowed
    ok   21/0 V1 drawing: differs, 0 shapes and 53 instances, allowed
    ok   25/0 V2 drawing: differs, 0 shapes and 87 instances, allowed
    ok   30/0 M3 drawing: differs, 100 shapes and 124 instances, allowed
    ok   35/0 V3 drawing: differs, 0 shapes and 37 instances, allowed
    ok   40/0 M4 drawing: differs, 22 shapes and 37 instances, allowed
    38 layers, 7 differ, 0 misses, 23 s
    GDS PASS

The instances on M1 to M4 are the via cells of the rerouted nets. No cell or
fill instance differs, and V4 to M7 with their pins and labels are equal.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base layout
     - Metal layout
   * - Layers that differ from the base
     - 0 of 38
     - 7 of 38, all between M1 and M4
   * - Spares used, in clusters
     - 0
     - 2 (``inv0``, ``nand20``), in ``spare_2_1``
   * - Free spare data inputs on their tie net
     - 2,992 of 2,992
     - 2,989 of 2,989
   * - Loads on free spare outputs and tie nets
     - 0
     - 0
   * - Spares off their base place
     - 0
     - 0
   * - Spare flops in one chain each
     - 136 of 136
     - 136 of 136
   * - Largest register distance to a cluster
     - 22.13 um
     - 22.13 um
   * - Spare list, free and used
     - 1,700 and 0
     - 1,698 and 2
   * - Result of ``make check-spares``
     - SPARES PASS
     - SPARES PASS

The spare list written from the base DEF is byte for byte the hand-off list of
release 2.0 (SHA-256 ``a79f69cc...5d752a14``).

Negative runs
-------------

``make compare-gds-negative`` passed in 105 s:

::

    PASS base against itself: 38 layers, every one equal
    added (530168,446532;538168,446628) on 50/0
    MISS 50/0 M5 drawing: differs, 1 shapes and 0 instances, held from the base
    PASS m5_wire fails as it must
    moved FILLER_ASAP7_75t_L from r0 532656,447120 to r0 532872,447120
    MISS 2/0 fin drawing: differs, 0 shapes and 2 instances, held from the base
    MISS 100/0 BOUNDARY drawing: differs, 0 shapes and 2 instances, held from the base
    PASS moved_fill fails as it must

The moved fill cell fails 13 layers: the well with its pin, the P_SUB pin,
fin, gate, gate cut, both selects, LIG, V0, the M1 pin datatype, LVT and the
boundary. Its M1 rail is printed as allowed. A first version of the script ran
the layout difference without its verbose mode, in which it reports no shape
or instance, and so named no layer on either copy. It failed both only through
its last line (``the layouts differ in a way that no layer shows``).

``make check-spares-negative`` passed with five cases in 257 s. On the first
run of the new cases, with the scripts of commit a133508, the floating-input
case of release 2.0 passed the check:

::

    MISS floating_input passed the check

Its ``sed`` script cuts the first ``( spare_*_nand20 B )`` of the DEF, which on
the metal layout is ``spare_2_1_nand20/B`` on the reset net, and the check did
not read the inputs of a used spare. The check now fails on any floating input
of a used spare. The case cuts the pin of a tie net, the same pin as on the
base layout (``spare_10_11_nand20/B``), and ``used_input_floating.tcl`` cuts the
input of a used spare:

::

    removed spare_2_1_inv0/A from _065446_
    MISS spare_2_1_inv0/A is floating
    MISS used spares with every input on a net and driving their listed net: 1 of 2
    PASS used_input_floating fails as it must
    used_list_emptied: 2 used spares listed, 0 in the copy
    MISS spare_2_1_inv0/A is on _065446_, not on the tie net of spare_2_1
    MISS spare_2_1_inv0/Y drives 1 loads on spare_2_1_eco0
    MISS spare data inputs off their tie net: 3 of 2992
    MISS loads on spare gate outputs and tie nets: 2
    PASS used_list_emptied fails as it must
    check-spares-negative: the layout passes and 5 broken copies fail

``make spare-list-negative`` passed. The edited list names ``spare_0_0_eco0``
for ``spare_2_1_inv0`` and adds ``spare_99_99_inv0``, and no list is written:

::

    spare list: spare_2_1_inv0 drives 'spare_2_1_eco0', listed as used on spare_0_0_eco0
    spare list: used spare spare_99_99_inv0 is no spare of the layout

Not run or not checked
----------------------

- On a layout without used spares, such as release 2.0's, the two new cases of
  ``make check-spares-negative`` cannot break anything and are reported as
  misses (``used_list_emptied: no used spares in '' to change``), so that target
  fails there. It is meant for the metal layout.
- The comparison holds the pin and label datatypes of M1 to M4, which a metal
  change could in principle use. A change that needs them fails it.
- Cells are matched by name. A via cell of the router whose name is reused with
  another shape shows as a difference on its own layers, which are free
  layers, and is not told apart from a rerouted wire.
- The place of a spare is held against the base DEF only through its spare
  list. The frozen check of the sign-off configuration covers the other cells
  and the fill.
- The checks read the connectivity of the used spares, not their function,
  which the equivalence of the metal netlist with the RTL covers. A used spare
  flop or clock gate was not tried.
- None of these targets runs in continuous integration or in ``make signoff``
  yet.
