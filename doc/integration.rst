Integration notes
=================

Colobus-ME is one flat ASAP7 hard macro with its own 14 SRAM macros inside. It
runs on one clock, ``clk``, with one synchronous reset, ``rst_n``, and connects
to the pre-processor (current-block stream), the frame-store DMA (refill
request and refill stream) and the mode decision (result stream). The beats are
specified in Colobus-ME interface specification, and the design and its
derivations in Colobus-ME specification.

The delivered layout is that of release 4.1 (``build/flow/7_eco``), built
anew from revision 4.1's RTL with every mask new and closed at 625 ps, and
``make handoff`` writes its views into ``build/handoff``. The same layout
serves both speed grades of the chip, 1.485 GHz (673 ps) and 1.6 GHz
(625 ps). Its outline, pins, M7 reserve bands and power grid are those of
release 1.0, on which the geometry below was measured, and the figures that
depend on placement and routing come from the release run of release 4.1
(run record Release 4.1) unless a section names an earlier one.

Changes in release 4.1
----------------------

Release 4.1 mends the second fetch, whose fine pass could wait for its own
column, and times ``scan_en`` in mode shift. Ports, pins and their order,
outline, M7 bands, modes, both grades and the port budgets carry over. The
layout is built again from synthesis of revision 4.1's RTL and closed at
625 ps, so every mask is new and the chip must take every view again. For the
chip top level:

- The requests are those of release 4.0 up to the second fetch. A sliding
  reference whose previous coarse winner lies at qdx = -11 or less now fetches
  only window rows 24 + 4qdy to 55 + 4qdy of its new column a second time, as
  two strips of 16 rows from the first of them (release 4.0: the column's five
  strips), after the first fetch and interleaved like it (Colobus-ME interface
  specification, section Refill request). A second fetch therefore has 32 beats
  a reference instead of 80.
- The engine takes the beats of a block with a second fetch at other times:
  the first fetch of such a reference writes its rows outside the previous
  pass's region and is held like any slide, and the second fetch is written
  behind the reads of the previous pass, so ``rf_tready`` differs from release
  4.0 from the first such block on. The rules for the DMA are unchanged
  (section Refill DMA).
- The engine keeps its throughput on any content: a row of slides whose blocks
  take turns with left-edge and right-edge winners runs at 1,162 cycles a block
  (release 4.0: 1,237), and the workload with such winners on every block at
  1,510.5 to 1,511.7 cycles a block (release 4.0: up to 1,585.9), against
  1,220 and 1,528 (run record Second fetch behind the pass before).
- Mode shift times ``scan_en``. The shift-mode Liberty views
  ``colobus_me_shift_SS.lib``, ``colobus_me_shift_TT.lib`` and
  ``colobus_me_shift_FF.lib`` carry its arcs, and the boundary table gives its
  rows (section Scan). The chip need leave no idle shift cycle around its
  edges.
- The clock insertion delay is nearly release 4.0's: the mean arrival at the
  port registers is 274.2, 212.0 and 178.8 ps at SS, TT and FF (release 4.0:
  273.0, 212.4 and 179.6 ps). No port register is more than 15.9 ps from the
  mean in either mode (release 4.0: 25.5 ps in func; the goal is 28.3 ps), and
  in mode shift every scan flop counts as a port register of ``scan_en``. The
  mean lies inside every partner clock window of its corner at both grades.
- Hold inside the block is at least +6 ps at FF in both modes at every end
  (+10.2 ps at the worst end, a data input of the window SRAM
  ``u_refill.u_window_ref1_bank2``; +13.5 ps at the worst port,
  ``scan_in[2]``, against +9.8 ps in release 4.0). Setup at SS is +59.9 ps at
  673 ps and +11.9 ps at 625 ps. The standard cells draw 42.29 mW at 673 ps
  and 45.45 mW at 625 ps on the workload at SS, 112.51 and 121.03 mW with the
  SRAMs.
- The scan chains hold 28,591 flops, 246 more than release 4.0's, since the
  second fetch's bookkeeping adds registers. The tester's shift count and which
  ``scan_out`` returns the complement change (section Scan).
- The spare cells follow revision 2.0's plan on the new placement: 68
  clusters of 25 cells, 1,700 in all, every one free, with the farthest
  register 22.55 um from a cluster. The spare list replaces release 4.0's.

The tables below set the boundary figures of release 4.1 beside those of
release 4.0 at 673 ps, from the Liberty views, the clock items and the FF hold
rows of each release's sign-off. Release 4.0's side comes from its commit
826a147 built again (``make eco``, then ``make gds handoff``), whose parasitics
have the digest of its release run, and from sign-off's timing check on that
layout with the shift constraints of release 4.1. The largest change in the
views is at the ``rf_*`` clock to output at SS, 31.3 to 43.4 ps longer. Every
port keeps at least +13.5 ps of hold at FF in both modes. ``scan_en`` has no
hold row in mode func, where it is held at 0.

.. The tables are printed by scripts/boundary_compare.py (make
   boundary-compare) from the layouts of release 4.0 and release 4.1.

.. list-table:: Boundary figures of the Liberty views
   :header-rows: 1

   * - Ports
     - Figure
     - Corner
     - Budget (ps)
     - Release 4.0 (ps)
     - Release 4.1 (ps)
     - Change (ps)
   * - ``clk``
     - insertion delay
     - SS
     -
     - 245.0 to 308.6
     - 244.2 to 304.6
     - -0.8 to -4.0
   * - ``clk``
     - insertion delay
     - TT
     -
     - 189.4 to 245.7
     - 190.5 to 233.0
     - +1.1 to -12.7
   * - ``clk``
     - insertion delay
     - FF
     -
     - 157.7 to 210.6
     - 158.0 to 198.9
     - +0.3 to -11.7
   * - ``cb_*``
     - setup
     - SS
     - 270
     - -3.7
     - -13.7
     - -10.0
   * - ``cb_*``
     - setup
     - TT
     - 270
     - -30.1
     - -36.9
     - -6.8
   * - ``cb_*``
     - setup
     - FF
     - 270
     - -44.3
     - -47.8
     - -3.5
   * - ``cb_*``
     - hold
     - SS
     - 0
     - 199.3
     - 198.0
     - -1.3
   * - ``cb_*``
     - hold
     - TT
     - 0
     - 161.2
     - 160.3
     - -0.9
   * - ``cb_*``
     - hold
     - FF
     - 0
     - 142.0
     - 139.8
     - -2.2
   * - ``cb_*``
     - clock to output
     - SS
     - 270
     - 407.0 to 437.9
     - 436.7 to 459.6
     - +29.7 to +21.7
   * - ``cb_*``
     - clock to output
     - TT
     - 270
     - 298.5 to 318.0
     - 318.0 to 332.6
     - +19.5 to +14.6
   * - ``cb_*``
     - clock to output
     - FF
     - 270
     - 237.5 to 250.8
     - 251.7 to 261.8
     - +14.2 to +11.0
   * - ``cb_*``
     - partner clock window
     - SS
     -
     - 207.3 to 386.7
     - 206.0 to 396.7
     - -1.3 to +10.0
   * - ``cb_*``
     - partner clock window
     - TT
     -
     - 169.2 to 290.5
     - 168.3 to 310.0
     - -0.9 to +19.5
   * - ``cb_*``
     - partner clock window
     - FF
     -
     - 150.0 to 229.5
     - 147.8 to 243.7
     - -2.2 to +14.2
   * - ``rf_*``
     - setup
     - SS
     - 300
     - -6.8
     - -12.0
     - -5.2
   * - ``rf_*``
     - setup
     - TT
     - 300
     - -14.2
     - -23.7
     - -9.5
   * - ``rf_*``
     - setup
     - FF
     - 300
     - -18.1
     - -30.4
     - -12.3
   * - ``rf_*``
     - hold
     - SS
     - 0
     - 195.6
     - 187.9
     - -7.7
   * - ``rf_*``
     - hold
     - TT
     - 0
     - 157.4
     - 157.0
     - -0.4
   * - ``rf_*``
     - hold
     - FF
     - 0
     - 141.9
     - 139.1
     - -2.8
   * - ``rf_*``
     - clock to output
     - SS
     - 300
     - 419.8 to 445.9
     - 451.1 to 489.3
     - +31.3 to +43.4
   * - ``rf_*``
     - clock to output
     - TT
     - 300
     - 308.3 to 324.7
     - 332.3 to 352.5
     - +24.0 to +27.8
   * - ``rf_*``
     - clock to output
     - FF
     - 300
     - 245.8 to 256.6
     - 265.2 to 276.8
     - +19.4 to +20.2
   * - ``rf_*``
     - partner clock window
     - SS
     -
     - 203.6 to 359.8
     - 195.9 to 365.0
     - -7.7 to +5.2
   * - ``rf_*``
     - partner clock window
     - TT
     -
     - 165.4 to 300.3
     - 165.0 to 324.3
     - -0.4 to +24.0
   * - ``rf_*``
     - partner clock window
     - FF
     -
     - 149.9 to 237.8
     - 147.1 to 257.2
     - -2.8 to +19.4
   * - ``rq_*``
     - setup
     - SS
     - 300
     - -6.5
     - -11.5
     - -5.0
   * - ``rq_*``
     - setup
     - TT
     - 300
     - -25.2
     - -26.5
     - -1.3
   * - ``rq_*``
     - setup
     - FF
     - 300
     - -35.5
     - -33.3
     - +2.2
   * - ``rq_*``
     - hold
     - SS
     - 0
     - 164.3
     - 178.5
     - +14.2
   * - ``rq_*``
     - hold
     - TT
     - 0
     - 134.0
     - 143.3
     - +9.3
   * - ``rq_*``
     - hold
     - FF
     - 0
     - 120.9
     - 127.4
     - +6.5
   * - ``rq_*``
     - clock to output
     - SS
     - 300
     - 399.6 to 499.4
     - 388.8 to 500.3
     - -10.8 to +0.9
   * - ``rq_*``
     - clock to output
     - TT
     - 300
     - 295.2 to 363.1
     - 290.2 to 362.2
     - -5.0 to -0.9
   * - ``rq_*``
     - clock to output
     - FF
     - 300
     - 236.1 to 285.8
     - 233.7 to 284.9
     - -2.4 to -0.9
   * - ``rq_*``
     - partner clock window
     - SS
     -
     - 172.3 to 359.6
     - 186.5 to 364.5
     - +14.2 to +4.9
   * - ``rq_*``
     - partner clock window
     - TT
     -
     - 142.0 to 287.2
     - 151.3 to 282.2
     - +9.3 to -5.0
   * - ``rq_*``
     - partner clock window
     - FF
     -
     - 128.9 to 228.1
     - 135.4 to 225.7
     - +6.5 to -2.4
   * - ``res_*``
     - setup
     - SS
     - 335
     - -48.9
     - -43.2
     - +5.7
   * - ``res_*``
     - setup
     - TT
     - 335
     - -42.9
     - -42.8
     - +0.1
   * - ``res_*``
     - setup
     - FF
     - 335
     - -42.4
     - -43.5
     - -1.1
   * - ``res_*``
     - hold
     - SS
     - 0
     - 165.4
     - 179.3
     - +13.9
   * - ``res_*``
     - hold
     - TT
     - 0
     - 132.6
     - 141.4
     - +8.8
   * - ``res_*``
     - hold
     - FF
     - 0
     - 119.0
     - 121.1
     - +2.1
   * - ``res_*``
     - clock to output
     - SS
     - 335
     - 401.4 to 487.4
     - 415.7 to 479.3
     - +14.3 to -8.1
   * - ``res_*``
     - clock to output
     - TT
     - 335
     - 309.4 to 363.1
     - 314.3 to 354.8
     - +4.9 to -8.3
   * - ``res_*``
     - clock to output
     - FF
     - 335
     - 258.1 to 299.2
     - 255.1 to 283.6
     - -3.0 to -15.6
   * - ``res_*``
     - partner clock window
     - SS
     -
     - 173.4 to 366.9
     - 187.3 to 361.2
     - +13.9 to -5.7
   * - ``res_*``
     - partner clock window
     - TT
     -
     - 140.6 to 301.4
     - 149.4 to 306.3
     - +8.8 to +4.9
   * - ``res_*``
     - partner clock window
     - FF
     -
     - 127.0 to 250.1
     - 129.1 to 247.1
     - +2.1 to -3.0
   * - ``rst_n``, ``scan_in``, ``scan_out``
     - setup
     - SS
     - 300
     - -20.0
     - -42.9
     - -22.9
   * - ``rst_n``, ``scan_in``, ``scan_out``
     - setup
     - TT
     - 300
     - -47.0
     - -62.0
     - -15.0
   * - ``rst_n``, ``scan_in``, ``scan_out``
     - setup
     - FF
     - 300
     - -61.8
     - -72.7
     - -10.9
   * - ``rst_n``, ``scan_in``, ``scan_out``
     - hold
     - SS
     - 0
     - 192.5
     - 194.3
     - +1.8
   * - ``rst_n``, ``scan_in``, ``scan_out``
     - hold
     - TT
     - 0
     - 157.0
     - 156.8
     - -0.2
   * - ``rst_n``, ``scan_in``, ``scan_out``
     - hold
     - FF
     - 0
     - 143.6
     - 140.0
     - -3.6
   * - ``rst_n``, ``scan_in``, ``scan_out``
     - clock to output
     - SS
     - 300
     - 366.9 to 466.2
     - 356.4 to 465.7
     - -10.5 to -0.5
   * - ``rst_n``, ``scan_in``, ``scan_out``
     - clock to output
     - TT
     - 300
     - 275.9 to 341.6
     - 268.2 to 337.6
     - -7.7 to -4.0
   * - ``rst_n``, ``scan_in``, ``scan_out``
     - clock to output
     - FF
     - 300
     - 225.0 to 271.0
     - 219.8 to 269.4
     - -5.2 to -1.6
   * - ``rst_n``, ``scan_in``, ``scan_out``
     - partner clock window
     - SS
     -
     - 200.5 to 358.9
     - 202.3 to 348.4
     - +1.8 to -10.5
   * - ``rst_n``, ``scan_in``, ``scan_out``
     - partner clock window
     - TT
     -
     - 165.0 to 267.9
     - 164.8 to 260.2
     - -0.2 to -7.7
   * - ``rst_n``, ``scan_in``, ``scan_out``
     - partner clock window
     - FF
     -
     - 151.6 to 217.0
     - 148.0 to 211.8
     - -3.6 to -5.2

