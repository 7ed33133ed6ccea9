// Operand word rate of the two feeders, as seen at the tiles' pins.
module vps_feeder_rate_check
  import vps_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [TILES-1:0] op_valid,
  input  logic [TILES-1:0] op_credit
);

  localparam int WORD_SPACING = 3;
  localparam int FEEDERS = TILES / TILES_PER_FEEDER;

  // Nothing is judged before the first reset, and every reset starts the
  // counts again. A gap longer than WORD_SPACING is held at WORD_SPACING + 1.
  bit armed = 1'b0;
  int since_word [FEEDERS] = '{default: WORD_SPACING + 1};
  int spaced_words [FEEDERS] = '{default: 0};
  int most_spaced_words [FEEDERS] = '{default: 0};
  longint words [FEEDERS] = '{default: 0};
  int words_held [TILES] = '{default: 0};
  string test_name = "";

  always @(posedge clk) begin : monitor
    logic [TILES_PER_FEEDER-1:0] sent;
    if (!rst_n) begin
      armed <= 1'b1;
      for (int feeder = 0; feeder < FEEDERS; feeder++) begin
        since_word[feeder] <= WORD_SPACING + 1;
        spaced_words[feeder] <= 0;
      end
      for (int tile = 0; tile < TILES; tile++)
        words_held[tile] <= 0;
    end else if (armed) begin

      // SPACING
      for (int feeder = 0; feeder < FEEDERS; feeder++) begin
        sent = op_valid[feeder * TILES_PER_FEEDER +: TILES_PER_FEEDER];
        if (sent == '0) begin
          if (since_word[feeder] <= WORD_SPACING)
            since_word[feeder] <= since_word[feeder] + 1;
        end else begin
          if ($countones(sent) > 1)
            $error("feeder rate: feeder %0d sends to tiles %b of its four in one cycle", feeder, sent);
          if (since_word[feeder] < WORD_SPACING)
            $error("feeder rate: feeder %0d sends a word %0d cycles after the one before", feeder, since_word[feeder]);
          if (since_word[feeder] == WORD_SPACING && spaced_words[feeder] > 0) begin
            spaced_words[feeder] <= spaced_words[feeder] + 1;
            if (spaced_words[feeder] + 1 > most_spaced_words[feeder])
              most_spaced_words[feeder] <= spaced_words[feeder] + 1;
          end else begin
            spaced_words[feeder] <= 1;
            if (most_spaced_words[feeder] == 0)
              most_spaced_words[feeder] <= 1;
          end
          since_word[feeder] <= 1;
          words[feeder] <= words[feeder] + 1;
        end
      end

      // CREDITS
      // A tile holds the words that it has taken less the credits that it has
      // returned, and never more than its operand FIFO.
      for (int tile = 0; tile < TILES; tile++) begin
        if (op_valid[tile] && words_held[tile] >= OP_FIFO_DEPTH)
          $error("feeder rate: tile %0d gets a word with %0d already held", tile, words_held[tile]);
        words_held[tile] <= words_held[tile] + int'(op_valid[tile]) - int'(op_credit[tile]);
      end

    end
  end

  // FULL RATE
  // The workload's first words meet empty operand FIFOs, so each feeder must
  // send at least a FIFO's worth of words three cycles apart.
  final begin
    void'($value$plusargs("test=%s", test_name));
    for (int feeder = 0; feeder < FEEDERS; feeder++) begin
      $display("feeder rate: feeder %0d sent %0d words, at most %0d in a row three cycles apart",
               feeder, words[feeder], most_spaced_words[feeder]);
      if (test_name == "workload" && most_spaced_words[feeder] < OP_FIFO_DEPTH)
        $error("feeder rate: feeder %0d never sent %0d words in a row three cycles apart", feeder, OP_FIFO_DEPTH);
    end
  end

endmodule

// Bound into the top, because sign-off's bench may not look inside the design.
// The tiles' operand pins are macro pins, so the same names stand in a netlist.
bind leman_vps vps_feeder_rate_check u_feeder_rate_check (
  .clk       (clk),
  .rst_n     (rst_n),
  .op_valid  ({u_tile_7.op_valid, u_tile_6.op_valid, u_tile_5.op_valid, u_tile_4.op_valid,
               u_tile_3.op_valid, u_tile_2.op_valid, u_tile_1.op_valid, u_tile_0.op_valid}),
  .op_credit ({u_tile_7.op_credit, u_tile_6.op_credit, u_tile_5.op_credit, u_tile_4.op_credit,
               u_tile_3.op_credit, u_tile_2.op_credit, u_tile_1.op_credit, u_tile_0.op_credit})
);
