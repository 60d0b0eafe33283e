Colobus-ME specification
========================

Colobus-ME finds the motion vector of each 16x16 luma block of the 4K encoder.
For every block it searches three reference pictures (0 short-term, 1 long-term,
2 golden) around a predictor per reference. A coarse search on 4:1 decimated
windows picks one candidate per reference, a full-pel search of +/-8 around
each candidate refines it, and the decision returns the cheapest vector with its
reference and cost. The engine is one flat ASAP7 hard macro with 14 SRAM macros
and one clock, ``clk``, at 1.485 GHz (673 ps), and the same layout runs the
chip's faster speed grade at 1.6 GHz (625 ps; section Speed grade of 1.6 GHz).

The ports and their beats are fixed in the Colobus-ME interface specification,
and the signals between the stream, refill and search units in Colobus-ME units.
This document gives the design behind them and derives its sizes and margins.

Size
----

The size is set by ``FINE_LANES`` (L), the fine lanes per reference. Each block
is searched by three fine groups of L lanes and one coarse array of 2L lanes, so
the engine has 5L SAD lanes. The requirements plan L = 8 at about 80,000 placed
cells and accept any L from 4 to 10 once the first synthesis has been counted.
The 80,000 cells are a planning figure. The rule for L is to take the value of
the accepted range whose synthesized count comes nearest the planning figure.

The first synthesis (commit 15f1ca8, slow corner) gave 118,039 cells at L = 8,
107,379 at L = 6 and 95,197 at L = 4. Each step of L adds about 5,700 cells to
some 72,000 that do not depend on L (see the run record Sizing from the first
synthesis), so L = 4 has a fifth fewer cells than L = 8, where the planning
figure expected a third fewer. Since the count grows with L and even the least
value of the range lies above 80,000 cells, the rule gives L = 4, with 20 SAD
lanes.

The RTL was frozen at commit 5b65f35 with L = 4. From there an RTL change needs
a reason from a report, a review or a failing test. The frozen RTL synthesizes
to 95,812 cells and 28,200 flops, with 15,316 um2 of standard cells (88.2% RVT,
11.0% LVT and 0.8% SLVT by cell count). The delivered layout places 111,701
cells, taps and fill aside, most of the increase being buffers of the clock
tree, timing repair and hold repair (sign-off run of the layout of commit
5ae72dc).

The sign-off limits hold a cell ceiling of 160,000, twice the planning figure.
It guards against uncontrolled growth and does not state the size of the design,
which follows from the rule above. The size check of sign-off counts 95,455
cells against it, the synthesized netlist without buffers and ties.

Block flow
----------

Blocks are numbered m in header order. A block goes through five steps, and
consecutive blocks overlap:

#. The stream unit takes the header and the 16 rows of block m into a free slot
   of the current-block buffer, copies the configuration in force into the
   block's record, and reads the rows back once to decimate them to 4 x 4
   quarter pels.
#. The refill unit asks the DMA for the part of each reference window that
   block m does not share with block m - 1 (the first fetch, S(m)). Where the
   window moved by exactly 16 pels to the right this is one new 16 x 80 column
   (a slide, 80 beats), and otherwise the whole 144 x 80 window (a reload, 720
   beats). The rows are decimated on the fly into the quarter window.
#. The coarse array searches the three quarter windows one after another (C(m))
   and returns one winner per reference.
#. The three fine groups search +/-8 full pels around their reference's coarse
   winner in lockstep (F(m)), while the coarse array already works on block
   m + 1.
#. The decision adds the rate and penalty terms, picks the winner across the
   references and pushes one result beat into the four-entry result queue.

Where F(m - 1) still reads the column that the slide of block m replaces, the
refill unit fetches the rows of the new column that F(m - 1) reads a second
time (D(m)), as described under Refill phases.

Pass schedules
--------------

A fine group takes the 17 x 17 positions times 16 rows, 4,624 row-SADs, in the
order (dy, row, dx) with dx fastest, L row-SADs a cycle. A fine pass therefore
lasts ceil(4624 / L) cycles with every lane busy. Because L is below 17, the L
row-SADs of one cycle belong to at most two (dy, row) pairs, so a group holds two
window rows and two current rows and keeps two banks of 17 accumulators (for dy
and dy + 1). Each (dy, row) pair needs one window row of 48 pels (three words),
so a pass makes 272 window reads per reference whatever L is.

The coarse array uses the same scheme in the order (qdy, row, qdx), with 29
positions a row, 2L row-SADs of four quarter pels a cycle and 13 x 4 x 29 =
1,508 row-SADs per reference, so it takes ceil(1508 / 2L) cycles per reference.

.. list-table::
   :header-rows: 1

   * - L
     - SAD lanes
     - Fine pass (cycles)
     - Coarse, three references
     - Nominal interval 4624 / L + 64
     - Steady interval
     - Workload, per block
   * - 4
     - 20
     - 1,156
     - 3 x 189
     - 1,220
     - 1,157
     - 1,511
   * - 5
     - 25
     - 925
     - 3 x 151
     - 988.8
     - 926
     - 1,261
   * - 6
     - 30
     - 771
     - 3 x 126
     - 834.7
     - 773
     - 1,098
   * - 8
     - 40
     - 578
     - 3 x 95
     - 642
     - 585
     - 908
   * - 10
     - 50
     - 463
     - 3 x 76
     - 526.4
     - 500
     - 803

The interval and workload columns are derived under Throughput. For L = 4 to 8
the last two columns are the testbench's figures (``test=steady`` and
``test=workload``), taken before L was chosen and confirmed for L = 4 by the
bench check of the first sign-off run. The L = 10 row remains an estimate.
At L = 4 the testbench measured these pipeline figures, which replace the
estimated depths of 4, 6, 3 and 2 cycles:

.. list-table::
   :header-rows: 1

   * - Figure
     - Cycles
   * - Fine pass, ``fine_start`` to ``fine_end``
     - 1,154
   * - Coarse search of one reference, back to back
     - 190
   * - Result beat after ``fine_end``
     - about 31

Memories
--------

Every SRAM sits behind a wrapper (``sram_window``, ``sram_quarter``,
``sram_block``) whose register captures the macro output in the cycle it
appears, so a read returns its data two cycles after the request.

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Organization
   * - Full-pel window
     - ``fakeram_256x128``
     - 3 per reference
     - Word (row y, physical slot c) in macro (y + c) mod 3 at address
       3y + floor(c / 3), 240 of 256 words used
   * - Quarter window
     - ``fakeram7_64x256``
     - 1 per reference
     - Two buffers of 16 quarter rows, block m in buffer m mod 2 at
       address 16 (m mod 2) + qy
   * - Current block
     - ``fakeram7_128x64``
     - 2
     - Left and right halves of a row (pels 0 to 7, 8 to 15) at address
       slot x 16 + row, eight slots

The nine 16-pel columns of a window are a ring of physical slots (see Colobus-ME
units, section Full-pel window layout). A slide rewrites the one slot that the
window leaves, and a reload rewrites all nine with base 0. Since 9 is a multiple
of 3, any three consecutive slots s, s + 1 and s + 2 (mod 9) of one row lie in
three different macros, so one cycle reads any 48-pel span, and the rows of a
new column rotate over the three macros. A fine region starts at window x
56 + 4 qdx and is 32 pels wide, so it always fits in three consecutive slots.

The quarter window covers window x 8 to 135 and y 8 to 71, which is exactly what
the coarse positions reach. A slide builds each quarter row from the other
buffer shifted by four quarter pels, the two quarter pels carried from the
previous column and the two of the new column (see Colobus-ME units, section
Quarter window layout).

SRAM read path. The macros have a typical view only, with 218 ps from clock to
``rd_out``, which sign-off derates by 10% to 240 ps. The capture register needs
about 40 ps of setup at the slow corner and the clock uncertainty is 20 ps, so
673 - 240 - 40 - 20 = 373 ps remain for the wire from the macro pin, the hold
multiplexer of the capture register and the skew between the macro and the
register (estimate, typical-only view). The capture registers are placed in the
pin channel of their macro to keep that wire short. Address and enable have
50 ps of setup in the typical view (55 ps derated) and are also driven from
registers in the channel.

Refill phases
-------------

Each block has a first fetch S(m), a second fetch D(m) where needed, the coarse
search C(m) and the fine search F(m), with the start conditions and the write
rule of Colobus-ME units, section Block phases. The DMA answers requests in
order, and a beat that cannot be written yet holds the refill stream, so the
order of the requests and the write rule together decide whether the engine can
hang. The reasons that it cannot are these.

Which passes read a slot. The slot that S(m) rewrites is column 0 of window
m - 1, column 1 of window m - 2 and column 2 of window m - 3. A fine region
spans window x 56 + 4 qdx to 87 + 4 qdx, so F(m - 1) reaches column 0 only for
qdx <= -11, F(m - 2) reaches column 1 for qdx <= -7, and F(m - 3) reaches column
2 for qdx <= -3. S(m) is requested after C(m - 1), which starts only after F(m -
2) has started and so after F(m - 3) has ended. F(m - 2) is covered by the write
rule (slide words wait for its end), and F(m - 1) by the second fetch: the slide
writes only the rows that F(m - 1) does not read, and the second fetch writes
each of the others once F(m - 1) has read it for the last time. A reload
rewrites every slot and waits for F(m - 1), after which no earlier pass is
left.

No beat waits for a later beat. Every write waits only for the end of F(m - 2)
or for the reads of F(m - 1). F(m - 1) needs C(m - 1), F(m - 2) and the windows of m - 1
released, which are S(m - 1) written and D(m - 1) requested, and while it runs
it can only stall on words of D(m - 1). All of these beats were requested before
S(m), because the request port is one queue in which D(m - 1) directly follows
S(m - 1) and S(m) waits for C(m - 1). So the passes that the beats of S(m) and
D(m) wait for always read on and finish on earlier beats, and by induction every
beat is written.

A second fetch behind a later reload. Let block n + 1 end a block row and block
n + 2 start the next, with n's coarse winner at qdx = -12 for one reference. F(n)
covers the departing column, so D(n + 1) is needed. If requests were issued as
soon as headers are known, the reload S(n + 2) could reach the DMA before
D(n + 1). Its beats wait for F(n + 1) to end, while F(n + 1) stalls on a word of
D(n + 1) that stands behind them, and the engine hangs. In the phase order D(n +
1) is requested directly after S(n + 1), when C(n) has already given the winner,
and S(n + 2) only after C(n + 1), so the second fetch always comes first.

Block row change. When block n + 1 ends a row and n + 2 starts the next, S(n +
2) is three reloads that wait for F(n + 1). F(n + 1) needs nothing requested
after S(n + 1) and D(n + 1), so it ends, and the reloads follow. The coarse
search of n + 2 waits for its quarter windows as a start condition, never as a
stall, so it cannot freeze F(n + 1).

Quarter buffers. S(m) writes buffer m mod 2, which C(m - 2) read, and reads
buffer (m - 1) mod 2 for the shift. Both are safe because S(m) is requested only
after C(m - 1), which itself followed C(m - 2) and a complete quarter window of
m - 1.

Throughput
----------

The DMA is taken to send the first beat 50 cycles after a request and one beat a
cycle after that (see Colobus-ME interface specification, section Refill
request). The refill unit keeps a write queue of eight words per reference, and
writes a reference's window SRAMs only in cycles without a fine read of that
reference. Headers are taken to be known early, which the eight block slots
allow.

Steady state at L = 8 (slides only). Take t = 0 at the end of F(m - 1). The
beats of S(m + 1) are already waiting on the refill stream, as shown below, and
their full-pel words may be written from t = 1. The strips arrive one beat a
cycle, interleaved by reference, so reference 0's last quarter row (window row
71) is complete with the 200th beat, and references 1 and 2 with the 216th and
232nd, while reference 0 is being searched. C(m + 1) starts at t = 204 and takes
3 x (95 + 6) = 303 cycles, so it ends at t = 507. S(m + 2) is requested at
t = 508 and its first beat arrives at t = 558. F(m) started at t = 2 and its last
read is captured at t = 583, so those beats wait 25 cycles, and the cycle
repeats every 578 + 3 + 2 = 583 cycles. The fine pass sets the interval, and 5
of the 64 cycles of the nominal allowance are used (583 against 642).

Budget inside one fine pass at L = 8:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - S(m + 1) beats up to reference 0's last quarter row
     - 200
   * - Quarter row write and merge (estimate)
     - 4
   * - Coarse search, 3 x (95 + 6)
     - 303
   * - Request and first beat of S(m + 2)
     - 51
   * - Total
     - 558
   * - Fine pass with its start and end
     - 583
   * - Spare
     - 25

The first-beat latency of the DMA can therefore grow to about 75 cycles before
the interval moves, and to about 135 before it reaches 642. During F(m) each
reference's window SRAMs are read in 272 of the 583 cycles, which leaves 311
cycles for its 80 slide words. A reference receives 16 words in 16 cycles and
then none for 32, and its eight-word queue absorbs the burst, so the stream keeps
one beat a cycle (seven words is the least that does at L = 8). The quarter
SRAM of a reference is busy for 52 coarse reads and 32 merge accesses per block,
and the current-block SRAMs for 272 row reads, 16 writes and 16 decimation reads,
304 of the 583 cycles.

The testbench measured 585 cycles at L = 8, two more than derived.

L = 4 and L = 10. At L = 4 the same chain takes 200 + 4 + 3 x (189 + 6) + 51 =
840 cycles against a pass of 1,161, so the interval is 1,161 against 1,220
(1,157 measured). At
L = 10 it takes 200 + 4 + 3 x (76 + 6) + 51 = 501 cycles against a pass of 468,
so the chain and not the pass sets the interval, at about 500 cycles against
526.4. That fits by 26 cycles only, leaves the fine groups idle for about 37
cycles a block, and needs a write queue of at least ten words per reference.
With eight words each reference's writes fall behind the strips, and the
interval becomes about 542, which misses.

Second fetch. When block m's coarse winner of one reference is at qdx <= -11,
S(m + 1) writes the 48 rows of the new column that F(m) does not read, and
D(m + 1) brings the 32 rows of F(m)'s region again, as two strips: region rows
0 to 15 of every such reference, then rows 16 to 31. D(m + 1) follows the 240
beats of S(m + 1), which wait for F(m - 1) to end, so it reaches the head of the
stream about 240 cycles into F(m). F(m) reads region row k for the last time at
step k, one step every 68 cycles at L = 4, and rows 16 to 31 during its last
step, one every 4.25 cycles. The three references pass the same region row in
the same cycle, so the first strips are written by the start of the last step,
and each second strip follows the reads of that step: reference 0's ends as
F(m) ends, reference 1's follows in 16 beats and reference 2's in 16 more, so
reference 2's region row r (16 to 31) arrives r + 1 beats after F(m) ends and
its last beat 32 beats after. F(m + 1) starts 2 cycles after F(m) ends and
waits for these rows only when its winner lies at the right edge (qdx >= 11)
with a qdy larger than F(m)'s by d = 4 to 7, so that its first row is region
row 4d of F(m). With a smaller d it starts on rows that S(m + 1) or the first
strips wrote and reaches region row 16 no sooner than the stream brings it;
with a larger d it starts below F(m)'s region, on rows that S(m + 1) wrote.
When every reference needs the rows at once, F(m + 1) stalls for 4d - 1
cycles, after which the stream brings a row every cycle against one read every
4.25 cycles. In the worst case every reference starts on region row 28 of F(m)
(its qdy larger by 7), which reference 2's second strip brings 29 beats after
F(m) ends, and F(m + 1) stalls for 27 cycles. S(m + 2) waits for the end of
F(m) in any case and follows the last beat of D(m + 1), within the 321 cycles
that the chain has to spare at L = 4. A second fetch therefore adds at most 27
cycles to the interval, which is then 1,157 + 27 = 1,184 cycles at L = 4
against 1,220. In the simulator at commit 2b332f3 ``test=steady``, whose row
alternates left-edge and right-edge winners, measured 1,162 cycles a block, the
ordinary row 1,157, and the three workloads of ``make extra-cases`` 1,511.7,
1,511.0 and 1,510.5 cycles a block against 1,528, the crossed one with no stall
in any pass.

