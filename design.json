{
  "top": "zcmp",
  "files": [
    "rtl/zcmp_clock_gate.sv",
    "rtl/zcmp_reset_sync.sv",
    "rtl/zcmp_regfile_128x64.sv",
    "rtl/zcmp_sram_64x256.sv",
    "rtl/zcmp_sram_256x32.sv",
    "rtl/zcmp_skid_buffer.sv",
    "rtl/zcmp_ingest.sv",
    "rtl/zcmp_staging.sv",
    "rtl/zcmp_loader.sv",
    "rtl/zcmp_pixel_banks.sv",
    "rtl/zcmp_coefficient.sv",
    "rtl/zcmp_node_stack.sv",
    "rtl/zcmp_front.sv",
    "rtl/zcmp_issue.sv",
    "rtl/zcmp_lane.sv",
    "rtl/zcmp_sequencer.sv",
    "rtl/zcmp_leaf_records.sv",
    "rtl/zcmp_evaluator.sv",
    "rtl/zcmp_packer.sv",
    "rtl/zcmp_output_buffer.sv",
    "rtl/zcmp_metadata_fifo.sv",
    "rtl/zcmp_back.sv",
    "rtl/zcmp_axil_slave.sv",
    "rtl/zcmp_register_file.sv",
    "rtl/zcmp_counters.sv",
    "rtl/zcmp_control.sv",
    "rtl/zcmp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "s_axil_aclk",
      "period_ns": 2.0,
      "target_ns": 2.0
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
      "active": "low"
    }
  ],
  "bench": {
    "top": "zcmp_tb",
    "files": [
      "tb/zcmp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "plusargs": [
      "+test=directed",
      "+test=random",
      "+test=backpressure",
      "+test=framing",
      "+test=core_reset",
      "+test=axil_reset",
      "+test=resets_together",
      "+test=registers",
      "+test=idle",
      "+test=quarter",
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/zcmp_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_64x256",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/zcmp_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
