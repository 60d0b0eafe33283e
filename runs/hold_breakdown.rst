Hold cells and setup slack of the final layout
==============================================

Release 2.1's final layout holds 14,096 delay cells, every instance of an
HB1xp67, HB2xp67, HB3xp67 or HB4xp67 master, whatever its name. This record
takes them apart by the mode and endpoint kind of the path that they pad, by
the stage that inserted them, by the clock arrivals at the two ends of that
path and by the hold slack that the path ends at. It also takes the 50 worst
setup paths at SS apart, and compares the hold endpoints and slack of the
flow's own timing session with sign-off's. The respin's layout is read by the
same target, so that the two layouts are compared table by table.

How the figures are made
------------------------

``make hold-breakdown`` runs ``scripts/hold_breakdown.tcl`` in four sessions
of the layout tool, each on the final database (``HOLD_DB``) and the flow's own
extracted parasitics (``HOLD_SPEF``) at one corner:

.. list-table::
   :header-rows: 1

   * - Session
     - Corner
     - Constraints
   * - ``fast_func``
     - FF
     - ``constraints/func.sdc`` as sign-off reads it (``scan_en`` at 0)
   * - ``fast_shift``
     - FF
     - ``constraints/shift.sdc`` as sign-off reads it (``scan_en`` at 1)
   * - ``fast_flow``
     - FF
     - the flow's own ``read_constraints func``, which frees ``scan_en`` and
       sets its own paths false
   * - ``slow_func``
     - SS
     - ``constraints/func.sdc``

Both mode files source ``constraints/boundary.sdc``. Each session writes, for
every hold cell, the timer's worst hold slack through its output pin and the
worst hold path through it (``find_timing_paths -through``): the cell's own
delay on that path, the endpoint, the startpoint, the launch and capture clock
arrivals and the CRPR credit. It also writes the hold and setup slack of every
timing endpoint and the registers behind each clock gate. The SS session adds
the 50 worst setup paths (one per endpoint), the clock network and
``report_power``. ``scripts/hold_stages.tcl`` lists the cells of each earlier
stage database (``HOLD_STAGES``). ``scripts/hold_breakdown.py`` then reads
those reports and the FF rows of the sign-off timing folder
(``HOLD_SIGNOFF``) and writes the tables, the differing endpoints
(``endpoint_differences.txt``), every hold cell with its classes
(``hold_cells.txt``) and the 50 setup paths (``setup_paths.txt``) into
``HOLD_OUT``.

The slack through a cell, its worst path, the endpoint sets and their slack
are exact for the database and parasitics read. Whether a cell is needed is an
estimate. A cell is counted as needed in a mode when the slack through it less
its own delay on that path is under +6 ps at FF. That ignores the wire and
slew change at the next pin when the cell goes, and it takes each cell alone,
so two stacked cells can each look removable. The figure of padded endpoints
that keep +6 ps with every hold cell of their worst path taken out covers the
stacking, but not the paths through other branches. The launch arrival is the
early arrival at the launch flop's clock pin for hold and the late one for
setup. A port's launch arrival is the timer's launch clock delay to the
register clock pin that the port budgets count from.

The table script fails with a line that says why on a missing report, corner,
mode or section, a report cut short, an unparsed line, a count that does not
match its section, and a sign-off folder without its hold, output hold or sink
rows. ``make hold-breakdown-negative`` first runs the script on the intact
reports, which must pass. It then copies the reports, breaks one file a case
with a sed script from ``tests/cases/hold_breakdown`` and must see the script
fail with the line that the case names. The intact copy passed, and all six
cases failed as they must, on the commit that adds the intact run and the
expected lines to the target and again on commit cc6fc65 with the reports of
the release 2.1 run below (``HOLD_OUT=build/hold_breakdown_21``), with the
same lines:

.. code-block:: text

    PASS the intact reports pass: hold-breakdown: PASS 14096 hold cells of 8_metal
    PASS corrupt_cell fails as it must: hold-breakdown: FAIL .../fast_shift.txt:3: not a number: slack
    PASS cut_report fails as it must: hold-breakdown: FAIL .../slow_func.txt: report cut short (no end line)
    PASS dropped_gates fails as it must: hold-breakdown: FAIL .../fast_flow.txt: no section gates
    PASS no_hold_rows fails as it must: hold-breakdown: FAIL .../shift/FF/sta.tsv: no 'slack min hold' rows
    PASS unparsed_line fails as it must: hold-breakdown: FAIL .../fast_func.txt:14101: unparsed line: endpoint pin
    PASS wrong_corner fails as it must: hold-breakdown: FAIL .../fast_func.txt:1: view line does not name func at fast: view func slow 8_metal.odb 8_metal.spef