.. list-table:: Clock arrival at the port registers
   :header-rows: 1

   * - Mode
     - Corner
     - Mean arrival, Release 4.0 (ps)
     - Mean arrival, Release 4.1 (ps)
     - Change (ps)
     - Port skew, Release 4.0 (ps)
     - Port skew, Release 4.1 (ps)
     - Change (ps)
   * - func
     - SS
     - 273.0
     - 274.2
     - +1.2
     - 25.5
     - 14.8
     - -10.7
   * - func
     - TT
     - 212.4
     - 212.0
     - -0.4
     - 22.4
     - 13.1
     - -9.3
   * - func
     - FF
     - 179.5
     - 178.8
     - -0.7
     - 21.5
     - 14.0
     - -7.5
   * - shift
     - SS
     - 273.0
     - 274.2
     - +1.2
     - 26.0
     - 15.9
     - -10.1
   * - shift
     - TT
     - 212.4
     - 212.0
     - -0.4
     - 22.7
     - 13.7
     - -9.0
   * - shift
     - FF
     - 179.5
     - 178.8
     - -0.7
     - 21.6
     - 14.4
     - -7.2

.. list-table:: Least hold at the ports at FF
   :header-rows: 1

   * - Ports
     - Mode
     - Least hold, Release 4.0 (ps)
     - Least hold, Release 4.1 (ps)
     - Change (ps)
   * - ``cb_*``
     - func
     - +10.1 (``cb_tdata[120]``)
     - +14.6 (``cb_tdata[120]``)
     - +4.5
   * - ``rf_*``
     - func
     - +11.2 (``rf_tdata[36]``)
     - +15.5 (``rf_tdata[43]``)
     - +4.3
   * - ``rq_*``
     - func
     - +37.0 (``rq_ready``)
     - +30.5 (``rq_ready``)
     - -6.5
   * - ``res_*``
     - func
     - +42.8 (``res_tready``)
     - +41.9 (``res_tready``)
     - -0.9
   * - ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - func
     - +9.8 (``scan_in[2]``)
     - +13.5 (``scan_in[2]``)
     - +3.7
   * - ``cb_*``
     - shift
     - +10.1 (``cb_tdata[120]``)
     - +14.6 (``cb_tdata[120]``)
     - +4.5
   * - ``rf_*``
     - shift
     - +11.2 (``rf_tdata[36]``)
     - +15.5 (``rf_tdata[43]``)
     - +4.3
   * - ``rq_*``
     - shift
     - +37.0 (``rq_ready``)
     - +30.5 (``rq_ready``)
     - -6.5
   * - ``res_*``
     - shift
     - +42.8 (``res_tready``)
     - +41.9 (``res_tready``)
     - -0.9
   * - ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - shift
     - +9.8 (``scan_in[2]``)
     - +13.5 (``scan_in[2]``)
     - +3.7

| largest change of the view figures: +31.3 to +43.4 ps (``rf_*`` clock to output at SS, 419.8 to 445.9 in Release 4.0, 451.1 to 489.3 in Release 4.1)
| clock latency: 273.0 ps in Release 4.0, 274.2 ps in Release 4.1
| port skew func SS, Release 4.0: 0.025498 ns (at most 0.03365), u_refill.u_quarter_ref2.read_data[19]$_DFFE_PP_/CLK at 0.2985, mean 0.273; 0 of 673 port registers over
| port skew func TT, Release 4.0: 0.022425 ns (at most 0.03365), u_refill.u_quarter_ref2.read_data[19]$_DFFE_PP_/CLK at 0.2349, mean 0.2124; 0 of 673 port registers over
| port skew func FF, Release 4.0: 0.021464 ns (at most 0.03365), u_refill.u_quarter_ref2.read_data[19]$_DFFE_PP_/CLK at 0.201, mean 0.1795; 0 of 673 port registers over
| port skew shift SS, Release 4.0: 0.026018 ns (at most 0.25), u_refill.u_quarter_ref2.read_data[206]$_DFFE_PP_/CLK at 0.2991, mean 0.273; 0 of 28345 port registers over
| port skew shift TT, Release 4.0: 0.022701 ns (at most 0.25), u_refill.u_quarter_ref2.read_data[206]$_DFFE_PP_/CLK at 0.2351, mean 0.2124; 0 of 28345 port registers over
| port skew shift FF, Release 4.0: 0.02158 ns (at most 0.25), u_refill.u_quarter_ref2.read_data[206]$_DFFE_PP_/CLK at 0.2011, mean 0.1795; 0 of 28345 port registers over
| port skew func SS, Release 4.1: 0.014782 ns (at most 0.03365), u_refill.u_quarter_ref0.read_data[0]$_DFFE_PP_/CLK at 0.289, mean 0.2742; 0 of 673 port registers over
| port skew func TT, Release 4.1: 0.013139 ns (at most 0.03365), u_refill.u_quarter_ref2.read_data[48]$_DFFE_PP_/CLK at 0.2252, mean 0.212; 0 of 673 port registers over
| port skew func FF, Release 4.1: 0.013964 ns (at most 0.03365), u_refill.u_quarter_ref2.read_data[48]$_DFFE_PP_/CLK at 0.1927, mean 0.1788; 0 of 673 port registers over
| port skew shift SS, Release 4.1: 0.015868 ns (at most 0.25), spare_10_13_flop0/CLK at 0.2901, mean 0.2742; 0 of 28591 port registers over
| port skew shift TT, Release 4.1: 0.013686 ns (at most 0.25), u_refill.u_quarter_ref2.read_data[179]$_DFFE_PP_/CLK at 0.2257, mean 0.212; 0 of 28591 port registers over
| port skew shift FF, Release 4.1: 0.014403 ns (at most 0.25), u_refill.u_quarter_ref2.read_data[179]$_DFFE_PP_/CLK at 0.1932, mean 0.1788; 0 of 28591 port registers over
| mean arrival in Release 4.0: inside every partner clock window
| mean arrival in Release 4.1: inside every partner clock window
| least hold func, cb_*: +10.1 (cb_tdata[120]) in Release 4.0, +14.6 (cb_tdata[120]) in Release 4.1
| least hold func, rf_*: +11.2 (rf_tdata[36]) in Release 4.0, +15.5 (rf_tdata[43]) in Release 4.1
| least hold func, rq_*: +37.0 (rq_ready) in Release 4.0, +30.5 (rq_ready) in Release 4.1
| least hold func, res_*: +42.8 (res_tready) in Release 4.0, +41.9 (res_tready) in Release 4.1
| least hold func, rst_n, scan_en, scan_in, scan_out: +9.8 (scan_in[2]) in Release 4.0, +13.5 (scan_in[2]) in Release 4.1
| least hold shift, cb_*: +10.1 (cb_tdata[120]) in Release 4.0, +14.6 (cb_tdata[120]) in Release 4.1
| least hold shift, rf_*: +11.2 (rf_tdata[36]) in Release 4.0, +15.5 (rf_tdata[43]) in Release 4.1
| least hold shift, rq_*: +37.0 (rq_ready) in Release 4.0, +30.5 (rq_ready) in Release 4.1
| least hold shift, res_*: +42.8 (res_tready) in Release 4.0, +41.9 (res_tready) in Release 4.1
| least hold shift, rst_n, scan_en, scan_in, scan_out: +9.8 (scan_in[2]) in Release 4.0, +13.5 (scan_in[2]) in Release 4.1
| ports under +6.0 ps of hold at FF in func, Release 4.0 (0): none
| ports under +6.0 ps of hold at FF in shift, Release 4.0 (0): none
| ports under +6.0 ps of hold at FF in func, Release 4.1 (0): none
| ports under +6.0 ps of hold at FF in shift, Release 4.1 (0): none
| ports with no hold row in func, Release 4.0: cb_tlast, rf_tlast, scan_en
| ports with no hold row in shift, Release 4.0: cb_tlast, rf_tlast
| ports with no hold row in func, Release 4.1: cb_tlast, rf_tlast, scan_en
| ports with no hold row in shift, Release 4.1: cb_tlast, rf_tlast

At 625 ps the views are the same, and the partner clock windows close
earlier by the shorter period. The windows below are those of release 4.1's
views at the faster grade's period and budgets (``make boundary-compare
BOUNDARY_LIMITS=signoff/colobus_me_1600.limits.toml`` with the faster grade's
sign-off); the mean arrivals at the port registers (274.2, 212.0 and 178.8 ps)
lie inside every one.

.. list-table:: Partner clock windows of release 4.1 at 625 ps
   :header-rows: 1

   * - Ports
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``cb_*``
     - 206.0 to 348.7
     - 168.3 to 310.0
     - 147.8 to 243.7
   * - ``rf_*``
     - 195.9 to 317.0
     - 165.0 to 324.3
     - 147.1 to 257.2
   * - ``rq_*``
     - 195.3 to 316.5
     - 151.3 to 282.2
     - 135.4 to 225.7
   * - ``res_*``
     - 209.3 to 313.2
     - 149.4 to 306.3
     - 129.1 to 247.1
   * - ``rst_n``, ``scan_in``, ``scan_out``
     - 202.3 to 347.9
     - 164.8 to 260.2
     - 148.0 to 211.8

Changes in release 4.0
----------------------

Release 4.0 does what release 3.0 does, with the same ports, pins and their
order, outline, M7 bands, modes and port budgets in picoseconds. Its layout is
built again from synthesis, closed at 625 ps (Colobus-ME specification,
section Speed grade of 1.6 GHz). For the chip top level:

- One layout serves both speed grades: the same GDS, abstract, netlist, SPEF
  and Liberty views. The chip runs ``clk`` at 673 ps in the 1.485 GHz grade
  and at 625 ps in the 1.6 GHz grade. Scan shift stays at 5 ns.
- Every mask is new, and the chip must take every view again. The manifest
  gives their digests. The constraint views are ``colobus_me_func.sdc``
  (673 ps), ``colobus_me_func_1600.sdc`` (625 ps) and ``colobus_me_shift.sdc``,
  written from ``constraints/func.sdc``, ``constraints/func_1600.sdc`` and
  ``constraints/shift.sdc``. The two functional files differ in the period
  alone.
