{
  "top": "shiojiri_me",
  "files": [
    "rtl/align.sv",
    "rtl/candidate.sv",
    "rtl/clock_gate.sv",
    "rtl/config_sync.sv",
    "rtl/current_store.sv",
    "rtl/decision.sv",
    "rtl/register_file.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/result_port.sv",
    "rtl/sad.sv",
    "rtl/sequencer.sv",
    "rtl/shiojiri_me.sv",
    "rtl/sram_current.sv",
    "rtl/sram_vector.sv",
    "rtl/sram_window_bank.sv",
    "rtl/synchronizer.sv",
    "rtl/vectors.sv",
    "rtl/window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "clk_fabric",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "shiojiri_me_tb",
    "files": [
      "tb/stream_source.sv",
      "tb/shiojiri_me_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 2,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=natural",
      "+test=stress +seed=1 +framing=ref_inside +framing_frame=1",
      "+test=stress +case=wide +seed=7 +framing=cur_last",
      "+test=wide",
      "+test=frames +case=edges+saturate+votes+stripes+slots",
      "+test=small +framing=ref_last",
      "+test=odd_rows +framing=cur_inside +framing_frame=1",
      "+test=core_reset +case=reset+phantom+large +partial=large +framing=ref_inside+cur_last",
      "+test=fabric_reset",
      "+test=config",
      "+test=full_width"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/shiojiri_me_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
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
