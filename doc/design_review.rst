Design review
=============

The plan was reviewed against the requirements before design work by working
concrete cases through it. Each finding below gives its failing case, the fix as
the design now has it, and the run or assertion that covers it. Rows R2-1 and
R2-2 come from a second review of the changed refill order. Bench runs are named
by their plusargs, and the phases S(m), D(m), C(m) and F(m) are those of
Colobus-ME units, section Block phases.

The last column names the runs that cover each row at ``FINE_LANES`` = 4. All
twelve bench runs passed on the RTL, and on the synthesized and routed
netlists, in the first sign-off run (layout of commit c401594). The stall runs
were rebuilt at commit 9d6075b and have since run on the RTL only.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A refill wait raised as a stall hangs the engine. Block n + 1 starts a
       block row, so its reloads wait for F(n) to end. The coarse search of
       n + 1 finds reference 1's quarter window empty and stalls, which freezes
       F(n), so the reloads never start.
     - High
     - An incomplete window is a start condition of the pass (C(m) per
       reference on a complete quarter window, F(m) on released windows), never
       a stall. The stall is raised only for an unwritten word of D(m) and for a
       full result queue.
     - ``test=workload`` (jumps and row changes), ``test=edges``,
       ``test=stalls`` at ``seed=1`` and ``seed=2``, ``test=backpressure``
       (stalls on a full result queue), the stall-length assertion (4,096
       cycles)
   * - DR-2
     - A slide two blocks ahead overwrites a column still being read. At L = 8
       with block n - 1's winner at qdx = -8 (fine region x 24 to 55) and block
       n's at 0, the slide for n + 1 rewrote window n - 1's x 16 to 31 while
       F(n - 1) still read it.
     - High
     - A slide word of S(m) is written only after F(m - 2) ends. A column that
       F(m - 1) covers (qdx <= -11) is fetched again as D(m) and written after
       F(m - 1). A reload waits for F(m - 1).
     - ``test=edges`` (winners at -8 then 0 and -12 then 0),
       ``test=stalls`` at ``seed=1`` and ``seed=2``, ``no_live_overwrite`` in
       the window store
   * - DR-3
     - A stall with a read in flight loses a row. Quarter rows q and q + 1 are
       read in consecutive cycles and the stall rises after the second read.
       The macro output lasts one cycle, so row q + 1 lands before the frozen
       reader has taken row q.
     - High
     - Every frozen read path has a two-entry skid that drains in order. The
       refill unit's quarter merge, which the stall does not freeze, has its
       own capture register, and the broadcast stages have their own stall
       copy.
     - ``test=stalls`` at ``seed=1`` and ``seed=2`` (about 200 stall
       episodes each, of both causes, counted by the gating bench),
       ``test=backpressure``, ``test=edges`` (an underrun on the first two
       rows of a pass, with both current rows held in the broadcast skid),
       bit-exact. In ``test=backpressure`` a full-queue stall rises four
       cycles after row 0 of a pass is read, with rows 0 and 1 in the two
       broadcast stages, and the gating bench's stall check holds the 13
       gates of the search unit (the broadcast gate among them) without an
       edge in a stall. A stall from a full result queue with two reads in flight
       is raised on the fine path by ``test=two_reads_fine`` and on the
       coarse path by ``test=two_reads_coarse`` in the gating bench, both
       bit-exact, and each run fails at a count of zero. From underrun the
       case cannot occur at L = 4 on either path (Colobus-ME specification,
       section Stall). ``make formal`` proves it for the fine path, and the
       stall monitor fails any gating-bench run in which it occurs
   * - DR-4
     - A reset of the engine alone leaves refill beats owed. Reset arrives 250
       beats into a 720-beat reload, the DMA still sends 470, and the first
       request after reset is paired with them.
     - Medium
     - The DMA channel must be reset with the engine (Colobus-ME interface
       specification, section Reset, and Integration notes, section Refill
       DMA). After reset
       the decoder discards row beats until the next header or configuration
       beat.
     - ``test=reset_refill``, ``test=reset_packet`` at ``seed=3``,
       ``test=reset_twice`` at ``seed=4``, ``test=reset_idle``, and in every
       run the check of the first request after reset
   * - DR-5
     - Clock gates stay shut in reset. Reset comes during a backpressure stall,
       the gates of the lane groups and accumulators are closed, and their
       counters keep mid-pass or unknown values.
     - Medium
     - Every gate enable is ORed with its unit's reset, and the minimum reset
       length of 4 cycles covers the two input registers, the unit reset
       register and the gated registers.
     - ``test=reset_packet`` at ``seed=3`` (reset while results are held),
       ``test=reset_idle``, the gating bench (every gate gives an edge at each
       edge of the unit reset), the four-state netlist simulation (three runs)
   * - DR-6
     - A left-edge winner puts slide, coarse and fine in series. With block n's
       winner at qdx <= -11 the slide for n + 1 waits for F(n), and C(n + 1)
       waits for the slide, about 745 cycles at L = 8 against 642.
     - Medium
     - Such a column is fetched twice, first for the quarter window only and
       then as D(m) for the full-pel window. The coarse array takes the
       references in the order their quarter windows complete. A left-edge
       winner now costs about 75 cycles at L = 8.
     - ``test=edges`` (consecutive left-edge winners), ``test=workload``
       (1,511 cycles a block at L = 4)
   * - DR-7
     - The tie rule within a reference broke ties by raster order alone. With
       predictor (0, 0), candidates (0, -3) and (2, 0) of one reference with
       equal cost, the plan chose (0, -3) and the requirement asks for (2, 0).
     - Medium
     - Within a reference the lower cost wins, then the smaller x^2 + y^2, then
       raster order. Across references the lower cost wins, then the lower
       index. Coarse and fine search and the model use the same rule.
     - ``test=ties``, the model's tie tests
   * - DR-8
     - At L = 10 the slides and the coarse search do not fit in the fine pass.
       A pass is 463 cycles with 272 reads, which leaves 191 write cycles per
       reference, and a serial stream of 240 slide beats written in those
       cycles takes about 585.
     - Medium
     - Slide requests are cut into 16-row strips interleaved by reference, and
       each reference has a write queue. The interval is derived in the
       specification. At L = 10 it is about 500 against 526.4 and needs a
       ten-word queue.
     - ``test=steady``, the ``steady_interval`` goal (1,157 cycles against
       1,220 at L = 4). L = 10 is not built, so its case is covered by the
       derivation only
   * - R2-1
     - A second fetch queued behind a later reload hangs the engine. Block
       n + 1 ends a block row and n + 2 starts the next, and n's coarse winner is
       at qdx = -12. With requests issued as soon as headers are known, the
       reload S(n + 2) reaches the DMA before D(n + 1), its beats wait for
       F(n + 1), and F(n + 1) stalls on a word of D(n + 1) behind them.
     - High
     - S(m) is requested only after C(m - 1) has finished, and D(m) directly
       after S(m), so D(n + 1) always precedes S(n + 2) on the request port.
     - ``test=edges`` (a row that ends on two left-edge winners with the next
       row queued)
   * - R2-2
     - Nobody supplies pels outside the picture. Block (0, 0) with zero
       predictors asks for window x -64 to 79 and y -32 to 47, and the plan did
       not say what the DMA returns there.
     - High
     - Request coordinates are signed, and the DMA returns the nearest edge pel
       (Colobus-ME interface specification, section Refill request). The
       integration notes make it part of the DMA contract.
     - ``test=edges`` (blocks at all four edges, windows partly or wholly
       outside)