Release 2.1
-----------

The build folder read is that of release 2.1's release run (``make signoff``
in a fresh clone of commit 02772a6), named ``R`` below. The figures come from
this command on commit cc6fc65, with 4 threads, in 55 s for the four sessions,
the five stage reads and the tables:

.. code-block:: text

    make hold-breakdown HOLD_DB=R/flow/8_metal.odb HOLD_SPEF=R/flow/8_metal.spef \
        HOLD_STAGES="R/flow/3_place.odb R/flow/4_cts.odb R/flow/5_route.odb R/flow/6_final.odb R/flow/7_eco.odb" \
        HOLD_SIGNOFF=R/signoff/colobus_me/timing HOLD_OUT=build/hold_breakdown_21

Since commit cc6fc65 every session reads the parasitics before the
constraints, as sign-off does. The port budgets count from the register
nearest the mean clock arrival, which is picked when the constraints are read,
and read before the parasitics it was picked on wires without them. The
earlier run on commit 3b6a25b read the port paths several picoseconds off
sign-off. The cells needed in both modes went from 1,326 to 1,440, with the
rise on port registers (109 to 216) and chain heads (10 to 18), and the one
output port cell needed before is not needed now. The largest
flow-minus-sign-off hold difference went from +8.67 to +8.32 ps and the 99th
percentile from +4.53 to +3.54 ps. The refill ports' setup paths lost about
6 ps, so a third one entered the 50 worst, and the setup summary went from 5
paths with 8 hold cells (355.8 ps) and 552.7 ps of logic a path to 6 paths
with 11 cells (492.6 ps) and 543.5 ps. The endpoint sets, the clock network
and the arrivals taken from sign-off did not change.

The cells are 12,843 HB1xp67, 1,014 HB2xp67, 234 HB3xp67 and 5 HB4xp67. By
name, 13,543 are ``hold*``, 276 ``input*``, 213 ``rebuffer*``, 59 ``output*``
and 5 ``load_slew*``.

Mode
~~~~

.. list-table:: Hold cells by the mode whose path needs them
   :header-rows: 1

   * - Mode
     - Cells
     - Needed in the flow's session
     - Delay at FF (ps)
   * - func only
     - 0
     - 0
     - 0
   * - shift only
     - 0
     - 0
     - 0
   * - both
     - 1,440
     - 1,440
     - 34,916
   * - neither
     - 12,646
     - 0
     - 214,727
   * - untimed in both
     - 10
     - 0 (untimed there too)
     - 0
   * - all
     - 14,096
     - 1,440
     - 249,644

