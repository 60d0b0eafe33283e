{
  "top": "colobus_me",
  "files": [
    "rtl/colobus_me_pkg.sv",
    "rtl/block_buffer.sv",
    "rtl/block_decimator.sv",
    "rtl/block_records.sv",
    "rtl/clock_gate.sv",
    "rtl/coarse_array.sv",
    "rtl/coarse_select.sv",
    "rtl/colobus_me.sv",
    "rtl/decision.sv",
    "rtl/fine_control.sv",
    "rtl/fine_group.sv",
    "rtl/fine_select.sv",
    "rtl/packet_decoder.sv",
    "rtl/pass_sequencer.sv",
    "rtl/quarter_builder.sv",
    "rtl/rate_bits.sv",
    "rtl/read_skid.sv",
    "rtl/refill_receiver.sv",
    "rtl/refill_requester.sv",
    "rtl/refill_unit.sv",
    "rtl/reset_pipeline.sv",
    "rtl/result_queue.sv",
    "rtl/row_broadcast.sv",
    "rtl/sad_array.sv",
    "rtl/sad_lane.sv",
    "rtl/search_unit.sv",
    "rtl/sram_block.sv",
    "rtl/sram_quarter.sv",
    "rtl/sram_window.sv",
    "rtl/stall_control.sv",
    "rtl/stream_skid.sv",
    "rtl/stream_unit.sv",
    "rtl/vector_magnitude.sv",
    "rtl/window_store.sv",
    "rtl/window_tracker.sv",
    "rtl/write_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.673,
      "target_ns": 0.673
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "colobus_me_tb",
    "files": [
      "tb/refill_dma_model.sv",
      "tb/colobus_me_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=steady",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=edges",
      "+test=ties",
      "+test=config",
      "+test=reset_refill",
      "+test=reset_packet +seed=3",
      "+test=reset_twice +seed=4",
      "+test=backpressure",
      "+test=reset_idle"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/colobus_me_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_block",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
