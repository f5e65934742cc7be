// Slice request queue, written straight from the slice input port.
// The top pushes a request only while it holds one of our credits. We give
// DEPTH credits once the lock words are clear (start), then one for every
// entry that leaves. An initial credit that meets a pop waits a cycle.
module lqm_slice_req_queue
  import lqm_pkg::*;
#(
  parameter int DEPTH = QUEUE_DEPTH
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        checks_on,
  input  logic        scan_en,
  input  logic        write_valid,
  input  logic [1:0]  write_op,
  input  logic [8:0]  write_index,
  input  logic [15:0] write_endpoint,
  input  logic [15:0] write_tag,
  input  logic        start,
  input  logic        pop,
  output logic        head_valid,
  output logic [1:0]  head_op,
  output logic [8:0]  head_index,
  output logic [15:0] head_endpoint,
  output logic [15:0] head_tag,
  output logic        empty,
  output logic        credit
);

  localparam int WIDTH = 43;
  localparam int OWED_BITS = $clog2(DEPTH + 1);

  logic [DEPTH-1:0] write_select;
  logic [DEPTH-1:0] read_select;
  logic [DEPTH-1:0] entry_valid;
  logic [WIDTH-1:0] entry_masked [DEPTH];
  logic [WIDTH-1:0] head;
  logic             started;
  logic [OWED_BITS-1:0] owed;

  // storage, one clock gate per entry
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] data;

    lqm_clock_gate u_gate (
      .clk(clk),
      .enable(write_valid & write_select[k]),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    // no reset needed: entry_valid qualifies the data
    always_ff @(posedge entry_clk) begin
      data <= {write_op, write_index, write_endpoint, write_tag};
    end

    assign entry_masked[k] = data & {WIDTH{read_select[k]}};
  end

  // pointers and valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      entry_valid <= '0;
    end else begin
      if (write_valid) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      entry_valid <= (entry_valid & ~(read_select & {DEPTH{pop}})) | (write_select & {DEPTH{write_valid}});
    end
  end

  // head
  always_comb begin
    head = '0;
    for (int k = 0; k < DEPTH; k++) begin
      head = head | entry_masked[k];
    end
  end

  assign head_valid = |(entry_valid & read_select);
  assign {head_op, head_index, head_endpoint, head_tag} = head;
  assign empty = ~|entry_valid;

  // credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
      owed <= '0;
      credit <= 1'b0;
    end else begin
      credit <= pop | (owed != '0);
      if (start && !started) begin
        started <= 1'b1;
        owed <= OWED_BITS'(DEPTH);
      end else if (owed != '0 && !pop) begin
        owed <= owed - 1'b1;
      end
    end
  end

  // self-checks, enabled by the slice once it has been reset
  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!(write_valid && entry_valid == '1));
      assert (!pop || head_valid);
    end
  end

endmodule