Full reload. A reload of block m waits for the end of F(m - 1), and the strips of
S(m) are interleaved, so the whole stream waits with it. When references 1 and
2 jump, 80 + 2 x 720 = 1,520 beats then arrive one a cycle with no fine pass
running. Reference 2's quarter window is complete 1,432 beats after the release
(4 x 304 + 16 + 144 + 72, less the first 16-beat strip of reference 0, which
went in earlier), its coarse search ends 4 + 101 cycles later, and F(m) starts
1,539 cycles after F(m - 1) ends instead of 2. A jump on two references
therefore costs 1,537 cycles at L = 8. A block row change reloads all three
references, and the last quarter window is complete after 4 x 432 + 2 x 144 + 72
= 2,088 beats, so it costs 2,193 cycles. The first block after reset starts its
fine pass at 50 + 2,088 + 4 + 101 + 1 = 2,244. At L = 4 the coarse searches run
back to back behind reference 0, and the costs are 1,797 and 2,389 cycles.

Workload. The workload has 60 blocks in five block rows of 12, so four row
changes (blocks 12, 24, 36 and 48), and jumps on references 1 and 2 at blocks 10,
20, 30, 40 and 50. At L = 8 it takes

   2,244 + 59 x 583 + 5 x 1,537 + 4 x 2,193 + 581 + 6 = 53,685 cycles,

about 895 cycles a block against 1,528, where the last 6 cycles are the decision
and the result port. At L = 4 the same sum is 2,440 + 59 x 1,161 + 5 x 1,797 + 4
x 2,389 + 1,159 + 6 = 90,645 cycles, about 1,511 a block, which leaves only 17
cycles a block. At L = 10 it is about 803 (estimate). The testbench measured
908 cycles a block at L = 8 and exactly 1,511 at L = 4, so any change that adds
latency to the fine pass control loop must be measured against the 17 cycles.

Stall
-----

One stall freezes the search unit: every pass counter, lane, accumulator and
current-row broadcast stage and the decision pipeline. It is raised for a fine
read of a word of D(m) that is not written yet and for a result that is due
while the result queue is full. D(m) writes only the rows of the region of
F(m - 1), each behind the last read of that pass, so F(m) can meet such a word
only on those rows and only at its start (section Throughput, Second fetch),
unless the DMA is slower than the engine. It is never raised for an incomplete window,
because the coarse array starts a reference only on a complete quarter window
and the fine groups start only on released windows, so a refill that waits for
a running pass can never freeze that pass. A read is not presented while the
stall is high, so the refill unit can write the missing word during the stall.

The search unit computes the stall one cycle ahead from ``underrun`` and
``result_free`` and registers it in seven copies: one for each fine group, one
for the coarse array, one for the broadcast stages, one for the fine pass
control and one for the decision (see
Colobus-ME units, section Stall). Each copy is placed in the region it drives.
The refill unit, the stream unit, the request port and the result queue are never
frozen, so a stall can always end. A read issued before the stall rose still
returns two cycles later, so every frozen read path has a two-entry skid that
keeps those data and delivers them in order once the stall falls.

A skid holds two reads when the stall rises right after reads in two
consecutive cycles without a stall, so the term that raised it was in the
lookahead of the second read's cycle. At L = 4 the coarse array and the fine
groups read in consecutive cycles only at the first two rows of a pass. The
pass sequencer loads a row on its first two records and after that only where
the lane span wraps, which is at most every third record, and a fine group's
next read comes six records after the second. The causes that can meet two
reads in flight are these:

.. list-table::
   :header-rows: 1

   * - Read path
     - Full result queue
     - Underrun
   * - Coarse quarter rows
     - Yes, when a coarse pass starts four cycles before a fine winner meets
       a full queue
     - Never. An underrun waits for a word of D(m), and C(m + 1) starts only
       on the complete quarter windows of S(m + 1), whose beats come after
       every beat of D(m). A quarter window needs at least 72 beats of its
       column, in which time the write queue drains the last words of D(m).
   * - Fine window rows
     - Yes, when a fine pass starts 32 cycles after the one before ends, so
       that its first two reads meet the winner of that pass
     - Never. Underrun is raised only for the lookahead read, and no read
       follows the second one in the next cycle. ``make formal`` proves this
       for the fine pass control at L = 4 and L = 10.

The current rows are read one cycle ahead of the window rows, so an underrun
raised for the second window read of a pass finds both current rows in flight.

Fan-out at L = 8 (estimate, derived before L was chosen). A fine group copy
freezes 8 lanes, 2 x 17 accumulators and about 4 pass counters, 46 enables. As
register bits that is about 8 x 300 lane bits, 544 accumulator bits and 30
counter bits, near 3,000 loads. The lanes and accumulator banks sit behind their
clock gates, so the copy drives about 10 gate enables and some 40 counter and
skid flop enables, which two buffer levels reach. At the slow corner the path is
about 90 ps from clock to output, 2 x 55 ps of buffers, 40 ps of wire inside the
group and 60 ps of gate enable setup, with 20 ps of uncertainty and about 60 ps
by which the gate's clock leads the leaves, 380 ps against 673. Even with every
bit as a flop enable (four buffer levels) it is about 415 ps. A single register
for the whole engine would drive some 18,000 loads across the die in front of
the lookahead logic, which is why each region has its own copy and no multicycle
exception is needed. At L = 4 each group copy freezes half as many lanes. In the
placement of the frozen RTL (commit 5b65f35, seed 7) the worst path through the
stall registers has +75.7 ps of setup slack, and on the delivered layout +71.1
ps (``make stall-paths`` on the layout of commit 5ae72dc).

Cost and decision
-----------------

The coarse and fine costs, the Exp-Golomb rate and the winner order are fixed in
Colobus-ME interface specification, section Search. The fine cost is 18 bits
wide. Its sum reaches at most 245,501 (SAD 65,280, rate 114,686 and penalty
65,535, derived under Reference exclusion), below 2^18 = 262,144, so it never
wraps. The result field is 20 bits wide, and its top two bits are 0 in every
beat but the one for a block with every reference excluded. The tie key
x^2 + y^2 of a vector needs 24 bits, since a component lies within +/-2,112.

Each fine group compares its candidates in raster order and replaces the
incumbent only on a lower cost, or on an equal cost and a smaller x^2 + y^2, so
the first position wins the remaining ties. The coarse array does the same per
reference. The decision compares the references in index order and takes a later
one only on a strictly lower cost. Candidates outside the configured ranges are
still searched and are masked in the comparison, so narrower ranges do not
change the schedule.

Clock, reset and test
---------------------

There is one clock domain. The modes are these:

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``scan_en``
     - Timed paths
   * - func
     - 673 ps
     - 0
     - Functional paths and the ports, with the budgets below
   * - shift
     - 5 ns
     - Free
     - Scan chains, ``scan_en`` into every scan flop and gate test enable,
       and the capture cycle, with 1,000 ps on every port

``scan_en`` changes between shift and capture at the shift clock, so mode
shift leaves it free and times both of its edges, while mode func holds it at
0 and its functional budget binds no path. The port budgets bind in both
directions, ready signals included, and count from the mean clock arrival at
the port registers. The uncertainty is 20 ps for setup and 8 ps for hold, and
the derates are 5%, with 10% on the SRAM macros.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget in func (ps)
   * - ``cb_*``
     - 270
   * - ``rf_*``, ``rq_*``
     - 300
   * - ``res_*``
     - 335
   * - ``rst_n``, ``scan_*``
     - 300

Every port but ``scan_en`` is registered at the boundary (see Colobus-ME
units, section Port registers), so the path between a port and its register
has the period less the budget.

Memory clocks. Each SRAM macro is clocked through its own gate and a buffer at
its clock pin. The clock-tree stage joins the gate to the net of the register
tree that brings the macro clock nearest the registers' mean arrival, and stops
when a macro clock does not come from a gate of its own. The last stage of the
layout checks that again.

Reset. The flops have no asynchronous reset, because the ASAP7 scan flops have
none. ``rst_n`` passes through two input registers, and the second drives the
port registers and one reset register per unit, which synthesis keeps apart to
bound each fan-out. Take edge 0 as the first edge that samples ``rst_n`` low.
The input registers take it at edges 0 and 1. At edge 2 the port registers are
cleared and the unit reset registers are set, and at edge 3 the unit registers
are cleared, including those behind a clock gate, whose enable is ORed with the
unit reset.
The minimum length of 4 cycles makes the reset reach the last register by the
first edge that can sample ``rst_n`` high, so every register is cleared before
the release starts down the same four stages. Every unit register then sees the
reset at four consecutive edges, and the engine leaves reset two edges after
``rst_n`` is first sampled high.

Clock gating. Clock gates are ASAP7 ICG cells behind the ``clock_gate``
wrapper, 103 in all. A gated clock has an edge exactly when the enable of its
gate, latched while ``clk`` is low, is high. Every enable is ORed with a reset
register (the reset term below), so gated registers are cleared in reset, and
``scan_en`` drives the test enable of every gate, so every gate is open in
shift. The enables are timed as clock-gating checks. A gate with a stall term
is closed while that stall copy is high. Outside reset a gate lets its clock
through only in these cycles:

.. list-table::
   :header-rows: 1

   * - Gate
     - Count
     - Registers
     - Clock runs in a cycle where
     - Stall term
     - Reset term
   * - Fine lane group
     - 3
     - Lanes, pass records, shifters and cost selection of the group
     - A pass record is presented (``pass_valid``) or the group was busy in
       the cycle before (``active``)
     - Stall copy of the group
     - ``reset_search``
   * - Coarse array
     - 1
     - Lanes, pass records, shifters and cost selection of the array
     - A record reaches the array (``record_valid[2]``) or the array was busy
       in the cycle before (``active``)
     - Coarse stall copy
     - ``reset_search``
   * - Accumulator bank
     - 8, two in each array
     - The bank's ring of accumulators
     - The bank is written or drained
     - Stall copy of its array
     - ``reset_search``
   * - Window rows
     - 4, one in each array
     - ``window_a``, ``window_b``
     - A window row advances (``window_advance``)
     - Stall copy of its array
     - ``reset_search``
   * - Current rows
     - 4, one in each array
     - ``current_a``, ``current_b``
     - A current row advances (``current_load``)
     - Stall copy of its array
     - ``reset_search``
   * - Current-row broadcast
     - 1
     - The two broadcast stages
     - A row is due from the skid or held in a stage. The stall term is the
       only hold of the two stages, which load at every edge of this clock, so
       an edge in a stall moves a row past the frozen lanes
     - Broadcast stall copy
     - ``reset_search``
   * - Read skid
     - 5, one in each fine group, the coarse array and the broadcast
     - ``head``, ``tail``
     - A read lands (``in_valid``) or the skid holds data (``count != 0``)
     - None
     - ``reset_search``
   * - Block record of the search
     - 1
     - ``record_*``
     - A block is taken (``block_take``)
     - Coarse stall copy, through ``block_take``
     - ``reset_search``
   * - Fine parameters
     - 2, one for each parity
     - ``fine_*`` of the parity
     - A pass of that parity starts (``start_taken`` with ``start_parity``)
     - Pass-control stall copy, through ``start_taken``
     - ``reset_search``
   * - SRAM macro clock
     - 14, one in each SRAM wrapper
     - The macro's ``clk`` pin
     - The macro is read or written (``read_enable | write_enable``, which is
       ``ce_in``)
     - None
     - ``reset_refill``, ``reset_stream`` for the current-block SRAMs
   * - SRAM capture
     - 14, one in each SRAM wrapper
     - ``read_data``
     - A read was issued in the cycle before (``read_pending``)
     - None
     - ``reset_refill``, ``reset_stream`` for the current-block SRAMs
   * - Quarter held beat
     - 1
     - ``held_*`` except ``held_decimate``
     - A refill beat is decimated (``beat_decimate``)
     - None
     - ``reset_refill``
   * - Quarter pair stage
     - 1
     - ``pair_*`` except ``pair_valid``
     - The held beat is valid (``held_decimate``)
     - None
     - ``reset_refill``
   * - Quarter sum stage
     - 1
     - ``sum_*`` except ``sum_valid``
     - The pair stage is valid (``pair_valid``)
     - None
     - ``reset_refill``
   * - Quarter moved stage
     - 1
     - ``moved_*`` except ``moved_valid``
     - The sum stage is valid (``sum_valid``)
     - None
     - ``reset_refill``
   * - Quarter accumulators
     - 1
     - ``accumulator``, ``done_*``
     - The moved stage is valid (``moved_valid``)
     - None
     - ``reset_refill``
   * - Quarter write data
     - 1
     - ``macro_write_data``
     - A quarter row is complete (``row_done``)
     - None
     - ``reset_refill``
   * - Quarter carry
     - 3
     - The carried quarter pels of its reference
     - A quarter row of its reference is complete
     - None
     - ``reset_refill``
   * - Write queue entry
     - 24, eight for each reference
     - The entry
     - A word is pushed into the entry
     - None
     - ``reset_refill``
   * - Port buffer spare entry
     - 3, in the refill, request and result buffers
     - ``spare_data``
     - A beat is taken while the spare entry is empty
     - None
     - ``reset_refill``
   * - Port buffer output
     - 1, in the refill buffer
     - ``out_data``
     - The output is free and a beat is waiting or taken
     - None
     - ``reset_refill``
   * - Block record of the stream
     - 8
     - The header fields of its slot
     - The header of its slot is written
     - None
     - ``reset_stream``
   * - Shadow configuration
     - 1
     - The shadow configuration registers
     - A configuration beat is taken
     - None
     - ``reset_stream``

A gate is therefore stopped while its block is idle, except that a fine group
or the coarse array keeps its clock for one cycle after it goes idle, because
``active`` is registered on the free clock. The gates with a stall term are
stopped for the whole of a stall. The read skids' gates have none, because a
read issued before the stall rose still lands during it and must be kept
(section Stall), and the gates of the stream and refill units and of the port
buffers do not see the stall. The current-block port buffer has
no gate, because its first beat after reset is taken while the engine is still
idle. The output registers of the request and result buffers drive ``rq_data``
and ``res_tdata`` and take the next beat in every free cycle, as in release
1.1, so they have no gate either and the ports keep their values in every
cycle. In reset, with R the first edge that samples ``rst_n`` high, every gate
gives an edge at each of the edges 3 to R + 2. The activity registers, valid
flags and pointers are cleared there, so every gate is stopped from edge R + 3
until the engine has taken a beat on ``cb_*`` or ``rf_*``. Once every block
that was taken has had its result sent and no beat arrives, every gate stays
stopped.

