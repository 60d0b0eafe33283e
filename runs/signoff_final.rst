Sign-off of the final layout
============================

The whole sign-off ran on the delivered layout in both modes (func and shift)
at the slow, typical and fast corners. A first run with ``--record`` on the
layout of commit 926389f passed every check except ``record``, which failed
only because its pending row had nothing left to cover. With the row removed
and ``runs/signoff.csv`` holding all 16 recorded figures (commit 08828fe), a
second recorded run gave SIGNOFF PASS with the same figures. ``test=edges`` was
then made to hold both current rows in the broadcast skid (commit b94b83f), and
a run without ``--record`` gave SIGNOFF PASS with all 29 checks, record
compared. The routing layers were then derated by their role
(``runs/stall_congestion.rst``), which changed the routing and the slack. A
recorded run of that layout passed, and the last run, on commit 053c35b without
``--record``, compared every figure with the table:

::

    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS colobus_me: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

A clean rebuild of commit b6cf078 (records and documents only changed since
053c35b) by ``make signoff``, which deletes the build folder, runs the flow to
GDS, the hand-off views, the project's own checks and the whole sign-off, gave
the same SIGNOFF PASS with every figure equal, record compared, and all own
checks passed.

The table gives the results of those two runs.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench, gatesim
     - Pass, 12 of 12 runs on the RTL, 24 of 24 on the synthesized and final
       netlists (each from three random states and from ones)
   * - coverage
     - Pass, 100% of lines (1,337 of 1,337), 99.81% of branches (517 of
       518, the stall-length saturation left)
   * - mutants
     - Pass, 30 of 30 caught, 19 of 20 control mutants
   * - equiv, rtl
     - Pass, 28,200 registers against the synthesized netlist; 28,154 of
       28,200 next states proved against the RTL, the other 46 matched in 64
       random runs of 20,000 cycles
   * - slack
     - Pass, setup +2.8 ps (func, SS), hold +6.6 ps (func, FF), shift setup
       +3,630 ps
   * - clocks
     - Pass, port-register skew 12.3 ps at SS (limit 33.65), clock slew
       24.9 ps at TT (limit 60), 28,214 clock pins
   * - electrical
     - Pass, worst slew 275 ps (limit 320), worst load 12.5 fF (limit 23.0)
   * - ir
     - Pass, VDD 1.67% (10.6 mV), VSS 1.65% (10.4 mV), limit 2.5%
   * - power
     - Pass, 170.9 mW on ``test=workload`` at SS (116.5 mW of it the SRAMs)
   * - routing
     - Pass, 0 violations, 0 opens of 119,052 nets, nothing above M7
   * - drc, lvs
     - Pass
   * - placement, macros, grid, structure, crossings, sdc, constrained,
       exceptions, corners, parasitics, size, design, goals
     - Pass
   * - record
     - Pass, 18 items, every figure within its tolerance of
       ``runs/signoff.csv``
   * - antenna, levels, frozen, rebuilt, faults
     - Not applicable (the kit has no antenna rules, the level holds no
       hardened block, and nothing is frozen, rebuilt or injected)

Lines from the report of the last run:

::

    pass setup/func/SS : 0.00276 ns (at least 0), rq_ready to u_rq_buffer.out_data[16]$_DFFE_PP_/D
    pass hold/func/FF : 0.006615 ns (at least 0), u_search.u_coarse.u_array.second_pair[0]$_DFF_P_/QN to u_search.u_coarse.u_array.shifted_b[5]$_DFF_P_/SI
    pass port_skew/func/SS/clk : 0.012282 ns (at most 0.03365), u_rq_buffer.out_data[3]$_DFFE_PP_/CLK at 0.253, mean 0.2407; 0 of 673 port registers over
    pass slew/func/TT : 24.932 ps (at most 60), u_refill.u_window_ref2_bank1.read_data[55]$_DFF_P_/CLK; 0 of 28200 pins over
    pass drop/VDD : 1.6748 % (at most 2.5), 10.6 mV at u_stream.u_buffer.u_block_left.u_macro (10.52, 58.32)
    pass drop/VSS : 1.6548 % (at most 2.5), 10.4 mV at u_stream.u_buffer.u_block_left.u_macro (10.52, 57.936)
    pass total : 170.9 mW on the run test=workload, mode func, corner SS
    pass bench_cycles_per_block : 1511 (at most 1528)
    pass steady_interval_margin : -63 (at most 0)
    pass lines : 100 % (at least 90), 1337 of 1337 covered
    pass branches : 99.807 % (at least 90), 517 of 518 covered; not rtl/search_unit.sv:353 (else)
    pass all : 100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 1 set aside)
    pass control : 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

The worst setup path starts at the ``rq_ready`` port (300 ps of the cycle
outside the block) and ends at the enable of the request port register. The
worst hold path at the fast corner is a shift path into a scan input in the
coarse array, which the functional mode times too. The clock insertion delay at
the port registers is 240.7 ps at SS, 189.8 ps at TT and 162.9 ps at FF (mean
arrival), which the chip's tree must match at the
partner registers.

What is not a full proof or rests on estimates: the rtl check leaves 46 next
states (SAD trees and fine select) to random simulation; the SRAM timing views
are typical only, so paths that touch them carry twice the derate and remain
estimates; the SRAM power is a fixed figure a macro, so the power and the drop
are estimates too. The control mutant and the branch that remain
are explained in the specification's verification plan.
