// Four-state check that no control output of leman_vps is unknown once reset is released.
`timescale 1ns/1ps
module xcheck_tb;
  import vps_pkg::*;

  parameter int IDLE_CYCLES = 256;
  parameter int RESET_CYCLES = 24;
  parameter int LIMIT_CYCLES = 20000;

  localparam real PERIOD_NS = 0.943;
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_NB = 12'h010;
  localparam logic [11:0] REG_NS = 12'h014;
  localparam logic [11:0] REG_RHO = 12'h018;
  localparam logic [11:0] REG_RUN_CYCLES = 12'h01C;

  // PORTS
  logic         clk = 1'b0;
  logic         s_axil_aclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         s_axil_aresetn = 1'b0;
  logic         irq;
  logic [63:0]  s_vis_tdata = '0;
  logic         s_vis_tvalid = 1'b0;
  logic         s_vis_tready;
  logic         s_vis_tlast = 1'b0;
  logic [63:0]  m_res_tdata;
  logic         m_res_tvalid;
  logic         m_res_tready = 1'b1;
  logic         m_res_tlast;
  logic [127:0] s_tab_tdata = '0;
  logic [1:0]   s_tab_tdest = '0;
  logic         s_tab_tvalid = 1'b0;
  logic         s_tab_tready;
  logic         s_tab_tlast = 1'b0;
  logic [11:0]  s_axil_awaddr = '0;
  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_wvalid = 1'b0;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready = 1'b1;
  logic [11:0]  s_axil_araddr = '0;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 1'b1;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  leman_vps dut (.*);

  // CLOCKS
  // Both clocks come from one process, so that their rising edges fall in the same time step.
  initial begin : clocks
    forever begin
      clk = 1'b1;
      s_axil_aclk = 1'b1;
      #(PERIOD_NS / 2) clk = 1'b0;
      #(PERIOD_NS / 2) clk = 1'b1;
      s_axil_aclk = 1'b0;
      #(PERIOD_NS / 2) clk = 1'b0;
      #(PERIOD_NS / 2);
    end
  end

  int cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic after_edge();
    #(PERIOD_NS / 8);
  endtask

  // MONITOR
  // Control outputs must be 0 or 1 at every clk edge from the release of reset.
  // Data outputs are judged only while their valid is high.
  localparam int SIGNALS = 15;
  bit          checking = 1'b0;
  int          checked = 0;
  int          unknown_count [SIGNALS];
  int          first_unknown [SIGNALS];
  string       names [SIGNALS];
  int          widths [SIGNALS];
  logic [63:0] sampled [SIGNALS];
  logic        judged [SIGNALS];

  initial begin
    names = '{"s_vis_tready", "m_res_tvalid", "m_res_tlast", "s_tab_tready", "s_axil_awready", "s_axil_wready",
              "s_axil_bvalid", "s_axil_bresp", "s_axil_arready", "s_axil_rvalid", "s_axil_rresp", "irq",
              "scan_out", "m_res_tdata (valid)", "s_axil_rdata (valid)"};
    widths = '{1, 1, 1, 1, 1, 1, 1, 2, 1, 1, 2, 1, 8, 64, 32};
    foreach (unknown_count[k]) begin
      unknown_count[k] = 0;
      first_unknown[k] = -1;
    end
  end

  always @(posedge clk) begin : monitor
    if (checking) begin
      sampled = '{64'(s_vis_tready), 64'(m_res_tvalid), 64'(m_res_tlast), 64'(s_tab_tready), 64'(s_axil_awready),
                  64'(s_axil_wready), 64'(s_axil_bvalid), 64'(s_axil_bresp), 64'(s_axil_arready),
                  64'(s_axil_rvalid), 64'(s_axil_rresp), 64'(irq), 64'(scan_out), m_res_tdata,
                  64'(s_axil_rdata)};
      judged = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1,
                 m_res_tvalid === 1'b1, s_axil_rvalid === 1'b1};
      for (int k = 0; k < SIGNALS; k++) begin
        if (judged[k] && $isunknown(sampled[k])) begin
          if (unknown_count[k] == 0) begin
            string bits;
            bits = "";
            for (int bit_index = widths[k] - 1; bit_index >= 0; bit_index--)
              bits = {bits, $sformatf("%b", sampled[k][bit_index])};
            first_unknown[k] = checked;
            $display("xcheck: %s is %s at cycle %0d after reset", names[k], bits, checked);
          end
          unknown_count[k]++;
        end
      end
      checked++;
    end
  end

  // AXI4-LITE MASTER
  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge s_axil_aclk);
    after_edge();
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    do @(posedge s_axil_aclk); while (s_axil_awready !== 1'b1);
    after_edge();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_awaddr = '0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    do @(posedge s_axil_aclk); while (s_axil_bvalid !== 1'b1);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    @(posedge s_axil_aclk);
    after_edge();
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    do @(posedge s_axil_aclk); while (s_axil_arready !== 1'b1);
    after_edge();
    s_axil_arvalid = 1'b0;
    s_axil_araddr = '0;
    do @(posedge s_axil_aclk); while (s_axil_rvalid !== 1'b1);
    data = s_axil_rdata;
  endtask

  // STREAMS
  task automatic table_packet(input logic [1:0] dest, input logic [127:0] entries [], input int count);
    for (int k = 0; k < count; k++) begin
      after_edge();
      s_tab_tdata = entries[k];
      s_tab_tdest = dest;
      s_tab_tlast = (k == count - 1);
      s_tab_tvalid = 1'b1;
      do @(posedge clk); while (s_tab_tready !== 1'b1);
    end
    after_edge();
    s_tab_tvalid = 1'b0;
    s_tab_tlast = 1'b0;
    s_tab_tdata = '0;
    s_tab_tdest = '0;
  endtask

  task automatic visibilities(input int baselines);
    for (int k = 0; k < baselines * CHANNELS; k++) begin
      after_edge();
      s_vis_tdata = {16'd0, 24'(k * 977 - 5000), 24'(k * 1511 + 300)};
      s_vis_tlast = (k % CHANNELS == CHANNELS - 1);
      s_vis_tvalid = 1'b1;
      do @(posedge clk); while (s_vis_tready !== 1'b1);
    end
    after_edge();
    s_vis_tvalid = 1'b0;
    s_vis_tlast = 1'b0;
    s_vis_tdata = '0;
  endtask

  int residuals = 0;
  always @(posedge clk)
    if (m_res_tvalid === 1'b1 && m_res_tready)
      residuals <= residuals + 1;

  // SEQUENCE
  // Idle after reset, then one short run (two gains, one baseline, one
  // source, one baseline of visibilities, START with SWAP and IRQ_EN), then
  // each reset alone.
  initial begin : sequence_main
    logic [127:0] entries [];
    logic [31:0]  data;
    int           failures;

    repeat (RESET_CYCLES) @(posedge clk);
    after_edge();
    rst_n = 1'b1;
    s_axil_aresetn = 1'b1;
    @(posedge clk);
    checking = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);
    $display("xcheck: %0d idle cycles after reset checked", checked);

    reg_read(REG_ID, data);
    $display("xcheck: ID reads %h", data);
    entries = new[2];
    entries[0] = {92'd0, 18'sd3000, 18'sd100000};
    entries[1] = {92'd0, -18'sd2000, 18'sd120000};
    table_packet(2'd1, entries, 2);
    entries = new[1];
    entries[0] = {16'd0, 8'd1, 8'd0, 32'sd40000, -32'sd250000, 32'sd180000};
    table_packet(2'd0, entries, 1);
    entries[0] = {50'd0, 18'd50000, 20'sd300, -20'sd20000, 20'sd30000};
    table_packet(2'd2, entries, 1);
    reg_write(REG_NB, 32'd0);
    reg_write(REG_NS, 32'd0);
    reg_write(REG_RHO, 32'd65536);
    fork
      visibilities(1);
      reg_write(REG_CTRL, 32'h0000_0103);
    join
    while (irq !== 1'b1 && cycle < LIMIT_CYCLES)
      @(posedge clk);
    reg_read(REG_STATUS, data);
    $display("xcheck: run done at cycle %0d, %0d residuals, STATUS %h", cycle, residuals, data);
    reg_read(REG_RUN_CYCLES, data);
    $display("xcheck: RUN_CYCLES %0d", data);
    reg_write(REG_STATUS, 32'h0000_0004);
    repeat (64) @(posedge clk);

    // Each reset alone, with the other side running
    after_edge();
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    after_edge();
    rst_n = 1'b1;
    repeat (64) @(posedge clk);
    @(posedge s_axil_aclk);
    after_edge();
    s_axil_aresetn = 1'b0;
    repeat (4) @(posedge s_axil_aclk);
    after_edge();
    s_axil_aresetn = 1'b1;
    repeat (64) @(posedge clk);
    reg_read(REG_ID, data);
    $display("xcheck: each reset alone, then ID reads %h", data);
    repeat (16) @(posedge clk);
    checking = 1'b0;

    // VERDICT
    failures = 0;
    for (int k = 0; k < SIGNALS; k++) begin
      if (unknown_count[k] != 0) begin
        $display("xcheck: %s unknown in %0d of %0d cycles, first at cycle %0d", names[k], unknown_count[k],
                 checked, first_unknown[k]);
        failures++;
      end
    end
    if (residuals != CHANNELS || irq !== 1'b0) begin
      $display("xcheck: the run did not finish as expected (%0d residuals, irq %b)", residuals, irq);
      failures++;
    end
    $display("xcheck: %0d cycles checked, %0d outputs with unknown values", checked, failures);
    if (failures == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

  initial begin : watchdog
    #(PERIOD_NS * (LIMIT_CYCLES + 1000));
    $display("xcheck: watchdog at cycle %0d", cycle);
    $display("XCHECK FAIL");
    $finish;
  end
endmodule
