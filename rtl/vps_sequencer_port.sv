// Registered control port of one table SRAM, a read taking precedence over a write.
module vps_sequencer_port (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       read_request,
  input  logic [7:0] read_address,
  input  logic       write_request,
  input  logic [7:0] write_address,
  output logic       enable,
  output logic       write,
  output logic [7:0] address
);

  // The address is reset and held between accesses, so that the macro never
  // sees an unknown address.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      write <= 1'b0;
      address <= 8'd0;
    end else begin
      enable <= read_request | write_request;
      write <= write_request & ~read_request;
      if (read_request)
        address <= read_address;
      else if (write_request)
        address <= write_address;
    end
  end

endmodule
