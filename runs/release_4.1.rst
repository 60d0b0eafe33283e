Release 4.1
===========

Release 4.1 was built by ``make signoff NUM_THREADS=6 SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--release`` in a fresh clone of commit 80d66c5, beside the locked
files, with an empty build folder. The target synthesized revision 4.1's RTL
against the 625 ps constraints, built the one layout with its power recovery,
one hold repair, recovery and ECO stage (which applies the sign-off fixes of
``flow/signoff_fixes.tcl``), wrote the hand-off views with the spare list and
the shift-mode Liberty views and read them back, drew the pictures, ran the
project's own checks, then the whole sign-off with the release bars at
``colobus_me`` (673 ps) and at ``colobus_me_1600`` (625 ps) in the same run,
and then the hold breakdown and the power by unit at each grade on their
reports. It started at 01:13 and ended after 81 minutes with exit 0: SIGNOFF
PASS with the release bars at both configurations (29 checks passed at each),
every own check passed, and the hold breakdown and power by unit passed. The
layout ran at 6 threads, which the Makefile pins.

The record of both grades was written beforehand by ``signoff run --record`` at
each grade on a build of commit 2a62aec (commit 80d66c5 adds only
``runs/signoff.csv``); the release run's DEF and netlist equal that build's
byte for byte (SHA-256 ``ab8cca1f902f`` and ``54ba35b5c6b0``, first 12
digits). An earlier release run of 2a62aec was stopped at its sign-off step,
because the record was not yet written.

How the layout got there, in order: the second-fetch mend (run record Second
fetch behind the pass before); ``scan_en`` timed in mode shift (run record Scan
enable timed in mode shift); and a first full sign-off of the layout of 0d6c1fa,
which passed everything at 673 ps but read -1.8 ps of setup at 625 ps on
``u_search.u_coarse.u_select.sad1[9]/D``, where the flow read +16.7 ps. Two
INVx1 in front of that pin drive about 10% more wire in sign-off's extraction
(4.85 and 7.83 fF against 4.41 and 7.15 fF), and the slower edge at the pin
(128 against 117 ps) raised its setup time from 52.1 to 54.7 ps. The ECO stage
now resizes them to INVx2 and INVx3 from a list that it checks against the
layout; the flow then reads +77.5 ps there, and sign-off's worst setup at
625 ps moved to a fine group's cost register at +11.9 ps. That first sign-off
also failed the lock, because the testbench and its DMA model, which the lock
holds, had been changed; both were restored and the new cases carried in
``tests/cases`` alone (commit 2b332f3).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 4.0, 673 ps
     - Release 4.1, 673 ps
     - Release 4.0, 625 ps
     - Release 4.1, 625 ps
   * - Setup at SS
     - +57.0 ps
     - +59.9 ps
     - +9.0 ps
     - +11.9 ps
   * - Hold at FF, both modes
     - +8.4 ps
     - +10.2 ps
     - +8.4 ps
     - +10.2 ps
   * - ``power_mw``
     - 112.56 mW
     - 112.51 mW
     - 121.08 mW
     - 121.03 mW
   * - Standard cells
     - 42.32 mW
     - 42.29 mW
     - 45.49 mW
     - 45.45 mW
   * - Clock network power
     - 10.13 mW
     - 10.45 mW
     - 10.87 mW
     - 11.22 mW
   * - Static IR drop
     - 0.89%
     - 1.39%
     - 0.96%
     - 1.50%
   * - Port skew (both modes in 4.1)
     - 25.5 ps
     - 15.9 ps
     - 25.5 ps
     - 15.9 ps
   * - Timed endpoints
     - 117,888
     - 147,634
     - 117,888
     - 147,634
   * - Cells synthesized, placed
     - 98,698, 119,471
     - 97,138, 116,057
     -
     -
   * - Delay cells, SLVT share
     - 9,535, 3.8%
     - 8,711, 4.2%
     -
     -
   * - Scan chains
     - 1,771 and 1,772 flops
     - 1,786 and 1,787 flops (28,591)
     -
     -

The IR drop rises from 0.89% to 1.39% at 673 ps with the same grid and nearly
the same power; sign-off's figure is the largest drop of either rail, and no
cause was taken apart here. It stays under the 2.5% limit.

Sign-off at 673 ps
------------------

