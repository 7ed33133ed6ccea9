// Channel sums, one term a cycle, with partial sums kept per channel between groups.
module vps_tile_accumulator
  import vps_pkg::*;
#(
  parameter int TERM_DELAY = 5,
  parameter int CYCLE_BITS = CHANNEL_BITS + 2
) (
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    test_enable,

  input  logic                    group_active,
  input  logic [CYCLE_BITS-1:0]   group_cycle,
  input  logic                    group_first,
  input  logic                    group_last,
  input  logic [2*TERM_BITS-1:0]  term,

  output logic                    sum_valid,
  output logic                    sum_first_channel,
  output logic [2*ACC_BITS-1:0]   sum
);

  localparam int CONTROL_BITS = CYCLE_BITS + 3;
  localparam int READ_DELAY = TERM_DELAY - 1;

  // CONTROL DELAY
  // The term of group cycle t is in the term register TERM_DELAY cycles
  // after the sequencer shows t, and the store is read one cycle earlier.
  logic [READ_DELAY-1:0][CONTROL_BITS-1:0] control_delay;
  logic                                    read_valid;
  logic                                    read_first;
  logic                                    read_last;
  logic [CYCLE_BITS-1:0]                   read_cycle;
  logic [CHANNEL_BITS-1:0]                 read_channel;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      control_delay <= '0;
    end else begin
      control_delay[0] <= {group_active, group_first, group_last, group_cycle};
      for (int stage = 1; stage < READ_DELAY; stage++) begin
        control_delay[stage] <= control_delay[stage-1];
      end
    end
  end

  assign {read_valid, read_first, read_last, read_cycle} = control_delay[READ_DELAY-1];
  assign read_channel = read_cycle[CYCLE_BITS-1:2];

  // STORE READ
  logic [2*ACC_BITS-1:0] stored;
  logic [2*ACC_BITS-1:0] base;

  always_ff @(posedge clk) begin
    base <= read_first ? '0 : stored;
  end

  // ADD
  logic                    add_valid;
  logic                    add_first_term;
  logic                    add_last_term;
  logic                    add_last;
  logic [CHANNEL_BITS-1:0] add_channel;
  logic [ACC_BITS-1:0]     term_real;
  logic [ACC_BITS-1:0]     term_imag;
  logic [ACC_BITS-1:0]     sum_real;
  logic [ACC_BITS-1:0]     sum_imag;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      add_valid <= 1'b0;
      add_first_term <= 1'b0;
      add_last_term <= 1'b0;
      add_last <= 1'b0;
      add_channel <= '0;
    end else begin
      add_valid <= read_valid;
      add_first_term <= read_cycle[1:0] == 2'd0;
      add_last_term <= read_cycle[1:0] == 2'd3;
      add_last <= read_last;
      add_channel <= read_channel;
    end
  end

  assign term_real = ACC_BITS'($signed(term[TERM_BITS-1:0]));
  assign term_imag = ACC_BITS'($signed(term[2*TERM_BITS-1:TERM_BITS]));

  always_ff @(posedge clk) begin
    sum_real <= (add_first_term ? base[ACC_BITS-1:0] : sum_real) + term_real;
    sum_imag <= (add_first_term ? base[2*ACC_BITS-1:ACC_BITS] : sum_imag) + term_imag;
  end

  assign sum = {sum_imag, sum_real};

  // WRITE BACK
  logic                    done_valid;
  logic                    done_last;
  logic [CHANNEL_BITS-1:0] done_channel;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      done_valid <= 1'b0;
      done_last <= 1'b0;
      done_channel <= '0;
    end else begin
      done_valid <= add_valid && add_last_term;
      done_last <= add_last;
      done_channel <= add_channel;
    end
  end

  vps_tile_register_file #(
    .ENTRIES (CHANNELS),
    .WIDTH   (2 * ACC_BITS)
  ) u_store (
    .clk           (clk),
    .test_enable   (test_enable),
    .write         (done_valid && !done_last),
    .write_address (done_channel),
    .write_data    (sum),
    .read_address  (read_channel),
    .read_data     (stored)
  );

  assign sum_valid = done_valid && done_last;
  assign sum_first_channel = done_channel == '0;

endmodule
