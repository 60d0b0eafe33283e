Load rates on the workload
==========================

Revision 1.2 gates the clocks of register groups that load on a known
condition and of the SRAM macros. The plan's savings were first estimated from
register counts and one shared rate, so the loads of every group were measured
on the workload and the savings derived again from them. The derivation is in
the specification, section Power.

Runs
----

Every figure below comes from these runs at commit dd22900:

::

    make load-rates LOAD_RATES_COMMIT=eff670e
    make load-rates
    make load-rates-negative LOAD_RATES_COMMIT=eff670e
    make load-rates-negative
    make power-plan POWER_RUN=<build folder of the release 1.1 sign-off run>
    make power-plan-negative POWER_RUN=<the same folder>

``make load-rates`` runs ``test=workload`` with the monitor
``tb/load_rates.sv`` bound into the design's modules beside the gate monitor
``tb/gate_activity.sv``, and prints one line for each register group and load
condition and one for each gate. It is a target of its own because the
design's bench may not reach inside the design. The register count of each
group is the sum of ``$bits`` of its registers in the RTL. With
``LOAD_RATES_COMMIT`` the RTL files of that commit are written from git into
the build folder, so release 1.1 (commit eff670e) is run with the testbench of
the checkout, which is the locked testbench of release 1.1. The checkout of
commit dd22900 carries the RTL of revision 1.2 with all 105 gates.

Both runs passed the workload with every result compared (60 blocks, 1,511
cycles a block, 0 mismatches) and gave the same count in all 99 lines of every
group, over 90,867 cycles. ``make power-plan`` checks this again and fails where
a count differs. The 49 gates of release 1.1 give the same edges in both runs.

Loads by group
--------------

The counts are the same for both RTLs. A group listed twice is counted at the
condition on which it must load and at the enable that it has.

