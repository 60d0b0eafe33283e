Integration notes
=================

Colobus-ME is one flat ASAP7 hard macro with its own 14 SRAM macros inside. It
runs on one clock, ``clk``, with one synchronous reset, ``rst_n``, and connects
to the pre-processor (current-block stream), the frame-store DMA (refill
request and refill stream) and the mode decision (result stream). The beats are
specified in Colobus-ME interface specification, and the design and its
derivations in Colobus-ME specification.

The delivered layout is that of release 2.1, release 2.0's layout with one
change made in metal alone (``build/flow/8_metal``), and ``make handoff``
writes its views into ``build/handoff``. Its outline, pins, M7 reserve bands
and power grid are those of release 1.0, on which the geometry below was
measured, and the figures that depend on placement and routing come from the
release run of release 2.0 (run record Release 2.0), which release 2.1 repeats
within 0.1 ps (run record Release 2.1).

Changes in release 2.1
----------------------

Release 2.1 resets the rate weight ``lambda`` to 16 in place of 0. Blocks whose
header is accepted before the first configuration beat after a reset are
searched with lambda 16, so their results, and after a block whose coarse
winner moves across the -11 quarter-pel line before a slide, the requests,
``rf_tready`` and later cycles, can differ from release 2.0's (Colobus-ME
interface specification, section Current-block stream). Firmware that wants a search
by SAD alone before its first configuration beat must write lambda 0. For the
chip top level:

- The change is made in metal alone on release 2.0's layout, by two spare
  gates of cluster ``spare_2_1`` and five nets routed again on M2 to M4. No
  cell is added, removed, resized or moved, fill included.
- Of the GDS layers only M1, V1, M2, V2, M3, V3 and M4 differ from release
  2.0's. Every base layer, V0, V4, M5, V5, M6, V6, M7 and the pin and label
  layers are release 2.0's, so those masks are reused. The list of layers,
  with those that differ, stands beside the views as
  ``colobus_me_masks.txt``.
- The ports, the 415 pins and their order, the outline, the 18 M7 bands, the
  clock tree, the scan chains and both constraint files are release 2.0's. The
  SDC views are byte for byte those of release 2.0. The GDS, the abstract's
  obstructions on M1 to M4, the netlist, the SPEF and the Liberty views change,
  and the manifest gives their digests.
- The spare list marks ``spare_2_1_inv0`` and ``spare_2_1_nand20`` as used,
  with the nets that they now drive (``spare_2_1_eco0``, ``spare_2_1_eco1``).
  The other 1,698 spares stay free.
- The boundary figures of the Liberty views equal release 2.0's: the table of
  section Boundary timing of the views, regenerated from the views of release
  2.1, differs from release 2.0's in one rounding (the SS partner clock window
  of ``cb_*`` ends at 328.9 ps, against 329.0 ps).

Changes in release 2.0
----------------------

Release 2.0 is the base layout for tape-out. It does what release 1.3 does,
reference exclusion included, in every cycle, and it is built again from
synthesis instead of as an ECO. For the chip top level:

- The ports, the 415 pins and their order, the outline, the 18 M7 reserve bands
  and both constraint files are those of release 1.3. The flow reads the
  outline, pins and bands from the released figures, and the project's own
  checks hold the layout and the LEF abstract to them.
- Every layer is new. Cells, wires and vias are placed and routed afresh, so the
  GDS, the abstract's obstructions, the netlist, the SPEF and the Liberty views
  all change, and the chip must take every view again. The manifest gives
  their digests.
- The core holds spare cells for metal-only changes: 68 clusters of 25 cells
  each, 1,700 cells in all (Colobus-ME specification, section Base layout with
  spare cells). Their list stands beside the views (below).
- Hold inside the block is at least +6 ps at the fast corner in both modes,
  against +2.1 ps in release 1.3, so that the chip's flat timing, which reads
  hold inside a block a few picoseconds worse, keeps a margin (+10.3 ps
  inside, +17.3 ps at the worst port, ``rf_tdata[89]``, in the release run).
- The spare flops are in the 16 scan chains, which grow by two flops a cluster
  to 1,771 and 1,772 flops (28,345 in all). A pattern takes as many shift
  cycles as the longest chain. No chain starts or ends on a spare flop.