No cell is needed in one mode alone. Hold does not depend on the period, and
both modes time the scan inputs. The sessions' func and shift views differ at
94 endpoints (sign-off's at 20, by at most 2.2 ps), which changes no cell's
class. The flow's session classes every cell as the two modes together do.
The 10 untimed cells (9 ``rebuffer*`` and 1 ``load_slew*``) have no timed path
through them in any session, and what they drive was not examined.

Endpoint kind
~~~~~~~~~~~~~

The kind is that of the cell's worst hold path, the worse of func and shift.

.. list-table:: Hold cells by endpoint kind
   :header-rows: 1

   * - Endpoint kind
     - Cells
     - Needed
     - Not needed
     - Endpoints
     - Delay (ps)
   * - scan input from the previous flop
     - 11,697
     - 1,008
     - 10,689
     - 8,948
     - 195,210
   * - scan input from a port (chain head)
     - 41
     - 18
     - 23
     - 16
     - 927
   * - port register
     - 959
     - 216
     - 743
     - 487
     - 16,449
   * - SRAM pin
     - 637
     - 182
     - 455
     - 616
     - 22,186
   * - other data input
     - 692
     - 16
     - 676
     - 621
     - 12,988
   * - output port
     - 60
     - 0
     - 60
     - 60
     - 1,883

Stage
~~~~~

A cell's stage is the first stage database that holds an instance of its name.
The 436 cells first seen at placement were port and repair buffers there, and
a later stage resized them to delay cells.

.. list-table:: Hold cells by the stage that inserted them
   :header-rows: 1

   * - Stage
     - Cells
     - Needed
     - Names
   * - placement (``3_place``)
     - 436
     - 94 (8 untimed)
     - ``input*`` 276, ``output*`` 59, ``rebuffer*`` 97, ``load_slew*`` 4
   * - clock tree (``4_cts``)
     - 5,460
     - 1,246 (2 untimed)
     - ``hold10553`` to ``hold15898`` (5,343), ``rebuffer*`` 116, ``load_slew*`` 1
   * - route, repair on the global route
     - 4,778
     - 90
     - ``hold16056`` to ``hold20842``
   * - route, repair on the extracted route
     - 3,422
     - 10
     - ``hold20847`` to ``hold24282``
   * - finish, ECO and metal stages
     - 0
     - 0
     -

The route stage writes one database after both of its repairs, so the
database alone gives 8,200 cells for it. The names split them. The ``hold``
numbers run on from stage to stage, and the only gap of more than two numbers
in the route stage's cells lies between ``hold20842`` and ``hold20847``. The
3,422 cells above it are as many as the route stage's log of that build gives
for the repair on extracted wires. That repair began at +6.3 ps of hold in the
flow's own timing, and only 10 of its cells are needed now. A gap alone does
not mark a repair, though. The tree stage's cells have one between
``hold11305`` and ``hold11308`` (753 cells below, 4,590 above), which matches
neither of the two counts of inserted cells in its log (57 and 5,286).

Clock arrival
~~~~~~~~~~~~~

The first column is capture minus launch as the hold check sees it: late
capture arrival, early launch arrival, less the CRPR credit. The second takes
sign-off's own clock arrival at each of the two flops (the ``sink`` rows of
its FF timing), for the 12,389 cells whose worst path runs from flop to flop.

.. list-table:: Hold cells by capture minus launch arrival (ps)
   :header-rows: 1

   * - Capture minus launch
     - Cells, as checked
     - Of them scan hops
     - Not needed
     - Cells, by sign-off's arrivals
   * - under -10
     - 13
     - 0
     - 13
     - 228
   * - -10 to 0
     - 167
     - 1
     - 140
     - 3,752
   * - 0 to 10
     - 2,102
     - 1,625
     - 1,940
     - 6,493
   * - 10 to 20
     - 6,792
     - 6,425
     - 6,379
     - 1,725
   * - 20 to 30
     - 3,264
     - 2,602
     - 2,833
     - 191
   * - over 30
     - 1,748
     - 1,044
     - 1,341
     - 0

End slack
~~~~~~~~~

.. list-table:: Hold cells by the hold slack that their worst path ends at (ps)
   :header-rows: 1

   * - End slack
     - Cells
     - Endpoints
     - Not needed
     - Delay (ps)
   * - under 10
     - 0
     - 0
     - 0
     - 0
   * - 10 to 20
     - 94
     - 68
     - 3
     - 1,619
   * - 20 to 30
     - 6,910
     - 5,878
     - 5,857
     - 115,875
   * - 30 to 50
     - 6,569
     - 4,326
     - 6,276
     - 114,213
   * - over 50
     - 513
     - 488
     - 510
     - 17,938

The cells pad 10,748 endpoints, every one of which ends above +6 ps, by
275,298 ps in all (25.6 ps an endpoint). Of these endpoints, 6,752 keep +6 ps
with every hold cell of their worst path taken out, and the worst paths can
give up 224,078 ps of the 249,644 ps of delay that the cells add.

Setup at SS
~~~~~~~~~~~

The 50 worst setup endpoints in func are split into clock skew (capture minus
launch arrival, plus the CRPR credit), the delay of hold cells on the path, wire
delay from pin to pin, logic (every other cell arc, the launch flop's
clock-to-output among them) and, for a port, the input delay with its driver.