Scan. After the floorplan every flop is replaced by its SDFH mux-scan
equivalent, which has an inverting output. After the first global placement the
flops are stitched by location into 16 chains of equal length (to within one
flop), from ``scan_in[i]`` to ``scan_out[i]``. The chain length follows from the
first scan netlist, and Integration notes, section Scan, gives the chains of the
delivered layout. Synthesis may use only flops that have a scan equivalent.

Floorplan
---------

The core is a rectangle 1.2 times as wide as it is tall, sized for 62%
utilization of macros, cells and taps at the first scan netlist. The macros take

   9 x 16.72 x 84 + 3 x 33.25 x 46.8 + 2 x 16.72 x 21.6
   = 12,640.3 + 4,668.3 + 722.3 = 18,030.9 um2.

The plan took about 13,000 um2 of standard cells at 80,000 cells, which gave a
core of (18,031 + 13,000) / 0.62 = 50,050 um2, or about 245 x 204 um. The
floorplan of release 1.0 sized the core from the synthesized netlist of the
frozen RTL instead. Every flop is counted as the SDFH cell that replaces it in
the scan swap, and the core is rounded to whole rows and sites:

.. list-table::
   :header-rows: 1

   * - Step
     - Figure
   * - Standard cells, flops as SDFH
     - 17,371.4 um2 (15,315.6 um2 as synthesized)
   * - Macros
     - 18,030.9 um2
   * - Taps, one every 25 um of row and one at each end (estimate)
     - About 10,075, 293.8 um2
   * - Core area at 62%
     - (17,371.4 + 18,030.9 + 293.8) / 0.62 = 57,574 um2
   * - Core height at 1.2:1
     - sqrt(57,574 / 1.2) = 219.04 um, rounded to 811 rows of 0.27 um,
       218.970 um
   * - Core width
     - 1.2 x 218.970 = 262.764 um, 4,866 sites of 0.054 um
   * - Core margin
     - 2.16 um (8 rows) on every side
   * - Die
     - 267.084 x 223.290 um, 59,637.2 um2

The specification's limits hold the die area to at most 59,700 um2, which this
outline meets by 62.8 um2. The goal leaves no room for another row. The
unrounded height is 811.26 rows, and about 21 um2 more of scan-netlist area
would round it to 812 rows, a core of 263.088 x 219.240 um and a die of
59,781.7 um2. Such a growth no longer moves the outline, because the outline is
held at the released one (Released outline, at the end of this section).

The delivered layout has this outline, with the core from (2.160, 2.160) to
(264.924, 221.130) um (floorplan of commit 5ae72dc, the same as that of commit 053c35b). The
rows hold 7,753 taps and end caps (226.1 um2), fewer than the estimate, and
after the scan swap cells, taps and macros take 35,628 um2, 61.9% of the core.

::

                    north: rf_*, rq_* (M5)
    +--------------------------------------------------------------+
    | W W W  reference 0 | W W W  reference 1 | W W W  reference 2 |
    | fine group 0       | fine group 1       | fine group 2       |
    |                    | refill unit        |                    |
    |                                                              |
    | C C  stream unit        coarse array        decision,        |
    |                      Q      Q      Q        result queue     |
    +--------------------------------------------------------------+
                    south: scan_* (M5)

    west: cb_*, clk, rst_n (M4)          east: res_* (M4)

The three window SRAMs of each reference (W) form an 84 um band along the north
edge above their fine group, so the window rows reach the alignment logic over a
short distance. Their pins are on one side edge in M4 and face routing channels,
and M5 and above route over them. The refill unit sits below the middle group and
feeds the nine window SRAMs and three quarter SRAMs (Q) over pipelined buses. The
quarter SRAMs form a band along the south edge with the coarse array between
them. The current-block SRAMs (C) and the stream unit sit at the west edge next
to ``cb_*``, and the row broadcast runs east to the three groups through register
stages of equal depth, so every group sees a row in the same cycle. The decision
and the result queue sit at the east edge next to ``res_*``.

Pins. Pins on the north and south edges are on M5 and those on the west and east
edges on M4, both at a pitch of 0.048 um. At one pin per track the 181 north
pins would need 8.7 um, and the table allows four tracks a pin so that their
wires can turn. Every edge has several times the room it needs. The window
macros obstruct M1 to M4 only, so the north pins route down over them on M5. No
west pin stands in front of the current-block SRAMs or the window band. The pins
were placed for release 1.0 within the spans of the table and are held at
those places since (Released outline, at the end of this section). The spans are measured from the
west or south die edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer
     - Length at 4 tracks a pin (um)
     - Edge length (um)
     - Pins placed at (um)
   * - North
     - ``rf_*``, ``rq_*``
     - 181
     - M5
     - 34.8
     - 267.1
     - x 46.0 to 221.0
   * - West
     - ``cb_*``, ``clk``, ``rst_n``
     - 135
     - M4
     - 25.9
     - 223.3, with the window band at the top
     - y 4.3 to 108.7, none from 45.4 to 93.9
   * - East
     - ``res_*``
     - 66
     - M4
     - 12.7
     - 223.3, with the window band at the top
     - y 67.7 to 83.6
   * - South
     - ``scan_*``
     - 33
     - M5
     - 6.3
     - 267.1
     - x 9.9 to 257.2

Layers. Signals use M1 to M7, with the router working from M2 up. One third of
the M7 tracks is reserved for the chip's display and frame-store buses crossing
overhead. The reserve is drawn as M7 routing blockage in vertical bands over the
full height of the die. The bands of release 1.0, which are held, were set
from the die width. The band count is the die width over 15 um, rounded, and
each band is the middle third of its period, with its edges rounded to the M7
track pitch of 0.064 um. This gives 18 bands at a
period of 14.838 um, each 4.928 or 4.992 um wide, the first from x = 4.928 to
9.920 um. Together they take 88.96 um of the 267.084 um die width, or 1,390 of
the 4,173 M7 tracks (33.3%). Because that leaves M7 a third short for the long
broadcast and window routes, those routes are registered and congestion is
judged at global routing.

Released outline. The derivation above is the origin of the outline, and the
flow no longer sizes the die from it. The outline, the layer and rectangle of
every signal pin and the M7 reserve bands of release 1.0 were read once from
that release's floorplan database into the released figures
(``flow/released_floorplan.tcl``, written by
``scripts/write_released_floorplan.tcl``). The floorplan reads the die, the
core, the 415 pins and the 18 bands from them. It reads every pin back after
placing it and stops when one is off its released rectangle or off the tracks
of its layer. It still derives the core from the netlist and prints the derived
core beside the released one, with the starting utilization of the released
core, so that a growth shows in its log.

A larger netlist fills the released core more densely. The floorplan stops
when the scan netlist with its taps would take more than 66% of the released
core, which is the 62% target plus the 4% band that the floorplan check allows.
It also stops when a port is added or removed. Both cases need a new outline or
a new pin, which the chip top level must take over from a new abstract, so they
are made as a new release. Its outline is derived and its pins placed as by
the floorplan script of release 1.0 (commit d99b2ec), and the figures are
written again from the database of that floorplan. They are never edited by
hand.

The floorplan check holds the placed and the final layout to the released
figures: die, core, every pin's layer and rectangle, and the bands, each
exactly in database units. A second run of the check holds the size and every
pin of the LEF abstract to them. Both runs are among the project's own checks
of ``make signoff``, with a third that must fail on a copy of the abstract in
which ``cb_tdata[0]`` stands one M4 track higher.

Power grid
----------

The grid has M1 and M2 rails along the cell rows, vertical M5 and horizontal M6
straps every 5.4 um, and vertical M7 straps 0.544 um wide, which are the block's
supply pins. The M7 straps stand in the free two thirds between the reserved
bands. Each band period holds a VDD strap, and a VSS strap follows each VDD
strap a third of a period later, except the last, where it would fall outside
the core. One more VSS strap stands between the west core edge and the first
band, so each rail has 18 straps in the delivered layout, at a pitch of
14.84 um. The M5 straps also cross the macros and connect their M4 supply pins.
The static drop must stay within 2.5% of the supply on each rail, which is
15.75 mV at 0.63 V. For the IR analysis each SRAM takes a fixed power:

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Power each (mW)
     - Current each at 0.63 V (mA)
   * - ``fakeram_256x128``
     - 9
     - 5
     - 7.9
   * - ``fakeram7_64x256``
     - 3
     - 3
     - 4.8
   * - ``fakeram7_128x64``
     - 2
     - 2
     - 3.2

These 58 mW (92 mA) are estimates. Sign-off adds them to the power that the
SRAMs' typical-only Liberty views give for the activity of the workload run,
which also sets the standard-cell power, so the power and the drop are estimates
too.

The west VSS strap is there because the current-block SRAMs at the west edge
otherwise draw their ground current over the M5 and M6 straps to the first M7
strap east of them. Without it the first sign-off run (layout of commit
c401594) measured 3.18% (20.0 mV) on VSS at the right current-block SRAM
(``u_stream.u_buffer.u_block_right``).

The sign-off run of the layout of commit 5ae72dc measured 171.2 mW on the
workload at the slow corner, 116.5 mW of it in the SRAMs. The static drop was
1.68% (10.6 mV) on VDD and 1.65% (10.4 mV) on VSS, both worst at the left current-block SRAM, with every M7 strap held at the
supply.

.. figure:: images/grid.png
   :alt: Power grid of colobus_me with the vertical M5 and M7 straps, the
         horizontal M6 straps, the M7 reserve bands and the SRAM outlines

   Straps on M5 to M7 of the final layout, drawn by ``make picture``. The M1
   and M2 rails are left out.

Power
-----

Release 1.1 draws 171.2 mW on ``test=workload`` at the slow corner in mode
func, as the sign-off power check reports it in the release run (``make
signoff`` in a fresh clone of commit eff670e).
The SRAM models take 116.5 mW of it and the standard cells 54.75 mW:

.. list-table::
   :header-rows: 1

   * - Part
     - mW
   * - SRAM clock pins, 3.991 mW in each of the 14 macros
     - 55.88
   * - SRAM leakage
     - 1.80
   * - Other SRAM pins
     - 0.82
   * - Fixed SRAM power of the limits (5, 3 and 2 mW a macro)
     - 58.00
   * - Registers on the free clock (9,186)
     - 13.99
   * - Registers behind a clock gate (19,014)
     - 17.21
   * - Clock tree
     - 12.37
   * - Combinational cells
     - 11.18
   * - In all
     - 171.25

The standard cells leak 1.06 mW, which is part of their groups. By unit the
three fine groups draw 30.6 mW, the refill unit 12.3 mW and the coarse array
5.7 mW (see the run record Power by unit on the workload). The fakeram views
charge 1.345 pJ at the clock pin on every clock edge whatever ``ce_in`` says,
and every macro clock of release 1.1 runs free, which gives the 3.991 mW a macro
at the 1.4837 GHz of that run (90,867 cycles in 61,244.7 ns).

Revision 1.2 keeps the function cycle for cycle and gates the clocks of the
SRAMs and of the register groups that load on a known condition (section Clock,
reset and test). The targets on the same workload are at most 45.0 mW for the
standard cells (``power_mw`` less ``macro_power_mw``) and at most 125 mW for
``power_mw``.

Load rates. ``make load-rates`` runs the workload with a monitor bound into
the design that counts, for each register group, the cycles in which it must
load and, for each SRAM, the cycles with ``ce_in`` high. It was run on the RTL
of release 1.1 (``LOAD_RATES_COMMIT=eff670e``) and on the RTL of commit dd22900,
which holds all 105 gates, and both give the same count in every group. Every
new gate of commit dd22900 gives exactly the loads of its group plus the seven
edges of reset. The two gates of that commit on the request and result output
registers were then taken out again, because those registers drive ports (see
Clock gating), which leaves 103. The estimate below still counts them, about
0.1 mW of the port buffers' row. The counts of each instance are in the run record Load rates on
the workload.

