Hold recovery of revision 3.0
=============================

Revision 3.0 builds the base layout again from revision 2.1's RTL, with one
hold repair where the wires are known and a recovery step that takes back the
padding that no path needs. Release 2.1's layout carries 14,096 delay cells
from four stacked repairs, 1,440 of them needed at FF by the breakdown's
estimate (run record Hold cells and setup slack of the final layout). This
record gives every layout that was judged on the way, what each showed and
what changed after it.

Causes and fixes
----------------

Stacked repairs. Release 2.0's flow padded hold at the tree stage (5,460
cells), on global routes (4,778) and on the extracted route (3,422), each to
its own margin on its own wire estimate. The tree and route stages now repair
setup only, with the delay cells barred, and one repair on the extracted route
(stage ``5_hold``) pads to 12 ps. The layout tool's setup repair also pads
paths that its own moves make too fast, with buffers named ``hold*`` in the
tree and route stages (141 in the tree stage and 121 in the route stage of the release layout;
``tools/README.rst``).

Flow against sign-off. The first layout (A) was repaired to 8 ps in the flow
and ended at +5.7 ps at sign-off, the second (B) at +1.3 ps. The worst ends
were refill and current-block port registers and scan heads. The port budgets
count from the register nearest the mean clock arrival, which the constraints
pick as they are read, and every stage read them before its parasitics, so
the flow counted from a register up to 11 ps off that mean. Each stage now
reads the constraints again on its extracted wires. On layout B the largest
difference between the flow and sign-off over the 10,443 ends under +20 ps
then fell from 11.1 to 5.9 ps (99th percentile 8.9 to 4.0 ps), and the margin
became 12 ps, the kept 6 ps and that difference.

Setup. Layout A, with setup repair aimed at 0, ended at +25.1 ps at sign-off,
short of the goal of 30 ps, on paths that are logic alone. Setup repair now
aims 40 ps past the clock before the tree, and hold repair may not take a
path under 30 ps. Layout D's worst setup paths were then the refill port
paths ``rf_tdata`` into ``u_rf_buffer.out_data`` at +31.6 ps, tight on both
sides, whose hold cells stop at the goal.

Port skew. Layouts B and D failed sign-off's port skew at 39.5 and 39.2 ps,
over the locked 33.65 ps. At the tree stage the port registers lay within
13.2 ps of their mean, and 45.4 ps once the memory gates had joined: each gate
joined a tree net high up with the long wire to its memory, and clocked the
registers below that net late. Each memory gate is now fed from a BUFx12 at
the driver of the net that it joins, and a net is taken only where the port
registers stay within 15 ps of their mean. Layout E's port skew was 19.9 ps at
sign-off.

Recovery. The recovery stage removed 349 and downsized 1,457 of the 9,179
delay cells of layout H (``build/flow/reports/recover.txt``). On layout E it
left two refill port ends at +10.1 and +11.3 ps in the flow, under the 12 ps
margin, and on layout H an SRAM data pin of ``u_quarter_ref1`` at -2.2 ps. Hold
repair at any margin padded over 3,000 ends for E's two, because it pads every
end well past the margin that it is given, so the ECO stage now puts one HB1
cell in front of each end under the margin where the end's setup allows: two
cells on E, four on H, which then read at least +12.5 ps in the flow. On the
release layout the hold stage inserted 8,456 delay cells, the recovery removed
212 and downsized 1,001 of the 8,583 that it found, in three batches, and left
the flow at +7.9 ps; the ECO stage put one cell in front of the end under the
margin, and the flow then read +12.3 ps, and sign-off +9.7 ps.

Power. Layout E met every timing goal but drew 42.77 mW in its standard
cells, over the goal of 41.70 mW. Its global-route repair spent area on a near
miss (``RSZ-9940``), and its flops and SLVT cells grew: 462 SDFHx4 against 43
in layout B, and 11,889 SLVT cells against 7,739 after routing. Layouts F and
G aimed the route stage's setup repair at 35 and 30 ps and still resized over
12,000 cells there. The cause was the memories' clocks: the buffer at the
driver had the tree stage choose nets that clocked the memories up to 45 ps
before the registers at the end, which tightened every path into a memory.
The tree stage now aims each memory's clock 15 ps after the registers' mean.
On layout H the repair on global routes then resized 103 cells, and the
standard cells drew 41.40 mW.

