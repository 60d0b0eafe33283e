Boundary comparison with an earlier release
===========================================

A full-layer respin changes every view that the chip top level reads, so the
chip must see what changed at the pins before it takes them. ``make
boundary-compare`` sets the boundary figures of a layout beside those of an
earlier release and writes them into ``build/boundary_compare``, ready for the
integration notes. It reads only the hand-off folder and the sign-off folder
of each layout, and it runs in about 7 s.

How the figures are made
------------------------

The target takes four folders. The earlier release's two must be given:

.. list-table::
   :header-rows: 1

   * - Variable
     - Folder
     - Default
   * - ``BOUNDARY_BEFORE``
     - hand-off views of the earlier release
     - none
   * - ``BOUNDARY_AFTER``
     - hand-off views of the layout
     - ``build/handoff``
   * - ``BOUNDARY_SIGNOFF_BEFORE``
     - sign-off folder of the earlier release
     - none
   * - ``BOUNDARY_SIGNOFF_AFTER``
     - sign-off folder of the layout
     - ``build/signoff/colobus_me``

``BOUNDARY_BEFORE_NAME`` and ``BOUNDARY_AFTER_NAME`` head the columns.
``scripts/boundary_compare.py`` compares three parts:

.. list-table::
   :header-rows: 1

   * - Part
     - Read from
     - Figures
   * - ``views``
     - the SS, TT and FF Liberty views
     - the ``clk`` insertion delay, and the setup, hold, clock to output and
       partner clock window of each port group, as the integration notes
       define them in section Boundary timing of the views
   * - ``clocks``
     - the sign-off report
     - the mean clock arrival at the port registers and the port skew in
       each mode and corner, the clock latency, the text of each port skew
       item, and whether the functional mean arrival lies inside every
       partner clock window of its corner
   * - ``port-hold``
     - the sign-off timing rows at FF in both modes
     - for each input port the least hold slack of the rows that it starts,
       and for each output port its output hold slack, with the least of
       each port group and the port that has it

The view figures come from the same code as the table that ``make handoff``
writes. A change is the later figure less the earlier one, both rounded to
0.1 ps. The shift constraints put every port in one group, so both modes are
grouped by the functional port groups. The target lists, for each layout and
mode, every port under +6 ps of hold at FF (the line says ``none`` when there
is none) and every port that starts or ends no hold row.
``BOUNDARY_PARTS`` (default ``views,clocks,port-hold``) can leave parts out,
and the summary then says which.

The script fails with a line that says why on a missing folder, view or
corner, a view that does not parse, a port group with no ports or no timed
port, a missing sign-off report, clock figure or port skew item, a skew item
that does not parse, missing timing rows, rows cut short (no ``end`` row), an
unknown or short row, a slack that is not a number, a ``worst min`` row that
is not the least slack row, and ports that differ between the modes or the
layouts.

Limits of the figures
---------------------

Sign-off keeps one row for each endpoint, its worst path. A port's figure is
therefore the least slack over the endpoints where a path from that port is
the worst, and a port path hidden behind a worse path at the same endpoint is
not seen. The figure can then be higher than the port's true least slack.
A hidden port path under +6 ps would end at an endpoint that is itself under
+6 ps, which sign-off's hold figure shows.

The design does not read ``cb_tlast`` or ``rf_tlast``, and ``scan_en`` is held by case
analysis in both modes, so none of the three starts a hold row. They are
listed, not judged. The target reports the margin and the windows. It does
not fail on a port under +6 ps or on a mean arrival outside a window, which
show in the summary lines. A port at +5.96 ps is listed as under the margin
and printed as +6.0.

Broken inputs
-------------

``make boundary-compare-negative`` links the same four folders' files into a
scratch folder and first runs the script on them intact, which must pass.
Each case of ``tests/cases/boundary_compare`` then removes or breaks, with a
sed script, the files that it names, runs the part that reads them, and must
see the script fail with the line that the case expects. A case that changes
nothing, passes, or fails for another reason fails the target. On release
2.1's folders, given as both layouts, the intact run passed and all 19 cases
failed as they must, in 48 s (``make boundary-compare-negative`` on commit
9e05cdc, with the four folders set as below):

