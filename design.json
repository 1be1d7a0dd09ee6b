{
  "top": "iocaste_nct",
  "files": [
    "rtl/nct_pkg.sv",
    "rtl/iocaste_nct.sv",
    "rtl/nct_acc_target.sv",
    "rtl/nct_apb_regs.sv",
    "rtl/nct_clk_mux.sv",
    "rtl/nct_cmd_table.sv",
    "rtl/nct_core.sv",
    "rtl/nct_core_dispatch.sv",
    "rtl/nct_core_priority.sv",
    "rtl/nct_core_regs.sv",
    "rtl/nct_event_fifo.sv",
    "rtl/nct_icg.sv",
    "rtl/nct_latency_hist.sv",
    "rtl/nct_link.sv",
    "rtl/nct_lnk_align.sv",
    "rtl/nct_lnk_capture.sv",
    "rtl/nct_lnk_decode.sv",
    "rtl/nct_lnk_events.sv",
    "rtl/nct_lnk_queue.sv",
    "rtl/nct_lnk_regs.sv",
    "rtl/nct_lnk_order.sv",
    "rtl/nct_lnk_spill.sv",
    "rtl/nct_lnk_walk.sv",
    "rtl/nct_map_writer.sv",
    "rtl/nct_occ.sv",
    "rtl/nct_page_map.sv",
    "rtl/nct_queue_ctx.sv",
    "rtl/nct_ram_256x128.sv",
    "rtl/nct_ram_64x256.sv",
    "rtl/nct_rf_128x64.sv",
    "rtl/nct_rst_sync.sv",
    "rtl/nct_sqe_parse.sv",
    "rtl/nct_sync.sv",
    "rtl/nct_tag_log.sv",
    "rtl/nct_trace_out.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "lnk_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cor_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "lnk_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cor_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nct_tb",
    "files": [
      "tb/nct_pcs_if.sv",
      "tb/nct_apb_if.sv",
      "tb/nct_trace_if.sv",
      "tb/nct_ctrl_if.sv",
      "tb/nct_tb_pkg.sv",
      "tb/nct_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_link",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=fetch",
      "+test=table",
      "+test=map",
      "+test=burst",
      "+test=errors",
      "+test=modes",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/nct_ref_model.svh",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc",
      "constraints/capture.sdc"
    ]
  },
  "goal": {
    "figure": "bench_retire_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
