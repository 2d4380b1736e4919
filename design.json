{
  "top": "greywacke_psp",
  "files": [
    "rtl/psp_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/test_clock_mux.sv",
    "rtl/credit_counter.sv",
    "rtl/pipeline_stage.sv",
    "rtl/tracker_way_ram.sv",
    "rtl/queue_header_ram.sv",
    "rtl/queue_data_ram.sv",
    "rtl/tap_controller.sv",
    "rtl/mbist_controller.sv",
    "rtl/ingress.sv",
    "rtl/address_decoder.sv",
    "rtl/ownership_table.sv",
    "rtl/tracker_compare.sv",
    "rtl/snoop_tracker.sv",
    "rtl/hazard_check.sv",
    "rtl/decision.sv",
    "rtl/bi_engine.sv",
    "rtl/order_queue.sv",
    "rtl/egress.sv",
    "rtl/response_path.sv",
    "rtl/greywacke_psp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "greywacke_psp_tb",
    "files": [
      "tb/psp_fault_pkg.sv",
      "tb/psp_ref_model.sv",
      "tb/psp_host_model.sv",
      "tb/psp_xbar_model.sv",
      "tb/psp_tap_driver.sv",
      "tb/greywacke_psp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=read",
      "+test=conflict",
      "+test=replay",
      "+test=reassign",
      "+test=partial",
      "+test=reset",
      "+test=mbist",
      "+test=isolation",
      "+test=models",
      "+test=reorder",
      "+test=scatter"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/psp_ref_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/greywacke_psp.sdc"
    ]
  },
  "goal": {
    "figure": "bench_write_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