Rule. The clock-pin power of a register is taken as the least internal power of
a free register of the same cell in the per-instance report of the release 1.1
sign-off run (1.284 uW for ``SDFHx1_ASAP7_75t_R`` at a clock in every cycle),
times the share of cycles in which its clock runs. Gating a group saves its
clock-pin power times one minus the ratio of the new clock rate (the share of
cycles in which its gate's enable is high) to the old one. The rest of a
register's power moves with its data and stays. The free clock tree draws 6.655
mW for 9,249 clock pins, 0.720 uW a pin (0.625 uW counting its leaf cells
alone), and a gated branch 0.651 uW a register at a clock in every cycle. A
group that leaves the free tree saves its pins' share of the tree, less its
branch at the new rate and less the new gate (3.04 uW with its own pin on the
tree). An SRAM saves its clock-pin power times one minus its access rate. ``make
power-plan`` applies the rule to every group of the release 1.1 netlist and
fails where the netlist and the RTL count a group differently. At commit dd22900
it gave these figures (in mW, release 1.1 layout, ``make power-plan POWER_RUN=``
the build folder of the release 1.1 sign-off run):

.. list-table::
   :header-rows: 1

   * - Part
     - Registers
     - Release 1.1
     - Clock then
     - Clock now
     - Saving at the registers
     - Saving in the clock tree
   * - SRAM clock pins
     - 14 macros
     - 58.50
     - Every cycle
     - 5.4% to 22.1%
     - 45.84
     - 
   * - SRAM capture
     - 2,048
     - 3.74
     - Every cycle
     - 4.3% to 19.0%
     - 2.32
     - 1.26
   * - Read skids
     - 2,304
     - 3.23
     - Every cycle
     - 10.3% to 18.0%
     - 2.48
     - 1.40
   * - Block record
     - 294
     - 0.41
     - Every cycle
     - 0.07%
     - 0.39
     - 0.21
   * - Fine parameters
     - 420
     - 0.58
     - Every cycle
     - 0.03% a parity
     - 0.54
     - 0.30
   * - Quarter builder
     - 1,009
     - 1.45
     - Every cycle
     - 3.2% to 33.5%
     - 1.02
     - 0.56
   * - Refill, request and result port buffers
     - 480
     - 0.77
     - Every cycle
     - 0.07% to 34.5%
     - 0.54
     - 0.27
   * - Window and current rows
     - 2,880
     - 2.98
     - 76.8% (fine), 39.5% (coarse)
     - 18.0% (fine), 10.5% (coarse)
     - 1.96
     - 0.97
   * - In all
     - 9,435 and 14 macros
     - 71.66
     - 
     - 
     - 55.08
     - 4.96

The free registers that revision 1.2 gates (6,555 of the 9,186) save 7.3 mW at
the registers and 4.0 mW in the tree, and the window and current rows 2.9 mW in
all. The SRAMs come to 70.66 mW, of which 12.66 mW remain at their pins. The
standard cells come to 54.75 - 9.24 - 4.96 + 0.04 = 40.60 mW (41.22 mW if the
tree gains only at its leaves), and ``power_mw`` to 111.25 mW (111.88 mW),
against 45.0 and 125 mW. The combinational power is taken as unchanged.

Where the estimate is weakest. With no gain in the clock tree the standard
cells would come to 45.7 mW, over the target, so the result rests on the tree
giving at least 0.7 mW of the 4.3 to 5.0 mW estimated. The tree figure spreads
the free tree evenly over its pins, while the tree that the layout of revision
1.2 builds around 103 gates may keep more of its trunk. The clock-pin figure of
each cell comes from its quietest free register, and synthesis of the new RTL
will remove the data-enable multiplexers ahead of gated registers and add
enable logic, neither of which is counted. The activity is that of the RTL
simulation without glitches, on the workload alone. The SRAM gain is the
clock-pin energy of the fakeram model, which charges 1.345 pJ on every clock
edge whatever ``ce_in`` says. A compiled SRAM that gates its own clock when
``ce_in`` is low would show less of that gain. The synthesized netlist of
revision 1.2 must therefore be measured with the workload activity before
layout.

Measured on the synthesized netlists with their own workload activity (``make
power-synth``, run record Power of the synthesized netlist on the workload),
revision 1.2's registers draw 34.4% less than release 1.1's and its SRAM pins
11.95 mW before layout. Carried to the layout with this estimate's clock tree,
the standard cells come to 39.2 to 43.6 mW, so the estimate holds. The layout
of release 1.2 gives 40.78 mW in standard cells and 111.06 mW in all in its
release run, against the estimate's 40.60 and 111.25 mW, with 9.32 mW in the
clock tree against 12.37 mW in release 1.1 (run record Power recovery of
revision 1.2).

Reference exclusion
-------------------

Firmware learns from the receiver's loss reports when a reference picture is
lost at the far end, and the encoder must then stop predicting from it.
Release 1.2 can only add a penalty of at most 65,535, and a penalized reference
still wins when the others cost more. Revision 1.3 therefore lets a penalty of
0xFFFF exclude its reference. The chip top level already holds the views of
release 1.2, so the change is made as a functional ECO on the routed layout of
release 1.2 and not as a new layout from synthesis.

Function. A penalty of 0xFFFF excludes its reference from every block whose
header follows the configuration beat, and penalties from 0 to 0xFFFE count as
before. An excluded reference never wins, and among the others the lowest cost
wins with a tie to the lower index. A block with all three references excluded
gives a beat with ``ref`` = 3, a zero vector and a cost of 0xFFFFF (Colobus-ME
interface specification, section Result stream). The search, the refill
requests, the ready signals and every cycle are those of release 1.2. An
excluded reference is still refilled and searched, so bandwidth and power do
not fall. The configuration run of release 1.2 sets all three penalties to
0xFFFF for blocks (5, 1) and (6, 1), whose beats become ``ref`` = 3 in revision
1.3.

Cost mark. No register and no port is added. Each fine select loads ``cost5``
with the three-input sum ORed with 0x3FFFF when the block's penalty
(``penalty4``) is 0xFFFF. Every candidate of an excluded reference then costs
0x3FFFF, and so does its winner (``best_cost``, the fine select's
``winner_cost``). No real cost reaches that value:

.. list-table::
   :header-rows: 1

   * - Term
     - Largest value
     - Reason
   * - SAD
     - 65,280
     - 256 pels of at most 255
   * - Rate
     - 114,686
     - (65,535 x 28) >> 4. A component difference reaches +/-64 in x
       (4 x 14 + 8) and +/-32 in y (4 x 6 + 8), whose codes are 15 and 13
       bits long
   * - Penalty that counts
     - 65,534
     - 0xFFFE
   * - Real cost
     - 245,500
     - Below 0x3FFFF = 262,143

With a penalty of 0xFFFF the 18-bit sum reaches 245,501 and does not wrap
ahead of the OR. The decision's lowest-cost compare therefore ranks an excluded
winner below every real cost without a change. The decision recognizes three
winner costs of 0x3FFFF and, when it takes such a block, loads ``result_data``
with the all-excluded beat. The top two bits of the cost field ([63:62] of the
beat) are 0 in release 1.2, but ``result_data``, the result queue and the
result port buffer keep them as registers, which now carry the ones of
0xFFFFF.

Gate-level patch. The ECO adds to the routed netlist of release 1.2 a patch
written from the difference of the RTL, not from a new synthesis. The
scan flops have an inverting output only, so each AND of register bits is
built from NOR gates on the inverted outputs.

.. list-table::
   :header-rows: 1

   * - Place
     - Cells
     - Function
     - Count
   * - Each fine select
     - 4 NOR4, 1 AND4
     - ``penalty4`` equal to 0xFFFF (16-input AND)
     - 5
   * - Each fine select
     - 18 OR2
     - Between the cost adder's outputs and the D inputs of ``cost5``
     - 18
   * - Three fine selects
     -
     -
     - 69
   * - Decision
     - 13 NOR4, 1 NOR2, 4 + 1 AND
     - The three winner costs equal to 0x3FFFF (54-input compare)
     - 19
   * - Decision
     - 1 AND2, 1 NAND2
     - The compare joined with ``take``, in both polarities
     - 2
   * - Decision
     - 26 AND2
     - ``mv_x`` and ``mv_y`` cleared
     - 26
   * - Decision
     - 2 OR2
     - ``ref`` set to 3
     - 2
   * - Decision
     - 2 OR2
     - Cost bits [63:62] set
     - 2
   * - Decision
     -
     -
     - 51
   * - In all
     -
     -
     - 120

The AND2 and OR2 gates on ``result_data`` follow its existing load-enable logic
and act only while ``take`` is high, so a register that holds keeps its value.
Cost bits [61:44] need no gate, because with three equal costs the choice is
reference 0, whose cost is already 0x3FFFF. The ECO may add buffers on the new
nets.

Touched nets. A net is touched when it is new or when it gains or loses a load:

.. list-table::
   :header-rows: 1

   * - Nets
     - Change
     - Count
   * - Outputs of the new cells
     - New
     - 120
   * - ``penalty4`` of the three fine selects
     - Gain a NOR4 input
     - 48
   * - Cost adder outputs
     - Move from a D input of ``cost5`` to an OR2 input
     - 54
   * - Winner costs
     - Gain a NOR input
     - 54
   * - ``take`` of the decision
     - Gains the AND2 and NAND2
     - 1
   * - D nets of ``result_data``
     - Move from the D input to an AND2 or OR2 input
     - 30
   * - In all
     -
     - 307

The ECO level's goals allow twice the patch, 240 added cells, and twice the
touched nets, 614 rerouted nets, which leaves room for buffers on the new nets
and for nets whose wires the router must rebuild to reach a new pin.

Timing. Two paths gain a gate level inside the cycle. In each fine select the
sum of ``sad4``, ``rate4`` and ``penalty4`` passes one OR2 more on its way into
``cost5``. The mark itself reaches the OR2 through two gate levels and a
fan-out of 18, which is shorter than the adder. In the decision the path from
the winner costs through the lowest-cost compare and the choice mux into
``result_data`` gains an AND2 or OR2 after the mux. The new compare reaches
those gates through three levels and the AND2 or NAND2 that joins ``take``,
which drive 4 and 26 of them. ``take`` comes from the decision's stall copy, so the
second path is also a stall path and, like every stall path, must close in one
cycle with no exception (section Stall).

The new loads cost more than the gates. With each cell placed at the mean of
the pins that it joins, ``cost5`` lost 53 ps of setup slack at SS (59.3 to
6.5 ps) and ``result_data`` 65 ps (42.9 to -22.4 ps): a NOR input and its wire
on the inverting output of each ``penalty4`` and ``best_cost`` flop slowed
that flop by about 15 ps, and on ``result_data[27]`` the AND2 went behind the
hold buffer that drives D. The ECO therefore places each OR2 and AND2 on a D
input beside its register, puts the gate ahead of a hold buffer that drives D
alone, and swaps the flops that gain a load to their SLVT flavour, which has
the same footprint and pins (83 of the 102, the others being SLVT already).
The SLVT share rises from 7.6% to 7.8%.

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Release 1.2, SS setup
     - ECO, SS setup
     - Release 1.2, FF hold
     - ECO, FF hold
   * - ``cost5`` of the three fine selects
     - +59.3 ps
     - +39.9 ps
     - +34.6 ps
     - +41.7 ps
   * - ``result_data``
     - +42.9 ps
     - +26.5 ps
     - +21.3 ps
     - +24.7 ps

The figures are the layout stage's own reports on extracted wires
(``build/eco/flow/reports/exclusion_before.rpt`` and ``exclusion_after.rpt``).
The sign-off command's worst setup slack of the whole layout is +30.0 ps
against +38.6 ps in release 1.2, and the stall paths keep at least +59.1 ps,
+92.9 ps from the decision's stall copy (run record Reference exclusion ECO).

ECO method. This paragraph and the next describe release 1.3 (commit
6210496). From revision 2.0 on the change stands in ``rtl/``, the model and
the cases, and the ECO's targets, patches and script have left ``main``
(section Base layout with spare cells). Release 1.2's RTL, testbench, model,
cases, constraints and flow scripts stay as they are, so that ``make`` rebuilds its routed database with
the same digests and the lock check passes. Every change of revision 1.3 to
RTL, model, cases or bench is a patch in ``eco/``, which ``make eco-source``
applies in name order and without fuzz to a copy in the build folder. Cases
written by the patched model stand in ``eco/cases`` and replace those of the
copy. The copy's design description names the copy's files from the
project's root, where the sign-off command runs, and the patched bench must read
the patched cases of the copy (EX-1). ``make eco-synth`` synthesizes the copy
with release 1.2's synthesis script and settings into a folder of its own, and
that netlist is the ECO level's synthesized netlist, which equivalence and gate
simulation read (EX-2).

The ECO script reads release 1.2's final database and its parasitics, adds the
cells of the patch in free sites near their loads with every start cell locked,
reroutes only the touched nets, repairs antennas, removes the fill and places
it again around the new cells, and writes the GDS. New cells may be sized
freely. A start cell keeps its footprint and changes only by a swap of
threshold flavour within the SLVT share (at most 32% of cells), which keeps its
routing. A start cell that must grow is listed under ``except`` in the frozen
table with its reason (EX-4). The scan chains, the clock tree, the outline, the
pins and the M7 reserve bands stay those of release 1.2. The project's own
equivalence run must prove the ECO's final netlist equal to the patched RTL
with ``scan_en`` at 0.

Sign-off level. The ECO level has a sign-off configuration of its own, which
includes the same locked limits and reads the patched copy. Its frozen table
starts from release 1.2's final database:

.. list-table::
   :header-rows: 1

   * - Key
     - Setting
   * - ``start``
     - Release 1.2's final database
   * - ``keep``
     - ``ports``, ``pins``, ``pin_order``, ``outline``, ``clock_tree`` and
       ``placement``
   * - ``except``
     - None. The fill is removed and placed again around the new cells, but
       the placement keep does not count fill cells

Its goals add these to the two power goals of release 1.2 (45.0 and 125 mW).
The power figures of release 1.2 are those of its release run (``make
signoff`` in a fresh clone of commit 3a4dd08).

.. list-table::
   :header-rows: 1

   * - Figure
     - At most
     - Derived from
   * - ``cells_moved``
     - 0
     - Every start cell is locked
   * - ``cells_added``
     - 240
     - Twice the 120 cells of the patch
   * - ``nets_rerouted``
     - 614
     - Twice the 307 touched nets
   * - ``eco_power_mw`` (``power_mw``)
     - 112.2 mW
     - 111.06 mW of release 1.2 plus 1%, to 0.1 mW
   * - ``eco_standard_cell_power_mw`` (``power_mw`` less
       ``macro_power_mw``)
     - 41.2 mW
     - 40.78 mW of release 1.2 plus 1%, to 0.1 mW

Tests. The bench has twelve runs at most and all are taken, and an extra bench
does not count at a release. The exclusion cases therefore go into the cases
of existing runs, written again by the patched model:

.. list-table::
   :header-rows: 1

   * - Case
     - Cases folder
     - Runs
   * - One, two and three references excluded
     - ``config``
     - ``test=config``
   * - A penalty of 0xFFFE, which counts and does not exclude
     - ``config``
     - ``test=config``
   * - An exclusion set and cleared in mid-stream, each from the next header
     - ``config``
     - ``test=config``
   * - Blocks (5, 1) and (6, 1) with all three penalties at 0xFFFF, now
       ``ref`` = 3
     - ``config``
     - ``test=config``
   * - A reset ending every exclusion
     - ``reset``
     - The four reset runs
   * - A stall while a block with an excluded reference is decided
     - ``backpressure``
     - ``test=backpressure``

Release 1.2's RTL must fail the new ``test=config``, in which blocks (5, 1) and
(6, 1) give ``ref`` = 2 with cost 84,168 and ``ref`` = 1 with cost 93,025.
The ECO level's gate simulation must pass every run on both netlists, its
synthesized netlist and the ECO's final one, and its mutants are drawn on the
patched RTL.

Lockstep with release 1.2. A lockstep bench runs every run with release 1.2's
RTL (commit 3a4dd08) beside the patched design, in the same way as the lockstep
with release 1.1, and every port must be equal in every cycle. Release 1.2's
``res_tdata`` is first mapped, in every cycle whether valid or not, from the
beat of release 1.2 of each block with an excluded reference to its patched
beat, both taken from the models. The result port shows a queue entry while
``res_tvalid`` is low, so a map of valid beats alone fails on idle data (EX-3).
Because the map goes from beat to beat, two blocks of one run whose release 1.2
beats are equal and whose patched beats differ would make it ambiguous, and the
cases must hold no such pair. A copy that excludes the wrong
reference must fail the lockstep runs.

Base layout with spare cells
----------------------------

Release 1.3 is an ECO on the routed layout of release 1.2, whose base layers
hold no spare cells, so any later change would need every mask again.
Revision 2.0 is the base layout for tape-out. Its RTL holds the reference
exclusion of section Reference exclusion, its layout is built again from
synthesis, and spare cells are spread over the core so that a later change can
be made in metal alone. The ports, pins, pin order, outline, M7 reserve bands,
clocks, modes, constraints and function are those of release 1.3. Revision 2.1
is planned as a metal-only ECO on this layout, and the spares are sized for it.

What carries over. ``rtl/``, the model and the cases equal release 1.3's
patched copy file by file. The lock holds only the limits and the testbench in
``tb/``, and the bench reads its cases from ``tests/cases``, so the change
touches no locked file and release 1.3's commit still passes its own lock check
(SP-1). The bench's runs and their cycle counts stay as they are (1,511 cycles
a block on the workload, 1,157 steady). The layout is built by release 1.2's
flow with the released outline and pins (section Floorplan), plus the spare
step and the hold margin below. Synthesis of release 1.3's RTL gave 96,057
cells.

Spare clusters. A cluster is 25 cells placed together around a planned centre.
The centres are planned on the placed design by three rules, in this order:

#. A grid over the standard-cell area below the window band. The core width,
   and the height from the south core edge to the macro halo below the band, are
   each divided into the fewest equal steps of at most 30 um, and a centre
   stands in the middle of each step. A centre on a macro or in its 2 um halo
   moves to the nearest point outside.
