Released outline
================

Up to release 1.0 the floorplan sized the die from the synthesized area. About
21 um2 more of scan-netlist area would have added a row and moved the outline,
every pin and the M7 reserve bands, which the chip top level has taken from the
abstract of release 1.0. From release 1.1 the floorplan reads them from the
released figures (Colobus-ME specification, section Floorplan), and the
floorplan check holds the layout and the abstract to them.

Released figures
----------------

The figures were written once from the floorplan database of the release 1.0
build (``make signoff`` on commit d99b2ec) by ``make released-figures
RELEASED_DB=<release build>/flow/2_1_floorplan.odb``. They hold the die
(267.084 x 223.290 um), the core (2.160, 2.160 to 264.924, 221.130 um), the
layer, edge and rectangle of each of the 415 signal pins, and the 18 M7 bands.
The same command on the rebuilt floorplan database below leaves
``flow/released_floorplan.tcl`` unchanged (``git diff --exit-code``).

The first version of the floorplan took the core width as the difference of the
released corners. Every pin and band came out as released, but the three
quarter SRAMs moved one site (0.054 um) west:

::

    release 1.0   Macro u_refill.u_quarter_ref0.u_macro placed. Bounding box (76.194um, 2.160um), (109.444um, 48.960um). Orientation R0
    first version Macro u_refill.u_quarter_ref0.u_macro placed. Bounding box (76.140um, 2.160um), (109.390um, 48.960um). Orientation R0

Their x position is rounded from 1,370.5 sites, an exact tie, and the two ways
of computing the width differ in the last bit. The floorplan now counts the
core in whole sites and rows as the derivation does. Its log matches that of
release 1.0 line for line apart from the thread count, the lines that report
the derived and released core, the pins and the bands, and the messages of the
pin placer, which no longer runs. The tie stays in the macro placement and
is listed below.

Rebuild
-------

``make gds handoff NUM_THREADS=4`` followed by ``make -k own-checks
NUM_THREADS=4`` ran on the files that commit 280e56b holds for the flow, with
no synthesis, flow or hand-off results in the build folder (the testbench and
record commits ahead of it came in later and change no file that the flow
reads). The commit holds the GDS merge with zero dates, and the commits after
it change only documents. Release 1.0 was built
with 8 threads. The floorplan reports:

::

    cells 17371.4 um2, macros 18030.9 um2, taps 10075
    derived core 262.764 x 218.970 um
    released core 262.764 x 218.970 um, utilization 62.0% against 62%
    415 pins at their released places, on the tracks
    M7 reserve: 18 bands, 1390 of 4173 tracks

The table compares the rebuild with release 1.0. The views were compared by
the digests of both manifests, and the netlist and DEF files byte by byte:

.. list-table::
   :header-rows: 1

   * - File
     - Release 1.0
     - Rebuild
   * - Synthesized netlist
     - sha256 87fc6962
     - identical
   * - Floorplan figures (die, core, 415 pins, 18 bands)
     - as released
     - identical
   * - Placed DEF and final DEF
     - 382 pins ``PLACED``, 33 ``FIXED``
     - identical except that all 415 pins are ``FIXED``
   * - ``colobus_me.lef``
     - 9cbdf56c
     - identical
   * - ``colobus_me.v``, ``colobus_me.spef``
     - 2be414bb, 86b3ff72
     - identical
   * - ``colobus_me_func.sdc``, ``colobus_me_shift.sdc``
     - 09ba8573, 18d084e2
     - identical
   * - ``colobus_me_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - 0f40dff0, 748a5c26, 4d1a927c
     - identical
   * - ``colobus_me.gds``
     - 545c961b, with dates
     - 4c72302f, the same bytes as that of release 1.0 with the dates of its
       309 library and structure headers cleared

``place_pin`` marks every pin ``FIXED``, where the pin placer of release 1.0
left its 382 pins ``PLACED``. Nothing after the floorplan moves a pin, so the
word is the only difference in either DEF.

Own checks
----------

Every own check of ``make signoff`` passed on the rebuild (exit 0): the floorplan
check on the placed and the final DEF, the abstract check and its negative run,
the threshold share, the stall paths and their negative run, the scan shift
through all 16 chains, the equivalence of the final netlist with the RTL and
the four-state runs. The released
figures add these lines:

::

    ok   die 0 0 267084 223290 units, released 0 0 267084 223290
    ok   core 2160 2160 264924 221130 units, released 2160 2160 264924 221130
    ok   layout: 415 pins against 415 of release 1.0 (0 missing, 0 not released, 0 moved)
    ok   18 M7 bands at the 18 released ones
    ok   abstract: size 267084 223290 units, released 267084 223290
    ok   abstract: 415 pins against 415 of release 1.0 (0 missing, 0 not released, 0 moved)

The same lines pass on the placed DEF, the final DEF and the abstract of
release 1.0.

Failing cases
-------------

Each new check was seen to fail once on a bad input. ``make
check-abstract-negative`` runs the abstract check on a copy of the abstract with
``cb_tdata[0]`` one M4 track (0.048 um) higher and requires these two lines. It
passed in the rebuild, so the check failed there as it must:

::

    MISS abstract: cb_tdata[0] at M4 0 43248 84 43272, released M4 0 43200 84 43224
    MISS abstract: 415 pins against 415 of release 1.0 (0 missing, 0 not released, 1 moved)

The floorplan check on a copy of the final DEF of release 1.0 with the same pin
moved gave the same two lines (``layout:``) and exit 1. The floorplan itself was
run on copies of the flow files with a bad input each, and stopped every time:

.. list-table::
   :header-rows: 1

   * - Input
     - Floorplan
   * - Utilization ceiling at 61%
     - ``the netlist fills 62.0% of the core of release 1.0, above the ceiling of 61%``
   * - ``scan_en`` taken out of the figures
     - ``ports differ from release 1.0 (new: scan_en, gone: )``
   * - ``scan_en`` 0.016 um west of its M5 track in the figures
     - ``pins off their released places: ; off the tracks: {scan_en at 137612}``

The first two ran with the floorplan of commit 1047a79 and the third with that
of commit 280e56b. Before the track test, ``place_pin`` placed the third input
as given and without a message.

Open and unchecked
------------------

- The quarter SRAMs sit on a tie of half a site. A change in how the floorplan
  computes the core can move them one site, which no check catches because the
  macros are not among the released figures. The abstract would not change.
- The supply straps (``VDD``, ``VSS``) are not among the released figures. The
  power grid script draws them from the die and the bands, and in this rebuild
  they are unchanged because the abstract is identical, but no check holds them.
- The sign-off command was not run on the rebuild. The views are those of
  release 1.0, whose sign-off passed.
- Continuous integration runs the floorplan check on the placed DEF but builds
  no abstract, so the abstract check runs only in ``make signoff``.
- The negative runs of the floorplan were made by hand on copies and are not
  part of ``make signoff``.
