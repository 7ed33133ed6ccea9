// Leaves the AXI4-Lite write response code without its reset, as a bad case for the four-state check.
module xcheck_unreset_bresp;

  // Forced unknown through reset and released with the reset, so the register
  // keeps the unknown value until its first write response.
  initial begin
    force xcheck_tb.dut.u_axil_slave.s_axil_bresp = 2'bxx;
    wait (xcheck_tb.s_axil_aresetn === 1'b1);
    release xcheck_tb.dut.u_axil_slave.s_axil_bresp;
  end

endmodule
