// Visibility stream intake into the slots of the visibility staging SRAM.
module vps_vis_ingest
  import vps_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        early_rst_n,       // first reset stage, a cycle ahead of rst_n

  input  logic [63:0] s_vis_tdata,
  input  logic        s_vis_tvalid,
  output logic        s_vis_tready,
  input  logic        s_vis_tlast,

  input  logic        slot_free,         // the slot under write holds no unread baseline
  output logic        write_request,
  output logic [7:0]  write_address,
  output logic [47:0] write_data,
  output logic        write_slot_done,   // word is the last channel of its baseline
  input  logic        write_grant,

  output logic        vis_error
);

  localparam int STAGE_LAST = SLOTS * CHANNELS - 1;

  logic                    ready_q;
  logic                    accept;
  logic                    head_load;
  logic                    head_valid;
  logic [47:0]             head_data;
  logic                    head_last;
  logic                    spare_valid;
  logic [47:0]             spare_data;
  logic                    spare_last;
  logic [CHANNEL_BITS-1:0] channel;
  logic [7:0]              address;
  logic                    last_channel;
  logic                    unused_upper;

  // PORT REGISTERS
  // The head register feeds the staging port, and the spare register catches
  // the beat that arrives in the cycle after the head stalls, so that tready
  // can come from a flop.
  assign accept = s_vis_tvalid & ready_q;
  assign head_load = !head_valid | write_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (head_load)
        head_valid <= spare_valid | accept;
      spare_valid <= !head_load & (spare_valid | accept);
    end
  end

  // tready falls on the first reset stage, so that no beat is taken at the
  // edge where the rest of the unit enters reset.
  always_ff @(posedge clk) begin
    if (!early_rst_n || !rst_n)
      ready_q <= 1'b0;
    else
      ready_q <= head_load | !(spare_valid | accept);
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_data <= spare_valid ? spare_data : s_vis_tdata[47:0];
      head_last <= spare_valid ? spare_last : s_vis_tlast;
    end
    if (ready_q) begin
      spare_data <= s_vis_tdata[47:0];
      spare_last <= s_vis_tlast;
    end
  end

  assign s_vis_tready = ready_q;
  assign unused_upper = ^s_vis_tdata[63:48];

  // SLOT ADDRESS
  assign last_channel = channel == CHANNEL_BITS'(CHANNELS - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      channel <= '0;
      address <= '0;
    end else if (write_grant) begin
      channel <= last_channel ? '0 : channel + 1'b1;
      address <= (address == 8'(STAGE_LAST)) ? 8'd0 : address + 8'd1;
    end
  end

  // TLAST CHECK
  always_ff @(posedge clk) begin
    if (!rst_n)
      vis_error <= 1'b0;
    else
      vis_error <= write_grant & (head_last != last_channel);
  end

  // STAGING REQUEST
  assign write_request = head_valid & slot_free;
  assign write_address = address;
  assign write_data = head_data;
  assign write_slot_done = last_channel;

endmodule
