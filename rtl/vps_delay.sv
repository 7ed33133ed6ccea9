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
    // register and bring the long wire back. Each stage is a process of its
    // own with a constant index, which Icarus needs for the four-state check.
    logic [BITS-1:0] stage [STAGES];

    for (genvar index = 0; index < STAGES; index++) begin : g_stage

      logic [BITS-1:0] previous;

      if (index == 0) begin : g_first
        assign previous = source;
      end else begin : g_next
        assign previous = stage[index-1];
      end

      // CONTROL BITS
      if (RESET_BITS > 0) begin : g_control
        logic [RESET_BITS-1:0] control;

        (* keep *)
        always_ff @(posedge clk) begin
          if (!rst_n)
            control <= '0;
          else
            control <= previous[RESET_BITS-1:0];
        end

        assign stage[index][RESET_BITS-1:0] = control;
      end

      // DATA BITS
      if (RESET_BITS < BITS) begin : g_data
        logic [BITS-1:RESET_BITS] data;

        (* keep *)
        always_ff @(posedge clk) begin
          data <= previous[BITS-1:RESET_BITS];
        end

        assign stage[index][BITS-1:RESET_BITS] = data;
      end

    end

    if (RESET_BITS == 0) begin : g_no_control
      logic unused_reset;

      assign unused_reset = rst_n;
    end

    assign sink = stage[STAGES-1];

  end

endmodule
