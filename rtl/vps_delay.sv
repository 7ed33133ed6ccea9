// Fixed register delay on a group of signals that crosses a long stretch of the row.
module vps_delay #(
  parameter int STAGES = 1,
  parameter int BITS = 1,
  parameter int RESET_BITS = BITS          // low bits that are control state
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [BITS-1:0] source,
  output logic [BITS-1:0] sink
);

  if (STAGES == 0) begin : g_wire

    logic unused_clock;

    assign unused_clock = clk ^ rst_n;
    assign sink = source;

  end else begin : g_registers

    // Every stage carries keep. The same signal is delayed for several places
    // on the die, and synthesis would otherwise merge the equal copies into one
    // register and bring the long wire back.
    logic [STAGES-1:0][BITS-1:0] stage;

    // CONTROL BITS
    if (RESET_BITS > 0) begin : g_control
      (* keep *)
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          for (int i = 0; i < STAGES; i++)
            stage[i][RESET_BITS-1:0] <= '0;
        end else begin
          stage[0][RESET_BITS-1:0] <= source[RESET_BITS-1:0];
          for (int i = 1; i < STAGES; i++)
            stage[i][RESET_BITS-1:0] <= stage[i-1][RESET_BITS-1:0];
        end
      end
    end else begin : g_no_control
      logic unused_reset;
      assign unused_reset = rst_n;
    end

    // DATA BITS
    if (RESET_BITS < BITS) begin : g_data
      (* keep *)
      always_ff @(posedge clk) begin
        stage[0][BITS-1:RESET_BITS] <= source[BITS-1:RESET_BITS];
        for (int i = 1; i < STAGES; i++)
          stage[i][BITS-1:RESET_BITS] <= stage[i-1][BITS-1:RESET_BITS];
      end
    end

    assign sink = stage[STAGES-1];

  end

endmodule
