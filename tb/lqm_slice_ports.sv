`timescale 1ns/1ps
// A copy of lqm_slice that the bench drives at the slice's own ports
//
// The top hides the slice's idle output and its credits behind counts of its
// own, so here the bench plays the top. The copy stays in reset outside
// run_checks.
module lqm_slice_ports
  import lqm_tb_pkg::*;
(
  input logic core_clk
);

  localparam int QUEUE_DEPTH = 12;
  localparam int CLEAR_EDGES = 128;

  logic clk;
  logic rst_n = 1'b0;

  logic        req_valid = 1'b0;
  logic [1:0]  req_op = 2'd0;
  logic [8:0]  req_index = 9'd0;
  logic [15:0] req_endpoint = 16'd0;
  logic [15:0] req_tag = 16'd0;
  logic        req_credit;
  logic        rsp_valid;
  logic [3:0]  rsp_status;
  logic [1:0]  rsp_op;
  logic [8:0]  rsp_index;
  logic [15:0] rsp_endpoint;
  logic [15:0] rsp_tag;
  logic        rsp_credit = 1'b0;
  logic        idle;
  logic        scan_out;

  typedef struct {
    bit [1:0] op;
    bit [8:0] index;
    bit [15:0] endpoint;
    bit [3:0] status;
    int gap;
  } slice_op_t;

  bit running;
  bit checking;
  longint edges;
  int request_credits;
  int credits_seen;
  int credits_owed;
  int credits_withheld;
  bit hold_responses;
  int unanswered;
  bit empty_now;
  bit empty_before;
  bit held [int];
  slice_op_t waiting[$];
  slice_op_t sent[$];
  int gap_left;
  bit [15:0] next_tag;

  // The copy's clock runs through every test, held in reset outside its own
  // checks, because sign-off's power run times every instance of the slice
  // and fails on one whose clock stands still.
  assign clk = core_clk;

  lqm_slice u_slice (
    .core_clk(clk),
    .core_rst_n(rst_n),
    .req_valid(req_valid),
    .req_op(req_op),
    .req_index(req_index),
    .req_endpoint(req_endpoint),
    .req_tag(req_tag),
    .req_credit(req_credit),
    .rsp_valid(rsp_valid),
    .rsp_status(rsp_status),
    .rsp_op(rsp_op),
    .rsp_index(rsp_index),
    .rsp_endpoint(rsp_endpoint),
    .rsp_tag(rsp_tag),
    .rsp_credit(rsp_credit),
    .idle(idle),
    .scan_en(1'b0),
    .scan_in(1'b0),
    .scan_out(scan_out)
  );

  // Everything runs on the falling edge: the slice's outputs come from flops,
  // and what we drive here is steady by the next rising edge.
  always @(negedge clk) begin
    if (running) begin
      edges++;

      // idle shows the slice one cycle late
      if (checking && idle !== empty_before) begin
        tb_error($sformatf("slice idle %b at edge %0d, expected %b: %0d requests in the slice, %0d locks held",
                           idle, edges, empty_before, unanswered, held.size()));
      end
      empty_before = empty_now;

      // credits and responses at the next rising edge
      if (req_credit) begin
        request_credits++;
        credits_seen++;
      end
      if (rsp_valid) begin
        take_response();
        if (hold_responses) begin
          credits_withheld++;
        end else begin
          credits_owed++;
        end
      end
      rsp_credit = 1'b0;
      if (credits_owed > 0 && !hold_responses) begin
        rsp_credit = 1'b1;
        credits_owed--;
      end

      // next request
      req_valid = 1'b0;
      if (gap_left > 0) begin
        gap_left--;
      end else if (waiting.size() != 0 && request_credits > 0) begin
        slice_op_t op;
        op = waiting.pop_front();
        req_valid = 1'b1;
        req_op = op.op;
        req_index = op.index;
        req_endpoint = op.endpoint;
        req_tag = next_tag;
        next_tag++;
        request_credits--;
        sent.push_back(op);
        unanswered++;
        if (waiting.size() != 0) begin
          gap_left = waiting[0].gap;
        end
      end
      empty_now = (unanswered == 0) && (held.size() == 0);
    end
  end

  // Every request here is answered at once and in order, so the responses
  // come back in the order of the requests.
  function automatic void take_response();
    slice_op_t op;
    if (sent.size() == 0) begin
      tb_error($sformatf("slice response with no request: status %0d index %0d", rsp_status, rsp_index));
      return;
    end
    op = sent.pop_front();
    unanswered--;
    if (rsp_status !== op.status || rsp_op !== op.op || rsp_index !== op.index || rsp_endpoint !== op.endpoint) begin
      tb_error($sformatf("slice response status %0d op %0d index %0d endpoint %0d, expected %0d %0d %0d %0d",
                         rsp_status, rsp_op, rsp_index, rsp_endpoint, op.status, op.op, op.index, op.endpoint));
    end
    if (rsp_status == ST_GRANTED) begin
      held[int'(rsp_index)] = 1;
    end else if (rsp_status == ST_RELEASED) begin
      held.delete(int'(rsp_index));
    end
  endfunction

  function automatic void queue_op(bit [1:0] op, int index, int endpoint, bit [3:0] status, int gap);
    slice_op_t entry;
    entry.op = op;
    entry.index = 9'(index);
    entry.endpoint = 16'(endpoint);
    entry.status = status;
    entry.gap = gap;
    if (waiting.size() == 0) begin
      gap_left = gap;
    end
    waiting.push_back(entry);
  endfunction

  task automatic wait_falling(int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic wait_answered(string what);
    int n;
    n = 0;
    while (waiting.size() != 0 || unanswered != 0) begin
      @(negedge clk);
      n++;
      if (n > 400) begin
        tb_error($sformatf("slice ports, %s: %0d requests not answered", what, unanswered + waiting.size()));
        return;
      end
    end
    wait_falling(4);
  endtask

  // run from the bench's own sequence; returns once the slice is quiet again
  task automatic run_checks();
    int unsigned start_errors;
    start_errors = tb_errors;
    running = 1;
    @(negedge core_clk);
    @(negedge core_clk);

    // reset, then the lock-word clear with no request credit yet
    rst_n = 1'b0;
    wait_falling(2);
    if (idle !== 1'b0) begin
      tb_error($sformatf("slice idle %b at the second edge of its reset", idle));
    end
    wait_falling(4);
    rst_n = 1'b1;
    wait_falling(2);
    empty_now = 1;
    empty_before = 1;
    checking = 1;
    credits_owed = QUEUE_DEPTH;
    wait_falling(CLEAR_EDGES - 8);
    if (credits_seen != 0) begin
      tb_error($sformatf("slice gave %0d request credits during its lock-word clear", credits_seen));
    end
    wait_falling(64);
    if (credits_seen != QUEUE_DEPTH) begin
      tb_error($sformatf("slice gave %0d request credits after reset, expected %0d", credits_seen, QUEUE_DEPTH));
    end

    // single requests from idle, each answered before the next
    queue_op(OP_TRY[1:0], 5, 1, ST_GRANTED, 0);
    wait_answered("try-acquire of a free lock");
    queue_op(OP_RELEASE[1:0], 5, 1, ST_RELEASED, 0);
    wait_answered("release by the owner");
    queue_op(OP_RELEASE[1:0], 6, 2, ST_ERR_NOT_HELD, 0);
    wait_answered("release of a free lock");

    // back to back and with gaps
    for (int i = 0; i < 6; i++) begin
      queue_op(OP_RELEASE[1:0], 100 + i, 3, ST_ERR_NOT_HELD, i % 3);
    end
    wait_answered("releases back to back and with gaps");
    queue_op(OP_TRY[1:0], 300, 4, ST_GRANTED, 0);
    queue_op(OP_TRY[1:0], 300, 5, ST_FAILED, 1);
    queue_op(OP_RELEASE[1:0], 300, 4, ST_RELEASED, 2);
    wait_answered("try-acquire, a failed one and the release");

    // Response credits withheld: twelve responses use up the slice's credits
    // and the last two wait in its response queue.
    hold_responses = 1;
    for (int i = 0; i < QUEUE_DEPTH + 2; i++) begin
      queue_op(OP_RELEASE[1:0], 120 + i, 6, ST_ERR_NOT_HELD, 0);
    end
    wait_falling(60);
    if (unanswered != 2) begin
      tb_error($sformatf("slice sent %0d responses on %0d response credits", QUEUE_DEPTH + 2 - unanswered, QUEUE_DEPTH));
    end
    hold_responses = 0;
    credits_owed += credits_withheld;
    credits_withheld = 0;
    wait_answered("responses held in the slice");

    if (request_credits != QUEUE_DEPTH) begin
      tb_error($sformatf("bench holds %0d request credits with the slice at rest, expected %0d", request_credits,
                         QUEUE_DEPTH));
    end
    checking = 0;
    running = 0;
    report_case(start_errors);
  endtask

  function automatic void report_case(int unsigned errors_before);
    if (tb_errors == errors_before) begin
      $display("[%0.3f ns] case slice ports (idle and credits) passed", $realtime);
    end else begin
      $display("[%0.3f ns] case slice ports (idle and credits) FAILED", $realtime);
    end
  endfunction

endmodule
