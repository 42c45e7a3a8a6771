{
  "top": "galeforce_pce",
  "files": [
    "rtl/clock_gate.v",
    "rtl/synchronizer.v",
    "rtl/reset_synchronizer.v",
    "rtl/sram_64x256.v",
    "rtl/sram_256x64.v",
    "rtl/sram_256x128.v",
    "rtl/fifo_ram_128x64.v",
    "rtl/classifier_popcount.v",
    "rtl/classifier_prefix_parity.v",
    "rtl/scheduler_end_finder.v",
    "rtl/decimal_csa_tree.v",
    "rtl/decimal_prefix_or.v",
    "rtl/timestamp_count_scan.v",
    "rtl/stream_ingress.v",
    "rtl/beat_buffer.v",
    "rtl/byte_classifier.v",
    "rtl/field_scheduler.v",
    "rtl/field_aligner.v",
    "rtl/decimal_converter.v",
    "rtl/timestamp_parser.v",
    "rtl/result_fifo.v",
    "rtl/output_merger.v",
    "rtl/register_port.v",
    "rtl/control_registers.v",
    "rtl/table_loader.v",
    "rtl/spare_group.v",
    "rtl/galeforce_pce.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.870,
      "target_ns": 0.870
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "galeforce_pce_tb",
    "files": [
      "tb/galeforce_pce_tb.sv",
      "tb/models/fakeram7_64x256.v",
      "tb/models/fakeram_256x64.v",
      "tb/models/fakeram_256x128.v",
      "tb/models/fakeregfile_128x64.v"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case=workload",
      "+test=clustered +case=clustered",
      "+test=catchup +case=catchup",
      "+test=random +case=random",
      "+test=statuses +case=statuses",
      "+test=manyfields +case=manyfields",
      "+test=registers +case=registers",
      "+test=latency +case=random",
      "+test=reset_core +case=reset",
      "+test=reset_reg +case=workload",
      "+test=reset_both +case=reset",
      "+test=reset_cross"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/galeforce_model.py",
  "macros": [
    {
      "name": "fakeram7_64x256",
      "model": "tb/models/fakeram7_64x256.v"
    },
    {
      "name": "fakeram_256x64",
      "model": "tb/models/fakeram_256x64.v"
    },
    {
      "name": "fakeram_256x128",
      "model": "tb/models/fakeram_256x128.v"
    },
    {
      "name": "fakeregfile_128x64",
      "model": "tb/models/fakeregfile_128x64.v"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