===================================== ============================================= ========= ============================== ====== =======
Instance                              Group                                         Registers Condition                      Loads  Rate
===================================== ============================================= ========= ============================== ====== =======
``u_refill.u_window_ref*_bank*``      ``read_data``, each of 9                      128       ``read_pending``               16,320 17.96%
``u_refill.u_quarter_ref0``           ``read_data``                                 256       ``read_pending``               4,000  4.40%
``u_refill.u_quarter_ref1``, ``ref2`` ``read_data``, each                           256       ``read_pending``               3,920  4.31%
``u_stream.u_buffer.u_block_*``       ``read_data``, each of 2                      64        ``read_pending``               17,280 19.02%
``u_search.group[*].u_group.u_skid``  ``head``, ``tail``, each of 3                 512       a push or a pop                2      0.00%
``u_search.group[*].u_group.u_skid``  ``head``, ``tail``, each of 3                 512       ``in_valid | count != 0``      16,321 17.96%
``u_search.u_coarse.u_skid``          ``head``, ``tail``                            512       a push or a pop                0      0.00%
``u_search.u_coarse.u_skid``          ``head``, ``tail``                            512       ``in_valid | count != 0``      9,360  10.30%
``u_search.u_broadcast.u_skid``       ``head``, ``tail``                            256       a push or a pop                3      0.00%
``u_search.u_broadcast.u_skid``       ``head``, ``tail``                            256       ``in_valid | count != 0``      16,348 17.99%
``u_search``                          ``record_*``                                  294       ``block_take``                 60     0.07%
``u_search``                          ``fine_*`` of parity 0                        210       ``start_taken``, parity 0      30     0.03%
``u_search``                          ``fine_*`` of parity 1                        210       ``start_taken``, parity 1      30     0.03%
``u_search``                          ``coarse_qdx``, ``coarse_qdy``                27        ``coarse_result``              180    0.20%
``u_refill.u_quarter``                ``held_*``                                    143       ``beat_decimate``              30,400 33.46%
``u_refill.u_quarter``                ``pair_*``                                    86        ``held_decimate``              30,400 33.46%
``u_refill.u_quarter``                ``pair_*``                                    86        ``pair_valid``                 24,320 26.76%
``u_refill.u_quarter``                ``sum_*``                                     54        ``pair_valid``                 24,320 26.76%
``u_refill.u_quarter``                ``moved_*``                                   54        ``sum_valid``                  24,320 26.76%
``u_refill.u_quarter``                ``accumulator``                               408       ``moved_valid``                24,320 26.76%
``u_refill.u_quarter``                ``done_*``                                    8         ``moved_valid``                24,320 26.76%
``u_refill.u_quarter``                ``done_*``                                    8         ``row_done``                   2,880  3.17%
``u_refill.u_quarter``                ``macro_write_data``                          256       ``row_done``                   2,880  3.17%
``u_rf_buffer``                       ``spare_data``                                128       ``!spare_valid``               60,104 66.15%
``u_rf_buffer``                       ``spare_data``                                128       a taken beat, spare empty      31,360 34.51%
``u_rf_buffer``                       ``spare_data``                                128       a taken beat, output full      251    0.28%
``u_rf_buffer``                       ``out_data``                                  128       ``out_free``                   60,104 66.15%
``u_rf_buffer``                       ``out_data``                                  128       ``out_free``, a beat waiting   31,360 34.51%
``u_rq_buffer``                       ``spare_data``                                48        ``!spare_valid``               90,865 100.00%
``u_rq_buffer``                       ``spare_data``                                48        a taken beat, spare empty      960    1.06%
``u_rq_buffer``                       ``out_data``                                  48        ``out_free``, a beat waiting   960    1.06%
``u_res_buffer``                      ``spare_data``, ``out_data``, each            64        a taken beat                   60     0.07%
``u_cb_buffer``                       ``spare_data``, ``out_data``, each            130       ``!spare_valid``, ``out_free`` 10,483 11.54%
``u_cb_buffer``                       ``spare_data``, ``out_data``, each            130       a taken beat                   1,021  1.12%
``u_search.group[*].u_group.u_array`` ``window_a``, ``window_b``, each of 3         512       ``window_advance``             16,380 18.03%
``u_search.group[*].u_group.u_array`` ``current_a``, ``current_b``, each of 3       256       ``current_load``               16,380 18.03%
``u_search.u_coarse.u_array``         ``window_a``, ``window_b``                    512       ``window_advance``             9,540  10.50%
``u_search.u_coarse.u_array``         ``current_a``, ``current_b``                  64        ``current_load``               9,540  10.50%
``u_refill.g_store[0].u_store``       ``bank_write_data``, ``write_address``        136       ``head_valid``                 9,241  10.17%
``u_refill.g_store[0].u_store``       ``bank_write_data``, ``write_address``        136       ``write_next``                 8,000  8.80%
``u_refill.g_store[1].u_store``       ``bank_write_data``, ``write_address``        136       ``head_valid``                 12,359 13.60%
``u_refill.g_store[1].u_store``       ``bank_write_data``, ``write_address``        136       ``write_next``                 11,200 12.33%
``u_refill.g_store[2].u_store``       ``bank_write_data``, ``write_address``        136       ``head_valid``                 12,418 13.67%
``u_refill.g_store[2].u_store``       ``bank_write_data``, ``write_address``        136       ``write_next``                 11,200 12.33%
``u_refill.g_store[*].u_store``       ``read_bank_address``, each of 3              24        ``read_next``                  16,320 17.96%
``u_stream.u_queue``                  ``entries``                                   256       ``result_push``                60     0.07%
``u_stream.u_decimator``              ``row_sum``, ``sum_row``                      44        ``read_return``                960    1.06%
``u_stream.u_decimator``              ``group_sum``                                 48        ``sum_valid``                  960    1.06%
``u_stream.u_decimator``              ``quarter``                                   128       ``group_end``                  240    0.26%
``u_refill.u_requester``              ``new_x``, ``new_y``                          96        ``header_take``                60     0.07%
``u_refill.u_requester``              ``origin_*``, ``slide``, ``second``, ``base`` 114       ``record_push``                60     0.07%
===================================== ============================================= ========= ============================== ====== =======

