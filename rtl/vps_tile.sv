// Tile that predicts and subtracts the sky model for one baseline at a time.
module vps_tile
  import vps_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  op_valid,
  input  logic [OP_BITS-1:0]    op_data,
  output logic                  op_credit,

  input  logic                  vis_valid,
  input  logic [2*VIS_BITS-1:0] vis_data,
  output logic                  vis_credit,

  output logic                  res_valid,
  output logic [2*VIS_BITS-1:0] res_data,
  input  logic                  res_credit,

  input  logic                  scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]            scan_in,   // stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]            scan_out
);

  localparam int COUNT_BITS = $clog2(OP_FIFO_DEPTH + 1);
  localparam int CYCLE_BITS = CHANNEL_BITS + 2;
  localparam int DIGITS = PHASOR_BITS / 2;

  // Word register, loop register and the three flux-product stages lie
  // between the sequencer's group cycle and the term register.
  localparam int TERM_DELAY = 5;

  assign scan_out = '0;

  // PORT REGISTERS
  logic                  reset_n;
  logic                  op_valid_q;
  logic [OP_BITS-1:0]    op_data_q;
  logic                  vis_valid_q;
  logic [2*VIS_BITS-1:0] vis_data_q;
  logic                  res_credit_q;
  logic                  pop;
  logic                  visibility_read;
  logic                  residual_send;
  logic [2*VIS_BITS-1:0] residual_read_data;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    op_data_q <= op_data;
    vis_data_q <= vis_data;
    res_data <= residual_read_data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      op_valid_q <= 1'b0;
      vis_valid_q <= 1'b0;
      res_credit_q <= 1'b0;
      op_credit <= 1'b0;
      vis_credit <= 1'b0;
      res_valid <= 1'b0;
    end else begin
      op_valid_q <= op_valid;
      vis_valid_q <= vis_valid;
      res_credit_q <= res_credit;
      op_credit <= pop;
      vis_credit <= visibility_read;
      res_valid <= residual_send;
    end
  end

  // OPERAND FIFO
  logic [COUNT_BITS-1:0] fifo_count;
  logic                  head_first;
  logic                  head_last;
  logic [OP_BITS-1:0]    word;

  vps_tile_operand_fifo u_operand_fifo (
    .clk         (clk),
    .reset_n     (reset_n),
    .test_enable (scan_en),
    .push        (op_valid_q),
    .push_data   (op_data_q),
    .pop         (pop),
    .count       (fifo_count),
    .head_first  (head_first),
    .head_last   (head_last),
    .word        (word)
  );

  // SEQUENCER
  logic                  word_valid;
  logic [1:0]            word_slot;
  logic                  group_active;
  logic [CYCLE_BITS-1:0] group_cycle;
  logic                  group_first;
  logic                  group_last;

  vps_tile_sequencer u_sequencer (
    .clk              (clk),
    .reset_n          (reset_n),
    .fifo_count       (fifo_count),
    .head_first       (head_first),
    .head_last        (head_last),
    .visibility_write (vis_valid_q),
    .residual_send    (residual_send),
    .pop              (pop),
    .word_valid       (word_valid),
    .word_slot        (word_slot),
    .group_active     (group_active),
    .group_cycle      (group_cycle),
    .group_first      (group_first),
    .group_last       (group_last)
  );

  // RECURSION
  logic [2*PHASOR_BITS-1:0] phasor;
  logic [DIGITS-1:0]        flux_negate;
  logic [DIGITS-1:0]        flux_times_one;
  logic [DIGITS-1:0]        flux_times_two;
  logic                     flux_top;

  vps_tile_recursion u_recursion (
    .clk            (clk),
    .reset_n        (reset_n),
    .test_enable    (scan_en),
    .word_valid     (word_valid),
    .word_slot      (word_slot),
    .start_phasor   ({word[OP_P0_IM +: PHASOR_BITS], word[OP_P0_RE +: PHASOR_BITS]}),
    .step_phasor    ({word[OP_STEP_IM +: PHASOR_BITS], word[OP_STEP_RE +: PHASOR_BITS]}),
    .flux           (word[OP_FLUX +: FLUX_BITS]),
    .phasor         (phasor),
    .flux_negate    (flux_negate),
    .flux_times_one (flux_times_one),
    .flux_times_two (flux_times_two),
    .flux_top       (flux_top)
  );

  // FLUX PRODUCT
  logic [2*TERM_BITS-1:0] term;

  vps_tile_flux_product u_flux_product (
    .clk            (clk),
    .phasor         (phasor),
    .flux_negate    (flux_negate),
    .flux_times_one (flux_times_one),
    .flux_times_two (flux_times_two),
    .flux_top       (flux_top),
    .term           (term)
  );

  // ACCUMULATOR
  logic                  sum_valid;
  logic                  sum_first_channel;
  logic [2*ACC_BITS-1:0] sum;

  vps_tile_accumulator #(
    .TERM_DELAY (TERM_DELAY)
  ) u_accumulator (
    .clk               (clk),
    .reset_n           (reset_n),
    .test_enable       (scan_en),
    .group_active      (group_active),
    .group_cycle       (group_cycle),
    .group_first       (group_first),
    .group_last        (group_last),
    .term              (term),
    .sum_valid         (sum_valid),
    .sum_first_channel (sum_first_channel),
    .sum               (sum)
  );

  // VISIBILITY BUFFER
  logic [2*VIS_BITS-1:0] visibility;

  vps_tile_visibility_buffer u_visibility_buffer (
    .clk         (clk),
    .reset_n     (reset_n),
    .test_enable (scan_en),
    .write       (vis_valid_q),
    .write_data  (vis_data_q),
    .read        (visibility_read),
    .read_data   (visibility)
  );

  // GAIN APPLY
  logic                  residual_write;
  logic [2*VIS_BITS-1:0] residual;

  vps_tile_gain_apply u_gain_apply (
    .clk               (clk),
    .reset_n           (reset_n),
    .test_enable       (scan_en),
    .gain_capture      (word_valid && word_slot == 2'd0 && word[OP_LAST]),
    .gain              ({word[OP_GAIN_IM +: PHASOR_BITS], word[OP_GAIN_RE +: PHASOR_BITS]}),
    .sum_valid         (sum_valid),
    .sum_first_channel (sum_first_channel),
    .sum               (sum),
    .visibility_read   (visibility_read),
    .visibility        (visibility),
    .residual_write    (residual_write),
    .residual          (residual)
  );

  // RESIDUAL BUFFER
  vps_tile_residual_buffer u_residual_buffer (
    .clk         (clk),
    .reset_n     (reset_n),
    .test_enable (scan_en),
    .write       (residual_write),
    .write_data  (residual),
    .credit      (res_credit_q),
    .send        (residual_send),
    .read_data   (residual_read_data)
  );

endmodule
