Stall paths and congestion of the final layout
==============================================

Both reports read the layout that ``make eco`` builds from the files of commit
053c35b, the delivered layout (the RTL is frozen at 5b65f35).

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
     - +110.3
   * - ``stall_coarse``
     - 982
     - 3
     - 18
     - +36.1
   * - ``stall_decision``
     - 337
     - 0
     - 0
     - +111.9
   * - ``stall_fine[0]``, ``[1]``, ``[2]``
     - 520 each
     - 3 each
     - 0
     - +81.0, +98.8, +75.6
   * - ``stall_pass``
     - 1,072
     - 0
     - 18
     - +16.8

The 13 clock-gate enables that the stall reaches have +214.5 ps or more. The
tightest stall paths run from ``stall_pass`` into the refill store's read
address (+16.8 ps) and from ``stall_coarse`` into the address of a quarter
SRAM (+36.1 ps). This slack comes from the flow's own extraction and timer;
sign-off's worst setup slack over the whole design at the slow corner is
+2.8 ps, on another path.

Congestion
----------

.. image:: ../doc/images/congestion.png
   :width: 480
   :alt: Routing congestion heat map of the global route

``make congestion`` writes the design with its clock tree as DEF, routes it
globally with the open router at the route stage's settings (signal layers M2
to M7, clock layers M4 to M7, the capacity derating of each layer, the M7
reserve held by its blockages) and draws the routing congestion heat map:
usage against capacity in each gcell, over all layers. The SRAMs read full
because their layers are blocked. The most used gcells lie around the three
quarter SRAMs at the south edge, where the coarse array sits between them, and
along the band below the window SRAMs at the north edge.

The route stage first derated every layer by 0.25. Its global route then ended
with 316 gcell edges over the derated capacity, each by one or two tracks and
each with free tracks beyond the derating. They lay in the gcell column along
the west edge of the middle quarter SRAM, whose pins take nearly every M4
track there, and over the SRAMs, where M6 is the only free horizontal layer.
Each layer is now derated by its role: M4 by 0.20, M6 by 0.10, M7 (no pins,
reserve bands as blockages) by 0.15 and the others by 0.25. Trials at global
route on the same clock-tree database gave these counts of edges over the
derated capacity (layers not named stay at 0.25):

.. list-table::
   :header-rows: 1

   * - Derating
     - Edges over
   * - 0.25 on every layer
     - 316
   * - 0.20 on every layer
     - 48
   * - M6 and M7 0.15
     - 51
   * - M6 0.10, M7 0.15
     - 3
   * - M6 0.05, M7 0.15
     - 3
   * - M4 0.20, M6 0.10, M7 0.15 (taken)
     - 1
   * - M4 0.15, M6 0.10, M7 0.15
     - 8
   * - M2 and M4 0.20, M6 0.10, M7 0.15
     - 14

The counts do not fall evenly with the derating, so the setting was taken for
its reason and not searched further. In the delivered layout the global route
before detailed routing leaves one edge over by one track, at the south-west
corner of the middle quarter SRAM, and detailed routing ends with no
violation. Placement is unchanged by the setting; sign-off's setup slack went
from +8.7 to +2.8 ps and hold from +4.5 to +6.6 ps.

The remaining edge lies in the margin below the core, at the south-west
corner of the middle quarter (``u_refill.u_quarter_ref1``). The nets through
it are the read data of the east quarter, whose registers sit at that
memory's pins in the channel west of it, on their way through the reference
selection to the coarse search's read skid in the channel west of the middle
quarter. The memories obstruct M1 to M4, so these wires take either M6 over
the middle quarter or the margin under it, and the router takes the margin.
Two changes of the floorplan against this were run through the whole flow
from the files of commit b6cf078, and judged at the route stage's global
route:

.. list-table::
   :header-rows: 1

   * - Change
     - Edges over
     - Where
   * - none (delivered)
     - 1
     - margin at the middle quarter's south-west corner
   * - scan pins moved out of the quarters' fronts to the channels
     - 10
     - same corner, and the middle quarter's pins on its west edge
   * - quarters lifted by 7 rows (1.89 um, the rows inside their halo), so
       that the margin under them is free for wires only
     - 15
     - same corner, and the middle quarter's pins on its west edge

Both moved placement, and both left the edges in the same gcell column at the
middle quarter's west edge, now at its pins too, so neither was taken. A
derating of 0.05 in regions over the margins outside the core, on M2 to M6,
was tried on the delivered clock-tree database alone: the global route then
read 166 edges over, with 3 tracks of capacity in the margin's gcells where
the layer derating alone leaves 28, so the region setting did not act as a
small derating there and was not used. The edge stays open.

Usage by layer in the open router's global route of the delivered layout, with
no overflow on any layer:

.. list-table::
   :header-rows: 1

   * - Layer
     - Derated capacity
     - Demand
     - Usage
   * - M2
     - 975,787
     - 354,812
     - 36.4%
   * - M3
     - 1,437,680
     - 452,873
     - 31.5%
   * - M4
     - 1,114,489
     - 314,669
     - 28.2%
   * - M5
     - 1,250,860
     - 143,223
     - 11.5%
   * - M6
     - 1,256,199
     - 208,958
     - 16.6%
   * - M7
     - 728,622
     - 18,248
     - 2.5%

After the setup repair at placement (commit 5ae72dc) the first global route of
the route stage leaves 12 edges one track over the derated capacity at the flow's
seed, all at the west and east pin edges of the middle quarter SRAM, where the
single edge stood before. Each has free tracks, detailed routing is clean, and
the open global router of the congestion picture reports no overflow on that
layout (``runs/placed_timing.rst``). The cause is the one found above, so the
edges stay listed as open.
