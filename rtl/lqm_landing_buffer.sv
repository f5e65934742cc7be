// Response landing buffer for one slice.
// The slice response wires land in a register that is loaded every cycle. Its
// content either leaves at once, when the buffer is empty and the arbiter
// takes it, or moves into a QUEUE_DEPTH-entry FIFO. Each entry freed returns
// one credit to the slice, after QUEUE_DEPTH initial credits from reset.
module lqm_landing_buffer
  import lqm_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_reset_n,
  input  logic                  scan_en,

  // slice response port
  input  logic                  rsp_valid,
  input  logic [3:0]            rsp_status,
  input  logic [1:0]            rsp_op,
  input  logic [INDEX_BITS-1:0] rsp_index,
  input  logic [15:0]           rsp_endpoint,
  input  logic [15:0]           rsp_tag,
  output logic                  rsp_credit,

  // oldest response
  output logic                  head_valid,
  output logic [3:0]            head_status,
  output logic [1:0]            head_op,
  output logic [INDEX_BITS-1:0] head_index,
  output logic [15:0]           head_endpoint,
  output logic [15:0]           head_tag,
  input  logic                  head_pop
);

  localparam int ENTRY_BITS = 4 + 2 + INDEX_BITS + 16 + 16;
  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);
  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);

  // landing register
  logic                  land_valid_q;
  logic [ENTRY_BITS-1:0] land_q;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      land_valid_q <= 1'b0;
      land_q <= '0;
    end else begin
      land_valid_q <= rsp_valid;
      land_q <= {rsp_status, rsp_op, rsp_index, rsp_endpoint, rsp_tag};
    end
  end

  // FIFO control, with a registered empty flag and a one-hot read pointer to
  // keep the head select short
  logic [COUNT_BITS-1:0]   count_q;
  logic                    empty_q;
  logic [POINTER_BITS-1:0] write_pointer_q;
  logic [QUEUE_DEPTH-1:0]  read_select_q;
  logic                    push;
  logic                    pop;

  assign push = land_valid_q && !(empty_q && head_pop);
  assign pop = head_pop && !empty_q;

  // Pop arrives late from the arbiter, so only a select follows it.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      count_q <= '0;
      empty_q <= 1'b1;
      write_pointer_q <= '0;
      read_select_q <= QUEUE_DEPTH'(1);
    end else begin
      if (push && !pop) begin
        count_q <= count_q + 1'b1;
        empty_q <= 1'b0;
      end else if (pop && !push) begin
        count_q <= count_q - 1'b1;
        empty_q <= (count_q == COUNT_BITS'(1));
      end
      if (push) begin
        if (write_pointer_q == POINTER_BITS'(QUEUE_DEPTH - 1)) begin
          write_pointer_q <= '0;
        end else begin
          write_pointer_q <= write_pointer_q + 1'b1;
        end
      end
      if (pop) begin
        read_select_q <= {read_select_q[QUEUE_DEPTH-2:0], read_select_q[QUEUE_DEPTH-1]};
      end
    end
  end

  // FIFO storage, one clock gate per entry
  logic [QUEUE_DEPTH-1:0][ENTRY_BITS-1:0] entry_q;
  logic [QUEUE_DEPTH-1:0]                 entry_clk;

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
    lqm_clock_gate u_entry_gate (
      .clk(core_clk),
      .enable((push && write_pointer_q == POINTER_BITS'(entry)) | !core_reset_n),
      .test_enable(scan_en),
      .gated_clk(entry_clk[entry])
    );

    logic [ENTRY_BITS-1:0] stored_q;

    always_ff @(posedge entry_clk[entry]) begin
      if (!core_reset_n) begin
        stored_q <= '0;
      end else begin
        stored_q <= land_q;
      end
    end

    assign entry_q[entry] = stored_q;
  end

  // head, from the FIFO or straight from the landing register
  logic [ENTRY_BITS-1:0] fifo_head;
  logic [ENTRY_BITS-1:0] head;

  always_comb begin
    fifo_head = '0;
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      fifo_head = fifo_head | (entry_q[entry] & {ENTRY_BITS{read_select_q[entry]}});
    end
  end

  assign head_valid = !empty_q || land_valid_q;
  assign head = empty_q ? land_q : fifo_head;
  assign {head_status, head_op, head_index, head_endpoint, head_tag} = head;

  // credit return
  logic [COUNT_BITS-1:0] initial_credits_q;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      initial_credits_q <= COUNT_BITS'(QUEUE_DEPTH);
      rsp_credit <= 1'b0;
    end else begin
      rsp_credit <= head_pop || (initial_credits_q != '0);
      if (!head_pop && initial_credits_q != '0) begin
        initial_credits_q <= initial_credits_q - 1'b1;
      end
    end
  end

endmodule
