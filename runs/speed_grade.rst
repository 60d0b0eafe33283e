Speed grade of revision 4.0
===========================

Revision 4.0 closes the one layout at 625 ps, the chip's 1.6 GHz grade, and
signs it off at 673 ps and at 625 ps (Colobus-ME specification, section Speed
grade of 1.6 GHz). This record gives release 3.0's layout timed at 625 ps,
the first trial of release 3.0's flow against the 625 ps constraints, every
layout judged after it, the causes found and the fixes, and what failed.

Sign-off figures come from ``signoff run`` with ``--only`` on each layout's
build and its own ``--out``: ``slack`` (and ``clocks`` where the row gives
port skew) of ``signoff/colobus_me_1600.toml``, ``power`` of both
configurations. The flow's figures are those of its stage logs (``worst
slack max`` at SS with both corners loaded and the constraints read after the
parasitics). ``make setup-paths`` gives the worst paths, and
``scripts/setup_compare.py`` compares every endpoint under 30 ps with
sign-off's ``timing/func/SS/sta.tsv`` of the same layout.

Release 3.0's layout at 625 ps
------------------------------

Release 3.0's build (commit 0a3b4dd) timed with ``colobus_me_1600.toml``: setup
+0.6 ps at SS, hold +9.7 ps at FF, port skew 20.8 ps. The flow's own session
reads setup at -2.7 ps, with 16 endpoints under 0 and -20.4 ps in all (R4-3:
both figures are right, from two timers). Its 50 worst paths in the flow's
session, one per endpoint (``make setup-paths``):

.. code-block:: text

   # worst slack max -2.7, tns max -20.4
   # endpoints under 0 ps: 16
   # mean of 50: slack 1.0 ps, skew -11.0 ps, 0.00 hold cells (0.0 ps), wire 2.4 ps, logic 559.1 ps in 14.4 levels
   # threshold of the cells along them: L 438 (65%), R 39 (6%), SL 193 (29%)
   # cell kinds along them: FA 251, INV 83, MAJ 70, XOR2 27, AO21 26, OR2 22, NAND2 17, AO32 16, OAI21 15, AOI21 14, OA332 13, OA21 12

All 50 are logic between registers of the coarse and fine selects and the
SAD trees: no port, no delay cell, 1 to 5 ps of wire, and skew against them.
Their full adders have only the x1 size, so threshold voltage is the lever:
65% of the cells along them are LVT. Over the 509 endpoints under 30 ps in
either timer, the flow read setup at most 5.5 ps better than sign-off
(``u_res_buffer.out_data[20]``), 1.1 ps at the 99th percentile, and 4.5 ps
worse at the median.

Layouts judged
--------------

Each layout was built from synthesis in a build folder of its own and kept.
"Not run" marks a sign-off figure that was not measured: the power and clock
runs of T1, A and B were stopped unfinished when eleven runs shared the
machine's 15 cores, and were not run again for time.
Standard-cell area is the flow's design area less the SRAMs' 18,031 um2.
Delay cells are HB1 to HB4 in the final netlist. SLVT is ``make check-vt``.
Clock buffers are the ECO stage's count of the clock network. Std. power is
sign-off's ``power_mw`` less ``macro_power_mw`` on each grade's workload.

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup 625 ps, sign-off / flow
     - Setup 673 ps, sign-off
     - Hold FF, sign-off
     - Delay cells
     - SLVT
     - Std. power 673 / 625 ps, mW
     - Std. area, um2
     - Port skew, ps
     - Clock buffers
   * - Release 3.0 (0a3b4dd)
     - +0.6 / -2.7
     - +48.6
     - +9.7
     - 8,375
     - 7.4%
     - 41.42 / not run
     - 19,202
     - 20.8
     - 1,494
   * - T1: release 3.0's flow at 625 ps
     - +0.0 / +2.3
     - +48.0
     - +9.2
     - 8,778
     - 6.4%
     - not run
     - 19,444
     - 17.4
     - 1,440
   * - A: guard 5 ps, aims 15 / 10 ps, the router's power recovery
     - +15.6 / +14.0
     - not run
     - +10.1
     - 9,145
     - 6.8%
     - 42.88 / 46.07
     - 19,591
     - not run
     - 1,975
   * - B: guard 6 ps, own threshold recovery to the guard
     - +4.9 / +5.2
     - not run
     - +8.4
     - 9,623
     - 3.8%
     - not run
     - 19,566
     - not run
     - 1,448
   * - C: recovery to 14 ps, hold repair keeps 10 ps, ECO to 8 ps (d5b50df)
     - +9.0 / +9.4
     - +57.0
     - +8.4
     - 9,535
     - 3.8%
     - 42.32 / 45.49
     - 19,567
     - 25.5
     - 1,448
   * - C without the power recovery (``POWER_PASSES=0``, 6c4a855)
     - +8.3 / +15.1
     - not run
     - +8.6
     - 8,985
     - 7.2%
     - 42.91 / 46.11
     - 19,567
     - not run
     - 1,448

