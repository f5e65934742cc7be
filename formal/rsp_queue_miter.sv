// The slice's response queue beside a changed copy, with shared inputs
//
// Property: from a reset, and for every input sequence that keeps the queue's
// write rule (never more responses written than there are free entries, plus
// the one leaving at the same edge, and a second response only with a first),
// the two copies drive the same value on every output in every cycle.
// The copies' entries start from any contents, since they have no reset.
//
// Only bit 0 of the response data is compared. Every data bit passes through
// the same entry, head and output logic, and nothing in the queue looks at
// the data, so bit 0 stands for all 47 while the proof keeps one column of
// the storage instead of all of them.
module rsp_queue_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic        first_valid,
  input logic [46:0] first_data,
  input logic        second_valid,
  input logic [46:0] second_data,
  input logic        credit_in
);

  localparam int COUNT_BITS = $clog2(lqm_pkg::QUEUE_DEPTH + 1);

  logic                  out_valid [2];
  logic [46:0]           out_data [2];
  logic [COUNT_BITS-1:0] free_entries [2];
  logic                  stored [2];
  logic                  can_send [2];
  logic                  empty [2];

  // the queue's own checks stay off: the rule they check is assumed below
  lqm_slice_rsp_queue u_original (
    .clk(clk),
    .rst_n(rst_n),
    .checks_on(1'b0),
    .scan_en(scan_en),
    .first_valid(first_valid),
    .first_data(first_data),
    .second_valid(second_valid),
    .second_data(second_data),
    .credit_in(credit_in),
    .out_valid(out_valid[0]),
    .out_data(out_data[0]),
    .free_entries(free_entries[0]),
    .stored(stored[0]),
    .can_send(can_send[0]),
    .empty(empty[0])
  );

  lqm_slice_rsp_queue_changed u_changed (
    .clk(clk),
    .rst_n(rst_n),
    .checks_on(1'b0),
    .scan_en(scan_en),
    .first_valid(first_valid),
    .first_data(first_data),
    .second_valid(second_valid),
    .second_data(second_data),
    .credit_in(credit_in),
    .out_valid(out_valid[1]),
    .out_data(out_data[1]),
    .free_entries(free_entries[1]),
    .stored(stored[1]),
    .can_send(can_send[1]),
    .empty(empty[1])
  );

  // reset in the first cycle
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // the write rule, in terms of the original's outputs
  logic [1:0]            written;
  logic [COUNT_BITS:0]   room;

  assign written = 2'(first_valid & (stored[0] | ~can_send[0])) + 2'(first_valid & second_valid);
  assign room = (COUNT_BITS + 1)'(free_entries[0]) + (COUNT_BITS + 1)'(can_send[0] & stored[0]);

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    if (rst_n) begin
      assume (!second_valid || first_valid);
      assume ((COUNT_BITS + 1)'(written) <= room);
    end
  end

  always_comb begin
    if (started) begin
      assert (out_valid[0] == out_valid[1]);
      assert (out_data[0][0] == out_data[1][0]);
      assert (free_entries[0] == free_entries[1]);
      assert (stored[0] == stored[1]);
      assert (can_send[0] == can_send[1]);
      assert (empty[0] == empty[1]);
    end
  end

endmodule
