{
  "top": "gce_top",
  "files": [
    "build/metal/src/rtl/gce_pkg.sv",
    "build/metal/src/rtl/gce_bf16_round.sv",
    "build/metal/src/rtl/gce_bin_index.sv",
    "build/metal/src/rtl/gce_clock_gate.sv",
    "build/metal/src/rtl/gce_fp32_add.sv",
    "build/metal/src/rtl/gce_lane.sv",
    "build/metal/src/rtl/gce_lane_histogram.sv",
    "build/metal/src/rtl/gce_lane_residual.sv",
    "build/metal/src/rtl/gce_reset_sync.sv",
    "build/metal/src/rtl/gce_sram_chunk.sv",
    "build/metal/src/rtl/gce_sram_residual.sv",
    "build/metal/src/rtl/gce_top.sv",
    "build/metal/src/rtl/gce_top_compact.sv",
    "build/metal/src/rtl/gce_top_control.sv",
    "build/metal/src/rtl/gce_top_csr.sv",
    "build/metal/src/rtl/gce_top_header_queue.sv",
    "build/metal/src/rtl/gce_top_ingress.sv",
    "build/metal/src/rtl/gce_top_merge.sv",
    "build/metal/src/rtl/gce_top_packer.sv",
    "build/metal/src/rtl/gce_top_record_queue.sv",
    "build/metal/src/rtl/gce_top_relay.sv"
  ],
  "inc": [
    "build/metal/src/rtl"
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
      "build/metal/src/tb/gce_tb_axil_check.sv",
      "build/metal/src/tb/gce_tb_stream_check.sv",
      "build/metal/src/tb/gce_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/metal/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/metal/src/tests/cases",
      "+test=clustered +cases=build/metal/src/tests/cases",
      "+test=backpressure +cases=build/metal/src/tests/cases",
      "+test=kvalues_fp_edges +cases=build/metal/src/tests/cases",
      "+test=csr_midtile_fill_drain +cases=build/metal/src/tests/cases",
      "+test=core_reset_framing +cases=build/metal/src/tests/cases",
      "+test=binbase_change +cases=build/metal/src/tests/cases",
      "+test=resets +cases=build/metal/src/tests/cases",
      "+test=header_stall +cases=build/metal/src/tests/cases",
      "+test=exact_threshold +cases=build/metal/src/tests/cases",
      "+test=queue_full +cases=build/metal/src/tests/cases",
      "+test=drain_race +cases=build/metal/src/tests/cases"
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
