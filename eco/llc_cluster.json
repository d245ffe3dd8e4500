{
  "top": "llc_cluster",
  "files": [
    "build/eco/src/rtl/common/llc_pkg.sv",
    "build/eco/src/rtl/common/clock_buffer.sv",
    "build/eco/src/rtl/common/clock_gate.sv",
    "build/eco/src/rtl/common/clock_mux.sv",
    "build/eco/src/rtl/common/sram_256x128.sv",
    "build/eco/src/rtl/common/sram_256x32.sv",
    "build/eco/src/rtl/common/sram_256x64.sv",
    "build/eco/src/rtl/common/sram_64x256.sv",
    "build/eco/src/rtl/common/synchronizer.sv",
    "build/eco/src/rtl/slice/counter_step.sv",
    "build/eco/src/rtl/slice/data_pipeline.sv",
    "build/eco/src/rtl/slice/init_sequencer.sv",
    "build/eco/src/rtl/slice/llc_slice.sv",
    "build/eco/src/rtl/slice/lookup_issue.sv",
    "build/eco/src/rtl/slice/request_queue.sv",
    "build/eco/src/rtl/slice/response_queue.sv",
    "build/eco/src/rtl/slice/reuse_predictor.sv",
    "build/eco/src/rtl/slice/rrip_victim.sv",
    "build/eco/src/rtl/slice/secded_decoder.sv",
    "build/eco/src/rtl/slice/secded_encoder.sv",
    "build/eco/src/rtl/slice/tag_pipeline.sv",
    "build/eco/src/rtl/top/clock_divider.sv",
    "build/eco/src/rtl/top/config_decoder.sv",
    "build/eco/src/rtl/top/llc_cluster.sv",
    "build/eco/src/rtl/top/mesh_egress.sv",
    "build/eco/src/rtl/top/mesh_ingress.sv",
    "build/eco/src/rtl/top/reset_controller.sv",
    "build/eco/src/rtl/top/response_arbiter.sv",
    "build/eco/src/rtl/top/response_merge.sv",
    "build/eco/src/rtl/top/sensor_interface.sv"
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
      "build/eco/src/tb/llc_bench_pkg.sv",
      "build/eco/src/tb/llc_cluster_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=directed",
      "+test=errors",
      "+test=random +seed=1",
      "+test=random +seed=2",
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