#. Every pin channel of the window band that holds registers gets
   ceil(h / (2 sqrt(25^2 - (w / 2)^2))) centres, evenly spaced up its middle,
   where h is the height of the band and w the width of the channel between
   the halos, in um. A channel is a gap of the band between two macros, or
   between a macro and the core edge.
#. A register more than 22 um from every centre gets a centre at the free point
   nearest to it, the farthest first, until no such register is left. The
   3 um under the limit allow for legalization and repair, which move both
   registers and spares. A register that global placement left over a halo,
   whose free point falls in a 15 um square that already holds a centre, gets
   none (see Names).

Every register must then lie within 25 um of a centre, so that a metal change
reaches a spare over a local route (SP-2). A 30 um step leaves a register at
most 21.2 um (half the diagonal) from its centre, and about 4 um for a centre
that moves off a halo. A single centre in an 84 um channel would leave its top
and bottom 42 um away, and the channels are 12.9 to 16.6 um wide, so each takes
two. A grid that dropped its points on a halo would leave a register below the
halo 31 um from a cluster, and one halfway up a channel 42 um from one. On
release 1.3's placement the rules give these clusters:

.. list-table::
   :header-rows: 1

   * - Rule
     - Clusters
   * - Grid of 9 x 5 steps of 29.2 x 26.6 um, 9 centres moved off a macro
     - 45
   * - Six pin channels of the window band, two each
     - 12
   * - Gaps
     - 0
   * - In all, with the farthest register 22.1 um from a centre
     - 57

The figures come from ``scripts/hold_estimate.py`` (commit 4a57c09) on the
sign-off folder of release 1.3's release run (``make signoff`` in a fresh clone
of commit 71b4cf7), on legalized registers. The spare step plans on the global
placement of the new netlist, where registers stand less evenly and some over
the halos, and there it gives 68 clusters: 36 grid centres, 9 moved off a
macro, 12 in the channels and 11 at gaps, with 9 registers over a halo left to
the final check. On the final layout the farthest register is 22.1 um from a
cluster centre (run record Spare cells and hold margin).

