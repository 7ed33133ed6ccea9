// Run control, bank selection and table SRAM access for the feeders and the loader.
module vps_sequencer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start_request,
  input  logic         swap_request,
  input  logic [7:0]   nb_m1,
  input  logic [7:0]   ns_m1,
  input  logic [23:0]  rho,
  output logic         busy,
  output logic         start_pending,
  output logic         swap_pending,
  output logic         active_bank,
  output logic         run_done,
  output logic [31:0]  run_cycles,
  output logic         run_start,
  output logic         run_active,
  output logic [7:0]   run_nb_m1,
  output logic [7:0]   run_ns_m1,
  output logic [23:0]  run_rho,
  input  logic         run_end,
  input  logic         tab_open,
  output logic         start_hold,
  input  logic         tab_wr_valid,
  input  logic [1:0]   tab_wr_dest,
  input  logic [7:0]   tab_wr_addr,
  input  logic [127:0] tab_wr_data,
  input  logic         w_bl_req_valid,
  input  logic [7:0]   w_bl_req_baseline,
  output logic         w_bl_req_ready,
  output logic         w_bl_rsp_valid,
  output logic [31:0]  w_bl_rsp_u,
  output logic [31:0]  w_bl_rsp_v,
  output logic [31:0]  w_bl_rsp_w,
  output logic [35:0]  w_bl_rsp_gain_p,
  output logic [35:0]  w_bl_rsp_gain_q,
  output logic         w_src_slot,
  input  logic         w_src_req_valid,
  input  logic [7:0]   w_src_req_index,
  output logic         w_src_rsp_valid,
  output logic [77:0]  w_src_rsp_data,
  input  logic         e_bl_req_valid,
  input  logic [7:0]   e_bl_req_baseline,
  output logic         e_bl_req_ready,
  output logic         e_bl_rsp_valid,
  output logic [31:0]  e_bl_rsp_u,
  output logic [31:0]  e_bl_rsp_v,
  output logic [31:0]  e_bl_rsp_w,
  output logic [35:0]  e_bl_rsp_gain_p,
  output logic [35:0]  e_bl_rsp_gain_q,
  output logic         e_src_slot,
  input  logic         e_src_req_valid,
  input  logic [7:0]   e_src_req_index,
  output logic         e_src_rsp_valid,
  output logic [77:0]  e_src_rsp_data,
  // Entry bits that no unit reads are left unconnected.
  /* verilator lint_off UNUSEDSIGNAL */
  output logic         bl_tab_0_enable,
  output logic         bl_tab_0_write,
  output logic [7:0]   bl_tab_0_address,
  output logic [127:0] bl_tab_0_write_data,
  input  logic [127:0] bl_tab_0_read_data,
  output logic         bl_tab_1_enable,
  output logic         bl_tab_1_write,
  output logic [7:0]   bl_tab_1_address,
  output logic [127:0] bl_tab_1_write_data,
  input  logic [127:0] bl_tab_1_read_data,
  output logic         gain_tab_0_enable,
  output logic         gain_tab_0_write,
  output logic [7:0]   gain_tab_0_address,
  output logic [63:0]  gain_tab_0_write_data,
  input  logic [63:0]  gain_tab_0_read_data,
  output logic         gain_tab_1_enable,
  output logic         gain_tab_1_write,
  output logic [7:0]   gain_tab_1_address,
  output logic [63:0]  gain_tab_1_write_data,
  input  logic [63:0]  gain_tab_1_read_data,
  output logic         src_list_enable,
  output logic         src_list_write,
  output logic [7:0]   src_list_address,
  output logic [127:0] src_list_write_data,
  input  logic [127:0] src_list_read_data
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam logic [1:0] DEST_BASELINE = 2'd0;
  localparam logic [1:0] DEST_GAIN = 2'd1;
  localparam logic [1:0] DEST_SOURCE = 2'd2;

  // run control
  logic         run_begin;
  logic [31:0]  cycle_count;
  logic         count_low_full;

  // record requests
  logic         record_free;
  logic         grant_west;
  logic         grant_east;
  logic         grant;
  logic [7:0]   grant_baseline;
  logic         last_grant_east;
  logic [5:1]   record_west;                 // request in flight, by stage
  logic [5:1]   record_east;
  logic [5:1]   record_stage;
  logic [111:0] baseline_entry;
  logic [35:0]  gain_entry;
  logic [7:0]   antenna_q;
  logic         gain_read;
  logic [7:0]   gain_address;
  logic [31:0]  record_u;
  logic [31:0]  record_v;
  logic [31:0]  record_w;
  logic [35:0]  record_gain_p;
  logic [35:0]  record_gain_q;

  // source list
  logic [2:0]   slot_phase;
  logic         source_read_west;
  logic         source_read_east;
  logic         source_read;
  logic [7:0]   source_index_west;
  logic [7:0]   source_index_east;
  logic [7:0]   source_index;
  logic [2:1]   source_west;
  logic [2:1]   source_east;
  logic [77:0]  source_entry;

  // table writes
  logic [127:0] table_write_data;
  logic         write_baseline;
  logic         write_gain;
  logic         write_source;

  // RUN CONTROL
  // A start waits for any open table packet, so that a packet never spans a
  // bank swap. start_hold also covers the request cycle to keep the loader
  // from opening a packet in the cycle that the start becomes pending.
  assign run_begin = start_pending & ~run_active & ~tab_open;
  assign busy = run_active;
  assign start_hold = start_pending | (start_request & ~run_active);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
      swap_pending <= 1'b0;
      active_bank <= 1'b0;
      run_active <= 1'b0;
      run_start <= 1'b0;
      run_done <= 1'b0;
    end else begin
      start_pending <= (start_pending & ~run_begin) | (start_request & ~run_active & ~start_pending);
      swap_pending <= (swap_pending & ~run_begin) | swap_request;
      if (run_begin)
        active_bank <= active_bank ^ swap_pending;
      run_active <= run_begin | (run_active & ~run_end);
      run_start <= run_begin;
      run_done <= run_active & run_end;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_nb_m1 <= 8'd0;
      run_ns_m1 <= 8'd0;
      run_rho <= 24'd0;
    end else if (run_begin) begin
      run_nb_m1 <= nb_m1;
      run_ns_m1 <= ns_m1;
      run_rho <= rho;
    end
  end

  // RUN LENGTH
  // The count runs in two halves with a registered carry, because one 32-bit
  // increment missed the cycle after placement. It starts at one, so it holds
  // the run's length in the cycle of run_end.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_count <= 32'd0;
      count_low_full <= 1'b0;
      run_cycles <= 32'd0;
    end else begin
      if (run_begin) begin
        cycle_count <= 32'd1;
        count_low_full <= 1'b0;
      end else if (run_active) begin
        cycle_count[15:0] <= cycle_count[15:0] + 16'd1;
        count_low_full <= (cycle_count[15:0] == 16'hFFFE);
        if (count_low_full)
          cycle_count[31:16] <= cycle_count[31:16] + 16'd1;
      end
      if (run_active && run_end)
        run_cycles <= cycle_count;
    end
  end

  // RECORD ARBITRATION
  // One request is taken every four cycles, the other feeder first after a
  // tie. Ready is a registered pulse in the cycle after the request is taken,
  // which completes the handshake because the feeder holds its request.
  assign record_stage = record_west | record_east;
  assign record_free = ~record_stage[1] & ~record_stage[2] & ~record_stage[3];
  assign grant_west = record_free & w_bl_req_valid & (~e_bl_req_valid | last_grant_east);
  assign grant_east = record_free & e_bl_req_valid & ~grant_west;
  assign grant = grant_west | grant_east;
  assign grant_baseline = grant_west ? w_bl_req_baseline : e_bl_req_baseline;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant_east <= 1'b0;
      w_bl_req_ready <= 1'b0;
      e_bl_req_ready <= 1'b0;
      record_west <= 5'd0;
      record_east <= 5'd0;
      w_bl_rsp_valid <= 1'b0;
      e_bl_rsp_valid <= 1'b0;
    end else begin
      if (grant)
        last_grant_east <= grant_east;
      w_bl_req_ready <= grant_west;
      e_bl_req_ready <= grant_east;
      record_west <= {record_west[4:1], grant_west};
      record_east <= {record_east[4:1], grant_east};
      w_bl_rsp_valid <= record_west[5];
      e_bl_rsp_valid <= record_east[5];
    end
  end

  // RECORD READS
  // Stage 2 takes the baseline entry and sends antenna p to the gain bank,
  // stage 3 sends antenna q, stages 4 and 5 take the two gain entries.
  assign baseline_entry = active_bank ? bl_tab_1_read_data[111:0] : bl_tab_0_read_data[111:0];
  assign gain_entry = active_bank ? gain_tab_1_read_data[35:0] : gain_tab_0_read_data[35:0];
  assign gain_read = record_stage[2] | record_stage[3];
  assign gain_address = record_stage[2] ? baseline_entry[103:96] : antenna_q;

  always_ff @(posedge clk) begin
    if (record_stage[2]) begin
      record_u <= baseline_entry[31:0];
      record_v <= baseline_entry[63:32];
      record_w <= baseline_entry[95:64];
      antenna_q <= baseline_entry[111:104];
    end
    if (record_stage[4])
      record_gain_p <= gain_entry;
    if (record_stage[5])
      record_gain_q <= gain_entry;
  end

  // One response register serves both feeders, because a record stays in it
  // for the four cycles until the next one arrives.
  assign w_bl_rsp_u = record_u;
  assign w_bl_rsp_v = record_v;
  assign w_bl_rsp_w = record_w;
  assign w_bl_rsp_gain_p = record_gain_p;
  assign w_bl_rsp_gain_q = record_gain_q;
  assign e_bl_rsp_u = record_u;
  assign e_bl_rsp_v = record_v;
  assign e_bl_rsp_w = record_w;
  assign e_bl_rsp_gain_p = record_gain_p;
  assign e_bl_rsp_gain_q = record_gain_q;

  // SOURCE SLOTS
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n)
      slot_phase <= 3'b001;
    else
      slot_phase <= {slot_phase[1:0], slot_phase[2]};
  end

  // Each feeder gets its own copy of its slot bit, loaded a cycle ahead from the
  // ring, so that its issue logic starts from a register beside it. The ring
  // and the copies carry keep, which stops synthesis from merging them.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_src_slot <= 1'b1;
      e_src_slot <= 1'b0;
    end else begin
      w_src_slot <= slot_phase[2];
      e_src_slot <= slot_phase[0];
    end
  end

  // SOURCE READS
  // The requests come from logic at the two ends of the centre, so each is
  // registered here before the two meet. A feeder asks only in its own slot,
  // which keeps the registered requests apart.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      source_read_west <= 1'b0;
      source_read_east <= 1'b0;
    end else begin
      source_read_west <= slot_phase[0] & w_src_req_valid;
      source_read_east <= slot_phase[1] & e_src_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    source_index_west <= w_src_req_index;
    source_index_east <= e_src_req_index;
  end

  assign source_read = source_read_west | source_read_east;
  assign source_index = source_read_west ? source_index_west : source_index_east;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      source_west <= 2'd0;
      source_east <= 2'd0;
      w_src_rsp_valid <= 1'b0;
      e_src_rsp_valid <= 1'b0;
    end else begin
      source_west <= {source_west[1], source_read_west};
      source_east <= {source_east[1], source_read_east};
      w_src_rsp_valid <= source_west[2];
      e_src_rsp_valid <= source_east[2];
    end
  end

  // The west and east responses fall in different phases, so they share a register.
  always_ff @(posedge clk) begin
    if (source_west[2] || source_east[2])
      source_entry <= src_list_read_data[77:0];
  end

  assign w_src_rsp_data = source_entry;
  assign e_src_rsp_data = source_entry;

  // TABLE WRITES
  assign write_baseline = tab_wr_valid & (tab_wr_dest == DEST_BASELINE);
  assign write_gain = tab_wr_valid & (tab_wr_dest == DEST_GAIN);
  assign write_source = tab_wr_valid & (tab_wr_dest == DEST_SOURCE);

  // The loader writes at most one entry a cycle, so one data register serves
  // every table SRAM. It loads every cycle, in step with the port registers,
  // so that the loader's valid, a long wire away, enables no data bits.
  always_ff @(posedge clk) begin
    table_write_data <= tab_wr_data;
  end

  assign bl_tab_0_write_data = table_write_data;
  assign bl_tab_1_write_data = table_write_data;
  assign gain_tab_0_write_data = table_write_data[63:0];
  assign gain_tab_1_write_data = table_write_data[63:0];
  assign src_list_write_data = table_write_data;

  // SRAM PORTS
  // The loader writes only the inactive bank and the feeders read only the
  // active one, so the two never meet on a bank. Source-list writes arrive
  // only outside runs, when no feeder reads.
  vps_sequencer_port u_bl_tab_0_port (
    .clk           (clk),
    .rst_n         (rst_n),
    .read_request  (grant & ~active_bank),
    .read_address  (grant_baseline),
    .write_request (write_baseline & active_bank),
    .write_address (tab_wr_addr),
    .enable        (bl_tab_0_enable),
    .write         (bl_tab_0_write),
    .address       (bl_tab_0_address)
  );

  vps_sequencer_port u_bl_tab_1_port (
    .clk           (clk),
    .rst_n         (rst_n),
    .read_request  (grant & active_bank),
    .read_address  (grant_baseline),
    .write_request (write_baseline & ~active_bank),
    .write_address (tab_wr_addr),
    .enable        (bl_tab_1_enable),
    .write         (bl_tab_1_write),
    .address       (bl_tab_1_address)
  );

  vps_sequencer_port u_gain_tab_0_port (
    .clk           (clk),
    .rst_n         (rst_n),
    .read_request  (gain_read & ~active_bank),
    .read_address  (gain_address),
    .write_request (write_gain & active_bank),
    .write_address (tab_wr_addr),
    .enable        (gain_tab_0_enable),
    .write         (gain_tab_0_write),
    .address       (gain_tab_0_address)
  );

  vps_sequencer_port u_gain_tab_1_port (
    .clk           (clk),
    .rst_n         (rst_n),
    .read_request  (gain_read & active_bank),
    .read_address  (gain_address),
    .write_request (write_gain & ~active_bank),
    .write_address (tab_wr_addr),
    .enable        (gain_tab_1_enable),
    .write         (gain_tab_1_write),
    .address       (gain_tab_1_address)
  );

  vps_sequencer_port u_src_list_port (
    .clk           (clk),
    .rst_n         (rst_n),
    .read_request  (source_read),
    .read_address  (source_index),
    .write_request (write_source),
    .write_address (tab_wr_addr),
    .enable        (src_list_enable),
    .write         (src_list_write),
    .address       (src_list_address)
  );

endmodule