``colobus_me``, with the release bars (report excerpt)::

    signoff 1.6d: colobus_me (block, asap7); logs in /var/cache/colobus_me/build-release41/signoff/colobus_me
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 43 s
    PASS  size         2 of 2 items passed, 46 s
    PASS  design       14 of 14 items passed, 56 s
    PASS  structure    7 of 7 items passed, 68 s
    PASS  grid         7 of 7 items passed, 76 s
    PASS  coverage     3 of 3 items passed, 91 s
    PASS  bench        15 of 15 items passed, 335 s
    PASS  equiv        6 of 6 items passed, 369 s
    PASS  parasitics   3 of 3 items passed, 374 s
    PASS  electrical   13 of 13 items passed, 374 s
    PASS  lvs          7 of 7 items passed, 375 s
    PASS  slack        36 of 36 items passed, 379 s
    PASS  corners      11 of 11 items passed, 379 s
    PASS  crossings    4 of 4 items passed, 427 s
    PASS  macros       15 of 15 items passed, 640 s
    PASS  power        3 of 3 items passed, 1089 s
    PASS  exceptions   3 of 3 items passed, 1199 s
    PASS  constrained  19 of 19 items passed, 1201 s
    PASS  clocks       10 of 10 items passed, 1201 s
    PASS  sdc          20 of 20 items passed, 1201 s
    PASS  rtl          7 of 7 items passed, 1210 s
    PASS  routing      5 of 5 items passed, 1263 s
    PASS  ir           2 of 2 items passed, 1334 s
    PASS  gatesim      24 of 24 items passed, 1361 s
    PASS  drc          3 of 3 items passed, 1608 s
    PASS  mutants      2 of 2 items passed, 1743 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS colobus_me: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Sign-off at 625 ps
------------------

``colobus_me_1600``, with the release bars (report excerpt)::

    signoff 1.6d: colobus_me_1600 (block, asap7); logs in /var/cache/colobus_me/build-release41/signoff/colobus_me_1600
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 42 s
    PASS  size         2 of 2 items passed, 44 s
    PASS  design       14 of 14 items passed, 65 s
    PASS  structure    7 of 7 items passed, 66 s
    PASS  grid         7 of 7 items passed, 70 s
    PASS  coverage     3 of 3 items passed, 90 s
    PASS  bench        15 of 15 items passed, 146 s
    PASS  crossings    4 of 4 items passed, 205 s
    PASS  equiv        6 of 6 items passed, 230 s
    PASS  parasitics   3 of 3 items passed, 363 s
    PASS  electrical   13 of 13 items passed, 363 s
    PASS  slack        36 of 36 items passed, 370 s
    PASS  corners      11 of 11 items passed, 370 s
    PASS  lvs          7 of 7 items passed, 404 s
    PASS  macros       15 of 15 items passed, 422 s
    PASS  rtl          7 of 7 items passed, 733 s
    PASS  power        3 of 3 items passed, 866 s
    PASS  ir           2 of 2 items passed, 1090 s
    PASS  exceptions   3 of 3 items passed, 1132 s
    PASS  constrained  19 of 19 items passed, 1133 s
    PASS  clocks       10 of 10 items passed, 1133 s
    PASS  sdc          20 of 20 items passed, 1134 s
    PASS  routing      5 of 5 items passed, 1312 s
    PASS  gatesim      24 of 24 items passed, 1442 s
    PASS  drc          3 of 3 items passed, 1710 s
    PASS  mutants      2 of 2 items passed, 1777 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS colobus_me_1600: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared 20 figures at 673 ps and 19 at 625 ps with the
committed record and passed. The figures of both reports equal those of the
record run but for the simulation time and the share of control mutants that
the design's own bench catches, which the release bars count alone (18 of 20:
fine group 2's activity register, caught by the gating bench, and an inverted
term of the write queue's head selection in reference 1's store, caught by no
bench).

Own checks
----------

``make -k own-checks`` in the same run passed every check: the floorplan and
final floorplan, the abstract and its moved pin, the SLVT share (4.2% of
116,057 cells), the stall paths at 625 ps (+13.6 ps at ``stall_pass``; the false
path failing), the memory clocks' negative, the spare cells (68 clusters, 1,700
free, farthest register 22.55 um; four broken copies failing), the grade check
and its five broken copies, ``make scan-enable`` (setup at least +1,768.1 ps at
SS, hold at least +44.8 ps at FF) with its five broken inputs, the boundary
table's negative, scan shift through the 16 chains (1,786 and 1,787 flops, no
miss), the four-state runs of the RTL and of the final netlist with their two
broken netlists, and the equivalence of the final netlist with the RTL in two
steps, EQUIVALENT in both, with its broken netlist failing. After the sign-off
the hold breakdown and the power by unit at each grade passed with their
negative cases.

Continuous integration
----------------------

``.ci/run`` on commit 80d66c5, in a clean clone with ``HOME`` empty, at 6
threads, beside the release run's sign-off, passed 31 of 31 steps in 919 s:

::

    PASS model (7 s)
    PASS cases (17 s)
    PASS formal (28 s)
    PASS mutant-free (2 s)
    PASS extra-cases (4 s)
    PASS lockstep (19 s)
    PASS flow (401 s)
    PASS equivalence (57 s)
    PASS function (366 s, beside other steps)
    PASS early (377 s, beside other steps)
    check: 31 passed, 0 failed in 919 s

Not run in this release: more draws of the deck (only the release run's 125
of 621 windows), and the chip top level's reading of the views.
