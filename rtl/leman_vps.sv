// Leman-VPS top level with the eight tiles, the feeders, staging, control and the stream ports.
module leman_vps
  import vps_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  output logic         irq,

  input  logic [63:0]  s_vis_tdata,
  input  logic         s_vis_tvalid,
  output logic         s_vis_tready,
  input  logic         s_vis_tlast,

  output logic [63:0]  m_res_tdata,
  output logic         m_res_tvalid,
  input  logic         m_res_tready,
  output logic         m_res_tlast,

  input  logic [127:0] s_tab_tdata,
  input  logic [1:0]   s_tab_tdest,
  input  logic         s_tab_tvalid,
  output logic         s_tab_tready,
  input  logic         s_tab_tlast,

  input  logic         s_axil_aclk,
  input  logic         s_axil_aresetn,
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Register stages between the centre and the tiles, on each bus
  localparam int OP_BUS_STAGES = 1;
  localparam int VIS_BUS_STAGES = 1;
  localparam int RES_BUS_STAGES = 1;

  // Register stages between the control strip and the centre, each way
  localparam int LINK_STAGES = 2;

  // Register stages from the sequencer to each user of the run registers, and
  // on the record and source responses to each feeder
  localparam int RUN_STAGES = 1;
  localparam int RESPONSE_STAGES = 1;

  // RESET
  logic [TILES-1:0] tile_rst_n;                // one first stage a tile
  logic core_stage_rst_n;
  logic core_rst_n;
  logic strip_stage_rst_n;
  logic strip_rst_n;

  // CONTROL
  logic        axil_rst_n;
  logic        axil_req;
  logic        axil_req_write;
  logic [9:0]  axil_req_word;
  logic [31:0] axil_req_wdata;
  logic [3:0]  axil_req_wstrb;
  logic        regs_ack;
  logic [31:0] regs_ack_rdata;
  logic        regs_ack_error;
  logic        start_request;
  logic        swap_request;
  logic [7:0]  nb_m1;
  logic [7:0]  ns_m1;
  logic [23:0] rho;
  logic        busy;
  logic        start_pending;
  logic        swap_pending;
  logic        active_bank;
  logic        run_done;
  logic [31:0] run_cycles;
  logic        vis_error;
  logic        tab_error;
  logic        run_start;
  logic        run_active;
  logic [7:0]  run_nb_m1;
  logic [7:0]  run_ns_m1;
  logic [23:0] run_rho;
  logic        run_end;

  // CONTROL STRIP SIDE OF THE LINK
  logic        strip_start_request;
  logic        strip_swap_request;
  logic [7:0]  strip_nb_m1;
  logic [7:0]  strip_ns_m1;
  logic [23:0] strip_rho;
  logic        strip_busy;
  logic        strip_start_pending;
  logic        strip_swap_pending;
  logic        strip_active_bank;
  logic        strip_tab_open;
  logic        strip_run_done;
  logic [31:0] strip_run_cycles;
  logic        strip_vis_error;
  logic        strip_tab_error;

  // RUN REGISTER COPIES
  logic        west_run_start;
  logic [7:0]  west_run_nb_m1;
  logic [7:0]  west_run_ns_m1;
  logic [23:0] west_run_rho;
  logic        east_run_start;
  logic [7:0]  east_run_nb_m1;
  logic [7:0]  east_run_ns_m1;
  logic [23:0] east_run_rho;
  logic        stream_run_start;
  logic        stream_run_active;
  logic [7:0]  stream_run_nb_m1;

  // TABLES
  logic         tab_open;
  logic         start_hold;
  logic         tab_wr_valid;
  logic [1:0]   tab_wr_dest;
  logic [7:0]   tab_wr_addr;
  logic [127:0] tab_wr_data;
  logic         bl_tab_0_enable;
  logic         bl_tab_0_write;
  logic [7:0]   bl_tab_0_address;
  logic [127:0] bl_tab_0_write_data;
  logic [127:0] bl_tab_0_read_data;
  logic         bl_tab_1_enable;
  logic         bl_tab_1_write;
  logic [7:0]   bl_tab_1_address;
  logic [127:0] bl_tab_1_write_data;
  logic [127:0] bl_tab_1_read_data;
  logic         gain_tab_0_enable;
  logic         gain_tab_0_write;
  logic [7:0]   gain_tab_0_address;
  logic [63:0]  gain_tab_0_write_data;
  logic [63:0]  gain_tab_0_read_data;
  logic         gain_tab_1_enable;
  logic         gain_tab_1_write;
  logic [7:0]   gain_tab_1_address;
  logic [63:0]  gain_tab_1_write_data;
  logic [63:0]  gain_tab_1_read_data;
  logic         src_list_enable;
  logic         src_list_write;
  logic [7:0]   src_list_address;
  logic [127:0] src_list_write_data;
  logic [127:0] src_list_read_data;

  // FEEDERS AND TILE BUSES
  logic                   west_bl_req_valid;
  logic [7:0]             west_bl_req_baseline;
  logic                   west_bl_req_ready;
  logic                   west_bl_rsp_valid;
  logic [31:0]            west_bl_rsp_u;
  logic [31:0]            west_bl_rsp_v;
  logic [31:0]            west_bl_rsp_w;
  logic [35:0]            west_bl_rsp_gain_p;
  logic [35:0]            west_bl_rsp_gain_q;
  logic                   west_record_valid;
  logic [31:0]            west_record_u;
  logic [31:0]            west_record_v;
  logic [31:0]            west_record_w;
  logic [35:0]            west_record_gain_p;
  logic [35:0]            west_record_gain_q;
  logic                   west_src_slot;
  logic                   west_src_req_valid;
  logic [7:0]             west_src_req_index;
  logic                   west_src_rsp_valid;
  logic [77:0]            west_src_rsp_data;
  logic                   west_source_valid;
  logic [77:0]            west_source_data;
  logic [3:0]             west_feeder_op_valid;
  logic [127:0]           west_feeder_op_data;
  logic [3:0]             west_feeder_op_credit;
  logic [3:0]             west_tile_op_valid;
  logic [127:0]           west_tile_op_data;
  logic [47:0]            west_vis_data;
  logic [3:0]             west_vis_valid;
  logic [3:0]             west_tile_vis_valid;
  logic [47:0]            west_tile_vis_data;
  logic                   east_bl_req_valid;
  logic [7:0]             east_bl_req_baseline;
  logic                   east_bl_req_ready;
  logic                   east_bl_rsp_valid;
  logic [31:0]            east_bl_rsp_u;
  logic [31:0]            east_bl_rsp_v;
  logic [31:0]            east_bl_rsp_w;
  logic [35:0]            east_bl_rsp_gain_p;
  logic [35:0]            east_bl_rsp_gain_q;
  logic                   east_record_valid;
  logic [31:0]            east_record_u;
  logic [31:0]            east_record_v;
  logic [31:0]            east_record_w;
  logic [35:0]            east_record_gain_p;
  logic [35:0]            east_record_gain_q;
  logic                   east_src_slot;
  logic                   east_src_req_valid;
  logic [7:0]             east_src_req_index;
  logic                   east_src_rsp_valid;
  logic [77:0]            east_src_rsp_data;
  logic                   east_source_valid;
  logic [77:0]            east_source_data;
  logic [3:0]             east_feeder_op_valid;
  logic [127:0]           east_feeder_op_data;
  logic [3:0]             east_feeder_op_credit;
  logic [3:0]             east_tile_op_valid;
  logic [127:0]           east_tile_op_data;
  logic [47:0]            east_vis_data;
  logic [3:0]             east_vis_valid;
  logic [3:0]             east_tile_vis_valid;
  logic [47:0]            east_tile_vis_data;
  logic [TILES-1:0]       tile_op_credit;
  logic [TILES-1:0]       tile_vis_credit;
  logic [TILES-1:0]       dist_vis_credit;
  logic [TILES-1:0]       tile_res_valid;
  logic [TILES-1:0][47:0] tile_res_data;
  logic [TILES-1:0]       tile_res_credit;
  logic [TILES-1:0]       collect_res_valid;
  logic [TILES-1:0][47:0] collect_res_data;
  logic [TILES-1:0]       collect_res_credit;
  logic [TILES-1:0][3:0]  tile_scan_in;
  logic [TILES-1:0][3:0]  tile_scan_out;
  (* keep *) logic [7:0]  scan_tail;

  // STAGING
  logic                     vis_slot_free;
  logic                     vis_write_request;
  logic [7:0]               vis_write_address;
  logic [47:0]              vis_write_data;
  logic                     vis_write_slot_done;
  logic                     vis_write_grant;
  logic                     vis_stage_enable;
  logic                     vis_stage_write;
  logic [7:0]               vis_stage_address;
  logic [63:0]              vis_stage_write_data;
  logic [63:0]              vis_stage_read_data;
  logic [8:0]               res_freed_baselines;
  logic                     res_write_request;
  logic [7:0]               res_write_address;
  logic [47:0]              res_write_data;
  logic                     res_write_slot_done;
  logic [$clog2(SLOTS)-1:0] res_write_slot;
  logic                     res_write_grant;
  logic                     res_stage_enable;
  logic                     res_stage_write;
  logic [7:0]               res_stage_address;
  logic [63:0]              res_stage_write_data;
  logic [63:0]              res_stage_read_data;

  // RESET STAGES
  // Each tile gets a first stage of its own, which it registers once more, so
  // the top and the tiles leave reset on the same edge. One shared stage left
  // a single wire across the row with less than a cycle, since the tile's clock
  // pin is early by the tile's own insertion delay. Every copy below carries
  // keep, because synthesis merges equal registers unless each one has it.
  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile_reset
    (* keep *)
    always_ff @(posedge clk) begin
      tile_rst_n[tile] <= rst_n;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    core_stage_rst_n <= rst_n;
    core_rst_n <= core_stage_rst_n;
  end

  // The control strip makes its own copy of the core reset with the same two
  // stages, so that the registers enter and leave reset on the core's edges
  // without a wire from the centre. The slave reads both stages, so that no
  // ready is high at an s_axil_aclk edge inside the core reset.
  (* keep *)
  always_ff @(posedge clk) begin
    strip_stage_rst_n <= rst_n;
    strip_rst_n <= strip_stage_rst_n;
  end

  // AXI4-LITE AND REGISTERS
  vps_axil_slave u_axil_slave (
    .s_axil_aclk    (s_axil_aclk),
    .s_axil_aresetn (s_axil_aresetn),
    .core_rst_n     (strip_rst_n),
    .core_stage_rst_n (strip_stage_rst_n),
    .axil_rst_n     (axil_rst_n),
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
    .req            (axil_req),
    .req_write      (axil_req_write),
    .req_word       (axil_req_word),
    .req_wdata      (axil_req_wdata),
    .req_wstrb      (axil_req_wstrb),
    .ack            (regs_ack),
    .ack_rdata      (regs_ack_rdata),
    .ack_error      (regs_ack_error)
  );

  vps_regs #(
    .LINK_STAGES (LINK_STAGES)
  ) u_regs (
    .clk           (clk),
    .rst_n         (strip_rst_n),
    .axil_rst_n    (axil_rst_n),
    .req           (axil_req),
    .req_write     (axil_req_write),
    .req_word      (axil_req_word),
    .req_wdata     (axil_req_wdata),
    .req_wstrb     (axil_req_wstrb),
    .ack           (regs_ack),
    .ack_rdata     (regs_ack_rdata),
    .ack_error     (regs_ack_error),
    .start_request (strip_start_request),
    .swap_request  (strip_swap_request),
    .nb_m1         (strip_nb_m1),
    .ns_m1         (strip_ns_m1),
    .rho           (strip_rho),
    .busy          (strip_busy),
    .start_pending (strip_start_pending),
    .swap_pending  (strip_swap_pending),
    .active_bank   (strip_active_bank),
    .tab_open      (strip_tab_open),
    .run_done      (strip_run_done),
    .run_cycles    (strip_run_cycles),
    .vis_error     (strip_vis_error),
    .tab_error     (strip_tab_error),
    .irq           (irq)
  );

  // LINK BETWEEN THE STRIP AND THE CENTRE
  // Both directions have the same depth, so the registers see the centre as a
  // whole, LINK_STAGES cycles late. vps_regs holds each write's answer until
  // its effect has come back.
  vps_delay #(
    .STAGES     (LINK_STAGES),
    .BITS       (42),
    .RESET_BITS (2)
  ) u_link_out (
    .clk    (clk),
    .rst_n  (core_rst_n),
    .source ({strip_rho, strip_ns_m1, strip_nb_m1, strip_swap_request, strip_start_request}),
    .sink   ({rho, ns_m1, nb_m1, swap_request, start_request})
  );

  vps_delay #(
    .STAGES     (LINK_STAGES),
    .BITS       (40),
    .RESET_BITS (8)
  ) u_link_back (
    .clk    (clk),
    .rst_n  (core_rst_n),
    .source ({run_cycles, tab_error, vis_error, run_done, tab_open, active_bank, swap_pending, start_pending,
              busy}),
    .sink   ({strip_run_cycles, strip_tab_error, strip_vis_error, strip_run_done, strip_tab_open,
              strip_active_bank, strip_swap_pending, strip_start_pending, strip_busy})
  );

  // TABLE LOADER AND SEQUENCER
  vps_table_load u_table_load (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .s_tab_tdata  (s_tab_tdata),
    .s_tab_tdest  (s_tab_tdest),
    .s_tab_tvalid (s_tab_tvalid),
    .s_tab_tready (s_tab_tready),
    .s_tab_tlast  (s_tab_tlast),
    .run_active   (run_active),
    .start_hold   (start_hold),
    .tab_open     (tab_open),
    .tab_wr_valid (tab_wr_valid),
    .tab_wr_dest  (tab_wr_dest),
    .tab_wr_addr  (tab_wr_addr),
    .tab_wr_data  (tab_wr_data),
    .tab_error    (tab_error)
  );

  vps_sequencer u_sequencer (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .start_request         (start_request),
    .swap_request          (swap_request),
    .nb_m1                 (nb_m1),
    .ns_m1                 (ns_m1),
    .rho                   (rho),
    .busy                  (busy),
    .start_pending         (start_pending),
    .swap_pending          (swap_pending),
    .active_bank           (active_bank),
    .run_done              (run_done),
    .run_cycles            (run_cycles),
    .run_start             (run_start),
    .run_active            (run_active),
    .run_nb_m1             (run_nb_m1),
    .run_ns_m1             (run_ns_m1),
    .run_rho               (run_rho),
    .run_end               (run_end),
    .tab_open              (tab_open),
    .start_hold            (start_hold),
    .tab_wr_valid          (tab_wr_valid),
    .tab_wr_dest           (tab_wr_dest),
    .tab_wr_addr           (tab_wr_addr),
    .tab_wr_data           (tab_wr_data),
    .w_bl_req_valid        (west_bl_req_valid),
    .w_bl_req_baseline     (west_bl_req_baseline),
    .w_bl_req_ready        (west_bl_req_ready),
    .w_bl_rsp_valid        (west_bl_rsp_valid),
    .w_bl_rsp_u            (west_bl_rsp_u),
    .w_bl_rsp_v            (west_bl_rsp_v),
    .w_bl_rsp_w            (west_bl_rsp_w),
    .w_bl_rsp_gain_p       (west_bl_rsp_gain_p),
    .w_bl_rsp_gain_q       (west_bl_rsp_gain_q),
    .w_src_slot            (west_src_slot),
    .w_src_req_valid       (west_src_req_valid),
    .w_src_req_index       (west_src_req_index),
    .w_src_rsp_valid       (west_src_rsp_valid),
    .w_src_rsp_data        (west_src_rsp_data),
    .e_bl_req_valid        (east_bl_req_valid),
    .e_bl_req_baseline     (east_bl_req_baseline),
    .e_bl_req_ready        (east_bl_req_ready),
    .e_bl_rsp_valid        (east_bl_rsp_valid),
    .e_bl_rsp_u            (east_bl_rsp_u),
    .e_bl_rsp_v            (east_bl_rsp_v),
    .e_bl_rsp_w            (east_bl_rsp_w),
    .e_bl_rsp_gain_p       (east_bl_rsp_gain_p),
    .e_bl_rsp_gain_q       (east_bl_rsp_gain_q),
    .e_src_slot            (east_src_slot),
    .e_src_req_valid       (east_src_req_valid),
    .e_src_req_index       (east_src_req_index),
    .e_src_rsp_valid       (east_src_rsp_valid),
    .e_src_rsp_data        (east_src_rsp_data),
    .bl_tab_0_enable       (bl_tab_0_enable),
    .bl_tab_0_write        (bl_tab_0_write),
    .bl_tab_0_address      (bl_tab_0_address),
    .bl_tab_0_write_data   (bl_tab_0_write_data),
    .bl_tab_0_read_data    (bl_tab_0_read_data),
    .bl_tab_1_enable       (bl_tab_1_enable),
    .bl_tab_1_write        (bl_tab_1_write),
    .bl_tab_1_address      (bl_tab_1_address),
    .bl_tab_1_write_data   (bl_tab_1_write_data),
    .bl_tab_1_read_data    (bl_tab_1_read_data),
    .gain_tab_0_enable     (gain_tab_0_enable),
    .gain_tab_0_write      (gain_tab_0_write),
    .gain_tab_0_address    (gain_tab_0_address),
    .gain_tab_0_write_data (gain_tab_0_write_data),
    .gain_tab_0_read_data  (gain_tab_0_read_data),
    .gain_tab_1_enable     (gain_tab_1_enable),
    .gain_tab_1_write      (gain_tab_1_write),
    .gain_tab_1_address    (gain_tab_1_address),
    .gain_tab_1_write_data (gain_tab_1_write_data),
    .gain_tab_1_read_data  (gain_tab_1_read_data),
    .src_list_enable       (src_list_enable),
    .src_list_write        (src_list_write),
    .src_list_address      (src_list_address),
    .src_list_write_data   (src_list_write_data),
    .src_list_read_data    (src_list_read_data)
  );

  // RUN REGISTER COPIES
  // One copy for each feeder and one for the stream units, all equally late,
  // so that every unit sees the run's values together with its run_start.
  vps_delay #(
    .STAGES     (RUN_STAGES),
    .BITS       (41),
    .RESET_BITS (1)
  ) u_run_west (
    .clk    (clk),
    .rst_n  (core_rst_n),
    .source ({run_rho, run_ns_m1, run_nb_m1, run_start}),
    .sink   ({west_run_rho, west_run_ns_m1, west_run_nb_m1, west_run_start})
  );

  vps_delay #(
    .STAGES     (RUN_STAGES),
    .BITS       (41),
    .RESET_BITS (1)
  ) u_run_east (
    .clk    (clk),
    .rst_n  (core_rst_n),
    .source ({run_rho, run_ns_m1, run_nb_m1, run_start}),
    .sink   ({east_run_rho, east_run_ns_m1, east_run_nb_m1, east_run_start})
  );

  vps_delay #(
    .STAGES     (RUN_STAGES),
    .BITS       (10),
    .RESET_BITS (2)
  ) u_run_stream (
    .clk    (clk),
    .rst_n  (core_rst_n),
    .source ({run_nb_m1, run_active, run_start}),
    .sink   ({stream_run_nb_m1, stream_run_active, stream_run_start})
  );

  // FEEDER RESPONSES
  // The sequencer's response registers serve both feeders, which sit at the
  // two ends of the centre. Each feeder takes its responses through its own
  // stage, because the valid enables wide registers inside it. A record holds
  // for four cycles and a source entry is taken on its valid cycle, so both
  // stages load every cycle.
  vps_delay #(
    .STAGES     (RESPONSE_STAGES),
    .BITS       (169),
    .RESET_BITS (1)
  ) u_record_west (
    .clk    (clk),
    .rst_n  (core_rst_n),
    .source ({west_bl_rsp_gain_q, west_bl_rsp_gain_p, west_bl_rsp_w, west_bl_rsp_v, west_bl_rsp_u,
              west_bl_rsp_valid}),
    .sink   ({west_record_gain_q, west_record_gain_p, west_record_w, west_record_v, west_record_u,
              west_record_valid})
  );

  vps_delay #(
    .STAGES     (RESPONSE_STAGES),
    .BITS       (169),
    .RESET_BITS (1)
  ) u_record_east (
    .clk    (clk),
    .rst_n  (core_rst_n),
    .source ({east_bl_rsp_gain_q, east_bl_rsp_gain_p, east_bl_rsp_w, east_bl_rsp_v, east_bl_rsp_u,
              east_bl_rsp_valid}),
    .sink   ({east_record_gain_q, east_record_gain_p, east_record_w, east_record_v, east_record_u,
              east_record_valid})
  );

  vps_delay #(
    .STAGES     (RESPONSE_STAGES),
    .BITS       (79),
    .RESET_BITS (1)
  ) u_source_west (
    .clk    (clk),
    .rst_n  (core_rst_n),
    .source ({west_src_rsp_data, west_src_rsp_valid}),
    .sink   ({west_source_data, west_source_valid})
  );

  vps_delay #(
    .STAGES     (RESPONSE_STAGES),
    .BITS       (79),
    .RESET_BITS (1)
  ) u_source_east (
    .clk    (clk),
    .rst_n  (core_rst_n),
    .source ({east_src_rsp_data, east_src_rsp_valid}),
    .sink   ({east_source_data, east_source_valid})
  );

  // TABLE SRAMS
  vps_sram_256x128 u_bl_tab_0 (
    .clk        (clk),
    .enable     (bl_tab_0_enable),
    .write      (bl_tab_0_write),
    .address    (bl_tab_0_address),
    .write_data (bl_tab_0_write_data),
    .read_data  (bl_tab_0_read_data)
  );

  vps_sram_256x128 u_bl_tab_1 (
    .clk        (clk),
    .enable     (bl_tab_1_enable),
    .write      (bl_tab_1_write),
    .address    (bl_tab_1_address),
    .write_data (bl_tab_1_write_data),
    .read_data  (bl_tab_1_read_data)
  );

  vps_sram_256x64 u_gain_tab_0 (
    .clk        (clk),
    .enable     (gain_tab_0_enable),
    .write      (gain_tab_0_write),
    .address    (gain_tab_0_address),
    .write_data (gain_tab_0_write_data),
    .read_data  (gain_tab_0_read_data)
  );

  vps_sram_256x64 u_gain_tab_1 (
    .clk        (clk),
    .enable     (gain_tab_1_enable),
    .write      (gain_tab_1_write),
    .address    (gain_tab_1_address),
    .write_data (gain_tab_1_write_data),
    .read_data  (gain_tab_1_read_data)
  );

  vps_sram_256x128 u_src_list (
    .clk        (clk),
    .enable     (src_list_enable),
    .write      (src_list_write),
    .address    (src_list_address),
    .write_data (src_list_write_data),
    .read_data  (src_list_read_data)
  );

  // FEEDERS
  vps_feeder #(
    .FIRST_TILE (0)
  ) u_feeder_west (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .run_start       (west_run_start),
    .run_nb_m1       (west_run_nb_m1),
    .run_ns_m1       (west_run_ns_m1),
    .run_rho         (west_run_rho),
    .bl_req_valid    (west_bl_req_valid),
    .bl_req_baseline (west_bl_req_baseline),
    .bl_req_ready    (west_bl_req_ready),
    .bl_rsp_valid    (west_record_valid),
    .bl_rsp_u        (west_record_u),
    .bl_rsp_v        (west_record_v),
    .bl_rsp_w        (west_record_w),
    .bl_rsp_gain_p   (west_record_gain_p),
    .bl_rsp_gain_q   (west_record_gain_q),
    .src_slot        (west_src_slot),
    .src_req_valid   (west_src_req_valid),
    .src_req_index   (west_src_req_index),
    .src_rsp_valid   (west_source_valid),
    .src_rsp_data    (west_source_data),
    .op_valid        (west_feeder_op_valid),
    .op_data         (west_feeder_op_data),
    .op_credit       (west_feeder_op_credit)
  );

  vps_feeder #(
    .FIRST_TILE (4)
  ) u_feeder_east (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .run_start       (east_run_start),
    .run_nb_m1       (east_run_nb_m1),
    .run_ns_m1       (east_run_ns_m1),
    .run_rho         (east_run_rho),
    .bl_req_valid    (east_bl_req_valid),
    .bl_req_baseline (east_bl_req_baseline),
    .bl_req_ready    (east_bl_req_ready),
    .bl_rsp_valid    (east_record_valid),
    .bl_rsp_u        (east_record_u),
    .bl_rsp_v        (east_record_v),
    .bl_rsp_w        (east_record_w),
    .bl_rsp_gain_p   (east_record_gain_p),
    .bl_rsp_gain_q   (east_record_gain_q),
    .src_slot        (east_src_slot),
    .src_req_valid   (east_src_req_valid),
    .src_req_index   (east_src_req_index),
    .src_rsp_valid   (east_source_valid),
    .src_rsp_data    (east_source_data),
    .op_valid        (east_feeder_op_valid),
    .op_data         (east_feeder_op_data),
    .op_credit       (east_feeder_op_credit)
  );

  // OPERAND BUSES
  vps_bus_stage #(
    .STAGES      (OP_BUS_STAGES),
    .DATA_BITS   (128),
    .VALID_BITS  (4),
    .CREDIT_BITS (4)
  ) u_op_bus_west (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .source_data   (west_feeder_op_data),
    .source_valid  (west_feeder_op_valid),
    .source_credit (west_feeder_op_credit),
    .sink_data     (west_tile_op_data),
    .sink_valid    (west_tile_op_valid),
    .sink_credit   (tile_op_credit[3:0])
  );

  vps_bus_stage #(
    .STAGES      (OP_BUS_STAGES),
    .DATA_BITS   (128),
    .VALID_BITS  (4),
    .CREDIT_BITS (4)
  ) u_op_bus_east (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .source_data   (east_feeder_op_data),
    .source_valid  (east_feeder_op_valid),
    .source_credit (east_feeder_op_credit),
    .sink_data     (east_tile_op_data),
    .sink_valid    (east_tile_op_valid),
    .sink_credit   (tile_op_credit[7:4])
  );

  // VISIBILITY PATH
  vps_vis_ingest u_vis_ingest (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .early_rst_n     (core_stage_rst_n),
    .s_vis_tdata     (s_vis_tdata),
    .s_vis_tvalid    (s_vis_tvalid),
    .s_vis_tready    (s_vis_tready),
    .s_vis_tlast     (s_vis_tlast),
    .slot_free       (vis_slot_free),
    .write_request   (vis_write_request),
    .write_address   (vis_write_address),
    .write_data      (vis_write_data),
    .write_slot_done (vis_write_slot_done),
    .write_grant     (vis_write_grant),
    .vis_error       (vis_error)
  );

  vps_vis_dist u_vis_dist (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .run_start        (stream_run_start),
    .run_active       (stream_run_active),
    .run_nb_m1        (stream_run_nb_m1),
    .slot_free        (vis_slot_free),
    .write_request    (vis_write_request),
    .write_address    (vis_write_address),
    .write_data       (vis_write_data),
    .write_slot_done  (vis_write_slot_done),
    .write_grant      (vis_write_grant),
    .stage_enable     (vis_stage_enable),
    .stage_write      (vis_stage_write),
    .stage_address    (vis_stage_address),
    .stage_write_data (vis_stage_write_data),
    .stage_read_data  (vis_stage_read_data),
    .west_vis_data    (west_vis_data),
    .west_vis_valid   (west_vis_valid),
    .east_vis_data    (east_vis_data),
    .east_vis_valid   (east_vis_valid),
    .vis_credit       (dist_vis_credit)
  );

  vps_sram_256x64 u_vis_stage (
    .clk        (clk),
    .enable     (vis_stage_enable),
    .write      (vis_stage_write),
    .address    (vis_stage_address),
    .write_data (vis_stage_write_data),
    .read_data  (vis_stage_read_data)
  );

  vps_bus_stage #(
    .STAGES      (VIS_BUS_STAGES),
    .DATA_BITS   (48),
    .VALID_BITS  (4),
    .CREDIT_BITS (4)
  ) u_vis_bus_west (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .source_data   (west_vis_data),
    .source_valid  (west_vis_valid),
    .source_credit (dist_vis_credit[3:0]),
    .sink_data     (west_tile_vis_data),
    .sink_valid    (west_tile_vis_valid),
    .sink_credit   (tile_vis_credit[3:0])
  );

  vps_bus_stage #(
    .STAGES      (VIS_BUS_STAGES),
    .DATA_BITS   (48),
    .VALID_BITS  (4),
    .CREDIT_BITS (4)
  ) u_vis_bus_east (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .source_data   (east_vis_data),
    .source_valid  (east_vis_valid),
    .source_credit (dist_vis_credit[7:4]),
    .sink_data     (east_tile_vis_data),
    .sink_valid    (east_tile_vis_valid),
    .sink_credit   (tile_vis_credit[7:4])
  );

  // TILES
  vps_tile u_tile_0 (
    .clk        (clk),
    .rst_n      (tile_rst_n[0]),
    .op_valid   (west_tile_op_valid[0]),
    .op_data    (west_tile_op_data),
    .op_credit  (tile_op_credit[0]),
    .vis_valid  (west_tile_vis_valid[0]),
    .vis_data   (west_tile_vis_data),
    .vis_credit (tile_vis_credit[0]),
    .res_valid  (tile_res_valid[0]),
    .res_data   (tile_res_data[0]),
    .res_credit (tile_res_credit[0]),
    .scan_en    (scan_en),
    .scan_in    (tile_scan_in[0]),
    .scan_out   (tile_scan_out[0])
  );

  vps_tile u_tile_1 (
    .clk        (clk),
    .rst_n      (tile_rst_n[1]),
    .op_valid   (west_tile_op_valid[1]),
    .op_data    (west_tile_op_data),
    .op_credit  (tile_op_credit[1]),
    .vis_valid  (west_tile_vis_valid[1]),
    .vis_data   (west_tile_vis_data),
    .vis_credit (tile_vis_credit[1]),
    .res_valid  (tile_res_valid[1]),
    .res_data   (tile_res_data[1]),
    .res_credit (tile_res_credit[1]),
    .scan_en    (scan_en),
    .scan_in    (tile_scan_in[1]),
    .scan_out   (tile_scan_out[1])
  );

  vps_tile u_tile_2 (
    .clk        (clk),
    .rst_n      (tile_rst_n[2]),
    .op_valid   (west_tile_op_valid[2]),
    .op_data    (west_tile_op_data),
    .op_credit  (tile_op_credit[2]),
    .vis_valid  (west_tile_vis_valid[2]),
    .vis_data   (west_tile_vis_data),
    .vis_credit (tile_vis_credit[2]),
    .res_valid  (tile_res_valid[2]),
    .res_data   (tile_res_data[2]),
    .res_credit (tile_res_credit[2]),
    .scan_en    (scan_en),
    .scan_in    (tile_scan_in[2]),
    .scan_out   (tile_scan_out[2])
  );

  vps_tile u_tile_3 (
    .clk        (clk),
    .rst_n      (tile_rst_n[3]),
    .op_valid   (west_tile_op_valid[3]),
    .op_data    (west_tile_op_data),
    .op_credit  (tile_op_credit[3]),
    .vis_valid  (west_tile_vis_valid[3]),
    .vis_data   (west_tile_vis_data),
    .vis_credit (tile_vis_credit[3]),
    .res_valid  (tile_res_valid[3]),
    .res_data   (tile_res_data[3]),
    .res_credit (tile_res_credit[3]),
    .scan_en    (scan_en),
    .scan_in    (tile_scan_in[3]),
    .scan_out   (tile_scan_out[3])
  );

  vps_tile u_tile_4 (
    .clk        (clk),
    .rst_n      (tile_rst_n[4]),
    .op_valid   (east_tile_op_valid[0]),
    .op_data    (east_tile_op_data),
    .op_credit  (tile_op_credit[4]),
    .vis_valid  (east_tile_vis_valid[0]),
    .vis_data   (east_tile_vis_data),
    .vis_credit (tile_vis_credit[4]),
    .res_valid  (tile_res_valid[4]),
    .res_data   (tile_res_data[4]),
    .res_credit (tile_res_credit[4]),
    .scan_en    (scan_en),
    .scan_in    (tile_scan_in[4]),
    .scan_out   (tile_scan_out[4])
  );

  vps_tile u_tile_5 (
    .clk        (clk),
    .rst_n      (tile_rst_n[5]),
    .op_valid   (east_tile_op_valid[1]),
    .op_data    (east_tile_op_data),
    .op_credit  (tile_op_credit[5]),
    .vis_valid  (east_tile_vis_valid[1]),
    .vis_data   (east_tile_vis_data),
    .vis_credit (tile_vis_credit[5]),
    .res_valid  (tile_res_valid[5]),
    .res_data   (tile_res_data[5]),
    .res_credit (tile_res_credit[5]),
    .scan_en    (scan_en),
    .scan_in    (tile_scan_in[5]),
    .scan_out   (tile_scan_out[5])
  );

  vps_tile u_tile_6 (
    .clk        (clk),
    .rst_n      (tile_rst_n[6]),
    .op_valid   (east_tile_op_valid[2]),
    .op_data    (east_tile_op_data),
    .op_credit  (tile_op_credit[6]),
    .vis_valid  (east_tile_vis_valid[2]),
    .vis_data   (east_tile_vis_data),
    .vis_credit (tile_vis_credit[6]),
    .res_valid  (tile_res_valid[6]),
    .res_data   (tile_res_data[6]),
    .res_credit (tile_res_credit[6]),
    .scan_en    (scan_en),
    .scan_in    (tile_scan_in[6]),
    .scan_out   (tile_scan_out[6])
  );

  vps_tile u_tile_7 (
    .clk        (clk),
    .rst_n      (tile_rst_n[7]),
    .op_valid   (east_tile_op_valid[3]),
    .op_data    (east_tile_op_data),
    .op_credit  (tile_op_credit[7]),
    .vis_valid  (east_tile_vis_valid[3]),
    .vis_data   (east_tile_vis_data),
    .vis_credit (tile_vis_credit[7]),
    .res_valid  (tile_res_valid[7]),
    .res_data   (tile_res_data[7]),
    .res_credit (tile_res_credit[7]),
    .scan_en    (scan_en),
    .scan_in    (tile_scan_in[7]),
    .scan_out   (tile_scan_out[7])
  );

  // SCAN CHAINS
  // Chains 0 to 3 run through tiles 0 to 3 and chains 4 to 7 through tiles 4
  // to 7, each tile's chain i feeding the next tile's. The layout continues
  // each chain from its tail over the top's own flops to scan_out, so that
  // the last flop of every chain sits near the west pins.
  always_comb begin
    for (int tile = 0; tile < TILES; tile++) begin
      if (tile % TILES_PER_FEEDER == 0)
        tile_scan_in[tile] = scan_in[tile +: 4];
      else
        tile_scan_in[tile] = tile_scan_out[tile-1];
    end
  end

  assign scan_tail[3:0] = tile_scan_out[3];
  assign scan_tail[7:4] = tile_scan_out[7];
  assign scan_out = '0;

  // RESIDUAL PATH
  vps_bus_stage #(
    .STAGES      (RES_BUS_STAGES),
    .DATA_BITS   (TILES * 48),
    .VALID_BITS  (TILES),
    .CREDIT_BITS (TILES)
  ) u_res_bus (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .source_data   (tile_res_data),
    .source_valid  (tile_res_valid),
    .source_credit (tile_res_credit),
    .sink_data     (collect_res_data),
    .sink_valid    (collect_res_valid),
    .sink_credit   (collect_res_credit)
  );

  vps_res_collect u_res_collect (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .run_start       (stream_run_start),
    .scan_en         (scan_en),
    .res_valid       (collect_res_valid),
    .res_data        (collect_res_data),
    .res_credit      (collect_res_credit),
    .freed_baselines (res_freed_baselines),
    .write_request   (res_write_request),
    .write_address   (res_write_address),
    .write_data      (res_write_data),
    .write_slot_done (res_write_slot_done),
    .write_slot      (res_write_slot),
    .write_grant     (res_write_grant)
  );

  vps_res_egress u_res_egress (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .run_start        (stream_run_start),
    .run_nb_m1        (stream_run_nb_m1),
    .run_end          (run_end),
    .m_res_tdata      (m_res_tdata),
    .m_res_tvalid     (m_res_tvalid),
    .m_res_tready     (m_res_tready),
    .m_res_tlast      (m_res_tlast),
    .freed_baselines  (res_freed_baselines),
    .write_request    (res_write_request),
    .write_address    (res_write_address),
    .write_data       (res_write_data),
    .write_slot_done  (res_write_slot_done),
    .write_slot       (res_write_slot),
    .write_grant      (res_write_grant),
    .stage_enable     (res_stage_enable),
    .stage_write      (res_stage_write),
    .stage_address    (res_stage_address),
    .stage_write_data (res_stage_write_data),
    .stage_read_data  (res_stage_read_data)
  );

  vps_sram_256x64 u_res_stage (
    .clk        (clk),
    .enable     (res_stage_enable),
    .write      (res_stage_write),
    .address    (res_stage_address),
    .write_data (res_stage_write_data),
    .read_data  (res_stage_read_data)
  );

endmodule