The SRAMs are accessed (``ce_in`` high) in these cycles:

=========================================== ====== ======
SRAM                                        Access Rate
=========================================== ====== ======
``u_refill.u_window_ref0_bank0``, ``bank2`` 18,985 20.89%
``u_refill.u_window_ref0_bank1``            18,990 20.90%
``u_refill.u_window_ref1_bank0``, ``ref2``  20,054 22.07%
``u_refill.u_window_ref1_bank1``, ``ref2``  20,056 22.07%
``u_refill.u_window_ref1_bank2``, ``ref2``  20,050 22.07%
``u_refill.u_quarter_ref0``                 4,960  5.46%
``u_refill.u_quarter_ref1``, ``ref2``       4,880  5.37%
``u_stream.u_buffer.u_block_left``, right   18,240 20.07%
=========================================== ====== ======

Each unit reset was high in 4 cycles. In release 1.1 every group in the first
table ran on the free clock except the window and current rows, which ran on
their array's gate (76.76% of cycles in each fine group, 39.49% in the coarse
array). Each SRAM clock ran in every cycle.

Gates
-----

The 49 gates of release 1.1 run in the shares of the run record Power by unit
on the workload, in both runs. The 56 gates that revision 1.2 adds each give
the loads of their group above plus 7 edges of reset:

============================================================= ====== ======
Gate                                                          Edges  Share
============================================================= ====== ======
``u_refill.u_window_ref*_bank*.u_capture_gate``, each of 9    16,327 17.97%
``u_refill.u_window_ref0_bank0.u_macro_gate``, ``bank2``      18,992 20.90%
``u_refill.u_window_ref0_bank1.u_macro_gate``                 18,997 20.91%
``u_refill.u_window_ref1_bank0.u_macro_gate``, ``ref2``       20,061 22.08%
``u_refill.u_window_ref1_bank1.u_macro_gate``, ``ref2``       20,063 22.08%
``u_refill.u_window_ref1_bank2.u_macro_gate``, ``ref2``       20,057 22.07%
``u_refill.u_quarter_ref0.u_capture_gate``                    4,007  4.41%
``u_refill.u_quarter_ref0.u_macro_gate``                      4,967  5.47%
``u_refill.u_quarter_ref1.u_capture_gate``, ``ref2``          3,927  4.32%
``u_refill.u_quarter_ref1.u_macro_gate``, ``ref2``            4,887  5.38%
``u_stream.u_buffer.u_block_*.u_capture_gate``, each of 2     17,287 19.02%
``u_stream.u_buffer.u_block_*.u_macro_gate``, each of 2       18,247 20.08%
``u_search.group[*].u_group.u_skid.u_gate``, each of 3        16,328 17.97%
``u_search.u_coarse.u_skid.u_gate``                           9,367  10.31%
``u_search.u_broadcast.u_skid.u_gate``                        16,355 18.00%
``u_search.group[*].u_group.u_array.u_window_gate``, each     16,387 18.03%
``u_search.group[*].u_group.u_array.u_current_gate``, each    16,387 18.03%
``u_search.u_coarse.u_array.u_window_gate``                   9,547  10.51%
``u_search.u_coarse.u_array.u_current_gate``                  9,547  10.51%
``u_search.u_record_gate``                                    67     0.07%
``u_search.parameters[*].u_gate``, each of 2                  37     0.04%
``u_refill.u_quarter.u_held_gate``, ``u_pair_gate``           30,407 33.46%
``u_refill.u_quarter.u_sum_gate``, ``u_moved_gate``           24,327 26.77%
``u_refill.u_quarter.u_accumulate_gate``                      24,327 26.77%
``u_refill.u_quarter.u_write_gate``                           2,887  3.18%
``u_rf_buffer.gates.u_spare_gate``, ``u_out_gate``            31,367 34.52%
``u_rq_buffer.gates.u_spare_gate``, ``u_out_gate``            967    1.06%
``u_res_buffer.gates.u_spare_gate``, ``u_out_gate``           67     0.07%
============================================================= ====== ======