.. code-block:: text

    PASS the intact inputs pass: largest change of the view figures: +0.0 to +0.0 ps (``clk`` insertion delay at SS, ...)
    PASS bad_slack fails as it must: boundary_compare: .../shift/FF/sta.tsv:65417: not a number: -
    PASS cut_report fails as it must: boundary_compare: .../report.json: cannot read the report: Expecting ',' delimiter: ...
    PASS cut_rows fails as it must: boundary_compare: .../func/FF/sta.tsv: rows cut short, no end row
    PASS group_untimed fails as it must: boundary_compare: port group rq_*: no port starts or ends a hold row in shift (after)
    PASS group_without_row_ports fails as it must: boundary_compare: .../func/FF/sta.tsv: port group rq_* has no ports
    PASS group_without_view_ports fails as it must: boundary_compare: .../colobus_me_SS.lib: port group rq_* has no ports
    PASS missing_arrival fails as it must: boundary_compare: .../report.json: no figure clock_arrival_clk_shift_FF_ns
    PASS missing_report fails as it must: boundary_compare: .../report.json: no report.json
    PASS missing_rows fails as it must: boundary_compare: .../shift/FF/sta.tsv: no sign-off rows for shift at FF
    PASS missing_skew_item fails as it must: boundary_compare: .../report.json: no item port_skew/func/TT/clk
    PASS missing_view fails as it must: boundary_compare: .../colobus_me_TT.lib: no view at corner TT
    PASS no_hold_rows fails as it must: boundary_compare: .../func/FF/sta.tsv: no 'slack min hold' rows
    PASS no_output_hold_rows fails as it must: boundary_compare: .../shift/FF/sta.tsv: no 'slack min output hold' rows
    PASS ports_differ fails as it must: boundary_compare: sign-off: ports differ between the layouts: cb_tdata[0], cb_tdata[999]
    PASS short_slack_row fails as it must: boundary_compare: .../func/FF/sta.tsv:113227: unparsed slack row: ...
    PASS unparsed_row fails as it must: boundary_compare: .../func/FF/sta.tsv:3: unparsed line: Warning: parasitics not annotated on 12 nets
    PASS unparsed_skew_item fails as it must: boundary_compare: .../report.json: unparsed item port_skew/func/SS/clk: ...
    PASS unparsed_view fails as it must: .../colobus_me_FF.lib: unexpected '@@@' at token 5
    PASS worst_mismatch fails as it must: boundary_compare: .../shift/FF/sta.tsv: worst min row 500.000 ps differs from the least slack row 10.250 ps
    BOUNDARY-COMPARE-NEGATIVE PASS

The negative target was also seen to fail. Three cases added for one run and then
removed (a wrong expected line, a sed script that matches nothing, and an
edit that leaves the figures intact) gave ``FAIL ... failed for another
reason``, ``FAIL ... the case changes nothing`` and ``FAIL ... passed``, and
the target exited non-zero. With a later sign-off folder that holds no
report, the intact run failed and no case ran.

Release 2.1 against itself
--------------------------

With release 2.1's folders as both layouts, every change must be zero. The
folders are those of release 2.1's release run (``make signoff`` in a fresh
clone of commit 02772a6), named ``R`` below. The figures come from this
command on commit 9e05cdc, in 6.7 s:

.. code-block:: text

    make boundary-compare BOUNDARY_BEFORE=R/handoff BOUNDARY_AFTER=R/handoff \
        BOUNDARY_SIGNOFF_BEFORE=R/signoff/colobus_me BOUNDARY_SIGNOFF_AFTER=R/signoff/colobus_me \
        BOUNDARY_BEFORE_NAME="release 2.1" BOUNDARY_AFTER_NAME="release 2.1 again"

All 63 view figures (21 figures at three corners), the six mean arrivals and
port skews and the ten least port hold figures changed by +0.0 ps, and no port
is under +6 ps in either mode. The mean arrival lies inside every partner
clock window. Some lines of the summary:

.. code-block:: text

    largest change of the view figures: +0.0 to +0.0 ps (``clk`` insertion delay at SS, 219.3 to 294.2 in release 2.1, ...)
    mean arrival in release 2.1: inside every partner clock window
    least hold func, rf_*: +17.3 (rf_tdata[89]) in release 2.1, +17.3 (rf_tdata[89]) in release 2.1 again
    ports under +6.0 ps of hold at FF in func, release 2.1 (0): none
    ports with no hold row in func, release 2.1: cb_tlast, rf_tlast, scan_en

The figures of release 2.1, identical in both modes:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Mean arrival at the port registers (ps)
     - 256.9
     - 201.4
     - 171.9
   * - Port skew (ps)
     - 28.3
     - 22.6
     - 20.2

.. list-table::
   :header-rows: 1

   * - Ports
     - Least hold at FF (ps)
   * - ``cb_*``
     - +19.4 (``cb_tdata[95]``)
   * - ``rf_*``
     - +17.3 (``rf_tdata[89]``)
   * - ``rq_*``
     - +23.5 (``rq_ready``)
   * - ``res_*``
     - +45.5 (``res_tready``)
   * - ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - +20.0 (``scan_in[15]``)

The least of these, +17.3 ps at ``rf_tdata[89]``, is the worst port hold that
the integration notes give for release 2.0's release run.

What was not run
----------------

No layout of revision 3.0 with hand-off views and a sign-off report exists
yet, so the views part has been run only on identical views and a non-zero
change of a view figure has not been seen in a run. The port-hold part was
also run on the FF rows of a trial layout of revision 3.0, whose sign-off had
no report and no views, and the full target failed there on the missing
folder and on the missing report, as it must.
