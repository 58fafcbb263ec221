{
  "top": "ctrc_top",
  "files": [
    "rtl/ctrc_pkg.sv",
    "rtl/slice/ctrc_slice_pkg.sv",
    "rtl/common/ctrc_clock_mux.sv",
    "rtl/common/ctrc_reset_sync.sv",
    "rtl/common/ctrc_sync2.sv",
    "rtl/sram/ctrc_march.sv",
    "rtl/sram/ctrc_sram_tag.sv",
    "rtl/sram/ctrc_sram_major.sv",
    "rtl/sram/ctrc_sram_minor.sv",
    "rtl/slice/ctrc_slice.sv",
    "rtl/slice/ctrc_slice_bist.sv",
    "rtl/slice/ctrc_slice_data.sv",
    "rtl/slice/ctrc_slice_entry.sv",
    "rtl/slice/ctrc_slice_fill.sv",
    "rtl/slice/ctrc_slice_mshr.sv",
    "rtl/slice/ctrc_slice_out.sv",
    "rtl/slice/ctrc_slice_overflow.sv",
    "rtl/slice/ctrc_slice_pipe.sv",
    "rtl/slice/ctrc_slice_retry.sv",
    "rtl/slice/ctrc_slice_tags.sv",
    "rtl/sram/ctrc_sram_park.sv",
    "rtl/top/ctrc_ahb_slave.sv",
    "rtl/top/ctrc_bist_ctrl.sv",
    "rtl/top/ctrc_in_queue.sv",
    "rtl/top/ctrc_mem_path.sv",
    "rtl/top/ctrc_park_queue.sv",
    "rtl/top/ctrc_reenc_seq.sv",
    "rtl/top/ctrc_rsp_merge.sv",
    "rtl/top/ctrc_rsp_queue.sv",
    "rtl/top/ctrc_stats.sv",
    "rtl/top/ctrc_steer.sv",
    "rtl/top/ctrc_tap.sv",
    "rtl/top/ctrc_top.sv",
    "rtl/top/ctrc_xbus_stage.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ahb_hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "tap_tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "tap_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ctrc_tb",
    "files": [
      "model/ctrc_ref_model.sv",
      "tb/ctrc_scan_protocol.sv",
      "tb/ctrc_tb.sv"
    ],
    "inc": [
      "."
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=bist",
      "+test=misses",
      "+test=overflow",
      "+test=writeback",
      "+test=random +seed=1",
      "+test=stress +seed=2",
      "+test=resets +verilator+rand+reset+2",
      "+test=scan",
      "+test=ahb",
      "+test=bist_release,reenc_done,tap_release,clear_release,reset_overlap"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ctrc_ref_model.sv",
  "macros": [
    "ctrc_slice",
    "fakeram7_64x28",
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ctrc_top/setup.mk",
    "sdc": [
      "constraints/ctrc_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "requests_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