Revision 1.2
------------

The power recovery of revision 1.2 was reviewed in the same way before its RTL
changed. Its rows name the runs of revision 1.2 that cover them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - PR-1
     - A gate over registers that load on other conditions loses them. Behind
       a gate opened only while a refill beat is built, a coarse read in steady
       state never raises ``quarter_valid``, the coarse SADs use stale rows,
       and ``quarter_ready`` stays set, so the next coarse pass starts before
       its slide is built. In the search unit a gate over ``coarse_done`` and
       ``coarse_full`` stops ``block_take`` for good.
     - High
     - A gate's registers load on its enable and on nothing else. The coarse
       read flags, ``quarter_ready``, ``coarse_full``, ``coarse_finished``,
       the valid flags and the pointers stay on the free clock. The block
       record is gated on ``block_take`` and the fine parameters on
       ``start_taken`` of their parity.
     - ``test=steady`` and ``test=workload`` bit-exact with 1,157 and 1,511
       cycles, ``make lockstep`` (every port equal to release 1.1's in every
       cycle of the twelve runs), ``make load-rates`` (each new gate gives
       exactly its group's loads)
   * - PR-2
     - The clock-tree stage puts the macro clocks back on the free tree. The
       stage of release 1.1 takes every macro clock pin off the tree and feeds
       it from a free leaf, so the 14 gates would drive nothing and the SRAMs
       keep their clock power. Dropping the step instead clocks the macros
       early, against the 110 ps left on the stall path into the quarter
       macros' ``ce_in``.
     - High
     - The clock-tree stage takes each macro's gate off the tree, places it at
       the macro clock pin, and joins it to the free leaf net, or a net up that
       branch, that brings the macro clock nearest the registers' mean, with a
       buffer at the pin. It stops when a macro clock does not come from a
       gate of its own, and the last stage checks that again.
     - The memory clock check in the clock-tree and last stages, ``make
       memory-clocks-negative`` (a copy with one macro on another's gate and
       one on the free clock fails), ``make clock-figures`` (each macro's
       clock arrival against the registers' mean), ``make stall-paths``
       (``ce_in`` and ``addr_in`` of the quarter macros and every gate
       enable), the sign-off ``power`` and ``equiv`` checks
   * - PR-3
     - A stall term on a read skid's gate reopens DR-3. Two window reads are
       issued and the stall rises before they land, so with the gate shut the
       rows land in stalled cycles and the pass resumes on the previous rows.
     - High
     - A skid's gate opens when a read lands, while it holds data and in
       reset, whatever the stall.
     - ``test=two_reads_fine``, ``test=two_reads_coarse``,
       ``test=backpressure`` and ``test=stalls`` at ``seed=1`` and ``seed=2``,
       bit-exact with the two-read counts above zero, and ``make
       gate-negative``, in which a copy with the stall on the skid gate fails
       all five
   * - PR-4
     - The locked bench checks the stall at none of the new gates. A row gate
       built without the stall term passes every gate check, and results alone
       do not show a gated edge in a stall.
     - Medium
     - A bench file beside the locked ones binds the same stall check to the
       11 new gates with a stall term (window and current rows of the four SAD
       arrays, block record, fine parameters of each parity), and the gating
       bench runs it.
     - The gating bench (24 gates checked in a stall), ``make gate-negative``,
       in which the window-row gates without their stall term fail the check
       in ``test=backpressure``
   * - PR-5
     - The plan's standard-cell estimates did not follow from its figures. The
       named free groups hold 6.1 mW and the window capture is used after 18%
       of cycles, so their saving is about 5 mW and the rows' about 2.6 mW,
       which leaves under 2 mW against the 45.0 mW target.
     - Medium
     - The specification derives each row again from load rates measured on
       the workload and the per-instance power of release 1.1, and the
       synthesized netlist is measured before layout.
     - ``make load-rates``, ``make power-plan``, ``make power-synth`` (the
       synthesized netlist with the workload activity), and the sign-off
       ``power`` check with the two power goals

Revision 1.3
------------

The reference exclusion of revision 1.3, a functional ECO on the routed layout
of release 1.2, was reviewed in the same way. Its rows name the checks and runs
of the ECO level that cover them, as they stand at release 1.3's commit
6210496. From release 2.0 on, the lockstep and the bench negative run on
``rtl/`` (``make lockstep``, ``make bench-negative``) and the ECO level is
gone.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - EX-1
     - The sign-off bench reads the cases of release 1.2. The locked bench
       opens ``tests/cases`` from the project's root, and in
       ``test=config`` blocks (5, 1) and (6, 1) have all three penalties at
       0xFFFF. Release 1.2's cases expect block (5, 1) as ``ref`` = 2 with
       cost 84,168, the patched RTL gives ``ref`` = 3 with cost 0xFFFFF, and
       the run fails, with gate simulation and mutants after it. A thirteenth
       run cannot be added, and an extra bench does not count at a release.
     - High
     - A patch makes the copy of the bench read the cases of the copy, and
       the exclusion cases go into the cases of existing runs, written again
       by the patched model. The locked files in ``tb/`` do not change.
     - Every run of the ECO level's bench on the patched RTL and on both
       netlists, its synthesized netlist and the ECO's final one, with
       ``test=config`` giving the beats with ``ref`` = 3 (release run of
       71b4cf7: ``bench`` 15 of 15, ``gatesim`` 24 of 24), and ``make
       eco-bench-negative``, in which release 1.2's RTL fails that run
   * - EX-2
     - Equivalence and gate simulation read release 1.2's netlist. The
       synthesized netlist of the level stays the one that ``make`` builds
       from release 1.2's RTL. With a penalty of 0xFFFF the ECO's netlist
       loads 0x3FFFF into ``cost5`` and that netlist loads the sum, so
       equivalence fails on the cost and result bits, and gate simulation of
       ``test=config`` on it gives ``ref`` = 2 where ``ref`` = 3 is expected.
     - High
     - The patched copy is synthesized with release 1.2's script and settings
       into a folder of its own (``make eco-synth``), and that netlist is the
       ECO level's synthesized netlist.
     - The ECO level's ``equiv`` and ``gatesim`` checks, and the project's
       own equivalence run of the ECO's final netlist against the patched
       RTL with ``scan_en`` at 0 (``make eco-equiv``, EQUIVALENT in the
       release run)
   * - EX-3
     - The lockstep exemption misses idle data. ``res_tdata`` shows a queue
       entry while ``res_tvalid`` is low. Once block (5, 1)'s beat and three
       more have been sent, the idle port shows that entry again, ``ref`` = 3
       in the ECO and ``ref`` = 2 in release 1.2, and a comparison that maps
       valid beats alone fails on idle data.
     - Medium
     - Release 1.2's ``res_tdata`` is mapped in every cycle, valid or not,
       from the release 1.2 beat of each block with an excluded reference to
       its patched beat, both taken from the two models.
     - The lockstep runs of the ECO level against release 1.2's RTL (``make
       eco-lockstep``, 12 runs), and a copy that excludes the wrong reference
       failing the seven runs with marked blocks (``make
       eco-lockstep-negative``)
   * - EX-4
     - Sizing a start cell moves it. The OR2 after the cost adder loads the
       adder's output drivers, and repair upsizes one (BUFx2 to BUFx4).
       Locked, the wider cell overlaps its neighbour. Unlocked, it moves, and
       the frozen table's ``placement`` keep fails.
     - Medium
     - A start cell changes only by a swap of threshold flavour, which keeps
       its footprint and its routing. New cells are sized freely. A start cell
       that must grow is listed under ``except`` with its reason.
     - The ECO level's ``frozen`` check, with ``cells_moved`` at 0 (release
       run of 71b4cf7: 0 moved, 0 removed, 83 swapped to SLVT, none excepted)

