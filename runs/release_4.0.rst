Release 4.0
===========

Release 4.0 was built by ``make signoff NUM_THREADS=6 SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--release`` in a fresh clone of commit 129b8e7, beside the
locked files, with an empty build folder. The target synthesized revision
2.1's RTL against the 625 ps constraints, built the one layout with its power
recovery, one hold repair, recovery and ECO stage, wrote the hand-off views
with the spare list and read them back, drew the pictures, ran the project's
own checks, then the whole sign-off with the release bars at ``colobus_me``
(673 ps) and at ``colobus_me_1600`` (625 ps) in the same run, and then the
hold breakdown and the power by unit at each grade on their reports. It
started at 12:40 and ended after 99 minutes, with exit 1 for the equivalence
check alone. The layout ran at 6 threads, which the Makefile pins.

Two deviations from a clean release run, each stated here and in the README:

- The record of both grades was written on layout C, whose flow is the
  release commit's, on its own build, while the release run built the layout;
  it was committed as 7bff659, which changes only ``runs/signoff.csv``, and
  the release clone was fast-forwarded to it before its sign-off step. The
  release layout's DEF and netlist equal layout C's byte for byte, and the
  record check passed 20 of 20 and 19 of 19.
- The project's equivalence check took the RTL against the final netlist at
  once and ended INCONCLUSIVE (exit 2, no relation between the registers
  found), so the run's own checks did not all pass and the target exited 1
  although both sign-off runs passed. Commit 9e5de71 proves the same claim in
  two steps; on the release run's build, with the later commits checked out,
  ``make -k own-checks`` then passed every own check (section Own checks).

Sign-off at 673 ps
------------------

``colobus_me``, with the release bars (report excerpts)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  placement    4 of 4 items passed, 68 s
    PASS  size         2 of 2 items passed, 73 s
    PASS  design       14 of 14 items passed, 84 s
    PASS  structure    7 of 7 items passed, 96 s
    PASS  grid         7 of 7 items passed, 116 s
    PASS  coverage     3 of 3 items passed, 127 s
    PASS  bench        15 of 15 items passed, 175 s
    PASS  crossings    2 of 2 items passed, 222 s
    PASS  equiv        6 of 6 items passed, 283 s
    PASS  electrical   13 of 13 items passed, 507 s
    PASS  parasitics   3 of 3 items passed, 510 s
    PASS  slack        36 of 36 items passed, 519 s
    PASS  corners      11 of 11 items passed, 520 s
    PASS  lvs          7 of 7 items passed, 562 s
    PASS  macros       15 of 15 items passed, 679 s
    PASS  power        3 of 3 items passed, 1470 s
    PASS  rtl          7 of 7 items passed, 1526 s
    PASS  exceptions   3 of 3 items passed, 1575 s
    PASS  constrained  19 of 19 items passed, 1577 s
    PASS  clocks       10 of 10 items passed, 1577 s
    PASS  sdc          20 of 20 items passed, 1578 s
    PASS  routing      5 of 5 items passed, 1621 s
    PASS  gatesim      24 of 24 items passed, 1751 s
    PASS  ir           2 of 2 items passed, 1806 s
    PASS  drc          3 of 3 items passed, 2120 s
            note: the deck ran on 125 of the die's 621 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 2161 s
            note: survivor 17 (all): rtl/search_unit.sv:278: u_search.group[0].u_group.u_select.penalty[12] inverted ...
            note: survivor 94 (control): rtl/fine_group.sv:50: the value after 'active <= 1'b0;' stuck at 1 ...
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS colobus_me: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``report.json`` gives ``release: true`` and nothing not run. The goals:

.. code-block:: text

    pass bench_cycles_per_block | 1511 (at most 1528)
    pass steady_interval_margin | -63 (at most 0)
    pass die_area_um2 | 59637 (at most 59700)
    pass standard_cell_power_mw | 42.319 (at most 43.5)
    pass standard_cell_power_bound_mw | 42.319 (at most 45)
    pass power_mw | 112.56 (at most 125)
    pass hold_slack_ns | 0.008402 (at least 0.006)
    pass setup_slack_ns | 0.057035 (at least 0.03)
    pass port_skew_ns | 0.025498 (at most 0.0283)

Sign-off at 625 ps
------------------