- To run the 1.6 GHz grade the chip must: clock ``clk`` at 625 ps with the
  same 20 ps setup and 8 ps hold uncertainty; meet the same port budgets in
  picoseconds (270 ps for ``cb_*``, 300 ps for ``rf_*``, ``rq_*``,
  ``rst_n`` and scan, 335 ps for ``res_*``), which leave the partner logic
  outside the block the same time as at 673 ps within a shorter cycle;
  clock the partner registers inside the partner clock windows at 625 ps
  given below; and supply the block's 121.08 mW at SS on the workload
  (against 112.56 mW at 673 ps), with the SRAM figures scaled to 5.39, 3.24
  and 2.16 mW a macro.
- The clock insertion delay is longer: the mean arrival at the port registers
  is 273.0, 212.4 and 179.6 ps at SS, TT and FF, 19 to 26 ps later than
  release 3.0's 246.6, 190.5 and 160.6 ps, so the chip must clock the partner
  registers that much later. No port register is more than 25.5 ps from the
  mean (release 3.0: 20.8 ps; the goal is 28.3 ps). The mean lies inside every
  partner clock window of its corner at both grades.
- Hold inside the block is at least +6 ps at FF in both modes at every end
  (+8.4 ps at the worst end; +9.8 ps at the worst port, ``scan_in[2]``,
  against +13.3 ps at ``cb_tdata[10]`` in release 3.0). No port is under
  +6 ps in either mode. Hold does not depend on the grade.
- The spare cells follow revision 2.0's plan on the new placement: 68
  clusters of 25 cells, 1,700 in all, every one free, with the farthest
  register 22.31 um from a cluster. The spare list replaces release 3.0's.

The tables below set the boundary figures of release 4.0 beside those of
release 3.0 at 673 ps, from the Liberty views, the clock items and the FF hold
rows of each release's sign-off. Release 3.0's side comes from its commit
0a3b4dd built again (``make gds handoff spare-list``), whose views have the
digests of its release run, and from that release run's sign-off. The largest
change in the views is at the ``rq_*`` clock to output at SS, 24.5 to 30.3 ps
longer, with the longer insertion delay. The partner clock windows at 625 ps
follow them.

.. The tables are printed by scripts/boundary_compare.py (make
   boundary-compare) from the release runs of release 3.0 and release 4.0.

.. list-table:: Boundary figures of the Liberty views
   :header-rows: 1

   * - Ports
     - Figure
     - Corner
     - Budget (ps)
     - Release 3.0 (ps)
     - Release 4.0 (ps)
     - Change (ps)
   * - ``clk``
     - insertion delay
     - SS
     -
     - 218.4 to 291.5
     - 245.0 to 308.6
     - +26.6 to +17.1
   * - ``clk``
     - insertion delay
     - TT
     -
     - 169.9 to 228.0
     - 189.4 to 245.7
     - +19.5 to +17.7
   * - ``clk``
     - insertion delay
     - FF
     -
     - 141.5 to 196.2
     - 157.7 to 210.6
     - +16.2 to +14.4
   * - ``cb_*``
     - setup
     - SS
     - 270
     - 13.0
     - -3.7
     - -16.7
   * - ``cb_*``
     - setup
     - TT
     - 270
     - -17.6
     - -30.1
     - -12.5
   * - ``cb_*``
     - setup
     - FF
     - 270
     - -31.1
     - -44.3
     - -13.2
   * - ``cb_*``
     - hold
     - SS
     - 0
     - 180.3
     - 199.3
     - +19.0
   * - ``cb_*``
     - hold
     - TT
     - 0
     - 144.1
     - 161.2
     - +17.1
   * - ``cb_*``
     - hold
     - FF
     - 0
     - 127.5
     - 142.0
     - +14.5
   * - ``cb_*``
     - clock to output
     - SS
     - 270
     - 420.1 to 445.3
     - 407.0 to 437.9
     - -13.1 to -7.4
   * - ``cb_*``
     - clock to output
     - TT
     - 270
     - 304.3 to 320.5
     - 298.5 to 318.0
     - -5.8 to -2.5
   * - ``cb_*``
     - clock to output
     - FF
     - 270
     - 239.7 to 251.2
     - 237.5 to 250.8
     - -2.2 to -0.4
   * - ``cb_*``
     - partner clock window
     - SS
     -
     - 188.3 to 370.0
     - 207.3 to 386.7
     - +19.0 to +16.7
   * - ``cb_*``
     - partner clock window
     - TT
     -
     - 152.1 to 296.3
     - 169.2 to 290.5
     - +17.1 to -5.8
   * - ``cb_*``
     - partner clock window
     - FF
     -
     - 135.5 to 231.7
     - 150.0 to 229.5
     - +14.5 to -2.2
   * - ``rf_*``
     - setup
     - SS
     - 300
     - 11.4
     - -6.8
     - -18.2
   * - ``rf_*``
     - setup
     - TT
     - 300
     - -17.4
     - -14.2
     - +3.2
   * - ``rf_*``
     - setup
     - FF
     - 300
     - -23.0
     - -18.1
     - +4.9
   * - ``rf_*``
     - hold
     - SS
     - 0
     - 165.7
     - 195.6
     - +29.9
   * - ``rf_*``
     - hold
     - TT
     - 0
     - 138.8
     - 157.4
     - +18.6
   * - ``rf_*``
     - hold
     - FF
     - 0
     - 126.2
     - 141.9
     - +15.7
   * - ``rf_*``
     - clock to output
     - SS
     - 300
     - 412.8 to 445.1
     - 419.8 to 445.9
     - +7.0 to +0.8
   * - ``rf_*``
     - clock to output
     - TT
     - 300
     - 307.4 to 325.5
     - 308.3 to 324.7
     - +0.9 to -0.8
   * - ``rf_*``
     - clock to output
     - FF
     - 300
     - 247.8 to 259.7
     - 245.8 to 256.6
     - -2.0 to -3.1
   * - ``rf_*``
     - partner clock window
     - SS
     -
     - 173.7 to 341.6
     - 203.6 to 359.8
     - +29.9 to +18.2
   * - ``rf_*``
     - partner clock window
     - TT
     -
     - 146.8 to 299.4
     - 165.4 to 300.3
     - +18.6 to +0.9
   * - ``rf_*``
     - partner clock window
     - FF
     -
     - 134.2 to 239.8
     - 149.9 to 237.8
     - +15.7 to -2.0
   * - ``rq_*``
     - setup
     - SS
     - 300
     - 3.4
     - -6.5
     - -9.9
   * - ``rq_*``
     - setup
     - TT
     - 300
     - -8.2
     - -25.2
     - -17.0
   * - ``rq_*``
     - setup
     - FF
     - 300
     - -12.4
     - -35.5
     - -23.1
   * - ``rq_*``
     - hold
     - SS
     - 0
     - 148.8
     - 164.3
     - +15.5
   * - ``rq_*``
     - hold
     - TT
     - 0
     - 126.5
     - 134.0
     - +7.5
   * - ``rq_*``
     - hold
     - FF
     - 0
     - 115.4
     - 120.9
     - +5.5
   * - ``rq_*``
     - clock to output
     - SS
     - 300
     - 375.1 to 469.1
     - 399.6 to 499.4
     - +24.5 to +30.3
   * - ``rq_*``
     - clock to output
     - TT
     - 300
     - 282.8 to 344.7
     - 295.2 to 363.1
     - +12.4 to +18.4
   * - ``rq_*``
     - clock to output
     - FF
     - 300
     - 227.6 to 272.2
     - 236.1 to 285.8
     - +8.5 to +13.6
   * - ``rq_*``
     - partner clock window
     - SS
     -
     - 156.8 to 349.6
     - 172.3 to 359.6
     - +15.5 to +10.0
   * - ``rq_*``
     - partner clock window
     - TT
     -
     - 134.5 to 274.8
     - 142.0 to 287.2
     - +7.5 to +12.4
   * - ``rq_*``
     - partner clock window
     - FF
     -
     - 123.4 to 219.6
     - 128.9 to 228.1
     - +5.5 to +8.5
   * - ``res_*``
     - setup
     - SS
     - 335
     - -38.9
     - -48.9
     - -10.0
   * - ``res_*``
     - setup
     - TT
     - 335
     - -32.7
     - -42.9
     - -10.2
   * - ``res_*``
     - setup
     - FF
     - 335
     - -27.7
     - -42.4
     - -14.7
   * - ``res_*``
     - hold
     - SS
     - 0
     - 175.1
     - 165.4
     - -9.7
   * - ``res_*``
     - hold
     - TT
     - 0
     - 138.2
     - 132.6
     - -5.6
   * - ``res_*``
     - hold
     - FF
     - 0
     - 118.4
     - 119.0
     - +0.6
   * - ``res_*``
     - clock to output
     - SS
     - 335
     - 379.2 to 458.8
     - 401.4 to 487.4
     - +22.2 to +28.6
   * - ``res_*``
     - clock to output
     - TT
     - 335
     - 288.0 to 341.5
     - 309.4 to 363.1
     - +21.4 to +21.6
   * - ``res_*``
     - clock to output
     - FF
     - 335
     - 230.1 to 275.2
     - 258.1 to 299.2
     - +28.0 to +24.0
   * - ``res_*``
     - partner clock window
     - SS
     -
     - 183.1 to 356.9
     - 173.4 to 366.9
     - -9.7 to +10.0
   * - ``res_*``
     - partner clock window
     - TT
     -
     - 146.2 to 280.0
     - 140.6 to 301.4
     - -5.6 to +21.4
   * - ``res_*``
     - partner clock window
     - FF
     -
     - 126.4 to 222.1
     - 127.0 to 250.1
     - +0.6 to +28.0
   * - ``rst_n``, ``scan_in``, ``scan_out``
     - setup
     - SS
     - 300
     - -19.4
     - -20.0
     - -0.6
   * - ``rst_n``, ``scan_in``, ``scan_out``
     - setup
     - TT
     - 300
     - -42.8
     - -47.0
     - -4.2
   * - ``rst_n``, ``scan_in``, ``scan_out``
     - setup
     - FF
     - 300
     - -56.2
     - -61.8
     - -5.6
   * - ``rst_n``, ``scan_in``, ``scan_out``
     - hold
     - SS
     - 0
     - 176.4
     - 192.5
     - +16.1
   * - ``rst_n``, ``scan_in``, ``scan_out``
     - hold
     - TT
     - 0
     - 141.1
     - 157.0
     - +15.9
   * - ``rst_n``, ``scan_in``, ``scan_out``
     - hold
     - FF
     - 0
     - 126.7
     - 143.6
     - +16.9
   * - ``rst_n``, ``scan_in``, ``scan_out``
     - clock to output
     - SS
     - 300
     - 361.0 to 469.4
     - 366.9 to 466.2
     - +5.9 to -3.2
   * - ``rst_n``, ``scan_in``, ``scan_out``
     - clock to output
     - TT
     - 300
     - 272.2 to 339.1
     - 275.9 to 341.6
     - +3.7 to +2.5
   * - ``rst_n``, ``scan_in``, ``scan_out``
     - clock to output
     - FF
     - 300
     - 220.1 to 267.6
     - 225.0 to 271.0
     - +4.9 to +3.4
   * - ``rst_n``, ``scan_in``, ``scan_out``
     - partner clock window
     - SS
     -
     - 184.4 to 353.0
     - 200.5 to 358.9
     - +16.1 to +5.9
   * - ``rst_n``, ``scan_in``, ``scan_out``
     - partner clock window
     - TT
     -
     - 149.1 to 264.2
     - 165.0 to 267.9
     - +15.9 to +3.7
   * - ``rst_n``, ``scan_in``, ``scan_out``
     - partner clock window
     - FF
     -
     - 134.7 to 212.1
     - 151.6 to 217.0
     - +16.9 to +4.9

.. list-table:: Clock arrival at the port registers
   :header-rows: 1

   * - Mode
     - Corner
     - Mean arrival, Release 3.0 (ps)
     - Mean arrival, Release 4.0 (ps)
     - Change (ps)
     - Port skew, Release 3.0 (ps)
     - Port skew, Release 4.0 (ps)
     - Change (ps)
   * - func
     - SS
     - 246.6
     - 273.0
     - +26.4
     - 20.8
     - 25.5
     - +4.7
   * - func
     - TT
     - 190.5
     - 212.4
     - +21.9
     - 20.2
     - 22.4
     - +2.2
   * - func
     - FF
     - 160.6
     - 179.5
     - +18.9
     - 20.4
     - 21.5
     - +1.1
   * - shift
     - SS
     - 246.6
     - 273.0
     - +26.4
     - 20.8
     - 25.5
     - +4.7
   * - shift
     - TT
     - 190.5
     - 212.4
     - +21.9
     - 20.2
     - 22.4
     - +2.2
   * - shift
     - FF
     - 160.6
     - 179.5
     - +18.9
     - 20.4
     - 21.5
     - +1.1

