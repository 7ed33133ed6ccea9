// Visibility distribution from the staging SRAM to the tiles, with the SRAM port.
module vps_vis_dist
  import vps_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             run_start,
  input  logic             run_active,
  input  logic [7:0]       run_nb_m1,

  output logic             slot_free,
  input  logic             write_request,
  input  logic [7:0]       write_address,
  input  logic [47:0]      write_data,
  input  logic             write_slot_done,
  output logic             write_grant,

  output logic             stage_enable,
  output logic             stage_write,
  output logic [7:0]       stage_address,
  output logic [63:0]      stage_write_data,
  input  logic [63:0]      stage_read_data,

  output logic [47:0]      west_vis_data,
  output logic [3:0]       west_vis_valid,
  output logic [47:0]      east_vis_data,
  output logic [3:0]       east_vis_valid,
  input  logic [TILES-1:0] vis_credit
);

  localparam int STAGE_LAST = SLOTS * CHANNELS - 1;
  localparam int FILL_BITS = $clog2(SLOTS + 1);
  localparam int CREDIT_BITS = $clog2(CHANNELS + 1);
  localparam int TILE_BITS = $clog2(TILES);

  logic                              read_request;
  logic                              read_grant;
  logic                              write_turn;
  logic                              slot_ready;
  logic [FILL_BITS-1:0]              filled;
  logic [FILL_BITS-1:0]              filled_next;
  logic                              slot_written;
  logic                              slot_read;
  logic                              sending;
  logic [7:0]                        baseline;
  logic [TILE_BITS-1:0]              tile;
  logic [CHANNEL_BITS-1:0]           channel;
  logic                              last_channel;
  logic [7:0]                        read_address;
  logic [TILES-1:0][CREDIT_BITS-1:0] credit;
  logic [TILES-1:0][CREDIT_BITS-1:0] credit_next;
  logic [TILES-1:0]                  credit_ok;
  logic [TILES-1:0]                  take;
  logic                              read_valid_1;
  logic                              read_valid_2;
  logic [TILE_BITS-1:0]              read_tile_1;
  logic [TILE_BITS-1:0]              read_tile_2;
  logic                              capture_west;
  logic                              capture_east;
  logic                              west_clk;
  logic                              east_clk;
  logic [47:0]                       stage_data;
  logic                              unused_upper;

  // SRAM ARBITER
  // On a conflict the side that lost the previous conflict wins.
  assign read_request = sending & run_active & slot_ready & credit_ok[tile];
  assign write_grant = write_request & (!read_request | write_turn);
  assign read_grant = read_request & (!write_request | !write_turn);

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_turn <= 1'b1;
    else if (write_request && read_request)
      write_turn <= !write_turn;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_enable <= 1'b0;
      stage_write <= 1'b0;
      stage_address <= '0;
    end else begin
      stage_enable <= write_grant | read_grant;
      stage_write <= write_grant;
      if (write_grant)
        stage_address <= write_address;
      else if (read_grant)
        stage_address <= read_address;
    end
  end

  always_ff @(posedge clk) begin
    stage_data <= write_data;
  end

  assign stage_write_data = {16'd0, stage_data};

  // SLOT ACCOUNTING
  assign slot_written = write_grant & write_slot_done;
  assign slot_read = read_grant & last_channel;

  always_comb begin
    filled_next = filled;
    if (slot_written && !slot_read)
      filled_next = filled + 1'b1;
    if (!slot_written && slot_read)
      filled_next = filled - 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled <= '0;
      slot_free <= 1'b0;
      slot_ready <= 1'b0;
    end else begin
      filled <= filled_next;
      slot_free <= filled_next != FILL_BITS'(SLOTS);
      slot_ready <= filled_next != '0;
    end
  end

  // READ ORDER
  assign last_channel = channel == CHANNEL_BITS'(CHANNELS - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sending <= 1'b0;
      baseline <= '0;
      tile <= '0;
      channel <= '0;
    end else if (run_start) begin
      sending <= 1'b1;
      baseline <= '0;
      tile <= '0;
      channel <= '0;
    end else if (read_grant) begin
      channel <= last_channel ? '0 : channel + 1'b1;
      if (last_channel) begin
        sending <= baseline != run_nb_m1;
        baseline <= baseline + 1'b1;
        tile <= tile + 1'b1;
      end
    end
  end

  // Slots are taken in arrival order, so the read address runs on across runs.
  always_ff @(posedge clk) begin
    if (!rst_n)
      read_address <= '0;
    else if (read_grant)
      read_address <= (read_address == 8'(STAGE_LAST)) ? 8'd0 : read_address + 8'd1;
  end

  // TILE CREDITS
  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      take[t] = read_grant & (tile == TILE_BITS'(t));
      credit_next[t] = credit[t];
      if (vis_credit[t] && !take[t])
        credit_next[t] = credit[t] + 1'b1;
      if (!vis_credit[t] && take[t])
        credit_next[t] = credit[t] - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int t = 0; t < TILES; t++) begin
        credit[t] <= CREDIT_BITS'(CHANNELS);
        credit_ok[t] <= 1'b1;
      end
    end else begin
      for (int t = 0; t < TILES; t++) begin
        credit[t] <= credit_next[t];
        credit_ok[t] <= credit_next[t] != '0;
      end
    end
  end

  // READ PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_1 <= 1'b0;
      read_valid_2 <= 1'b0;
    end else begin
      read_valid_1 <= read_grant;
      read_valid_2 <= read_valid_1;
    end
  end

  always_ff @(posedge clk) begin
    read_tile_1 <= tile;
    read_tile_2 <= read_tile_1;
  end

  // BUS REGISTERS
  assign capture_west = read_valid_2 & (read_tile_2 < TILE_BITS'(TILES_PER_FEEDER));
  assign capture_east = read_valid_2 & (read_tile_2 >= TILE_BITS'(TILES_PER_FEEDER));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_vis_valid <= '0;
      east_vis_valid <= '0;
    end else begin
      west_vis_valid <= {4{capture_west}} & (4'b0001 << read_tile_2[1:0]);
      east_vis_valid <= {4{capture_east}} & (4'b0001 << read_tile_2[1:0]);
    end
  end

  vps_clock_gate u_west_gate (
    .clk         (clk),
    .enable      (capture_west),
    .test_enable (scan_en),
    .gated_clk   (west_clk)
  );

  vps_clock_gate u_east_gate (
    .clk         (clk),
    .enable      (capture_east),
    .test_enable (scan_en),
    .gated_clk   (east_clk)
  );

  always_ff @(posedge west_clk) begin
    west_vis_data <= stage_read_data[47:0];
  end

  always_ff @(posedge east_clk) begin
    east_vis_data <= stage_read_data[47:0];
  end

  assign unused_upper = ^stage_read_data[63:48];

endmodule