Revision 2.0
------------

The base layout of revision 2.0, with spare cells and a larger hold margin, was
reviewed in the same way. Four findings held and the plan was fixed. One (SP-1)
did not hold when checked, and the plan now states why. A sixth (SP-6) was
found on the first layouts, by the sign-off command and the read-back of the
views, and the plan was changed for it. The rows name the checks and runs of
revision 2.0 that cover them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SP-1
     - Folding the change into ``rtl/`` breaks the lock or release 1.3. If the
       RTL were locked, a changed ``rtl/`` would fail the lock check on every
       landing, and a new lock would fail release 1.3's commit.
     - Not a fault
     - None needed. The lock holds only the limits and the testbench in
       ``tb/``, and the bench reads ``tests/cases``, which is not locked
       either, so the fold changes no locked file. The plan says which files
       the lock holds (Colobus-ME specification, section Base layout with
       spare cells).
     - ``signoff run --only lock`` beside the locked files: 3 of 3 items for
       ``colobus_me`` and 2 of 2 for ``colobus_me_eco`` at release 1.3's
       commit 6210496 and at commit 7388a8a, which holds the fold, and 3 of 3
       in the release run of release 2.0 (commits 36f9246 and 7c55df1). ``rtl/`` (36 files) and
       ``model/`` (3 files) equal the patched copy of release 1.3's release
       run file by file (run record Spare cells and hold margin)
   * - SP-2
     - A 30 um grid that drops its points on macros leaves registers far from
       any spare. A grid row 3 um inside the window macros' halo is dropped,
       so a capture register below the halo midway between two columns is
       31 um from the nearest cluster, and one halfway up a pin channel of the
       84 um band at least 42 um.
     - Medium
     - A grid point on a macro or its halo moves to the nearest place outside
       it, every pin channel that holds registers gets clusters up its
       height (two in each channel of the band), and a cluster is added near
       any register that is still over 22 um from every centre. On the global
       placement of release 2.0 this gives 68 clusters.
     - ``make check-spares`` measures every register's distance to its nearest
       cluster centre (at most 25 um, 22.13 um in the release run), and
       ``make check-spares-negative`` fails on a copy of the layout with one
       cluster removed
   * - SP-3
     - Release 1.2's flow will not reach +6 ps of hold, and the power goal is
       tight. With its own margins the flow stopped at +2.1 ps, from a scan
       input to the head of its chain, so the same flow lands near +2 ps
       again. A larger margin adds hold buffers, many on scan paths whose
       drivers toggle in mode func, and 41.65 mW left only 0.82 mW over
       release 1.3 with 0.3 mW already taken by the spares.
     - Medium
     - Every hold repair margin of the flow rises by 6 ps (11 ps at the tree
       and global routes, 8 ps extracted), and the last stage reads each
       corner's own parasitics and repairs to +6 ps. The added buffers are
       estimated before layout, and the power goals are release 1.3's plus
       3% (114.4 mW, 42.05 mW of standard cells). The estimate gives 0.140 mW
       for spares and buffers, 40.971 mW of standard cells.
     - The goals ``hold_slack_ns`` (at least 0.006), ``power_mw`` and the
       standard cells in the release run (+10.3 ps, 111.95 mW and 41.70 mW),
       and
       the estimate beside the measured figures in the run record Spare cells
       and hold margin
   * - SP-4
     - The spare clusters fail the project's own checks by construction. The
       spare ICG's output drives two flop clock pins and its clock pin hangs on
       the tree, so a check that wants every input tied and every output
       unloaded reports four pins in each cluster. The gate checks of release
       1.2 want a wrapper, ``scan_en`` on the test enable, the registered reset
       in the enable and about 16 registers, which a spare ICG does not have.
       The listed kinds came to 24 cells a cluster, not 26.
     - Medium
     - The spare-cell check reads data pins, and checks the spare ICG's clock,
       its output and the flops' scan pins apart against the plan. The
       project's gate checks leave out cells named ``spare_*`` and count them
       apart. A cluster has 24 cells, and 25 with the tie-high cell of SP-6.
     - ``make check-spares`` on the release layout (68 of 68 clusters, 0 of
       2,992 inputs off their tie net, 0 loads on spare outputs), and
       ``make check-spares-negative``, which fails on a copy with a spare
       input left floating and on one with a spare resized
   * - SP-5
     - A spare flop taken by a metal ECO falls outside full scan. Revision 2.1
       uses a spare flop for a new status bit. With its scan enable, scan
       input and its ICG's test enable tied low it shifts in no chain, and
       putting it into one in metal takes several edits a flop and lengthens a
       chain.
     - Medium
     - The spare flops are stitched into the 16 chains in revision 2.0, with
       their scan enable and the spare ICG's test enable on ``scan_en`` and
       their data inputs tied low. 68 clusters add 136 flops, eight or nine a
       chain on average, and no chain starts or ends on one.
     - ``make scan-shift`` through all 16 chains at their new lengths, with
       the 136 spare flops counted in them (no miss in the release run)
   * - SP-6
     - Spare flops behind a closed gate are neither clocked nor decided. With
       the spare gate's enable tied low, as planned, a spare flop never sees a
       clock in mode func. It holds its power-up state, which the synthesized
       netlist has no counterpart for (the sign-off equivalence check left 80
       of 136 undecided), and it launches nothing, so the scan input after it
       was unconstrained (82 endpoints in each mode). A chain that ended on a
       spare flop also left its scan port without arcs in the functional
       timing views.
     - Medium
     - The spare gate's enable is tied high by a tie-high cell of the cluster,
       so the spare flops load 0 in every cycle (0.29 mW on a copy of the
       first layout), and the stitcher keeps spare flops off the chain ends
       (Colobus-ME specification, section Base layout with spare cells).
     - The sign-off command's equiv and constrained checks in the release run,
       the read-back of the Liberty views (every pin has its arcs), and
       ``make check-spares``, which holds each enable on its cluster's
       tie-high net alone

