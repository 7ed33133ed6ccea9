// Table stream loader, turning s_tab packets into table entry writes.
module vps_table_load (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] s_tab_tdata,
  input  logic [1:0]   s_tab_tdest,
  input  logic         s_tab_tvalid,
  output logic         s_tab_tready,
  input  logic         s_tab_tlast,
  input  logic         run_active,
  input  logic         start_hold,
  output logic         tab_open,
  output logic         tab_wr_valid,
  output logic [1:0]   tab_wr_dest,
  output logic [7:0]   tab_wr_addr,
  output logic [127:0] tab_wr_data,
  output logic         tab_error
);

  localparam logic [1:0] DEST_SOURCE = 2'd2;
  localparam logic [1:0] DEST_DISCARD = 2'd3;

  // input side
  logic         run_hold;
  logic         accept;
  logic         in_packet;
  logic [1:0]   packet_dest;
  logic         in_packet_next;
  logic [1:0]   packet_dest_next;
  logic [1:0]   beat_dest;

  // port register and skid entry
  logic         port_valid;
  logic [127:0] port_data;
  logic [1:0]   port_dest;
  logic         port_first;
  logic         skid_valid;
  logic [127:0] skid_data;
  logic [1:0]   skid_dest;
  logic         skid_first;
  logic         port_move;
  logic         port_free;
  logic         port_from_skid;
  logic         port_from_input;
  logic         skid_load;
  logic         port_valid_next;
  logic [1:0]   port_dest_next;
  logic         source_held_next;
  logic         skid_valid_next;

  // write stage
  logic [8:0]   entry_count;
  logic [8:0]   entry_index;
  logic         entry_overflow;

  // INPUT PACKET STATE
  // The target is taken from the first beat and kept until tlast.
  assign accept = s_tab_tvalid & s_tab_tready;
  assign beat_dest = in_packet ? packet_dest : s_tab_tdest;
  assign in_packet_next = accept ? ~s_tab_tlast : in_packet;
  assign packet_dest_next = accept ? beat_dest : packet_dest;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
      packet_dest <= 2'd0;
    end else begin
      in_packet <= in_packet_next;
      packet_dest <= packet_dest_next;
    end
  end

  // RUN COPY
  // The loader keeps its own copy of run_active, because the port move below
  // enables every write register. It rises a cycle late, which is safe because
  // s_tab_tready is held low from the START request until the cycle after the
  // run has begun, and it falls a cycle late, which only holds a source-list
  // beat one cycle longer.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n)
      run_hold <= 1'b0;
    else
      run_hold <= run_active;
  end

  // PORT REGISTER
  // A source-list beat stays here while a run is active. The data registers
  // load without regard to tvalid, so that tvalid drives only the few control
  // registers and its fanout stays inside the port budget.
  assign port_move = port_valid & ~(run_hold & (port_dest == DEST_SOURCE));
  assign port_free = ~port_valid | port_move;
  assign port_from_skid = port_free & skid_valid;
  assign port_from_input = port_free & ~skid_valid;
  assign skid_load = s_tab_tready & ~port_free;
  assign port_valid_next = port_free ? (skid_valid | accept) : 1'b1;
  assign skid_valid_next = skid_valid ? ~port_free : (accept & ~port_free);
  assign port_dest_next = port_from_skid ? skid_dest : (port_from_input ? beat_dest : port_dest);
  assign source_held_next = run_hold & port_valid_next & (port_dest_next == DEST_SOURCE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      port_valid <= port_valid_next;
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (port_from_skid) begin
      port_data <= skid_data;
      port_dest <= skid_dest;
      port_first <= skid_first;
    end else if (port_from_input) begin
      port_data <= s_tab_tdata;
      port_dest <= beat_dest;
      port_first <= ~in_packet;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_data <= s_tab_tdata;
      skid_dest <= beat_dest;
      skid_first <= ~in_packet;
    end
  end

  // READY
  // Ready is decided a cycle ahead. It falls when the skid entry fills, when
  // the next beat would open a packet while a start is held, and during a run
  // while a source-list packet is open or a source-list beat waits in the port
  // register. The last term covers a one-beat packet, which is closed as soon
  // as its beat is taken.
  always_ff @(posedge clk) begin
    if (!rst_n)
      s_tab_tready <= 1'b0;
    else
      s_tab_tready <= ~skid_valid_next & ~(start_hold & ~in_packet_next) & ~(run_hold & in_packet_next & (packet_dest_next == DEST_SOURCE))
                      & ~source_held_next;
  end

  // OPEN PACKET
  always_ff @(posedge clk) begin
    if (!rst_n)
      tab_open <= 1'b0;
    else
      tab_open <= port_valid_next | skid_valid_next | in_packet_next | port_move;
  end

  // ENTRY WRITE
  // Beats past the last entry and packets to the discard target are dropped.
  assign entry_index = port_first ? 9'd0 : entry_count;
  assign entry_overflow = entry_index[8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_count <= 9'd0;
      tab_wr_valid <= 1'b0;
      tab_error <= 1'b0;
    end else begin
      if (port_move && !entry_overflow)
        entry_count <= entry_index + 9'd1;
      tab_wr_valid <= port_move & ~entry_overflow & (port_dest != DEST_DISCARD);
      tab_error <= port_move & (entry_overflow | (port_dest == DEST_DISCARD));
    end
  end

  always_ff @(posedge clk) begin
    if (port_move) begin
      tab_wr_dest <= port_dest;
      tab_wr_addr <= entry_index[7:0];
      tab_wr_data <= port_data;
    end
  end

endmodule
