{
  "top": "cgra_tile",
  "files": [
    "rtl/cgra_pkg.sv",
    "rtl/elastic_buffer.sv",
    "rtl/pe_datapath.sv",
    "rtl/cgra_pe.sv",
    "rtl/clock_gate.sv",
    "rtl/strap_gate.sv",
    "rtl/cgra_switch_box.sv",
    "rtl/cgra_tile_config.sv",
    "rtl/cgra_ring_node.sv",
    "rtl/cgra_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cgra_cluster_tb",
    "files": [
      "rtl/clock_mux.sv",
      "rtl/synchronizer.sv",
      "rtl/reset_synchronizer.sv",
      "rtl/stream_fifo.sv",
      "rtl/stream_splitter.sv",
      "rtl/stream_packer.sv",
      "rtl/stream_ingress.sv",
      "rtl/stream_egress.sv",
      "rtl/ring_side.sv",
      "rtl/ring_core.sv",
      "rtl/ring_controller.sv",
      "rtl/capture_controller.sv",
      "rtl/test_controller.sv",
      "rtl/cgra_cluster.sv",
      "tb/cgra_model_pkg.sv",
      "tb/cgra_cluster_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=routes +seed=1",
      "+test=routes +seed=2 +rounds=2",
      "+test=ring",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=flush",
      "+test=reconfigure",
      "+test=latency",
      "+test=scan_protocol",
      "+test=shift_power",
      "+test=streams"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_tile_r0c0"
  },
  "spec": "doc/interface.rst",
  "model": "tb/cgra_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/config.mk",
    "sdc": [
      "constraints/tile_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fir_cycles_per_thousand_outputs",
    "claimed": 1000
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