Cells of a cluster. The gates have the flavour and the smallest drive that the
flow places most. Release 1.3's layout places 81.6% of its 112,822 cells in RVT,
and the flow bars the small xp cells, so every spare is RVT at x1 or x2. The
three-input gates come at x1 although synthesis placed none of them in RVT. The
flops are the design's own scan flop, and the gate is the kit's ICG cell, as
in the design's clock gates. Area and leakage are from the kit's cell LEF and SS Liberty,
with the leakage state of mode func (data inputs low, ``scan_en`` low, the gate
closed, the flops' clock low):

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Count
     - Pins on the tie cell
     - Area each (um2)
     - Leakage each (nW)
   * - ``inv``
     - ``INVx1_ASAP7_75t_R``
     - 4
     - A
     - 0.0437
     - 0.45
   * - ``buf``
     - ``BUFx2_ASAP7_75t_R``
     - 2
     - A
     - 0.0729
     - 2.22
   * - ``nand2``
     - ``NAND2x1_ASAP7_75t_R``
     - 2
     - A, B
     - 0.0875
     - 0.36
   * - ``nor2``
     - ``NOR2x1_ASAP7_75t_R``
     - 2
     - A, B
     - 0.0875
     - 0.91
   * - ``and2``
     - ``AND2x2_ASAP7_75t_R``
     - 1
     - A, B
     - 0.0875
     - 2.10
   * - ``or2``
     - ``OR2x2_ASAP7_75t_R``
     - 1
     - A, B
     - 0.0875
     - 2.53
   * - ``nand3``
     - ``NAND3x1_ASAP7_75t_R``
     - 1
     - A, B, C
     - 0.1604
     - 0.35
   * - ``nor3``
     - ``NOR3x1_ASAP7_75t_R``
     - 1
     - A, B, C
     - 0.1604
     - 1.36
   * - ``aoi21``
     - ``AOI21x1_ASAP7_75t_R``
     - 1
     - A1, A2, B
     - 0.1166
     - 0.97
   * - ``oai21``
     - ``OAI21x1_ASAP7_75t_R``
     - 1
     - A1, A2, B
     - 0.1166
     - 0.52
   * - ``aoi22``
     - ``AOI22x1_ASAP7_75t_R``
     - 1
     - A1, A2, B1, B2
     - 0.1458
     - 0.72
   * - ``oai22``
     - ``OAI22x1_ASAP7_75t_R``
     - 1
     - A1, A2, B1, B2
     - 0.1458
     - 0.72
   * - ``xor2``
     - ``XOR2x1_ASAP7_75t_R``
     - 1
     - A, B
     - 0.1750
     - 2.83
   * - ``xnor2``
     - ``XNOR2x1_ASAP7_75t_R``
     - 1
     - A, B
     - 0.1750
     - 1.93
   * - ``icg``
     - ``ICGx1_ASAP7_75t_R``
     - 1
     - (ENA on the tie-high cell)
     - 0.2624
     - 3.91
   * - ``flop``
     - ``SDFHx1_ASAP7_75t_R``
     - 2
     - D
     - 0.3645
     - 3.63
   * - ``tie``
     - ``TIELOx1_ASAP7_75t_R``
     - 1
     -
     - 0.0437
     - 0.00
   * - ``high``
     - ``TIEHIx1_ASAP7_75t_R``
     - 1
     -
     - 0.0437
     - 0.00
   * - Cluster
     -
     - 25
     - 44 pins, and ENA
     - 3.12
     - 34.0

Tie, clock and scan. Every data input of a spare (42 gate inputs, the gate's
``ENA`` and the flops' ``D``) is on the cluster's own tie cell, so that a metal
change moves an input to new logic without a new cell. The tie cell's output
has no capacitance limit in the kit's Liberty, and the constraints set no
fan-out limit. The gate outputs are left unconnected. The spare gate's ``CLK``
is a sink of the register tree, and its output clocks the two spare flops
alone, so they are balanced with the design's flops from the start and a metal
ECO that uses them changes no cell, place or sink of the tree. Its enable is
tied high, on a tie-high cell of the cluster, so the spare flops load their
tied-low data in every cycle of mode func and hold 0 (the plan had the enable
tied low, see Checks that see clock gates). ``scan_en`` drives the
gate's ``SE`` and the flops' ``SE``, so the gate opens in shift and the spare
flops shift in the 16 chains like any other flop (SP-5). A spare flop's output
drives only the next scan input. The chains of release 1.3 hold 28,209 flops
(15 of 1,763 and one of 1,764), and the 68 clusters of the layout add 136 to
them (Integration notes, section Scan). No chain starts or ends
on a spare flop. Its clock is off in mode func, so a chain end there would
leave its scan port without arcs in the functional timing views, as the
read-back of the views showed on a first layout. The stitcher trades such an
end with the nearest design flop of its chain.

Names. The centre at (x, y) names its cluster ``spare_<row>_<col>``, with row =
floor(y / 15 um) and col = floor(x / 15 um), measured from the die origin. Its
cells and nets take the cluster's name as a prefix:

.. list-table::
   :header-rows: 1

   * - Object
     - Name
   * - Gates
     - ``spare_<row>_<col>_inv0`` to ``inv3``, ``buf0``, ``buf1``, ``nand20``,
       ``nand21``, ``nor20``, ``nor21``, ``and20``, ``or20``, ``nand30``,
       ``nor30``, ``aoi210``, ``oai210``, ``aoi220``, ``oai220``, ``xor20``,
       ``xnor20``
   * - Clock gate and flops
     - ``spare_<row>_<col>_icg0``, ``spare_<row>_<col>_flop0``,
       ``spare_<row>_<col>_flop1``
   * - Tie cell
     - ``spare_<row>_<col>_tie0``
   * - Tie net
     - ``spare_<row>_<col>_low``
   * - Gated clock of the flops
     - ``spare_<row>_<col>_clock``

Two centres in one 15 um square would share a name, so the spare step keeps
the first centre of a square and drops any later one there. The gap rule then
leaves that register to the final distance check.

Spare step. ``flow/spares.tcl`` is sourced by the placement stage after global
placement and before scan stitching. It plans the centres, creates each
cluster's cells at its centre and connects them, the gate's ``CLK`` to
``clk``, and the detailed placement of the stage legalizes them with the
rest. The gates and tie cells and their nets
are ``dont_touch``, so that repair neither sizes, buffers nor removes them. The
spare gate and flops are not at first, because the tree builder must reach the
gate's clock pin and the stitcher the flops. They become ``dont_touch`` once
the clock-tree stage has built the tree, because timing repair otherwise
resizes spare gates and flops on the clock and scan paths that it mends. The
clock-tree stage leaves the spare gates where they are, unlike the gates of the
SRAMs, which it moves to their macros (section Clock, reset and test). No spare
may be removed or resized by any later stage, which ``make check-spares``
holds (SP-4).

Checks that see clock gates. The spare gate has no RTL instance and no
``clock_gate`` wrapper, so the bench's gate checks do not bind to it. The
clock-tree stage leaves spare gates out of its moves, the constraints' choice
of an ungated reference register passes over the flops behind them, and
``make check-spares`` counts them apart from the design's 103 gates. The power
split by unit (``make power-units``) has not been run on a layout with spares,
whose unloaded gates it would take for cells without an output. The sign-off
command's checks treat spares as any cell, and nothing is waived for them. Its
structure check passes with the unconnected gate outputs and the tied inputs.
The plan tied the spare gate's enable low, so that the spare flops never load
in mode func. On the first layout so built two of the sign-off command's checks
failed on them. Behind a closed gate a spare flop holds its power-up state,
which the synthesized netlist has no counterpart for, and the equivalence check
left 80 of the 136 undecided. A flop that never sees a clock also launches
nothing, so the scan input of the flop after it in its chain was unconstrained,
82 endpoints in each mode. Both are true of the layout and not of the checks
alone: an unclocked register with a timed endpoint after it is no state that
sign-off can stand behind. The enable is therefore tied high by a tie-high cell
of the cluster, and the flops load 0 in every cycle. On a copy of that first
layout with the enables tied high the equivalence check passed, and the
standard cells drew 0.29 mW more (41.87 against 41.58 mW), mostly in the clock
pins of the 136 flops. A metal ECO that takes a spare flop moves its ``D`` and,
for an enable, the gate's ``ENA`` from the tie nets to new logic.

Hold margin. Release 1.3 holds at +2.1 ps at the fast corner, from
``scan_in[13]`` to the head of its chain, in both modes. A chip top's flat
timing reads hold inside a block a few picoseconds worse than the block alone,
so revision 2.0 keeps at least +6 ps at FF in both modes, on top of the 8 ps
uncertainty. The flow's last report of release 1.2's layout read +6.2 ps where
sign-off read +2.1 ps, so the flow saw hold 4.1 ps better than sign-off. That
report reads one parasitics file without naming a corner. Every hold repair
margin therefore rises by 6 ps, and the last stage reads each corner's own
extracted parasitics (``read_spef -corner``) and repairs hold under 6.5 ps.
The flow's constraints leave ``scan_en`` free, so one session sees the paths of
both modes.

Read with each corner's parasitics, the flow's setup at the slow corner came
out some 35 ps lower than it had read before, close to sign-off's figure. On a
first layout with the higher margins the hold repair took the input ports'
setup margin: the refill data inputs got four delay cells each and ended at
+6.7 ps of setup at sign-off, with +60 ps of hold, because each stage's repair
padded on the estimate of its own stage and none took the padding back. Hold
repair now keeps 20 ps of setup slack (``repair_timing -hold -setup_margin``),
which it may not spend on padding.

.. list-table::
   :header-rows: 1

   * - Hold repair
     - Release 1.3
     - Revision 2.0
   * - Clock-tree stage, placement estimate
     - 5 ps
     - 11 ps
   * - Route stage, global routes
     - 5 ps
     - 11 ps
   * - Route stage, extracted
     - 2 ps
     - 8 ps
   * - Last stage, each corner's own extracted parasitics
     - Repairs only below 0 ps
     - Repairs below 6.5 ps, to 7 ps
   * - Setup slack that hold repair keeps
     - 0 ps
     - 20 ps

Estimate before layout. ``scripts/hold_estimate.py`` reads the sign-off
timing, power and activity of release 1.3 and the kit's LEF and Liberty, and
adds the spares and the hold buffers to release 1.3's power on the workload at
the slow corner in mode func. The spare gate's clock pin takes 0.287 fJ a cycle
inside the cell and 2.06 fF of pin charge at 0.63 V, with the clock at the
workload's 1.4837 GHz. The tree's share of one more sink is release 1.1's
0.720 uW a pin (section Power). An endpoint needs more delay when its sign-off
hold slack at FF is under 6 ps plus the flow's reading margin of 4.1 ps, that
is under 10.1 ps in either mode. One ``HB1xp67_ASAP7_75t_R`` adds 16.2 ps at FF
(10 ps of input slew, 1 fF of load), more than any of those endpoints lacks, so
each takes one. A hold buffer of release 1.3 draws 27.9 nW on average. Scaled
by the activity of each endpoint the new ones draw about 40 nW each, because
most sit on scan inputs, which toggle with their chain neighbour in mode
func.

.. list-table::
   :header-rows: 1

   * - Part
     - Figure
     - Power (mW)
   * - Spare cells
     - 57 clusters, 1,368 cells, 175.4 um2 (1.2% of the placed cells, 0.9% of
       the cell area, 0.3% of the core)
     -
   * - Spare leakage
     - 34.0 nW a cluster
     - 0.002
   * - Spare gate clock pins
     - 0.426 uW inside the cell and 1.215 uW of pin charge a cluster
     - 0.094
   * - Clock tree, one more sink a cluster
     - 0.720 uW a cluster
     - 0.041
   * - Hold buffers added
     - 77 endpoints under 10.1 ps (53 scan inputs), 77 buffers, 4.5 um2
     - 0.003
   * - Standard cells, release 1.3 and added
     - 40.832 + 0.140
     - 40.971, goal 42.05
   * - ``power_mw``, release 1.3 and added
     - 111.109 + 0.140
     - 111.249, goal 114.4

The estimate leaves 1.08 mW on the standard cells and 3.15 mW on ``power_mw``.
The new layout's own spread (placement, tree and repair from synthesis) is not
estimated and comes on top. The hold count is the least certain figure. Under
12 ps and 16 ps of sign-off slack stand 356 and 3,026 endpoints, and the tree
stage repairs on placement estimates with 11 ps, so it may pad far more than
77. Even so, all 10,237 hold buffers of release 1.3 draw 0.286 mW, so twice
their number would still leave the standard cells near 41.3 mW. Stitching a
spare flop into a chain moves one toggling scan net onto its scan input and
leaves the next flop's scan input still, so the chains draw about what they
did. The scan paths of the 114 spare flops get hold buffers like the others,
a few microwatts. The measured figures go
beside the estimate in the run record Spare cells and hold margin (SP-3).

Targets of revision 2.0. The locked limits hold as for every release. The
level's goals add to release 1.2's (``power_mw`` at most 125 mW, standard
cells at most 45.0 mW, die area at most 59,700 um2):

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Derived from
   * - ``hold_slack_ns``
     - At least 0.006
     - The margin left for the chip's flat timing
   * - ``power_mw``
     - At most 114.4 mW
     - 111.11 mW of release 1.3 plus 3%
   * - Standard cells (``power_mw`` less ``macro_power_mw``)
     - At most 42.05 mW
     - 40.832 mW of release 1.3 plus 3%

The project's own checks add these to every check of release 1.3's level that
still applies (four-state, equivalence of the final netlist with the RTL, SLVT
share, stall paths with no exception, memory clocks, outline, 415 pins, pin
order and 18 M7 bands as released):

.. list-table::
   :header-rows: 1

   * - Target
     - What it holds
   * - ``make check-spares``
     - On the final layout, for every cluster: one cell of each name with the
       cell of the table above, none removed or resized; every pin of the
       table's fourth column on the cluster's tie net; every gate output
       unloaded; the gate's ``CLK`` on a net of the register tree and
       ``spare_<row>_<col>_clock`` on the two flops' ``CLK`` alone; the gate's
       and the flops' ``SE`` on ``scan_en``; both flops in a scan chain. Every
       register within 25 um of a cluster centre, the mean place of the
       cluster's cells
   * - ``make check-spares-negative``
     - Three broken copies of the final layout must fail: one with a cluster
       removed, one with a spare input left floating, and one with a spare
       resized
   * - ``make scan-shift``
     - A pattern through all 16 chains at their new lengths, with the spare
       flops counted in them

Metal-only change of the rate weight's reset value
--------------------------------------------------

The base rebuild and the metal stage of this section are those of release 2.1
(commit 02772a6). They left the flow with revision 3.0, whose layout is built
anew from revision 2.1's RTL.

Revision 2.1 changes one reset value and is made on the final layout of
release 2.0 by metal alone, so that every base layer, and every mask above the
layers that the change needs, is release 2.0's. The rate weight ``lambda``
comes out of reset at 16, the rate controller's starting weight, in place of 0
(Colobus-ME interface specification, section Current-block stream). A configuration
beat writes ``lambda`` as before, the penalties still reset to 0 and the ranges
to 14, 6 and 8. Only the blocks whose header is accepted before the first
configuration beat after a reset are searched differently. Their coarse
winner can move, and one at a horizontal offset of -11 quarter pels or less
makes the next slide fetch its new column a second time, so after such a
block the requests, refill ready and cycles can differ from release 2.0's
(MO-1).

In the RTL the change is the reset value of bit 4 of the decoder's shadow
configuration (``64'd16`` in place of ``64'd0`` in ``rtl/packet_decoder.sv``).

Base. ``make base`` rebuilds release 2.0's final layout from committed files.
``flow/base_rtl.patch`` takes the one change back on a copy of ``rtl/`` in
``build/base_rtl``, which keeps every file's name and line numbers, and the
flow of release 2.0 builds the layout from that copy at 6 threads, the count
that the Makefile pins. Its netlist, DEF, SPEF and GDS have the digests of
release 2.0's release run (DEF ``715449b4...``, GDS ``49e003f5...``, in
``flow/base.sha256``), and ``make check-base`` fails on any other. The
checkout's RTL is synthesized apart (``build/design_synth``), as the netlist
that the metal stage's netlist is proved against.

The netlist of release 2.0. ``shadow_configuration[4]`` is a scan flop
(SDFHx1) whose ``D`` is driven by an AND2 of the field bit and an active-low
copy of the stream reset (``net7674``), the output of a BUFx4 in the reset
tree of ``u_stream.u_reset.reset_stream``, with 34 loads, all of them such
data gates of the decoder. The register must load 1 in reset and the field bit
otherwise, which is the old data or the reset. No active-high copy of the
reset runs within 40 um of the register, so the change uses the active-low
branch that the data gate already takes:

.. list-table::
   :header-rows: 1

   * - Pin
     - Release 2.0
     - Revision 2.1
   * - ``spare_2_1_inv0/A``
     - tie net ``spare_2_1_low``
     - old data net ``_065446_`` (AND2 output)
   * - ``spare_2_1_nand20/A``
     - tie net
     - ``spare_2_1_eco0`` (inverter output)
   * - ``spare_2_1_nand20/B``
     - tie net
     - reset tap ``net7674``
   * - ``shadow_configuration[4]/D``
     - ``_065446_``
     - ``spare_2_1_eco1`` (NAND2 output)

The NAND2 gives ``not (not old and reset_n)``, that is the old data or the
reset. The estimate before the change was one or two spare gates of the
nearest cluster and four or five nets. The change uses two gates and touches
five nets, and changes no register, clock gate, scan connection or tree cell.

Choice of spares and tap. Release 2.0 routes signals on M2 to M7, and a net
that is routed again loses all its wires, while the new route is held to M2 to
M4. Every existing net that the change touches must therefore lie on M4 or
below in release 2.0's DEF (MO-2). The metal stage reads each of them before it
changes anything:

.. list-table::
   :header-rows: 1

   * - Net
     - Role
     - Pins
     - Release 2.0
     - Revision 2.1
   * - ``_065446_``
     - old data, now to the inverter
     - 2
     - 3.8 um on M2 to M4
     - 17.8 um on M2 to M4
   * - ``net7674``
     - reset tap, one load more
     - 35, then 36
     - 32.8 um on M2 and M3
     - 43.7 um on M2 to M4
   * - ``spare_2_1_low``
     - tie net, three loads fewer
     - 45, then 42
     - 10.7 um on M2 and M3
     - 9.6 um on M2 to M4
   * - ``spare_2_1_eco0``
     - inverter to NAND2
     - 2
     - new
     - 1.2 um on M2 to M4
   * - ``spare_2_1_eco1``
     - NAND2 to the register
     - 2
     - new
     - 12.5 um on M2 to M4

The tap is found by tracing each input of the data gate back through buffers
and inverters to the reset register, which also gives its polarity. The
cluster is the nearest one with a free inverter and NAND2 whose tie net lies
on M4 or below: ``spare_2_1``, 9.85 um from the register. The tie net is routed
again whole, so no stub of it is left on a freed pin.

Metal stage. ``flow/metal_eco.tcl`` (``make metal``) reads release 2.0's final
DEF and SPEF and stops unless their digests are those of ``flow/base.sha256``.
It makes the connections above, destroys the wires of the five nets, and makes
every other net special, with its wires inside a window 12 um around the
touched pins copied as special wires, so that the routers see them and move
none. Global and detailed routing then run on the five nets alone, held to M2
to M4. The held nets get their own wires back, and the stage fails if a
touched wire leaves the window less 4 um, lies above M4, or if the router's
check of the whole layout finds a rule violation or an open. It writes the
database, DEF, netlist, extracted SPEF, the list of used spares and the pins
to time, and the GDS is merged as for every layout. No cell is added, removed,
resized or moved, fill included, and the clock tree, the scan chains and the
spare flops are not touched. Two runs at 6 threads gave the same DEF, SPEF,
netlist and GDS.

Masks. The change may alter M1 to M4 and V1 to V3 only. V4, M5, V5, M6, V6 and
M7 and every base layer stay release 2.0's, so its masks above M4 and below
M1 are reused. The hand-off carries the list of GDS layers with those that
differ (``colobus_me_masks.txt``).

Timing. The old data path gains an inverter and a NAND2, and the reset branch
is routed again, which moves its arrival at all 34 other loads. Every one of
them is timed before and after, at SS and FF, one corner a session
(``make metal-timing``).

Tests of revision 2.1. The config case holds blocks (8, 3) and (9, 3): block
(8, 3) is searched with the reset value, and reference 0's coarse winner is
(-12, -6) under lambda 0 and (0, 0) under 16, so release 2.0 fetches the new
column twice on the slide of block (9, 3) and revision 2.1 once. The
reset case's block (10, 4) moves from (-32, -24) with cost 0 to (0, 0) with
cost 18 without crossing the -11 line. ``make cases-check`` writes each
reset-value block's coarse winners under both lambdas. Every run of the bench
runs with release 2.0's RTL (commit 36f9246) beside the design, and every
output port must be equal in every cycle from cycle 4, with release 2.0's
``res_tdata`` mapped from its beat of each block searched with the reset value
to the design's, both from the models. Release 2.0 already holds the reference
exclusion, so no exclusion map is needed. Where such a block's coarse winner
crosses qdx = -11 and the next block slides, the ports are compared up to and
including that block's coarse decision, where both designs must show the
model's offsets, and after it the bench's own checks stand (run record
Lockstep with release 2.0). The design asks for a second fetch with other
rectangles than release 2.0 and writes its words earlier (section Refill
phases), so the comparison also ends at the record of the first block with a
second fetch. Release 2.0's RTL must fail the config and reset
runs, and release 2.0's final netlist the config run.

Targets of revision 2.1. The locked limits hold as for every release. The
sign-off configuration reads the metal stage's layout, with
``files.synth`` the synthesis of revision 2.1's RTL, and a ``[frozen]`` table
whose start is release 2.0's final DEF and which keeps ports, pins, pin order,
outline, placement, base layers, clock tree and the layers V4, M5, V5, M6, V6
and M7:

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Derived from
   * - ``hold_slack_ns``
     - At least 0.006
     - Revision 2.0's goal
   * - ``power_mw``
     - At most 113.1 mW
     - 111.95 mW of release 2.0 plus 1%
   * - Standard cells
     - At most 42.05 mW
     - Revision 2.0's goal
   * - ``nets_rerouted``
     - At most 12
     - Five nets planned, with room for a second try
   * - ``cells_added``, ``cells_removed``, ``cells_resized``, ``cells_moved``
     - 0
     - A change by metal alone

Release 1.2's bounds (125 mW, 45.0 mW of standard cells) and the die area stay.
The project's own checks add: the base's digests; the GDS against release
2.0's layer by layer, failing on any base layer or any layer above M4; the
spare-cell check with the used spares counted apart and every other spare
still tied and unloaded; equivalence of the metal stage's netlist with revision
2.1's RTL, with release 2.0's netlist proved against release 2.0's RTL and
failing against revision 2.1's (MO-3); the slack of the touched pins; and every
check of release 2.0 that still applies.

Full-layer respin with the hold padding taken back
--------------------------------------------------

Revision 3.0 builds the base layout again from revision 2.1's RTL, with every
mask new. Release 2.0's flow repaired hold at the tree stage, after global
route and on the extracted route, each on its own wire estimate and margin,
and no stage took padding back. Release 2.1's final layout therefore carries
14,096 delay cells (11.9% of its 118,814 placed cells) and ends at +19.0 ps of
setup. The function, ``rtl/``, the model, the cases and the bench are
revision 2.1's and do not change. The outline, the 415 pins and their order,
the 18 M7 bands, the clock, the modes, both constraint files, the port
budgets, the 16 chains, L = 4 and the spare-cell plan of revision 2.0 carry
over. Release 2.0's base rebuild and the metal stage of revision 2.1 leave
the flow, and release 2.1's commit still builds and signs off beside the
locked files.

Causes. ``make hold-breakdown`` takes a final layout's delay cells apart by
the mode and kind of the path that each pads, by the stage that inserted it,
by the clock arrivals at the two ends of that path and by the slack that the
path ends at, and takes the 50 worst setup paths apart into skew, delay cells,
wire and logic (run record Hold cells and setup slack of the final layout).
On release 2.1 it gives:

.. list-table::
   :header-rows: 1

   * - Finding on release 2.1
     - Figure
     - Consequence for revision 3.0
   * - Stage that inserted the delay cells
     - tree 5,460, global routes 4,778, extracted route 3,422, placement
       and sizing 436
     - one hold repair, on the extracted route
   * - Cells that their path needs at FF (slack less the cell's delay under
       +6 ps)
     - 1,440 of 14,096, none in one mode alone
     - a recovery step takes back what no path needs
   * - Padded endpoints and their slack
     - 10,748, all above +6 ps, 25.6 ps above it on average
     - the margin is set from the flow's measured error, not stacked
   * - Kind of the padded path
     - scan input from the previous flop 11,697, port register 959, SRAM
       pin 637, other 803
     - hops are judged by their clock arrivals (R3-3)
   * - Capture minus launch arrival of the padded register-to-register paths,
       by sign-off's own arrivals
     - 10,245 of 12,389 within 10 ps either way
     - the chains keep their order by location
   * - The 50 worst setup paths at SS
     - logic 544 ps on average, wire 3 ps, skew 0.5 to 36 ps against them,
       11 delay cells on 6 paths
     - setup repair aims past the goal, and the tree is left to its own
       balance (R3-2)

Stages. The tree stage and the route stage repair setup only, with the delay
cells barred. Setup repair aims 40 ps past the clock before the tree and 35 ps
on the routes, because a layout aimed at 0 ended at +25.1 ps at sign-off on
paths that are logic alone. It also
pads the hold of paths that its own moves make too fast, which put 232
buffers into the tree stage and 103 into the route stage (``tools/README.rst``). Hold is
repaired once, on the extracted route (stage ``5_hold``, ``flow/hold.tcl``),
and its delay cells may not take a path's setup slack under the goal of
30 ps. The recovery stage (``5_recover``, ``flow/recover.tcl``) follows on the
routed design, then fill (``6_final``) and the ECO stage (``7_eco``), which
is the final layout.

Hold margin. The margin of the one repair is the kept +6 ps plus the largest
difference between the flow's hold at FF and sign-off's, measured endpoint by
endpoint on the trial layouts. The flow first read the refill and
current-block port paths up to 11.1 ps better than sign-off, because the port
budgets count from the register nearest the mean clock arrival, which the
constraints pick as they are read, and every stage read them before its
parasitics (R3-6). With the constraints read again on the extracted wires the
largest difference over the 10,443 endpoints under +20 ps fell to 5.9 ps
(99th percentile 4.0 ps), so the margin is 12 ps. The ECO stage counts an end
under 12 ps as a miss and puts one HB1 cell in front of its pin where the
pin's setup slack covers the goal and 25 ps, because hold repair pads every end
well past any margin that it is given.

Recovery. On the routed design with extracted wires, in the flow's session
with ``scan_en`` free, each delay cell is judged by the worst hold slack at FF
through its output less its own delay at FF (the slower edge). A cell named
by hold repair is removed where that leaves at least the margin and a 1.5 ps
guard for the wire that replaces it, and where the driver's setup slack is at
least the goal and the guard. Any other delay cell is swapped for the next
smaller one (HB4 to HB3 to HB2 to HB1) where the timer's slack with the
smaller cell keeps the margin and twice the guard. No cell is touched whose
output reaches an end that the session does not time (R3-1), and only one
cell a batch is changed on any end, since the slack read is that of the path
as it stands. A batch is routed again, extracted and timed at both corners
before the next, for three batches at most.

Clock tree. The tree is built as before, with the memory gates off it. Each
memory gate then joins the tree net that brings its memory's clock nearest
15 ps after the registers' mean arrival, fed from a BUFx12 placed at that
net's driver, so that the long wire to the memory hangs below that buffer.
The memories come out about 17 ps earlier on the routed layout than at the
tree stage, and memories clocked early tightened every path into them, so that
setup repair on the routes resized some 12,000 cells and the standard cells
drew 42.5 to 42.8 mW; aimed 15 ps late, that repair resized 103 cells. Joined directly
with that wire, the gates clocked the registers below a net high up the tree
up to 45 ps late, and sign-off's port skew reached 39.5 ps on two trial
layouts, over the limit of 33.65 ps (R3-7). A net is also taken only where
the port registers stay within 15 ps of their mean arrival at the tree stage.
The port registers' clocks are not moved to fix a path (R3-4).

Margins that stay. Every endpoint, ports and scan inputs among them, keeps at
least +6 ps of hold at FF in both modes on top of the 8 ps uncertainty, for
the chip top's flat timing. Port-register skew stays at most release 2.1's
28.3 ps, and a port path that is tight on both sides is mended with a delay
cell under the setup goal. The integration notes give each port group's hold
and setup against release 2.1's.

Targets of revision 3.0. The locked limits hold as for every release. The
sign-off configuration has no ``[frozen]`` table, and its goals are:

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Derived from
   * - ``hold_slack_ns``
     - At least 0.006
     - Revision 2.0's goal
   * - ``setup_slack_ns``
     - At least 0.030
     - Release 1.3's figure (R3-2)
   * - Standard cells (``power_mw`` less ``macro_power_mw``)
     - At most 41.70 mW
     - Release 2.1's figure (R3-5)
   * - ``power_mw``
     - At most 111.96 mW
     - Release 2.1's figure, rounded up (R3-5)
   * - ``cell_area_um2``
     - At most 19,287.0 um2
     - Under release 2.1's 19,287.02 um2
   * - ``port_skew_ns``
     - At most 0.0283
     - Release 2.1's figure (R3-4)

Release 1.2's bounds (125 mW, 45.0 mW of standard cells) and the die area
stay. The project's own targets add: at most 10,237 delay cells (release
1.3's count) with the breakdown before and after; the spare-cell check as in
release 2.0; the stall paths with no exception; and every check of release
2.1 that still applies to a full-layer layout (scan shift through the 16
chains, the four-state run of the final netlist, equivalence with the RTL,
SLVT share, the memory clocks, the floorplan and abstract against the
released outline and pins, and the power by unit). CI keeps within its 30
minutes with the recovery in its flow.

Speed grade of 1.6 GHz
----------------------

Revision 4.0 gives the chip's faster speed grade, which runs the engine at
1.6 GHz (625 ps) and so carries 7.7% more blocks a second at the same 1,511
cycles a block. A speed grade is the same silicon, so revision 4.0 is one
layout, closed at 625 ps and signed off at both periods, with its power given
at each. The function, ``rtl/``, the model, the cases and the bench, the
outline, the 415 pins and their order, the 18 M7 bands, the modes, the 20 ps
and 8 ps uncertainties, the port budgets in picoseconds, the 16 chains, L = 4,
the spare-cell plan, and revision 3.0's one hold repair, recovery and hold
margins carry over. The RTL is frozen: a change needs a report at 625 ps of a
path that placement and sizing cannot close, and none was needed.

.. list-table::
   :header-rows: 1

   * - Item
     - 1.485 GHz grade
     - 1.6 GHz grade
   * - Sign-off configuration
     - ``signoff/colobus_me.toml``
     - ``signoff/colobus_me_1600.toml``
   * - Locked limits
     - ``colobus_me.limits.toml``, unchanged
     - ``colobus_me_1600.limits.toml``, new, with the SRAM power figures
       scaled to 5.39, 3.24 and 2.16 mW
   * - ``clk`` in mode ``func``
     - 673 ps (``constraints/func.sdc``)
     - 625 ps (``constraints/func_1600.sdc``)
   * - ``clk`` in mode ``shift``
     - 5 ns (``constraints/shift.sdc``)
     - 5 ns, the same file
   * - Workload for power
     - the bench's workload run at 673 ps
     - the same run with ``+period_ns=0.625``

The level stays ``colobus_me`` with the clock ``clk``, the modes ``func`` and
``shift`` and the port prefixes of the interface specification. Both
configurations include ``signoff/colobus_me_common.toml``, which names the
one netlist, DEF and GDS, the macros' models, the inserted scan ports and the
own benches, so that one ``make signoff`` builds the layout once and runs both
on it. The two functional constraint files differ in the clock period alone:
``make check-grades`` fails when any other line differs or a period is not its
locked limit, and five broken copies of the faster grade's file fail it
(``make check-grades-negative``). Release 3.0 and earlier commits lack the new
locked file, so an earlier release is signed off after the locked files are
copied into its checkout, the lock's own copy step, which changes none of its
figures (R4-4).

Budget at 625 ps. The port budgets stay in picoseconds, because the chip's
side of each port is a register and a wire whose delay does not shrink with
the clock.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget inside the block at 625 ps
     - Release 3.0's layout at 625 ps
   * - Register to register
     - 605 ps less setup, derates and skew
     - +0.6 ps at sign-off, -2.7 ps in the flow's session (R4-3)
   * - ``cb_*`` input to its register
     - 625 - 270 - 20 = 335 ps
     - not among the 50 worst
   * - ``rf_*`` input, ``rq_*`` output
     - 625 - 300 - 20 = 305 ps
     - not among the 50 worst
   * - ``res_*`` output
     - 625 - 335 - 20 = 270 ps
     - not among the 50 worst
   * - Stall register to every enable
     - one cycle, no exception
     - +51.4 ps at 673 ps, so about +3 ps at 625 ps

Causes. ``make setup-paths`` splits the worst setup paths of a routed layout,
one per endpoint, into skew, delay cells, wire and logic with the logic levels
and the cell kinds, as the flow times them or with a grade's sign-off
constraints, and lists every endpoint under 60 ps; ``scripts/setup_compare.py``
compares those endpoints with sign-off's. On release 3.0's layout at 625 ps
the 50 worst paths are logic alone: 559 ps of it in 14.4 levels on average,
2.4 ps of wire, -11 ps of skew, no delay cell and no port, and their cells are
full adders (251 of 670), inverters and majority gates, 65% of them LVT and
29% SLVT. Release 3.0's flow run against the 625 ps constraints (the first
trial, run record Speed grade of revision 4.0) reached +2.2 ps in the flow and
+0.0 ps at sign-off, with two new paths at the top: ``rf_tvalid`` to the
enable of the refill buffer's output clock gate, which sits 127 ps early in
the tree and whose enable arrives with a slow edge over a 100 um wire. Sizing
and threshold voltage close both kinds of path, and no RTL change was made.

