// Scan shift testbench for the gate-level netlists of vps_tile and leman_vps.
`timescale 1ns/1ps
module scan_flush_tb;
  parameter int CYCLES = 4096;
  parameter int RESET_CYCLES = 24;

`ifdef LEMAN_VPS
  localparam int CHAINS = 8;
`else
  localparam int CHAINS = 4;
`endif

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] stimulus [CYCLES];

  // Shift clock, 5 ns
  always #2.5 clk = ~clk;

  // DESIGN
  // Data inputs are held low. In shift both clocks of the top run together.
`ifdef LEMAN_VPS
  leman_vps dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .irq            (),
    .s_vis_tdata    (64'd0),
    .s_vis_tvalid   (1'b0),
    .s_vis_tready   (),
    .s_vis_tlast    (1'b0),
    .m_res_tdata    (),
    .m_res_tvalid   (),
    .m_res_tready   (1'b0),
    .m_res_tlast    (),
    .s_tab_tdata    (128'd0),
    .s_tab_tdest    (2'd0),
    .s_tab_tvalid   (1'b0),
    .s_tab_tready   (),
    .s_tab_tlast    (1'b0),
    .s_axil_aclk    (clk),
    .s_axil_aresetn (rst_n),
    .s_axil_awaddr  (12'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (),
    .s_axil_bresp   (),
    .s_axil_bvalid  (),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  (12'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .s_axil_rvalid  (),
    .s_axil_rready  (1'b0),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`else
  vps_tile dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .op_valid   (1'b0),
    .op_data    (128'd0),
    .op_credit  (),
    .vis_valid  (1'b0),
    .vis_data   (48'd0),
    .vis_credit (),
    .res_valid  (),
    .res_data   (),
    .res_credit (1'b0),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // SHIFT
  // Each cycle records scan_out before the next bit goes in, so a chain of
  // length L returns bit t of the stimulus in line t + L of the response.
  initial begin : shift
    string stimulus_file;
    string response_file;
    int    response;

    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file)) begin
      $fatal(1, "scan_flush_tb: +stimulus= and +response= are required");
    end
    $readmemb(stimulus_file, stimulus);
    response = $fopen(response_file, "w");
    if (response == 0) begin
      $fatal(1, "scan_flush_tb: cannot write %s", response_file);
    end

    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    scan_en = 1'b1;
    @(negedge clk);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      $fdisplay(response, "%b", scan_out);
      scan_in = stimulus[cycle];
      @(negedge clk);
    end
    $fclose(response);
    $display("scan_flush_tb: %0d shift cycles", CYCLES);
    $finish;
  end
endmodule