The flow's worst setup at SS after each stage, in ps (placement and the tree
on placement estimates, ``route`` on global routes then on the extracted
route):

.. list-table::
   :header-rows: 1

   * - Layout
     - place
     - tree
     - route
     - power
     - hold
     - recover
     - ECO
   * - T1
     - +33.9
     - -26.1
     - -19.0, +2.3
     - (no stage)
     - +2.3
     - +2.3
     - +2.3
   * - A
     - +16.0
     - +2.4
     - -5.8, +15.5
     - +15.5
     - +14.0
     - +14.0
     - +14.0
   * - B
     - +7.6
     - +2.6
     - -8.1, +15.3
     - +6.0
     - +0.6
     - +0.5
     - +5.2
   * - C
     - +7.6
     - +2.6
     - -8.1, +15.3
     - +14.0
     - +1.3
     - +1.3
     - +9.4

T1, the first trial. Release 3.0's flow with only the functional
constraints changed to 625 ps (its synthesis, floorplan, stages and stall
report reading ``constraints/func_1600.sdc``, as ``func_sdc`` of d5b50df does,
everything else as at 0a3b4dd), judged at placement and on global routes.
Setup repair aimed 40 ps past the clock and reached +33.9 ps at placement. The
tree stage ended at -26.1 ps and global routing at -19.0 ps on two new paths:
``rf_tvalid`` into the enable of ``u_rf_buffer.out.u_gate`` and of
``u_rf_buffer.spare.u_gate``, clock gates placed some 100 um from the port and
clocked 127 ps before the registers' mean arrival, with 93 ps of setup at the
gate for a 58 ps edge at its enable. Repair on the extracted route brought them
to +2.3 ps, and sign-off read the first at +0.021 ps, so sign-off setup was
+0.0 ps, 2.3 ps under the flow. Over 85 endpoints under 30 ps the flow read at
most 4.5 ps better than sign-off. At 673 ps the same layout had +48.0 ps.

