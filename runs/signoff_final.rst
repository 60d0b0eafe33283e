Sign-off of the final layout
============================

The whole sign-off ran on the layout that ``make eco`` builds from the files of
commit 926389f, in both modes (func and shift) at the slow, typical and fast
corners. A first run with ``--record`` passed every check except ``record``,
which failed only because its pending row had nothing left to cover. With the
row removed and ``runs/signoff.csv`` holding all 16 recorded figures (commit
08828fe), a second recorded run gave SIGNOFF PASS with the same figures.
``test=edges`` was then made to hold both current rows in the broadcast skid
(commit b94b83f), and the last run, without ``--record``, compared every
figure with the table:

::

    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS colobus_me: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The table gives that last run's results.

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
     - Pass, setup +8.7 ps (func, SS), hold +4.5 ps (func, FF), shift setup
       +3,636 ps
   * - clocks
     - Pass, port-register skew 12.6 ps at SS (limit 33.65), clock slew
       25.6 ps at TT (limit 60), 28,214 clock pins
   * - electrical
     - Pass, worst slew 274 ps (limit 320), worst load 12.2 fF (limit 23.0)
   * - ir
     - Pass, VDD 1.68% (10.6 mV), VSS 1.66% (10.4 mV), limit 2.5%
   * - power
     - Pass, 170.9 mW on ``test=workload`` at SS (116.5 mW of it the SRAMs)
   * - routing
     - Pass, 0 violations, 0 opens of 119,054 nets, nothing above M7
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

    pass setup/func/SS : 0.008686 ns (at least 0), rq_ready to u_rq_buffer.out_data[16]$_DFFE_PP_/D
    pass hold/func/FF : 0.004546 ns (at least 0), u_refill.g_store[2].u_store.bank_write_data[37]$_DFFE_PP_/QN to u_refill.u_window_ref2_bank2.u_macro/wd_in[37]
    pass port_skew/func/SS/clk : 0.012598 ns (at most 0.03365), u_rq_buffer.out_data[3]$_DFFE_PP_/CLK at 0.2551, mean 0.2425; 0 of 673 port registers over
    pass slew/func/TT : 25.578 ps (at most 60), u_refill.u_quarter_ref0.read_data[88]$_DFFE_PP_/CLK; 0 of 28200 pins over
    pass drop/VDD : 1.6751 % (at most 2.5), 10.6 mV at u_stream.u_buffer.u_block_left.u_macro (10.52, 58.32)
    pass drop/VSS : 1.6551 % (at most 2.5), 10.4 mV at u_stream.u_buffer.u_block_left.u_macro (10.52, 57.936)
    pass total : 170.9 mW on the run test=workload, mode func, corner SS
    pass bench_cycles_per_block : 1511 (at most 1528)
    pass steady_interval_margin : -63 (at most 0)

The worst setup path starts at the ``rq_ready`` port (300 ps of the cycle
outside the block) and ends at the enable of the request port register. The
worst hold path ends at the write data of a window SRAM at the fast corner. The
clock insertion delay at the port registers is 242.5 ps at SS, 191.5 ps at TT
and 164.6 ps at FF (mean arrival), which the chip's tree must match at the
partner registers.

What is not a full proof or rests on estimates: the rtl check leaves 46 next
states (SAD trees and fine select) to random simulation; the SRAM timing views
are typical only, so paths that touch them carry twice the derate and remain
estimates; the SRAM power is a fixed figure a macro, so the power and the drop
are estimates too. The control mutant and the branch that remain
are explained in the specification's verification plan.