.. list-table:: Setup paths at SS in func (ps)
   :header-rows: 1

   * - Endpoint
     - Slack
     - Skew
     - Hold cells (ps)
     - Wire
     - Logic
   * - ``u_search.u_coarse.u_select.u_magnitude.x_cross[9]``
     - 14.7
     - -6.2
     - 0
     - 3.0
     - 596.5
   * - ``u_search.u_coarse.u_select.u_magnitude.x_cross[10]``
     - 17.3
     - -6.2
     - 0
     - 3.1
     - 592.6
   * - ``u_search.u_coarse.u_select.u_magnitude.x_cross[11]``
     - 18.6
     - -6.7
     - 0
     - 3.2
     - 590.0
   * - ``u_search.group[1].u_group.u_select.u_magnitude.magnitude[22]``
     - 20.5
     - -6.7
     - 0
     - 1.7
     - 591.2
   * - ``u_search.group[0].u_group.u_array.lane[2].u_lane.tree16.half[9]``
     - 21.3
     - -14.4
     - 0
     - 1.7
     - 577.5
   * - ``u_search.group[0].u_group.u_select.magnitude_below5``
     - 21.8
     - -20.0
     - 0
     - 8.0
     - 583.7
   * - mean of the 50
     - 33.0
     - -13.4
     - 9.9 (0.22 cells)
     - 3.3
     - 543.5

The table script sums the 50 paths up in one line:

.. code-block:: text

    summary: 50 paths, slack 14.7 to 41.2 ps, skew -35.9 to -0.5 ps (mean -13.4), 6 paths hold 11 hold cells (492.6 ps), wire 3.3 ps and logic 543.5 ps a path, 3 paths start at a port

The 50 paths end at +14.7 to +41.2 ps in this session, where sign-off reads
+18.96 ps at ``x_cross[9]``. Their skew runs from -35.9 to -0.5 ps, so the
capture flop is clocked earlier than the launch flop on every one of them.
Hold cells sit on 6 of the paths (11 cells, 492.6 ps): the refill ports
``rf_tdata[61]``, ``rf_tdata[76]`` and ``rf_tdata[38]`` into
``u_rf_buffer.out_data``, with 2, 3 and 3 cells, +32.0, +33.8 and +38.4 ps of
setup, skews of -17 to -20 ps and 311 to 313 ps of input delay with the
driver, and three paths from
``u_search.u_coarse.u_skid.count[0]`` into ``u_coarse.u_array.window_b``, with
one cell each and skews near -35 ps. The worst paths are logic, about 590 ps of
the 673 ps cycle, with a tree skew of -6 to -20 ps. Taking back hold cells does
not move them, and a skew of 0 on the three ``x_cross`` paths would add about
6 ps.

Clock network
~~~~~~~~~~~~~

.. list-table:: Clock network at SS
   :header-rows: 1

   * - Figure
     - Value
   * - clock buffers
     - 1,574
   * - clock inverters
     - 0
   * - clock gates, design
     - 103
   * - clock gates, spare clusters
     - 68
   * - clock sinks (flops and SRAMs)
     - 28,359
   * - clock group power
     - 21.68 mW (8.87 internal, 12.51 switching, 0.30 leakage)

The power is the clock group of ``report_power`` with the timer's default
activity, because no activity file is read, and not the workload's activity
that sign-off's power check reads. The design's total under the default
activity (330 mW) is not comparable with sign-off's.

Hold endpoints, flow against sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each mode and corner of sign-off's timing has 117,888 slack rows: 58,812
setup, 58,812 hold, 132 output setup and 132 output hold. A figure of 117,888
timed hold endpoints therefore counts setup and hold rows together. The hold
endpoints are 58,944 in each mode, and those are compared here.

.. list-table:: Timed hold endpoints at FF
   :header-rows: 1

   * - Session against sign-off
     - Sign-off
     - Session
     - Session only
     - Sign-off only
   * - flow's session against func
     - 58,944
     - 58,944
     - 0
     - 0
   * - flow's session against shift
     - 58,944
     - 58,944
     - 0
     - 0
   * - func constraints against func
     - 58,944
     - 58,944
     - 0
     - 0
   * - shift constraints against shift
     - 58,944
     - 58,944
     - 0
     - 0

The two sets are the same in every view, so ``endpoint_differences.txt`` is
empty. Registers behind the clock gates are timed in shift, and the spare
flops' scan inputs are timed in both modes, in the layout tool's timer as in
sign-off. The data inputs of the 136 spare flops are timed by neither, since
they are tied low. No register behind a clock gate whose test enable is
held high goes untimed in shift, and no spare flop goes unclocked, in this
layout.

Hold slack, flow against sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The difference is the session's hold slack at FF less sign-off's, per common
endpoint, so a positive figure is a flow reading better than sign-off's.

