Colobus-ME units
================

The engine is built from three units under the top level ``colobus_me``. The
stream unit owns the current-block and result ports, the block slots and the
current-block buffer. The refill unit owns the refill ports, the nine full-pel
window SRAMs and the three quarter-window SRAMs. The search unit owns the
coarse array, the three fine lane groups, the decision and the global stall.
This chapter fixes the signals between them. All are synchronous to ``clk``,
and every SRAM read returns its data two cycles after the request, from the
capture register of its wrapper.

Blocks are numbered m = 0, 1, 2 and so on in header order since reset. Each
unit keeps its own count, and all counts advance in the same order.

Block phases
------------

For each block m:

- S(m), the first fetch: the slide or reload strips of all three references.
  It is requested once the header of m is known and the coarse search of block
  m - 1 has finished for all three references (at once for the first block
  after reset).
- D(m), the second fetch: the new column of each reference whose fine search
  m - 1 covers the departing column (coarse winner qdx <= -11). In that case
  the full-pel words of that reference's S(m) are written only outside the
  rows that F(m - 1) reads (window rows 24 + 4qdy to 55 + 4qdy of the winner
  of m - 1), and D(m) brings those 32 rows of the same column again, as two
  strips of 16 rows from the first of them, and writes them. D(m) is
  requested directly after S(m), the first strips of all its references
  before the second ones.
- C(m), the coarse search, one reference at a time in the order in which their
  quarter windows complete. It needs the decimated current block, the complete
  quarter window, C(m - 1) finished and F(m - 1) started.
- F(m), the fine search of all three references in lockstep. It needs C(m)
  finished for all references, F(m - 1) ended and the three windows of m
  released (S(m) written, D(m) requested).
- The decision, which takes the three fine winners and writes the result.

Write rule. A full-pel word of a slide S(m) is written once F(m - 2) has ended,
and a word of a reload S(m) once F(m - 1) has ended. A word of D(m) is written
once F(m - 2) has ended and F(m - 1) has read its row for the last time (or
has ended). A pass reads row k of its region (k = 0 to 31) for the last time
in the first load of step k for k <= 16 and in the load of row k of step 16
above, so the refill unit keeps for each reference the row after the last such
load (``fine_free``) and writes a D(m) word of a smaller row. Quarter rows of
S(m) are written when they are complete. A beat is held
on the refill stream until all its writes are allowed and queued. Because
S(m) is requested only after C(m - 1), every earlier refill beat can always be
written without waiting for a later one, so the in-order DMA cannot deadlock
the engine.

Underrun. A fine read that targets a word of D(m) not yet written stalls the
search. No other word can be missing when F(m) starts. The words of D(m) are
written in row order, and those written while F(m - 1) runs are counted for
block m, so the window tracker keeps one count for each block parity and
clears it when the pass of the other parity starts.

Port registers
--------------

The top level registers every port but ``scan_en``, which reaches the scan
flops and clock gates through buffers alone. Each input stream (``cb_*``, ``rf_*``)
enters through a two-entry skid buffer whose ``tready`` is a register output,
and each output (``rq_*``, ``res_*``) leaves from a two-entry output buffer
whose ``valid`` and data are register outputs. The units see plain
valid/ready interfaces behind them:

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``refill_valid``, ``refill_data[127:0]``, ``refill_ready``
     - top to R
     - Refill beats (``rf_tlast`` is not used)
   * - ``request_valid``, ``request_data[47:0]``, ``request_ready``
     - R to top
     - Refill requests
   * - ``stream_valid``, ``stream_data[127:0]``, ``stream_user[1:0]``, ``stream_ready``
     - top to S
     - Current-block beats
   * - ``result_valid``, ``result_data[63:0]``, ``result_ready``
     - S to top
     - Result beats

Multi-reference signals are packed arrays, for example
``logic [2:0][11:0] header_pred_x``, with reference r in element r.

Stream unit to refill unit
--------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``header_valid``
     - S to R
     - The oldest block not yet taken by the refill unit has its header and
       16 rows accepted (an abandoned block never reaches either unit)
   * - ``header_block_x[7:0]``, ``header_block_y[7:0]``
     - S to R
     - Its block position
   * - ``header_pred_x[r][11:0]``, ``header_pred_y[r][11:0]``
     - S to R
     - Its predictors
   * - ``header_take``
     - R to S
     - Pulse: the refill unit has taken the header (it is issuing S(m))

