// Residual collection from the eight tiles into the residual staging SRAM.
module vps_res_collect
  import vps_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     run_start,
  input  logic                     scan_en,

  input  logic [TILES-1:0]         res_valid,
  input  logic [TILES-1:0][47:0]   res_data,
  output logic [TILES-1:0]         res_credit,

  input  logic [8:0]               freed_baselines,   // baselines whose slots egress has read out
  output logic                     write_request,
  output logic [7:0]               write_address,
  output logic [47:0]              write_data,
  output logic                     write_slot_done,
  output logic [$clog2(SLOTS)-1:0] write_slot,
  input  logic                     write_grant
);

  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int ENTRY_BITS = $clog2(RES_CREDITS);
  localparam int COUNT_BITS = $clog2(RES_CREDITS + 1);

  logic [47:0]                        entry [TILES][RES_CREDITS];
  logic [TILES-1:0][ENTRY_BITS-1:0]   write_pointer;
  logic [TILES-1:0][ENTRY_BITS-1:0]   read_pointer;
  logic [TILES-1:0][COUNT_BITS-1:0]   count;
  logic [TILES-1:0][COUNT_BITS-1:0]   count_next;
  logic [TILES-1:0][8:0]              baseline;
  logic [TILES-1:0][SLOT_BITS-1:0]    slot;
  logic [TILES-1:0][CHANNEL_BITS-1:0] channel;
  logic [TILES-1:0]                   slot_ok_next;
  logic [TILES-1:0]                   last_channel;
  logic [TILES-1:0]                   ready;
  logic [TILES-1:0][47:0]             head_data;
  logic [TILES-1:0][7:0]              head_address;
  logic [TILES-1:0]                   masked_ready;
  logic [TILES-1:0]                   masked_pick;
  logic [TILES-1:0]                   plain_pick;
  logic [TILES-1:0]                   pick;
  logic [TILES-1:0]                   after_last;
  logic [TILES-1:0]                   pop;
  logic                               load;
  logic [47:0]                        pick_data;
  logic [7:0]                         pick_address;
  logic [SLOT_BITS-1:0]               pick_slot;
  logic                               pick_slot_done;

  // LANDING BUFFERS
  // Each tile holds RES_CREDITS credits, so its buffer never overflows. Every
  // entry has its own clock gate in place of a load enable.
  for (genvar t = 0; t < TILES; t++) begin : g_tile
    for (genvar e = 0; e < RES_CREDITS; e++) begin : g_entry

      logic        entry_clk;
      logic [47:0] value;

      vps_clock_gate u_gate (
        .clk         (clk),
        .enable      (res_valid[t] && write_pointer[t] == ENTRY_BITS'(e)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value <= res_data[t];
      end

      assign entry[t][e] = value;

    end
  end

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      count_next[t] = count[t];
      if (res_valid[t] && !pop[t])
        count_next[t] = count[t] + 1'b1;
      if (!res_valid[t] && pop[t])
        count_next[t] = count[t] - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      for (int t = 0; t < TILES; t++) begin
        if (res_valid[t])
          write_pointer[t] <= (write_pointer[t] == ENTRY_BITS'(RES_CREDITS - 1)) ? '0 : write_pointer[t] + 1'b1;
        if (pop[t])
          read_pointer[t] <= (read_pointer[t] == ENTRY_BITS'(RES_CREDITS - 1)) ? '0 : read_pointer[t] + 1'b1;
      end
      count <= count_next;
    end
  end

  // CREDIT RETURN
  always_ff @(posedge clk) begin
    if (!rst_n)
      res_credit <= '0;
    else
      res_credit <= pop;
  end

  // BASELINE ORDER PER TILE
  // Tile t returns baselines t, t+8, ... of the run. In the cycle after a
  // baseline ends, its tile is held off until the slot check sees the next one.
  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      slot_ok_next[t] = !(pop[t] && last_channel[t]) && (9'(baseline[t] - freed_baselines) < 9'(SLOTS));
      if (run_start)
        slot_ok_next[t] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || run_start) begin
      for (int t = 0; t < TILES; t++) begin
        baseline[t] <= 9'(t);
        slot[t] <= SLOT_BITS'(t);
        channel[t] <= '0;
      end
    end else begin
      for (int t = 0; t < TILES; t++) begin
        if (pop[t])
          channel[t] <= last_channel[t] ? '0 : channel[t] + 1'b1;
        if (pop[t] && last_channel[t]) begin
          baseline[t] <= baseline[t] + 9'(TILES);
          slot[t] <= (slot[t] >= SLOT_BITS'(SLOTS - TILES)) ? slot[t] - SLOT_BITS'(SLOTS - TILES) : slot[t] + SLOT_BITS'(TILES);
        end
      end
    end
  end

  // The ready flags are kept in flops so that the pick starts from a register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= '0;
    end else begin
      for (int t = 0; t < TILES; t++)
        ready[t] <= (count_next[t] != '0) & slot_ok_next[t];
    end
  end

  // HEAD WORDS
  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      last_channel[t] = channel[t] == CHANNEL_BITS'(CHANNELS - 1);
      head_data[t] = entry[t][read_pointer[t]];
      head_address[t] = 8'(slot[t] * CHANNELS + channel[t]);
    end
  end

  // ROUND-ROBIN PICK
  assign masked_ready = ready & after_last;
  assign masked_pick = masked_ready & (~masked_ready + 1'b1);
  assign plain_pick = ready & (~ready + 1'b1);
  assign pick = (masked_ready != '0) ? masked_pick : plain_pick;

  always_ff @(posedge clk) begin
    if (!rst_n)
      after_last <= '1;
    else if (load)
      after_last <= ~(pick | (pick - 1'b1));
  end

  always_comb begin
    pick_data = '0;
    pick_address = '0;
    pick_slot = '0;
    pick_slot_done = 1'b0;
    for (int t = 0; t < TILES; t++) begin
      pick_data = pick_data | ({48{pick[t]}} & head_data[t]);
      pick_address = pick_address | ({8{pick[t]}} & head_address[t]);
      pick_slot = pick_slot | ({SLOT_BITS{pick[t]}} & slot[t]);
      pick_slot_done = pick_slot_done | (pick[t] & last_channel[t]);
    end
  end

  // WRITE REQUEST REGISTER
  // The pick runs a cycle ahead of the SRAM arbiter, so the grant only
  // gates the load.
  assign load = (ready != '0) & (!write_request | write_grant);
  assign pop = {TILES{load}} & pick;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_request <= 1'b0;
      write_address <= '0;
      write_slot <= '0;
      write_slot_done <= 1'b0;
    end else begin
      if (load || write_grant)
        write_request <= load;
      if (load) begin
        write_address <= pick_address;
        write_slot <= pick_slot;
        write_slot_done <= pick_slot_done;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load)
      write_data <= pick_data;
  end

endmodule
