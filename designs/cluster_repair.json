{
  "top": "cgra_cluster",
  "files": [
    "build/cluster_repair/src/rtl/cgra_pkg.sv",
    "build/cluster_repair/src/rtl/elastic_buffer.sv",
    "build/cluster_repair/src/rtl/pe_datapath.sv",
    "build/cluster_repair/src/rtl/cgra_pe.sv",
    "build/cluster_repair/src/rtl/clock_gate.sv",
    "build/cluster_repair/src/rtl/strap_gate.sv",
    "build/cluster_repair/src/rtl/cgra_switch_box.sv",
    "build/cluster_repair/src/rtl/cgra_tile_config.sv",
    "build/cluster_repair/src/rtl/cgra_ring_node.sv",
    "build/cluster_repair/src/rtl/cgra_tile.sv",
    "build/cluster_repair/src/rtl/clock_mux.sv",
    "build/cluster_repair/src/rtl/synchronizer.sv",
    "build/cluster_repair/src/rtl/reset_synchronizer.sv",
    "build/cluster_repair/src/rtl/stream_fifo.sv",
    "build/cluster_repair/src/rtl/stream_splitter.sv",
    "build/cluster_repair/src/rtl/stream_packer.sv",
    "build/cluster_repair/src/rtl/stream_ingress.sv",
    "build/cluster_repair/src/rtl/stream_egress.sv",
    "build/cluster_repair/src/rtl/ring_side.sv",
    "build/cluster_repair/src/rtl/revision_cells.sv",
    "build/cluster_repair/src/rtl/ring_core.sv",
    "build/cluster_repair/src/rtl/ring_controller.sv",
    "build/cluster_repair/src/rtl/capture_controller.sv",
    "build/cluster_repair/src/rtl/test_controller.sv",
    "build/cluster_repair/src/rtl/cgra_cluster.sv"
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
      "build/cluster_repair/src/tb/cgra_model_pkg.sv",
      "build/cluster_repair/src/tb/cgra_cluster_tb.sv"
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
  "model": "build/cluster_repair/src/tb/cgra_model_pkg.sv",
  "macros": [
    {
      "name": "cgra_tile"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cluster_repair/config.mk",
    "sdc": [
      "constraints/cluster_repair_func.sdc"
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
