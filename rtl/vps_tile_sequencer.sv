// Group start and the order of work inside a group.
module vps_tile_sequencer
  import vps_pkg::*;
#(
  parameter int COUNT_BITS = $clog2(OP_FIFO_DEPTH + 1),
  parameter int CYCLE_BITS = CHANNEL_BITS + 2
) (
  input  logic                  clk,
  input  logic                  reset_n,

  input  logic [COUNT_BITS-1:0] fifo_count,
  input  logic                  head_first,
  input  logic                  head_last,
  input  logic                  visibility_write,
  input  logic                  residual_send,

  output logic                  pop,
  output logic                  word_valid,
  output logic [1:0]            word_slot,

  output logic                  group_active,
  output logic [CYCLE_BITS-1:0] group_cycle,
  output logic                  group_first,
  output logic                  group_last
);

  localparam logic [CYCLE_BITS-1:0] LAST_CYCLE = CYCLE_BITS'(4 * CHANNELS - 1);
  localparam logic [CYCLE_BITS-1:0] WORDS = CYCLE_BITS'(4);
  localparam logic [COUNT_BITS-1:0] GROUP_WORDS = COUNT_BITS'(4);
  localparam int LEVEL_BITS = $clog2(CHANNELS + 1);
  localparam logic [LEVEL_BITS-1:0] BASELINE = LEVEL_BITS'(CHANNELS);

  logic [LEVEL_BITS-1:0] visibility_count;   // written and not yet claimed by a last group
  logic [LEVEL_BITS-1:0] residual_claimed;   // claimed by a last group and not yet sent
  logic                  baseline_ready;
  logic                  group_start;
  logic                  group_ready;
  logic                  claim;

  // GROUP START
  assign baseline_ready = visibility_count == BASELINE && residual_claimed == '0;
  assign group_ready = fifo_count >= GROUP_WORDS && (!head_last || baseline_ready);
  assign group_start = group_ready && (!group_active || group_cycle == LAST_CYCLE);
  assign claim = group_start && head_last;
  assign pop = group_active && group_cycle < WORDS;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      group_active <= 1'b0;
      group_cycle <= '0;
      group_first <= 1'b0;
      group_last <= 1'b0;
    end else if (group_start) begin
      group_active <= 1'b1;
      group_cycle <= '0;
      group_first <= head_first;
      group_last <= head_last;
    end else if (group_active) begin
      group_active <= group_cycle != LAST_CYCLE;
      group_cycle <= group_cycle + 1'b1;
    end
  end

  // WORD REGISTER CONTROL
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      word_valid <= 1'b0;
      word_slot <= '0;
    end else begin
      word_valid <= pop;
      word_slot <= group_cycle[1:0];
    end
  end

  // BASELINE BUFFER LEVELS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      visibility_count <= '0;
      residual_claimed <= '0;
    end else begin
      visibility_count <= visibility_count + LEVEL_BITS'(visibility_write) - (claim ? BASELINE : '0);
      residual_claimed <= residual_claimed + (claim ? BASELINE : '0) - LEVEL_BITS'(residual_send);
    end
  end

endmodule
