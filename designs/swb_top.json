{
  "top": "swb_top",
  "files": [
    "rtl/swb_pkg.sv",
    "rtl/swb_band.sv",
    "rtl/swb_bcast.sv",
    "rtl/swb_cdc.sv",
    "rtl/swb_clk_ctrl.sv",
    "rtl/swb_fig_in.sv",
    "rtl/swb_icg.sv",
    "rtl/swb_part.sv",
    "rtl/swb_part_append.sv",
    "rtl/swb_part_drain.sv",
    "rtl/swb_part_filter.sv",
    "rtl/swb_part_lane.sv",
    "rtl/swb_part_mem.sv",
    "rtl/swb_port_out.sv",
    "rtl/swb_port_fifo.sv",
    "rtl/swb_port_reg.sv",
    "rtl/swb_rec_data.sv",
    "rtl/swb_regs.sv",
    "rtl/swb_req_route.sv",
    "rtl/swb_row_result.sv",
    "rtl/swb_row_sel.sv",
    "rtl/swb_rst_sync.sv",
    "rtl/swb_root_gate.sv",
    "rtl/swb_sram_256x128.sv",
    "rtl/swb_sram_256x64.sv",
    "rtl/swb_status.sv",
    "rtl/swb_sync.sv",
    "rtl/swb_top.sv",
    "rtl/swb_xbar.sv",
    "rtl/swb_xbar_part_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "fab_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "swb_tb",
    "files": [
      "tb/swb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=raster",
      "+test=latency",
      "+test=idle",
      "+test=resets",
      "+test=regs",
      "+test=capacity",
      "+test=boundary",
      "+test=errors",
      "+test=protocol",
      "+test=stall",
      "+test=rows"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/swb_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "swb_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/swb_top/config.mk",
    "sdc": [
      "flow/sdc/swb_top.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
