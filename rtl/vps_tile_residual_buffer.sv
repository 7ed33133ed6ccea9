// Residual buffer, drained in channel order while residual credits remain.
module vps_tile_residual_buffer
  import vps_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  test_enable,

  input  logic                  write,
  input  logic [2*VIS_BITS-1:0] write_data,

  input  logic                  credit,
  output logic                  send,
  output logic [2*VIS_BITS-1:0] read_data
);

  localparam int POINTER_BITS = $clog2(RES_BUFFER_DEPTH);
  localparam int LEVEL_BITS = $clog2(RES_BUFFER_DEPTH + 1);
  localparam int CREDIT_BITS = $clog2(RES_CREDITS + 1);
  localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(RES_BUFFER_DEPTH - 1);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [LEVEL_BITS-1:0]   level;
  logic [CREDIT_BITS-1:0]  credits;

  assign send = level != '0 && credits != '0;

  // POINTERS AND CREDITS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      level <= '0;
      credits <= CREDIT_BITS'(RES_CREDITS);
    end else begin
      if (write) begin
        write_pointer <= write_pointer == LAST_ENTRY ? '0 : write_pointer + 1'b1;
      end
      if (send) begin
        read_pointer <= read_pointer == LAST_ENTRY ? '0 : read_pointer + 1'b1;
      end
      level <= level + LEVEL_BITS'(write) - LEVEL_BITS'(send);
      credits <= credits + CREDIT_BITS'(credit) - CREDIT_BITS'(send);
    end
  end

  // ENTRIES
  vps_tile_register_file #(
    .ENTRIES (RES_BUFFER_DEPTH),
    .WIDTH   (2 * VIS_BITS)
  ) u_entries (
    .clk           (clk),
    .test_enable   (test_enable),
    .write         (write),
    .write_address (write_pointer),
    .write_data    (write_data),
    .read_address  (read_pointer),
    .read_data     (read_data)
  );

endmodule
