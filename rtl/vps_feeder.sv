// Operand feeder for the four tiles of one half of the row.
module vps_feeder
  import vps_pkg::*;
#(
  parameter int FIRST_TILE = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  // run registers
  input  logic         run_start,
  input  logic [7:0]   run_nb_m1,
  input  logic [7:0]   run_ns_m1,
  input  logic [23:0]  run_rho,
  // baseline records
  output logic         bl_req_valid,
  output logic [7:0]   bl_req_baseline,
  input  logic         bl_req_ready,
  input  logic         bl_rsp_valid,
  input  logic [31:0]  bl_rsp_u,
  input  logic [31:0]  bl_rsp_v,
  input  logic [31:0]  bl_rsp_w,
  input  logic [35:0]  bl_rsp_gain_p,
  input  logic [35:0]  bl_rsp_gain_q,
  // source list
  input  logic         src_slot,
  output logic         src_req_valid,
  output logic [7:0]   src_req_index,
  input  logic         src_rsp_valid,
  input  logic [77:0]  src_rsp_data,
  // operand bus
  output logic [3:0]   op_valid,
  output logic [127:0] op_data,
  input  logic [3:0]   op_credit
);

  localparam int QUEUE_DEPTH = 4;         // holds source responses up to 12 cycles late
  localparam int PHASE_LATENCY = 8;       // start to phi0 out of vps_feeder_phase
  localparam int PHASOR_LATENCY = 10;     // register stages of vps_phasor
  localparam int START_LOAD = PHASE_LATENCY + PHASOR_LATENCY;
  localparam int STEP_LOAD = START_LOAD + 1;
  localparam int START_FIELDS = (START_LOAD - 1) / 3;
  localparam int STEP_FIELDS = (STEP_LOAD - 1) / 3;
  localparam int FIELD_STAGES = STEP_FIELDS + 1;

  typedef enum logic [2:0] {
    TILE_IDLE,
    TILE_WAITING,       // wants its next record
    TILE_LOADING,       // record requested, gain product pending
    TILE_READY,
    TILE_DRAINING       // last word issued, gain product not yet in its word
  } tile_state_t;

  typedef enum logic [1:0] {
    REQUEST_IDLE,
    REQUEST_SEND,
    REQUEST_WAIT,
    REQUEST_GAIN
  } request_state_t;

  // TILE STATE
  tile_state_t  tile_state [TILES_PER_FEEDER];
  logic [8:0]   baseline [TILES_PER_FEEDER];
  logic [7:0]   source [TILES_PER_FEEDER];
  logic [3:0]   credit [TILES_PER_FEEDER];
  logic [31:0]  record_u [TILES_PER_FEEDER];
  logic [31:0]  record_v [TILES_PER_FEEDER];
  logic [31:0]  record_w [TILES_PER_FEEDER];
  logic [35:0]  record_gain [TILES_PER_FEEDER];

  logic [TILES_PER_FEEDER-1:0] eligible;
  logic [TILES_PER_FEEDER-1:0] waiting;
  logic [TILES_PER_FEEDER-1:0] word_real;
  logic [TILES_PER_FEEDER-1:0] word_first;
  logic [TILES_PER_FEEDER-1:0] word_last;
  logic [TILES_PER_FEEDER-1:0] word_final;

  always_comb begin
    for (int slot = 0; slot < TILES_PER_FEEDER; slot++) begin
      eligible[slot] = (tile_state[slot] == TILE_READY) && (credit[slot] != 4'd0);
      waiting[slot] = tile_state[slot] == TILE_WAITING;
      word_real[slot] = source[slot] <= run_ns_m1;
      word_first[slot] = source[slot][7:2] == 6'd0;
      word_last[slot] = source[slot][7:2] == run_ns_m1[7:2];
      word_final[slot] = word_last[slot] && (source[slot][1:0] == 2'd3);
    end
  end

  // ISSUE
  // One word per source slot, round-robin from the tile after the last one
  // served. A padding word reads no source.
  logic [1:0] last_slot;
  logic       issue;
  logic [1:0] chosen;

  always_comb begin
    chosen = last_slot;
    for (int offset = TILES_PER_FEEDER; offset >= 1; offset--) begin
      if (eligible[2'(last_slot + 2'(offset))]) begin
        chosen = 2'(last_slot + 2'(offset));
      end
    end
  end

  assign issue = src_slot && (|eligible);
  assign src_req_valid = issue && word_real[chosen];
  assign src_req_index = source[chosen];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_slot <= 2'(TILES_PER_FEEDER - 1);
    end else if (issue) begin
      last_slot <= chosen;
    end
  end

  // WORD QUEUE
  // Issued words wait here for their source. A real word leaves with its
  // response and a padding word as soon as the datapath is free, which keeps
  // the order because responses return a fixed time after their requests.
  logic [1:0] queue_slot [QUEUE_DEPTH];
  logic       queue_first [QUEUE_DEPTH];
  logic       queue_last [QUEUE_DEPTH];
  logic       queue_pad [QUEUE_DEPTH];
  logic       queue_final [QUEUE_DEPTH];
  logic [1:0] queue_write;
  logic [1:0] queue_read;
  logic [2:0] queue_count;
  logic       datapath_free;
  logic       pop;
  logic       pop_pad;

  logic [STEP_LOAD-1:0] stage;       // stage[n] is high n+1 cycles after a pop

  assign datapath_free = ~stage[0] & ~stage[1];
  assign pop_pad = (queue_count != 3'd0) && queue_pad[queue_read] && datapath_free;
  assign pop = src_rsp_valid || pop_pad;

  always_ff @(posedge clk) begin
    if (issue) begin
      queue_slot[queue_write] <= chosen;
      queue_first[queue_write] <= word_first[chosen];
      queue_last[queue_write] <= word_last[chosen];
      queue_pad[queue_write] <= ~word_real[chosen];
      queue_final[queue_write] <= word_final[chosen];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (issue) begin
        queue_write <= queue_write + 2'd1;
      end
      if (pop) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + {2'd0, issue} - {2'd0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[STEP_LOAD-2:0], pop};
    end
  end

  // WORD FIELDS ALONG THE PIPELINE
  // Entry k is loaded 3k cycles after the pop and holds for three cycles, the
  // shortest time between two words.
  logic [1:0]  field_slot [FIELD_STAGES];
  logic        field_first [FIELD_STAGES];
  logic        field_last [FIELD_STAGES];
  logic        field_pad [FIELD_STAGES];
  logic        field_final [FIELD_STAGES];
  logic [17:0] field_flux [FIELD_STAGES];
  logic [1:0]  record_slot;

  always_ff @(posedge clk) begin
    if (pop) begin
      field_slot[0] <= queue_slot[queue_read];
      field_first[0] <= queue_first[queue_read];
      field_last[0] <= queue_last[queue_read];
      field_pad[0] <= queue_pad[queue_read];
      field_final[0] <= queue_final[queue_read];
      field_flux[0] <= queue_pad[queue_read] ? 18'd0 : src_rsp_data[77:60];
    end
    for (int entry = 1; entry < FIELD_STAGES; entry++) begin
      if (stage[3*entry-1]) begin
        field_slot[entry] <= field_slot[entry-1];
        field_first[entry] <= field_first[entry-1];
        field_last[entry] <= field_last[entry-1];
        field_pad[entry] <= field_pad[entry-1];
        field_final[entry] <= field_final[entry-1];
        field_flux[entry] <= field_flux[entry-1];
      end
    end
  end

  // The datapath reads u at the pop and v and w in the two cycles after it.
  assign record_slot = pop ? queue_slot[queue_read] : field_slot[0];

  // PHASE, STEP AND PHASORS
  logic [19:0] phase;
  logic [17:0] cosine;
  logic [17:0] sine;

  vps_feeder_phase u_phase (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (pop),
    .baseline_u (record_u[record_slot]),
    .baseline_v (record_v[record_slot]),
    .baseline_w (record_w[record_slot]),
    .source_l   (src_rsp_data[19:0]),
    .source_m   (src_rsp_data[39:20]),
    .source_n1  (src_rsp_data[59:40]),
    .rho        (run_rho),
    .phase      (phase)
  );

  vps_phasor u_phasor (
    .clk    (clk),
    .phase  (phase),
    .cosine (cosine),
    .sine   (sine)
  );

  // OPERAND WORD
  logic [35:0] word_gain;

  assign word_gain = record_gain[field_slot[STEP_FIELDS]];

  // The last field entry and the tile's gain product stay put from before a
  // word is sent until the next word reaches that entry, so those fields
  // load every cycle and still change only once a word.
  always_ff @(posedge clk) begin
    if (stage[START_LOAD-1]) begin
      op_data[OP_P0_RE +: PHASOR_BITS] <= field_pad[START_FIELDS] ? '0 : cosine;
      op_data[OP_P0_IM +: PHASOR_BITS] <= field_pad[START_FIELDS] ? '0 : sine;
    end
    if (stage[STEP_LOAD-1]) begin
      op_data[OP_STEP_RE +: PHASOR_BITS] <= field_pad[STEP_FIELDS] ? '0 : cosine;
      op_data[OP_STEP_IM +: PHASOR_BITS] <= field_pad[STEP_FIELDS] ? '0 : sine;
    end
    op_data[OP_FLUX +: FLUX_BITS] <= field_flux[STEP_FIELDS];
    op_data[OP_GAIN_RE +: PHASOR_BITS] <= word_gain[17:0];
    op_data[OP_GAIN_IM +: PHASOR_BITS] <= word_gain[35:18];
    op_data[OP_FIRST] <= field_first[STEP_FIELDS];
    op_data[OP_LAST] <= field_last[STEP_FIELDS];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= '0;
    end else begin
      op_valid <= stage[STEP_LOAD-1] ? (4'b0001 << field_slot[STEP_FIELDS]) : 4'b0000;
    end
  end

  // RECORD REQUESTS
  // One request is outstanding at a time. The record is written into the
  // tile's registers when it arrives, and the tile becomes eligible once its
  // gain product is ready. A tile asks for its next record only when the
  // last word of the current one has taken the gain product.
  request_state_t request_state;
  logic [1:0]     request_slot;
  logic [1:0]     waiting_slot;
  logic           gain_start;
  logic           gain_done;
  logic [35:0]    gain_product;

  always_comb begin
    waiting_slot = '0;
    for (int slot = TILES_PER_FEEDER - 1; slot >= 0; slot--) begin
      if (waiting[slot]) begin
        waiting_slot = 2'(slot);
      end
    end
  end

  assign gain_start = (request_state == REQUEST_WAIT) && bl_rsp_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_state <= REQUEST_IDLE;
      request_slot <= '0;
      bl_req_valid <= 1'b0;
    end else begin
      case (request_state)
        REQUEST_IDLE: begin
          if (|waiting) begin
            request_slot <= waiting_slot;
            bl_req_valid <= 1'b1;
            request_state <= REQUEST_SEND;
          end
        end
        REQUEST_SEND: begin
          if (bl_req_ready) begin
            bl_req_valid <= 1'b0;
            request_state <= REQUEST_WAIT;
          end
        end
        REQUEST_WAIT: begin
          if (bl_rsp_valid) begin
            request_state <= REQUEST_GAIN;
          end
        end
        default: begin
          if (gain_done) begin
            request_state <= REQUEST_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if ((request_state == REQUEST_IDLE) && (|waiting)) begin
      bl_req_baseline <= baseline[waiting_slot][7:0];
    end
    if (gain_start) begin
      record_u[request_slot] <= bl_rsp_u;
      record_v[request_slot] <= bl_rsp_v;
      record_w[request_slot] <= bl_rsp_w;
    end
    if (gain_done) begin
      record_gain[request_slot] <= gain_product;
    end
  end

  vps_feeder_gain u_gain (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (gain_start),
    .gain_p  (bl_rsp_gain_p),
    .gain_q  (bl_rsp_gain_q),
    .done    (gain_done),
    .product (gain_product)
  );

  // TILE SEQUENCING
  logic             release_record;
  logic [TILES_PER_FEEDER-1:0] issued;

  assign release_record = stage[STEP_LOAD-1] && field_final[STEP_FIELDS];

  always_comb begin
    for (int slot = 0; slot < TILES_PER_FEEDER; slot++) begin
      issued[slot] = issue && (chosen == 2'(slot));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int slot = 0; slot < TILES_PER_FEEDER; slot++) begin
        tile_state[slot] <= TILE_IDLE;
        baseline[slot] <= '0;
        source[slot] <= '0;
        credit[slot] <= 4'(OP_FIFO_DEPTH);
      end
    end else begin
      for (int slot = 0; slot < TILES_PER_FEEDER; slot++) begin
        credit[slot] <= credit[slot] + {3'd0, op_credit[slot]} - {3'd0, issued[slot]};
        if (run_start) begin
          baseline[slot] <= 9'(FIRST_TILE + slot);
          source[slot] <= '0;
          if (9'(FIRST_TILE + slot) <= {1'b0, run_nb_m1}) begin
            tile_state[slot] <= TILE_WAITING;
          end else begin
            tile_state[slot] <= TILE_IDLE;
          end
        end else begin
          case (tile_state[slot])
            TILE_WAITING: begin
              if ((request_state == REQUEST_IDLE) && (waiting_slot == 2'(slot))) begin
                tile_state[slot] <= TILE_LOADING;
              end
            end
            TILE_LOADING: begin
              if (gain_done && (request_slot == 2'(slot))) begin
                tile_state[slot] <= TILE_READY;
              end
            end
            TILE_READY: begin
              if (issued[slot]) begin
                source[slot] <= word_final[slot] ? 8'd0 : source[slot] + 8'd1;
                if (word_final[slot]) begin
                  baseline[slot] <= baseline[slot] + 9'(TILES);
                  tile_state[slot] <= TILE_DRAINING;
                end
              end
            end
            TILE_DRAINING: begin
              if (release_record && (field_slot[STEP_FIELDS] == 2'(slot))) begin
                if (baseline[slot] <= {1'b0, run_nb_m1}) begin
                  tile_state[slot] <= TILE_WAITING;
                end else begin
                  tile_state[slot] <= TILE_IDLE;
                end
              end
            end
            default: begin
            end
          endcase
        end
      end
    end
  end

endmodule