.. list-table:: Least hold at the ports at FF
   :header-rows: 1

   * - Ports
     - Mode
     - Least hold, Release 3.0 (ps)
     - Least hold, Release 4.0 (ps)
     - Change (ps)
   * - ``cb_*``
     - func
     - +13.3 (``cb_tdata[10]``)
     - +10.1 (``cb_tdata[120]``)
     - -3.2
   * - ``rf_*``
     - func
     - +13.8 (``rf_tdata[43]``)
     - +11.2 (``rf_tdata[36]``)
     - -2.6
   * - ``rq_*``
     - func
     - +29.1 (``rq_ready``)
     - +37.0 (``rq_ready``)
     - +7.9
   * - ``res_*``
     - func
     - +27.1 (``res_tready``)
     - +42.8 (``res_tready``)
     - +15.7
   * - ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - func
     - +14.4 (``scan_in[12]``)
     - +9.8 (``scan_in[2]``)
     - -4.6
   * - ``cb_*``
     - shift
     - +13.3 (``cb_tdata[10]``)
     - +10.1 (``cb_tdata[120]``)
     - -3.2
   * - ``rf_*``
     - shift
     - +13.8 (``rf_tdata[43]``)
     - +11.2 (``rf_tdata[36]``)
     - -2.6
   * - ``rq_*``
     - shift
     - +29.1 (``rq_ready``)
     - +37.0 (``rq_ready``)
     - +7.9
   * - ``res_*``
     - shift
     - +27.1 (``res_tready``)
     - +42.8 (``res_tready``)
     - +15.7
   * - ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - shift
     - +14.4 (``scan_in[12]``)
     - +9.8 (``scan_in[2]``)
     - -4.6

| largest change of the view figures: +24.5 to +30.3 ps (``rq_*`` clock to output at SS, 375.1 to 469.1 in Release 3.0, 399.6 to 499.4 in Release 4.0)
| clock latency: 246.6 ps in Release 3.0, 273.0 ps in Release 4.0
| port skew func SS, Release 3.0: 0.020784 ns (at most 0.03365), u_refill.u_quarter_ref0.read_data[2]$_DFFE_PP_/CLK at 0.2674, mean 0.2466; 0 of 673 port registers over
| port skew func TT, Release 3.0: 0.02023 ns (at most 0.03365), u_refill.u_quarter_ref0.read_data[2]$_DFFE_PP_/CLK at 0.2108, mean 0.1905; 0 of 673 port registers over
| port skew func FF, Release 3.0: 0.02041 ns (at most 0.03365), u_refill.u_quarter_ref0.read_data[2]$_DFFE_PP_/CLK at 0.181, mean 0.1606; 0 of 673 port registers over
| port skew shift SS, Release 3.0: 0.020784 ns (at most 0.25), u_refill.u_quarter_ref0.read_data[2]$_DFFE_PP_/CLK at 0.2674, mean 0.2466; 0 of 673 port registers over
| port skew shift TT, Release 3.0: 0.02023 ns (at most 0.25), u_refill.u_quarter_ref0.read_data[2]$_DFFE_PP_/CLK at 0.2108, mean 0.1905; 0 of 673 port registers over
| port skew shift FF, Release 3.0: 0.02041 ns (at most 0.25), u_refill.u_quarter_ref0.read_data[2]$_DFFE_PP_/CLK at 0.181, mean 0.1606; 0 of 673 port registers over
| port skew func SS, Release 4.0: 0.025498 ns (at most 0.03365), u_refill.u_quarter_ref2.read_data[19]$_DFFE_PP_/CLK at 0.2985, mean 0.273; 0 of 673 port registers over
| port skew func TT, Release 4.0: 0.022425 ns (at most 0.03365), u_refill.u_quarter_ref2.read_data[19]$_DFFE_PP_/CLK at 0.2349, mean 0.2124; 0 of 673 port registers over
| port skew func FF, Release 4.0: 0.021464 ns (at most 0.03365), u_refill.u_quarter_ref2.read_data[19]$_DFFE_PP_/CLK at 0.201, mean 0.1795; 0 of 673 port registers over
| port skew shift SS, Release 4.0: 0.025498 ns (at most 0.25), u_refill.u_quarter_ref2.read_data[19]$_DFFE_PP_/CLK at 0.2985, mean 0.273; 0 of 673 port registers over
| port skew shift TT, Release 4.0: 0.022425 ns (at most 0.25), u_refill.u_quarter_ref2.read_data[19]$_DFFE_PP_/CLK at 0.2349, mean 0.2124; 0 of 673 port registers over
| port skew shift FF, Release 4.0: 0.021464 ns (at most 0.25), u_refill.u_quarter_ref2.read_data[19]$_DFFE_PP_/CLK at 0.201, mean 0.1795; 0 of 673 port registers over
| mean arrival in Release 3.0: inside every partner clock window
| mean arrival in Release 4.0: inside every partner clock window
| least hold func, cb_*: +13.3 (cb_tdata[10]) in Release 3.0, +10.1 (cb_tdata[120]) in Release 4.0
| least hold func, rf_*: +13.8 (rf_tdata[43]) in Release 3.0, +11.2 (rf_tdata[36]) in Release 4.0
| least hold func, rq_*: +29.1 (rq_ready) in Release 3.0, +37.0 (rq_ready) in Release 4.0
| least hold func, res_*: +27.1 (res_tready) in Release 3.0, +42.8 (res_tready) in Release 4.0
| least hold func, rst_n, scan_en, scan_in, scan_out: +14.4 (scan_in[12]) in Release 3.0, +9.8 (scan_in[2]) in Release 4.0
| least hold shift, cb_*: +13.3 (cb_tdata[10]) in Release 3.0, +10.1 (cb_tdata[120]) in Release 4.0
| least hold shift, rf_*: +13.8 (rf_tdata[43]) in Release 3.0, +11.2 (rf_tdata[36]) in Release 4.0
| least hold shift, rq_*: +29.1 (rq_ready) in Release 3.0, +37.0 (rq_ready) in Release 4.0
| least hold shift, res_*: +27.1 (res_tready) in Release 3.0, +42.8 (res_tready) in Release 4.0
| least hold shift, rst_n, scan_en, scan_in, scan_out: +14.4 (scan_in[12]) in Release 3.0, +9.8 (scan_in[2]) in Release 4.0
| ports under +6.0 ps of hold at FF in func, Release 3.0 (0): none
| ports under +6.0 ps of hold at FF in shift, Release 3.0 (0): none
| ports under +6.0 ps of hold at FF in func, Release 4.0 (0): none
| ports under +6.0 ps of hold at FF in shift, Release 4.0 (0): none
| ports with no hold row in func, Release 3.0: cb_tlast, rf_tlast, scan_en
| ports with no hold row in shift, Release 3.0: cb_tlast, rf_tlast, scan_en
| ports with no hold row in func, Release 4.0: cb_tlast, rf_tlast, scan_en
| ports with no hold row in shift, Release 4.0: cb_tlast, rf_tlast, scan_en

At 625 ps the views are the same, and the partner clock windows close
earlier by the shorter period. The windows below are those of release 4.0's
views at the faster grade's period and budgets (``make boundary-compare
BOUNDARY_LIMITS=signoff/colobus_me_1600.limits.toml`` with the faster grade's
sign-off); the mean arrivals at the port registers (273.0, 212.4 and 179.6 ps)
lie inside every one.

.. The table is taken from the partner clock window rows that
   scripts/boundary_compare.py prints at 625 ps.

.. list-table:: Partner clock windows of release 4.0 at 625 ps
   :header-rows: 1

   * - Ports
     - Corner
     - Window after the ``clk`` edge (ps)
   * - ``cb_*``
     - SS
     - 207.3 to 338.7
   * - ``cb_*``
     - TT
     - 169.2 to 290.5
   * - ``cb_*``
     - FF
     - 150.0 to 229.5
   * - ``rf_*``
     - SS
     - 203.6 to 311.8
   * - ``rf_*``
     - TT
     - 165.4 to 300.3
   * - ``rf_*``
     - FF
     - 149.9 to 237.8
   * - ``rq_*``
     - SS
     - 194.4 to 311.6
   * - ``rq_*``
     - TT
     - 142.0 to 287.2
   * - ``rq_*``
     - FF
     - 128.9 to 228.1
   * - ``res_*``
     - SS
     - 217.4 to 318.9
   * - ``res_*``
     - TT
     - 140.6 to 301.4
   * - ``res_*``
     - FF
     - 127.0 to 250.1
   * - ``rst_n``, ``scan_in``, ``scan_out``
     - SS
     - 200.5 to 325.0
   * - ``rst_n``, ``scan_in``, ``scan_out``
     - TT
     - 165.0 to 267.9
   * - ``rst_n``, ``scan_in``, ``scan_out``
     - FF
     - 151.6 to 217.0

Changes in release 3.0
----------------------

Release 3.0 does what release 2.1 does, with the same ports, pins and their
order, outline, M7 bands, clock, modes and constraint files. Its layout is
built again from synthesis with one hold repair and a recovery of the delay
cells that no path needs (Colobus-ME specification, section Full-layer
respin with the hold padding taken back). For the chip top level:

- Every mask is new. The GDS, the abstract's obstructions, the netlist, the
  SPEF and the Liberty views change, and the chip must take every view again.
  The manifest gives their digests. The SDC views are written from the same
  constraint files.
- The spare cells follow revision 2.0's plan on the new placement: 68
  clusters of 25 cells, 1,700 in all, every one free, with the farthest
  register 22.61 um from a cluster. Their places and cluster names are new, so
  the spare list replaces release 2.1's. The two spares that release 2.1's
  change took are free again, since revision 2.1's reset value is in the RTL.
- Hold inside the block is at least +6 ps at FF in both modes, at every end,
  ports and scan inputs among them (+9.7 ps at the worst end, an SRAM data
  pin, against +10.3 ps in release 2.1; +13.3 ps at the worst port,
  ``cb_tdata[10]``, against +17.3 ps at ``rf_tdata[89]``). No port is under
  +6 ps in either mode.
- The clock insertion delay is 1 to 6 ps shorter, and the mean arrival at the
  port registers is 10.3 to 11.3 ps earlier at every corner (246.6, 190.5 and
  160.6 ps at SS, TT and FF, against 256.9, 201.4 and 171.9 ps), so the chip
  must clock the partner registers that much earlier. No port register is more
  than 20.8 ps from the mean (release 2.1: 28.3 ps). The mean lies inside every
  partner clock window of its corner.
- The SDC views are written from the same constraint files and equal release
  2.1's line for line but for the reference register of the port budgets,
  which the timer picks on each layout as the register nearest the mean
  arrival: ``u_stream.u_records.block_fields[21]$_DFF_P_/CLK`` in place of
  ``u_stream.u_queue.write_pointer[0]$_DFFE_PP_/CLK``, on 828 lines of each
  file. The budgets are unchanged.

The tables below set the boundary figures of release 3.0 beside those of
release 2.1, from the Liberty views, the clock items and the FF hold rows of
each release's sign-off. Release 2.1's side comes from its commit built again
(``make gds handoff`` and ``signoff run --only slack,clocks``), whose views
have the digests of its release run. The figures are defined in section
Boundary timing of the views. The largest change in the views is at the
``rf_*`` clock to output at SS, 30.0 to 44.0 ps shorter. The ``cb_*`` and
``rf_*`` inputs need up to 41 ps less setup at SS, and the ``cb_*`` inputs
15.7 ps more hold at SS; at FF the partner clock windows end up to 17.3 ps
earlier (``cb_*``: 135.5 to 231.7 ps), with the mean arrival of 160.6 ps
inside them. Ports with no hold row, ``cb_tlast``, ``rf_tlast`` and
``scan_en``, are unread in the function or held by case analysis in both
releases.

.. The tables are printed by scripts/boundary_compare.py (make
   boundary-compare) from the release runs of release 2.1 and release 3.0.

