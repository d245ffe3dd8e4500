{
  "top": "llc_cluster",
  "files": [
    "rtl/common/llc_pkg.sv",
    "rtl/common/clock_buffer.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/clock_mux.sv",
    "rtl/common/sram_256x128.sv",
    "rtl/common/sram_256x32.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/common/sram_64x256.sv",
    "rtl/common/synchronizer.sv",
    "rtl/slice/counter_step.sv",
    "rtl/slice/data_pipeline.sv",
    "rtl/slice/init_sequencer.sv",
    "rtl/slice/llc_slice.sv",
    "rtl/slice/lookup_issue.sv",
    "rtl/slice/request_queue.sv",
    "rtl/slice/response_queue.sv",
    "rtl/slice/reuse_predictor.sv",
    "rtl/slice/rrip_victim.sv",
    "rtl/slice/secded_decoder.sv",
    "rtl/slice/secded_encoder.sv",
    "rtl/slice/tag_pipeline.sv",
    "rtl/top/clock_divider.sv",
    "rtl/top/config_decoder.sv",
    "rtl/top/llc_cluster.sv",
    "rtl/top/mesh_egress.sv",
    "rtl/top/mesh_ingress.sv",
    "rtl/top/reset_controller.sv",
    "rtl/top/response_arbiter.sv",
    "rtl/top/response_merge.sv",
    "rtl/top/sensor_interface.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "llc_cluster_tb",
    "files": [
      "tb/llc_bench_pkg.sv",
      "tb/llc_cluster_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=directed",
      "+test=errors",
      "+test=sensor_flush +cases=random +seed=1 +sensor_conversion_cycles=12",
      "+test=sensor_flush +cases=random +seed=2 +sensor_conversion_cycles=20",
      "+test=dr1",
      "+test=dr3 +seed=3",
      "+test=reset +seed=4",
      "+test=sensor",
      "+test=throughput",
      "+test=workload",
      "+test=races",
      "+test=testmode"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/llc_model.py",
  "macros": [
    "llc_slice",
    "thermal_voltage_sensor",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/llc_cluster_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_port_beats_per_1000_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "VAMOs: Versatile Atomic Memory Operations for High-Performance Many-core Architectures"
    ]
  }
}