``colobus_me_1600``, with the release bars, on the same netlist, DEF and GDS
(report excerpts)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 55 s
    PASS  placement    4 of 4 items passed, 62 s
    PASS  design       14 of 14 items passed, 68 s
    PASS  structure    7 of 7 items passed, 83 s
    PASS  bench        15 of 15 items passed, 100 s
    PASS  grid         7 of 7 items passed, 102 s
    PASS  coverage     3 of 3 items passed, 113 s
    PASS  crossings    2 of 2 items passed, 237 s
    PASS  equiv        6 of 6 items passed, 320 s
    PASS  electrical   13 of 13 items passed, 443 s
    PASS  parasitics   3 of 3 items passed, 443 s
    PASS  slack        36 of 36 items passed, 452 s
    PASS  corners      11 of 11 items passed, 453 s
    PASS  lvs          7 of 7 items passed, 491 s
    PASS  macros       15 of 15 items passed, 819 s
    PASS  rtl          7 of 7 items passed, 1099 s
    PASS  power        3 of 3 items passed, 1279 s
    PASS  gatesim      24 of 24 items passed, 1484 s
    PASS  ir           2 of 2 items passed, 1575 s
    PASS  exceptions   3 of 3 items passed, 1596 s
    PASS  clocks       10 of 10 items passed, 1598 s
    PASS  constrained  19 of 19 items passed, 1598 s
    PASS  sdc          20 of 20 items passed, 1598 s
    PASS  routing      5 of 5 items passed, 1737 s
    PASS  drc          3 of 3 items passed, 1908 s
            note: the deck ran on 125 of the die's 621 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 2010 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS colobus_me_1600: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``report.json`` gives ``release: true`` and nothing not run. The power ran on
the bench's workload at ``+period_ns=0.625``, with the SRAM figures of the
faster grade's locked limits. The goals:

.. code-block:: text

    pass bench_cycles_per_block | 1511 (at most 1528)
    pass steady_interval_margin | -63 (at most 0)
    pass die_area_um2 | 59637 (at most 59700)
    pass standard_cell_power_mw | 45.49 (at most 48.5)
    pass power_mw | 121.08 (at most 134.7)
    pass hold_slack_ns | 0.008402 (at least 0.006)
    pass port_skew_ns | 0.025498 (at most 0.0283)

The locked limit holds setup at 0 or more: +9.0 ps (``setup_slack_ns``
0.009035), at the scan head behind ``scan_in[5]``. The next ends are
``u_rq_buffer.out_data[28]`` from ``rq_ready`` (+12.5 ps) and
``u_refill.u_quarter.held_data[64]`` (+13.2 ps).

Release 3.0 beside release 4.0 at 673 ps
----------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0
     - Release 4.0 at 673 ps
     - Release 4.0 at 625 ps
   * - Setup at SS, hold at FF
     - +48.6 ps, +9.7 ps
     - +57.0 ps, +8.4 ps
     - +9.0 ps, +8.4 ps
   * - Worst setup path at 625 ps
     - ``weight_y2[3]`` to ``rate3[15]`` (+0.6 ps)
     - ``scan_in[5]`` to the scan input of
       ``u_search.group[1].u_group.u_select.sad3[8]`` (+9.0 ps)
     -
   * - Worst hold end
     - ``u_refill.u_window_ref1_bank2.u_macro/wd_in[108]``
     - ``u_refill.u_window_ref2_bank1.u_macro``, a data input
     -
   * - Delay cells (HB1 to HB4)
     - 8,375
     - 9,535
     -
   * - Port skew, clock skew, clock slew
     - 20.8 ps, 44.0 ps, 28.0 ps
     - 25.5 ps, 36.5 ps, 29.2 ps
     - the same
   * - Mean arrival at the port registers, SS, TT, FF
     - 246.6, 190.5, 160.6 ps
     - 273.0, 212.4, 179.6 ps
     - the same
   * - Power, standard cells, clock
     - 111.69 mW, 41.42 mW, 9.42 mW
     - 112.56 mW, 42.32 mW, 10.13 mW
     - 121.08 mW, 45.49 mW, 10.87 mW
   * - Synthesized cells, placed cells, cell area
     - 96,344, 114,135, 18,976 um2
     - 98,698, 119,471, 19,468 um2
     -
   * - Signal wire, vias
     - 869,145 um, 1,173,731
     - 890,884 um, 1,200,920
     -
   * - IR drop, DRC, router violations
     - 1.17%, 0, 0
     - 0.89%, 0, 0
     - 0.96%, 0, 0
   * - SLVT share
     - 7.4%
     - 3.8%
     -
   * - Spare cells
     - 68 clusters, 1,700 cells, all free, 22.61 um
     - 68 clusters, 1,700 cells, all free, 22.31 um
     -
   * - Mutants, coverage
     - 29 of 30, 19 of 20, 100% and 99.8%
     - 29 of 30, 19 of 20, 100% and 99.8%
     -

The bench ran its twelve runs in 21.65 s (``rtl_simulation_s``) against the
40 s of its limit; release 3.0's took 18.98 s. The RTL, model, cases and bench
are unchanged since release 3.0, so no case grew.

