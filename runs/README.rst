Runs
====

One row for each run of the flow that decided something. Slack is at the slow
corner (setup) and the fast corner (hold), in ps, from the flow's own timing
unless the stage says sign-off. Overflow counts global-route edges over the
derated capacity. Area is the standard-cell area in um2. The commit is the one
whose files the run used.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - sizing (L = 8, 6, 4)
     - 15f1ca8
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 35,636 / 34,099 / 32,446 (with macros' wrappers)
   * - first route, L = 8
     - 15f1ca8
     - finish
     - +10.6
     - 0
     - +3.3
     - 
     - 1
     - 
   * - first route, L = 4, placement
     - c401594
     - place
     - -69.2
     - -849.5
     - 
     - 
     - 
     - 35,733
   * - first route, L = 4, clock tree
     - c401594
     - cts
     - +13.1
     - 0
     - +4.5
     - 
     - 
     - 
   * - first route, L = 4, finish
     - c401594
     - finish
     - +3.0
     - 0
     - +6.5
     - 599
     - 0
     - 36,547
   * - first route, L = 4, sign-off timing
     - c401594
     - sign-off (slack, clocks, electrical)
     - +10.1
     - 0
     - +6.2
     - 
     - 0
     - 36,547
   * - placed timing, RTL fixes, seed 7
     - 5b65f35
     - place
     - -27.6
     - -138.3
     - 
     - 
     - 
     - 
   * - first sign-off (ir and record fail)
     - c401594
     - sign-off (all checks)
     - +10.1
     - 0
     - +6.2
     - 
     - 0
     - 18,291 (36,322 with macros)
   * - final sign-off, derating 0.25 (SIGNOFF PASS)
     - b94b83f (layout of 926389f)
     - sign-off (all checks)
     - +8.7
     - 0
     - +4.5
     - 316
     - 0
     - 18,624 (36,655 with macros)
   * - final sign-off, derating by layer (SIGNOFF PASS)
     - 053c35b
     - sign-off (all checks)
     - +2.8
     - 0
     - +6.6
     - 1
     - 0
     - 18,624 (36,655 with macros)
   * - trial: scan pins out of the quarters' fronts (not kept)
     - b6cf078 and the change
     - global route of the route stage
     - 
     - 
     - 
     - 10
     - 
     - 
   * - trial: quarters lifted by 7 rows (not kept)
     - b6cf078 and the change
     - global route of the route stage
     - 
     - 
     - 
     - 15
     - 
     - 
   * - clean rebuild and sign-off, ``make signoff`` (SIGNOFF PASS)
     - b6cf078 (layout files of 053c35b)
     - sign-off (all checks)
     - +2.8
     - 0
     - +6.6
     - 1
     - 0
     - 18,624 (36,655 with macros)
   * - placed spread before, seed 19
     - ced7e5b
     - eco
     - +9.0
     - 0
     - +5.5
     - 2
     - 0
     - 
   * - placed spread before, seed 23
     - ced7e5b
     - eco
     - +4.1
     - 0
     - +7.2
     - 11
     - 0
     - 
   * - setup repair at placement, seed 7
     - 5ae72dc
     - eco (placed WNS +8.2)
     - +14.3
     - 0
     - +6.0
     - 12
     - 0
     - 
   * - setup repair at placement, seed 7, sign-off timing
     - 5ae72dc
     - sign-off (slack, clocks, electrical)
     - +25.9
     - 0
     - +6.0
     - 
     - 
     - 
   * - setup repair at placement, seed 19
     - 5ae72dc
     - eco (placed WNS +8.4)
     - +10.1
     - 0
     - +5.9
     - 3
     - 0
     - 
   * - setup repair at placement, seed 23
     - 5ae72dc
     - eco (placed WNS +9.0)
     - +16.0
     - 0
     - +8.5
     - 15
     - 0
     - 

   * - function checks, one control mutant survives
     - 9f4d6b7
     - sign-off (design, bench, coverage, mutants), 30 of 30 and 19 of 20
       mutants
     - 
     - 
     - 
     - 
     - 
     - 
   * - function checks with the reset tests and the gating bench
     - 0ff280f
     - sign-off (design, bench, coverage, mutants), 30 of 30 and 20 of 20
       mutants
     - 
     - 
     - 
     - 
     - 
     - 
   * - function checks with dense stall runs, gating bench not built for
       mutants
     - c80fcc5
     - sign-off (design, bench, coverage), mutants stopped by an error
     - 
     - 
     - 
     - 
     - 
     - 
   * - function checks with dense stall runs and the stall monitor
     - 97a7297
     - sign-off (design, bench, coverage, mutants), 30 of 30 and 20 of 20
       mutants
     - 
     - 
     - 
     - 
     - 
     - 
   * - release 1.0, ``make signoff`` in a fresh clone (SIGNOFF PASS)
     - d99b2ec
     - sign-off (all checks)
     - +25.9
     - 0
     - +6.0
     - 12
     - 0
     - 18,696 (36,727 with macros)
   * - function checks with a full-queue stall on the broadcast stages and
       the gate stall check
     - 7a3382e
     - sign-off (design, bench, coverage, mutants), 30 of 30 and 20 of 20
       mutants
     - 
     - 
     - 
     - 
     - 
     - 
   * - power by unit on the workload, layout of release 1.0
     - 59d156f
     - sign-off power report read back (``make power-units``), groups equal
       to sign-off
     - 
     - 
     - 
     - 
     - 
     - 
   * - released outline, rebuild with no earlier results at 4 threads
     - 280e56b
     - hand-off views and own checks, layout as in release 1.0
     - +25.9
     - 0
     - +6.0
     - 12
     - 0
     - 18,696 (36,727 with macros)
   * - release 1.1, ``make signoff`` in a fresh clone (SIGNOFF PASS), then
       ``--release``
     - eff670e
     - sign-off (all checks and the release bars)
     - +25.9
     - 0
     - +6.0
     - 12
     - 0
     - 18,696 (36,727 with macros)
   * - second build of release 1.1, ``make gds handoff`` at 4 threads
     - eff670e
     - hand-off views, manifest equal to the release run's
     - 
     - 
     - 
     - 
     - 
     - 
   * - load rates of release 1.1 and revision 1.2 on the workload, and the
       savings of the planned gates on the release 1.1 layout
     - dd22900
     - RTL simulation (``make load-rates``) and per-instance power read back
       (``make power-plan``)
     - 
     - 
     - 
     - 
     - 
     - 
   * - power of the synthesized netlist on the workload, RTL of release 1.1
       (``make power-synth POWER_SYNTH_COMMIT=eff670e``)
     - ac5d53f
     - synthesis, netlist simulation and the timer's power, groups equal to
       the timer's
     - 
     - 
     - 
     - 
     - 
     - 15,316
   * - power of the synthesized netlist on the workload, RTL of commit 9a9178a
       (``make power-synth``)
     - ac5d53f
     - synthesis, netlist simulation and the timer's power, groups equal to
       the timer's
     - 
     - 
     - 
     - 
     - 
     - 15,322
   * - memory clocks behind their gates, RTL of revision 1.2 with 103 gates,
       ``make gds`` at 4 threads, then the sign-off command's timing and power
     - 881dfdc
     - sign-off (timing, power)
     - +38.6
     - 0
     - +2.1
     - 4
     - 0
     - 37,028 with macros (last stage's report; release 1.1 36,953)
   * - release 1.2, ``make signoff`` in a fresh clone (SIGNOFF PASS), then
       ``--release``
     - 3a4dd08
     - sign-off (all checks and the release bars), 111.1 mW, 40.78 mW of
       standard cells
     - +38.6
     - 0
     - +2.1
     - 4
     - 0
     - 18,771 (37,028 with macros)
   * - SRAM clocks, captures and read skids gated (82 gates), ``make gds`` at
       4 threads, then the sign-off command's timing and power
     - RTL of afadd01, clock-tree stage of c17b0b8
     - sign-off (timing, power), 116.8 mW, 46.55 mW of standard cells
     - +20.5
     - 0
     - +6.8
     - 
     - 0
     - 
   * - reference exclusion of revision 1.3 on the patched copy: bench with the
       exclusion cases, lockstep with release 1.2 and their negative cases
     - 6e046a1
     - sign-off (lock not applicable, design, bench, mutants), 12 of 12 runs,
       mutants 28 of 30 and 20 of 20 (19 of 20 by the bench alone)
     - 
     - 
     - 
     - 
     - 
     - 
   * - reference exclusion ECO, first layout: patch cells at the mean of
       their pins, ``make eco-layout`` at 8 threads
     - 9f35c38 (RTL patch), first version of ``flow/exclusion.tcl``
     - ECO on release 1.2's final layout, 120 cells added
     - -22.4
     - -56.4
     - +6.2
     - 
     - 0
     - 
   * - reference exclusion ECO, second layout: OR2 and AND2 beside their
       registers, ahead of a hold buffer at D, 83 loaded flops swapped to SLVT
     - 64c1bd3
     - ECO, 120 cells added, 0 moved, 307 nets touched
     - +26.5
     - 0
     - +4.3
     - 
     - 0
     - 
   * - the second layout with new nets named apart from cells, the sign-off
       command on all but the function checks
     - f89e323
     - sign-off (equiv, rtl, layout, timing, power, decks pass; frozen fails
       on a fill exception that matches no change), 111.11 mW, 40.83 mW of
       standard cells, 350 nets rerouted
     - +30.0
     - 0
     - +2.1
     - 
     - 0
     - 18,785
   * - release 1.3, ``make signoff`` in a fresh clone (SIGNOFF PASS at both
       levels), then ``--release`` on the ECO level
     - 71b4cf7
     - sign-off of release 1.2's layout and of the ECO's, 111.11 mW, 40.83 mW
       of standard cells, 120 cells added, 0 moved, 350 nets rerouted
     - +30.0
     - 0
     - +2.1
     - 
     - 0
     - 18,785
   * - function checks with the skid mutant's backpressure case
     - 7daf50b
     - sign-off (design, bench, coverage, mutants), 29 of 30 and 20 of 20
       mutants, the survivor proved to change no output by the project's own
       proof
     - 
     - 
     - 
     - 
     - 
     - 
   * - revision 2.0, layout 1: spares and hold margins 6 ps higher, each corner
       reading its own parasitics, sign-off slack and power only
     - working tree ahead of c421068
     - sign-off (slack and power, 66 clusters), 111.88 mW, 41.6 mW of
       standard cells
     - +6.7
     -
     - +10.7
     -
     - 0
     -
   * - layout 2: hold repair keeps 20 ps of setup, the plan's cluster rules, the
       whole sign-off
     - c086088
     - sign-off (grid, equiv, constrained and ir fail on the spares),
       41.58 mW of standard cells
     - +17.3
     -
     - +10.9
     -
     - 0
     -
   * - layout 4: spare gates' enables tied high, figure checks only
     - 88fc9ce
     - sign-off (equiv and constrained pass, goal of 42.05 mW missed at
       43.10 mW, 2,242 clock buffers)
     - +2.0
     -
     - +11.1
     -
     - 0
     - 19,445
   * - release 2.0, ``make signoff`` with ``SIGNOFF_FLAGS=--release`` in a
       fresh clone (SIGNOFF PASS, release true), tree leaves of 40 sinks
     - 36f9246 (record of 7c55df1)
     - sign-off, 111.95 mW, 41.70 mW of standard cells, 68 clusters, 1,574
       clock buffers, 14 gcell edges one track over
     - +19.0
     - 0
     - +10.3
     - 14
     - 0
     - 19,287
   * - metal-only trial on a copy of revision 2.0's final layout, an inverter
       pair of ``spare_2_4`` spliced into one net, ``make metal-trial``
     - fcd0f1a
     - frozen check only (pass), 0 cells added, moved or resized, 4 nets
       rerouted
     - +27.5
     - 
     - 
     - 
     - 0
     - 
   * - metal-only trial on the release layout of 2.0, ``spare_8_12``'s
       inverter pair, ``make metal-trial`` and ``make metal-trial-negative``
     - db74e60 (flow of 36f9246)
     - frozen check only (pass, and fail with one fill cell moved), 0 cells
       added, moved or resized, 4 nets rerouted
     - +14.7
     -
     -
     -
     - 0
     -
   * - base of revision 2.1, release 2.0's layout rebuilt from the copy of
       ``rtl/`` with the change taken back, ``make base check-base``
     - 300238e
     - finish (DEF, SPEF and GDS digests of release 2.0)
     - +14.7
     - 0
     - +10.6
     - 14
     - 0
     - 19,287
   * - metal stage of revision 2.1, ``spare_2_1_inv0`` and ``nand20``,
       five nets on M2 to M4, ``make metal``
     - 300238e
     - metal stage, router check 0 violations, 0 opens
     - +14.7
     - 0
     - +10.6
     -
     - 0
     - 19,287
   * - sign-off of revision 2.1's layout with ``--record``
     - 300238e
     - sign-off (every check, SIGNOFF PASS), frozen 13 of 13, 5 nets
       rerouted
     - +19.0
     - 0
     - +10.3
     -
     - 0
     - 19,287
   * - release 2.1, ``make signoff SIGNOFF_FLAGS=--release`` in a fresh
       clone
     - 02772a6
     - sign-off with the release bars (SIGNOFF PASS, release true), frozen
       13 of 13, 5 nets rerouted
     - +19.0
     - 0
     - +10.3
     -
     - 0
     - 19,287
   * - revision 3.0 layout A, hold repaired once at 8 ps, setup aimed at 0
     - 66585d7
     - sign-off slack
     - +25.1
     - 0
     - +5.7
     -
     - 0
     - 19,132
   * - layout B, setup aimed at 40 ps
     - 66585d7, setup 40
     - sign-off slack, clocks, power (port skew 39.5 ps fails)
     - +47.8
     - 0
     - +1.3
     -
     - 0
     - 19,087
   * - layout C, hold margin 12.6 ps
     - 66585d7, setup 40
     - finish (flow figures)
     - +42.9
     - 0
     - +12.5
     -
     - 0
     - 19,270
   * - layout D, constraints read again on extracted wires
     - 4f1131b
     - sign-off slack, clocks (port skew 39.2 ps fails)
     - +31.6
     - 0
     - +9.9
     -
     - 0
     - 19,249
   * - layout E, memory gates fed from a buffer at the tree net's driver
     - 81032ba
     - sign-off slack, clocks, power (41.70 mW goal missed at 42.77 mW)
     - +49.4
     - 0
     - +9.0
     -
     - 0
     - 19,260
   * - layout F, route stage's setup aimed at 35 ps, ECO delay cells
     - b19cc35, route 35
     - sign-off slack, power (42.58 mW)
     - +46.4
     - 0
     - +10.4
     -
     - 0
     - 19,238
   * - layout G, route stage's setup aimed at 30 ps
     - b19cc35, route 30
     - sign-off slack, power (42.51 mW)
     - +42.9
     - 0
     - +10.6
     -
     - 0
     - 19,233
   * - layout H, memories' clocks aimed 15 ps after the mean
     - 48b598e
     - sign-off slack, clocks, power, and the record's checks with ``--record`` (41.40 mW, port skew 16.6 ps)
     - +48.2
     - 0
     - +7.7
     -
     - 0
     - 18,958 (sign-off)
   * - release 3.0, ``make signoff SIGNOFF_FLAGS=--release`` in a fresh
       clone
     - 99e26f2
     - the whole sign-off with the release bars: SIGNOFF PASS (H with the
       plan's 68 spare clusters; 111.69 mW, 41.42 mW of standard cells, port
       skew 20.8 ps, 8,375 delay cells)
     - +48.6
     - 0
     - +9.7
     - 5 edges, each with free tracks
     - 0
     - 18,976 (sign-off)
   * - revision 4.0 T1, release 3.0's flow against the 625 ps constraints
     - 0a3b4dd with ``func_sdc`` of d5b50df
     - sign-off slack and clocks at both grades (+0.0 ps at 625 ps, +48.0 ps
       at 673 ps, port skew 17.4 ps)
     - +2.3 (625 ps)
     - 0
     - +12.0
     - 9 edges, each with free tracks
     - 0
     - 19,444
   * - layout A, setup guard 5 ps, aims 15 / 10 ps, the router's power
       recovery
     - d5b50df with the margins of layout A (run record Speed grade)
     - sign-off slack at 625 ps (+15.6 ps) and power at both grades (42.88
       and 46.07 mW of standard cells)
     - +14.0 (625 ps)
     - 0
     - +12.2
     - 9 edges, each with free tracks
     - 0
     - 19,591
   * - layout B, guard 6 ps, own threshold recovery to the guard
     - d5b50df with the margins of layout B (run record Speed grade)
     - sign-off slack at 625 ps (+4.9 ps)
     - +5.2 (625 ps)
     - 0
     - +12.2
     - 4 edges, each with free tracks
     - 0
     - 19,566
   * - layout C, recovery to 14 ps, hold repair keeps 10 ps, ECO to 8 ps
     - d5b50df
     - sign-off slack and power at both grades, and the record's checks with
       ``--record`` (+9.0 ps at 625 ps, 42.32 and 45.49 mW)
     - +9.4 (625 ps)
     - 0
     - +12.3
     - 4 edges, each with free tracks
     - 0
     - 19,567
   * - layout C without the power recovery (``POWER_PASSES=0``)
     - 6c4a855
     - sign-off slack at 625 ps (+8.3 ps) and power at both grades (42.91
       and 46.11 mW of standard cells)
     - +15.1 (625 ps)
     - 0
     - +12.3
     - 4 edges, each with free tracks
     - 0
     - 19,567
   * - release 4.0, ``make signoff SIGNOFF_FLAGS=--release`` in a fresh
       clone
     - 129b8e7, fast-forwarded to 7bff659 before the sign-off step
     - the whole sign-off with the release bars at both grades: SIGNOFF PASS
       at ``colobus_me`` and ``colobus_me_1600`` (layout C; 112.56 and
       121.08 mW, port skew 25.5 ps, 9,535 delay cells); the own equivalence
       check ended INCONCLUSIVE and passed in two steps at e573612
     - +9.0 (625 ps, sign-off), +57.0 (673 ps)
     - 0
     - +8.4
     - 4 edges, each with free tracks
     - 0
     - 19,468 (sign-off)
   * - second fetch, first step (RTL of f01ba5a, flow of 826a147)
     - f01ba5a
     - flow report at 625 ps
     - +11.2 (625 ps)
     - 0
     - +12.1
     -
     - 0
     -
   * - revision 4.1 before the sign-off fixes
     - 0d6c1fa
     - the whole sign-off at both grades with ``--record``: 625 ps setup
       -1.8 ps at sign-off on ``sad1[9]`` (flow +16.7 ps), 673 ps +46.2 ps
     - +12.4 (625 ps)
     - 0
     - +12.1
     -
     - 0
     - 19,236 (sign-off)
   * - revision 4.1 with the sign-off fixes (``signoff run --record`` at
       both grades)
     - 2a62aec
     - SIGNOFF PASS at both grades without the lock's bars: +59.9 and
       +11.9 ps, hold +10.2 ps, 42.29 and 45.45 mW, 8,711 delay cells
     - +12.4 (625 ps)
     - 0
     - +12.1
     -
     - 0
     - 19,236 (sign-off)
   * - release 4.1, ``make signoff SIGNOFF_FLAGS=--release`` in a fresh
       clone
     - 80d66c5
     - the whole sign-off with the release bars at both grades: SIGNOFF PASS
       at ``colobus_me`` and ``colobus_me_1600`` (112.51 and 121.03 mW, port
       skew 15.9 ps, 8,711 delay cells), every own check passed
     - +11.9 (625 ps, sign-off), +59.9 (673 ps)
     - 0
     - +10.2
     -
     - 0
     - 19,236 (sign-off)

The layouts of revision 4.0 give the flow's setup at 625 ps and their area as the
flow's design area less the SRAMs (run record Speed grade of revision 4.0).
The layouts of revision 3.0 before H give their area as the flow's design area
less the SRAMs, 226 um2 over sign-off's figure on release 2.1's layout, and
their slacks as sign-off's where it ran (run record Hold recovery of revision
3.0).
The slacks, overflow and area of the released-outline rebuild are those of
release 1.0, since its netlist and parasitics are byte-identical to that run's.

The records below give the cause and fix behind each decision.

.. toctree::

   sizing
   first_route
   placed_timing
   signoff_first
   stall_congestion
   stall_requirement
   release_1.0
   signoff_final
   reset_gating
   stall_injection
   stall_broadcast
   power_by_unit
   released_outline
   gds_reproducible
   release_1.1
   stall_reads
   load_rates
   lockstep
   power_synth
   memory_clocks
   power_recovery
   release_1.2
   eco_bench
   eco_reference_exclusion
   release_1.3
   mutant_tests
   metal_trial
   spare_cells
   spare_check
   release_2.0
   metal_checks
   lockstep_2_1
   metal_eco
   release_2.1
   hold_breakdown
   hold_recovery
   boundary_compare
   release_3.0
   speed_grade
   release_4.0
   second_fetch
   scan_enable
   release_4.1
