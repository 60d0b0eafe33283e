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
cases failed as they must (on the commit that adds the intact run and the
expected lines to the target):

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
this command on commit 3b6a25b, with 4 threads, in 60 s for the four sessions,
the five stage reads and the tables:

.. code-block:: text

    make hold-breakdown HOLD_DB=R/flow/8_metal.odb HOLD_SPEF=R/flow/8_metal.spef \
        HOLD_STAGES="R/flow/3_place.odb R/flow/4_cts.odb R/flow/5_route.odb R/flow/6_final.odb R/flow/7_eco.odb" \
        HOLD_SIGNOFF=R/signoff/colobus_me/timing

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
     - 1,326
     - 1,326
     - 32,748
   * - neither
     - 12,760
     - 0
     - 216,896
   * - untimed in both
     - 10
     - 0 (untimed there too)
     - 0
   * - all
     - 14,096
     - 1,326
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
     - 10
     - 31
     - 16
     - 927
   * - port register
     - 959
     - 109
     - 850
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
     - 1
     - 59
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
     - 33 (8 untimed)
     - ``input*`` 276, ``output*`` 59, ``rebuffer*`` 97, ``load_slew*`` 4
   * - clock tree (``4_cts``)
     - 5,460
     - 1,195 (2 untimed)
     - ``hold10553`` to ``hold15898`` (5,343), ``rebuffer*`` 116, ``load_slew*`` 1
   * - route, repair on the global route
     - 4,778
     - 88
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
     - 166
     - 1
     - 139
     - 3,752
   * - 0 to 10
     - 2,089
     - 1,625
     - 1,927
     - 6,493
   * - 10 to 20
     - 6,810
     - 6,425
     - 6,401
     - 1,725
   * - 20 to 30
     - 3,485
     - 2,602
     - 3,123
     - 191
   * - over 30
     - 1,523
     - 1,044
     - 1,157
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
     - 41
     - 41
     - 0
     - 632
   * - 20 to 30
     - 6,648
     - 5,747
     - 5,667
     - 111,743
   * - 30 to 50
     - 6,881
     - 4,485
     - 6,580
     - 119,289
   * - over 50
     - 516
     - 486
     - 513
     - 17,979

The cells pad 10,748 endpoints, every one of which ends above +6 ps, by
277,507 ps in all (25.8 ps an endpoint). Of these endpoints, 6,768 keep +6 ps
with every hold cell of their worst path taken out, and the worst paths can
give up 226,502 ps of the 249,644 ps of delay that the cells add.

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
     - 33.2
     - -13.0
     - 7.1 (0.16 cells)
     - 3.3
     - 552.7

The table script sums the 50 paths up in one line:

.. code-block:: text

    summary: 50 paths, slack 14.7 to 41.4 ps, skew -35.9 to -0.5 ps (mean -13.0), 5 paths hold 8 hold cells (355.8 ps), wire 3.3 ps and logic 552.7 ps a path, 2 paths start at a port

The 50 paths end at +14.7 to +41.4 ps in this session, where sign-off reads
+18.96 ps at ``x_cross[9]``. Their skew runs from -35.9 to -0.5 ps, so the
capture flop is clocked earlier than the launch flop on every one of them.
Hold cells sit on 5 of the paths (8 cells, 355.8 ps): the refill ports
``rf_tdata[61]`` and ``rf_tdata[76]`` into ``u_rf_buffer.out_data``, with 2 and
3 cells, +37.9 and +39.6 ps of setup and 311 to 312 ps of input delay with
the driver, and three paths from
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
     - +0.17
     - +2.41
     - +4.53
     - +8.67
     - -26.26
   * - flow's session against shift
     - 58,944
     - +0.17
     - +2.41
     - +4.53
     - +8.67
     - -26.26
   * - the same, sign-off under +20 ps (func)
     - 2,898
     - +0.65
     - +1.69
     - +4.47
     - +6.56
     - -0.80
   * - the same, sign-off under +20 ps (shift)
     - 2,897
     - +0.65
     - +1.69
     - +4.47
     - +6.56
     - -0.80

The worst hold endpoint is the same in both, a scan hop into
``u_search.group[0].u_group.u_array.shifted_a[67]``, at +10.57 ps in the flow's
session and +10.25 ps at sign-off. The smallest differences are on the result
outputs (``res_tdata``), which the flow reads up to 26 ps worse. A hold repair
on the flow's extracted wires that must leave +6 ps at sign-off therefore
needs 6 + 4.5 = 10.5 ps in the flow to cover 99 of 100 endpoints, and 6 + 8.7
= 14.7 ps to cover the worst one seen. Over the endpoints within 20 ps of the
margin it needs 6 + 6.6 = 12.6 ps.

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
  sign-off's. Sign-off's parasitics were not read.
- A cell's stage rests on its name. A cell removed and another inserted under
  the same name later would count for the earlier stage, which was not
  checked. The split of the route stage rests on the number gap and the log's
  counts.
- Sign-off's ``sink`` rows give one clock arrival a flop, and which of the
  early and late arrivals it is was not established.
- The clock power uses the default activity, not the workload's.
- The respin's layout was not read.

Revision 3.0
------------

The same tables for the respin's final layout, with the command, commit and
build folder that made them, go here.