Own checks
----------

The release run's own checks, on its layout:

- floorplan of the placed and the final layout and the abstract against the
  released outline and 415 pins, with a moved pin failing the abstract's
  check;
- SLVT share 3.8% of 119,471 cells (``make check-vt``);
- the stall paths at 625 ps with no exception: every stall register within a
  cycle, worst +14.4 ps (``stall_pass`` to
  ``u_refill.g_store[0].u_store.read_bank_address[1]``), a false path failing;
- the memory clocks' broken copy failing;
- the spare cells: 68 clusters and 1,700 cells, all tied and unloaded,
  farthest register 22.31 um, four broken copies failing;
- the grade check, with five broken copies failing;
- scan shift through the 16 chains of 1,771 and 1,772 flops (28,345 scan
  flops, 0 misses);
- four-state runs of the RTL and of the final netlist, two broken netlists
  failing;
- the equivalence of the final netlist with the RTL, taken at once, ended
  INCONCLUSIVE (exit 2: no relation between the registers found), and the
  target exited 1 for it.

After the sign-off, the hold breakdown (9,535 delay cells: 3,484 needed in
both modes, 6,051 in neither at the 6 ps goal; six broken reports failing) and
``make power-units`` at 673 ps and at 625 ps (42.32 and 45.49 mW of standard
cells, equal to sign-off's totals, four broken inputs failing at each grade)
passed.

Then the release clone was fast-forwarded to commit e573612, which holds the
two-step proof, and ``make -k own-checks`` ran again on the release run's build, which no
stage rebuilt, since no input of the layout had changed: every own check
passed in 9 min 22 s. The equivalence proof's two steps ended ``Verdict:
EQUIVALENT (exit 0)`` with a certificate that the prover's checker accepted,
the RTL against the synthesized netlist and that against the final netlist,
and on the final netlist with its first NAND2 made a NOR2 the second step
reported ``Found difference: NOT VERIFIED (INCONCLUSIVE: no-proof)`` and
exited 2, which ``make equiv-negative`` requires. The other checks gave the
figures above again.

Boundary
--------

``make boundary-compare`` set release 4.0's views and sign-off reports beside
release 3.0's at 673 ps (``BOUNDARY_BEFORE`` the views of release 3.0's
commit built again, ``BOUNDARY_SIGNOFF_BEFORE`` its release run's sign-off),
and at 625 ps with ``BOUNDARY_LIMITS=signoff/colobus_me_1600.limits.toml`` and
the faster grade's sign-off. The tables are in the integration notes, section
Changes in release 4.0. In short:

- Clock insertion: mean arrival at the port registers 273.0, 212.4 and
  179.6 ps at SS, TT and FF, against 246.6, 190.5 and 160.6 ps; port skew
  25.5 ps (20.8 ps), with no port register over the limit at any corner.
- The largest change in the views is the ``rq_*`` clock to output at SS,
  24.5 to 30.3 ps longer, with the insertion delay.
- Least hold at FF at each port group in both modes: ``cb_*`` +10.1 ps
  (``cb_tdata[120]``; release 3.0 +13.3 ps), ``rf_*`` +11.2 ps (+13.8 ps),
  ``rq_*`` +37.0 ps (+29.1 ps), ``res_*`` +42.8 ps (+27.1 ps), reset and
  scan +9.8 ps at ``scan_in[2]`` (+14.4 ps); no port under +6 ps.
- The mean arrivals lie inside every partner clock window at 673 ps and at
  625 ps.

Hand-off
--------

``make handoff`` wrote and read back every view, and ``MANIFEST.txt`` gives
their digests; the constraints of both grades and of shift are among them:

.. code-block:: text

    file                          bytes  sha256
    colobus_me.gds            158226428  f1582bf722f9e65b4369b051a4b235cb176d19fb56b30f79a75367a61bbc93a4
    colobus_me.lef              3037298  9377460d777c6f6ddec5dd1c7bcda98347e0745de199b6fa351c289fd6c8107a
    colobus_me.v               16108868  b047ea6ef3273b17e2070dc5ac149fe04759d525d886ac2cea948dafb610e101
    colobus_me.spef           149589320  079c33ac5d8b2179c0014671e8d32533bea79bd43313a3f1e0c3c298777dd9f5
    colobus_me_spares.txt        154388  d1d7d4521171f02bb8d480a4c0a3960000ad497f0366b4cf4901ce8d71f873e8
    colobus_me_func.sdc          219265  d140932feb672b7ee9a6b44da7ab0db11841ead0f0605d51e1b6d0c78bd4371c
    colobus_me_func_1600.sdc     219265  ca7c2414b385a77cf4189bf9ec6a893a665f8cd18f6ee08ee13d041bddcae406
    colobus_me_shift.sdc         219680  89ac684591770c6fa9d3eb9495cddfbb382f8ed0429d9118d0728ec3f7e99d2a
    colobus_me_SS.lib           1094095  4fed092292ea1aea007fd3a00845255754ceb3ef0544658b287dc01976f77e63
    colobus_me_TT.lib           1114885  de927ad3f2a3d6e90f6a0e669de58bfd6793e47e0b4944ca89fd8f0290ae92fc
    colobus_me_FF.lib           1120894  afbf200b434d2ff52c0984b21debac94201fed0286047dd12c334e78a48b84c5

The spare list holds 1,700 free spares in 68 clusters.

Release 3.0 rebuilt and its lock check (R4-4)
---------------------------------------------

A fresh clone of release 3.0's commit 0a3b4dd beside the locked files built
``make gds handoff spare-list`` in 10 min 14 s, and its ``MANIFEST.txt``
equals that of release 3.0's release run line for line (every view's digest).
In that checkout ``signoff run signoff/colobus_me.toml --only lock`` failed
as the review foresaw::

    FAIL  lock         2 of 3 items passed, 0 s
            fail files: 1 of 11 locked files are missing or changed: signoff/colobus_me_1600.limits.toml