.. list-table:: Boundary figures of the Liberty views
   :header-rows: 1

   * - Ports
     - Figure
     - Corner
     - Budget (ps)
     - Release 2.1 (ps)
     - Release 3.0 (ps)
     - Change (ps)
   * - ``clk``
     - insertion delay
     - SS
     -
     - 219.3 to 294.2
     - 218.4 to 291.5
     - -0.9 to -2.7
   * - ``clk``
     - insertion delay
     - TT
     -
     - 172.7 to 233.5
     - 169.9 to 228.0
     - -2.8 to -5.5
   * - ``clk``
     - insertion delay
     - FF
     -
     - 143.5 to 202.2
     - 141.5 to 196.2
     - -2.0 to -6.0
   * - ``cb_*``
     - setup
     - SS
     - 270
     - 54.0
     - 13.0
     - -41.0
   * - ``cb_*``
     - setup
     - TT
     - 270
     - 5.7
     - -17.6
     - -23.3
   * - ``cb_*``
     - setup
     - FF
     - 270
     - -19.9
     - -31.1
     - -11.2
   * - ``cb_*``
     - hold
     - SS
     - 0
     - 164.6
     - 180.3
     - +15.7
   * - ``cb_*``
     - hold
     - TT
     - 0
     - 140.6
     - 144.1
     - +3.5
   * - ``cb_*``
     - hold
     - FF
     - 0
     - 128.0
     - 127.5
     - -0.5
   * - ``cb_*``
     - clock to output
     - SS
     - 270
     - 442.3 to 474.2
     - 420.1 to 445.3
     - -22.2 to -28.9
   * - ``cb_*``
     - clock to output
     - TT
     - 270
     - 323.5 to 342.8
     - 304.3 to 320.5
     - -19.2 to -22.3
   * - ``cb_*``
     - clock to output
     - FF
     - 270
     - 257.0 to 270.1
     - 239.7 to 251.2
     - -17.3 to -18.9
   * - ``cb_*``
     - partner clock window
     - SS
     -
     - 172.6 to 328.9
     - 188.3 to 370.0
     - +15.7 to +41.1
   * - ``cb_*``
     - partner clock window
     - TT
     -
     - 148.6 to 315.5
     - 152.1 to 296.3
     - +3.5 to -19.2
   * - ``cb_*``
     - partner clock window
     - FF
     -
     - 136.0 to 249.0
     - 135.5 to 231.7
     - -0.5 to -17.3
   * - ``rf_*``
     - setup
     - SS
     - 300
     - 40.7
     - 11.4
     - -29.3
   * - ``rf_*``
     - setup
     - TT
     - 300
     - -6.7
     - -17.4
     - -10.7
   * - ``rf_*``
     - setup
     - FF
     - 300
     - -26.8
     - -23.0
     - +3.8
   * - ``rf_*``
     - hold
     - SS
     - 0
     - 170.2
     - 165.7
     - -4.5
   * - ``rf_*``
     - hold
     - TT
     - 0
     - 140.0
     - 138.8
     - -1.2
   * - ``rf_*``
     - hold
     - FF
     - 0
     - 130.0
     - 126.2
     - -3.8
   * - ``rf_*``
     - clock to output
     - SS
     - 300
     - 456.8 to 475.1
     - 412.8 to 445.1
     - -44.0 to -30.0
   * - ``rf_*``
     - clock to output
     - TT
     - 300
     - 340.6 to 351.8
     - 307.4 to 325.5
     - -33.2 to -26.3
   * - ``rf_*``
     - clock to output
     - FF
     - 300
     - 275.0 to 282.8
     - 247.8 to 259.7
     - -27.2 to -23.1
   * - ``rf_*``
     - partner clock window
     - SS
     -
     - 178.2 to 312.3
     - 173.7 to 341.6
     - -4.5 to +29.3
   * - ``rf_*``
     - partner clock window
     - TT
     -
     - 148.0 to 332.6
     - 146.8 to 299.4
     - -1.2 to -33.2
   * - ``rf_*``
     - partner clock window
     - FF
     -
     - 138.0 to 267.0
     - 134.2 to 239.8
     - -3.8 to -27.2
   * - ``rq_*``
     - setup
     - SS
     - 300
     - 0.6
     - 3.4
     - +2.8
   * - ``rq_*``
     - setup
     - TT
     - 300
     - -19.0
     - -8.2
     - +10.8
   * - ``rq_*``
     - setup
     - FF
     - 300
     - -29.4
     - -12.4
     - +17.0
   * - ``rq_*``
     - hold
     - SS
     - 0
     - 160.6
     - 148.8
     - -11.8
   * - ``rq_*``
     - hold
     - TT
     - 0
     - 136.5
     - 126.5
     - -10.0
   * - ``rq_*``
     - hold
     - FF
     - 0
     - 124.8
     - 115.4
     - -9.4
   * - ``rq_*``
     - clock to output
     - SS
     - 300
     - 398.0 to 503.4
     - 375.1 to 469.1
     - -22.9 to -34.3
   * - ``rq_*``
     - clock to output
     - TT
     - 300
     - 297.3 to 370.7
     - 282.8 to 344.7
     - -14.5 to -26.0
   * - ``rq_*``
     - clock to output
     - FF
     - 300
     - 239.6 to 295.6
     - 227.6 to 272.2
     - -12.0 to -23.4
   * - ``rq_*``
     - partner clock window
     - SS
     -
     - 168.6 to 352.4
     - 156.8 to 349.6
     - -11.8 to -2.8
   * - ``rq_*``
     - partner clock window
     - TT
     -
     - 144.5 to 289.3
     - 134.5 to 274.8
     - -10.0 to -14.5
   * - ``rq_*``
     - partner clock window
     - FF
     -
     - 132.8 to 231.6
     - 123.4 to 219.6
     - -9.4 to -12.0
   * - ``res_*``
     - setup
     - SS
     - 335
     - -45.6
     - -38.9
     - +6.7
   * - ``res_*``
     - setup
     - TT
     - 335
     - -37.4
     - -32.7
     - +4.7
   * - ``res_*``
     - setup
     - FF
     - 335
     - -32.8
     - -27.7
     - +5.1
   * - ``res_*``
     - hold
     - SS
     - 0
     - 170.2
     - 175.1
     - +4.9
   * - ``res_*``
     - hold
     - TT
     - 0
     - 137.8
     - 138.2
     - +0.4
   * - ``res_*``
     - hold
     - FF
     - 0
     - 118.8
     - 118.4
     - -0.4
   * - ``res_*``
     - clock to output
     - SS
     - 335
     - 398.3 to 473.7
     - 379.2 to 458.8
     - -19.1 to -14.9
   * - ``res_*``
     - clock to output
     - TT
     - 335
     - 301.9 to 356.2
     - 288.0 to 341.5
     - -13.9 to -14.7
   * - ``res_*``
     - clock to output
     - FF
     - 335
     - 248.2 to 293.0
     - 230.1 to 275.2
     - -18.1 to -17.8
   * - ``res_*``
     - partner clock window
     - SS
     -
     - 178.2 to 363.6
     - 183.1 to 356.9
     - +4.9 to -6.7
   * - ``res_*``
     - partner clock window
     - TT
     -
     - 145.8 to 293.9
     - 146.2 to 280.0
     - +0.4 to -13.9
   * - ``res_*``
     - partner clock window
     - FF
     -
     - 126.8 to 240.2
     - 126.4 to 222.1
     - -0.4 to -18.1
   * - ``rst_n``, ``scan_in``, ``scan_out``
     - setup
     - SS
     - 300
     - 5.6
     - -19.4
     - -25.0
   * - ``rst_n``, ``scan_in``, ``scan_out``
     - setup
     - TT
     - 300
     - -29.6
     - -42.8
     - -13.2
   * - ``rst_n``, ``scan_in``, ``scan_out``
     - setup
     - FF
     - 300
     - -47.7
     - -56.2
     - -8.5
   * - ``rst_n``, ``scan_in``, ``scan_out``
     - hold
     - SS
     - 0
     - 179.0
     - 176.4
     - -2.6
   * - ``rst_n``, ``scan_in``, ``scan_out``
     - hold
     - TT
     - 0
     - 145.7
     - 141.1
     - -4.6
   * - ``rst_n``, ``scan_in``, ``scan_out``
     - hold
     - FF
     - 0
     - 130.4
     - 126.7
     - -3.7
   * - ``rst_n``, ``scan_in``, ``scan_out``
     - clock to output
     - SS
     - 300
     - 373.1 to 479.3
     - 361.0 to 469.4
     - -12.1 to -9.9
   * - ``rst_n``, ``scan_in``, ``scan_out``
     - clock to output
     - TT
     - 300
     - 277.2 to 347.3
     - 272.2 to 339.1
     - -5.0 to -8.2
   * - ``rst_n``, ``scan_in``, ``scan_out``
     - clock to output
     - FF
     - 300
     - 223.9 to 274.1
     - 220.1 to 267.6
     - -3.8 to -6.5
   * - ``rst_n``, ``scan_in``, ``scan_out``
     - partner clock window
     - SS
     -
     - 187.0 to 347.4
     - 184.4 to 353.0
     - -2.6 to +5.6
   * - ``rst_n``, ``scan_in``, ``scan_out``
     - partner clock window
     - TT
     -
     - 153.7 to 269.2
     - 149.1 to 264.2
     - -4.6 to -5.0
   * - ``rst_n``, ``scan_in``, ``scan_out``
     - partner clock window
     - FF
     -
     - 138.4 to 215.9
     - 134.7 to 212.1
     - -3.7 to -3.8

.. list-table:: Clock arrival at the port registers
   :header-rows: 1

   * - Mode
     - Corner
     - Mean arrival, Release 2.1 (ps)
     - Mean arrival, Release 3.0 (ps)
     - Change (ps)
     - Port skew, Release 2.1 (ps)
     - Port skew, Release 3.0 (ps)
     - Change (ps)
   * - func
     - SS
     - 256.9
     - 246.6
     - -10.3
     - 28.3
     - 20.8
     - -7.5
   * - func
     - TT
     - 201.4
     - 190.5
     - -10.9
     - 22.6
     - 20.2
     - -2.4
   * - func
     - FF
     - 171.9
     - 160.6
     - -11.3
     - 20.2
     - 20.4
     - +0.2
   * - shift
     - SS
     - 256.9
     - 246.6
     - -10.3
     - 28.3
     - 20.8
     - -7.5
   * - shift
     - TT
     - 201.4
     - 190.5
     - -10.9
     - 22.6
     - 20.2
     - -2.4
   * - shift
     - FF
     - 171.9
     - 160.6
     - -11.3
     - 20.2
     - 20.4
     - +0.2

.. list-table:: Least hold at the ports at FF
   :header-rows: 1

   * - Ports
     - Mode
     - Least hold, Release 2.1 (ps)
     - Least hold, Release 3.0 (ps)
     - Change (ps)
   * - ``cb_*``
     - func
     - +19.4 (``cb_tdata[95]``)
     - +13.3 (``cb_tdata[10]``)
     - -6.1
   * - ``rf_*``
     - func
     - +17.3 (``rf_tdata[89]``)
     - +13.8 (``rf_tdata[43]``)
     - -3.5
   * - ``rq_*``
     - func
     - +23.5 (``rq_ready``)
     - +29.1 (``rq_ready``)
     - +5.6
   * - ``res_*``
     - func
     - +45.5 (``res_tready``)
     - +27.1 (``res_tready``)
     - -18.4
   * - ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - func
     - +20.0 (``scan_in[15]``)
     - +14.4 (``scan_in[12]``)
     - -5.6
   * - ``cb_*``
     - shift
     - +19.4 (``cb_tdata[95]``)
     - +13.3 (``cb_tdata[10]``)
     - -6.1
   * - ``rf_*``
     - shift
     - +17.3 (``rf_tdata[89]``)
     - +13.8 (``rf_tdata[43]``)
     - -3.5
   * - ``rq_*``
     - shift
     - +23.5 (``rq_ready``)
     - +29.1 (``rq_ready``)
     - +5.6
   * - ``res_*``
     - shift
     - +45.5 (``res_tready``)
     - +27.1 (``res_tready``)
     - -18.4
   * - ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - shift
     - +20.0 (``scan_in[15]``)
     - +14.4 (``scan_in[12]``)
     - -5.6

