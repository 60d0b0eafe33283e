Scan enable timed in mode shift
===============================

Release 4.0 timed ``scan_en`` in no mode. The functional constraints hold it
at 0 by case analysis, the shift constraints held it at 1, and every layout
session false-pathed it, so neither sign-off nor the flow timed it into the
``SE`` pins of the 28,345 scan flops or the test enables of the 171 clock
gates, which also open the SRAM clocks. The Liberty views, written from the
functional constraints, carry no arc of it, and the boundary table gave it no
hold row.

Fix (commits 8bd7f60 to cc90d03). Mode shift leaves ``scan_en`` free, so
sign-off times it at SS, TT and FF at the 5 ns shift clock against its budget
of 0 to 1,000 ps from the mean clock arrival at the port registers. The layout
sessions hold only its setup out (``set_false_path -setup``), so that the hold
repair sees its paths; its setup at 5 ns is far from binding. The functional
modes keep it at 0, since it is static in functional operation. Shift-mode
Liberty views (``colobus_me_shift_SS.lib`` and so on) carry its arcs, and the
boundary table gives its setup, hold and partner clock window in mode shift.
``make scan-enable`` times the paths from ``scan_en`` on the final layout in one
session at SS and one at FF, and reports the tree, the arrival at each kind of
sink, the worst slew, and setup and hold at every sink against the base grade's
goals (30 ps and 6 ps). ``make scan-enable-negative`` runs it on constraints
that hold ``scan_en`` high and on four broken reports, each of which must fail.

Figures of ``make scan-enable``, first on the layout of release 4.0 (``make eco``
at commit 826a147 with the shift constraints of 8bd7f60, since the layout does
not depend on them) and then on the layout of release 4.1 (``make signoff`` at
commit 0d6c1fa, whose layout the release run repeats):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 4.0 layout
     - Release 4.1 layout
   * - Tree
     - 1,714 cells (775 inverters), 1 to 23 levels
     - 1,747 cells (810 inverters), 2 to 24 levels
   * - Sinks
     - 28,516
     - 28,762
   * - Arrival at scan flop ``SE``, SS
     - 98.2 to 2,154.5 ps
     - 166.8 to 2,074.5 ps
   * - Arrival at scan flop ``SE``, FF
     - 47.5 to 1,029.1 ps
     - 79.7 to 977.8 ps
   * - Arrival at memory gate ``SE``, SS
     - 570.0 to 2,053.1 ps
     - 546.1 to 2,014.6 ps
   * - Worst slew, SS and FF
     - 214.6 and 163.9 ps
     - 195.2 and 123.5 ps
   * - Least setup at SS
     - +1,720.8 ps
     - +1,768.1 ps
   * - Least hold at FF
     - +14.8 ps
     - +44.8 ps

On release 4.0's layout no hold repair was needed, and the flow's session read
+13.8 ps there. The layout of release 4.1, laid out with the hold of
``scan_en`` timed, starts its tree later (166.8 ps against 98.2 ps at the
nearest scan flop at SS) and ends it 80 ps earlier. Sign-off's timing check with the
shift constraints on release 4.0's layout read +1,760.6 ps of setup and +11.3 ps
of hold on the same pins, and +8.4 ps of hold for mode shift as a whole, at the
SRAM data input that is also the worst hold of mode func; no endpoint was left
unconstrained. The sign-off figures of release 4.1 are in the run record
Release 4.1.

Every scan flop is a port register of ``scan_en`` in mode shift, so sign-off's
port skew now covers the whole register tree in that mode: 26.0 ps on release
4.0's layout against 25.5 ps for the functional ports, under the 28.3 ps goal.

Weaknesses. The tree is what the layout's repair builds for a net with no
setup requirement, a chain up to 24 levels deep, so ``scan_en`` reaches its last
pins about 2 ns after its edge at SS. That fits the 5 ns shift period with more
than 1.7 ns to spare, but a launch-on-shift test at the functional clock would
need a balanced tree, which was not built. The check's timer reads hold a few
ps better than sign-off at the worst pin and up to 20.7 ps better at pins deep
in the tree, and it judges against the goals with no guard, so sign-off's
goals remain the binding check. No testbench assertion holds ``scan_en`` low in
mode func; the testbench ties it to 0.
