First routes
============

The first runs from the full RTL to GDS found five faults in the flow, each
fixed before the next run.

Clock driver. The early sign-off check on a scratch netlist failed
``sdc:driver/func`` and ``driver/shift`` on ``clk``, because the locked
limits ask for a driving cell on clocks too. ``set_driving_cell`` now covers
every input, ``clk`` included.

Macro pin access. The first detailed route stopped with 2,439 macro pins that
had no access point (DRT-0073). The SRAMs had been placed off the M4 track
grid. They are now placed with ``place_macro`` on positions snapped to the pin
pitch.

SRAM spacing. The first run of the real RTL (L = 8, 119,000 cells) reached the
finish with setup +10.6 ps and hold +3.3 ps but one router violation, an M4
spacing fault between the two stacked current-block SRAMs. A 1 um gap between
them cleared it, and no run since has had a router violation.

Parasitics. The finish reports first read hold at about -37 ps, because
``extract_parasitics`` alone does not feed the timer. The flow now writes the
SPEF and reads it back before timing.

Clock tree and hold. The first tree hung an SRAM clock pin behind a clock gate,
because the nearest-leaf search included gated leaves. Only ungated leaves are
used now, and the SRAM clocks arrive about 20 ps after the mean of the
registers. A hold margin of 12 ps at routing then inserted about 9,600 hold
cells and left 142 slew and one capacitance violation on HB1xp67 outputs. The
margin is now 5 ps on global routes, followed by one hold repair on extracted
parasitics and a reroute, and ``repair_design`` after hold with the HB cells
kept. The electrical check then passed.

At L = 4 (commit c401594) the run gave:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - TNS (ps)
     - Hold (ps)
   * - placement
     - -69.2
     - -849.5
     -
   * - clock tree
     - +13.1
     - 0
     - +4.5
   * - finish, extracted
     - +3.0
     - 0
     - +6.5
   * - sign-off (slack, clocks, electrical)
     - +10.1
     - 0
     - +6.2

Sign-off also read a clock skew of 31 ps, a port-register skew of 14 ps and a
clock slew of 25.4 ps at the typical corner against its 60 ps limit. About
8,500 hold cells remain, mostly on the scan chains' SI links (about 4,900) and
the SRAMs' ``wd_in`` pins (about 1,400). Global routing used more than the
derated capacity on 599 gcell edges, all within the raw track count, mostly at
the mouth of the quarter-SRAM channel on the south edge where ``scan_en``
fans out.

The worst placed paths were the refill beat from the north port buffer into
the decimation adders in the south band (-69 ps), the fine pass control's
window row into the refill write-data select (-32 ps), and the SAD lane adder
tree. They are fixed in the RTL rather than left to repair.
