Colobus-ME interface specification
==================================

Colobus-ME takes 16x16 luma blocks on the current-block stream, searches three
reference windows for each, and returns one result beat per block. This document
fixes what is seen at the ports: the beats, their fields, their order, and the
outcome wherever two requests can meet on one address or resource. It is the
reference for the testbench and for the bit-exact model.

All ports are synchronous to the rising edge of ``clk``. Pels are 8-bit unsigned.
A word is 16 pels, with pel ``i`` in bits ``[8i+7:8i]`` (the leftmost pel in the
least significant byte). Motion vectors and predictors are in full pels, signed,
x positive to the right and y positive downwards.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Clock, 1.485 GHz in functional mode, 200 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low
   * - ``cb_tvalid``
     - in
     - 1
     - Current-block stream, AXI4-Stream
   * - ``cb_tready``
     - out
     - 1
     -
   * - ``cb_tdata``
     - in
     - 128
     - Header, row or configuration beat
   * - ``cb_tuser``
     - in
     - 2
     - Beat type (see below)
   * - ``cb_tlast``
     - in
     - 1
     - Last beat of a packet
   * - ``rf_tvalid``
     - in
     - 1
     - Refill data from the frame-store DMA, AXI4-Stream
   * - ``rf_tready``
     - out
     - 1
     -
   * - ``rf_tdata``
     - in
     - 128
     - One word of reference pels
   * - ``rf_tlast``
     - in
     - 1
     - Last beat of a request
   * - ``rq_valid``
     - out
     - 1
     - Refill request to the DMA, valid/ready
   * - ``rq_ready``
     - in
     - 1
     -
   * - ``rq_data``
     - out
     - 48
     - Request rectangle
   * - ``res_tvalid``
     - out
     - 1
     - Result stream, AXI4-Stream, one beat per block
   * - ``res_tready``
     - in
     - 1
     -
   * - ``res_tdata``
     - out
     - 64
     - Result fields
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - Scan chain outputs

Every stream and the request port follow the AXI4-Stream rules: a beat moves in
a cycle where valid and ready are both high, and a source holds valid and its
data until the beat moves. The engine never waits for ``*_tvalid`` before raising ``*_tready``.

Current-block stream
--------------------

``cb_tuser`` gives the beat type.

.. list-table::
   :header-rows: 1

   * - ``cb_tuser``
     - Beat
   * - 0
     - Row of the current block
   * - 1
     - Block header
   * - 2
     - Configuration
   * - 3
     - Reserved, discarded

A block packet is one header beat followed by the 16 rows of the block, top row
first, with ``cb_tlast`` on the last row. A configuration packet is one
configuration beat with ``cb_tlast`` set. ``cb_tlast`` is not checked by the
engine. The decoder takes the 16 row beats that follow a header as that block's
rows. Row beats that arrive with no header before them (after a reset, or after
the 16th row) are discarded. A header or configuration beat that arrives before
the 16th row of a block abandons that block, which then gives no result. A
header that abandons a block opens its own block, and a configuration beat that
abandons one leaves no block open. A reserved beat is discarded wherever it
arrives and does not count as a row. Range fields are compared on all eight
bits before they are limited.

Header beat:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - ``[7:0]``
     - ``block_x``
     - Block column, in blocks (pel x = 16 ``block_x``)
   * - ``[15:8]``
     - ``block_y``
     - Block row, in blocks
   * - ``[27:16]``
     - ``pred0_x``
     - Predictor of reference 0 (short-term), signed
   * - ``[39:28]``
     - ``pred0_y``
     -
   * - ``[51:40]``
     - ``pred1_x``
     - Predictor of reference 1 (long-term), signed
   * - ``[63:52]``
     - ``pred1_y``
     -
   * - ``[75:64]``
     - ``pred2_x``
     - Predictor of reference 2 (golden), signed
   * - ``[87:76]``
     - ``pred2_y``
     -
   * - ``[127:88]``
     - reserved
     - Ignored

Row beat: 16 pels of one row of the block, pel 0 leftmost.

Configuration beat:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Reset value
     - Description
   * - ``[15:0]``
     - ``lambda``
     - 16
     - Rate weight, unsigned
   * - ``[31:16]``
     - ``penalty0``
     - 0
     - Error-propagation penalty of reference 0, unsigned, 0xFFFF excludes
       the reference
   * - ``[47:32]``
     - ``penalty1``
     - 0
     - Penalty of reference 1, 0xFFFF excludes it
   * - ``[63:48]``
     - ``penalty2``
     - 0
     - Penalty of reference 2, 0xFFFF excludes it
   * - ``[71:64]``
     - ``coarse_range_x``
     - 14
     - Coarse range in quarter pels, values above 14 are taken as 14
   * - ``[79:72]``
     - ``coarse_range_y``
     - 6
     - Coarse range in quarter pels, values above 6 are taken as 6
   * - ``[87:80]``
     - ``fine_range``
     - 8
     - Fine range in full pels, both axes, values above 8 are taken as 8
   * - ``[127:88]``
     - reserved
     -
     - Ignored