After the lock's own copy step, which copies every locked file into the
checkout and here added only ``signoff/colobus_me_1600.limits.toml``, the same
run gave ``PASS  lock  3 of 3 items passed``.

Rule check draws on release 3.0's layout
----------------------------------------

The sign-off command's ``drc`` check runs the kit's deck on 125 of the die's
621 windows of 10 um. On release 3.0's release layout it ran twice more with
``--seed 2`` and ``--seed 3``, each with its own ``--out`` (``signoff run
signoff/colobus_me.toml --only drc --seed N``, 1,642 s and 1,689 s): each
passed 3 of 3, with no marker outside the 13 rules that stock blocks break
(59,682 and 59,660 such markers, 57,577 in the release run's draw).
``scripts/drc_windows.py`` counted the windows by the digest of their clipped
shapes: each draw ran 125 distinct windows, the pairs shared 44, 45 and 49,
and the three draws together covered 256 of the 621 windows.

Continuous integration
----------------------

``.ci/run`` in a clean clone of commit 9a6e298 with ``env -i`` and an empty
``HOME``, at 6 threads, on the machine alone: 27 of 27 steps passed in 1,269 s
(21 min 9 s), within the 30 minutes. The steps and their times::

    PASS model (7 s)
    PASS cases (12 s)
    PASS formal (33 s)
    PASS gate-negative (4 s)
    PASS mutant-skid (2 s)
    PASS lock-1600 (1 s)
    PASS bench-negative (7 s)
    PASS grades (1 s)
    PASS grades-negative (2 s)
    PASS lockstep (22 s)
    PASS lockstep-negative (26 s)
    PASS lockstep-negative-mark (50 s)
    PASS flow (571 s)
    PASS flow-report (0 s)
    PASS flow-report-negative (1 s)
    PASS floorplan (14 s)
    PASS threshold (16 s)
    PASS stall-paths (8 s)
    PASS stall-paths-negative (8 s)
    PASS spares (24 s)
    PASS spares-negative (118 s)
    PASS four-state (4 s)
    PASS scan-shift (11 s)
    PASS equivalence (76 s)
    PASS equivalence-negative (121 s)
    PASS function (414 s, beside other steps)
    PASS early (531 s, beside other steps)
    check: 27 passed, 0 failed in 1269 s

``function`` is the sign-off command's lock, design, bench, coverage and
mutant checks at ``colobus_me`` (once for both grades, since they read only
the RTL and the bench), and ``early`` the early sign-off of both
configurations on the placement, side by side. Release 3.0's CI took 553 s
without coverage, mutants and the early sign-off. Earlier runs of revision
4.0's CI: on commit 2435e71, beside the trial sign-offs on a machine with
three times its cores in use, the single-step equivalence failed and the run
took 66 min; on commit 89dfb5c, with every step one after the other and
beside the release run, 28 of 28 passed in 34.5 min, so the function checks
and the early sign-offs were moved beside the other steps (e573612,
9a6e298). The flow step takes 571 s against release 3.0's 251 s: synthesis
at 625 ps, the power stage and more repair.

Not run or open
---------------

- Release 4.0's layout was checked by the deck on the release run's draw of
  125 windows only.
- The power and clock runs of trial layouts T1, A and B were stopped on a
  machine with eleven runs sharing 15 cores and not run again (run record
  Speed grade of revision 4.0).
- The open items of the README hold.