Revision 2.1
------------

The metal-only change of revision 2.1 was reviewed in the same way, against
the plan and release 2.0's netlist and layout. Three findings held and the plan
was fixed. The rows name the checks and runs of revision 2.1 that cover them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - MO-1
     - A block searched with the reset value can change the refill requests.
       Straight after reset, with reference 0's decimated SAD D at (-12, -6)
       with 24 MV bits and D + 1 at (0, 0) with 2 bits, lambda 0 picks
       (-12, -6) and lambda 16 picks (0, 0). The refill requester marks a
       coarse winner at -11 quarter pels or less, and the next slide then
       fetches its new column a second time, so release 2.0 fetches it
       twice and revision 2.1 once, and ``rq_valid``, ``rq_data``,
       ``rf_tready`` and every later cycle differ. The plan claimed the
       requests and cycles unchanged, and no case showed it.
     - High
     - The plan and the interface specification state that requests, refill
       ready and cycles can differ after such a block. The model reports each
       reset-value block's coarse winners under both lambdas, and the lockstep
       with release 2.0 compares a run with such a block cycle by cycle up to
       its coarse decision and leaves the rest to the bench's own checks,
       saying which runs it compares in full.
     - Blocks (8, 3) and (9, 3) of the config case: reference 0's coarse
       winner at (-12, -6) under lambda 0 and (0, 0) under 16, then a slide.
       ``make lockstep`` compares the config run to cycle 12,815, that block's
       coarse decision, and the other eleven runs in full. With the crossing
       left out of the map the run fails at cycle 13,214 on ``rq_valid`` and
       ``rq_data``, where release 2.0 fetches reference 0's column a second
       time. ``make bench-negative`` fails release 2.0's RTL on the config and
       reset runs, and ``make four-state-netlist-base-negative`` fails release
       2.0's final netlist on the config run, which the metal stage's netlist
       passes (run record Lockstep with release 2.0)
   * - MO-2
     - Rerouting a whole net removes its wires above M4. The new gate joins
       the reset branch and its inputs leave the cluster's tie net, so both
       nets are routed again. Release 2.0 routes signals on M2 to M7, and a
       V4, M5 or M6 segment of either would be lost by a route held to M1 to
       M4, so the masks above M4 would change. Rerouting the reset branch also
       moves the reset's arrival at its other loads, which the plan did not
       time, and the plan counted three touched nets, not four.
     - Medium
     - The cluster, the gates and the reset tap are chosen after reading each
       existing touched net's layers in release 2.0's DEF, so that a net routed
       again lies on M4 or below. Every load of a rerouted reset net is timed
       before and after, and four or five nets are counted.
     - The metal stage reads the layers of ``_065446_`` (M2 to M4),
       ``net7674`` (M2, M3) and ``spare_2_1_low`` (M2, M3) before it routes,
       and stops on any above M4. The sign-off command's frozen check with V4
       to M7 kept (13 of 13 items, 5 nets rerouted), ``make compare-gds``
       (only M1 to M4 and V1 to V3 differ), and ``make metal-timing``, which
       times the 34 other loads of ``net7674`` at SS and FF before and after
       (run record Metal-only change of revision 2.1)
   * - MO-3
     - CI would prove release 2.0's netlist against revision 2.1's RTL. CI's
       flow ends at detailed routing and its equivalence reads the netlist of
       that flow. With ``rtl/`` at revision 2.1 and the base built from
       release 2.0's RTL, ``shadow_configuration[4]`` loads 0 in reset in the
       netlist and 1 in the RTL, so the first landing would fail CI.
     - Medium
     - CI's flow ends with the metal stage, and its equivalence proves that
       stage's netlist against revision 2.1's RTL. Release 2.0's netlist is
       proved only against release 2.0's RTL, and must fail against revision
       2.1's.
     - ``make equiv`` on the metal stage's netlist (EQUIVALENT), in CI and in
       the release run, ``make equiv-base`` on release 2.0's netlist against
       release 2.0's RTL (EQUIVALENT), and ``make equiv-base-negative``, where
       the same netlist against revision 2.1's RTL is not proved (the prover
       ends INCONCLUSIVE with exit 2 and no trace). The sign-off command's
       equiv check reads the synthesis of revision 2.1's RTL

