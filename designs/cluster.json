{
  "top": "cgra_cluster",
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
    "rtl/cgra_tile.sv",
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
    "rtl/cgra_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk_0",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk_1",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk_2",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk_3",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk_4",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cgra_cluster_tb",
    "files": [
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
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/cgra_model_pkg.sv",
  "macros": [
    {
      "name": "cgra_tile"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cluster/config.mk",
    "sdc": [
      "constraints/cluster_func.sdc"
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
