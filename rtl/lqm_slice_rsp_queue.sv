// Slice response queue: two write ports from the update stage, one push a
// cycle to the top. The output register is loaded only when we hold a credit
// of the top's landing buffer, so every cycle with out_valid high is one
// transfer. With nothing stored, the first response of the update stage goes
// to the output register at the same edge, and only what stays is stored.
module lqm_slice_rsp_queue
  import lqm_pkg::*;
#(
  parameter int DEPTH = QUEUE_DEPTH
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        checks_on,
  input  logic        scan_en,
  input  logic        first_valid,
  input  logic [46:0] first_data,
  input  logic        second_valid,
  input  logic [46:0] second_data,
  input  logic        credit_in,
  output logic        out_valid,
  output logic [46:0] out_data,
  output logic [$clog2(DEPTH + 1)-1:0] free_entries,
  output logic        stored,
  output logic        can_send,
  output logic        empty
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic                  credit_landed;
  logic [COUNT_BITS-1:0] credits;
  logic [COUNT_BITS-1:0] count;
  logic [DEPTH-1:0]      write_select;
  logic [DEPTH-1:0]      write_select_next;
  logic [DEPTH-1:0]      read_select;
  logic [46:0]           entry_masked [DEPTH];
  logic [46:0]           head;
  logic                  send;
  logic                  take_head;
  logic                  store_first;
  logic [1:0]            written;
  logic                  out_clk;

  assign can_send = credits != '0;
  assign stored = count != '0;
  assign send = can_send & (stored | first_valid);
  assign take_head = send & stored;
  assign store_first = first_valid & (stored | ~can_send);
  assign written = 2'(store_first) + 2'(second_valid & first_valid);
  assign write_select_next = {write_select[DEPTH-2:0], write_select[DEPTH-1]};

  // storage: the first response takes the write slot when it is stored, and
  // the second takes the next slot, or the write slot when the first was sent
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic        entry_clk;
    logic        take_first;
    logic        take_second;
    logic [46:0] data;

    assign take_first = store_first & write_select[k];
    assign take_second = second_valid & first_valid & (store_first ? write_select_next[k] : write_select[k]);

    lqm_clock_gate u_gate (
      .clk(clk),
      .enable(take_first | take_second),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= take_first ? first_data : second_data;
    end

    assign entry_masked[k] = data & {47{read_select[k]}};
  end

  always_comb begin
    head = '0;
    for (int k = 0; k < DEPTH; k++) begin
      head = head | entry_masked[k];
    end
  end

  // pointers, count and credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      count <= '0;
      credit_landed <= 1'b0;
      credits <= '0;
    end else begin
      if (written == 2'd1) begin
        write_select <= write_select_next;
      end else if (written == 2'd2) begin
        write_select <= {write_select[DEPTH-3:0], write_select[DEPTH-1:DEPTH-2]};
      end
      if (take_head) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      count <= count + COUNT_BITS'(written) - COUNT_BITS'(take_head);
      credit_landed <= credit_in;
      credits <= credits + COUNT_BITS'(credit_landed) - COUNT_BITS'(send);
    end
  end

  // output register
  lqm_clock_gate u_out_gate (
    .clk(clk),
    .enable(send | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      out_data <= '0;
    end else begin
      out_data <= stored ? head : first_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= send;
    end
  end

  assign free_entries = COUNT_BITS'(DEPTH) - count;
  assign empty = ~stored & ~out_valid;

  // self-checks, enabled by the slice once it has been reset
  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (int'(count) + int'(written) <= DEPTH + int'(take_head));
      assert (!second_valid || first_valid);
      assert (!(credit_landed && !send && credits == COUNT_BITS'(DEPTH)));
    end
  end

endmodule
