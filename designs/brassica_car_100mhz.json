{
  "top": "brassica_car",
  "files": [
    "rtl/car_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/handshake_source.sv",
    "rtl/handshake_sink.sv",
    "rtl/event_sender.sv",
    "rtl/event_receiver.sv",
    "rtl/ahb_slave.sv",
    "rtl/reg_file.sv",
    "rtl/host_bridge_pix.sv",
    "rtl/tile_sequencer.sv",
    "rtl/edge_loader.sv",
    "rtl/engine_entry.sv",
    "rtl/engine_group.sv",
    "rtl/engine_merge.sv",
    "rtl/layer_engine.sv",
    "rtl/sram_512x32.sv",
    "rtl/mem_collar.sv",
    "rtl/bist_ctrl.sv",
    "rtl/region_combiner.sv",
    "rtl/brassica_car.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pix_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "pix_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low"
    }
  ],
  "bench": {
    "top": "brassica_car_tb",
    "files": [
      "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv",
      "tb/car_model_pkg.sv",
      "tb/car_tb_pkg.sv",
      "tb/ahb_master.sv",
      "tb/brassica_car_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=bist",
      "+test=bist_fault +sram_fault=u_sram_l2_b1 +sram_fault_addr=300 +sram_fault_bit=7 +sram_fault_value=1",
      "+test=review",
      "+test=resets_pix",
      "+test=resets_host",
      "+test=resets_both",
      "+test=errors",
      "+test=collisions",
      "+test=overflow",
      "+test=abutting",
      "+test=tile_edge_cases"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/car_model_pkg.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "layer_engine"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings/brassica_car_100mhz.tcl",
    "sdc": [
      "constraints/brassica_car.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_gpixels_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
