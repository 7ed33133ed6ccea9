// Internal invariants of one operand feeder, read from inside the instance.
module vps_feeder_check
  import vps_pkg::*;
#(
  parameter int         QUEUE_DEPTH,
  parameter logic [1:0] REQUEST_IDLE,
  parameter logic [1:0] REQUEST_WAIT
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        run_start,
  input  logic                        src_slot,
  input  logic [TILES_PER_FEEDER-1:0] eligible,
  input  logic                        issue,
  input  logic                        src_rsp_valid,
  input  logic [2:0]                  queue_count,
  input  logic [1:0]                  queue_read,
  input  logic                        queue_pad [QUEUE_DEPTH],
  input  logic                        datapath_free,
  input  logic                        pop,
  input  logic                        bl_rsp_valid,
  input  logic [1:0]                  request_state,
  input  logic [3:0]                  credit [TILES_PER_FEEDER]
);

  // The feeder's rst_n is a register of the top, and from a random start it
  // can be high before any reset has acted. Nothing is judged until it has
  // been seen low.
  bit armed = 1'b0;
  longint cycles = 0;
  longint issues = 0;
  longint source_responses = 0;
  longint baseline_responses = 0;
  longint run_starts = 0;
  string feeder = $sformatf("%m");

  // Feeder's path
  initial begin
    for (int index = feeder.len() - 1; index > 0; index--) begin
      if (feeder[index] == ".") begin
        feeder = feeder.substr(0, index - 1);
        break;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b1;
    end else if (armed) begin
      cycles <= cycles + 1;
      issues <= issues + longint'(issue);
      source_responses <= source_responses + longint'(src_rsp_valid);
      baseline_responses <= baseline_responses + longint'(bl_rsp_valid);
      run_starts <= run_starts + longint'(run_start);

      // ISSUE
      if (src_slot && (|eligible) && !issue)
        $error("feeder check: %s: issue: source slot with tiles %b eligible issues no word", feeder, eligible);
      if (issue && !pop && (queue_count == 3'(QUEUE_DEPTH)))
        $error("feeder check: %s: full queue: a word is issued into a queue of %0d words", feeder, queue_count);

      // SOURCE RESPONSE
      if (src_rsp_valid && (queue_count == 3'd0))
        $error("feeder check: %s: source response: the word queue is empty", feeder);
      else if (src_rsp_valid && queue_pad[queue_read])
        $error("feeder check: %s: source response: the head of the queue is a padding word", feeder);
      if (src_rsp_valid && !datapath_free)
        $error("feeder check: %s: source response: the datapath is still busy with the word before", feeder);

      // RECORD REQUESTS
      if (bl_rsp_valid && (request_state != REQUEST_WAIT))
        $error("feeder check: %s: baseline response: request state is %0d, not REQUEST_WAIT", feeder, request_state);
      if (run_start && (request_state != REQUEST_IDLE))
        $error("feeder check: %s: run start: request state is %0d, not REQUEST_IDLE", feeder, request_state);

      // CREDITS
      for (int slot = 0; slot < TILES_PER_FEEDER; slot++) begin
        if (credit[slot] > 4'(OP_FIFO_DEPTH))
          $error("feeder check: %s: credit: slot %0d holds %0d credits, above the operand FIFO's %0d",
                 feeder, slot, credit[slot], OP_FIFO_DEPTH);
      end

    end
  end

  // COVERAGE OF THE CHECKS
  final begin
    $display("feeder check: %s: judged %0d cycles, %0d issues, %0d source responses, %0d baseline responses, %0d run starts",
             feeder, cycles, issues, source_responses, baseline_responses, run_starts);
  end

endmodule

// Bound into every feeder, because the invariants read its internal signals.
// Only the RTL has them, so the checker runs in make feeder-rate alone.
bind vps_feeder vps_feeder_check #(
  .QUEUE_DEPTH  (QUEUE_DEPTH),
  .REQUEST_IDLE (REQUEST_IDLE),
  .REQUEST_WAIT (REQUEST_WAIT)
) u_feeder_check (
  .clk           (clk),
  .rst_n         (rst_n),
  .run_start     (run_start),
  .src_slot      (src_slot),
  .eligible      (eligible),
  .issue         (issue),
  .src_rsp_valid (src_rsp_valid),
  .queue_count   (queue_count),
  .queue_read    (queue_read),
  .queue_pad     (queue_pad),
  .datapath_free (datapath_free),
  .pop           (pop),
  .bl_rsp_valid  (bl_rsp_valid),
  .request_state (request_state),
  .credit        (credit)
);
