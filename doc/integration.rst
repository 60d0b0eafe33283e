Integration notes
=================

Colobus-ME is delivered as one flat ASAP7 hard macro with its own 14 SRAM
macros inside. It has one clock, ``clk``, and one synchronous reset, ``rst_n``,
and connects to the pre-processor (current-block stream), the frame-store DMA
(refill request and refill stream) and the mode decision (result stream). The
ports and their beats are specified in Colobus-ME interface specification, and
the design and its derivations in Colobus-ME specification.

Views
-----

The Makefile builds every view from the signed-off layout.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - The full layout, SRAM macros merged
   * - LEF abstract
     - Outline, pins on M4 and M5, supply pins on M7, obstructions on M1 to M6
       over the whole outline and on M7 outside the reserved bands
   * - Liberty
     - One file per corner: slow (SS, 0.63 V, 100 C) and fast (FF, 0.77 V,
       0 C)
   * - Netlist
     - The signed-off Verilog netlist, with scan chains stitched
   * - SPEF
     - Extracted parasitics, for flat timing of the chip
   * - SDC
     - One per mode, ``func`` and ``shift``, with the port budgets below

Placement and pins
------------------

The macro is a rectangle 1.2 times as wide as it is tall, 265.79 x 222.21 um
in the first layout (commit c401594). Each interface sits on the edge that faces
its partner, so the chip places the pre-processor to the west, the frame-store
DMA to the north and the mode decision to the east. The pin positions below are
those of the first layout, measured from the south-west corner of the macro.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer
     - Placed at (um)
   * - North
     - ``rf_*``, ``rq_*``
     - 181
     - M5
     - x 45.8 to 218.6
   * - West
     - ``cb_*``, ``clk``, ``rst_n``
     - 135
     - M4
     - y 4.3 to 108.2
   * - East
     - ``res_*``
     - 66
     - M4
     - y 74.5 to 85.6
   * - South
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 33
     - M5
     - x 9.9 to 255.9

One third of the M7 tracks over the macro is reserved for the chip's display and
frame-store buses. The reserve is a set of evenly spaced vertical bands in which
the block has no M7 shape, as the LEF abstract shows. In the first layout there
are 18 bands, each 4.93 um wide at a period of 14.77 um, the first at x = 4.93
um. The block uses no layer above M7, so M8 and up are free over the whole
macro.

Supply
------

``VDD`` and ``VSS`` are the vertical M7 power straps between the reserved bands.
The chip's grid connects to them from M8 along their length. The block's
static drop limit is 2.5% of the supply on each rail (15.75 mV at 0.63 V),
measured from these straps. That drop adds to the drop of the chip's own grid up
to the straps, so the chip's budget for the block's supply must leave room for
both. The block's analysis takes 5, 3 and 2 mW for each of its SRAM macro sizes
(58 mW in all) and the cell power of the workload run.

The delivered layout reads 170.9 mW on the workload at the slow corner. Its
static drop is 1.67% on VDD and 1.65% on VSS, both worst at the left
current-block SRAM at the west edge, where the grid is denser than elsewhere.
Both figures are estimates, because the SRAM power is.

Clock and timing
----------------

``clk`` runs at 1.485 GHz (673 ps) in functional mode and at up to 200 MHz
(5 ns) in scan shift. The block's SDC assumes 20 ps of setup and 8 ps of hold
uncertainty. Every port is registered inside the block. A budget is the share of
the cycle outside the block. It binds in both directions (the ready signals too)
and counts from the mean clock arrival at the block's port registers. The
chip's clock tree should therefore balance each partner's registers with the
block's port registers. The Liberty views include the block's clock insertion
delay in their arcs, and its value is listed under Figures from sign-off.

.. list-table::
   :header-rows: 1

   * - Ports
     - func (ps)
     - shift (ps)
   * - ``cb_*``
     - 270
     - 1,000
   * - ``rf_*``, ``rq_*``
     - 300
     - 1,000
   * - ``res_*``
     - 335
     - 1,000
   * - ``rst_n``, ``scan_*``
     - 300
     - 1,000

In the sign-off run of the delivered layout every port meets its budget in
both modes. The port registers are within 12.3 ps of their mean clock arrival
(limit 33.65 ps). The worst input path in func, from ``rq_ready``, has +2.8 ps
of setup slack, and the worst output (``rq_data``) +59.4 ps, both at the slow
corner.

Refill DMA
----------

The DMA channel that serves ``rq_*`` and ``rf_*`` must keep these rules (see
Colobus-ME interface specification, section Refill request):

- It answers requests in the order it accepted them, and never interleaves the
  beats of two requests.
- It treats ``x`` and ``y`` as signed picture coordinates and returns the nearest
  edge pel for every pel outside the picture. Blocks near every edge ask for
  such pels, and the engine does not know the picture size.
- It is reset together with the engine and cancels every request accepted
  before the reset, with the beats it has not yet sent. The engine cannot tell a
  late beat from a new one, so a beat of a request made before the reset would
  corrupt every later window.

The engine's throughput figures assume the first beat 50 cycles after a request
and one beat a cycle after that. The DMA may see ``rf_tready`` low for long
spells while a window waits for a running search, and must not time out on it.

Reset
-----

``rst_n`` must be held low for at least 4 cycles with ``clk`` running. The engine
enters reset two edges after ``rst_n`` is first sampled low and leaves it two
edges after it is first sampled high, and its ports accept nothing in between
(see Colobus-ME interface specification, section Reset). The DMA channel is
reset in the same cycles.

The pre-processor and the mode decision need not be reset with the engine, but
they see its effects. A beat accepted in the two cycles before the engine enters
reset is lost, the engine discards row beats until the next header or
configuration beat, and the results of blocks in flight are never sent. The
configuration returns to its reset values (lambda and penalties 0), so firmware
must send a configuration packet after every reset, before the first header.

Scan
----

Full scan uses 16 chains, from ``scan_in[i]`` to ``scan_out[i]``, shifted with
``scan_en`` high at up to 200 MHz. The scan flops invert, so a chain of odd length
returns the complement of what was shifted in. ``scan_en`` also opens every
clock gate of the block. In functional mode ``scan_en`` must be held low.

Figures from sign-off
---------------------

The figures below come from the whole sign-off run of the delivered layout,
built from the files of commit 053c35b.

.. list-table::
   :header-rows: 1

   * - Figure
     - Delivered layout
   * - Die (um)
     - 267.08 x 223.29 (core 262.76 x 218.97)
   * - Placed cells
     - 112,043, 18,624 um2 of standard cells and 18,031 um2 of macros
   * - Power in the workload run (mW)
     - 170.9 at the slow corner (estimate, SRAM power fixed)
   * - Static IR drop, VDD and VSS (% of supply)
     - 1.67 and 1.65 (limit 2.5)
   * - Clock insertion delay to the port registers (ps)
     - 240.7 (slow), 189.8 (typical), 162.9 (fast), mean arrival
   * - Skew between port registers (ps)
     - 12.3 (limit 33.65)
   * - Setup and hold slack, func (ps)
     - Setup +2.8 (slow), hold +6.6 (fast)
   * - Setup and hold slack, shift (ps)
     - Setup +3,630 (slow), hold +6.6 (fast)
   * - M7 reserved bands
     - 18 bands of 4.99 um, at x = 4.93 + 14.85 k um for k = 0 to 17
   * - Scan chain lengths
     - 1,762 or 1,763 flops, 28,200 in all
