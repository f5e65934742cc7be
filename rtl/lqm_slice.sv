// Lock-bank slice: 512 lock words and 256 waiter records
module lqm_slice
  import lqm_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        req_valid,
  input  logic [1:0]  req_op,
  input  logic [8:0]  req_index,
  input  logic [15:0] req_endpoint,
  input  logic [15:0] req_tag,
  output logic        req_credit,
  output logic        rsp_valid,
  output logic [3:0]  rsp_status,
  output logic [1:0]  rsp_op,
  output logic [8:0]  rsp_index,
  output logic [15:0] rsp_endpoint,
  output logic [15:0] rsp_tag,
  input  logic        rsp_credit,
  output logic        idle,
  input  logic        scan_en,
  input  logic        scan_in,
  output logic        scan_out
);

  // The smallest QUEUE_DEPTH for one request a cycle is 5. A request credit
  // comes back in 4 edges (the top sends at e, we pop at e+2 and pulse, the
  // top counts it at e+3 and sends on it at e+4), and a response credit in 5
  // (we load at e, the top lands it at e+1 and frees it at e+2, we land the
  // pulse at e+3 and count it at e+4). Three releases in P1 to P3 need six
  // entries, which DEPTH plus the one leaving must cover. At 5 the response
  // loop has no slack, so a hand-off, which writes two responses, can cost
  // a cycle.

  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);

  logic        head_valid;
  logic [1:0]  head_op;
  logic [8:0]  head_index;
  logic [15:0] head_endpoint;
  logic [15:0] head_tag;
  logic        issue;
  logic        ready;
  logic        request_empty;
  logic        credit_pulse;

  logic                  first_valid;
  logic [46:0]           first_data;
  logic                  second_valid;
  logic [46:0]           second_data;
  logic [COUNT_BITS-1:0] rsp_free;
  logic                  rsp_stored;
  logic                  rsp_can_send;
  logic                  response_empty;
  logic                  out_valid;

  logic [3:0]       lock_read_enable;
  logic [6:0]       lock_read_addr;
  logic [3:0][63:0] lock_read_data;
  logic [3:0]       lock_write_enable;
  logic [6:0]       lock_write_addr;
  logic [63:0]      lock_write_data;

  logic [1:0]       waiter_read_enable;
  logic [6:0]       waiter_read_addr;
  logic [1:0][63:0] waiter_read_data;
  logic [1:0]       waiter_write_enable;
  logic [1:0][6:0]  waiter_write_addr;
  logic [63:0]      waiter_write_data;
  logic [1:0][63:0] waiter_write_mask;

  logic quiet;
  logic unused_scan_in;

  // The reset is registered once here, so that its fan-out over the slice
  // gets a whole cycle instead of what is left after the wire from the top.
  logic reset_n;

  always_ff @(posedge core_clk) begin
    reset_n <= core_rst_n;
  end

  // The self-checks start only after the first edge that sees the registered
  // reset low. A random start can show both resets released at a first edge
  // that comes before the reset has acted, and only this initial value is
  // free of it. The flag drives nothing but checks, so synthesis drops it.
  logic reset_seen;
  logic checks_on;

  initial reset_seen = 1'b0;

  always @(posedge core_clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  assign checks_on = reset_seen & core_rst_n;

  lqm_slice_req_queue u_req_queue (
    .clk(core_clk),
    .rst_n(reset_n),
    .checks_on(checks_on),
    .scan_en(scan_en),
    .write_valid(req_valid),
    .write_op(req_op),
    .write_index(req_index),
    .write_endpoint(req_endpoint),
    .write_tag(req_tag),
    .start(ready),
    .pop(issue),
    .head_valid(head_valid),
    .head_op(head_op),
    .head_index(head_index),
    .head_endpoint(head_endpoint),
    .head_tag(head_tag),
    .empty(request_empty),
    .credit(credit_pulse)
  );

  lqm_slice_pipe u_pipe (
    .clk(core_clk),
    .rst_n(reset_n),
    .checks_on(checks_on),
    .scan_en(scan_en),
    .head_valid(head_valid),
    .head_op(head_op),
    .head_index(head_index),
    .head_endpoint(head_endpoint),
    .head_tag(head_tag),
    .issue(issue),
    .ready(ready),
    .rsp_free(rsp_free),
    .rsp_stored(rsp_stored),
    .rsp_can_send(rsp_can_send),
    .first_valid(first_valid),
    .first_data(first_data),
    .second_valid(second_valid),
    .second_data(second_data),
    .lock_read_enable(lock_read_enable),
    .lock_read_addr(lock_read_addr),
    .lock_read_data(lock_read_data),
    .lock_write_enable(lock_write_enable),
    .lock_write_addr(lock_write_addr),
    .lock_write_data(lock_write_data),
    .waiter_read_enable(waiter_read_enable),
    .waiter_read_addr(waiter_read_addr),
    .waiter_read_data(waiter_read_data),
    .waiter_write_enable(waiter_write_enable),
    .waiter_write_addr(waiter_write_addr),
    .waiter_write_data(waiter_write_data),
    .waiter_write_mask(waiter_write_mask),
    .quiet(quiet)
  );

  lqm_slice_rsp_queue u_rsp_queue (
    .clk(core_clk),
    .rst_n(reset_n),
    .checks_on(checks_on),
    .scan_en(scan_en),
    .first_valid(first_valid),
    .first_data(first_data),
    .second_valid(second_valid),
    .second_data(second_data),
    .credit_in(rsp_credit),
    .out_valid(out_valid),
    .out_data({rsp_status, rsp_op, rsp_index, rsp_endpoint, rsp_tag}),
    .free_entries(rsp_free),
    .stored(rsp_stored),
    .can_send(rsp_can_send),
    .empty(response_empty)
  );

  // lock words, bank = index[8:7]
  lqm_sram_128x64 u_lock_sram0 (
    .clk(core_clk),
    .read_enable(lock_read_enable[0]),
    .read_addr(lock_read_addr),
    .read_data(lock_read_data[0]),
    .write_enable(lock_write_enable[0]),
    .write_addr(lock_write_addr),
    .write_data(lock_write_data),
    .write_mask({64{1'b1}})
  );

  lqm_sram_128x64 u_lock_sram1 (
    .clk(core_clk),
    .read_enable(lock_read_enable[1]),
    .read_addr(lock_read_addr),
    .read_data(lock_read_data[1]),
    .write_enable(lock_write_enable[1]),
    .write_addr(lock_write_addr),
    .write_data(lock_write_data),
    .write_mask({64{1'b1}})
  );

  lqm_sram_128x64 u_lock_sram2 (
    .clk(core_clk),
    .read_enable(lock_read_enable[2]),
    .read_addr(lock_read_addr),
    .read_data(lock_read_data[2]),
    .write_enable(lock_write_enable[2]),
    .write_addr(lock_write_addr),
    .write_data(lock_write_data),
    .write_mask({64{1'b1}})
  );

  lqm_sram_128x64 u_lock_sram3 (
    .clk(core_clk),
    .read_enable(lock_read_enable[3]),
    .read_addr(lock_read_addr),
    .read_data(lock_read_data[3]),
    .write_enable(lock_write_enable[3]),
    .write_addr(lock_write_addr),
    .write_data(lock_write_data),
    .write_mask({64{1'b1}})
  );

  // waiter records, record r in SRAM r[7]
  lqm_sram_128x64 u_waiter_sram0 (
    .clk(core_clk),
    .read_enable(waiter_read_enable[0]),
    .read_addr(waiter_read_addr),
    .read_data(waiter_read_data[0]),
    .write_enable(waiter_write_enable[0]),
    .write_addr(waiter_write_addr[0]),
    .write_data(waiter_write_data),
    .write_mask(waiter_write_mask[0])
  );

  lqm_sram_128x64 u_waiter_sram1 (
    .clk(core_clk),
    .read_enable(waiter_read_enable[1]),
    .read_addr(waiter_read_addr),
    .read_data(waiter_read_data[1]),
    .write_enable(waiter_write_enable[1]),
    .write_addr(waiter_write_addr[1]),
    .write_data(waiter_write_data),
    .write_mask(waiter_write_mask[1])
  );

  // status and port flops; the pulses fall with reset, not at the next edge
  logic idle_flop;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      idle_flop <= 1'b0;
    end else begin
      idle_flop <= request_empty & quiet & response_empty;
    end
  end

  assign idle = idle_flop;
  assign req_credit = credit_pulse & core_rst_n;
  assign rsp_valid = out_valid & core_rst_n;

  // The constraints bound the path from core_rst_n through these gates by two
  // periods, because only its fall passes: when the reset rises, the
  // registered reset still holds both pulses low for another edge.
  always_ff @(posedge core_clk) begin
    if (checks_on && !reset_n) begin
      assert (!credit_pulse && !out_valid);
    end
  end

  assign unused_scan_in = scan_in;
  assign scan_out = 1'b0;

endmodule
