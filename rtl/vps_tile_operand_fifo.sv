// Operand FIFO with a registered read port.
module vps_tile_operand_fifo
  import vps_pkg::*;
#(
  parameter int COUNT_BITS = $clog2(OP_FIFO_DEPTH + 1)
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  test_enable,

  input  logic                  push,
  input  logic [OP_BITS-1:0]    push_data,

  input  logic                  pop,
  output logic [COUNT_BITS-1:0] count,
  output logic                  head_first,
  output logic                  head_last,
  output logic [OP_BITS-1:0]    word
);

  localparam int POINTER_BITS = $clog2(OP_FIFO_DEPTH);
  localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(OP_FIFO_DEPTH - 1);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [OP_BITS-1:0]      head;
  logic                    word_clk;

  // POINTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer == LAST_ENTRY ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer == LAST_ENTRY ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  // ENTRIES
  vps_tile_register_file #(
    .ENTRIES (OP_FIFO_DEPTH),
    .WIDTH   (OP_BITS)
  ) u_entries (
    .clk           (clk),
    .test_enable   (test_enable),
    .write         (push),
    .write_address (write_pointer),
    .write_data    (push_data),
    .read_address  (read_pointer),
    .read_data     (head)
  );

  assign head_first = head[OP_FIRST];
  assign head_last = head[OP_LAST];

  // WORD REGISTER
  vps_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (test_enable),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= head;
  end

endmodule
