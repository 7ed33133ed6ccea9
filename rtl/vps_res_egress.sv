// Residual stream output in baseline order, with the residual staging SRAM port.
module vps_res_egress
  import vps_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     run_start,
  input  logic [7:0]               run_nb_m1,
  output logic                     run_end,

  output logic [63:0]              m_res_tdata,
  output logic                     m_res_tvalid,
  input  logic                     m_res_tready,
  output logic                     m_res_tlast,

  output logic [8:0]               freed_baselines,
  input  logic                     write_request,
  input  logic [7:0]               write_address,
  input  logic [47:0]              write_data,
  input  logic                     write_slot_done,
  input  logic [$clog2(SLOTS)-1:0] write_slot,
  output logic                     write_grant,

  output logic                     stage_enable,
  output logic                     stage_write,
  output logic [7:0]               stage_address,
  output logic [63:0]              stage_write_data,
  input  logic [63:0]              stage_read_data
);

  localparam int STAGE_LAST = SLOTS * CHANNELS - 1;
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int QUEUE_DEPTH = 4;        // covers the read loop at one word a cycle
  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);
  localparam int LEVEL_BITS = $clog2(QUEUE_DEPTH + 1);

  logic                    read_request;
  logic                    read_grant;
  logic                    write_turn;
  logic [SLOTS-1:0]        full;
  logic                    active;
  logic [SLOT_BITS-1:0]    slot;
  logic [CHANNEL_BITS-1:0] channel;
  logic                    last_channel;
  logic                    last_word;
  logic [7:0]              read_address;
  logic                    read_valid_1;
  logic                    read_valid_2;
  logic                    read_last_1;
  logic                    read_last_2;
  logic                    read_final_1;
  logic                    read_final_2;
  logic [LEVEL_BITS-1:0]   outstanding;
  logic [LEVEL_BITS-1:0]   outstanding_next;
  logic                    space_ok;
  logic [47:0]             queue_data [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0]  queue_last;
  logic [QUEUE_DEPTH-1:0]  queue_final;
  logic [QUEUE_BITS-1:0]   queue_write_pointer;
  logic [QUEUE_BITS-1:0]   queue_read_pointer;
  logic                    queue_nonempty;
  logic [LEVEL_BITS-1:0]   queue_level;
  logic                    queue_pop;
  logic [47:0]             output_data;
  logic                    output_final;
  logic [47:0]             stage_data;
  logic                    unused_upper;

  // SRAM ARBITER
  // On a conflict the side that lost the previous conflict wins.
  assign read_request = active & full[slot] & space_ok;
  assign write_grant = write_request & (!read_request | write_turn);
  assign read_grant = read_request & (!write_request | !write_turn);

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_turn <= 1'b1;
    else if (write_request && read_request)
      write_turn <= !write_turn;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_enable <= 1'b0;
      stage_write <= 1'b0;
      stage_address <= '0;
    end else begin
      stage_enable <= write_grant | read_grant;
      stage_write <= write_grant;
      if (write_grant)
        stage_address <= write_address;
      else if (read_grant)
        stage_address <= read_address;
    end
  end

  always_ff @(posedge clk) begin
    stage_data <= write_data;
  end

  assign stage_write_data = {16'd0, stage_data};

  // SLOT STATE
  // A slot is full once its last word is granted to the collector, and free
  // again once its last word is granted to the read side.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (write_grant && write_slot_done && write_slot == SLOT_BITS'(s))
          full[s] <= 1'b1;
        else if (read_grant && last_channel && slot == SLOT_BITS'(s))
          full[s] <= 1'b0;
      end
    end
  end

  // READ ORDER
  assign last_channel = channel == CHANNEL_BITS'(CHANNELS - 1);
  assign last_word = last_channel & (freed_baselines[7:0] == run_nb_m1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      freed_baselines <= '0;
      slot <= '0;
      channel <= '0;
      read_address <= '0;
    end else if (run_start) begin
      active <= 1'b1;
      freed_baselines <= '0;
      slot <= '0;
      channel <= '0;
      read_address <= '0;
    end else if (read_grant) begin
      channel <= last_channel ? '0 : channel + 1'b1;
      read_address <= (read_address == 8'(STAGE_LAST)) ? 8'd0 : read_address + 8'd1;
      if (last_channel) begin
        active <= !last_word;
        freed_baselines <= freed_baselines + 1'b1;
        slot <= (slot == SLOT_BITS'(SLOTS - 1)) ? '0 : slot + 1'b1;
      end
    end
  end

  // READ PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_1 <= 1'b0;
      read_valid_2 <= 1'b0;
      read_last_1 <= 1'b0;
      read_last_2 <= 1'b0;
      read_final_1 <= 1'b0;
      read_final_2 <= 1'b0;
    end else begin
      read_valid_1 <= read_grant;
      read_valid_2 <= read_valid_1;
      read_last_1 <= last_channel;
      read_last_2 <= read_last_1;
      read_final_1 <= last_word;
      read_final_2 <= read_final_1;
    end
  end

  // Reads are issued only against free queue entries, counting those in flight.
  always_comb begin
    outstanding_next = outstanding;
    if (read_grant && !queue_pop)
      outstanding_next = outstanding + 1'b1;
    if (!read_grant && queue_pop)
      outstanding_next = outstanding - 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
      space_ok <= 1'b0;
    end else begin
      outstanding <= outstanding_next;
      space_ok <= outstanding_next != LEVEL_BITS'(QUEUE_DEPTH);
    end
  end

  // OUTPUT QUEUE
  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry

    logic        entry_clk;
    logic [47:0] value;

    vps_clock_gate u_gate (
      .clk         (clk),
      .enable      (read_valid_2 && queue_write_pointer == QUEUE_BITS'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= stage_read_data[47:0];
    end

    assign queue_data[e] = value;

  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_last <= '0;
      queue_final <= '0;
      queue_write_pointer <= '0;
      queue_read_pointer <= '0;
      queue_level <= '0;
    end else begin
      if (read_valid_2) begin
        queue_last[queue_write_pointer] <= read_last_2;
        queue_final[queue_write_pointer] <= read_final_2;
        queue_write_pointer <= queue_write_pointer + 1'b1;
      end
      if (queue_pop)
        queue_read_pointer <= queue_read_pointer + 1'b1;
      if (read_valid_2 && !queue_pop)
        queue_level <= queue_level + 1'b1;
      if (!read_valid_2 && queue_pop)
        queue_level <= queue_level - 1'b1;
    end
  end

  assign queue_nonempty = queue_level != '0;
  assign queue_pop = queue_nonempty & (!m_res_tvalid | m_res_tready);

  // PORT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_res_tvalid <= 1'b0;
      m_res_tlast <= 1'b0;
      output_final <= 1'b0;
      run_end <= 1'b0;
    end else begin
      if (!m_res_tvalid || m_res_tready)
        m_res_tvalid <= queue_nonempty;
      if (queue_pop) begin
        m_res_tlast <= queue_last[queue_read_pointer];
        output_final <= queue_final[queue_read_pointer];
      end
      run_end <= m_res_tvalid & m_res_tready & output_final;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop)
      output_data <= queue_data[queue_read_pointer];
  end

  assign m_res_tdata = {16'd0, output_data};
  assign unused_upper = ^stage_read_data[63:48];

endmodule
