module leman_vps_tb;

  import vps_pkg::*;
  import vps_model_pkg::*;

  // REGISTER MAP
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONFIG = 12'h004;
  localparam logic [11:0] REG_CTRL = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_NB = 12'h010;
  localparam logic [11:0] REG_NS = 12'h014;
  localparam logic [11:0] REG_RHO = 12'h018;
  localparam logic [11:0] REG_RUN_CYCLES = 12'h01C;

  localparam logic [31:0] ID_VALUE = 32'h5650_5301;
  localparam logic [31:0] CONFIG_VALUE = 32'(CHANNELS) | (32'(SLOTS) << 8);

  localparam int STATUS_BUSY = 0;
  localparam int STATUS_START = 1;
  localparam int STATUS_DONE = 2;
  localparam int STATUS_BANK = 3;
  localparam int STATUS_SWAP = 4;
  localparam int STATUS_TAB_OPEN = 5;
  localparam int STATUS_VIS_ERR = 8;
  localparam int STATUS_TAB_ERR = 9;

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  localparam int FULL_FLUX = (1 << FLUX_BITS) - 1;
  localparam int PLUS_ONE = (1 << 17) - 1;
  localparam int MINUS_ONE = -(1 << 17);

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic s_axil_aclk = 1'b0;
  logic rst_n = 1'b0;
  logic s_axil_aresetn = 1'b0;
  real period_ns = 0.943;
  longint cycle = 0;
  longint cycle_limit = 20000;
  string test_name = "workload";
  int seed = 1;

  // RANDOM STREAMS
  // Each driver draws from its own splitmix64 stream, seeded from +seed. The stalls and readies
  // follow the design's timing, and their own streams keep them from moving the table and
  // visibility values.
  localparam int STREAM_STIMULUS = 0;
  localparam int STREAM_AXIL = 1;
  localparam int STREAM_TABLE = 2;
  localparam int STREAM_VIS = 3;
  localparam int STREAM_RESIDUAL = 4;
  localparam int STREAMS = 5;

  longint unsigned random_state [STREAMS];
  bit random_seeded = 1'b0;

  function automatic longint unsigned mix64(longint unsigned value);
    value = (value ^ (value >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    value = (value ^ (value >> 27)) * 64'h94D0_49BB_1331_11EB;
    return value ^ (value >> 31);
  endfunction

  function automatic void seed_streams();
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    for (int stream = 0; stream < STREAMS; stream++)
      random_state[stream] = mix64({32'(seed), 32'(stream)});
    random_seeded = 1'b1;
  endfunction

  function automatic logic [31:0] random_word(int stream = STREAM_STIMULUS);
    if (!random_seeded)
      seed_streams();
    random_state[stream] += 64'h9E37_79B9_7F4A_7C15;
    return 32'(mix64(random_state[stream]) >> 32);
  endfunction

  function automatic int random_range(int top, int stream = STREAM_STIMULUS);
    return int'(longint'(random_word(stream)) % (longint'(top) + 1));
  endfunction

  // DESIGN PORTS
  logic irq;
  logic [63:0] s_vis_tdata = '0;
  logic s_vis_tvalid = 1'b0;
  logic s_vis_tready;
  logic s_vis_tlast = 1'b0;
  logic [63:0] m_res_tdata;
  logic m_res_tvalid;
  logic m_res_tready = 1'b0;
  logic m_res_tlast;
  logic [127:0] s_tab_tdata = '0;
  logic [1:0] s_tab_tdest = '0;
  logic s_tab_tvalid = 1'b0;
  logic s_tab_tready;
  logic s_tab_tlast = 1'b0;
  logic [11:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [11:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  leman_vps dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .irq            (irq),
    .s_vis_tdata    (s_vis_tdata),
    .s_vis_tvalid   (s_vis_tvalid),
    .s_vis_tready   (s_vis_tready),
    .s_vis_tlast    (s_vis_tlast),
    .m_res_tdata    (m_res_tdata),
    .m_res_tvalid   (m_res_tvalid),
    .m_res_tready   (m_res_tready),
    .m_res_tlast    (m_res_tlast),
    .s_tab_tdata    (s_tab_tdata),
    .s_tab_tdest    (s_tab_tdest),
    .s_tab_tvalid   (s_tab_tvalid),
    .s_tab_tready   (s_tab_tready),
    .s_tab_tlast    (s_tab_tlast),
    .s_axil_aclk    (s_axil_aclk),
    .s_axil_aresetn (s_axil_aresetn),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Both clocks come from one process so that their rising edges fall in the same time step.
  initial begin : clocks
    int period_ps;
    int high_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    forever begin
      clk = 1'b1;
      s_axil_aclk = 1'b1;
      #(high_ps / 1000.0) clk = 1'b0;
      #((period_ps - high_ps) / 1000.0) clk = 1'b1;
      s_axil_aclk = 1'b0;
      #(high_ps / 1000.0) clk = 1'b0;
      #((period_ps - high_ps) / 1000.0);
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // VERDICT
  int errors = 0;
  bit judging = 1'b0;

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL: %s (cycle %0d)", text, cycle);
    if (errors >= 8) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void fatal(string text);
    $display("BENCH FAIL: %s (cycle %0d)", text, cycle);
    $finish;
  endfunction

  // The test sequence changes a pin a moment after a clock edge, because Verilator runs a
  // non-blocking assignment in an initial block as a blocking one and would race the design.
  task automatic after_edge();
    #(period_ns / 8.0);
  endtask

  always @(posedge clk)
    if (cycle > cycle_limit)
      fatal($sformatf("watchdog: test %s still running", test_name));

  // RESET WINDOWS
  int core_low_edges = 0;
  int core_high_edges = 0;
  int axil_low_edges = 0;

  // The core is in reset from the second edge after rst_n is sampled low to the second edge after
  // it is sampled high. A transfer can still be taken on the first of these edges, so the checks
  // start on the edge after it.
  always @(posedge clk) begin : core_reset_monitor
    if (!rst_n) begin
      if (core_low_edges >= 3 && (s_vis_tready || s_tab_tready || m_res_tvalid || irq))
        fail("a stream port or irq is active while the core is in reset");
      if (core_low_edges >= 3 && (s_axil_awready || s_axil_wready || s_axil_arready))
        fail("an AXI4-Lite ready is high while the core is in reset");
      core_low_edges <= core_low_edges + 1;
      core_high_edges <= 0;
    end else begin
      if (core_high_edges < 3 && (s_vis_tready || s_tab_tready || m_res_tvalid || irq))
        fail("a stream port or irq is active before the core leaves reset");
      if (core_high_edges < 3 && (s_axil_awready || s_axil_wready || s_axil_arready))
        fail("an AXI4-Lite ready is high before the core leaves reset");
      core_low_edges <= 0;
      if (core_high_edges < 1000)
        core_high_edges <= core_high_edges + 1;
    end
  end

  // AXI4-Lite transfers over the core reset
  always @(posedge s_axil_aclk) begin : axil_handshake_monitor
    if ((!rst_n && core_low_edges >= 3) || (rst_n && core_high_edges < 3)) begin
      if (s_axil_awvalid && s_axil_awready)
        fail("an AXI4-Lite write address was taken while the core is in reset");
      if (s_axil_wvalid && s_axil_wready)
        fail("AXI4-Lite write data was taken while the core is in reset");
      if (s_axil_arvalid && s_axil_arready)
        fail("an AXI4-Lite read address was taken while the core is in reset");
    end
  end

  longint axil_edge_cycle = 0;   // cycle at the last s_axil_aclk edge, as the master counts it

  always @(posedge s_axil_aclk)
    axil_edge_cycle <= cycle;

  always @(posedge s_axil_aclk) begin : axil_reset_monitor
    if (!s_axil_aresetn) begin
      if (axil_low_edges >= 2 && (s_axil_bvalid || s_axil_rvalid))
        fail("an AXI4-Lite response is valid while s_axil_aresetn is asserted");
      axil_low_edges <= axil_low_edges + 1;
    end else begin
      axil_low_edges <= 0;
    end
  end

  // AXI4-LITE MASTER
  typedef enum int {
    ACCESS_WRITE,
    ACCESS_READ,
    ACCESS_WRITE_READ
  } access_kind_t;

  typedef struct {
    access_kind_t kind;
    logic [11:0] write_address;
    logic [31:0] write_data;
    logic [3:0] write_strobe;
    logic [11:0] read_address;
    int address_lead;   // cycles with AW shown alone
    int data_lead;      // cycles with W shown alone
    bit returned;       // outcome goes back to the test instead of being judged here
    logic [1:0] write_expected;
    logic [1:0] read_expected;
    bit data_checked;
    logic [31:0] data_expected;
    string what;
  } access_t;

  typedef struct {
    bit dropped;
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [31:0] read_data;
    longint presented;
    longint write_taken;
    longint read_taken;
    longint write_answered;
    longint read_answered;
  } outcome_t;

  access_t access_queue [$];
  outcome_t outcome_queue [$];
  outcome_t last_outcome;
  access_t current_access;
  outcome_t current_outcome;
  bit master_busy = 1'b0;
  bit write_open = 1'b0;
  bit read_open = 1'b0;
  bit write_pending = 1'b0;
  bit read_pending = 1'b0;
  int lead_left = 0;
  bit axil_release_now = 1'b0;   // lets the master present an access on the edge that ends s_axil_aresetn

  function automatic void judge_access(access_t access, outcome_t outcome);
    if (access.kind != ACCESS_READ && outcome.write_response !== access.write_expected)
      fail($sformatf("%s: write of %08h to %03h answered %0d, expected %0d", access.what, access.write_data,
                     access.write_address, outcome.write_response, access.write_expected));
    if (access.kind == ACCESS_WRITE)
      return;
    if (outcome.read_response !== access.read_expected)
      fail($sformatf("%s: read of %03h answered %0d, expected %0d", access.what, access.read_address,
                     outcome.read_response, access.read_expected));
    else if (outcome.read_response == SLVERR && outcome.read_data !== '0)
      fail($sformatf("%s: read of %03h with SLVERR returned %08h, not zero", access.what, access.read_address,
                     outcome.read_data));
    else if (access.data_checked && outcome.read_data !== access.data_expected)
      fail($sformatf("%s: register %03h reads %08h, expected %08h", access.what, access.read_address,
                     outcome.read_data, access.data_expected));
  endfunction

  always @(posedge s_axil_aclk) begin : axil_master
    bit aw_taken;
    bit w_taken;
    bit ar_taken;
    bit b_taken;
    bit r_taken;
    bit write_was_open;

    aw_taken = s_axil_awvalid && s_axil_awready;
    w_taken = s_axil_wvalid && s_axil_wready;
    ar_taken = s_axil_arvalid && s_axil_arready;
    b_taken = s_axil_bvalid && s_axil_bready;
    r_taken = s_axil_rvalid && s_axil_rready;

    if (!s_axil_aresetn && !axil_release_now) begin
      s_axil_awvalid <= 1'b0;
      s_axil_wvalid <= 1'b0;
      s_axil_arvalid <= 1'b0;
      s_axil_bready <= 1'b0;
      s_axil_rready <= 1'b0;
      if (master_busy) begin
        current_outcome.dropped = 1'b1;
        if (current_access.returned)
          outcome_queue.push_back(current_outcome);
        else
          fail($sformatf("bench: %s was cut by s_axil_aresetn", current_access.what));
        master_busy = 1'b0;
      end
      write_open = 1'b0;
      read_open = 1'b0;
      write_pending = 1'b0;
      read_pending = 1'b0;
    end else begin
      if (judging && s_axil_aresetn) begin
        if (aw_taken != w_taken)
          fail("AW and W were taken in different cycles");
        if (!write_pending && s_axil_bvalid)
          fail("BVALID with no write in flight");
        if (!read_pending && s_axil_rvalid)
          fail("RVALID with no read in flight");
      end

      if (master_busy) begin
        write_was_open = write_open;
        if (aw_taken) begin
          write_open = 1'b0;
          write_pending = 1'b1;
          current_outcome.write_taken = cycle;
          s_axil_awvalid <= 1'b0;
          s_axil_wvalid <= 1'b0;
        end
        if (ar_taken) begin
          if (current_access.kind == ACCESS_WRITE_READ && write_was_open)
            fail("a read was taken ahead of a write presented with it");
          read_open = 1'b0;
          read_pending = 1'b1;
          current_outcome.read_taken = cycle;
          s_axil_arvalid <= 1'b0;
        end
        if (b_taken && write_pending && !aw_taken) begin
          current_outcome.write_response = s_axil_bresp;
          current_outcome.write_answered = cycle;
          write_pending = 1'b0;
        end
        if (r_taken && read_pending && !ar_taken) begin
          current_outcome.read_response = s_axil_rresp;
          current_outcome.read_data = s_axil_rdata;
          current_outcome.read_answered = cycle;
          read_pending = 1'b0;
        end
        if (write_open && lead_left > 0) begin
          lead_left--;
          if (lead_left == 0) begin
            s_axil_awvalid <= 1'b1;
            s_axil_wvalid <= 1'b1;
          end
        end
        if (!write_open && !write_pending && !read_open && !read_pending) begin
          if (current_access.returned)
            outcome_queue.push_back(current_outcome);
          else
            judge_access(current_access, current_outcome);
          last_outcome = current_outcome;
          master_busy = 1'b0;
        end
      end

      if (!master_busy && access_queue.size() > 0) begin
        current_access = access_queue.pop_front();
        current_outcome = '{dropped: 1'b0, write_response: 2'd3, read_response: 2'd3, read_data: '0,
                            presented: cycle, write_taken: -1, read_taken: -1,
                            write_answered: -1, read_answered: -1};
        write_open = current_access.kind != ACCESS_READ;
        read_open = current_access.kind != ACCESS_WRITE;
        lead_left = (current_access.address_lead > current_access.data_lead) ?
                    current_access.address_lead : current_access.data_lead;
        s_axil_awaddr <= current_access.write_address;
        s_axil_wdata <= current_access.write_data;
        s_axil_wstrb <= current_access.write_strobe;
        s_axil_araddr <= current_access.read_address;
        s_axil_awvalid <= write_open && (lead_left == 0 || current_access.address_lead > 0);
        s_axil_wvalid <= write_open && (lead_left == 0 || current_access.data_lead > 0);
        s_axil_arvalid <= read_open;
        master_busy = 1'b1;
      end

      s_axil_bready <= write_pending && (random_range(3, STREAM_AXIL) != 0);
      s_axil_rready <= read_pending && (random_range(3, STREAM_AXIL) != 0);
    end
  end

  function automatic access_t write_access(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    return '{kind: ACCESS_WRITE, write_address: address, write_data: data, write_strobe: strobe,
             read_address: '0, address_lead: 0, data_lead: 0, returned: 1'b0, write_expected: OKAY,
             read_expected: OKAY, data_checked: 1'b0, data_expected: '0, what: "register write"};
  endfunction

  function automatic access_t read_access(logic [11:0] address);
    return '{kind: ACCESS_READ, write_address: '0, write_data: '0, write_strobe: '0,
             read_address: address, address_lead: 0, data_lead: 0, returned: 1'b0, write_expected: OKAY,
             read_expected: OKAY, data_checked: 1'b0, data_expected: '0, what: "register read"};
  endfunction

  // Accesses are queued and judged by the master, so a test waits only where the order of events matters.
  function automatic void reg_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF,
                                    logic [1:0] response = OKAY);
    access_t access;
    access = write_access(address, data, strobe);
    access.write_expected = response;
    access_queue.push_back(access);
  endfunction

  function automatic void reg_expect(logic [11:0] address, logic [31:0] expected, string what);
    access_t access;
    access = read_access(address);
    access.data_checked = 1'b1;
    access.data_expected = expected;
    access.what = what;
    access_queue.push_back(access);
  endfunction

  function automatic void reg_refused(logic [11:0] address);
    access_t access;
    access = read_access(address);
    access.read_expected = SLVERR;
    access_queue.push_back(access);
  endfunction

  task automatic axil_sync();
    int waited;
    waited = 0;
    while (access_queue.size() > 0 || master_busy) begin
      @(posedge clk);
      waited++;
      if (waited > 5000)
        fatal("AXI4-Lite accesses not answered");
    end
  endtask

  task automatic axil_collect(output outcome_t outcome);
    int waited;
    waited = 0;
    while (outcome_queue.size() == 0) begin
      @(posedge clk);
      waited++;
      if (waited > 5000)
        fatal("AXI4-Lite access not answered");
    end
    outcome = outcome_queue.pop_front();
  endtask

  function automatic access_t kept(access_t access);
    access.returned = 1'b1;
    return access;
  endfunction

  task automatic axil_do(input access_t access, output outcome_t outcome);
    access_queue.push_back(kept(access));
    axil_collect(outcome);
  endtask

  // SHADOW OF THE DESIGN
  typedef struct packed {
    logic last;
    logic [47:0] data;
  } residual_t;

  typedef struct {
    int residuals;
    int left;
    longint started;
  } run_t;

  logic [127:0] baseline_table [2][256];
  logic [127:0] gain_table [2][256];
  logic [127:0] source_table [256];
  bit baseline_known [2][256];
  bit gain_known [2][256];
  bit source_known [256];

  int active_bank = 0;
  bit swap_pending = 1'b0;
  bit start_armed = 1'b0;
  int config_nb = 0;
  int config_ns = 0;
  logic [23:0] config_rho = '0;
  bit irq_enable = 1'b0;
  bit vis_error = 1'b0;
  bit table_error = 1'b0;

  bit packet_open = 1'b0;
  logic [1:0] packet_dest = '0;
  int packet_bank = 0;
  int packet_index = 0;
  bit source_held = 1'b0;   // a source-list beat taken during a run waits for its end
  int source_held_run = 0;
  longint source_held_at = 0;

  logic [47:0] vis_words [$];
  int vis_next_run = 0;
  residual_t expect_queue [$];
  run_t run_queue [$];
  int runs_done = 0;
  int run_requests = 0;
  int runs_begun = 0;
  longint last_run_start = 0;
  longint last_run_end = 0;
  int residuals_taken = 0;

  // Called once rst_n has been seen by every driver. SRAM contents are not trusted after a reset.
  function automatic void forget_core_state();
    for (int entry = 0; entry < 256; entry++) begin
      baseline_known[0][entry] = 1'b0;
      baseline_known[1][entry] = 1'b0;
      gain_known[0][entry] = 1'b0;
      gain_known[1][entry] = 1'b0;
      source_known[entry] = 1'b0;
    end
    active_bank = 0;
    swap_pending = 1'b0;
    start_armed = 1'b0;
    config_nb = 0;
    config_ns = 0;
    config_rho = '0;
    irq_enable = 1'b0;
    vis_error = 1'b0;
    table_error = 1'b0;
    packet_open = 1'b0;
    source_held = 1'b0;
    vis_words.delete();
    vis_next_run = 0;
    expect_queue.delete();
    run_queue.delete();
    run_requests = runs_begun;
  endfunction

  function automatic void begin_run();
    logic [127:0] sources [256];
    logic [47:0] vis [CHANNELS];
    logic [47:0] residual [CHANNELS];
    logic [127:0] baseline;
    int nb;
    int ns;

    if (swap_pending) begin
      active_bank = 1 - active_bank;
      swap_pending = 1'b0;
    end
    nb = config_nb + 1;
    ns = config_ns + 1;
    if (vis_words.size() < (vis_next_run + nb) * CHANNELS)
      fatal("bench: the run's visibilities were not queued before START");

    for (int s = 0; s < 256; s++) begin
      if (s < ns && !source_known[s])
        fatal($sformatf("bench: source %0d is not loaded", s));
      sources[s] = source_table[s];
    end
    for (int b = 0; b < nb; b++) begin
      baseline = baseline_table[active_bank][b];
      if (!baseline_known[active_bank][b])
        fatal($sformatf("bench: baseline %0d of bank %0d is not loaded", b, active_bank));
      if (!gain_known[active_bank][antenna_p(baseline)] || !gain_known[active_bank][antenna_q(baseline)])
        fatal($sformatf("bench: a gain of baseline %0d in bank %0d is not loaded", b, active_bank));
      for (int c = 0; c < CHANNELS; c++)
        vis[c] = vis_words[(vis_next_run + b) * CHANNELS + c];
      baseline_residuals(baseline, gain_table[active_bank][antenna_p(baseline)],
                         gain_table[active_bank][antenna_q(baseline)], sources, ns, config_rho, vis, residual);
      for (int c = 0; c < CHANNELS; c++)
        expect_queue.push_back({c == CHANNELS - 1, residual[c]});
    end
    vis_next_run += nb;
    run_queue.push_back('{residuals: nb * CHANNELS, left: nb * CHANNELS, started: cycle});
  endfunction

  // The residual monitor may already have counted a run that ends on this edge. That run still held
  // the port when the beat was taken.
  function automatic void record_table_beat(logic [1:0] dest, logic [127:0] data, logic last);
    if (source_held) begin
      if (runs_done > source_held_run + ((last_run_end == cycle) ? 1 : 0))
        source_held = 1'b0;
      else
        fail($sformatf("s_tab took a beat while the source-list beat taken at cycle %0d waited for the end of the run",
                       source_held_at));
    end

    if (!packet_open) begin
      packet_open = 1'b1;
      packet_dest = dest;
      packet_bank = 1 - active_bank;
      packet_index = 0;
      if (dest == 2 && run_queue.size() > 0) begin
        source_held = 1'b1;
        source_held_run = runs_done;
        source_held_at = cycle;
      end
    end
    if (packet_dest == 2 && packet_index > 0 && run_queue.size() > 0)
      fail("a source-list beat past the first was taken during a run");
    if (packet_index >= 256 || packet_dest == 3) begin
      table_error = 1'b1;
    end else begin
      case (packet_dest)
        2'd0: begin
          baseline_table[packet_bank][packet_index] = data;
          baseline_known[packet_bank][packet_index] = 1'b1;
        end
        2'd1: begin
          gain_table[packet_bank][packet_index] = data;
          gain_known[packet_bank][packet_index] = 1'b1;
        end
        default: begin
          source_table[packet_index] = data;
          source_known[packet_index] = 1'b1;
        end
      endcase
    end
    packet_index++;
    if (last) begin
      packet_open = 1'b0;
      if (start_armed) begin
        start_armed = 1'b0;
        run_requests++;
      end
    end
  endfunction

  // The model runs in this one process only. Verilator inlines every function at every call,
  // and a call from each test would multiply the model's code many times over.
  initial forever begin : run_planner
    wait (run_requests != runs_begun);
    begin_run();
    runs_begun++;
  end

  // STIMULUS DIGEST
  // Printed at the end, so that two seeds can be shown to drive different stimulus.
  longint unsigned stimulus_digest = 64'hCBF2_9CE4_8422_2325;

  function automatic void add_to_digest(logic [63:0] data);
    stimulus_digest = mix64(stimulus_digest ^ data);
  endfunction

  // TABLE STREAM
  typedef struct packed {
    logic [1:0] dest;
    logic last;
    logic [127:0] data;
  } table_beat_t;

  table_beat_t table_queue [$];
  logic [127:0] packet [$];
  int table_stall = 0;
  longint table_taken = 0;
  longint table_pause_at = -1;

  always @(posedge clk) begin : table_driver
    table_beat_t beat;
    if (s_tab_tvalid && s_tab_tready) begin
      if (table_queue.size() == 0) begin
        fail("bench: a table beat was taken with none queued");
      end else begin
        beat = table_queue.pop_front();
        table_taken++;
        add_to_digest(beat.data[63:0]);
        add_to_digest(beat.data[127:64]);
        record_table_beat(beat.dest, beat.data, beat.last);
      end
    end
    if (!rst_n) begin
      table_queue.delete();
      table_pause_at = -1;
      s_tab_tvalid <= 1'b0;
    end else if (!s_tab_tvalid || s_tab_tready) begin
      if (table_queue.size() > 0 && table_taken != table_pause_at
          && random_range(99, STREAM_TABLE) >= table_stall) begin
        s_tab_tvalid <= 1'b1;
        s_tab_tdata <= table_queue[0].data;
        s_tab_tdest <= table_queue[0].dest;
        s_tab_tlast <= table_queue[0].last;
      end else begin
        s_tab_tvalid <= 1'b0;
      end
    end
  end

  // Sends the entries in packet as one table packet, optionally stopping after pause_after beats.
  // Queued register reads finish before new stream traffic, which could change what they read.
  task automatic send_packet(input logic [1:0] dest, input int pause_after = -1);
    axil_sync();
    if (pause_after >= 0)
      table_pause_at = table_taken + table_queue.size() + pause_after;
    for (int k = 0; k < packet.size(); k++)
      table_queue.push_back({dest, k == packet.size() - 1, packet[k]});
    packet.delete();
  endtask

  task automatic wait_tables();
    int waited;
    waited = 0;
    while (table_queue.size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > 20000)
        fatal("table stream stalled");
    end
    repeat (8) @(posedge clk);
  endtask

  task automatic wait_table_pause();
    int waited;
    waited = 0;
    while (table_taken != table_pause_at || s_tab_tvalid) begin
      @(posedge clk);
      waited++;
      if (waited > 5000)
        fatal("table stream did not reach its pause");
    end
  endtask

  // VISIBILITY STREAM
  typedef struct packed {
    logic last;
    logic [63:0] data;
  } vis_beat_t;

  vis_beat_t vis_queue [$];
  int vis_stall = 0;
  longint vis_taken = 0;
  longint vis_pause_at = -1;

  always @(posedge clk) begin : vis_driver
    vis_beat_t beat;
    if (s_vis_tvalid && s_vis_tready) begin
      if (vis_queue.size() == 0) begin
        fail("bench: a visibility was taken with none queued");
      end else begin
        beat = vis_queue.pop_front();
        add_to_digest(beat.data);
      end
      vis_taken++;
    end
    if (!rst_n) begin
      vis_queue.delete();
      vis_pause_at = -1;
      s_vis_tvalid <= 1'b0;
    end else if (!s_vis_tvalid || s_vis_tready) begin
      if (vis_queue.size() > 0 && vis_taken != vis_pause_at && random_range(99, STREAM_VIS) >= vis_stall) begin
        s_vis_tvalid <= 1'b1;
        s_vis_tdata <= vis_queue[0].data;
        s_vis_tlast <= vis_queue[0].last;
      end else begin
        s_vis_tvalid <= 1'b0;
      end
    end
  end

  task automatic queue_baseline(input logic [47:0] words [CHANNELS], input int last_channel = CHANNELS - 1);
    logic [15:0] spare;
    axil_sync();
    for (int c = 0; c < CHANNELS; c++) begin
      spare = 16'(random_word());
      vis_queue.push_back({c == last_channel, spare, words[c]});
      vis_words.push_back(words[c]);
    end
    if (last_channel != CHANNELS - 1)
      vis_error = 1'b1;
  endtask

  // RESIDUAL STREAM
  int res_ready = 100;
  bit res_blocked = 1'b0;
  bit res_stalled = 1'b0;
  logic [64:0] res_held = '0;

  function automatic void take_residual(logic [63:0] data, logic last);
    residual_t expected;
    int position;
    if (expect_queue.size() == 0 || run_queue.size() == 0) begin
      fail($sformatf("residual %012h with none expected", data[47:0]));
      return;
    end
    expected = expect_queue.pop_front();
    position = run_queue[0].residuals - run_queue[0].left;
    if (data[47:0] !== expected.data || data[63:48] !== '0 || last !== expected.last)
      fail($sformatf("run %0d baseline %0d channel %0d: residual %016h last %0d, expected %012h last %0d",
                     runs_done, position / CHANNELS, position % CHANNELS, data, last, expected.data, expected.last));
    residuals_taken++;
    run_queue[0].left--;
    if (run_queue[0].left == 0) begin
      last_run_start = run_queue[0].started;
      last_run_end = cycle;
      runs_done++;
      void'(run_queue.pop_front());
    end
  endfunction

  always @(posedge clk) begin : residual_monitor
    if (judging && rst_n) begin
      if (m_res_tvalid && m_res_tready)
        take_residual(m_res_tdata, m_res_tlast);
      if (res_stalled && (!m_res_tvalid || {m_res_tlast, m_res_tdata} !== res_held))
        fail("m_res changed while it was stalled");
      res_stalled = m_res_tvalid && !m_res_tready;
      res_held = {m_res_tlast, m_res_tdata};
    end else begin
      res_stalled = 1'b0;
    end
    m_res_tready <= rst_n && !res_blocked && (random_range(99, STREAM_RESIDUAL) < res_ready);
  end

  // STIMULUS VALUES
  function automatic longint spread(int bits);
    longint value;
    value = longint'({random_word(), random_word()});
    value = (value <<< (64 - bits)) >>> (64 - bits);
    return value >>> random_range(bits - 1);
  endfunction

  function automatic logic [127:0] random_bits();
    return {random_word(), random_word(), random_word(), random_word()};
  endfunction

  function automatic logic [127:0] baseline_entry(longint u, longint v, longint w, int p, int q);
    logic [127:0] entry;
    entry = random_bits();
    entry[31:0] = u[31:0];
    entry[63:32] = v[31:0];
    entry[95:64] = w[31:0];
    entry[103:96] = p[7:0];
    entry[111:104] = q[7:0];
    return entry;
  endfunction

  function automatic logic [127:0] gain_entry_of(int re, int im);
    logic [127:0] entry;
    entry = random_bits();
    entry[17:0] = re[17:0];
    entry[35:18] = im[17:0];
    return entry;
  endfunction

  function automatic logic [127:0] source_entry(int l, int m, int n1, int flux);
    logic [127:0] entry;
    entry = random_bits();
    entry[19:0] = l[19:0];
    entry[39:20] = m[19:0];
    entry[59:40] = n1[19:0];
    entry[77:60] = flux[17:0];
    return entry;
  endfunction

  function automatic logic [47:0] vis_word(int re, int im);
    return {im[23:0], re[23:0]};
  endfunction

  // TABLE AND STREAM LOADING
  task automatic load_baselines(input int count, input int antennas, input int pause_after = -1);
    for (int b = 0; b < count; b++)
      packet.push_back(baseline_entry(spread(32), spread(32), spread(32), random_range(antennas - 1),
                                      random_range(antennas - 1)));
    send_packet(2'd0, pause_after);
  endtask

  function automatic int gain_value();
    if (random_range(3) == 0)
      return int'(spread(18));
    return int'($signed(18'(random_word())));
  endfunction

  task automatic load_gains(input int antennas, input int pause_after = -1);
    for (int a = 0; a < antennas; a++)
      packet.push_back(gain_entry_of(gain_value(), gain_value()));
    send_packet(2'd1, pause_after);
  endtask

  task automatic load_sources(input int count, input int pause_after = -1);
    for (int s = 0; s < count; s++)
      packet.push_back(source_entry(int'(spread(20)), int'(spread(20)), int'(spread(20)),
                                    random_range(FULL_FLUX)));
    send_packet(2'd2, pause_after);
  endtask

  task automatic queue_visibilities(input int count, input int bits = VIS_BITS);
    logic [47:0] words [CHANNELS];
    for (int b = 0; b < count; b++) begin
      for (int c = 0; c < CHANNELS; c++)
        words[c] = vis_word(int'(spread(bits)), int'(spread(bits)));
      queue_baseline(words);
    end
  endtask

  task automatic wait_vis_stalled();
    longint seen;
    int quiet;
    int waited;
    seen = -1;
    quiet = 0;
    waited = 0;
    while (quiet < 64) begin
      @(posedge clk);
      quiet = (vis_taken == seen) ? quiet + 1 : 0;
      seen = vis_taken;
      waited++;
      if (waited > 10000)
        fatal("visibility stream never stalled");
    end
  endtask

  // RUN CONTROL
  function automatic logic [31:0] ctrl_value(bit start, bit swap);
    return 32'(start) | (32'(swap) << 1) | (32'(irq_enable) << 8);
  endfunction

  function automatic logic [31:0] idle_status(bit done);
    return (32'(done) << STATUS_DONE) | (32'(active_bank) << STATUS_BANK) | (32'(swap_pending) << STATUS_SWAP)
           | (32'(vis_error) << STATUS_VIS_ERR) | (32'(table_error) << STATUS_TAB_ERR);
  endfunction

  function automatic void set_config(int nb, int ns, logic [23:0] rho);
    reg_write(REG_NB, 32'(nb - 1));
    reg_write(REG_NS, 32'(ns - 1));
    reg_write(REG_RHO, 32'(rho));
    config_nb = nb - 1;
    config_ns = ns - 1;
    config_rho = rho;
  endfunction

  task automatic start_run(input bit swap);
    if (table_queue.size() > 0 && !packet_open)
      fatal("bench: a table packet is waiting to open at START");
    if (swap)
      swap_pending = 1'b1;
    reg_write(REG_CTRL, ctrl_value(1'b1, swap));
    axil_sync();
    if (packet_open) begin
      start_armed = 1'b1;
    end else begin
      run_requests++;
      wait (runs_begun == run_requests);
      run_queue[run_queue.size() - 1].started = last_outcome.write_answered;
    end
  endtask

  task automatic wait_runs(input int limit);
    int waited;
    waited = 0;
    while (run_queue.size() > 0 || start_armed || runs_begun != run_requests) begin
      @(posedge clk);
      waited++;
      if (waited > limit)
        fatal($sformatf("run not finished after %0d cycles, %0d residuals left", limit, expect_queue.size()));
    end
  endtask

  // RUN_CYCLES counts from the run start inside the design, a few cycles off the START response.
  task automatic close_run();
    outcome_t outcome;
    longint measured;
    repeat (4) @(posedge clk);
    reg_expect(REG_STATUS, idle_status(1'b1), "STATUS after a run");
    axil_do(read_access(REG_RUN_CYCLES), outcome);
    measured = last_run_end - last_run_start;
    if (outcome.read_response !== OKAY || longint'(outcome.read_data) < measured - 16
        || longint'(outcome.read_data) > measured + 16)
      fail($sformatf("RUN_CYCLES reads %0d, the run took %0d cycles", outcome.read_data, measured));
    if (irq !== irq_enable)
      fail($sformatf("irq is %0d with DONE set and IRQ_EN %0d", irq, irq_enable));
    reg_write(REG_STATUS, 32'(1) << STATUS_DONE);
    reg_expect(REG_STATUS, idle_status(1'b0), "STATUS after clearing DONE");
    axil_sync();
    if (irq !== 1'b0)
      fail("irq stays high after DONE is cleared");
  endtask

  // A case meant to saturate must show residuals at both ends of the range.
  function automatic void expect_both_saturations(string what);
    int high;
    int low;
    high = 0;
    low = 0;
    foreach (expect_queue[k]) begin
      if (expect_queue[k].data[23:0] == 24'h7F_FFFF || expect_queue[k].data[47:24] == 24'h7F_FFFF)
        high++;
      if (expect_queue[k].data[23:0] == 24'h80_0000 || expect_queue[k].data[47:24] == 24'h80_0000)
        low++;
    end
    if (high == 0 || low == 0)
      fail($sformatf("bench: %s has %0d residuals saturated high and %0d low", what, high, low));
  endfunction

  // One complete run on fresh random tables in the inactive bank.
  task automatic random_run(input int nb, input int ns, input int antennas, input int limit);
    load_gains(antennas);
    load_baselines(nb, antennas);
    load_sources(ns);
    wait_tables();
    set_config(nb, ns, 24'(random_word()));
    queue_visibilities(nb);
    start_run(1'b1);
    wait_runs(limit);
    close_run();
  endtask

  task automatic check_reset_values(input logic [31:0] nb);
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_CONFIG, CONFIG_VALUE, "CONFIG");
    reg_expect(REG_CTRL, 32'd0, "CTRL after reset");
    reg_expect(REG_STATUS, 32'd0, "STATUS after reset");
    reg_expect(REG_NB, nb, "NB after reset");
    reg_expect(REG_NS, 32'd0, "NS after reset");
    reg_expect(REG_RHO, 32'd0, "RHO after reset");
    reg_expect(REG_RUN_CYCLES, 32'd0, "RUN_CYCLES after reset");
    axil_sync();
  endtask

  // MODEL SELF-CHECK
  function automatic void check_model();
    complex_t value;
    real angle;
    real error;
    wide_t x;
    wide_t folded;
    int k;

    value = phasor(0);
    if (value.re != PLUS_ONE || value.im != 0)
      fail($sformatf("model: phasor(0) = (%0d, %0d)", value.re, value.im));
    value = phasor(1 << 18);
    if (value.re != 0 || value.im != PLUS_ONE)
      fail($sformatf("model: phasor(2^18) = (%0d, %0d)", value.re, value.im));
    value = phasor(1 << 19);
    if (value.re != MINUS_ONE || value.im != 0)
      fail($sformatf("model: phasor(2^19) = (%0d, %0d)", value.re, value.im));

    for (int phase = 0; phase < (1 << 20); phase += 997) begin
      value = phasor(phase);
      angle = 6.283185307179586 * phase / 1048576.0;
      error = value.re - $cos(angle) * 131072.0;
      if (error > 1.45 || error < -1.45)
        fail($sformatf("model: cosine of phase %0d is %0d, off by %f", phase, value.re, error));
      error = value.im - $sin(angle) * 131072.0;
      if (error > 1.45 || error < -1.45)
        fail($sformatf("model: sine of phase %0d is %0d, off by %f", phase, value.im, error));
    end

    for (int trial = 0; trial < 2000; trial++) begin
      x = wide_t'(spread(64)) * wide_t'(spread(20));
      k = 1 + random_range(40);
      folded = (x + (wide_t'(1) <<< (k - 1)) - ((x < 0) ? 1 : 0)) >>> k;
      if (rnd(x, k) != folded)
        fail($sformatf("model: rnd(%0d, %0d) differs from its two's complement form", x, k));
    end
    if (rnd(5, 1) != 3 || rnd(-5, 1) != -3 || rnd(-6, 2) != -2 || rnd(-5, 2) != -1 || rnd(-2, 2) != -1)
      fail("model: rnd misses its half-away-from-zero examples");

    value = gain_product('{re: MINUS_ONE, im: 0}, '{re: MINUS_ONE, im: 0});
    if (value.re != PLUS_ONE || value.im != 0)
      fail("model: a gain product of unit magnitude does not saturate");
  endfunction

  // TESTS
  task automatic test_workload();
    int nb;
    int ns;
    longint cycles;
    longint terms;
    longint fill;
    nb = 256;
    ns = 32;
    cycle_limit = 45000;
    load_gains(256);
    load_baselines(nb, 256);
    load_sources(ns);
    wait_tables();
    set_config(nb, ns, 24'(random_word()));
    queue_visibilities(nb);
    start_run(1'b1);
    wait_runs(30000);

    cycles = last_run_end - last_run_start;
    terms = longint'((nb + 7) / 8) * 8 * CHANNELS * 4 * ((ns + 3) / 4);
    fill = cycles - terms / 8;
    $display("FIGURE cycles %0d", cycles);
    $display("FIGURE terms %0d", terms);
    $display("fill %0d cycles (limit 512)", fill);
    if (fill > 512)
      fail($sformatf("fill of %0d cycles is over 512", fill));
    close_run();
  endtask

  task automatic test_core_reset();
    outcome_t outcome;
    longint released;
    longint taken;
    int latency;
    int waited;
    cycle_limit = 12000;

    load_gains(32);
    load_baselines(16, 32);
    load_sources(12);
    wait_tables();
    set_config(16, 12, 24'(random_word()));
    vis_stall = 50;
    queue_visibilities(40);
    start_run(1'b1);
    res_ready = 80;
    waited = 0;
    while (residuals_taken < 6 * CHANNELS) begin
      @(posedge clk);
      waited++;
      if (waited > 8000)
        fatal("no residuals before the reset");
    end
    table_stall = 50;
    load_baselines(64, 32);
    while (table_queue.size() > 56)
      @(posedge clk);

    // A write is placed so that it is taken on the edge before the core enters reset. It cannot be
    // answered before that edge, so it must complete with SLVERR.
    axil_sync();
    axil_do(write_access(REG_NS, 32'd11), outcome);
    latency = int'(outcome.write_taken - outcome.presented);
    @(posedge s_axil_aclk);
    @(posedge clk);
    access_queue.push_back(kept(write_access(REG_RHO, 32'h00AB_CDEF)));
    @(posedge clk);
    taken = cycle + latency;
    repeat (latency - 2) @(posedge clk);
    after_edge();
    rst_n = 1'b0;
    if (run_queue.size() == 0 || table_queue.size() == 0 || vis_queue.size() == 0)
      fail("bench: a stream was idle when rst_n was asserted");

    repeat (15) @(posedge clk);
    if (outcome_queue.size() == 0) begin
      fail("the write cut by rst_n was not answered within the 16 cycles of the reset");
    end else begin
      axil_collect(outcome);
      if (outcome.write_taken != taken)
        fail($sformatf("bench: the write before rst_n was taken at cycle %0d, not %0d", outcome.write_taken, taken));
      else if (outcome.dropped || outcome.write_response !== SLVERR)
        fail($sformatf("a write taken on the edge before the core entered reset was answered %0d, not SLVERR",
                       outcome.write_response));
    end

    // An access presented in the first cycle after the reset
    access_queue.push_back(kept(write_access(REG_NB, 32'd7)));
    @(posedge clk);
    released = cycle;
    after_edge();
    rst_n = 1'b1;
    forget_core_state();
    table_stall = 0;
    vis_stall = 0;
    res_ready = 100;
    axil_collect(outcome);
    if (outcome.write_response !== OKAY)
      fail($sformatf("the write after rst_n was answered %0d", outcome.write_response));
    if (outcome.write_taken - released < 4)
      fail($sformatf("a write was taken %0d cycles after rst_n release", outcome.write_taken - released));
    $display("write after rst_n taken %0d cycles after release", outcome.write_taken - released);
    config_nb = 7;
    check_reset_values(32'd7);

    random_run(16, 12, 32, 4000);
  endtask

  task automatic test_axil_reset();
    outcome_t outcome;
    int read_latency;
    int write_latency;
    int waited;
    logic [31:0] value;
    logic [23:0] rho;
    cycle_limit = 12000;

    load_gains(32);
    load_baselines(16, 32);
    load_sources(8);
    wait_tables();
    set_config(16, 8, 24'(random_word()));
    queue_visibilities(16);
    start_run(1'b1);

    axil_do(read_access(REG_ID), outcome);
    read_latency = int'(outcome.read_taken - outcome.presented);
    axil_do(write_access(REG_NS, 32'd7), outcome);
    write_latency = int'(outcome.write_taken - outcome.presented);

    // Read cut by s_axil_aresetn
    access_queue.push_back(kept(read_access(REG_ID)));
    waited = 0;
    do begin
      @(posedge s_axil_aclk);
      waited++;
      if (waited > 100)
        fatal("bench: the read before s_axil_aresetn was not taken");
    end while (!(s_axil_arvalid && s_axil_arready));
    after_edge();
    s_axil_aresetn = 1'b0;
    repeat (3) @(posedge s_axil_aclk);
    @(posedge clk);
    axil_release_now = 1'b1;
    access_queue.push_back(kept(read_access(REG_CONFIG)));
    @(posedge s_axil_aclk);
    after_edge();
    s_axil_aresetn = 1'b1;
    @(posedge clk);
    axil_release_now = 1'b0;
    axil_collect(outcome);
    if (!outcome.dropped)
      fail("bench: the read cut by s_axil_aresetn was not dropped");
    axil_collect(outcome);
    if (outcome.read_response !== OKAY || outcome.read_data !== CONFIG_VALUE)
      fail($sformatf("the first read after s_axil_aresetn returned %08h with response %0d",
                     outcome.read_data, outcome.read_response));
    if (outcome.read_taken - outcome.presented > read_latency)
      fail("the first read after s_axil_aresetn was held off");

    // Write cut by s_axil_aresetn
    rho = 24'(random_word());
    access_queue.push_back(kept(write_access(REG_NB, 32'd11)));
    waited = 0;
    do begin
      @(posedge s_axil_aclk);
      waited++;
      if (waited > 100)
        fatal("bench: the write before s_axil_aresetn was not taken");
    end while (!(s_axil_awvalid && s_axil_awready));
    after_edge();
    s_axil_aresetn = 1'b0;
    repeat (2) @(posedge s_axil_aclk);
    @(posedge clk);
    axil_release_now = 1'b1;
    access_queue.push_back(kept(write_access(REG_RHO, 32'(rho))));
    @(posedge s_axil_aclk);
    after_edge();
    s_axil_aresetn = 1'b1;
    @(posedge clk);
    axil_release_now = 1'b0;
    axil_collect(outcome);
    axil_collect(outcome);
    if (outcome.write_response !== OKAY)
      fail($sformatf("the first write after s_axil_aresetn was answered %0d", outcome.write_response));
    if (outcome.write_taken - outcome.presented > write_latency)
      fail("the first write after s_axil_aresetn was held off");
    config_rho = rho;

    // The cut write either took effect or never did, and is not replayed later
    axil_do(read_access(REG_NB), outcome);
    value = outcome.read_data;
    if (value != 32'd15 && value != 32'd11)
      fail($sformatf("NB reads %0d after a write cut by s_axil_aresetn", value));
    repeat (40) @(posedge clk);
    reg_expect(REG_NB, value, "NB some time after the cut write");
    axil_sync();
    reg_expect(REG_RHO, 32'(rho), "RHO written after s_axil_aresetn");
    config_nb = int'(value);
    if (run_queue.size() == 0)
      fail("bench: the run ended before the AXI4-Lite resets");

    wait_runs(6000);
    close_run();
    queue_visibilities(config_nb + 1);
    start_run(1'b0);
    wait_runs(6000);
    close_run();
  endtask

  task automatic start_in_packet(input bit swap);
    logic [31:0] pending;
    wait_table_pause();
    start_run(swap);
    if (!start_armed)
      fatal("bench: no table packet was open at START");
    pending = idle_status(1'b0) | (32'(1) << STATUS_START) | (32'(1) << STATUS_TAB_OPEN);
    reg_expect(REG_STATUS, pending, "STATUS with START waiting for a packet");
    reg_expect(REG_CTRL, ctrl_value(1'b1, swap), "CTRL with START waiting for a packet");
    axil_sync();
    repeat (40) @(posedge clk);
    reg_expect(REG_STATUS, pending, "STATUS with START still waiting");
    axil_sync();
    table_pause_at = -1;
  endtask

  task automatic test_start_in_packet();
    int nb;
    int ns;
    cycle_limit = 15000;
    nb = 8;
    ns = 6;
    set_config(nb, ns, 24'(random_word()));
    load_gains(16);
    load_sources(ns);
    wait_tables();

    // Baseline table, then a second one back to back
    queue_visibilities(nb);
    load_baselines(nb, 16, 5);
    load_baselines(nb, 16);
    start_in_packet(1'b1);
    wait_runs(4000);
    wait_tables();
    close_run();

    // Gain table
    queue_visibilities(nb);
    load_gains(16, 5);
    load_gains(16);
    start_in_packet(1'b1);
    wait_runs(4000);
    wait_tables();
    close_run();

    // Source list, the second one held until the run ends
    queue_visibilities(nb);
    load_sources(ns, 3);
    load_sources(ns);
    start_in_packet(1'b1);
    wait_runs(4000);
    wait_tables();
    close_run();

    queue_visibilities(nb);
    start_run(1'b0);
    wait_runs(4000);
    close_run();
  endtask

  task automatic test_backpressure();
    int waited;
    cycle_limit = 15000;

    load_gains(32);
    load_baselines(24, 32);
    load_sources(8);
    wait_tables();
    set_config(24, 8, 24'(random_word()));
    vis_stall = 30;
    queue_visibilities(24);
    wait_vis_stalled();
    $display("visibilities taken ahead of START: %0d", vis_taken);
    if (vis_taken >= (SLOTS + 1) * CHANNELS)
      fail($sformatf("%0d visibilities were taken ahead of START with %0d slots", vis_taken, SLOTS));

    res_ready = 70;
    start_run(1'b1);
    table_stall = 20;
    load_gains(32);
    load_baselines(8, 32);
    waited = 0;
    while (residuals_taken < 3 * CHANNELS) begin
      @(posedge clk);
      waited++;
      if (waited > 6000)
        fatal("no residuals came before the stall");
    end
    res_blocked = 1'b1;
    repeat (400) @(posedge clk);
    res_blocked = 1'b0;
    wait_runs(8000);
    wait_tables();
    close_run();

    res_ready = 50;
    vis_stall = 60;
    queue_visibilities(8);
    set_config(8, 8, 24'(random_word()));
    start_run(1'b1);
    wait_runs(4000);
    close_run();
  endtask

  task automatic test_one_source();
    cycle_limit = 8000;
    random_run(13, 1, 8, 4000);
    random_run(5, 3, 8, 3000);
  endtask

  task automatic load_paired_baselines(input int count, input int first_antenna);
    for (int b = 0; b < count; b++)
      packet.push_back(baseline_entry(spread(32), spread(32), spread(32), first_antenna + 2 * b,
                                      first_antenna + 2 * b + 1));
    send_packet(2'd0);
  endtask

  task automatic test_gains();
    cycle_limit = 24000;
    load_gains(48);
    load_paired_baselines(24, 0);
    load_sources(4);
    wait_tables();
    set_config(24, 4, 24'(random_word()));
    queue_visibilities(24 + 16);
    start_run(1'b1);
    load_gains(48);
    load_paired_baselines(16, 9);
    wait_runs(6000);
    wait_tables();
    close_run();

    set_config(16, 4, 24'(random_word()));
    start_run(1'b1);
    wait_runs(4000);
    close_run();

    rounding_run(248, 6);
  endtask

  // ROUNDING OF THE GAIN PRODUCT
  localparam int PRODUCT_DROP = 21;
  localparam longint PRODUCT_MASK = (64'sd1 <<< PRODUCT_DROP) - 1;
  localparam longint PRODUCT_HALF = 64'sd1 <<< (PRODUCT_DROP - 1);
  localparam int OFFSETS = 9;   // offsets -4 .. 4 from an exact half

  function automatic longint inverse_mod(longint value);
    longint inverse;
    inverse = value;
    repeat (5)
      inverse = (inverse * ((2 - value * inverse) & PRODUCT_MASK)) & PRODUCT_MASK;
    return inverse;
  endfunction

  function automatic longint signed_product_bits(longint value);
    value = value & PRODUCT_MASK;
    return (value >= PRODUCT_HALF) ? value - (PRODUCT_MASK + 1) : value;
  endfunction

  // Coefficients of G_re and G_im in one part of A(c) * G, taken modulo 2^21.
  function automatic void product_row(input longint sum_re, input longint sum_im, input bit imaginary,
                                      output longint on_re, output longint on_im);
    on_re = (imaginary ? sum_im : sum_re) & PRODUCT_MASK;
    on_im = (imaginary ? sum_re : -sum_im) & PRODUCT_MASK;
  endfunction

  function automatic wide_t product_part(longint sum_re, longint sum_im, complex_t gain, bit imaginary);
    wide_t product_re;
    wide_t product_im;
    gain_products(sum_re, sum_im, gain, product_re, product_im);
    return imaginary ? product_im : product_re;
  endfunction

  // Looks for two parts of A(c) * G, at one channel or two, and the G that puts the first at the
  // offset and sign asked for and the second at a random offset. G is solved modulo 2^21, so only
  // its range and the sign are left to chance. Returns 0 when no choice gives a G that the gain
  // product of an antenna with the unit gain can produce.
  function automatic bit solve_gain(input longint sum_re [CHANNELS], input longint sum_im [CHANNELS],
                                    input int offset, input bit negative, output complex_t gain);
    int channel [2];
    bit imaginary [2];
    longint row_re [2];
    longint row_im [2];
    longint residue [2];
    longint determinant;
    longint inverse;
    longint gain_re;
    longint gain_im;

    for (int attempt = 0; attempt < 20000; attempt++) begin
      for (int t = 0; t < 2; t++) begin
        channel[t] = random_range(CHANNELS - 1);
        imaginary[t] = random_range(1);
        product_row(sum_re[channel[t]], sum_im[channel[t]], imaginary[t], row_re[t], row_im[t]);
      end
      residue[0] = PRODUCT_HALF + offset;
      residue[1] = PRODUCT_HALF + random_range(OFFSETS - 1) - OFFSETS / 2;
      determinant = (row_re[0] * row_im[1] - row_im[0] * row_re[1]) & PRODUCT_MASK;
      if ((determinant & 1) == 0)
        continue;
      inverse = inverse_mod(determinant);
      gain_re = signed_product_bits(inverse * ((row_im[1] * residue[0] - row_im[0] * residue[1]) & PRODUCT_MASK));
      gain_im = signed_product_bits(inverse * ((row_re[0] * residue[1] - row_re[1] * residue[0]) & PRODUCT_MASK));
      if (gain_re < -(PLUS_ONE) || gain_re >= PLUS_ONE || gain_im < -(PLUS_ONE) || gain_im >= PLUS_ONE)
        continue;
      gain.re = int'(gain_re);
      gain.im = int'(gain_im);
      if ((product_part(sum_re[channel[0]], sum_im[channel[0]], gain, imaginary[0]) < 0) == negative)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // The product with the unit gain (1 - 2^-17) takes one LSB off a part above 2^16 in magnitude.
  function automatic int unit_preimage(int part);
    if (part > (1 << 16))
      return part + 1;
    if (part < -(1 << 16))
      return part - 1;
    return part;
  endfunction

  // Every baseline gets its own antenna p, paired with the unit gain of antenna 0, and a gain
  // product chosen from its channel sums so that two parts of pred fall within four LSBs of an
  // exact half. Each tile is dealt the offsets -4 to 4 in both signs in turn, and the test fails
  // unless every tile gets all of them. Random gains come this close to a half about once in 2^18
  // products.
  task automatic rounding_run(input int nb, input int ns);
    logic [127:0] sources [256];
    logic [127:0] baselines [256];
    logic [127:0] gains [257];
    logic [OP_BITS-1:0] words [256];
    longint sum_re [CHANNELS];
    longint sum_im [CHANNELS];
    logic [23:0] rho;
    int wanted [TILES];
    int seen [TILES][OFFSETS][2];
    complex_t unit;
    complex_t gain;
    complex_t made;
    wide_t product;
    longint offset;
    int tile;
    int count;
    int missing;

    rho = 24'(random_word());
    for (int s = 0; s < ns; s++) begin
      if (s % 2 == 0)
        sources[s] = source_entry(0, 0, 0, random_range(FULL_FLUX));
      else
        sources[s] = source_entry(int'(spread(20)), int'(spread(20)), int'(spread(20)), random_range(FULL_FLUX));
      packet.push_back(sources[s]);
    end
    send_packet(2'd2);

    // Plan and check the gains
    foreach (seen[t, k, sign])
      seen[t][k][sign] = 0;
    foreach (wanted[t])
      wanted[t] = 0;
    unit = '{re: PLUS_ONE, im: 0};
    gains[0] = gain_entry_of(PLUS_ONE, 0);
    for (int b = 0; b < nb; b++) begin
      baselines[b] = baseline_entry(spread(32), spread(32), spread(32), b + 1, 0);
      baseline_words(baselines[b], '0, sources, ns, rho, words, count);
      tile_sums(words, count, sum_re, sum_im);
      tile = b % TILES;
      if (solve_gain(sum_re, sum_im, wanted[tile] % OFFSETS - OFFSETS / 2, wanted[tile] >= OFFSETS, gain)) begin
        wanted[tile] = (wanted[tile] + 1) % (2 * OFFSETS);
        gains[b + 1] = gain_entry_of(unit_preimage(gain.re), unit_preimage(gain.im));
        made = gain_product(gain_entry(gains[b + 1]), unit);
        if (made != gain)
          fail($sformatf("bench: antenna %0d gives the gain product (%0d, %0d), not (%0d, %0d)", b + 1,
                         made.re, made.im, gain.re, gain.im));
      end else begin
        gains[b + 1] = gain_entry_of(gain_value(), gain_value());
        gain = gain_product(gain_entry(gains[b + 1]), unit);
      end
      for (int c = 0; c < CHANNELS; c++) begin
        for (int part = 0; part < 2; part++) begin
          product = product_part(sum_re[c], sum_im[c], gain, part == 1);
          offset = longint'(product & wide_t'(PRODUCT_MASK)) - PRODUCT_HALF;
          if (offset >= -(OFFSETS / 2) && offset <= OFFSETS / 2)
            seen[tile][offset + OFFSETS / 2][product < 0]++;
        end
      end
    end
    missing = 0;
    foreach (seen[t, k, sign])
      if (seen[t][k][sign] == 0)
        missing++;
    if (missing != 0)
      fail($sformatf("bench: %0d pairs of tile, offset and sign have no product in the rounding run", missing));

    for (int a = 0; a <= nb; a++)
      packet.push_back(gains[a]);
    send_packet(2'd1);
    for (int b = 0; b < nb; b++)
      packet.push_back(baselines[b]);
    send_packet(2'd0);
    wait_tables();

    set_config(nb, ns, rho);
    queue_visibilities(nb, 20);
    start_run(1'b1);
    wait_runs(12000);
    close_run();
  endtask

  task automatic test_staging();
    int nb;
    int ns;
    longint cycles;
    int staging_bound;
    int tile_bound;
    cycle_limit = 10000;
    nb = 48;
    ns = 8;
    load_gains(64);
    load_baselines(nb, 64);
    load_sources(ns);
    wait_tables();
    set_config(nb, ns, 24'(random_word()));
    queue_visibilities(nb);
    start_run(1'b1);
    wait_runs(6000);
    cycles = last_run_end - last_run_start;
    staging_bound = 2 * nb * CHANNELS;
    tile_bound = ((nb + 7) / 8) * CHANNELS * 4 * ((ns + 3) / 4);
    $display("NB %0d NS %0d: %0d cycles, staging bound %0d, tile bound %0d", nb, ns, cycles, staging_bound,
             tile_bound);
    if (cycles > staging_bound + 512)
      fail($sformatf("%0d cycles against a staging bound of %0d plus 512 of fill", cycles, staging_bound));
    close_run();
  endtask

  task automatic test_full_flux();
    int nb;
    int ns;
    int l;
    int m;
    int n1;
    // 136 baselines of 256 sources take 17 * 4096 cycles, so RUN_CYCLES
    // must carry past 16 bits.
    cycle_limit = 90000;
    nb = 136;
    ns = 256;

    // Unit gains saturate the residual both ways. Gains near 2^-4 keep the prediction in range,
    // so that the residual shows the accumulator to within a few hundred LSBs.
    packet.push_back(gain_entry_of(PLUS_ONE, 0));
    packet.push_back(gain_entry_of(MINUS_ONE, 0));
    packet.push_back(gain_entry_of(1 << 13, 0));
    packet.push_back(gain_entry_of(0, 1 << 13));
    for (int a = 4; a < 8; a++)
      packet.push_back(gain_entry_of(random_range(1 << 13) - (1 << 12), random_range(1 << 13) - (1 << 12)));
    send_packet(2'd1);

    packet.push_back(baseline_entry(0, 0, 0, 0, 0));
    packet.push_back(baseline_entry(0, 0, 0, 0, 1));
    packet.push_back(baseline_entry(0, 0, 0, 2, 0));
    packet.push_back(baseline_entry(0, 0, 0, 3, 0));
    for (int b = 4; b < nb; b++)
      packet.push_back(baseline_entry(spread(32), spread(32), spread(32), b % 8, 0));
    send_packet(2'd0);

    // Every source at one position adds up coherently on every baseline
    l = int'(spread(20));
    m = int'(spread(20));
    n1 = int'(spread(20));
    for (int s = 0; s < ns; s++)
      packet.push_back(source_entry(l, m, n1, FULL_FLUX));
    send_packet(2'd2);
    wait_tables();

    set_config(nb, ns, 24'(random_word()));
    queue_visibilities(nb);
    start_run(1'b1);
    expect_both_saturations("the full-flux run");
    wait_runs(80000);
    close_run();
  endtask

  task automatic queue_extreme_visibilities(input int count);
    logic [47:0] words [CHANNELS];
    int top;
    int bottom;
    top = (1 << 23) - 1;
    bottom = -(1 << 23);
    for (int b = 0; b < count; b++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (b % 3 == 2)
          words[c] = vis_word(int'(spread(24)), int'(spread(24)));
        else
          words[c] = vis_word(((c + b) % 2 == 0) ? top : bottom, ((c / 2 + b) % 2 == 0) ? bottom : top);
      end
      queue_baseline(words);
    end
  endtask

  task automatic test_extremes();
    longint top;
    longint bottom;
    int high;
    int low;
    cycle_limit = 10000;
    top = 64'sd2147483647;
    bottom = -64'sd2147483648;
    high = (1 << 19) - 1;
    low = -(1 << 19);

    packet.push_back(gain_entry_of(PLUS_ONE, 0));
    packet.push_back(gain_entry_of(MINUS_ONE, 0));
    packet.push_back(gain_entry_of(0, PLUS_ONE));
    packet.push_back(gain_entry_of(0, MINUS_ONE));
    packet.push_back(gain_entry_of(MINUS_ONE, MINUS_ONE));
    packet.push_back(gain_entry_of(PLUS_ONE, PLUS_ONE));
    packet.push_back(gain_entry_of(MINUS_ONE, PLUS_ONE));
    packet.push_back(gain_entry_of(0, 0));
    send_packet(2'd1);

    packet.push_back(baseline_entry(0, 0, 0, 0, 0));
    packet.push_back(baseline_entry(top, top, top, 1, 1));
    packet.push_back(baseline_entry(bottom, bottom, bottom, 4, 4));
    packet.push_back(baseline_entry(1 << 13, 0, 0, 0, 1));
    packet.push_back(baseline_entry(0, 1 << 13, 0, 2, 3));
    packet.push_back(baseline_entry(-(1 << 13), 0, 0, 5, 6));
    packet.push_back(baseline_entry(top, bottom, 0, 4, 5));
    packet.push_back(baseline_entry(0, 0, 0, 1, 0));
    for (int b = 8; b < 16; b++)
      packet.push_back(baseline_entry(spread(32), spread(32), spread(32), random_range(7), random_range(7)));
    send_packet(2'd0);

    packet.push_back(source_entry(0, 0, 0, FULL_FLUX));
    packet.push_back(source_entry(high, high, high, FULL_FLUX));
    packet.push_back(source_entry(low, low, low, FULL_FLUX));
    packet.push_back(source_entry(1 << 13, 0, 0, 1 << 17));
    packet.push_back(source_entry(0, 1 << 12, 0, FULL_FLUX));
    packet.push_back(source_entry(1, -1, 0, 1));
    packet.push_back(source_entry(int'(spread(20)), int'(spread(20)), int'(spread(20)), FULL_FLUX));
    packet.push_back(source_entry(int'(spread(20)), int'(spread(20)), int'(spread(20)), 0));
    send_packet(2'd2);
    wait_tables();

    set_config(16, 8, 24'hFF_FFFF);
    queue_extreme_visibilities(16);
    start_run(1'b1);
    expect_both_saturations("the run with rho at its largest");
    wait_runs(4000);
    close_run();

    set_config(16, 8, 24'h00_0000);
    queue_extreme_visibilities(16);
    start_run(1'b0);
    expect_both_saturations("the run with rho at zero");
    wait_runs(4000);
    close_run();
  endtask

  task automatic test_registers();
    logic [47:0] words [CHANNELS];
    outcome_t outcome;
    access_t access;
    cycle_limit = 15000;

    // Reset values and plain access
    check_reset_values(32'd0);
    reg_write(REG_NB, 32'hFFFF_FFA5);
    reg_expect(REG_NB, 32'h0000_00A5, "NB");
    reg_write(REG_NS, 32'h1234_5678);
    reg_expect(REG_NS, 32'h0000_0078, "NS");
    reg_write(REG_RHO, 32'hFEDC_BA98);
    reg_expect(REG_RHO, 32'h00DC_BA98, "RHO");
    reg_write(REG_CTRL, 32'hFFFF_FFFC);
    reg_expect(REG_CTRL, 32'h0000_0100, "CTRL with every bit but START and SWAP written");
    reg_write(REG_CTRL, 32'h0000_0000);
    reg_expect(REG_CTRL, 32'h0000_0000, "CTRL cleared");

    // Byte lanes
    reg_write(REG_RHO, 32'h0011_2233, 4'b0010);
    reg_expect(REG_RHO, 32'h00DC_2298, "RHO with lane 1 written");
    reg_write(REG_RHO, 32'h0011_2233, 4'b0100);
    reg_expect(REG_RHO, 32'h0011_2298, "RHO with lane 2 written");
    reg_write(REG_RHO, 32'h0011_2233, 4'b0001);
    reg_expect(REG_RHO, 32'h0011_2233, "RHO with lane 0 written");
    reg_write(REG_RHO, 32'hFFFF_FFFF, 4'b0000);
    reg_expect(REG_RHO, 32'h0011_2233, "RHO with no lane written");
    reg_write(REG_NB, 32'h0000_0000, 4'b1110);
    reg_expect(REG_NB, 32'h0000_00A5, "NB with lane 0 masked");
    reg_write(REG_NS, 32'h0000_0000, 4'b1110);
    reg_expect(REG_NS, 32'h0000_0078, "NS with lane 0 masked");
    reg_write(REG_CTRL, 32'h0000_0103, 4'b0010);
    reg_expect(REG_CTRL, 32'h0000_0100, "CTRL with lane 0 masked");
    reg_expect(REG_STATUS, 32'h0000_0000, "STATUS after a masked START");
    reg_write(REG_CTRL, 32'h0000_0000);

    // Unmapped and read-only addresses
    reg_refused(12'h020);
    reg_refused(12'h7FC);
    reg_refused(12'hFFC);
    reg_write(12'h020, 32'hFFFF_FFFF, 4'hF, SLVERR);
    reg_write(12'hFFC, 32'hFFFF_FFFF, 4'hF, SLVERR);
    reg_write(REG_ID, 32'h0000_0000, 4'hF, SLVERR);
    reg_write(REG_CONFIG, 32'h0000_0000, 4'hF, SLVERR);
    reg_write(REG_RUN_CYCLES, 32'hFFFF_FFFF, 4'hF, SLVERR);
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    reg_expect(REG_CONFIG, CONFIG_VALUE, "CONFIG after a write");
    reg_expect(REG_RUN_CYCLES, 32'd0, "RUN_CYCLES after a write");
    reg_expect(REG_NB, 32'h0000_00A5, "NB after unmapped writes");
    reg_expect(REG_NS, 32'h0000_0078, "NS after unmapped writes");
    reg_expect(REG_RHO, 32'h0011_2233, "RHO after unmapped writes");
    reg_expect(REG_CTRL, 32'h0000_0000, "CTRL after unmapped writes");
    reg_expect(12'h003, ID_VALUE, "ID at byte address 3");
    reg_write(12'h011, 32'h0000_005A);
    reg_expect(REG_NB, 32'h0000_005A, "NB written at byte address 0x011");

    // AW without W, and W without AW
    access = write_access(REG_NS, 32'h0000_003C);
    access.address_lead = 12;
    axil_do(access, outcome);
    if (outcome.write_response !== OKAY || outcome.write_taken - outcome.presented < 24)
      fail("a write shown as AW alone was taken early or refused");
    reg_expect(REG_NS, 32'h0000_003C, "NS written with AW ahead of W");
    access = write_access(REG_NS, 32'h0000_003D);
    access.data_lead = 12;
    axil_do(access, outcome);
    if (outcome.write_response !== OKAY || outcome.write_taken - outcome.presented < 24)
      fail("a write shown as W alone was taken early or refused");
    reg_expect(REG_NS, 32'h0000_003D, "NS written with W ahead of AW");

    // Read and write valid together
    access = write_access(REG_NB, 32'h0000_0096);
    access.kind = ACCESS_WRITE_READ;
    access.read_address = REG_NB;
    axil_do(access, outcome);
    if (outcome.write_response !== OKAY || outcome.read_response !== OKAY || outcome.read_data !== 32'h96)
      fail($sformatf("a read of NB presented with a write of 0x96 returned %08h", outcome.read_data));

    // Table errors: a packet over 256 beats, then one for tdest 3
    load_gains(16);
    load_baselines(257, 16);
    wait_tables();
    reg_expect(REG_STATUS, idle_status(1'b0), "STATUS after a packet of 257 beats");
    reg_write(REG_STATUS, 32'(1) << STATUS_TAB_ERR);
    table_error = 1'b0;
    reg_expect(REG_STATUS, idle_status(1'b0), "STATUS after clearing TAB_ERR");
    load_sources(16);
    wait_tables();
    for (int k = 0; k < 8; k++)
      packet.push_back(random_bits());
    send_packet(2'd3);
    wait_tables();
    reg_expect(REG_STATUS, idle_status(1'b0), "STATUS after a packet for tdest 3");
    reg_write(REG_STATUS, 32'(1) << STATUS_TAB_ERR);
    table_error = 1'b0;

    // A run with VIS_ERR, irq, and NB, NS and RHO rewritten under it
    irq_enable = 1'b1;
    reg_write(REG_CTRL, ctrl_value(1'b0, 1'b0));
    set_config(8, 16, 24'(random_word()));
    queue_visibilities(3);
    for (int c = 0; c < CHANNELS; c++)
      words[c] = vis_word(int'(spread(24)), int'(spread(24)));
    queue_baseline(words, 5);
    for (int c = 0; c < CHANNELS; c++)
      words[c] = vis_word(int'(spread(24)), int'(spread(24)));
    queue_baseline(words, -1);
    queue_visibilities(3);
    res_blocked = 1'b1;
    start_run(1'b1);
    set_config(3, 7, 24'(random_word()));
    while (vis_queue.size() > 0)
      @(posedge clk);
    repeat (8) @(posedge clk);
    reg_expect(REG_STATUS, idle_status(1'b0) | (32'(1) << STATUS_BUSY), "STATUS during a run");

    // START while busy, SWAP twice, and a zero written to SWAP
    reg_write(REG_CTRL, ctrl_value(1'b1, 1'b0));
    reg_expect(REG_CTRL, ctrl_value(1'b0, 1'b0), "CTRL after START while busy");
    reg_write(REG_CTRL, ctrl_value(1'b0, 1'b1));
    reg_write(REG_CTRL, ctrl_value(1'b0, 1'b1));
    reg_write(REG_CTRL, ctrl_value(1'b0, 1'b0));
    swap_pending = 1'b1;
    reg_expect(REG_CTRL, ctrl_value(1'b0, 1'b1), "CTRL with SWAP pending");
    reg_expect(REG_STATUS, idle_status(1'b0) | (32'(1) << STATUS_BUSY), "STATUS with SWAP pending");
    axil_sync();
    res_blocked = 1'b0;
    wait_runs(4000);
    close_run();
    reg_write(REG_STATUS, 32'(1) << STATUS_VIS_ERR);
    vis_error = 1'b0;
    reg_expect(REG_STATUS, idle_status(1'b0), "STATUS after clearing VIS_ERR");

    // The rewritten configuration and the single swap take effect at the next start
    load_gains(16);
    load_baselines(3, 16);
    load_sources(7);
    wait_tables();
    queue_visibilities(3);
    start_run(1'b0);
    wait_runs(4000);
    close_run();

    // DONE with IRQ_EN clear, then IRQ_EN set
    irq_enable = 1'b0;
    reg_write(REG_CTRL, ctrl_value(1'b0, 1'b0));
    queue_visibilities(3);
    start_run(1'b0);
    wait_runs(4000);
    repeat (4) @(posedge clk);
    reg_expect(REG_STATUS, idle_status(1'b1), "STATUS with DONE and IRQ_EN clear");

    // A write-one-to-clear bit of STATUS (DONE, TAB_ERR) is cleared only by a STATUS write with a one
    // in that bit and its byte lane enabled: not by a STATUS write without that one or with the lane
    // masked, and not by a write with the bit set to another register, whether it is taken (CTRL's
    // reserved bits 2 and 9, RHO) or refused (ID, an unmapped address).
    for (int k = 0; k < 8; k++)
      packet.push_back(random_bits());
    send_packet(2'd3);
    wait_tables();
    reg_expect(REG_STATUS, idle_status(1'b1), "STATUS with DONE and TAB_ERR set");
    reg_write(REG_STATUS, 32'h0000_0000);
    reg_write(REG_STATUS, ~((32'(1) << STATUS_DONE) | (32'(1) << STATUS_VIS_ERR) | (32'(1) << STATUS_TAB_ERR)));
    reg_write(REG_STATUS, 32'(1) << STATUS_DONE, 4'b1110);
    reg_write(REG_STATUS, 32'(1) << STATUS_TAB_ERR, 4'b1101);
    reg_expect(REG_STATUS, idle_status(1'b1), "STATUS with DONE and TAB_ERR after STATUS writes that clear neither");
    reg_write(REG_CTRL, ctrl_value(1'b0, 1'b0) | 32'h0000_0204);
    config_rho = config_rho | 24'h00_0204;
    reg_write(REG_RHO, 32'(config_rho));
    reg_write(REG_ID, 32'hFFFF_FFFF, 4'hF, SLVERR);
    reg_write(12'h020, 32'hFFFF_FFFF, 4'hF, SLVERR);
    reg_expect(REG_STATUS, idle_status(1'b1), "STATUS with DONE and TAB_ERR after writes of their bits to other registers");
    reg_write(REG_STATUS, 32'(1) << STATUS_TAB_ERR);
    table_error = 1'b0;
    reg_expect(REG_STATUS, idle_status(1'b1), "STATUS with DONE after clearing TAB_ERR");
    axil_sync();
    if (irq !== 1'b0)
      fail("irq is high with IRQ_EN clear");
    irq_enable = 1'b1;
    reg_write(REG_CTRL, ctrl_value(1'b0, 1'b0));
    axil_sync();
    repeat (4) @(posedge clk);
    if (irq !== 1'b1)
      fail("irq does not rise when IRQ_EN is set with DONE");
    close_run();

    // Writes to read-only STATUS bits change nothing
    reg_write(REG_STATUS, ~((32'(1) << STATUS_DONE) | (32'(1) << STATUS_VIS_ERR) | (32'(1) << STATUS_TAB_ERR)));
    reg_expect(REG_STATUS, idle_status(1'b0), "STATUS after writing its read-only bits");
  endtask

  task automatic test_packet_reset();
    cycle_limit = 10000;

    load_gains(16);
    wait_tables();
    load_baselines(40, 16, 17);
    vis_pause_at = vis_taken + 3 * CHANNELS + 7;
    queue_visibilities(4);
    wait_table_pause();
    while (vis_taken != vis_pause_at || s_vis_tvalid)
      @(posedge clk);
    reg_expect(REG_STATUS, idle_status(1'b0) | (32'(1) << STATUS_TAB_OPEN), "STATUS with a packet open");
    axil_sync();

    @(posedge clk);
    after_edge();
    rst_n = 1'b0;
    repeat (20) @(posedge clk);
    after_edge();
    rst_n = 1'b1;
    forget_core_state();
    repeat (4) @(posedge clk);
    check_reset_values(32'd0);

    random_run(8, 5, 16, 4000);
  endtask

  // ACCESS AT A CORE RESET
  // The access is shown on an axil_clk edge, and rst_n is sampled low at the next clk edge or at the
  // next axil_clk edge. It may be taken up to the second edge after that one and then completes
  // with SLVERR, or it is held off until the core has left reset and then done as usual. Sampled on
  // an axil_clk edge, the slave sees the valids on that edge, so an idle slave raises its ready
  // there and the handshake falls on the edge at which the core enters reset.
  task automatic reset_under_access(input access_t access, input bit on_axil_edge, output bit refused);
    outcome_t outcome;
    int lead;
    longint sampled_low;
    longint sampled_high;
    longint taken;
    logic [1:0] response;
    bit read;
    string kind;
    string phase;
    string verdict;
    string answer;

    lead = on_axil_edge ? 2 : 1;
    phase = on_axil_edge ? "on an axil_clk edge" : "between axil_clk edges";

    axil_sync();
    @(posedge s_axil_aclk);
    after_edge();
    access_queue.push_back(kept(access));
    @(posedge s_axil_aclk);
    if (on_axil_edge)
      @(posedge clk);
    after_edge();
    rst_n = 1'b0;
    sampled_low = cycle;

    @(posedge clk);
    after_edge();
    if ((axil_edge_cycle == sampled_low) != on_axil_edge)
      fail($sformatf("bench: rst_n was not sampled low %s", phase));
    repeat (15) @(posedge clk);
    after_edge();
    rst_n = 1'b1;
    sampled_high = cycle;
    forget_core_state();

    axil_collect(outcome);
    read = access.kind == ACCESS_READ;
    kind = read ? "read" : "write";
    taken = read ? outcome.read_taken : outcome.write_taken;
    response = read ? outcome.read_response : outcome.write_response;
    refused = response === SLVERR;
    if (taken < 0)
      verdict = "not taken";
    else if (taken < sampled_low + 2)
      verdict = "taken before the core entered reset";
    else if (taken == sampled_low + 2)
      verdict = "taken on the edge the core entered reset";
    else if (taken <= sampled_high + 2)
      verdict = "taken inside the core reset";
    else
      verdict = "held off until the core left reset";
    answer = (response === SLVERR) ? "SLVERR" : (response === OKAY) ? "OKAY" : $sformatf("%0d", response);
    $display("%s at rst_n sampled %s: %s, %0d cycles after rst_n was sampled low, answered %s",
             kind, phase, verdict, taken - sampled_low, answer);
    if (outcome.presented != sampled_low - lead)
      fail($sformatf("bench: the access was shown %0d clk edges before rst_n was sampled low, not %0d",
                     sampled_low - outcome.presented, lead));

    if (outcome.dropped || taken < 0)
      fail("an access shown before rst_n was dropped");
    else if (taken < outcome.presented + 4)
      fail($sformatf("an access was taken %0d cycles after it was shown, before the slave had seen it",
                     taken - outcome.presented));
    else if (taken <= sampled_low + 2 && response !== SLVERR)
      fail($sformatf("an access taken %0d cycles after rst_n was sampled low was answered %0d, not SLVERR",
                     taken - sampled_low, response));
    else if (taken > sampled_low + 2 && taken < sampled_high)
      fail($sformatf("an access was taken inside the core reset, %0d cycles after rst_n was sampled low",
                     taken - sampled_low));
    else if (taken > sampled_low + 2 && taken <= sampled_high + 2)
      fail($sformatf("an access was taken inside the core reset, %0d cycles after rst_n was sampled high",
                     taken - sampled_high));
    else if (taken > sampled_high + 2 && response !== OKAY)
      fail($sformatf("an access held off by the core reset was answered %0d", response));
    else if (read && outcome.read_data !== '0)
      fail($sformatf("a read of NB across rst_n returned %08h, not zero", outcome.read_data));
  endtask

  task automatic test_access_at_core_reset();
    bit refused;
    cycle_limit = 8000;

    // Read of NB
    reg_write(REG_NB, 32'h0000_00C3);
    reset_under_access(read_access(REG_NB), 1'b0, refused);
    check_reset_values(32'd0);

    // Write of NB, AW and W together
    reg_write(REG_NB, 32'h0000_003C);
    reset_under_access(write_access(REG_NB, 32'h0000_005A), 1'b0, refused);
    config_nb = refused ? 0 : 'h5A;
    check_reset_values(32'(config_nb));

    // Read of NB, reset on an axil_clk edge
    reg_write(REG_NB, 32'h0000_0096);
    reset_under_access(read_access(REG_NB), 1'b1, refused);
    check_reset_values(32'd0);

    // Write of NB, reset on an axil_clk edge
    reg_write(REG_NB, 32'h0000_0069);
    reset_under_access(write_access(REG_NB, 32'h0000_00A5), 1'b1, refused);
    config_nb = refused ? 0 : 'hA5;
    check_reset_values(32'(config_nb));

    random_run(8, 4, 8, 3000);
  endtask

  // ONE-BEAT SOURCE LIST DURING A RUN
  task automatic test_one_beat_source();
    int nb;
    int ns;
    int waited;
    logic [23:0] rho;
    cycle_limit = 9000;
    nb = 24;
    ns = 24;
    rho = 24'(random_word());

    load_gains(32);
    load_baselines(nb, 32);
    load_sources(ns);
    wait_tables();
    set_config(nb, ns, rho);
    queue_visibilities(nb);
    start_run(1'b1);
    waited = 0;
    while (residuals_taken < 2 * CHANNELS) begin
      @(posedge clk);
      waited++;
      if (waited > 4000)
        fatal("no residuals before the source-list packet");
    end

    // Source list of one beat, then a gain packet in the cycle after its tlast
    load_sources(1);
    load_gains(3);
    waited = 0;
    while (!source_held) begin
      @(posedge clk);
      waited++;
      if (run_queue.size() == 0 || waited > 2000)
        fatal("the source-list beat was not taken during the run");
    end
    reg_expect(REG_STATUS, idle_status(1'b0) | (32'(1) << STATUS_BUSY) | (32'(1) << STATUS_TAB_OPEN),
               "STATUS with a source-list beat held");
    axil_sync();
    wait_runs(6000);
    wait_tables();
    close_run();

    // A run on the new source 0 and the new gains
    load_baselines(nb, 3);
    wait_tables();
    set_config(nb, ns, rho);
    queue_visibilities(nb);
    start_run(1'b1);
    wait_runs(6000);
    close_run();
  endtask

  // One process for each test keeps every coroutine that Verilator builds to a moderate size.
  bit test_started = 1'b0;
  bit test_finished = 1'b0;

  initial begin
    wait (test_started);
    if (test_name == "workload") begin
      test_workload();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "core_reset") begin
      test_core_reset();
      test_access_at_core_reset();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "axil_reset") begin
      test_axil_reset();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "start_in_packet") begin
      test_start_in_packet();
      test_one_beat_source();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "backpressure") begin
      test_backpressure();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "one_source") begin
      test_one_source();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "gains") begin
      test_gains();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "staging") begin
      test_staging();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "full_flux") begin
      test_full_flux();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "extremes") begin
      test_extremes();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "registers") begin
      test_registers();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "packet_reset") begin
      test_packet_reset();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "access_at_core_reset") begin
      test_access_at_core_reset();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "one_beat_source") begin
      test_one_beat_source();
      test_finished = 1'b1;
    end
  end

  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!random_seeded)
      seed_streams();

    check_model();
    if (errors != 0)
      fatal("the reference model fails its own examples");

    rst_n = 1'b0;
    s_axil_aresetn = 1'b0;
    repeat (24) @(posedge clk);
    after_edge();
    rst_n = 1'b1;
    s_axil_aresetn = 1'b1;
    forget_core_state();
    repeat (4) @(posedge clk);
    judging = 1'b1;

    if (test_name != "workload" && test_name != "core_reset" && test_name != "axil_reset"
        && test_name != "start_in_packet" && test_name != "backpressure" && test_name != "one_source"
        && test_name != "gains" && test_name != "staging" && test_name != "full_flux"
        && test_name != "extremes" && test_name != "registers" && test_name != "packet_reset"
        && test_name != "access_at_core_reset" && test_name != "one_beat_source")
      fatal($sformatf("unknown test %s", test_name));
    test_started = 1'b1;
    wait (test_finished);
    axil_sync();

    repeat (64) @(posedge clk);
    if (expect_queue.size() != 0 || run_queue.size() != 0)
      fail($sformatf("%0d residuals never came", expect_queue.size()));
    if (m_res_tvalid)
      fail("m_res_tvalid is high after the last run");
    $display("test %s: %0d runs, %0d residuals checked", test_name, runs_done, residuals_taken);
    $display("seed %0d: stimulus digest %016h", seed, stimulus_digest);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
