// AXI4-Lite slave that passes one register access at a time to the core clock.
module vps_axil_slave (
  input  logic        s_axil_aclk,
  input  logic        s_axil_aresetn,
  input  logic        core_rst_n,        // strip copy of the core reset, on clk
  input  logic        core_stage_rst_n,  // its first stage, a clk cycle earlier
  output logic        axil_rst_n,        // s_axil_aresetn registered, for the clk side
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axil_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        req,
  output logic        req_write,
  output logic [9:0]  req_word,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_wstrb,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_error
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic write_ready;
  logic read_ready;
  logic channel_idle;
  logic write_pair_valid;
  logic write_accept;
  logic read_accept;
  logic access_accept;
  logic core_abort;
  logic request_done;
  logic write_done;
  logic read_done;
  logic [1:0] done_response;
  logic [31:0] done_data;

  // RESET FOR THE REGISTERS
  // The port is budgeted to arrive after the next clk edge, so the clk side
  // takes this registered copy. The channel registers below stay on the port
  // itself, so that an access offered in the first cycle after the reset is
  // taken at once.
  always_ff @(posedge s_axil_aclk) begin
    axil_rst_n <= s_axil_aresetn;
  end

  assign s_axil_awready = write_ready;
  assign s_axil_wready = write_ready;
  assign s_axil_arready = read_ready;

  // ACCEPT
  // Ready is raised one cycle after the valids are seen, so that it comes from a
  // register and a write that arrives together with a read is taken first.
  // Both reset stages gate it: a ready raised at the s_axil_aclk edge before
  // the core enters reset would otherwise still be high at the next one, inside
  // the reset, when that comes an odd number of clk edges after rst_n is sampled.
  assign write_pair_valid = s_axil_awvalid & s_axil_wvalid;
  assign channel_idle = ~write_ready & ~read_ready & ~req & ~s_axil_bvalid & ~s_axil_rvalid & ~ack
                        & core_rst_n & core_stage_rst_n;
  assign write_accept = write_ready & write_pair_valid;
  assign read_accept = read_ready & s_axil_arvalid;
  assign access_accept = write_accept | read_accept;

  always_ff @(posedge s_axil_aclk) begin
    if (!s_axil_aresetn) begin
      write_ready <= 1'b0;
      read_ready <= 1'b0;
    end else begin
      write_ready <= channel_idle & write_pair_valid;
      read_ready <= channel_idle & s_axil_arvalid & ~write_pair_valid;
    end
  end

  // REQUEST
  // The core reset clears req. An access accepted while the core is in reset,
  // or still waiting for ack when the reset comes, is answered with SLVERR here.
  assign core_abort = ~core_rst_n & (req | access_accept);
  assign request_done = (req & ack) | core_abort;
  assign write_done = request_done & (req ? req_write : write_accept);
  assign read_done = request_done & ~(req ? req_write : write_accept);
  assign done_response = (core_abort | ack_error) ? RESP_SLVERR : RESP_OKAY;
  assign done_data = core_abort ? 32'd0 : ack_rdata;

  always_ff @(posedge s_axil_aclk) begin
    if (!s_axil_aresetn || !core_rst_n)
      req <= 1'b0;
    else if (access_accept)
      req <= 1'b1;
    else if (ack)
      req <= 1'b0;
  end

  always_ff @(posedge s_axil_aclk) begin
    if (access_accept) begin
      req_write <= write_accept;
      req_word <= write_accept ? s_axil_awaddr[11:2] : s_axil_araddr[11:2];
      req_wdata <= s_axil_wdata;
      req_wstrb <= s_axil_wstrb;
    end
  end

  // WRITE RESPONSE
  always_ff @(posedge s_axil_aclk) begin
    if (!s_axil_aresetn) begin
      s_axil_bvalid <= 1'b0;
      s_axil_bresp <= RESP_OKAY;
    end else if (write_done) begin
      s_axil_bvalid <= 1'b1;
      s_axil_bresp <= done_response;
    end else if (s_axil_bready) begin
      s_axil_bvalid <= 1'b0;
    end
  end

  // READ RESPONSE
  always_ff @(posedge s_axil_aclk) begin
    if (!s_axil_aresetn) begin
      s_axil_rvalid <= 1'b0;
      s_axil_rresp <= RESP_OKAY;
      s_axil_rdata <= 32'd0;
    end else if (read_done) begin
      s_axil_rvalid <= 1'b1;
      s_axil_rresp <= done_response;
      s_axil_rdata <= done_data;
    end else if (s_axil_rready) begin
      s_axil_rvalid <= 1'b0;
    end
  end

endmodule