Spare count. Layouts A to H placed the spare clusters on the grid, in the
band's pin channels and in the gaps that the distance check finds, which gave
65 clusters (1,625 cells) on layout H's placement, short of the plan's 68.
The placement stage now adds clusters where a register lies furthest from one
until the plan's 68 stand (three on the release layout), and the spare-cell
check fails on a list with another count. The release layout is layout H's
flow with that change (commit 99e26f2). Its route stage's repair resized
12,839 cells, 8,214 of them to another threshold voltage, and its standard
cells drew 41.42 mW.

Layouts judged
--------------

Every layout was built from synthesis at 6 threads in a build folder of its
own. Setup, hold, port skew and power are sign-off's (``signoff run --only``
with the checks named), where it was run. Delay cells are the instances of
HB1xp67 to HB4xp67 in the final netlist. Clock buffers are those that the tree
builder made (``CTS-0018``). Area is the flow's design area less the 18,031
um2 of the SRAMs (release 2.1: 19,513 um2 by that measure, 19,287 um2 by
sign-off's).

.. list-table::
   :header-rows: 1

   * - Layout
     - Flow
     - Setup SS (ps)
     - Hold FF (ps)
     - Delay cells
     - Clock buffers
     - Standard cells (mW)
     - Area (um2)
     - Port skew (ps)
   * - Release 2.1
     - release 2.0's, with four hold repairs
     - +19.0
     - +10.3
     - 14,096
     - 1,560
     - 41.70
     - 19,513
     - 28.3
   * - A
     - 66585d7: hold repaired once at 8 ps, setup aimed at 0 ps
     - +25.1
     - +5.7
     - 5,656
     - 2,113
     - not run
     - 19,132
     - not run
   * - B
     - A with setup aimed at 40 ps
     - +47.8
     - +1.3
     - 6,509
     - 1,437
     - 41.20
     - 19,087
     - 39.5
   * - C
     - B with a hold margin of 12.6 ps
     - not run (flow +42.9)
     - not run (flow +12.5)
     - 9,272
     - 1,437
     - not run
     - 19,270
     - not run
   * - D
     - 4f1131b: constraints read again on extracted wires, hold margin 12 ps
     - +31.6
     - +9.9
     - 8,964
     - 1,437
     - not run
     - 19,249
     - 39.2
   * - E
     - 81032ba: memory gates fed from a buffer at the tree net's driver
     - +49.4
     - +9.0
     - 8,376
     - 1,437
     - 42.77
     - 19,260
     - 19.9
   * - F
     - E with the route stage's setup aimed at 35 ps and the ECO's delay
       cells in front of missing ends
     - +46.4
     - +10.4
     - 8,421
     - 1,437
     - 42.58
     - 19,238
     - not run
   * - G
     - F with the route stage's setup aimed at 30 ps
     - +42.9
     - +10.6
     - 8,404
     - 1,437
     - 42.51
     - 19,233
     - not run
   * - H
     - 48b598e: F with the memories' clocks aimed 15 ps after the mean
     - +48.2
     - +7.7
     - 8,839
     - 1,437
     - 41.40
     - 19,184
     - 16.6
   * - Release 3.0
     - 99e26f2: H with the plan's 68 spare clusters, release run
     - +48.6
     - +9.7
     - 8,375
     - 1,466
     - 41.42
     - 19,202
     - 20.8

What failed or was not checked
------------------------------

- Layouts A, C and the power of D were not taken through every check, and C
  was not signed off at all. Their figures stand as the flow gave them.
- The recovery judges a cell by the slack through it less its own delay, which
  ignores the wire that replaces it. The 1.5 ps guard did not cover two port
  ends of layout E, which the ECO stage mends.
- The layout tool's ``repair_timing -recover_power`` changed no cell on the routed
  layout E, at setup margins of 40, 30 and 10 ps, so no power recovery runs
  after the hold recovery.
- The chains keep their order by location. The breakdown of release 2.1 put
  10,245 of its 12,389 padded register-to-register hops within 10 ps of skew
  either way, so reordering by clock was not tried.