.. list-table:: Hold slack at FF, session minus sign-off (ps)
   :header-rows: 1

   * - Comparison
     - Endpoints
     - Mean
     - 95th
     - 99th
     - Largest
     - Smallest
   * - flow's session against func
     - 58,944
     - +0.13
     - +2.30
     - +3.54
     - +8.32
     - -23.33
   * - flow's session against shift
     - 58,944
     - +0.13
     - +2.30
     - +3.54
     - +8.32
     - -23.33
   * - the same, sign-off under +20 ps (func)
     - 2,898
     - +0.61
     - +1.58
     - +3.52
     - +5.61
     - -0.88
   * - the same, sign-off under +20 ps (shift)
     - 2,897
     - +0.61
     - +1.58
     - +3.52
     - +5.61
     - -0.88

The worst hold endpoint is the same in both, a scan hop into
``u_search.group[0].u_group.u_array.shifted_a[67]``, at +10.57 ps in the flow's
session and +10.25 ps at sign-off. The smallest difference is at
``u_search.group[2].u_group.u_array.shifted_a[36]``, which the flow reads at
+74.09 ps and sign-off at +97.42 ps, and the next are on the result outputs
(``res_tdata``), which the flow reads up to 22.7 ps worse. The largest is at
an address pin of an SRAM (``u_refill.u_window_ref2_bank2.u_macro/addr_in[6]``,
+56.76 ps against +48.44 ps). A hold repair on the flow's extracted wires that
must leave +6 ps at sign-off therefore needs 6 + 3.5 = 9.5 ps in the flow to
cover 99 of 100 endpoints, and 6 + 8.3 = 14.3 ps to cover the worst one seen.
Over the endpoints within 20 ps of the margin it needs 6 + 5.6 = 11.6 ps.

With ``constraints/func.sdc`` as it stands, the session reads
``u_search.group[1].u_group.u_select.u_magnitude.magnitude[1]`` at +6.40 ps,
where sign-off reads +22.45 ps and the flow's own session +22.53 ps. The path
runs through an FAx1 arc whose delay the timer gives as -5.6 ps. The func
view reads the ``magnitude[1]`` registers of the other fine groups and of the
coarse select 16.4 to 16.8 ps below the shift view as well. That view serves
the mode classes alone, and the cause was not followed.

What failed or was not checked
------------------------------

- Whether a cell is needed is an estimate, as said above, and no cell was
  taken out to test it.
- The sessions read the flow's own extraction of the final layout, not
  sign-off's. Sign-off's parasitics were not read. The register that the
  sessions' port budgets count from therefore need not be sign-off's, and the
  target does not compare the two.
- A cell's stage rests on its name. A cell removed and another inserted under
  the same name later would count for the earlier stage, which was not
  checked. The split of the route stage rests on the number gap and the log's
  counts.
- Sign-off's ``sink`` rows give one clock arrival a flop, and which of the
  early and late arrivals it is was not established.
- The clock power uses the default activity, not the workload's.
- The respin's layout is read in section Revision 3.0 with the same limits.

Revision 3.0
------------

``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release`` in the release run of
release 3.0 (a fresh clone of commit 99e26f2, run record Release 3.0) ran
``make hold-breakdown`` after the sign-off command, on ``build/flow/7_eco``
with its parasitics and the sign-off timing of the same run
(``HOLD_SIGNOFF=build/signoff/colobus_me/timing``), and then
``make hold-breakdown-negative``, whose six broken reports each failed with
their line. Release 2.1's figures are those of the sections above.

The final layout holds 8,375 delay cells (7,446 HB1xp67, 795 HB2xp67, 129
HB3xp67 and 5 HB4xp67), against 14,096, with 160,533 ps of delay at FF
against 249,644 ps. By name, 8,276 are ``hold*``, 97 ``input*``, one
``rebuffer*`` and one the ECO's.

.. list-table:: Hold cells by mode, release 2.1 and release 3.0
   :header-rows: 1

   * - Mode
     - Release 2.1
     - Release 3.0
     - Release 3.0, delay (ps)
   * - func only, shift only
     - 0, 0
     - 0, 0
     - 0
   * - both
     - 1,440
     - 3,313
     - 72,581
   * - neither
     - 12,646
     - 5,062
     - 87,952
   * - untimed in both
     - 10
     - 0
     - 0
   * - all
     - 14,096
     - 8,375
     - 160,533

