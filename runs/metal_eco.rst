Metal-only change of revision 2.1
=================================

Revision 2.1 resets ``lambda`` to 16. In release 2.0's netlist the reset value
is bit 4 of the decoder's shadow configuration, a scan flop whose ``D`` is the
field bit ANDed with an active-low copy of the stream reset. The metal stage
(``make metal``, ``flow/metal_eco.tcl``) ORs that data with the reset by two
spare gates of ``spare_2_1`` and routes the touched nets again on M2 to M4, on
release 2.0's final layout rebuilt by ``make base``. The plan is in
Colobus-ME specification, section Metal-only change of the rate weight's reset
value.

The runs below were made at 6 threads on commit 300238e, in the build of the
checkout and again in a clone (``make base gds handoff spare-list picture
congestion``, then ``make -k own-checks``), unless a line names another.

Base
----

``make base check-base`` rebuilt release 2.0's layout from the copy of
``rtl/`` with ``flow/base_rtl.patch`` applied. Synthesis gave the netlist of
release 2.0's release run byte for byte (SHA-256 ``67ac3404...``), and the
flow the same DEF, SPEF and GDS:

.. code-block:: text

   7_eco.def: OK
   7_eco.spef: OK
   7_eco.gds: OK

``make check-base-negative`` moves one cell of a copy of the DEF by a site and
fails (``7_eco.def: FAILED``). The stage itself refuses a DEF or SPEF whose
digest differs from ``flow/base.sha256``. At release 2.0's commit 36f9246,
``signoff run signoff/colobus_me.toml --only lock`` in a clone beside the
locked files passed 3 of 3 items.

The change
----------

The stage's log, in order: the register and its data gate, the tap found by
tracing the gate's inputs to ``u_stream.u_reset.reset_stream``, the layers of
each existing touched net in release 2.0's DEF (vias counted at their upper
layer), and the cluster.

.. code-block:: text

   metal stage: u_stream.u_decoder.shadow_configuration[4]$_DFF_P_ D on _065446_, driven by _135804_ (AND2x2_ASAP7_75t_R)
   metal stage: reset tap net7674, active low, 34 loads, layers M3 62 M2 59
   metal stage: old data net _065446_, layers M4 3 M3 4 M2 2
   metal stage: cluster spare_2_1, 9.85 um from the register, tie net spare_2_1_low with 45 pins, layers M3 37 M2 89

No existing touched net had a wire or via above M4, so each could be routed
again whole on M2 to M4 without losing an upper-layer wire (MO-2). The nearest
active-high copy of the reset has its nearest pin 41.7 um from the register,
so the change uses the active-low branch that the data gate already takes, at
2.7 um. ``spare_2_1_inv0``
inverts the old data and ``spare_2_1_nand20`` takes it with ``net7674``, which
gives the old data or the reset.

.. list-table::
   :header-rows: 1

   * - Net
     - Pins before, after
     - Release 2.0
     - Revision 2.1
   * - ``_065446_`` (old data)
     - 2, 2
     - 3.8 um, M2 to M4
     - 17.8 um, M2 to M4
   * - ``net7674`` (reset tap)
     - 35, 36
     - 32.8 um, M2 and M3
     - 43.7 um, M2 to M4
   * - ``spare_2_1_low`` (tie net)
     - 45, 42
     - 10.7 um, M2 and M3
     - 9.6 um, M2 to M4
   * - ``spare_2_1_eco0`` (inverter to NAND2)
     - new, 2
     -
     - 1.2 um, M2 to M4
   * - ``spare_2_1_eco1`` (NAND2 to ``D``)
     - new, 2
     -
     - 12.5 um, M2 to M4

Every other net, 124,282 of them, was held special, and the 3,562 with wires in
the window (2.58 to 35.87 um in x, 29.04 to 75.99 um in y) were copied into it
as 73,388 special shapes. Every touched wire ended inside the window less its
4 um margin. The router's own check of the whole layout after the held nets
got their wires back:

.. code-block:: text

   metal stage: rule violations 0, wiring faults 0

The stage takes about 40 s. Two runs in the checkout's build and one in the
clone gave the same files (DEF ``70816740...``, GDS ``79ce9a07...``, netlist
``4c78c8a2...``, SPEF ``7aba9548...``).

Masks
-----

``make compare-gds`` compares the GDS with release 2.0's layer by layer
(``runs/metal_checks.rst``). 7 of 38 layers differ, all of them allowed, and no
cell or fill instance moved:

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes and via instances that differ
   * - M1 (19/0)
     - 0 shapes, 53 via instances (the M1 pads of VIA12)
   * - V1 (21/0)
     - 53 via instances
   * - M2 (20/0)
     - 114 shapes, 140 via instances
   * - V2 (25/0)
     - 87 via instances
   * - M3 (30/0)
     - 100 shapes, 124 via instances
   * - V3 (35/0)
     - 37 via instances
   * - M4 (40/0)
     - 22 shapes, 37 via instances

