{
  "top": "vps_tile",
  "files": [
    "rtl/vps_pkg.sv",
    "rtl/vps_clock_gate.sv",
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
    "rtl/vps_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "leman_vps_tb",
    "files": [
      "rtl/vps_sram_256x128.sv",
      "rtl/vps_sram_256x64.sv",
      "rtl/vps_bus_stage.sv",
      "rtl/vps_delay.sv",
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
      "rtl/leman_vps.sv",
      "tb/vps_model_pkg.sv",
      "tb/leman_vps_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_tile_0",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/vps_tile/config.mk",
    "sdc": [
      "flow/constraints/vps_tile.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
