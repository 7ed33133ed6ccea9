// Visibility buffer, written in arrival order and read in channel order.
module vps_tile_visibility_buffer
  import vps_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  test_enable,

  input  logic                  write,
  input  logic [2*VIS_BITS-1:0] write_data,

  input  logic                  read,
  output logic [2*VIS_BITS-1:0] read_data
);

  localparam int POINTER_BITS = $clog2(VIS_BUFFER_DEPTH);
  localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(VIS_BUFFER_DEPTH - 1);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [2*VIS_BITS-1:0]   entry_data;
  logic                    read_clk;

  // POINTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer == LAST_ENTRY ? '0 : write_pointer + 1'b1;
      end
      if (read) begin
        read_pointer <= read_pointer == LAST_ENTRY ? '0 : read_pointer + 1'b1;
      end
    end
  end

  // ENTRIES
  vps_tile_register_file #(
    .ENTRIES (VIS_BUFFER_DEPTH),
    .WIDTH   (2 * VIS_BITS)
  ) u_entries (
    .clk           (clk),
    .test_enable   (test_enable),
    .write         (write),
    .write_address (write_pointer),
    .write_data    (write_data),
    .read_address  (read_pointer),
    .read_data     (entry_data)
  );

  // READ REGISTER
  vps_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= entry_data;
  end

endmodule