Every base layer, V0, the pin and label datatypes and V4, M5, V5, M6, V6 and M7
are equal, so release 2.0's masks below M1 and above M4 are reused. The
hand-off carries this list as ``colobus_me_masks.txt``. The sign-off command's
frozen check, with release 2.0's final DEF as start and V4 to M7 kept, passed
13 of 13 items with ``nets_rerouted`` 5 and 0 cells added, removed, resized or
moved.

Timing
------

``make metal-timing`` reads the touched pins in release 2.0's layout and in
the metal stage's, one layout and corner a session, mode func, with each
layout's extracted parasitics. The 34 other loads of ``net7674`` are the
``B`` inputs of the decoder's data gates. Slack in ps, before and after:

.. list-table::
   :header-rows: 1

   * - Pins
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - ``shadow_configuration[4]/D``
     - 127.1, 53.3
     - 142.0, 186.2
     - 401.7, 366.7
     - 62.5, 84.2
   * - ``spare_2_1_nand20/B`` (reset into the new gate)
     - new, 131.1
     - new, 341.9
     - new, 394.5
     - new, 153.6
   * - 33 other loads of ``net7674``, least after
     - 116.4
     - 334.6
     - 396.0
     - 150.2
   * - Same, change
     - -10.6 to -6.2
     - +4.7 to +8.0
     - -5.8 to -1.2
     - +1.5 to +4.8
   * - Worst of the design
     - 14.7, 14.7
     - 26.9, 26.9
     - 159.9, 159.9
     - 10.6, 10.6

The register's setup path gains the inverter, the NAND2 and 26 um of wire and
keeps 53.3 ps. The reset branch is 11 um longer on the thinner layers, which
costs its loads up to 10.6 ps of setup at SS and gives them as much hold. No
worst path of the design moved. ``make metal-timing-negative`` fails on copies
of the reports with a negative hold slack, without the worst line and with an
unparsed slack.

Sign-off
--------

The run with ``--record`` on the clone's build (commit 300238e, ``signoff run
signoff/colobus_me.toml -j 8 --record``) gave the figures of
``runs/signoff.csv``. Against release 2.0's release run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Revision 2.1
   * - Setup at SS (func)
     - +19.0 ps
     - +19.0 ps
   * - Hold at FF (func and shift)
     - +10.3 ps
     - +10.3 ps
   * - Port skew
     - 28.3 ps
     - 28.3 ps
   * - ``power_mw``, standard cells
     - 111.95 mW, 41.70 mW
     - 111.95 mW, 41.70 mW
   * - Rule violations (router, deck), LVS
     - 0, 0, clean
     - 0, 0, clean

The change's power is below the report's resolution: two spare gates that
switch only with configuration beats and resets, and 30 um of wire.

The sign-off command's rule check runs the kit's deck on 125 windows of about
11 by 11 um, a fifth of the die. None of them covers the change, whose wires
lie between 14.5 and 25 um in x and 40 and 65 um in y, so the new wires were
checked by the router's rule check of the whole layout alone (0 violations) and
by LVS, which traces every net of the GDS. A run of the kit's deck on a clip of
the change's window of both layouts, flattened to 63 MB, took 25 minutes for
the first clip and was stopped, so no deck check of the new wires was made.

Equivalence and simulation
--------------------------

``make equiv`` proves the metal stage's netlist equal to the synthesis of
revision 2.1's RTL (``EQUIVALENT``, exit 0). Release 2.0's final netlist is
proved against release 2.0's RTL (``make equiv-base``, ``EQUIVALENT``), and
against revision 2.1's RTL it is not proved (``make equiv-base-negative``):

.. code-block:: text

   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found; name the reset, if there is one

The prover gives no trace for this difference, so the failing case shows only
that the proof does not go through. The difference itself shows in
simulation: ``make four-state-netlist-base-negative`` runs release 2.0's final
netlist in the config run, which fails with 5 mismatches in 33 results, while
``make four-state-netlist`` passes every run on the metal stage's netlist.
``make scan-shift`` passes through the 16 chains, whose flops are unchanged.

Spare cells
-----------

``make check-spares`` counts ``spare_2_1_inv0`` and ``spare_2_1_nand20`` as
used, each on its master and place and driving its listed net, and finds the
other 1,698 spares with every data input on their tie net and no load
(``runs/metal_checks.rst``). The hand-off spare list holds 1,698 free spares and
the two used ones with the nets that they drive.

Flow report and power by unit
-----------------------------

``scripts/check_flow.sh`` now also reads the metal stage's log: its rule check
(``rule violations 0, wiring faults 0``) and its worst setup slack. On a copy of
the log without those lines it fails with ``no rule check`` and ``no figure``,
and on one that reports 3 rule violations it fails on them.

``make power-units`` did not run on a layout with spares before, because it
took the spare gates, whose outputs are unconnected, for fill that draws power.
It now counts the spare cells as a unit of their own, with the spare clock
gates' flops as gated. On the sign-off power report of revision 2.1's layout
(commit f489ee4) it reconciles every group with the sign-off figures to the
microwatt and gives the spare cells 0.48 mW of the 41.70 mW (0.19 mW
sequential, 0.28 mW clock, 4 uW leakage). ``make power-units-negative`` still
fails on its four broken inputs.

Not run
-------

No deck check covered the new wires, as above. The change was not tried on a
spare flop or spare clock gate.
