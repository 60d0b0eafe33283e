Stall paths and congestion of the final layout
==============================================

Both reports read the layout that ``make eco`` builds from the files of commit
926389f; the flow, constraints and RTL have not changed since (the RTL is
frozen at 5b65f35).

Stall paths at the slow corner
------------------------------

One stall freezes the search unit (specification, section on the stall). It
is computed a cycle ahead and held in seven registers of ``u_search.u_stall``,
one for each consumer, so that each enable tree starts at a flop of its own.
``make stall-paths`` (``flow/stall_paths.tcl``) loads the final layout with
its extracted wires and the slow corner alone, reads the functional
constraints, and lists every endpoint that a stall register reaches: the data
pins of the registers whose enable it drives (the enable multiplexers are part
of the data logic after synthesis), the enables of the clock gates, and the
SRAM pins. The full report, with the worst path from each register, is
``runs/stall_paths.rpt``; it is written by that target and copied here.

The constraints carry no timing exception on these paths. The script holds
the constraints' exceptions back, searches the stall paths once without them
and once with them, and fails if the count of endpoints or the worst slack
differs, if a path is untimed, or if a slack is negative. The functional
constraints hold no exception at all. ``make stall-paths-negative`` runs the
same script on ``tests/cases/stall_paths/false_path.sdc``, the functional
constraints with a false path from ``stall_pass``, and passes only if the
script fails there and names that register; both targets run in the test
command.

Summary from ``runs/stall_paths.rpt`` (slack in ps):

.. list-table::
   :header-rows: 1

   * - Stall register
     - Endpoints
     - Clock-gate enables
     - SRAM pins
     - Worst slack
   * - ``stall_broadcast``
     - 262
     - 1
     - 0
     - +112.3
   * - ``stall_coarse``
     - 982
     - 3
     - 18
     - +20.9
   * - ``stall_decision``
     - 337
     - 0
     - 0
     - +114.6
   * - ``stall_fine[0]``, ``[1]``, ``[2]``
     - 520 each
     - 3 each
     - 0
     - +80.3, +101.0, +74.7
   * - ``stall_pass``
     - 1,072
     - 0
     - 18
     - +16.9

The 13 clock-gate enables that the stall reaches have +216.5 ps or more. The
tightest stall paths run from ``stall_pass`` into the refill store's read
address (+16.9 ps) and from ``stall_coarse`` into the coarse skid buffer
(+20.9 ps). This slack comes from the flow's own extraction and timer;
sign-off's worst setup slack over the whole design at the slow corner is
+8.7 ps.

Congestion
----------

.. image:: ../doc/images/congestion.png
   :width: 480
   :alt: Routing congestion heat map of the global route

``make congestion`` writes the design with its clock tree as DEF, routes it
globally with the open router at the route stage's settings (signal layers M2
to M7, clock layers M4 to M7, capacity derated by 0.25 on every layer, the M7
reserve held by its blockages) and draws the routing congestion heat map:
usage against capacity in each gcell, over all layers. The SRAMs read full
because their layers are blocked. The most used gcells lie around the three
quarter SRAMs at the south edge, where the coarse array sits between them, and
along the band below the window SRAMs at the north edge.

Usage by layer in that global route, with no overflow on any layer:

.. list-table::
   :header-rows: 1

   * - Layer
     - Derated capacity
     - Demand
     - Usage
   * - M2
     - 975,787
     - 364,731
     - 37.4%
   * - M3
     - 1,437,680
     - 473,350
     - 32.9%
   * - M4
     - 1,103,538
     - 329,016
     - 29.8%
   * - M5
     - 1,250,860
     - 171,338
     - 13.7%
   * - M6
     - 970,153
     - 198,417
     - 20.5%
   * - M7
     - 641,340
     - 24,748
     - 3.9%

The route stage's own global route of the same database ended with 316 gcell
edges over the derated capacity, by 317 tracks in all, each of them with free
tracks beyond the derating; detailed routing then finished with no violation.
