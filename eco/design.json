{
  "top": "galeforce_pce",
  "files": [
    "build/eco/src/rtl/clock_gate.v",
    "build/eco/src/rtl/synchronizer.v",
    "build/eco/src/rtl/reset_synchronizer.v",
    "build/eco/src/rtl/sram_64x256.v",
    "build/eco/src/rtl/sram_256x64.v",
    "build/eco/src/rtl/sram_256x128.v",
    "build/eco/src/rtl/fifo_ram_128x64.v",
    "build/eco/src/rtl/classifier_popcount.v",
    "build/eco/src/rtl/classifier_prefix_parity.v",
    "build/eco/src/rtl/scheduler_end_finder.v",
    "build/eco/src/rtl/decimal_csa_tree.v",
    "build/eco/src/rtl/decimal_prefix_or.v",
    "build/eco/src/rtl/timestamp_count_scan.v",
    "build/eco/src/rtl/stream_ingress.v",
    "build/eco/src/rtl/beat_buffer.v",
    "build/eco/src/rtl/byte_classifier.v",
    "build/eco/src/rtl/field_scheduler.v",
    "build/eco/src/rtl/field_aligner.v",
    "build/eco/src/rtl/decimal_converter.v",
    "build/eco/src/rtl/timestamp_parser.v",
    "build/eco/src/rtl/result_fifo.v",
    "build/eco/src/rtl/output_merger.v",
    "build/eco/src/rtl/register_port.v",
    "build/eco/src/rtl/control_registers.v",
    "build/eco/src/rtl/table_loader.v",
    "build/eco/src/rtl/spare_group.v",
    "build/eco/src/rtl/galeforce_pce.v"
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
      "build/eco/src/tb/galeforce_pce_tb.sv",
      "build/eco/src/tb/models/fakeram7_64x256.v",
      "build/eco/src/tb/models/fakeram_256x64.v",
      "build/eco/src/tb/models/fakeram_256x128.v",
      "build/eco/src/tb/models/fakeregfile_128x64.v"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [
      "build/eco/src/tests/cases"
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
      "model": "build/eco/src/tb/models/fakeram7_64x256.v"
    },
    {
      "name": "fakeram_256x64",
      "model": "build/eco/src/tb/models/fakeram_256x64.v"
    },
    {
      "name": "fakeram_256x128",
      "model": "build/eco/src/tb/models/fakeram_256x128.v"
    },
    {
      "name": "fakeregfile_128x64",
      "model": "build/eco/src/tb/models/fakeregfile_128x64.v"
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
