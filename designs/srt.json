{
  "top": "srt",
  "files": [
    "rtl/srt_pkg.sv",
    "rtl/srt_regfile.sv",
    "rtl/srt_desc_ram.sv",
    "rtl/srt_clock_gate.sv",
    "rtl/srt_sync.sv",
    "rtl/srt_free_list.sv",
    "rtl/srt_entry_table.sv",
    "rtl/srt_lookup.sv",
    "rtl/srt_fill.sv",
    "rtl/srt_bind.sv",
    "rtl/srt_slice.sv",
    "rtl/srt_cmd.sv",
    "rtl/srt_epoch.sv",
    "rtl/srt_range.sv",
    "rtl/srt_ring.sv",
    "rtl/srt_xbar.sv",
    "rtl/srt_apb.sv",
    "rtl/srt.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "srt_tb",
    "files": [
      "tb/srt_ref_pkg.sv",
      "tb/srt_tb.sv"
    ],
    "inc": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=reset_axi",
      "+test=chain_full",
      "+test=rebind",
      "+test=replay",
      "+test=axi_error",
      "+test=epoch_wrap",
      "+test=culled_draw",
      "+test=lookup_contention",
      "+test=apb",
      "+test=sweep"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/srt_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64",
    "srt_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/settings.tcl",
    "sdc": [
      "constraints/srt_func.sdc",
      "constraints/srt_shift.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}