| largest change of the view figures: -44.0 to -30.0 ps (``rf_*`` clock to output at SS, 456.8 to 475.1 in Release 2.1, 412.8 to 445.1 in Release 3.0)
| clock latency: 256.9 ps in Release 2.1, 246.6 ps in Release 3.0
| port skew func SS, Release 2.1: 0.028311 ns (at most 0.03365), u_rq_buffer.out_data[36]$_DFFE_PP_/CLK at 0.2852, mean 0.2569; 0 of 673 port registers over
| port skew func TT, Release 2.1: 0.022603 ns (at most 0.03365), u_rq_buffer.out_data[36]$_DFFE_PP_/CLK at 0.224, mean 0.2014; 0 of 673 port registers over
| port skew func FF, Release 2.1: 0.020239 ns (at most 0.03365), u_refill.u_quarter_ref2.read_data[10]$_DFFE_PP_/CLK at 0.1922, mean 0.1719; 0 of 673 port registers over
| port skew shift SS, Release 2.1: 0.028311 ns (at most 0.25), u_rq_buffer.out_data[36]$_DFFE_PP_/CLK at 0.2852, mean 0.2569; 0 of 673 port registers over
| port skew shift TT, Release 2.1: 0.022603 ns (at most 0.25), u_rq_buffer.out_data[36]$_DFFE_PP_/CLK at 0.224, mean 0.2014; 0 of 673 port registers over
| port skew shift FF, Release 2.1: 0.020239 ns (at most 0.25), u_refill.u_quarter_ref2.read_data[10]$_DFFE_PP_/CLK at 0.1922, mean 0.1719; 0 of 673 port registers over
| port skew func SS, Release 3.0: 0.020784 ns (at most 0.03365), u_refill.u_quarter_ref0.read_data[2]$_DFFE_PP_/CLK at 0.2674, mean 0.2466; 0 of 673 port registers over
| port skew func TT, Release 3.0: 0.02023 ns (at most 0.03365), u_refill.u_quarter_ref0.read_data[2]$_DFFE_PP_/CLK at 0.2108, mean 0.1905; 0 of 673 port registers over
| port skew func FF, Release 3.0: 0.02041 ns (at most 0.03365), u_refill.u_quarter_ref0.read_data[2]$_DFFE_PP_/CLK at 0.181, mean 0.1606; 0 of 673 port registers over
| port skew shift SS, Release 3.0: 0.020784 ns (at most 0.25), u_refill.u_quarter_ref0.read_data[2]$_DFFE_PP_/CLK at 0.2674, mean 0.2466; 0 of 673 port registers over
| port skew shift TT, Release 3.0: 0.02023 ns (at most 0.25), u_refill.u_quarter_ref0.read_data[2]$_DFFE_PP_/CLK at 0.2108, mean 0.1905; 0 of 673 port registers over
| port skew shift FF, Release 3.0: 0.02041 ns (at most 0.25), u_refill.u_quarter_ref0.read_data[2]$_DFFE_PP_/CLK at 0.181, mean 0.1606; 0 of 673 port registers over
| mean arrival in Release 2.1: inside every partner clock window
| mean arrival in Release 3.0: inside every partner clock window
| least hold func, cb_*: +19.4 (cb_tdata[95]) in Release 2.1, +13.3 (cb_tdata[10]) in Release 3.0
| least hold func, rf_*: +17.3 (rf_tdata[89]) in Release 2.1, +13.8 (rf_tdata[43]) in Release 3.0
| least hold func, rq_*: +23.5 (rq_ready) in Release 2.1, +29.1 (rq_ready) in Release 3.0
| least hold func, res_*: +45.5 (res_tready) in Release 2.1, +27.1 (res_tready) in Release 3.0
| least hold func, rst_n, scan_en, scan_in, scan_out: +20.0 (scan_in[15]) in Release 2.1, +14.4 (scan_in[12]) in Release 3.0
| least hold shift, cb_*: +19.4 (cb_tdata[95]) in Release 2.1, +13.3 (cb_tdata[10]) in Release 3.0
| least hold shift, rf_*: +17.3 (rf_tdata[89]) in Release 2.1, +13.8 (rf_tdata[43]) in Release 3.0
| least hold shift, rq_*: +23.5 (rq_ready) in Release 2.1, +29.1 (rq_ready) in Release 3.0
| least hold shift, res_*: +45.5 (res_tready) in Release 2.1, +27.1 (res_tready) in Release 3.0
| least hold shift, rst_n, scan_en, scan_in, scan_out: +20.0 (scan_in[15]) in Release 2.1, +14.4 (scan_in[12]) in Release 3.0
| ports under +6.0 ps of hold at FF in func, Release 2.1 (0): none
| ports under +6.0 ps of hold at FF in shift, Release 2.1 (0): none
| ports under +6.0 ps of hold at FF in func, Release 3.0 (0): none
| ports under +6.0 ps of hold at FF in shift, Release 3.0 (0): none
| ports with no hold row in func, Release 2.1: cb_tlast, rf_tlast, scan_en
| ports with no hold row in shift, Release 2.1: cb_tlast, rf_tlast, scan_en
| ports with no hold row in func, Release 3.0: cb_tlast, rf_tlast, scan_en
| ports with no hold row in shift, Release 3.0: cb_tlast, rf_tlast, scan_en

Changes in release 2.1
----------------------

Release 2.1 resets the rate weight ``lambda`` to 16 in place of 0. Blocks whose
header is accepted before the first configuration beat after a reset are
searched with lambda 16, so their results, and after a block whose coarse
winner moves across the -11 quarter-pel line before a slide, the requests,
``rf_tready`` and later cycles, can differ from release 2.0's (Colobus-ME
interface specification, section Current-block stream). Firmware that wants a search
by SAD alone before its first configuration beat must write lambda 0. For the
chip top level:

- The change is made in metal alone on release 2.0's layout, by two spare
  gates of cluster ``spare_2_1`` and five nets routed again on M2 to M4. No
  cell is added, removed, resized or moved, fill included.
- Of the GDS layers only M1, V1, M2, V2, M3, V3 and M4 differ from release
  2.0's. Every base layer, V0, V4, M5, V5, M6, V6, M7 and the pin and label
  layers are release 2.0's, so those masks are reused. The list of layers,
  with those that differ, stands beside the views as
  ``colobus_me_masks.txt``.
- The ports, the 415 pins and their order, the outline, the 18 M7 bands, the
  clock tree, the scan chains and both constraint files are release 2.0's. The
  SDC views are byte for byte those of release 2.0. The GDS, the abstract's
  obstructions on M1 to M4, the netlist, the SPEF and the Liberty views change,
  and the manifest gives their digests.
- The spare list marks ``spare_2_1_inv0`` and ``spare_2_1_nand20`` as used,
  with the nets that they now drive (``spare_2_1_eco0``, ``spare_2_1_eco1``).
  The other 1,698 spares stay free.
- The boundary figures of the Liberty views equal release 2.0's: the table of
  section Boundary timing of the views, regenerated from the views of release
  2.1, differs from release 2.0's in one rounding (the SS partner clock window
  of ``cb_*`` ends at 328.9 ps, against 329.0 ps).

Changes in release 2.0
----------------------

Release 2.0 is the base layout for tape-out. It does what release 1.3 does,
reference exclusion included, in every cycle, and it is built again from
synthesis instead of as an ECO. For the chip top level:

- The ports, the 415 pins and their order, the outline, the 18 M7 reserve bands
  and both constraint files are those of release 1.3. The flow reads the
  outline, pins and bands from the released figures, and the project's own
  checks hold the layout and the LEF abstract to them.
- Every layer is new. Cells, wires and vias are placed and routed afresh, so the
  GDS, the abstract's obstructions, the netlist, the SPEF and the Liberty views
  all change, and the chip must take every view again. The manifest gives
  their digests.
- The core holds spare cells for metal-only changes: 68 clusters of 25 cells
  each, 1,700 cells in all (Colobus-ME specification, section Base layout with
  spare cells). Their list stands beside the views (below).
- Hold inside the block is at least +6 ps at the fast corner in both modes,
  against +2.1 ps in release 1.3, so that the chip's flat timing, which reads
  hold inside a block a few picoseconds worse, keeps a margin (+10.3 ps
  inside, +17.3 ps at the worst port, ``rf_tdata[89]``, in the release run).
- The spare flops, two a cluster, are in the 16 scan chains, which grow by
  136 flops in all (section Scan). A pattern takes as many shift cycles as
  the longest chain. No chain starts or ends on a spare flop.
- The spare clock gates' enables are tied high, so the spare flops load 0 in
  every cycle. OpenSTA passes no clock through a clock gate whose enable or
  test enable is held at 1, so in a chip session with these views the 136
  spare flops have no clock in mode func, as the design's gated flops have
  none in mode shift, and their scan inputs show as unconstrained endpoints.
  Sign-off times them.
- The power goals allow 3% more than release 1.3, 114.4 mW on the workload at
  SS and 42.05 mW in standard cells. The estimate before layout is 111.25 mW
  and 40.97 mW, and the release run measured 111.95 mW and 41.70 mW.

Spare cells. ``make handoff`` writes the spare list ``colobus_me_spares.txt``
beside the views, a header line and then one line a spare cell in columns, with
the die origin at the south-west corner as everywhere in these notes:

.. list-table::
   :header-rows: 1

   * - Column
     - Content
   * - ``name``
     - Instance, such as ``spare_5_10_nand20``
   * - ``cell``
     - Kit cell, such as ``NAND2x1_ASAP7_75t_R``
   * - ``x_um``, ``y_um``, ``orientation``
     - Lower left corner of the placed cell in um, and its orientation as in
       the DEF
   * - ``cluster``
     - ``spare_<row>_<col>``, from the planned centre (row = floor(y / 15 um),
       col = floor(x / 15 um))

The first table holds the free spares. Once a metal-only change has used
spares, they leave it and follow in a second table after a blank line, with the
same columns and a last one, ``net``, which gives the net that the spare's
output now drives in the layout. A layout without used spares has no second
table.

A metal-only change may use, in any cluster, each of the 20 gates, the spare
clock gate and its two flops, and the tie net for inputs that it leaves unused.
A gate input is moved from the cluster's tie net ``spare_<row>_<col>_low`` to
new logic, and a gate output, which is unconnected, to its new loads. The two
flops are clocked from the register tree through the spare gate, whose enable
is on the cluster's tie-high net ``spare_<row>_<col>_high``. Moving a flop's
``D`` to new logic, and the enable to a new signal if the flops need one, makes
a register that is balanced with the design's flops and already in its scan
chain. The flops have an inverting output only (``QN``), which drives
the next scan input and may take new loads. A change must keep every cell in
its place, leave the fill and decap cells alone, and keep the chain order, so
that only metal and via masks change. The revision that makes it will be held
to the base layers of release 2.0 by its own sign-off.

Boundary timing. The figures of section Boundary timing of the views are
measured again on the views of release 2.0 and compared here with release
1.3's. Every mean arrival at the port registers must lie inside each partner
clock window of its corner, as before.

.. list-table::
   :header-rows: 1

   * - Figure
     - Corner
     - Release 1.3 (ps)
     - Release 2.0 (ps)
   * - Mean arrival at the port registers
     - SS, TT, FF
     - 254.2, 199.5, 170.8
     - 256.9, 201.4, 171.9
   * - Largest distance of a port register from the mean
     - SS, TT, FF
     - 21.4, 19.7, 19.0
     - 28.3 at most
   * - ``clk`` insertion delay
     - SS
     - 219.0 to 306.1
     - 219.3 to 294.2
   * - Worst hold at a port
     - FF
     - +2.1 (``scan_in[13]``)
     - +17.3 (``rf_tdata[89]``)
   * - Worst setup at an output
     - SS
     - +77.5 (``res_tdata[1]``)
     - +74.8 (``res_tdata[59]``)
   * - Largest change of any figure of the boundary table
     - SS, TT, FF
     -
     - +69.7 (``cb_*`` setup at SS, -15.7 to +54.0)

Changes in release 1.3
----------------------