A. A setup guard of 5 ps with the aims set above it (placement and tree 15 ps,
routes 10 ps, hold repair 5 ps, ECO 5 ps) and a power stage that ran the
router's ``repair_timing -recover_power 100``. Setup repair at the tree stage
took the refill gates' drivers and the gates to SLVT (``ICGx8DC_ASAP7_75t_SL``)
and reached +2.4 ps; the route stage reached +15.5 ps. The power stage changed
no cell (``tools/README.rst``). Sign-off read +15.6 ps at 625 ps. The tree
builder made 1,947 clock buffers on this placement (1,412 on T1's), 1,975 in
the final layout, and the clock drew 10.51 mW at 673 ps.

B. The guard at 6 ps and the project's own threshold recovery in the power
stage, keeping the guard: 19,279 cells moved to a slower threshold, SLVT from
8,527 to 3,279 cells of the stage's count. The hold repair, with the guard as
its setup margin, then took setup from +6.0 to +0.6 ps: on ``res_tdata[18]``
the delay cells of a scan hop load the output of ``u_res_buffer.out_data[18]``,
which drives the port through cells that the recovery had left at the guard
(R4-6). The ECO's setup repair brought the flow back to +5.2 ps, under the
guard, and sign-off read +4.9 ps. Over 2,153 endpoints under 30 ps the flow
read at most 5.8 ps better than sign-off, scan inputs aside; one scan input,
``u_search.group[1].u_group.u_select.sad3[8]$_DFF_P_/SI`` behind
``scan_in[5]``, read 12.0 ps better, since the flow frees ``scan_en``.

C. The recovery aims 8 ps over the guard (14 ps), the hold repair keeps 4 ps
over it (10 ps), and the ECO repairs any end under the guard to 8 ps. The
recovery moved 18,492 cells (SLVT 8,527 to 3,457 of the stage's count; the
flow's own power estimate at SS on default activity 356.68 to 348.55 mW,
leakage 2.831 to 2.559 mW). The hold repair still took setup to +1.3 ps on the
same result-port paths, and one ECO round brought it to +9.4 ps. Sign-off
read +9.0 ps at 625 ps (worst at the same scan input), hold +8.4 ps at FF in
both modes. Over 1,813 endpoints under 30 ps the flow read at most 6.8 ps
better than sign-off (``u_search.group[2].u_group.active``, which sign-off
reads at +24.1 ps) and at most 1.6 ps better over the 128 endpoints under
15 ps; under 20 ps no endpoint read more than 5.9 ps better, scan inputs
aside. The scan input behind ``scan_in[5]`` read 11.1 ps better (+9.0 ps at
sign-off). Layout C is the release layout.

Power recovery
--------------

Layout C without the power recovery (``POWER_PASSES=0``) shares C's route
byte for byte and differs from the power stage on. The recovery takes 18,492
cells to a slower threshold, and its figures beside the same layout without
it:

.. list-table::
   :header-rows: 1

   * - Figure
     - Without (``POWER_PASSES=0``)
     - With (layout C, the release layout)
   * - SLVT cells in the stage's count, before the hold repair
     - 8,527 (7.8%)
     - 3,457 (3.2%)
   * - SLVT share of the final layout (``make check-vt``)
     - 7.2%
     - 3.8%
   * - Standard cells at 673 ps, sign-off
     - 42.91 mW
     - 42.32 mW
   * - Standard cells at 625 ps, sign-off
     - 46.11 mW
     - 45.49 mW
   * - Leakage at SS (both grades)
     - 2.99 mW
     - 2.78 mW
   * - Setup at 625 ps, sign-off / flow
     - +8.3 / +15.1 ps
     - +9.0 / +9.4 ps
   * - Hold at FF, sign-off
     - +8.6 ps
     - +8.4 ps
   * - Delay cells
     - 8,985
     - 9,535

The recovery saves 0.59 mW at 673 ps and 0.62 mW at 625 ps, from leakage and
the smaller internal power of the slower cells, and keeps sign-off's setup and
hold within 0.7 ps. With it the final layout holds 550 more delay cells
(9,535 against 8,985, both under the target of 10,237); the cause was not
taken apart.

Setup guard
-----------

The guard is the largest difference by which the flow read an endpoint's
setup better than sign-off, over the endpoints under 30 ps in either timer,
scan inputs aside, on the layouts measured before it was set: 5.5 ps
(release 3.0's layout), 4.5 ps (T1) and 5.8 ps (B), rounded up to 6 ps. (A
first comparison, with only the slow corner loaded in the flow's session, read
5.1 and 4.4 ps on the first two; the figures here load both corners, as the
flow's stages do.) The
release layout's 6.8 ps lies at an endpoint 24 ps from sign-off's line; the
guard holds for every endpoint under 20 ps in either timer there. The flow
frees ``scan_en``, and a chain head behind its scan input port read up to
12.0 ps better than sign-off; at sign-off that end keeps +8.1 to +9.0 ps.

Checks of the comparison
------------------------

``make setup-compare-negative`` runs ``scripts/setup_compare.py`` against the
release run's sign-off rows at 625 ps on two broken endpoint lists, which must
fail: an endpoint that sign-off does not time (``setup-compare: 1 flow
endpoints that sign-off does not time``) and a line without its tab
(``unparsed line``); both failed. ``scripts/drc_windows.py`` on a folder
without window GDS files exits 1 (``no window GDS``). The power stage's check
that no held cell changed was seen to fail once, on a first version of the
stage that reused a variable name and so compared the held list with another
one (``power recovery changed 3846 held cells``).

What failed
-----------

- The router's power recovery (``repair_timing -recover_power``) changed no
  cell on the routed design, and took its change back on the placed one. The
  power stage swaps thresholds itself.
- A first own recovery in batches (every cell with a step of slack at once,
  then swapping back the cells on paths that fell under the guard) could not
  converge: a round at a 40 ps step took a path of 15 such cells to -105 ps,
  and a path could fall under the guard through a register's clock pin or a
  neighbour's input load, which no cell of the round lay on. One cell at a
  time, with registers held and the feeding cells' slack checked, converged.
- On B the hold repair took setup 5.4 ps under the margin that it was given,
  and on C 8.7 ps (R4-6); the ECO repairs it.
