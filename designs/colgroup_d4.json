{
  "top": "colgroup",
  "files": [
    "rtl/reset_sync.sv",
    "rtl/sync_bits.sv",
    "rtl/ring_segment.sv",
    "rtl/col_receiver.sv",
    "rtl/col_queue.sv",
    "rtl/column_arbiter.sv",
    "rtl/tree_encoder.sv",
    "rtl/record_packer.sv",
    "rtl/word_sender.sv",
    "rtl/colgroup.sv"
  ],
  "inc": [],
  "defines": {
    "QUEUE_DEPTH": "4"
  },
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.475,
      "target_ns": 12.475
    },
    {
      "port": "ring_clk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "quokka_eoc_tb",
    "files": [
      "rtl/clock_mux.sv",
      "rtl/clock_gate.sv",
      "rtl/sram_512x32.sv",
      "rtl/hit_buffer.sv",
      "rtl/event_queue.sv",
      "rtl/hb_writer.sv",
      "rtl/trigger_store.sv",
      "rtl/head_engine.sv",
      "rtl/merge_unit.sv",
      "rtl/command_decoder.sv",
      "rtl/lane_framer.sv",
      "rtl/ring_controller.sv",
      "rtl/quokka_eoc.sv",
      "views/eoc_serializer/eoc_serializer_model.sv",
      "tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv",
      "tb/bench_probe_pkg.sv",
      "tb/quokka_bench_pkg.sv",
      "tb/quokka_eoc_tb.sv"
    ],
    "inc": [],
    "defines": {
      "QUEUE_DEPTH": "4"
    },
    "data": [
      "tests/cases/*.hex"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "instance": "dut.u_colgroup_0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=least_c",
      "+test=backlog",
      "+test=disorder",
      "+test=pass_over",
      "+test=wrap",
      "+test=main_reset",
      "+test=ring_resets",
      "+test=ring",
      "+test=framing",
      "+test=shift"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/quokka_model.py",
  "macros": [],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/colgroup/config.mk",
    "sdc": [
      "constraints/colgroup/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_record",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