- The spare clock gates' enables are tied high, so the spare flops load 0 in
  every cycle. OpenSTA passes no clock through a clock gate whose enable or
  test enable is held at 1, so in a chip session with these views the 136
  spare flops have no clock in mode func, as the design's gated flops have
  none in mode shift, and their scan inputs show as unconstrained endpoints.
  Sign-off times them.
- The power goals allow 3% more than release 1.3, 114.4 mW on the workload at
  SS and 42.05 mW in standard cells. The estimate before layout is 111.25 mW
  and 40.97 mW, and the release run measured 111.95 mW and 41.70 mW.

Spare cells. ``make handoff`` writes the spare list ``colobus_me_spares.txt``
beside the views, a header line and then one line a spare cell in columns, with
the die origin at the south-west corner as everywhere in these notes:

.. list-table::
   :header-rows: 1

   * - Column
     - Content
   * - ``name``
     - Instance, such as ``spare_5_10_nand20``
   * - ``cell``
     - Kit cell, such as ``NAND2x1_ASAP7_75t_R``
   * - ``x_um``, ``y_um``, ``orientation``
     - Lower left corner of the placed cell in um, and its orientation as in
       the DEF
   * - ``cluster``
     - ``spare_<row>_<col>``, from the planned centre (row = floor(y / 15 um),
       col = floor(x / 15 um))

The first table holds the free spares. Once a metal-only change has used
spares, they leave it and follow in a second table after a blank line, with the
same columns and a last one, ``net``, which gives the net that the spare's
output now drives in the layout. A layout without used spares has no second
table.

A metal-only change may use, in any cluster, each of the 20 gates, the spare
clock gate and its two flops, and the tie net for inputs that it leaves unused.
A gate input is moved from the cluster's tie net ``spare_<row>_<col>_low`` to
new logic, and a gate output, which is unconnected, to its new loads. The two
flops are clocked from the register tree through the spare gate, whose enable
is on the cluster's tie-high net ``spare_<row>_<col>_high``. Moving a flop's
``D`` to new logic, and the enable to a new signal if the flops need one, makes
a register that is balanced with the design's flops and already in its scan
chain. The flops have an inverting output only (``QN``), which drives
the next scan input and may take new loads. A change must keep every cell in
its place, leave the fill and decap cells alone, and keep the chain order, so
that only metal and via masks change. The revision that makes it will be held
to the base layers of release 2.0 by its own sign-off.

Boundary timing. The figures of section Boundary timing of the views are
measured again on the views of release 2.0 and compared here with release
1.3's. Every mean arrival at the port registers must lie inside each partner
clock window of its corner, as before.

.. list-table::
   :header-rows: 1

   * - Figure
     - Corner
     - Release 1.3 (ps)
     - Release 2.0 (ps)
   * - Mean arrival at the port registers
     - SS, TT, FF
     - 254.2, 199.5, 170.8
     - 256.9, 201.4, 171.9
   * - Largest distance of a port register from the mean
     - SS, TT, FF
     - 21.4, 19.7, 19.0
     - 28.3 at most
   * - ``clk`` insertion delay
     - SS
     - 219.0 to 306.1
     - 219.3 to 294.2
   * - Worst hold at a port
     - FF
     - +2.1 (``scan_in[13]``)
     - +17.3 (``rf_tdata[89]``)
   * - Worst setup at an output
     - SS
     - +77.5 (``res_tdata[1]``)
     - +74.8 (``res_tdata[59]``)
   * - Largest change of any figure of the boundary table
     - SS, TT, FF
     -
     - +69.7 (``cb_*`` setup at SS, -15.7 to +54.0)

Changes in release 1.3
----------------------

