{
  "top": "leman_vps",
  "files": [
    "rtl/vps_pkg.sv",
    "rtl/vps_clock_gate.sv",
    "rtl/vps_sram_256x128.sv",
    "rtl/vps_sram_256x64.sv",
    "rtl/vps_bus_stage.sv",
    "rtl/vps_delay.sv",
    "rtl/vps_tile_accumulator.sv",
    "rtl/vps_tile_booth_encoder.sv",
    "rtl/vps_tile_booth_rows.sv",
    "rtl/vps_tile_booth_sum.sv",
    "rtl/vps_tile_compressor.sv",
    "rtl/vps_tile_flux_product.sv",
    "rtl/vps_tile_gain_apply.sv",
    "rtl/vps_tile_operand_fifo.sv",
    "rtl/vps_tile_recursion.sv",
    "rtl/vps_tile_register_file.sv",
    "rtl/vps_tile_residual_buffer.sv",
    "rtl/vps_tile_sequencer.sv",
    "rtl/vps_tile_visibility_buffer.sv",
    "rtl/vps_tile.sv",
    "rtl/vps_phasor.sv",
    "rtl/vps_phasor_angle.sv",
    "rtl/vps_phasor_rotate.sv",
    "rtl/vps_phasor_rotate_pair.sv",
    "rtl/vps_feeder_gain.sv",
    "rtl/vps_feeder_multiplier.sv",
    "rtl/vps_feeder_phase.sv",
    "rtl/vps_feeder_tree.sv",
    "rtl/vps_feeder.sv",
    "rtl/vps_axil_slave.sv",
    "rtl/vps_regs.sv",
    "rtl/vps_table_load.sv",
    "rtl/vps_sequencer_port.sv",
    "rtl/vps_sequencer.sv",
    "rtl/vps_vis_ingest.sv",
    "rtl/vps_vis_dist.sv",
    "rtl/vps_res_collect.sv",
    "rtl/vps_res_egress.sv",
    "rtl/leman_vps.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "s_axil_aclk",
      "period_ns": 1.886,
      "target_ns": 1.886
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "s_axil_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "leman_vps_tb",
    "files": [
      "tb/vps_model_pkg.sv",
      "tb/leman_vps_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=core_reset +seed=2",
      "+test=axil_reset +seed=3",
      "+test=start_in_packet +seed=4",
      "+test=backpressure +seed=5",
      "+test=one_source +seed=6",
      "+test=gains +seed=7",
      "+test=staging +seed=8",
      "+test=full_flux +seed=9",
      "+test=extremes +seed=10",
      "+test=registers +seed=11",
      "+test=packet_reset +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "tb/vps_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "vps_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/leman_vps/config.mk",
    "sdc": [
      "flow/constraints/leman_vps.sdc"
    ]
  },
  "goal": {
    "figure": "bench_terms",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
