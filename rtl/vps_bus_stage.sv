// Register stages on a credit-based bus between the top and the tiles.
module vps_bus_stage #(
  parameter int STAGES = 1,
  parameter int DATA_BITS = 128,
  parameter int VALID_BITS = 4,
  parameter int CREDIT_BITS = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [DATA_BITS-1:0]   source_data,
  input  logic [VALID_BITS-1:0]  source_valid,
  output logic [CREDIT_BITS-1:0] source_credit,

  output logic [DATA_BITS-1:0]   sink_data,
  output logic [VALID_BITS-1:0]  sink_valid,
  input  logic [CREDIT_BITS-1:0] sink_credit
);

  if (STAGES == 0) begin : g_wire

    logic unused_clock;

    assign unused_clock = clk ^ rst_n;
    assign sink_data = source_data;
    assign sink_valid = source_valid;
    assign source_credit = sink_credit;

  end else begin : g_registers

    logic [STAGES-1:0][DATA_BITS-1:0]   data_q;
    logic [STAGES-1:0][VALID_BITS-1:0]  valid_q;
    logic [STAGES-1:0][CREDIT_BITS-1:0] credit_q;

    // FORWARD
    always_ff @(posedge clk) begin
      data_q[0] <= source_data;
      for (int i = 1; i < STAGES; i++)
        data_q[i] <= data_q[i-1];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= '0;
      end else begin
        valid_q[0] <= source_valid;
        for (int i = 1; i < STAGES; i++)
          valid_q[i] <= valid_q[i-1];
      end
    end

    // RETURN
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_q <= '0;
      end else begin
        credit_q[STAGES-1] <= sink_credit;
        for (int i = 0; i < STAGES - 1; i++)
          credit_q[i] <= credit_q[i+1];
      end
    end

    assign sink_data = data_q[STAGES-1];
    assign sink_valid = valid_q[STAGES-1];
    assign source_credit = credit_q[0];

  end

endmodule
