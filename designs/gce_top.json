{
  "top": "gce_top",
  "files": [
    "rtl/gce_pkg.sv",
    "rtl/gce_bf16_round.sv",
    "rtl/gce_bin_index.sv",
    "rtl/gce_clock_gate.sv",
    "rtl/gce_fp32_add.sv",
    "rtl/gce_lane.sv",
    "rtl/gce_lane_histogram.sv",
    "rtl/gce_lane_residual.sv",
    "rtl/gce_reset_sync.sv",
    "rtl/gce_sram_chunk.sv",
    "rtl/gce_sram_residual.sv",
    "rtl/gce_top.sv",
    "rtl/gce_top_compact.sv",
    "rtl/gce_top_control.sv",
    "rtl/gce_top_csr.sv",
    "rtl/gce_top_header_queue.sv",
    "rtl/gce_top_ingress.sv",
    "rtl/gce_top_merge.sv",
    "rtl/gce_top_packer.sv",
    "rtl/gce_top_record_queue.sv",
    "rtl/gce_top_relay.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "clk_ctl",
      "period_ns": 1.886,
      "target_ns": 1.886
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axil_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "gce_tb",
    "files": [
      "tb/gce_tb_axil_check.sv",
      "tb/gce_tb_stream_check.sv",
      "tb/gce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=clustered",
      "+test=backpressure",
      "+test=kvalues_fp_edges",
      "+test=csr_midtile_fill_drain",
      "+test=core_reset_framing",
      "+test=binbase_change",
      "+test=resets",
      "+test=header_stall",
      "+test=exact_threshold",
      "+test=queue_full",
      "+test=drain_race"
    ],
    "timescale": "1ns/1ps"
  },
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/gce_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ingress_elements_per_cycle",
    "claimed": 16.0
  },
  "spec": "doc/specification.rst",
  "model": "model/gce_model.py",
  "macros": [
    "gce_lane",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