Stream unit to search unit
--------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``block_valid``
     - S to C
     - The oldest block not yet taken by the search unit has its 16 rows in the
       buffer and its decimated form ready
   * - ``block_slot[2:0]``
     - S to C
     - Its slot in the current-block buffer
   * - ``block_x[7:0]``, ``block_y[7:0]``
     - S to C
     - From the header
   * - ``block_pred_x[r][11:0]``, ``block_pred_y[r][11:0]``
     - S to C
     - From the header
   * - ``block_lambda[15:0]``, ``block_penalty[r][15:0]``
     - S to C
     - Configuration of the block
   * - ``block_coarse_range_x[3:0]``, ``block_coarse_range_y[2:0]``, ``block_fine_range[3:0]``
     - S to C
     - Configuration of the block, already limited to 14, 6 and 8
   * - ``block_quarter[127:0]``
     - S to C
     - Decimated current block, quarter pel (row i, column j) in byte 4i + j
   * - ``block_take``
     - C to S
     - Pulse: the search unit has copied the record (C(m) starts)
   * - ``slot_release``, ``slot_release_id[2:0]``
     - C to S
     - Pulse: F(m) has read its last current row, so the slot is free
   * - ``row_read``, ``row_slot[2:0]``, ``row_index[3:0]``
     - C to S
     - Read of one current row. Served in the cycle it is presented, ahead of
       the stream unit's own accesses
   * - ``row_data[127:0]``, ``row_valid``
     - S to C
     - The row, two cycles after ``row_read``
   * - ``result_push``, ``result_data[63:0]``
     - C to S
     - One result beat into the result queue
   * - ``result_free[2:0]``
     - S to C
     - Free entries in the four-entry result queue, counting this cycle's pop
       but not this cycle's push

Refill unit to search unit
--------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``quarter_ready[r]``
     - R to C
     - The quarter window of reference r for the oldest block whose coarse
       search of r has not finished is complete
   * - ``quarter_buffer[r]``
     - R to C
     - Which of the two 16-row buffers holds it
   * - ``quarter_read``, ``quarter_ref[1:0]``, ``quarter_select``, ``quarter_row[3:0]``
     - C to R
     - Read of one quarter row. Always served
   * - ``quarter_data[255:0]``, ``quarter_valid``
     - R to C
     - The row, quarter pel qx in byte qx, two cycles later
   * - ``coarse_done[r]``, ``coarse_qdx[r][4:0]``, ``coarse_qdy[r][3:0]``
     - C to R
     - Pulse: C(m) has finished reference r, with its winner (signed)
   * - ``window_released``
     - R to C
     - The three full-pel windows of the oldest block not yet fine-searched are
       released
   * - ``window_base[r][3:0]``
     - R to C
     - Physical column slot (0 to 8) of that window's logical column 0
   * - ``fine_start``
     - C to R
     - Pulse: F(m) starts
   * - ``fine_end``
     - C to R
     - Pulse: the data of the last window read of F(m) have been captured
   * - ``fine_read[r]``, ``fine_row[r][6:0]``, ``fine_slot[r][3:0]``
     - C to R
     - Read of window row y = ``fine_row`` at physical slots s, s + 1 and
       s + 2 (mod 9). Always served, from registers
   * - ``fine_free``
     - C to R
     - With ``fine_read``: the pass reads no row up to y again
   * - ``fine_data[r][383:0]``, ``fine_valid[r]``
     - R to C
     - The three words, slot s in bits ``[127:0]``, two cycles later
   * - ``fine_next_read[r]``, ``fine_next_row[r]``, ``fine_next_slot[r]``
     - C to R
     - The read that will be presented in the next cycle
   * - ``underrun[r]``
     - R to C
     - Combinational: a word of that next read is not written yet

The refill unit writes a reference's window SRAMs only in cycles where
``fine_read`` of that reference is low. ``fine_slot`` and ``fine_next_slot``
are fixed for a whole pass and are set at least one cycle before its first
read. ``fine_data`` is valid only in the cycle of ``fine_valid``.

Full-pel window layout
----------------------

Word (row y, physical slot c) of a reference lies in its macro (y + c) mod 3 at
address 3y + floor(c / 3). Logical column k of the window (pels 16k to 16k + 15)
is physical slot (base + k) mod 9. A reload sets base to 0, and a slide adds 1
and writes the new column 8 into the slot that held the departing column 0.

Quarter window layout
---------------------

Each reference's quarter SRAM holds two buffers of 16 rows, buffer b at
addresses 16b to 16b + 15. Block m's quarter window is written into buffer
m mod 2. A slide builds row qy of the new buffer from row qy of the other
buffer shifted down by four quarter pels, the two carried quarter pels (window
x 136 to 143 of the previous window) and the two new quarter pels (new window
x 128 to 135), and keeps the new column's quarter pels of x 136 to 143 as the
next carry. A reload writes all 32 quarter pels and the carry.

Stall
-----

The search unit registers ``stall`` from the lookahead
``|underrun | (result due next cycle and result_free == 0)`` and keeps one copy
of the register for each fine group, the coarse array, the current-row
broadcast and the decision. A stall freezes every pass counter, lane,
accumulator and broadcast register of the search unit. The refill unit and the
stream unit are never frozen. Every read path of the search unit has a
two-entry skid that takes the data of reads in flight when the stall rises and
delivers them in order once it falls.

Reset
-----

The stream unit registers ``rst_n`` twice and drives one reset register for
each unit (``reset_stream``, ``reset_refill``, ``reset_search``), active high.
Each clock gate's enable is ORed with its unit's reset, so that every gated
register is cleared.
