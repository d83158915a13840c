{
  "top": "srt_slice",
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
    "rtl/srt_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "srt_tb",
    "files": [
      "rtl/srt_cmd.sv",
      "rtl/srt_epoch.sv",
      "rtl/srt_range.sv",
      "rtl/srt_ring.sv",
      "rtl/srt_xbar.sv",
      "rtl/srt_apb.sv",
      "rtl/srt.sv",
      "tb/srt_ref_pkg.sv",
      "tb/srt_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_slice0",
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
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice/settings.tcl",
    "sdc": [
      "constraints/srt_slice_func.sdc",
      "constraints/srt_slice_shift.sdc"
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