Revision 3.0
------------

The plan of the full-layer respin, which builds the base layout again and
takes back the hold padding, was checked in the same way against release
2.0's and 2.1's records. Five findings held and the plan was fixed. Two more
(R3-6, R3-7) were found on the first trial layouts by the sign-off command
and the flow's own reports, and the flow was changed for them. The rows name
the checks and runs of revision 3.0 that cover them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R3-1
     - The recovery could take a delay cell from a scan hop that neither
       mode times. With ``scan_en`` at 0 the functional constraints leave the
       scan inputs' own paths to the cell's check alone, OpenSTA leaves the
       registers behind clock gates whose test enable is held high untimed in
       mode ``shift``, and the spare flops are unclocked in both, so such a
       hop's padding would go unseen and show only at sign-off.
     - High
     - Repair and recovery run in the flow's session with ``scan_en`` free.
       The recovery removes nothing whose path reaches an end that the
       session does not time. The hold breakdown compares the session's
       timed hold endpoints with sign-off's in each mode and names those that
       differ.
     - ``make hold-breakdown`` on release 2.1 and on revision 3.0: the flow's
       session times the same 58,944 hold endpoints as sign-off in each mode
       (58,812 register and 132 output checks; sign-off's figure of 117,888
       counts setup and hold rows together), none differing. Sign-off's hold
       check in both modes on the recovered layout (run record Release 3.0)
   * - R3-2
     - The setup goal of +30 ps could be missed. Five fresh layouts of
       revision 2.0 ended between +2.0 and +19.0 ps, and a plan that blamed
       hold repair alone, and barred hold cells below the goal plus a cell's
       delay, could starve hold and still miss the goal.
     - High
     - The breakdown takes release 2.1's 50 worst setup paths apart before
       any change. They are logic (544 ps of 673 ps on average), with 3 ps of
       wire and 0.5 to 36 ps of clock skew against them (13 ps on average),
       and 6 of them carry 11 hold cells. Setup repair now aims 40 ps past the clock at every
       stage. Hold repair keeps the goal of 30 ps of setup on every path that
       it pads. The goal stays at +30 ps and the record gives every layout's
       setup.
     - The setup table of ``make hold-breakdown`` before and after, and
       sign-off's setup on each layout judged (run record Hold recovery)
   * - R3-3
     - The plan named a late launch leaf as the cause of the scan hops'
       padding, but hold slack grows with a late launch clock and shrinks with
       a late capture clock, and release 2.0's worst hold ends are a
       port-to-head hop and a scan input behind fine group 0's gate.
     - Medium
     - The breakdown classes the padded paths by capture minus launch
       arrival. The chains are ordered with the clock in view only where
       that class holds the cells. Hops from a port to a chain head stay in
       the port class.
     - ``make hold-breakdown`` on release 2.1: by sign-off's own arrivals
       10,245 of 12,389 padded register-to-register hops lie within 10 ps
       either way, so the chains keep their order by location
   * - R3-4
     - A port register tight on both setup and hold could be sent to a clock
       fix. The port registers' skew was 28.3 ps against 33.65 ps, one HB1
       cell is about 16 ps at FF, and the chip's tree is built to their mean
       arrival.
     - Medium
     - Port registers' clocks are not moved to fix a path, and their skew
       stays at most 28.3 ps. A port path tight on both sides is mended by a
       hold cell under the setup goal.
     - The goal ``port_skew_ns`` at most 0.0283 ns in the sign-off
       configuration, and ``make boundary-compare`` against release 2.1's
       views and sign-off rows
   * - R3-5
     - The power goals failed on release 2.1 itself and contradicted each
       other: 111.95 mW failed release 2.1's 111.955 mW, and with 70.26 mW of
       SRAMs it bound the standard cells to 41.694 mW, under their own goal.
     - Low
     - Goals of 41.70 mW for the standard cells and 111.96 mW in all. The
       clock buffer count and the tree's power go into the record of each
       layout.
     - Sign-off's power goals, and the clock figures in the run record Hold
       recovery
   * - R3-6
     - The flow read hold at the refill and current-block ports up to 11 ps
       better than sign-off. The port budgets count from the register nearest
       the mean clock arrival, which the constraints pick as they are read,
       and every stage read them before its parasitics. A trial layout
       repaired to an 8 ps margin ended at +1.3 ps at sign-off.
     - High
     - Each stage that reads extracted parasitics reads the constraints
       again after them. The largest difference between the flow and sign-off
       at FF fell to 5.9 ps, and the hold margin of the one repair is 12 ps,
       the kept 6 ps and that difference.
     - The endpoint comparison of ``make hold-breakdown``, and sign-off's
       hold on the trial and release layouts (run record Hold recovery)
   * - R3-7
     - Sign-off's port skew reached 39.5 ps on two trial layouts, over the
       locked 33.65 ps. Each memory's clock gate joined a tree net high up
       with the long wire to its memory, and the registers below that net,
       rq and rf port registers among them, were clocked up to 45 ps late.
     - High
     - Each memory gate is fed from a buffer placed at the driver of the tree
       net that it joins, and a net is taken only where the port registers
       stay within 15 ps of their mean arrival at the tree stage.
     - The tree stage's report of the port registers' spread, and sign-off's
       clocks check and port-skew goal (run record Hold recovery)