Findings
--------

The read skids load far less often than their gates open. A read that is
delivered in the cycle that it lands bypasses the skid, so ``head`` and
``tail`` loaded 2 or 3 times in each fine group and the broadcast, and never in
the coarse array. Their gates open for every landing read (10.3% to 18.0%). A
gate enabled on a push or a pop, which a read landing in a stall still raises,
would save about 0.5 mW more at the 2,304 registers and about 0.25 mW in the
tree, by the rule of the specification.

Three gates open more often than their groups must load. The pair stage opens
for every decimated beat (33.46%) where 26.76% carry rows that are kept, the
done stage shares the accumulators' gate (26.77%) where it is read after 3.17%,
and the refill buffer's spare entry opens for every taken beat (34.51%) where
0.28% are kept. Together these cost about 0.1 mW by the same rule.

Groups that the plan leaves on the free clock, 1,426 registers in all (the
window stores' write data and read addresses, the result queue, the
current-block decimation, the request origins and the current-block port
buffer), load in 0.07% to 17.96% of cycles and would save 1.76 mW at the
registers and about 0.9 mW in the tree.

Checks
------

The summary of ``make load-rates`` fails on a failed or incomplete run, a line
that it cannot parse, a missing group or instance, counts over different
numbers of cycles and loads above the cycle count. ``make
load-rates-negative`` runs it on five broken copies of the log made with the
files in ``tests/cases/load_rates``, and each failed as it must:

::

    PASS cycles_differ fails as it must: load-rates: FAIL the monitors counted different numbers of cycles: [90867, 190867]
    PASS loads_over_cycles fails as it must: load-rates: FAIL u_search record_* loads in 999999 of 90867 cycles
    PASS missing_group fails as it must: load-rates: FAIL 13 instances report read_data on read_pending, not 14
    PASS no_bench_pass fails as it must: load-rates: FAIL no BENCH PASS in build/load_rates/checkout/negative/no_bench_pass.log
    PASS unparsed_line fails as it must: load-rates: FAIL unparsed line 106 in build/load_rates/checkout/negative/unparsed_line.log: RATE colobus_me_tb.dut.u_refill.u_quarter.u_rate_pair pair_* regs 86 on pair_valid cycles 90867 loads 24320

``make power-plan`` keeps every check of ``make power-units`` and also fails
where a group has a different number of registers in the netlist than in the
RTL, where the two RTLs load in different cycles, or where a group lies behind
more than one clock. ``make power-plan-negative`` changed one count in each
log, and both runs failed:

::

    PASS new_other_cycles fails as it must: power-units: FAIL the changed RTL loads in other cycles: [('u_search', 'record_*', 'block_take')]
    PASS old_register_count fails as it must: power-units: FAIL u_refill.u_window_ref0_bank0 read_data: 128 registers in the netlist, 127 in the RTL

The four broken inputs of ``make power-units-negative`` still fail as they
must with the extended script, run on the release 1.1 netlist with the gate
counts of the release 1.1 load-rate run.

What was not measured
---------------------

- Power of revision 1.2 itself. The savings are derived from the release 1.1
  layout and the load rates, and no netlist of revision 1.2 was synthesized or
  measured here.
- Any run other than ``test=workload``, any corner but the slow one, and scan
  shift.
- The registers of release 1.1 that no group above covers, about 1,200 of the
  9,186 free ones (pass control, pointers, valid flags and the free part of the
  stream unit's block records).
- The loads of each accumulator on its own. The group is counted at
  ``moved_valid``, while each accumulator also needs its column.
- ``make power-units`` on the checkout's RTL, whose gates no longer match the
  release 1.1 netlist, so its gate counts come from the release 1.1 load-rate
  run.