A configuration beat writes every field at once. The values are copied into a
block when its header is accepted, so a configuration beat applies from the next
header in stream order and never to a block whose header came before it.

A penalty from 0 to 0xFFFE is added to the fine cost of its reference, so
0xFFFE is the largest penalty that counts. A penalty of 0xFFFF excludes its
reference from the blocks that the configuration applies to. The reset value
of 0 excludes nothing, so a reset ends every exclusion. An excluded reference is still refilled and
searched, so the requests, the ready signals and the cycle of every beat are
the same as with any other penalty, but it never wins (section Search).
Release 1.2 and earlier add 0xFFFF to the cost like any other penalty.

The reset value of ``lambda`` is the rate controller's starting weight, at
which the rate term is one cost unit for each MV bit. Releases up to 2.0 reset
``lambda`` to 0. A block whose header is accepted before the first
configuration beat after a reset is searched with the reset value, so its
cost, and its reference and vector where the rate term moves the winner, can
differ from the result of those releases. Every other block is searched as in
release 2.0.

Lambda is also part of the coarse cost, so the coarse winner of such a block
can move. Where it moves across qdx = -11, the line that decides whether the
next slide fetches rows of its new column a second time (section Refill request), the
requests, ``rf_tready`` and the cycle of every later beat can differ from those
of release 2.0.

Result stream
-------------

One beat leaves for every block whose header and 16 rows were accepted, in the
order of the headers.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - ``[7:0]``
     - ``block_x``
     - From the header
   * - ``[15:8]``
     - ``block_y``
     - From the header
   * - ``[17:16]``
     - ``ref``
     - Winning reference (0, 1 or 2), or 3 when every reference is excluded
   * - ``[30:18]``
     - ``mv_x``
     - Motion vector, signed, full pels
   * - ``[43:31]``
     - ``mv_y``
     -
   * - ``[63:44]``
     - ``cost``
     - Cost of the winner, unsigned

When all three references of a block are excluded, its beat has ``ref`` = 3,
``mv_x`` = ``mv_y`` = 0 and ``cost`` = 0xFFFFF, with ``block_x`` and
``block_y`` from the header as usual. The mode decision reads it as a block
with no inter prediction. No other beat has ``ref`` = 3, and a real cost is
always below 0x40000.

Refill request
--------------

The engine asks the DMA for rectangles of its reference pictures.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - ``[1:0]``
     - ``ref``
     - Reference picture (0, 1 or 2)
   * - ``[17:2]``
     - ``x``
     - Left pel column, signed
   * - ``[33:18]``
     - ``y``
     - Top row, signed
   * - ``[37:34]``
     - ``width``
     - Width in words (1 or 9)
   * - ``[44:38]``
     - ``height``
     - Height in rows (16)
   * - ``[47:45]``
     - reserved
     - 0

The DMA returns the rectangle on the refill stream as ``width x height`` beats,
row by row from the top, left to right within a row, with ``rf_tlast`` on the
last beat. Requests are answered in the order in which they were accepted, and
the beats of one request are not interleaved with another's. ``rf_tlast`` is not
checked by the engine.

Coordinates are picture coordinates and may lie outside the picture, which
happens for every block near an edge. The DMA must then return the nearest edge
pel: a pel at (x, y) is read from (min(max(x, 0), W - 1), min(max(y, 0), H - 1))
of the W x H picture. The engine does not know the picture size.

Requests come in two sizes. A window reload asks for the whole 144 x 80 window of
one reference, and a slide asks for one new column of 16 pels. A reference
slides when its window origin has moved by exactly (+16, 0) since the previous
block (abandoned blocks do not count) and reloads otherwise, and always reloads
for the first block after reset. A sliding reference whose coarse winner in the
previous block lies at (qdx, qdy) with qdx = -11 or less fetches window rows
24 + 4qdy to 55 + 4qdy of its new column a second time. Every fetch is cut into
strips of 16 rows. For one block the engine issues the strips of all three
references interleaved, strip by strip (strip 0 of references 0, 1 and 2, then
strip 1, and so on), and then the two strips of each column fetched a second
time, interleaved in the same way. The DMA may
take any number of cycles to answer, and the engine's throughput figures assume
the first beat 50 cycles after the request and one beat a cycle after that.

Search
------

The window of reference r for a block at pel position (bx, by) with predictor
(px, py) is the 144 x 80 region of that reference whose top-left pel is
(bx + px - 64, by + py - 32). Window coordinates (x, y) below count from that
pel, so the co-located block sits at (64, 32).