Setup guard (R4-2). At 625 ps the setup goal is 0, so every setup aim of the
flow carries a guard set from the measured difference between the flow's
final slack at SS and sign-off's on the same layout, as revision 3.0 set the
hold margin. Endpoint by endpoint, over the endpoints under 30 ps in either
timer, the flow read setup up to 5.5 ps better than sign-off on release 3.0's
layout (509 endpoints), 4.5 ps on the first trial (85) and 5.8 ps on layout B
(2,153, scan inputs aside), and 1.1 to 4.5 ps at the 99th percentile; its
median reads 3 to 5 ps worse. The guard is 6 ps. One scan input of layout B
read 12.0 ps better in the flow, which frees ``scan_en``; sign-off read it at
+8.1 ps. On the release layout the largest difference, 6.8 ps, lies at an
endpoint that sign-off reads at +24.1 ps; under 20 ps in either timer none
exceeds 5.9 ps.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup at SS at 625 ps that it aims at or keeps
   * - Setup repair at placement and after the tree
     - 16 ps, the guard and 10
   * - Setup repair on the global and the extracted routes
     - 11 ps, the guard and 5
   * - Power recovery (``5_power``)
     - 14 ps, the guard and 8
   * - Hold repair (``5_hold``)
     - 10 ps, the guard and 4 (R4-6)
   * - ECO on the routed design (``7_eco``)
     - repairs any end under 6 ps to 8 ps
   * - Flow report that CI runs
     - fails under the guard of 6 ps