Release 1.3 adds reference exclusion. It is made as an ECO on the routed layout
of release 1.2, which adds the 120 cells of a gate-level patch in the fine
selects and the decision, swaps the 83 flops that gain a load to their SLVT
flavour of the same footprint, and reroutes only the nets that the patch
touches (350 with the router's neighbours). For the chip top level:

- A penalty of 0xFFFF in the configuration beat now excludes its reference from
  the blocks that follow, where release 1.2 added it to the cost. Firmware that
  wants the largest penalty that still counts must send 0xFFFE (Colobus-ME
  interface specification, section Current-block stream).
- A block whose three references are all excluded gives a result beat with
  ``ref`` = 3, ``mv_x`` = ``mv_y`` = 0 and ``cost`` = 0xFFFFF. The mode decision
  must read it as a block with no inter prediction. No other beat has
  ``ref`` = 3.
- The requests, the ready signals and the cycle of every beat are those of
  release 1.2. An excluded reference is still refilled and searched, so the
  DMA sees the same traffic.
- The outline, the 415 pins and their order, the 18 M7 reserve bands and the
  clock tree are those of release 1.2 by construction. The ECO starts from
  release 1.2's database and keeps every cell of it in its place, and the ECO
  level's sign-off holds the ports, pins, pin order, outline, clock tree and
  placement to that start. The boundary timing arcs therefore come from the
  same port registers, clock tree and port wires.
- The ECO level's power goals allow at most 1% more than release 1.2, 112.2 mW
  on the workload at SS.
- The Liberty views, the netlist, the SPEF and the GDS are new and come from
  the ECO's layout. The LEF abstract keeps the outline and the pins, and its
  obstructions follow the rerouted wires. The manifest gives their digests.

Changes in release 1.2
----------------------

Release 1.2 recovers power and changes nothing that the chip connects to. The
block does the same as release 1.1 in every cycle: every output port of its RTL
equals that of release 1.1's in every run of the testbench. For the chip top
level:

- The LEF abstract keeps the outline, the 415 pins and the 18 M7 reserve bands
  of release 1.0 (``make check-abstract``). The obstructions inside follow the
  new routing.
- The Liberty views carry new timing. The clock insertion delay is longer at
  its slow end (up to 306.1 ps at SS against 288.1) and the boundary figures
  below moved by up to 54 ps, but every mean arrival at the port registers
  still lies inside each partner clock window of its corner.
- The block draws 111.1 mW on the workload at SS instead of 171.2 mW, about
  176 mA on each rail at 0.63 V instead of 272 mA. Most of the saving is the
  SRAM models' clock-pin energy (see Estimates).
- Each SRAM is clocked through a gate of its own inside the block. Nothing of
  this reaches a port, and the chip needs no new constraint.
- The netlist, SPEF and GDS are new, and the manifest gives their digests.

Views
-----

``make handoff`` writes the views of the delivered layout into
``build/handoff``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Content
   * - GDS
     - ``colobus_me.gds``
     - The full layout. The SRAM macros carry only their LEF geometry.
   * - LEF abstract
     - ``colobus_me.lef``
     - Outline, signal pins on M4 and M5, supply pins on M7, and the drawn
       shapes of M1 to M7 as obstructions
   * - Liberty
     - ``colobus_me_SS.lib``, ``colobus_me_TT.lib``, ``colobus_me_FF.lib``
     - One timing model a corner: SS (0.63 V, 100 C), TT (0.70 V, 25 C) and
       FF (0.77 V, 0 C)
   * - Liberty in mode shift
     - ``colobus_me_shift_SS.lib``, ``colobus_me_shift_TT.lib``,
       ``colobus_me_shift_FF.lib``
     - The same corners timed with the shift constraints. Only these views
       carry arcs of ``scan_en``
   * - Netlist
     - ``colobus_me.v``
     - The signed-off netlist, with the scan chains stitched
   * - SPEF
     - ``colobus_me.spef``
     - Extracted parasitics, for flat timing of the chip
   * - SDC
     - ``colobus_me_func.sdc``, ``colobus_me_shift.sdc``
     - One file a mode, with the port budgets below, readable by a plain
       static timing session
   * - Spare list
     - ``colobus_me_spares.txt``
     - Every spare cell with its cell, place and cluster (section Changes in
       release 2.0)

Each target reads each view back as the chip would read it: the LEF in
OpenROAD with the kit's technology and cell LEFs, the Liberty, netlist, SPEF
and SDC in OpenSTA, and the GDS in KLayout, whose top cell, outline and pin
labels are held to the LEF. The target fails on a read error, and only then
writes ``MANIFEST.txt`` beside the views with the size and SHA-256 digest of each
view. Every view carries no date or host of its build, and the library and
structure headers of the GDS carry zero dates, so two builds of one commit give
the same bytes and the digests identify the views.

Outline
-------

The macro is 267.084 x 223.290 um (59,637.2 um2). Its origin is the south-west
corner, and every coordinate in these notes counts from it. The core lies
2.16 um inside each edge, from (2.160, 2.160) to (264.924, 221.130) um, and is
1.2 times as wide as it is tall. The outline was derived for release 1.0 from
the synthesized area at 62% starting utilization (Colobus-ME specification,
section Floorplan) and meets the specification's goal of at most 59,700 um2.
From release 1.1 on it is held. The flow reads the outline, every signal pin
and the M7 reserve bands from the released figures of release 1.0, and a change
of the netlist no longer moves them. A netlist that outgrows the outline, or a
new port, stops the floorplan and needs a new release of the abstract.

The macro must be placed unrotated, because each interface sits on the edge
that faces its partner: the pre-processor to the west, the frame-store DMA to
the north and the mode decision to the east. The signal pins lie on the
platform's M4 and M5 tracks (0.048 um pitch, 0.012 um offset) and the band
edges of the M7 reserve on multiples of its M7 pitch (0.064 um). With the chip's
tracks where the platform puts them, an origin at a multiple of 0.192 um in x
and 0.048 um in y keeps both on the chip's tracks.

Pins
----

Each signal pin is a rectangle at the die edge, 0.084 x 0.024 um on M4 (west
and east) or 0.024 x 0.084 um on M5 (north and south). The LEF abstract gives
every pin's position, which is that of release 1.0. The project's own checks
fail when a pin of the abstract or of the layout differs from it by a database
unit in layer or rectangle. The spans are these:

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Pins
     - Placed at (um)
   * - North
     - M5
     - ``rq_valid``, ``rq_ready``, ``rq_data``
     - 50
     - x 46.0 to 50.7
   * - North
     - M5
     - ``rf_tvalid``, ``rf_tready``, ``rf_tdata``, ``rf_tlast``
     - 131
     - x 87.7 to 221.0, none from 124.3 to 197.1
   * - West
     - M4
     - ``cb_tvalid``, ``cb_tready``, ``cb_tdata``, ``cb_tuser``, ``cb_tlast``
     - 133
     - y 4.3 to 106.9, none from 45.4 to 93.9
   * - West
     - M4
     - ``clk``
     - 1
     - y 106.0
   * - West
     - M4
     - ``rst_n``
     - 1
     - y 108.7
   * - East
     - M4
     - ``res_tvalid``, ``res_tready``, ``res_tdata``
     - 66
     - y 67.7 to 83.6
   * - South
     - M5
     - ``scan_in[i]``, ``scan_out[i]``
     - 32
     - ``scan_in[i]`` at x 9.9 + 16.42 i (to the nearest track),
       ``scan_out[i]`` 0.96 um east of it
   * - South
     - M5
     - ``scan_en``
     - 1
     - x 137.6

No west pin stands in front of the current-block SRAMs (y 45.4 to 93.9) or the
window SRAMs, which fill the north band from y 137.1 up.

M7 reserve
----------

One third of the M7 tracks over the macro is reserved for the chip's display
and frame-store buses. The block has no M7 shape in 18 vertical bands that run
over the full height of the die. The bands are those of release 1.0 and are
held with the outline.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Bands
     - 18, from y 0 to 223.290 um
   * - Pitch
     - 14.838 um, the die width over 18
   * - Band k, for k = 0 to 17
     - x from (k + 1/3) x 14.838 to (k + 2/3) x 14.838 um, each edge rounded
       to a multiple of 0.064 um
   * - Width
     - 4.928 or 4.992 um (77 or 78 M7 tracks)
   * - First and last band
     - x 4.928 to 9.920 um, x 257.216 to 262.144 um
   * - Reserved in all
     - 88.96 um, 1,390 of the 4,173 M7 tracks (33.3%)

The abstract has no shape in the bands, and the chip's router sees every M7
track in them free over the full height. M8 and up are free over the whole
macro, because the block uses no layer above M7. The abstract's obstructions
are the block's own drawn shapes and not a cover of each layer, which leaves
free room between them on M1 to M7 as well. The chip must keep its wires out of
the macro on M1 to M6, and on M7 outside the bands, with routing blockages of
its own. The block was extracted with the bands and M8 empty, and the coupling
between the chip's buses and the block's wires is in neither the SPEF nor the
Liberty views.

Supply
------

``VDD`` and ``VSS`` are 18 vertical M7 straps each, 0.544 um wide, from y 2.151
to 221.139 um, all outside the reserved bands. They are the block's supply pins.

.. list-table::
   :header-rows: 1

   * - Rail
     - Left edges of the straps (um)
   * - ``VDD``
     - x 11.804 + 14.84 k for k = 0 to 17 (the last at 264.084)
   * - ``VSS``
     - x 3.000, and 16.751 + 14.84 k for k = 0 to 16 (the last at 254.191)

The chip's grid connects to them from M8, with straps across the macro and vias
at each crossing. Every strap of a rail must be connected, because the block's
analysis held each one at the supply over its whole length.

The specification's limit is a static drop of 2.5% of the supply on each rail
(15.75 mV at 0.63 V), and the block's drop is measured from its M7 straps. If
the 2.5% stands for the whole path from the chip's supply to the cells, the
chip's grid may add the rest up to the straps, at the worst point of any strap:

.. list-table::
   :header-rows: 1

   * - Rail
     - Block, from its M7 straps
     - Left for the chip's grid up to the straps
   * - ``VDD``
     - 1.00% (6.3 mV)
     - 1.50% (9.5 mV)
   * - ``VSS``
     - 1.00% (6.3 mV)
     - 1.50% (9.5 mV)

Both block figures are worst at a clock buffer of the tree's third level
(x 75.4, y 174.2 um). The block draws 111.1 mW on the workload at the slow
corner, about 176 mA on each rail at 0.63 V, and 70.3 mW of it in the SRAMs.
These figures come from the release run of release 1.3 and equal release 1.2's
to 0.05 mW, and they are estimates because the SRAM power is (see Estimates).
On the layout of release 3.0, sign-off's static drop from the same straps is
1.17% on ``VDD`` (7.4 mV, at a clock buffer at x 109.0, y 139.6 um) and 1.14%
on ``VSS`` (7.2 mV), with the block at 111.69 mW (release run of release 3.0).
Held to that, the chip's grid may add up to 1.33% on ``VDD`` and 1.36% on
``VSS``.

Clock and timing
----------------

``clk`` enters on M4 at the west edge. It runs at 1.485 GHz (673 ps) in
functional mode in the base speed grade, at 1.6 GHz (625 ps) in the faster
grade, and at up to 200 MHz (5 ns) in scan shift. The block's
constraints take 20 ps of setup and 8 ps of hold uncertainty and 5% on-chip
variation, with 10% on the SRAM macros. Each input is driven by a
``BUFx4_ASAP7_75t_R``, and each output carries a load of 5 fF.

Every port but ``scan_en`` is registered inside the block. A budget is the
largest delay outside the block and binds in both directions, the ready
signals too. It counts from the mean clock arrival at the block's port
registers. The smallest delay outside is taken as 0 ps.

.. list-table::
   :header-rows: 1

   * - Ports
     - Partner
     - func (ps)
     - shift (ps)
   * - ``cb_*``
     - Pre-processor
     - 270
     - 1,000
   * - ``rf_*``, ``rq_*``
     - Frame-store DMA
     - 300
     - 1,000
   * - ``res_*``
     - Mode decision
     - 335
     - 1,000
   * - ``rst_n``
     - Reset source
     - 300
     - 1,000
   * - ``scan_en``
     - Tester
     - Held at 0
     - 1,000
   * - ``scan_in``, ``scan_out``
     - Tester
     - 300
     - 1,000

Mode func holds ``scan_en`` at 0 by case analysis, so the 300 ps that the
functional constraints give it beside the other scan ports binds no path, and
the chip must keep it low in functional operation. Mode shift leaves it free
and times it like every other port (see Scan).

The chip's clock tree must therefore clock each partner register at the same
time as the block's port registers, that is, later than the ``clk`` pin by the
block's insertion delay:

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean arrival at the port registers (ps)
   * - SS
     - 274.2
   * - TT
     - 212.0
   * - FF
     - 178.8

Both modes and both grades have the same figures, which come from the release
run of release 4.1 (release 4.0: 273.0, 212.4 and 179.6 ps). No port register
is more than 15.9 ps from the mean at any corner in either mode (release 4.0:
25.5 ps in func), against a limit of 33.65 ps in functional mode at 673 ps and
31.25 ps at 625 ps, 5% of the period, and 250 ps in mode shift, in which every
scan flop is a port register of ``scan_en``. In that run every port met its
budget in both modes at both grades. The block's worst setup path at 625 ps,
+11.9 ps at the slow corner, ends at ``u_search.group[1].u_group.u_select.cost5[15]``;
at 673 ps the worst setup is +59.9 ps. The worst hold at a port is +13.5 ps at
the fast corner, at ``scan_in[2]``, and the worst hold inside +10.2 ps, on a
data input of the window SRAM ``u_refill.u_window_ref1_bank2``.

Boundary timing of the views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table below gives the port figures of the three functional Liberty views
that ``make handoff`` writes from the layout of release 4.1, and at its foot the
rows of ``scan_en`` from the three shift views. Every view is new (section
Changes in release 4.1), so every view must be read again. Each figure is the
worst of its port group at 20 ps of transition on ``clk`` and on the inputs and
5 fF of load on the outputs. It counts from the clock edge at the ``clk`` pin,
so it includes the clock insertion delay of the block, which the ``clk`` row
gives over all its registers. The partner clock window is the span after that
edge in which the registers of the partner must be clocked for every port of
the group to meet its budget, with 20 ps of setup and 8 ps of hold uncertainty.
The ``scan_en`` rows are timed with the 5,000 ps shift period and the 1,000 ps
budget of that mode. The budgets assume that these registers are clocked
together with the port registers of the block, and the mean arrivals at the
port registers in the table above (274.2, 212.0 and 178.8 ps) lie inside every window of their
corner.

.. The table is printed by scripts/boundary_table.py from the Liberty views,
   and make handoff writes it to build/handoff/logs/boundary.rst.

.. list-table::
   :header-rows: 1

   * - Ports
     - Figure
     - Budget (ps)
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk``
     - insertion delay
     -
     - 244.2 to 304.6
     - 190.5 to 233.0
     - 158.0 to 198.9
   * - ``cb_*``
     - setup
     - 270
     - -13.7
     - -36.9
     - -47.8
   * - ``cb_*``
     - hold
     - 0
     - 198.0
     - 160.3
     - 139.8
   * - ``cb_*``
     - clock to output
     - 270
     - 436.7 to 459.6
     - 318.0 to 332.6
     - 251.7 to 261.8
   * - ``cb_*``
     - partner clock window
     -
     - 206.0 to 396.7
     - 168.3 to 310.0
     - 147.8 to 243.7
   * - ``rf_*``
     - setup
     - 300
     - -12.0
     - -23.7
     - -30.4
   * - ``rf_*``
     - hold
     - 0
     - 187.9
     - 157.0
     - 139.1
   * - ``rf_*``
     - clock to output
     - 300
     - 451.1 to 489.3
     - 332.3 to 352.5
     - 265.2 to 276.8
   * - ``rf_*``
     - partner clock window
     -
     - 195.9 to 365.0
     - 165.0 to 324.3
     - 147.1 to 257.2
   * - ``rq_*``
     - setup
     - 300
     - -11.5
     - -26.5
     - -33.3
   * - ``rq_*``
     - hold
     - 0
     - 178.5
     - 143.3
     - 127.4
   * - ``rq_*``
     - clock to output
     - 300
     - 388.8 to 500.3
     - 290.2 to 362.2
     - 233.7 to 284.9
   * - ``rq_*``
     - partner clock window
     -
     - 186.5 to 364.5
     - 151.3 to 282.2
     - 135.4 to 225.7
   * - ``res_*``
     - setup
     - 335
     - -43.2
     - -42.8
     - -43.5
   * - ``res_*``
     - hold
     - 0
     - 179.3
     - 141.4
     - 121.1
   * - ``res_*``
     - clock to output
     - 335
     - 415.7 to 479.3
     - 314.3 to 354.8
     - 255.1 to 283.6
   * - ``res_*``
     - partner clock window
     -
     - 187.3 to 361.2
     - 149.4 to 306.3
     - 129.1 to 247.1
   * - ``rst_n``, ``scan_in``, ``scan_out``
     - setup
     - 300
     - -42.9
     - -62.0
     - -72.7
   * - ``rst_n``, ``scan_in``, ``scan_out``
     - hold
     - 0
     - 194.3
     - 156.8
     - 140.0
   * - ``rst_n``, ``scan_in``, ``scan_out``
     - clock to output
     - 300
     - 356.4 to 465.7
     - 268.2 to 337.6
     - 219.8 to 269.4
   * - ``rst_n``, ``scan_in``, ``scan_out``
     - partner clock window
     -
     - 202.3 to 348.4
     - 164.8 to 260.2
     - 148.0 to 211.8
   * - ``scan_en`` in shift
     - setup
     - 1000
     - 1905.5
     - 1249.4
     - 877.3
   * - ``scan_en`` in shift
     - hold
     - 0
     - 138.8
     - 118.2
     - 112.6
   * - ``scan_en`` in shift
     - partner clock window
     -
     - 146.8 to 2074.4
     - 126.2 to 2730.6
     - 120.6 to 3102.7

In a run with an ideal clock, OpenSTA takes the insertion delay of the ``clk``
row out of these figures, as if the registers of the block were clocked at the
edge itself.

The functional views hold ``scan_en`` at 0 and carry no arc of it. The shift
views carry its setup and hold, whose rows close the table above.

OpenSTA passes no clock through a clock gate whose enable is held high. The
68 spare gates have their enables tied high, so a plain timing session of
``colobus_me_func.sdc`` or ``colobus_me_shift.sdc`` leaves the 136 spare
flops behind them untimed, which sign-off times. The shift constraints leave
``scan_en`` free, so every other gate passes the clock in that mode.

Reset
-----

``rst_n`` must be held low for at least 4 consecutive cycles with ``clk``
running. The engine enters reset two edges after ``rst_n`` is first sampled low
and leaves it two edges after it is first sampled high. In between,
``cb_tready``, ``rf_tready``, ``rq_valid`` and ``res_tvalid`` are low, and no
port accepts a transfer (Colobus-ME interface specification, section Reset).

The DMA channel that serves ``rq_*`` and ``rf_*`` must be reset in the same
cycles, and must cancel every request accepted before the reset with the beats
it has not yet sent. The engine cannot tell a late beat from a new one, and a
beat of an earlier request would corrupt every later window.

The pre-processor and the mode decision need not be reset with the engine. A
reset loses the following:

- a beat accepted in the two cycles before the engine enters reset,
- every block in flight, whose result is never sent,
- row beats that arrive after the reset until the next header or configuration
  beat,
- the configuration, which returns to its reset values (lambda 16, penalties
  0, the full ranges), so firmware must send a configuration packet after every
  reset and before the first header,
- the three reference windows, which the first block after the reset reloads
  in full (3 x 720 beats).

The flops have no asynchronous reset, and their state after power-up or scan
shift is arbitrary. Functional operation therefore always starts with a reset.

Scan
----

Full scan uses 16 chains of mux-scan flops, from ``scan_in[i]`` to
``scan_out[i]``, shifted with ``scan_en`` high and ``clk`` at up to 200 MHz.
``scan_en`` also opens every clock gate of the block, and it must be held low in
functional mode. The scan flop has an inverting output only, and each flop
passes on the complement of what it holds. The chains were stitched by location,
chain i taking the i-th column of flops from the west.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops each
     - At ``scan_out``
   * - 0
     - 1,786
     - The data as shifted in
   * - 1 to 15
     - 1,787
     - The complement of the data

The chains hold 28,591 flops in all, the 136 spare flops among them, and a
pattern is shifted in 1,787 cycles, 8.9 us at 200 MHz. These are the chains of
the release run of release 4.1 (``make scan-shift``).

``scan_en`` reaches the ``SE`` pin of every scan flop and the test enable of
every clock gate, the 14 memory gates among them, through a tree of 1,747
buffers and inverters (810 of them inverters) in 2 to 24 levels, which the
layout's repair builds. It is not registered. Mode shift times it at 5 ns with
a budget of 0 to 1,000 ps after the mean clock arrival at the port registers,
so it must change only at the shift clock. The arrivals below count from the
edge at the ``scan_en`` pin, driven by a ``BUFx4_ASAP7_75t_R``:

.. list-table::
   :header-rows: 1

   * - Pins
     - Count
     - Arrival at SS (ps)
     - Arrival at FF (ps)
   * - Scan flop ``SE``
     - 28,591
     - 166.8 to 2,074.5
     - 79.7 to 977.8
   * - Register clock gate ``SE``
     - 157
     - 167.3 to 1,748.8
     - 81.4 to 809.2
   * - Memory clock gate ``SE``
     - 14
     - 546.1 to 2,014.6
     - 267.7 to 963.2

The worst slew on the tree is 195.2 ps at SS and 123.5 ps at FF, under the
cells' limit of 320 ps. Setup on these paths is at least +1,768.1 ps at SS, at
a memory gate, and hold at least +44.8 ps at FF, at a scan flop, against goals
of 30 ps and 6 ps. Mode shift as a whole holds +1,796.8 ps of setup at SS and
+10.2 ps of hold at FF in sign-off.

A change of ``scan_en`` therefore takes effect at the first rising edge of
``clk`` after the edge that launches it, at every pin. Launched at the end of
its budget, it reaches the last pin 1,000 + 2,074.5 ps after the mean clock
arrival at SS, 1,768.1 ps or more before that next edge needs it, and the
launching edge itself still takes the old value everywhere, with at least
44.8 ps to spare at FF. The chip need leave no idle shift cycle around either
edge of ``scan_en``: the edge after the last shift edge may capture, and the
edge after the capture edge may shift again. Capture at the functional clock is
not a timed mode. A capture edge at 673 ps or 625 ps would have to follow the
edge that lowers ``scan_en`` by at least 3,232 ps, the shift period less the
setup slack.

These figures come from ``make scan-enable`` in the release run of release 4.1
and from its sign-off.

Refill DMA
----------

The DMA channel that serves ``rq_*`` and ``rf_*`` must keep these rules
(Colobus-ME interface specification, section Refill request):

- It answers requests in the order in which it accepted them, and never
  interleaves the beats of two requests. A request returns its rectangle row by
  row from the top, left to right, with ``rf_tlast`` on the last beat.
- It takes ``x`` and ``y`` as signed picture coordinates and returns the nearest
  pel inside the picture for every pel outside it. Blocks near every edge ask
  for such pels, and the engine does not know the picture size.
- It does not time out while ``rf_tready`` is low. The engine holds a beat until
  no search needs the word that the beat replaces. That takes up to the rest of
  the fine pass in progress and the whole next one, and longer while the search
  stalls or the result stream is held. The longest wait is a reload's. A reload
  is requested when the coarse search of the block before ends, about 790
  cycles into a fine pass of 1,157 (Colobus-ME specification, section
  Throughput, the chain at L = 4 without its request and first beat), and its
  words are written after the next pass ends. A first beat returned at once
  therefore waits about 2 x 1,157 - 790 = 1,524 cycles, and one returned 50
  cycles after the request about 1,470.
- It is reset with the engine (see Reset).

The throughput figures of the specification assume the first beat 50 cycles
after a request is accepted and one beat a cycle after that, or 16 bytes a cycle
(23.8 GB/s at 1.485 GHz). In ``test=workload`` of the function checks on
commit 9136e49 (60 blocks, jumps on two references every tenth block
and four block-row changes) the DMA model returned 31,360 beats for 960 requests
in 90,660 cycles. That is a third of a beat a cycle on average (8.2 GB/s), but
the beats come in bursts. A block-row change asks for three window reloads,
2,160 beats, which the engine takes one a cycle. The workload averages 1,511
cycles a block against the required 1,528. A DMA that answers later or sends
more slowly than assumed can therefore cost the engine its throughput.

Estimates
---------

These parts of the views and figures rest on estimates:

- The 14 SRAMs are the platform's fakeram macros, whose timing views are typical
  only. The block's constraints derate them by 10% at every corner, and the
  paths to and from them inside the block remain estimates. No port path
  reaches an SRAM, because every port is registered.
- The SRAM power is a fixed figure a macro (5, 3 and 2 mW), added to what their
  Liberty views give for the workload. Those views charge 1.345 pJ on every
  clock edge whatever ``ce_in`` says, so most of the saving of release 1.2 is
  that energy, spared by clocking each macro only for an access. A compiled
  SRAM that gates its own clock when ``ce_in`` is low would show less of it. The block's power and static drop, and
  so the share of the drop left to the chip, are estimates. The activity comes
  from a simulation without cell delays, and glitch power is left out.
- The SRAMs have no layout of their own. The GDS carries their LEF geometry,
  and the sign-off DRC and LVS took them as black boxes.