Coarse search. The quarter window is the 4:1 decimated window: quarter pel
(qx, qy), 0 <= qx < 32 and 0 <= qy < 16, is the rounded mean
``(s + 8) >> 4`` of the 16 pels of window x 8 + 4qx to 11 + 4qx and
y 8 + 4qy to 11 + 4qy. The current block is decimated in the same way to 4 x 4
quarter pels. The coarse candidate (qdx, qdy), -14 <= qdx <= 14 and
-6 <= qdy <= 6, compares the decimated block with quarter pels 14 + qdx to
17 + qdx and rows 6 + qdy to 9 + qdy. Its cost is
``16 * dsad + ((lambda * bits) >> 4)``, where dsad is the sum of the 16 absolute
differences and bits is taken for the vector (px + 4qdx, py + 4qdy).

Fine search. Around each reference's coarse winner (qdx, qdy), the fine
candidate (dx, dy), -8 <= dx, dy <= 8, compares the block with the 16 x 16
window pels whose top-left pel is (64 + 4qdx + dx, 32 + 4qdy + dy). Its vector
is (px + 4qdx + dx, py + 4qdy + dy), and its cost is
``sad + ((lambda * bits) >> 4) + penalty[r]``.

Rate. bits is the sum of the signed Exp-Golomb code lengths of the two components
of the vector minus the predictor. For a component difference v, the code number
is k = 2v - 1 for v > 0 and k = -2v otherwise, and the length is
2 floor(log2(k + 1)) + 1. All sums are exact integers, with no saturation.

Ranges. A coarse candidate with \|qdx\| above ``coarse_range_x`` or \|qdy\| above
``coarse_range_y``, and a fine candidate with \|dx\| or \|dy\| above
``fine_range``, never wins. The candidate at offset (0, 0) is always in range.
Narrower ranges do not shorten the search.

Winner. Within a reference, coarse or fine, the winner has the lowest cost, then
the smaller x^2 + y^2 of its vector, then the first position in raster order
(dy before dx, qdy before qdx). Across references the lowest cost wins, and a tie
goes to the lower reference index. An excluded reference never wins, and among
the others the same rule applies. The result carries the winning reference, its
fine vector and its fine cost, penalty included.

Ordering and shared resources
-----------------------------

Configuration against blocks in flight. A block takes the configuration that
was last written before its header was accepted. Blocks already accepted keep
theirs.

Refill writes against a live search. The engine writes a refill word only when
no fine search that is running or still to start needs the word it replaces. A
beat whose word cannot be written yet is held with ``rf_tready`` low, so the DMA
may see long waits while the engine finishes a search, the longest on a reload.
Every result equals the model's whatever the refill timing.

Stalls against reads in flight. When the result stream is held by
``res_tready`` and a result is due, or a search needs a refill word that has not
arrived, the whole search pipeline stops. No data are lost or repeated, and the
results are equal to the model's. The current-block stream, the refill stream
and the request port keep moving during a stall, within their buffers. How many
blocks the engine takes while the result stream is held is not fixed.

Requests against the DMA order. Each strip of a request for block n is accepted
whole before any request whose beats depend on the search of block n. The DMA's
in-order rule therefore never holds a beat that the search is waiting for
behind a beat that waits for the search.

Reset
-----

``rst_n`` is sampled at each rising edge of ``clk``. It must be held low for at
least 4 consecutive cycles. The engine is registered twice at the reset input,
so it enters reset two edges after rst_n is first sampled low and leaves it two
edges after rst_n is first sampled high. During that time ``cb_tready``,
``rf_tready``, ``rq_valid`` and ``res_tvalid`` are low, and the ports accept no
transfer. A beat accepted in the two cycles before the engine enters reset is
discarded. In the first cycle after the engine leaves reset, ``cb_tready`` and
``rf_tready`` are high, so a beat offered then is accepted, and ``rq_valid`` and
``res_tvalid`` stay low until the first request and the first result.

Reset clears every block in flight, every queue and every window, restores the
configuration to its reset values, and discards results not yet sent. The first
block after reset reloads all three windows. After reset the decoder discards
row beats until the next header or configuration beat.

The engine cannot tell a late refill beat from a new one, so the DMA channel
that serves the refill port must be reset together with the engine: every
request accepted before the reset is cancelled, with its beats not yet sent.

Scan
----

In scan shift mode (``scan_en`` high, ``clk`` at most 200 MHz) the 16 chains
shift from ``scan_in[i]`` to ``scan_out[i]``. The mux-scan flops invert, so a
chain of odd length returns the complement of what was shifted in. In
functional mode ``scan_en`` must be low.