.. list-table:: Hold cells by endpoint kind, release 2.1 and release 3.0
   :header-rows: 1

   * - Endpoint kind
     - Release 2.1 (needed)
     - Release 3.0 (needed)
     - Release 3.0, endpoints
   * - scan input from the previous flop
     - 11,697 (1,008)
     - 7,274 (2,458)
     - 7,261
   * - scan input from a port (chain head)
     - 41 (18)
     - 21 (21)
     - 16
   * - port register
     - 959 (216)
     - 393 (322)
     - 347
   * - SRAM pin
     - 637 (182)
     - 658 (510)
     - 653
   * - other data input
     - 692 (16)
     - 29 (2)
     - 29
   * - output port
     - 60 (0)
     - 0
     - 0

By stage, 8,246 cells are the hold stage's (``5_hold``); 98 were first seen at
placement (97 ``input*`` port buffers and one ``rebuffer*``), 11 and 19 are
``hold*`` buffers of the setup repairs of the tree and route stages, and one
is the ECO's. The recovery stage inserts nothing.

.. list-table:: Hold cells by the hold slack that their worst path ends at (ps), release 2.1 and release 3.0
   :header-rows: 1

   * - End slack
     - Release 2.1
     - Release 3.0
     - Release 3.0, not needed
   * - under 10
     - 0
     - 0
     - 0
   * - 10 to 20
     - 94
     - 1,413
     - 6
   * - 20 to 30
     - 6,910
     - 6,163
     - 4,453
   * - 30 to 50
     - 6,569
     - 686
     - 509
   * - over 50
     - 513
     - 113
     - 94

By capture minus launch arrival as the check sees it, 4,943 cells lie at 10 to
20 ps and 1,744 at 20 to 30 ps (of them 4,469 and 1,501 scan hops), 1,153 at 0
to 10 ps, 524 above 30 ps and 11 under 0. The cells pad 8,306 endpoints, every
one above +6 ps, by 158,631 ps (19.1 ps an endpoint, against 25.6 ps). Of
these, 4,960 keep +6 ps with every hold cell of their worst path taken out,
against 6,752. The cells counted as needed in neither mode are those whose
path keeps +6 ps, the goal, without them; the recovery keeps the flow's
12 ps margin and so leaves most of them in place. The estimate ignores the
wire that would replace a cell, as above, and no cell was taken out to test
it.

Setup at SS. The 50 worst endpoints in func end at +45.3 to +51.9 ps in the
session (sign-off +48.6 ps at ``rate3[15]``), against +14.7 to +41.2 ps. Their
skew runs from -32.5 to +0.7 ps (mean -11.0, against -13.4), none holds a hold
cell (against 6 paths with 11 cells), none starts at a port (against 3), and
each is logic of about 559 ps with 2.4 ps of wire:

.. code-block:: text

    summary: 50 paths, slack 45.3 to 51.9 ps, skew -32.5 to 0.7 ps (mean -11.0), 0 paths hold 0 hold cells (0.0 ps), wire 2.4 ps and logic 559.1 ps a path, 0 paths start at a port

.. list-table:: Clock network at SS, release 2.1 and release 3.0
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 3.0
   * - clock buffers
     - 1,574
     - 1,494
   * - clock gates, design and spare
     - 103 and 68
     - 103 and 68
   * - clock sinks
     - 28,359
     - 28,359
   * - clock group power, default activity
     - 21.68 mW
     - 21.44 mW (8.55 internal, 12.60 switching, 0.29 leakage)

Timed hold endpoints. The session and sign-off time the same 58,944 hold
endpoints in each mode (58,812 hold rows and 132 output hold rows), in all
four views, so ``endpoint_differences.txt`` is empty again. Sign-off's
``timed_endpoints`` figure, 117,888, counts setup and hold rows together.

Hold slack, flow against sign-off. Over the 58,944 common endpoints the
session reads +0.19 ps better than sign-off on average, +2.39 ps at the 95th
percentile, +3.47 ps at the 99th and +6.62 ps at most (release 2.1: +8.32 ps
at most and +3.54 ps at the 99th percentile). Over the 6,331 endpoints under
+20 ps at sign-off the largest is +5.10 ps. The worst end reads +11.46 ps in
the session, and the worst at sign-off, an SRAM data input, +9.67 ps, so the
6 ps goal held with the 12 ps margin (6 ps kept and the measured
difference).