Revision 4.0
------------

The plan of the 1.6 GHz speed grade, one layout closed at 625 ps and signed
off at 673 ps and 625 ps, was checked in the same way against release 3.0's
records: the port budgets (335, 305, 305 and 270 ps inside the block), the
stall paths, the SRAM read, the scaled SRAM power and the power goals were
recomputed and held. Five findings were made; four were fixed in the plan and
one was kept in part with its reason. A sixth (R4-6) was found on the first
trial layouts by the flow's own reports. The rows name the checks and runs of
revision 4.0 that cover them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R4-1
     - A power recovery guarded by setup alone can undo the hold margin: a
       downsized or slower cell on a padded hold branch makes that branch
       faster at FF, so an end left just above +6 ps by the hold recovery
       falls under it at both grades, which share the layout. A swapped clock
       buffer or gate moves capture clocks and the port-register skew, and a
       swapped spare cell breaks the spare plan.
     - Medium
     - The power recovery (stage ``5_power``) runs on the routed design
       before the one hold repair, so that the hold repair, its recovery and
       the ECO time hold at FF in both modes on the final cells. It holds the
       clock network (tree buffers, clock gates, the memory gates' taps), the
       registers and the spare cells, and the stage fails if any of them
       changed master or place.
     - Sign-off's hold in both modes at both configurations, the spare-cell
       check, the port-skew goal, and the SLVT count before and after the
       stage in the run record Speed grade of revision 4.0
   * - R4-2
     - At 625 ps the setup goal is 0, so a hold cell on a path that is tight
       on both sides can leave +0.5 ps in the flow, sign-off reads it some
       ps worse, ``colobus_me_1600`` fails setup while ``colobus_me`` passes,
       and CI, which judges the flow's own slack, stays green.
     - Medium
     - The flow's setup guard is the largest difference by which the flow
       read an endpoint's setup at SS better than sign-off on the same layout,
       measured endpoint by endpoint on release 3.0's layout and the trial
       layouts (5.8 ps, scan inputs aside), rounded up to 6 ps. The setup aims
       (16 ps before routing, 11 ps on the routes), the power recovery's aim
       (14 ps), the hold repair's setup guard (10 ps) and the ECO's repair all
       sit at or above it, and the flow report that CI runs fails under it.
     - Sign-off's setup at ``colobus_me_1600`` beside the flow's figure on
       every layout judged, and the endpoint comparison of
       ``scripts/setup_compare.py`` (run record Speed grade of revision 4.0);
       ``make check-flow-negative``
   * - R4-3
     - The plan gave +48.6 ps for release 3.0's setup and +45 to +52 ps for
       its 50 worst paths, which cannot both be sign-off's; at 625 ps these
       give +0.6 ps and -3.0 ps, so a first CI run at 625 ps may fail.
     - Low
     - Fixed in part: both figures are right but come from two timers. The
       plan names each and gives both at 625 ps. A layout at 625 ps that
       misses lands with its miss listed in the pending list.
     - The first trial's setup at 625 ps from both timers, and release 3.0's
       layout at 625 ps from both (+0.6 ps at sign-off, -2.7 ps in the flow),
       in the run record Speed grade of revision 4.0
   * - R4-4
     - The lock check wants an equal copy of every locked file. A clean
       checkout of release 3.0 lacks ``signoff/colobus_me_1600.limits.toml``,
       so its lock check fails although nothing of release 3.0 changed.
     - Low
     - An earlier release is signed off after the locked files are copied
       into its checkout, the lock's own copy step, which changes none of its
       figures.
     - Release 3.0's commit rebuilt to its views with their digests, and its
       lock check after the copy, in the release record of revision 4.0
   * - R4-5
     - An estimate from other flows' run times put any full-size flow in CI
       over its 30 minutes, and revision 4.0 adds the second configuration
       and the early sign-off.
     - Low
     - Fixed in part: the estimate does not hold for this flow, whose CI took
       9.2 minutes on release 3.0 with the layout at full size. CI runs the
       bench, coverage and mutants once, the lock of both configurations, the
       early sign-off of each, and the flow once at 625 ps, with the time of
       each step printed.
     - CI's time and each step's time in the release record of revision 4.0
   * - R4-6
     - The hold repair keeps its setup margin by its own estimate, but on
       layouts where the power recovery had left many paths at the guard it
       took setup from +6.0 ps to +0.6 ps (layout B): the delay cells of a
       scan hop load the same register output as a result port's path.
     - Medium
     - The power recovery aims 8 ps over the guard and the hold repair keeps
       4 ps over it; the ECO repairs setup on the routed design to 2 ps over
       the guard wherever the flow reads an end under it.
     - The flow's setup after each stage and sign-off's setup at 625 ps on
       each layout (run record Speed grade of revision 4.0)

Revision 4.1
------------

Release 4.0 missed the throughput targets on content whose blocks take turns
with left-edge and right-edge winners, and timed ``scan_en`` in no mode. The
mend of both was reviewed in the same way as the plan, by working the refill
order, the write rule and the underrun count through concrete cases in the
simulator. The review found one more fault in the first mend and wrong bounds
in its derivation. The rows name the checks of revision 4.1 that cover them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R41-1
     - A row of slides with the same predictor on all three references, whose
       blocks take turns with coarse winners at qdx = -13 and at (13, 6): every
       right-edge block fetches its new column a second time, whose words were
       written only after the pass before ended, and its pass reads that
       column from its first cycles, so it waits 176 cycles. The intervals
       alternate 1,157 and 1,333 (1,245 against 1,220), and the workload with
       the same content takes 1,564.3 cycles a block against 1,528.
     - High
     - The first fetch of such a reference writes the rows that the previous
       pass does not read, and the second fetch writes each row of that pass's
       region once the pass has read it for the last time, which the fine
       control marks.
     - ``test=steady``, whose row alternates the two winners, and
       ``make extra-cases`` (``workload_slides``, ``workload_slides_mixed``);
       ``make mutant-free`` for the window store's overwrite assertion
   * - R41-2
     - The functional constraints hold ``scan_en`` at 0 and the shift
       constraints at 1, and the layout false-paths it, so no mode times it
       into the 28,345 scan flops' and 171 clock gates' ``SE`` pins, the
       boundary table has no hold row for it, and the chip has no figure for
       the shift cycles around its edges.
     - Medium
     - Mode shift leaves it free, so sign-off times it at SS and FF against
       its 1,000 ps budget; the layout times its hold; shift-mode Liberty
       views carry its arcs.
     - ``make scan-enable`` and its broken inputs, sign-off's timing in mode
       shift, the boundary table's ``scan_en`` rows and
       ``make boundary-table-negative``
   * - R41-3
     - In the first mend the second fetch still asked for all five window
       strips of the column. Reference 0 at (-12, -6) on every block and
       references 1 and 2 taking turns at (-12, 6) and (12, 6): reference 0's
       strip of region rows 16 to 31, freed only in the last step of the pass,
       stands ahead of the other reference's rows 48 to 63 on the in-order
       stream, which were free long before and are needed at the start of the
       next pass. Each such pass waits about 63 cycles, and the workload
       takes 1,552.3 cycles a block.
     - High
     - The second fetch asks only for the 32 rows of the previous region, as
       two strips from its first row, the first strips of every reference
       before the second ones.
     - ``workload_slides_crossed`` in ``make extra-cases`` (1,510.5 cycles a
       block, no pass waiting)
   * - R41-4
     - The derivation of the first mend bounded the wait by the rows of one
       reference that the pass before reads in its last step (16 cycles) and
       the tail of the second fetch by 48 beats; the crossed case waits 63
       cycles, and the tail reached 111 to 175 cycles.
     - Low
     - The specification derives the bound again for the mended order
       (section Throughput, Second fetch) and quotes the measured figures.
     - The three workloads of ``make extra-cases`` and ``test=steady``
