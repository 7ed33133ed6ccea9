// Configuration and status registers, answering the AXI4-Lite slave's requests.
module vps_regs
  import vps_pkg::*;
#(
  parameter int LINK_STAGES = 2          // register stages to the centre, each way
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axil_rst_n,        // registered slave reset
  input  logic        req,
  input  logic        req_write,
  input  logic [9:0]  req_word,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] req_wdata,
  input  logic [3:0]  req_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        ack,
  output logic [31:0] ack_rdata,
  output logic        ack_error,
  output logic        start_request,
  output logic        swap_request,
  output logic [7:0]  nb_m1,
  output logic [7:0]  ns_m1,
  output logic [23:0] rho,
  input  logic        busy,
  input  logic        start_pending,
  input  logic        swap_pending,
  input  logic        active_bank,
  input  logic        tab_open,
  input  logic        run_done,
  input  logic [31:0] run_cycles,
  input  logic        vis_error,
  input  logic        tab_error,
  output logic        irq
);

  localparam logic [31:0] ID_VALUE = 32'h5650_5301;
  localparam logic [31:0] CONFIG_VALUE = {16'd0, 8'(SLOTS), 8'(CHANNELS)};

  localparam logic [2:0] WORD_ID = 3'd0;
  localparam logic [2:0] WORD_CONFIG = 3'd1;
  localparam logic [2:0] WORD_CTRL = 3'd2;
  localparam logic [2:0] WORD_STATUS = 3'd3;
  localparam logic [2:0] WORD_NB = 3'd4;
  localparam logic [2:0] WORD_NS = 3'd5;
  localparam logic [2:0] WORD_RHO = 3'd6;
  localparam logic [2:0] WORD_RUN_CYCLES = 3'd7;

  // A write is answered once its effect is back in the status inputs: the way
  // out, the sequencer's register and the way back.
  localparam int SETTLE_CYCLES = 2 * LINK_STAGES + 1;
  localparam int SETTLE_BITS = $clog2(SETTLE_CYCLES + 1);

  logic        irq_enable;
  logic        done;
  logic        vis_error_seen;
  logic        tab_error_seen;

  logic        access;
  logic [SETTLE_BITS-1:0] settle;
  logic        mapped;
  logic [2:0]  word;
  logic        writable;
  logic        write_ok;
  logic        write_ctrl;
  logic        write_status;
  logic        write_nb;
  logic        write_ns;
  logic        write_rho;
  logic [31:0] ctrl_value;
  logic [31:0] status_value;
  logic [31:0] read_value;

  // DECODE
  // An access is performed once, on the first cycle that req is seen without
  // ack or a settling write. It is held off during the slave's reset so that a
  // request cleared by that reset is not performed after it.
  assign access = req & ~ack & (settle == '0) & axil_rst_n;
  assign mapped = (req_word[9:3] == 7'd0);
  assign word = req_word[2:0];
  assign writable = mapped & (word != WORD_ID) & (word != WORD_CONFIG) & (word != WORD_RUN_CYCLES);
  assign write_ok = access & req_write & writable;
  assign write_ctrl = write_ok & (word == WORD_CTRL);
  assign write_status = write_ok & (word == WORD_STATUS);
  assign write_nb = write_ok & (word == WORD_NB);
  assign write_ns = write_ok & (word == WORD_NS);
  assign write_rho = write_ok & (word == WORD_RHO);

  // READ DATA
  assign ctrl_value = {23'd0, irq_enable, 6'd0, swap_pending, start_pending};
  assign status_value = {22'd0, tab_error_seen, vis_error_seen, 2'd0, tab_open, swap_pending, active_bank, done, start_pending, busy};

  always_comb begin
    case (word)
      WORD_ID:         read_value = ID_VALUE;
      WORD_CONFIG:     read_value = CONFIG_VALUE;
      WORD_CTRL:       read_value = ctrl_value;
      WORD_STATUS:     read_value = status_value;
      WORD_NB:         read_value = {24'd0, nb_m1};
      WORD_NS:         read_value = {24'd0, ns_m1};
      WORD_RHO:        read_value = {8'd0, rho};
      WORD_RUN_CYCLES: read_value = run_cycles;
    endcase
  end

  // HANDSHAKE
  // The control and status signals cross to the centre over register stages,
  // so the status inputs show the centre some cycles late. A write is
  // acknowledged only when its effect there has come back (a START already
  // reads as pending or busy, or not at all if it was refused), so a read
  // never sees the state from before a write that was answered.
  always_ff @(posedge clk) begin
    if (!rst_n || !axil_rst_n) begin
      ack <= 1'b0;
      ack_error <= 1'b0;
      settle <= '0;
    end else if (access) begin
      ack <= ~req_write;
      ack_error <= req_write ? ~writable : ~mapped;
      if (req_write)
        settle <= SETTLE_BITS'(SETTLE_CYCLES);
    end else if (settle != '0) begin
      ack <= settle == SETTLE_BITS'(1);
      settle <= settle - 1'b1;
    end else if (!req) begin
      ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (access)
      ack_rdata <= (req_write || !mapped) ? 32'd0 : read_value;
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_request <= 1'b0;
      swap_request <= 1'b0;
      irq_enable <= 1'b0;
    end else begin
      start_request <= write_ctrl & req_wstrb[0] & req_wdata[0];
      swap_request <= write_ctrl & req_wstrb[0] & req_wdata[1];
      if (write_ctrl && req_wstrb[1])
        irq_enable <= req_wdata[8];
    end
  end

  // STATUS
  // An event in the same cycle as a write-one-to-clear keeps its bit set.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
      vis_error_seen <= 1'b0;
      tab_error_seen <= 1'b0;
    end else begin
      done <= run_done | (done & ~(write_status & req_wstrb[0] & req_wdata[2]));
      vis_error_seen <= vis_error | (vis_error_seen & ~(write_status & req_wstrb[1] & req_wdata[8]));
      tab_error_seen <= tab_error | (tab_error_seen & ~(write_status & req_wstrb[1] & req_wdata[9]));
    end
  end

  // RUN PARAMETERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nb_m1 <= 8'd0;
      ns_m1 <= 8'd0;
      rho <= 24'd0;
    end else begin
      if (write_nb && req_wstrb[0])
        nb_m1 <= req_wdata[7:0];
      if (write_ns && req_wstrb[0])
        ns_m1 <= req_wdata[7:0];
      if (write_rho && req_wstrb[0])
        rho[7:0] <= req_wdata[7:0];
      if (write_rho && req_wstrb[1])
        rho[15:8] <= req_wdata[15:8];
      if (write_rho && req_wstrb[2])
        rho[23:16] <= req_wdata[23:16];
    end
  end

  // INTERRUPT
  always_ff @(posedge clk) begin
    if (!rst_n)
      irq <= 1'b0;
    else
      irq <= done & irq_enable;
  end

endmodule
