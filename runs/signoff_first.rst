First sign-off run
==================

The first whole sign-off run checked the layout of commit c401594, which was
built before the RTL timing fixes of the placed timing record. The RTL sources
that it read held part of those fixes, which were being made at the time, so
its rtl check proved 26,735 of 26,793 registers and rests on 64 random runs of
20,000 cycles for the other 58. The run is kept for its layout figures. Every check
passed except two. The static IR drop on VSS was over its limit, and the record
check found no row for the design in the sign-off table yet.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench
     - Pass, 12 of 12 runs (1,511 cycles a block, steady interval 1,157)
   * - coverage
     - Pass, 99.7% of lines (1,267 of 1,271), 99.4% of branches
   * - mutants
     - Pass, 29 of 30 caught, 19 of 20 control mutants
   * - gatesim
     - Pass, 24 of 24 (12 runs each on the synthesized and routed netlists)
   * - equiv, rtl
     - Pass, 26,793 registers
   * - crossings
     - Pass, none
   * - slack
     - Pass, setup +10.1 ps (func, slow), hold +6.2 ps (func, fast)
   * - clocks
     - Pass, skew 31 ps, port-register skew 14.0 ps (limit 33.65), slew
       25.4 ps at typical (limit 60)
   * - electrical
     - Pass
   * - power
     - Pass, 167.9 mW on ``test=workload`` at the slow corner
   * - routing
     - Pass, 0 violations, 0 opens, wire length 868 mm (36.2 mm on M7)
   * - placement, macros, grid
     - Pass
   * - drc, lvs
     - Pass
   * - ir
     - Fail, VSS 3.18% against 2.5%
   * - record
     - Error, no row for the design yet
   * - antenna
     - Not run, the kit has no antenna rules

The drop is worst under the right current-block SRAM at the west edge:

::

    drop/VDD  pass  1.6617 % (at most 2.5), 10.5 mV at u_stream.u_buffer.u_block_right.u_macro (10.52, 80.4)
    drop/VSS  fail  3.1751 % (at most 2.5), 20 mV at u_stream.u_buffer.u_block_right.u_macro (10.52, 80.016)

The fix is in the power grid script, which makes the grid denser near the
current-block SRAMs at the west edge. The next sign-off run gives its figure.

.. list-table::
   :header-rows: 1

   * - Rail
     - Limit
     - First run
     - Next run
   * - VDD
     - 2.5% (15.75 mV)
     - 1.66% (10.5 mV)
     - from that run
   * - VSS
     - 2.5% (15.75 mV)
     - 3.18% (20.0 mV)
     - from that run

The record check needs a recorded sign-off run, which is made once the other
checks pass on the layout that is delivered.

Not every result is a full proof or rests on exact models. The rtl check
proved 26,735 of the 26,793 next-state functions and covered the remaining 58
compare points, all in the SAD trees and the fine select, with 64 random runs
of 20,000 cycles. The SRAMs have typical-only timing views, so the paths that
touch them are estimates. The SRAM power is fixed per macro, so the power and
the drop are estimates, and the activity comes from a run without cell delays,
so glitch power is left out. The worst setup path in func ran from
``scan_in[4]`` to the scan input of a quarter-SRAM capture register.