Power recovery (R4-1). The base grade runs on the same cells, so a power step
takes threshold voltage back down wherever setup at 625 ps keeps its aim. It
runs on the routed design before the one hold repair, so that the hold
repair, the hold recovery and the ECO see the final cells and time hold at FF
in both modes after it. It takes one cell at a time, the most slack first, to
its next slower threshold twin (SLVT to LVT, LVT to RVT), which has the same
footprint and pins so that the routes stand, and keeps the swap only if the
paths through the cell and through the cells that feed it keep the aim once
timed again. It holds the clock network (tree buffers, clock gates, the
memory gates' taps), the registers, whose clock pins load the tree, and the
spare cells, and the stage fails if any held cell changed. The router's own
power recovery changed no cell of this design (``tools/README.rst``).

Power at each grade. The SRAM figures of the requirements are taken at
1.485 GHz and scale with the clock, so the faster grade's limits take 5.39,
3.24 and 2.16 mW for the three macros (times 1.6 / 1.485, rounded up), for
power and for the drop. The models' clock-pin energy scales by itself.

.. list-table::
   :header-rows: 1

   * - Goal
     - 1.485 GHz
     - 1.6 GHz
   * - Standard cells (``power_mw`` less ``macro_power_mw``)
     - at most 43.50 mW (release 3.0's 41.42 mW and 5%, the cost that the
       faster grade may add to the base grade), bound 45.0 mW
     - at most 48.5 mW (45.0 mW times 1.6 / 1.485)
   * - ``power_mw``
     - at most 125 mW
     - at most 134.7 mW (125 mW times 1.6 / 1.485)
   * - Static drop
     - 2.5% a rail
     - 2.5% a rail with the scaled SRAM figures

Targets of revision 4.0. SIGNOFF PASS with the release bars at both
configurations on the same layout in one ``make signoff``, each with its
locked limits, lock and record. Goals at 625 ps: setup at least 0 (the locked
limit), hold at least +6 ps, port skew at most 28.3 ps, the power above and
the die area. Goals at 673 ps: setup at least +30 ps, hold at least +6 ps,
port skew at most 28.3 ps, the power above and the die area. Release 3.0's
cell-area goal is not carried: the faster grade may cost area. The project's
own targets on the one layout: at most 10,237 delay cells; port-register skew
at most 28.3 ps; SLVT share at most 32% with the count before and after the
power recovery; the stall paths at 625 ps with no exception; the spare-cell
check; scan shift through the 16 chains; the four-state run of the final
netlist; equivalence with the RTL; the memory clocks; the floorplan and
abstract against the released outline and pins; and the power by unit at
both grades. The hand-off carries one GDS, LEF, netlist and SPEF, Liberty at
each corner, and constraints for each grade and mode. CI stays within its 30
minutes with the lock of both configurations, the design, bench, coverage and
mutants once, the early sign-off of each configuration, the flow closed at
625 ps and the equivalence of its netlist (R4-5).

Verification plan
-----------------

The reference model comes with its own unit tests (rate table and code lengths,
decimation rounding, window layout and edge replication, packet fields,
configuration order, ranges, and every tie rule). The self-checking testbench
drives the ports from the test cases, answers refill requests from a DMA model
that replicates edge pels, and compares every result beat with the model's,
bit for bit. In every run it also checks that no control output is unknown after
reset, that the ports stay closed in reset and that they come out of it as the
interface specification states (``cb_tready`` and ``rf_tready`` high,
``rq_valid`` and ``res_tvalid`` low). It checks too that the first request
after each reset is strip 0 of the reference 0 reload for the first complete
block packet, which shows that no request from before the reset survives it.

.. list-table::
   :header-rows: 1

   * - Run
     - Content
     - Figure
   * - ``test=workload``
     - 60 blocks, five block rows, jumps on references 1 and 2 every tenth
       block, result port held 10% of the time
     - ``cycles_per_block``, at most 1,528, and the activity for power
   * - ``test=steady``
     - 24 blocks along one block row with the same predictor, slides only,
       which take turns with left-edge winners at qdx = -13 and right-edge
       winners at (13, 6) in all three references, so that every right-edge
       block reads the rows of its own second fetch from its first cycles
     - ``steady_interval``, at most 4624 / L + 64
   * - ``test=stalls`` at ``seed=1`` and ``seed=2``
     - 43 blocks, 40 of them along one block row on which references 0 and 1
       take turns with left-edge and right-edge winners, so that every block
       reads the column of its own second fetch. 60% of the second-fetch
       strips and 5% of the other column strips come at one beat in 4 to 10
       cycles. From cycle 12,000 the sink takes one result every 1,350 to
       1,850 cycles and is ready in 70% of them, so most results meet a full
       queue. Stream and refill gaps, request waits and a jump of reference 2.
     - Bit-exact results, and in the gating bench at least 100 underrun, 10
       backpressure and 10 back-to-back stall episodes
   * - ``test=edges``
     - Blocks at all four picture edges with windows partly or wholly outside,
       a block row that ends on two left-edge winners with the next row
       queued, winners at qdx = -8 then 0 and -12 then 0, consecutive left-edge
       winners, and a pass that waits for the second fetch on its first two rows
       and is won in its first fine row. Column requests are answered at one
       beat in three cycles.
     - Bit-exact results
   * - ``test=ties``
     - Ties within and across references, coarse and fine, and narrowed ranges
     - Bit-exact results
   * - ``test=config``
     - Configuration between blocks, stray rows, abandoned and reserved beats
     - Bit-exact results
   * - ``test=reset_refill``
     - Three resets, in the middle of a 720-beat reload, while a request waits
       on ``rq_ready`` and while a refill beat waits on ``rf_tready``
     - Results after every reset
   * - ``test=reset_packet`` at ``seed=3``
     - Reset in the middle of a block packet while results are held, so a
       stall is in progress and a result waits on ``res_tready``, with the
       upstream offering the rest of the packet through the reset. Then a reset
       while a result waits on a sink that is ready 60% of the time.
     - Results after every reset
   * - ``test=reset_twice`` at ``seed=4``
     - Two resets at random points under random stalls, each followed by a
       second one, once back to back (``rst_n`` high for one cycle) and once 2
       to 6 cycles later
     - Results after every reset
   * - ``test=backpressure``
     - Result port closed until the queue is full, then opened for one beat
       in each period a little longer than a block, so every later result
       meets a full queue and stops a pass that has just started. The refill
       latency is 374 cycles, so from the second pass until the port opens
       each pass starts 31 cycles after the one before ends, and the first
       result to meet the full queue stalls the search with rows 0 and 1 of a
       pass in the two broadcast stages. Reference 0 wins every block that
       does not exclude it at (-6, -8) from the predictor, whose first column
       is pel 2 of the fine span, and bit 1 of that column is set in every row
       of the winner, so that a window row held in fine group 0's read skid in
       these stalls decides the cost
     - Bit-exact results
   * - ``test=reset_idle``
     - Reset with no search running, then a reset in each of the cycles
       before the first result after it is due. After every reset the first
       stream beat is offered in the first cycle out of reset while
       ``res_tready`` and ``rq_ready`` are held low for 64 cycles, and the DMA
       model answers a request in the next cycle.
     - Results after every reset, first beat taken in the first cycle
   * - ``test=two_reads_fine`` and ``test=two_reads_coarse`` (gating bench
       only)
     - The stall case cut to 20 blocks, with a fixed refill latency of
       375 or 786 cycles and no refill pacing or gaps, so that every block
       waits for its windows and the passes keep fixed distances. The sink
       empties the result queue in bursts 12,000 cycles apart from cycle 4,000.
     - Bit-exact results, and at least one stall from a full queue with two
       fine reads in flight (``two_reads_fine``) or two coarse reads in flight
       (``two_reads_coarse``)
   * - ``test=workload`` on the cases ``workload_slides``,
       ``workload_slides_mixed`` and ``workload_slides_crossed``
       (``make extra-cases`` only)
     - The workload's five block rows and jumps, with blocks that take turns
       with left-edge and right-edge winners in reference 0's windows; the
       same with reference 2's picture shifted by 104 pels, so that its
       winners alternate the other way where its predictor lies near reference
       0's; and reference 0 at (-12, -6) on every block with references 1 and
       2 taking turns at (-12, 6) and (12, 6), so that one reference's second
       fetch waits for the last step of a pass while another's is needed at
       the start of the next
     - ``cycles_per_block``, at most 1,528
   * - ``test=steady`` on the case ``steady_ordinary`` (``make extra-cases``
       only)
     - 16 blocks along one block row with constant predictors and winners near
       (0, 0), slides only
     - ``steady_interval``, at most 4624 / L + 64

Every reset is held for exactly the minimum of 4 cycles, the power-on reset of
each run included, and the DMA model is reset with the engine. The DMA model has
no beat to offer until a request arrives after the reset, so the earliest refill
beat follows the first request, as in ``test=reset_idle``. The bench check
starts every run from zeros and the mutant runs start from ones. All twelve runs
also pass from random register values at three seeds, for which the testbench
keeps the RTL assertions off until the reset has reached every unit, because a
random reset value does not disable them. The engine has one clock, so no reset
or transfer crosses between clock domains and no test of one is needed.

Clock gates. A second bench of the same top, the gating bench, binds a check to
every one of the 103 gate cells and runs ``test=reset_refill``,
``test=reset_twice`` at ``seed=4``, ``test=reset_idle``, ``test=stalls`` at
``seed=1`` and ``seed=2``, ``test=two_reads_fine`` and
``test=two_reads_coarse``. Each check counts the edges of its gated clock
against the rule under Clock, reset and test: an edge at every edge of the unit
reset, and none from the first edge after reset until a beat has been accepted,
nor from 32 cycles after the last result to the end of the run. The stall part
of the rule is checked at the 13 gates that the search unit had in release 1.1
by a second check, bound to the unit that owns each gate because the stall copy
is inside the design, and at the 11 gates of revision 1.2 with a stall term
(window and current rows of the four arrays, block record and fine parameters)
by the same check, bound in a bench file of its own beside the locked ones. Each
fails on any gated edge in a cycle in which the gate's stall copy is high
outside reset. Bit-exact results alone do not show such an edge. A scoreboard
bound to every read skid in the gating bench requires each delivered row to be
the oldest row landed and not yet delivered, bit for bit, which catches a fault
in a row that a skid held even where the SAD it feeds does not change the
winner. A broadcast
gate that runs in a stall loses a row only when the stall rises with a row in
one of its stages and the current-block buffer has since returned another row,
which ``test=backpressure`` alone reaches. The sign-off command counts this
bench for coverage and mutants but not at a release, because the design's own
bench may not reach inside the design. The stall checks and the skid scoreboard, like the
stall monitor, are left out of the mutant runs, whose flattened design does not
contain the units they are bound to.

Lockstep with release 1.1. Revision 1.2 changes where registers are clocked and
nothing that the ports show, so every output port must carry the value that
release 1.1 gives it in every cycle of every run. A third bench of the same top
runs the twelve runs of the design's bench with release 1.1 beside the design.
The release's RTL is read with git from commit eff670e, never from a copy in the
repository, and written to the build folder as one file in which every module
and package is renamed (prefix ``release_1_1_``). The bench file
``tb/lockstep.sv`` binds the renamed top into ``colobus_me`` on the same inputs.
Both designs use the same models of the SRAM macros and of the gate cell, each
instance with its own state.

The seven output ports are compared at the falling edge of every cycle with
four-state equality, so an unknown bit must be unknown in both designs. Cycles
are numbered as the testbench numbers them, cycle n ending at rising edge n of
``clk``. The comparison starts in cycle 4 and goes on to the end of the run,
through every later reset. ``rst_n`` is low from the start and is first sampled
at edge 1, and the engine enters reset two edges later (Colobus-ME interface
specification, section Reset), so cycle 4 is the first whose port values that
section fixes. Before it the registers hold their start values, which are
unknown, or random in a run from random register values.

A difference in ``rq_data`` or ``res_tdata`` while the port's valid is low in
both designs fails the run like any other, but is counted apart as idle data,
so that a later difference in a transfer or a control port is still printed.
The bench prints ``LOCKSTEP PASS`` and the number of compared cycles just
before the testbench's verdict, or ``LOCKSTEP FAIL`` with both counts and the
cycle, port and values of the first difference of each kind, and it fails the
run through the testbench's error count. The release's assertions are turned
off from edge 4 on, because it is judged at its ports alone.

``make lockstep`` runs the twelve runs in the simulator, two at a time, and
fails when a run fails (its verdict, its exit status or an assertion), differs in
any cycle or compares none. ``make lockstep-negative`` runs them on a copy of
the RTL whose read skid gate leaves out ``in_valid``, so that a read that lands
before it is due no longer loads head or tail. A read lands early only in a
stall with the read in flight, and most runs end their comparison at the first
beat of a second fetch, before such a stall, so the case names the one run in
which the copy differs on a transfer before that point (``test=backpressure``),
and it must fail there. Both targets are steps
of the test command. The gate checks are not part of this bench, because the
simulator does not bind them to the gate cells of the release, which lie below
a bound instance.

Stalls. The stall is one register of the search unit for both causes, and the
ports do not show it. ``rf_tready`` is also low while a beat waits for the write
rule, and a result held by ``res_tready`` stops the search only once the queue
is full and the next result is due. The gating bench therefore binds a monitor
to the design, which charges every stalled cycle to the term of the lookahead
that set it in the cycle before (``underrun``, or a due result with a full
queue), because the register keeps no cause of its own. An episode is a run of
stalled cycles, and it starts back to back when one free cycle separates it from
the one before. The monitor prints its counts as FIGURE lines in
``test=stalls``, and the run fails when they fall below the floors in the table
above. It also counts the episodes that start with two reads in flight by read
path and cause (``stall_two_reads_coarse_backpressure`` and five more), prints
them in ``test=stalls`` and the two-read runs, fails a two-read run whose own
pair stays at zero, and fails every run in which such an episode on the coarse
or fine path comes from underrun (section Stall). The monitor is bound to the
search unit, which the flattened design of the mutant runs does not contain, so
those runs judge the stall runs by their results alone. The function checks of
commit 97a7297 gave these counts, with every result bit-exact:

.. list-table::
   :header-rows: 1

   * - ``test=stalls``
     - ``seed=1``
     - ``seed=2``
   * - Episodes (underrun, full queue)
     - 198 (181, 17)
     - 230 (216, 14)
   * - Back to back
     - 24
     - 18
   * - Stalled cycles (underrun, full queue)
     - 7,562 (3,187, 4,375)
     - 10,096 (5,757, 4,339)
   * - Episodes of 1 to 2, 3 to 16, 17 to 256 and more cycles
     - 63, 101, 25, 9
     - 66, 130, 19, 15
   * - Starting in a coarse pass, in a fine pass
     - 3, 193
     - 4, 222
   * - With refill beats taken, with quarter merges
     - 114, 4
     - 132, 4
   * - Starting with reads in flight on the coarse, fine and current-row
       paths
     - 2, 26, 193
     - 3, 20, 221
   * - Starting with two reads in flight on those paths
     - 0, 0, 15
     - 0, 0, 15
   * - Holding both current rows in the broadcast skid
     - 9
     - 12

The stall runs meet two reads in flight on the current-row path alone, because
the stall must rise exactly two cycles after a pass starts reading. Two runs of
the gating bench place it there on purpose. With a fixed refill latency every
block waits for its windows, so the passes keep fixed distances, and at 375
cycles a fine pass reads its first two rows as the winner of the pass before
meets a full queue, while at 786 a coarse pass starts four cycles before that
winner. In the function checks of commit 6063837, ``test=two_reads_fine`` raised
1 such stall on the fine path (and 7 from underrun on the current-row path) and
``test=two_reads_coarse`` raised 2 on the coarse path, with every result
bit-exact. All three paths use the same skid.

Assertions in the RTL check that a stall lasts less than 4,096 cycles (a 13-bit
counter) while the result queue has room (an underrun waits for D(m), which is next on the stream,
so at the assumed DMA timing it ends within 50 + 240 cycles, and the bound leaves
room for the refill gaps of ``test=stalls``), that no refill write hits a word
in the region of a live pass (rows 24 + 4 qdy to 55 + 4 qdy, columns
floor((56 + 4 qdx) / 16) to floor((87 + 4 qdx) / 16) of the running pass or of
the next pass once its winner is known), that a
fine pass starts only on released windows, and that no write queue overflows.

Coverage and mutants. The function checks of commit 97a7297 cover 1,337 of
1,337 lines and 517 of 518 branches, and catch 30 of 30 mutants and 20 of 20
control mutants. One branch stays open, and no passing run can close it. It is
the saturation of the stall-length counter in the search unit
(``stall_length`` holding at bit 12), which is taken only in the cycle in which
``a_stall_bounded`` fails, so a run that reaches it fails. A DMA that withholds
a beat for 4,096 cycles is the only input that does. The branch is left in the
sign-off figures with no exclusion.

Two mutants survived the mutant runs of releases 1.2 and 1.3. The one that
holds bit 17 of fine group 0's skid head at 0 is caught by ``test=backpressure``
since its winners were moved for it (see the run table above). The other
inverts bit 12 of the hold input of fine group 0's parity 0 penalty register,
which its gate reaches only in reset, before a pass of that parity loads the
register again. No run can show it, and ``formal/penalty.sby`` proves that it
changes no output of the group while ``scan_en`` is low. The sign-off command
still counts it as a survivor.

One control mutant is caught by the gating bench alone, so the design's own
bench, which is what binds at a release, catches 19 of 20. It holds the
``active`` register of fine group 2 at 1, so the group's clock runs in every
cycle without a stall, idle ones included. No port shows it in any run, because
on the extra edges the registers with a reset or an enable keep their values and
the others are loaded again before they are read. The gate checks see it in the
first cycle after every reset and at the end of each run.

The block is one flat level with no hardened partition inside it, so the
sign-off command's flat timing of the level is its whole timing and no timing
across a hierarchy is left to check. The command also measures the skew and the
mean clock insertion delay at the port registers at every corner and mode, so
the project has no script of its own for them. The constraints set no slew
limit on the clock paths, so no check of the slew at each clock-tree pin is
needed beyond the command's own limit of 60 ps at the typical corner.

The project's own scripts cover what sign-off does not measure: a scan shift
simulation that passes a pattern through every chain, a short four-state
simulation of the netlist in which no control output is unknown after reset, the
SLVT share (at most 32% of cells), and a floorplan check of utilization,
keep-outs, pin sides, macro orientation, chains and routing layers. An
equivalence run of the project's own also compares the routed netlist with the
RTL, and a report of the stall paths at the slow corner fails on any of them
that is untimed, excepted or negative. On the delivered layout (files of commit
5ae72dc, in the run of ``make signoff``) they gave:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Four-state netlist simulation
     - Passes in all three runs
   * - Scan shift simulation
     - Passes on all 16 chains
   * - Routed netlist against the RTL
     - Proved
   * - Floorplan check
     - Passes, on the placed and on the final layout
   * - SLVT share
     - 7.9% of cells at the end (limit 32%)
   * - Stall paths at the slow corner
     - Pass, worst +71.1 ps, no exception

A report of the paths from ``scan_en`` in mode shift (``make scan-enable``),
at SS and FF in a session each, gives its buffer tree, its arrival and slew at
every scan flop and clock gate, and their setup and hold, and fails on a slack
under the goals, an untimed pin or an unreadable report. It is newer than the
run above, and the integration notes give its figures.

Estimates
---------

The plan's estimates and the runs that have replaced them are listed below.
Figures that rest on the typical-only SRAM views or on the fixed SRAM power
remain estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
     - Measured
     - Run
   * - Cells at the chosen size
     - About 80,000 placed at L = 8 (planning figure)
     - 95,197 at L = 4 and 118,039 at L = 8 after synthesis, 95,812 in the
       frozen RTL (see Size)
     - First synthesis at commit 15f1ca8, synthesis at commit 5b65f35
   * - Core outline
     - 245 x 204 um
     - 262.764 x 218.970 um, die 267.084 x 223.290 um (see Floorplan)
     - Floorplan of the frozen RTL
   * - Pipeline depths in the interval
     - 4, 6, 3 and 2 cycles
     - Fine pass 1,154, coarse 190 a reference, result about 31 after the
       pass
     - ``test=steady`` and ``test=workload`` in the first sign-off run
   * - Steady interval
     - 583 at L = 8, 1,161 at L = 4
     - 585 at L = 8, 1,157 at L = 4
     - ``test=steady`` before the choice of L and in the first sign-off run
   * - Workload
     - 895 at L = 8, 1,511 at L = 4 cycles a block
     - 908 at L = 8, 1,511 at L = 4
     - ``test=workload`` before the choice of L and in the first sign-off run
   * - SRAM read path margin
     - 373 ps (typical-only view)
     - Not read alone, and every path meets setup with +25.9 ps
     - Sign-off run of the layout of commit 5ae72dc, still an
       estimate (typical-only view)
   * - Stall fan-out and path
     - 50 loads, 380 ps at L = 8
     - +75.7 ps placed slack at L = 4, +71.1 ps on the delivered layout
     - Placement at commit 5b65f35, seed 7, and ``make stall-paths`` on the
       layout of commit 5ae72dc
   * - SRAM power for IR
     - 58 mW
     - Kept, as the specification's limits give it
     - 
   * - M7 reserve
     - 82 um of bands
     - 18 bands, 88.96 um (1,390 of 4,173 tracks)
     - Floorplan of the frozen RTL
   * - Spare clusters of revision 2.0
     - 57 on release 1.3's placement, farthest register 22.1 um from a centre
     - 68 clusters of 25 cells, farthest register 22.13 um
     - ``scripts/hold_estimate.py`` at commit 4a57c09 on release 1.3's
       release run, then ``make check-spares`` in the release run of 2.0
   * - Power of the spares and added hold buffers
     - 0.140 mW, standard cells 40.971 mW, ``power_mw`` 111.249 mW
     - Standard cells 41.70 mW, ``power_mw`` 111.95 mW (spares clocked in
       every cycle and a new layout, run record Spare cells and hold margin)
     - The same estimate, then the sign-off ``power`` check in the release run
       of 2.0
   * - Hold at FF, revision 2.0
     - At least +6 ps with 77 more hold buffers
     - +10.3 ps with 14,096 hold cells against release 1.3's 10,237
     - The same estimate, then the sign-off ``slack`` check in the release run
       of 2.0