Release 1.3 adds reference exclusion. It is made as an ECO on the routed layout
of release 1.2, which adds the 120 cells of a gate-level patch in the fine
selects and the decision, swaps the 83 flops that gain a load to their SLVT
flavour of the same footprint, and reroutes only the nets that the patch
touches (350 with the router's neighbours). For the chip top level:

- A penalty of 0xFFFF in the configuration beat now excludes its reference from
  the blocks that follow, where release 1.2 added it to the cost. Firmware that
  wants the largest penalty that still counts must send 0xFFFE (Colobus-ME
  interface specification, section Current-block stream).
- A block whose three references are all excluded gives a result beat with
  ``ref`` = 3, ``mv_x`` = ``mv_y`` = 0 and ``cost`` = 0xFFFFF. The mode decision
  must read it as a block with no inter prediction. No other beat has
  ``ref`` = 3.
- The requests, the ready signals and the cycle of every beat are those of
  release 1.2. An excluded reference is still refilled and searched, so the
  DMA sees the same traffic.
- The outline, the 415 pins and their order, the 18 M7 reserve bands and the
  clock tree are those of release 1.2 by construction. The ECO starts from
  release 1.2's database and keeps every cell of it in its place, and the ECO
  level's sign-off holds the ports, pins, pin order, outline, clock tree and
  placement to that start. The boundary timing arcs therefore come from the
  same port registers, clock tree and port wires.
- The ECO level's power goals allow at most 1% more than release 1.2, 112.2 mW
  on the workload at SS.
- The Liberty views, the netlist, the SPEF and the GDS are new and come from
  the ECO's layout. The LEF abstract keeps the outline and the pins, and its
  obstructions follow the rerouted wires. The manifest gives their digests.

Changes in release 1.2
----------------------

Release 1.2 recovers power and changes nothing that the chip connects to. The
block does the same as release 1.1 in every cycle: every output port of its RTL
equals that of release 1.1's in every run of the testbench. For the chip top
level:

- The LEF abstract keeps the outline, the 415 pins and the 18 M7 reserve bands
  of release 1.0 (``make check-abstract``). The obstructions inside follow the
  new routing.
- The Liberty views carry new timing. The clock insertion delay is longer at
  its slow end (up to 306.1 ps at SS against 288.1) and the boundary figures
  below moved by up to 54 ps, but every mean arrival at the port registers
  still lies inside each partner clock window of its corner.
- The block draws 111.1 mW on the workload at SS instead of 171.2 mW, about
  176 mA on each rail at 0.63 V instead of 272 mA. Most of the saving is the
  SRAM models' clock-pin energy (see Estimates).
- Each SRAM is clocked through a gate of its own inside the block. Nothing of
  this reaches a port, and the chip needs no new constraint.
- The netlist, SPEF and GDS are new, and the manifest gives their digests.

Views
-----

``make handoff`` writes the views of the delivered layout into
``build/handoff``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Content
   * - GDS
     - ``colobus_me.gds``
     - The full layout. The SRAM macros carry only their LEF geometry.
   * - LEF abstract
     - ``colobus_me.lef``
     - Outline, signal pins on M4 and M5, supply pins on M7, and the drawn
       shapes of M1 to M7 as obstructions
   * - Liberty
     - ``colobus_me_SS.lib``, ``colobus_me_TT.lib``, ``colobus_me_FF.lib``
     - One timing model a corner: SS (0.63 V, 100 C), TT (0.70 V, 25 C) and
       FF (0.77 V, 0 C)
   * - Netlist
     - ``colobus_me.v``
     - The signed-off netlist, with the scan chains stitched
   * - SPEF
     - ``colobus_me.spef``
     - Extracted parasitics, for flat timing of the chip
   * - SDC
     - ``colobus_me_func.sdc``, ``colobus_me_shift.sdc``
     - One file a mode, with the port budgets below, readable by a plain
       static timing session
   * - Spare list
     - ``colobus_me_spares.txt``
     - Every spare cell with its cell, place and cluster (section Changes in
       release 2.0)

Each target reads each view back as the chip would read it: the LEF in
OpenROAD with the kit's technology and cell LEFs, the Liberty, netlist, SPEF
and SDC in OpenSTA, and the GDS in KLayout, whose top cell, outline and pin
labels are held to the LEF. The target fails on a read error, and only then
writes ``MANIFEST.txt`` beside the views with the size and SHA-256 digest of each
view. Every view carries no date or host of its build, and the library and
structure headers of the GDS carry zero dates, so two builds of one commit give
the same bytes and the digests identify the views.

Outline
-------

The macro is 267.084 x 223.290 um (59,637.2 um2). Its origin is the south-west
corner, and every coordinate in these notes counts from it. The core lies
2.16 um inside each edge, from (2.160, 2.160) to (264.924, 221.130) um, and is
1.2 times as wide as it is tall. The outline was derived for release 1.0 from
the synthesized area at 62% starting utilization (Colobus-ME specification,
section Floorplan) and meets the specification's goal of at most 59,700 um2.
From release 1.1 on it is held. The flow reads the outline, every signal pin
and the M7 reserve bands from the released figures of release 1.0, and a change
of the netlist no longer moves them. A netlist that outgrows the outline, or a
new port, stops the floorplan and needs a new release of the abstract.

The macro must be placed unrotated, because each interface sits on the edge
that faces its partner: the pre-processor to the west, the frame-store DMA to
the north and the mode decision to the east. The signal pins lie on the
platform's M4 and M5 tracks (0.048 um pitch, 0.012 um offset) and the band
edges of the M7 reserve on multiples of its M7 pitch (0.064 um). With the chip's
tracks where the platform puts them, an origin at a multiple of 0.192 um in x
and 0.048 um in y keeps both on the chip's tracks.

Pins
----

Each signal pin is a rectangle at the die edge, 0.084 x 0.024 um on M4 (west
and east) or 0.024 x 0.084 um on M5 (north and south). The LEF abstract gives
every pin's position, which is that of release 1.0. The project's own checks
fail when a pin of the abstract or of the layout differs from it by a database
unit in layer or rectangle. The spans are these:

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Pins
     - Placed at (um)
   * - North
     - M5
     - ``rq_valid``, ``rq_ready``, ``rq_data``
     - 50
     - x 46.0 to 50.7
   * - North
     - M5
     - ``rf_tvalid``, ``rf_tready``, ``rf_tdata``, ``rf_tlast``
     - 131
     - x 87.7 to 221.0, none from 124.3 to 197.1
   * - West
     - M4
     - ``cb_tvalid``, ``cb_tready``, ``cb_tdata``, ``cb_tuser``, ``cb_tlast``
     - 133
     - y 4.3 to 106.9, none from 45.4 to 93.9
   * - West
     - M4
     - ``clk``
     - 1
     - y 106.0
   * - West
     - M4
     - ``rst_n``
     - 1
     - y 108.7
   * - East
     - M4
     - ``res_tvalid``, ``res_tready``, ``res_tdata``
     - 66
     - y 67.7 to 83.6
   * - South
     - M5
     - ``scan_in[i]``, ``scan_out[i]``
     - 32
     - ``scan_in[i]`` at x 9.9 + 16.42 i (to the nearest track),
       ``scan_out[i]`` 0.96 um east of it
   * - South
     - M5
     - ``scan_en``
     - 1
     - x 137.6

No west pin stands in front of the current-block SRAMs (y 45.4 to 93.9) or the
window SRAMs, which fill the north band from y 137.1 up.

M7 reserve
----------

One third of the M7 tracks over the macro is reserved for the chip's display
and frame-store buses. The block has no M7 shape in 18 vertical bands that run
over the full height of the die. The bands are those of release 1.0 and are
held with the outline.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Bands
     - 18, from y 0 to 223.290 um
   * - Pitch
     - 14.838 um, the die width over 18
   * - Band k, for k = 0 to 17
     - x from (k + 1/3) x 14.838 to (k + 2/3) x 14.838 um, each edge rounded
       to a multiple of 0.064 um
   * - Width
     - 4.928 or 4.992 um (77 or 78 M7 tracks)
   * - First and last band
     - x 4.928 to 9.920 um, x 257.216 to 262.144 um
   * - Reserved in all
     - 88.96 um, 1,390 of the 4,173 M7 tracks (33.3%)

The abstract has no shape in the bands, and the chip's router sees every M7
track in them free over the full height. M8 and up are free over the whole
macro, because the block uses no layer above M7. The abstract's obstructions
are the block's own drawn shapes and not a cover of each layer, which leaves
free room between them on M1 to M7 as well. The chip must keep its wires out of
the macro on M1 to M6, and on M7 outside the bands, with routing blockages of
its own. The block was extracted with the bands and M8 empty, and the coupling
between the chip's buses and the block's wires is in neither the SPEF nor the
Liberty views.

Supply
------

``VDD`` and ``VSS`` are 18 vertical M7 straps each, 0.544 um wide, from y 2.151
to 221.139 um, all outside the reserved bands. They are the block's supply pins.

.. list-table::
   :header-rows: 1

   * - Rail
     - Left edges of the straps (um)
   * - ``VDD``
     - x 11.804 + 14.84 k for k = 0 to 17 (the last at 264.084)
   * - ``VSS``
     - x 3.000, and 16.751 + 14.84 k for k = 0 to 16 (the last at 254.191)

The chip's grid connects to them from M8, with straps across the macro and vias
at each crossing. Every strap of a rail must be connected, because the block's
analysis held each one at the supply over its whole length.

The specification's limit is a static drop of 2.5% of the supply on each rail
(15.75 mV at 0.63 V), and the block's drop is measured from its M7 straps. If
the 2.5% stands for the whole path from the chip's supply to the cells, the
chip's grid may add the rest up to the straps, at the worst point of any strap:

.. list-table::
   :header-rows: 1

   * - Rail
     - Block, from its M7 straps
     - Left for the chip's grid up to the straps
   * - ``VDD``
     - 1.00% (6.3 mV)
     - 1.50% (9.5 mV)
   * - ``VSS``
     - 1.00% (6.3 mV)
     - 1.50% (9.5 mV)

Both block figures are worst at a clock buffer of the tree's third level
(x 75.4, y 174.2 um). The block draws 111.1 mW on the workload at the slow
corner, about 176 mA on each rail at 0.63 V, and 70.3 mW of it in the SRAMs.
These figures come from the release run of release 1.3 and equal release 1.2's
to 0.05 mW, and they are estimates because the SRAM power is (see Estimates).

Clock and timing
----------------

``clk`` enters on M4 at the west edge. It runs at 1.485 GHz (673 ps) in
functional mode and at up to 200 MHz (5 ns) in scan shift. The block's
constraints take 20 ps of setup and 8 ps of hold uncertainty and 5% on-chip
variation, with 10% on the SRAM macros. Each input is driven by a
``BUFx4_ASAP7_75t_R``, and each output carries a load of 5 fF.

Every port is registered inside the block. A budget is the largest delay
outside the block and binds in both directions, the ready signals too. It
counts from the mean clock arrival at the block's port registers. The smallest
delay outside is taken as 0 ps.

.. list-table::
   :header-rows: 1

   * - Ports
     - Partner
     - func (ps)
     - shift (ps)
   * - ``cb_*``
     - Pre-processor
     - 270
     - 1,000
   * - ``rf_*``, ``rq_*``
     - Frame-store DMA
     - 300
     - 1,000
   * - ``res_*``
     - Mode decision
     - 335
     - 1,000
   * - ``rst_n``
     - Reset source
     - 300
     - 1,000
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - Tester
     - 300
     - 1,000

The chip's clock tree must therefore clock each partner register at the same
time as the block's port registers, that is, later than the ``clk`` pin by the
block's insertion delay:

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean arrival at the port registers (ps)
   * - SS
     - 256.9
   * - TT
     - 201.4
   * - FF
     - 171.9

Both modes have the same figures, which come from the release run of release
2.0 (release 1.3: 254.2, 199.5 and 170.8 ps). No port register is more than
28.3 ps from the mean at any corner (release 1.3: 21.4 ps), against a limit of
33.65 ps in functional mode, 5% of the period. In that run every port met its
budget in both modes. At the slow corner the worst output had +74.8 ps of
setup (``res_tdata[59]``). The worst hold at a port is +17.3 ps at the fast
corner, from ``rf_tdata[89]`` into the refill buffer. The block's worst setup
path, +19.0 ps at the slow corner, lies inside it, from a pair register of the coarse array into the magnitude
of the coarse select (``x_cross[9]``). The worst hold inside, +10.3 ps at the
fast corner, is on a scan input of fine group 0.

Boundary timing of the views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table below gives the port figures of the three Liberty views that
``make handoff`` writes from the layout of release 2.0. They differ from
release 1.3's by up to 69.7 ps (section Changes in release 2.0), so every view
must be read again. Each figure is the worst of its port group at
20 ps of transition on ``clk`` and on the inputs and 5 fF of load on the
outputs. It counts from the clock edge at the ``clk`` pin, so it includes the
clock insertion delay of the block, which the ``clk`` row gives over all its
registers. The partner clock window is the span after that edge in which the
registers of the partner must be clocked for every port of the group to meet
its budget, with 20 ps of setup and 8 ps of hold uncertainty. The budgets
assume that these registers are clocked together with the port registers of
the block, and the mean arrivals at the port registers in the table above
(256.9, 201.4 and 171.9 ps) lie inside every window of their corner.

.. The table is printed by scripts/boundary_table.py from the Liberty views,
   and make handoff writes it to build/handoff/logs/boundary.rst.

.. list-table::
   :header-rows: 1

   * - Ports
     - Figure
     - Budget (ps)
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk``
     - insertion delay
     -
     - 219.3 to 294.2
     - 172.7 to 233.5
     - 143.5 to 202.2
   * - ``cb_*``
     - setup
     - 270
     - 54.0
     - 5.7
     - -19.9
   * - ``cb_*``
     - hold
     - 0
     - 164.6
     - 140.6
     - 128.0
   * - ``cb_*``
     - clock to output
     - 270
     - 442.3 to 474.2
     - 323.5 to 342.8
     - 257.0 to 270.1
   * - ``cb_*``
     - partner clock window
     -
     - 172.6 to 329.0
     - 148.6 to 315.5
     - 136.0 to 249.0
   * - ``rf_*``
     - setup
     - 300
     - 40.7
     - -6.7
     - -26.8
   * - ``rf_*``
     - hold
     - 0
     - 170.2
     - 140.0
     - 130.0
   * - ``rf_*``
     - clock to output
     - 300
     - 456.8 to 475.1
     - 340.6 to 351.8
     - 275.0 to 282.8
   * - ``rf_*``
     - partner clock window
     -
     - 178.2 to 312.3
     - 148.0 to 332.6
     - 138.0 to 267.0
   * - ``rq_*``
     - setup
     - 300
     - 0.6
     - -19.0
     - -29.4
   * - ``rq_*``
     - hold
     - 0
     - 160.6
     - 136.5
     - 124.8
   * - ``rq_*``
     - clock to output
     - 300
     - 398.0 to 503.4
     - 297.3 to 370.7
     - 239.6 to 295.6
   * - ``rq_*``
     - partner clock window
     -
     - 168.6 to 352.4
     - 144.5 to 289.3
     - 132.8 to 231.6
   * - ``res_*``
     - setup
     - 335
     - -45.6
     - -37.4
     - -32.8
   * - ``res_*``
     - hold
     - 0
     - 170.2
     - 137.8
     - 118.8
   * - ``res_*``
     - clock to output
     - 335
     - 398.3 to 473.7
     - 301.9 to 356.2
     - 248.2 to 293.0
   * - ``res_*``
     - partner clock window
     -
     - 178.2 to 363.6
     - 145.8 to 293.9
     - 126.8 to 240.2
   * - ``rst_n``, ``scan_in``, ``scan_out``
     - setup
     - 300
     - 5.6
     - -29.6
     - -47.7
   * - ``rst_n``, ``scan_in``, ``scan_out``
     - hold
     - 0
     - 179.0
     - 145.7
     - 130.4
   * - ``rst_n``, ``scan_in``, ``scan_out``
     - clock to output
     - 300
     - 373.1 to 479.3
     - 277.2 to 347.3
     - 223.9 to 274.1
   * - ``rst_n``, ``scan_in``, ``scan_out``
     - partner clock window
     -
     - 187.0 to 347.4
     - 153.7 to 269.2
     - 138.4 to 215.9

In a run with an ideal clock, OpenSTA takes the insertion delay of the ``clk``
row out of these figures, as if the registers of the block were clocked at the
edge itself.

With the shift constraints, OpenSTA passes no clock through a clock gate whose test
enable is held high, so it leaves 25,607 instances behind the gates untimed in
that mode, the 14 SRAM macros and the 136 spare flops among them. With the func constraints it leaves the
136 spare flops untimed for the same reason, since the spare gates' enables
are tied high.

Reset
-----

``rst_n`` must be held low for at least 4 consecutive cycles with ``clk``
running. The engine enters reset two edges after ``rst_n`` is first sampled low
and leaves it two edges after it is first sampled high. In between,
``cb_tready``, ``rf_tready``, ``rq_valid`` and ``res_tvalid`` are low, and no
port accepts a transfer (Colobus-ME interface specification, section Reset).

The DMA channel that serves ``rq_*`` and ``rf_*`` must be reset in the same
cycles, and must cancel every request accepted before the reset with the beats
it has not yet sent. The engine cannot tell a late beat from a new one, and a
beat of an earlier request would corrupt every later window.

The pre-processor and the mode decision need not be reset with the engine. A
reset loses the following:

- a beat accepted in the two cycles before the engine enters reset,
- every block in flight, whose result is never sent,
- row beats that arrive after the reset until the next header or configuration
  beat,
- the configuration, which returns to lambda and penalties of 0 and the full
  ranges, so firmware must send a configuration packet after every reset and
  before the first header,
- the three reference windows, which the first block after the reset reloads
  in full (3 x 720 beats).

The flops have no asynchronous reset, and their state after power-up or scan
shift is arbitrary. Functional operation therefore always starts with a reset.

Scan
----

Full scan uses 16 chains of mux-scan flops, from ``scan_in[i]`` to
``scan_out[i]``, shifted with ``scan_en`` high and ``clk`` at up to 200 MHz.
``scan_en`` also opens every clock gate of the block, and it must be held low in
functional mode. The scan flop has an inverting output only, and each flop
passes on the complement of what it holds. The chains were stitched by location,
chain i taking the i-th column of flops from the west.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops each
     - At ``scan_out``
   * - 0, 2, 4, 6, 9, 11, 13
     - 1,771
     - The complement of the data
   * - 1, 3, 5, 7, 8, 10, 12, 14, 15
     - 1,772
     - The data as shifted in

The chains hold 28,345 flops in all, the 136 spare flops among them, and a
pattern is shifted in 1,772 cycles, 8.9 us at 200 MHz.

Refill DMA
----------

The DMA channel that serves ``rq_*`` and ``rf_*`` must keep these rules
(Colobus-ME interface specification, section Refill request):

- It answers requests in the order in which it accepted them, and never
  interleaves the beats of two requests. A request returns its rectangle row by
  row from the top, left to right, with ``rf_tlast`` on the last beat.
- It takes ``x`` and ``y`` as signed picture coordinates and returns the nearest
  pel inside the picture for every pel outside it. Blocks near every edge ask
  for such pels, and the engine does not know the picture size.
- It does not time out while ``rf_tready`` is low. The engine holds a beat until
  no search needs the word that the beat replaces. That takes up to a whole
  fine pass (1,156 cycles), and longer while the result stream is held.
- It is reset with the engine (see Reset).

The throughput figures of the specification assume the first beat 50 cycles
after a request is accepted and one beat a cycle after that, or 16 bytes a cycle
(23.8 GB/s at 1.485 GHz). In ``test=workload`` of the function checks on
commit 9136e49 (60 blocks, jumps on two references every tenth block
and four block-row changes) the DMA model returned 31,360 beats for 960 requests
in 90,660 cycles. That is a third of a beat a cycle on average (8.2 GB/s), but
the beats come in bursts. A block-row change asks for three window reloads,
2,160 beats, which the engine takes one a cycle. The workload averages 1,511
cycles a block against the required 1,528. A DMA that answers later or sends
more slowly than assumed can therefore cost the engine its throughput.

Estimates
---------

These parts of the views and figures rest on estimates:

- The 14 SRAMs are the platform's fakeram macros, whose timing views are typical
  only. The block's constraints derate them by 10% at every corner, and the
  paths to and from them inside the block remain estimates. No port path
  reaches an SRAM, because every port is registered.
- The SRAM power is a fixed figure a macro (5, 3 and 2 mW), added to what their
  Liberty views give for the workload. Those views charge 1.345 pJ on every
  clock edge whatever ``ce_in`` says, so most of the saving of release 1.2 is
  that energy, spared by clocking each macro only for an access. A compiled
  SRAM that gates its own clock when ``ce_in`` is low would show less of it. The block's power and static drop, and
  so the share of the drop left to the chip, are estimates. The activity comes
  from a simulation without cell delays, and glitch power is left out.
- The SRAMs have no layout of their own. The GDS carries their LEF geometry,
  and the sign-off DRC and LVS took them as black boxes.
