// Register file with one clock gate per entry and a combinational read port.
module vps_tile_register_file #(
  parameter int ENTRIES = 16,
  parameter int WIDTH = 48,
  parameter int ADDRESS_BITS = $clog2(ENTRIES)
) (
  input  logic                    clk,
  input  logic                    test_enable,
  input  logic                    write,
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic [WIDTH-1:0]        write_data,
  input  logic [ADDRESS_BITS-1:0] read_address,
  output logic [WIDTH-1:0]        read_data
);

  logic [WIDTH-1:0] entry [ENTRIES];

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry

    logic             entry_clk;
    logic [WIDTH-1:0] value;

    vps_clock_gate u_gate (
      .clk         (clk),
      .enable      (write && write_address == ADDRESS_BITS'(i)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= write_data;
    end

    assign entry[i] = value;

  end

  assign read_data = entry[read_address];

endmodule
