// Response crossbar from the eight slices and the two error queues to the two
// egress stages.
// Each slice response lands in its own buffer. Every cycle a round-robin
// arbiter picks up to two slices, the first for channel 0 and the second for
// channel 1, so one slice sends at most one response a cycle. Error queue N
// shares channel N with the slices, taking turns with them when both wait.
module lqm_rsp_xbar
  import lqm_pkg::*;
(
  input  logic                               core_clk,
  input  logic                               core_reset_n,
  input  logic                               scan_en,

  // slice response ports
  input  logic [SLICES-1:0]                  slice_rsp_valid,
  input  logic [SLICES-1:0][3:0]             slice_rsp_status,
  input  logic [SLICES-1:0][1:0]             slice_rsp_op,
  input  logic [SLICES-1:0][INDEX_BITS-1:0]  slice_rsp_index,
  input  logic [SLICES-1:0][15:0]            slice_rsp_endpoint,
  input  logic [SLICES-1:0][15:0]            slice_rsp_tag,
  output logic [SLICES-1:0]                  slice_rsp_credit,

  // error queue heads, one per channel
  input  logic [1:0]                         error_valid,
  output logic [1:0]                         error_ready,
  input  logic [1:0][63:0]                   error_addr,
  input  logic [1:0][15:0]                   error_endpoint,
  input  logic [1:0][15:0]                   error_tag,
  input  logic [1:0][3:0]                    error_opcode,
  input  logic [1:0][3:0]                    error_status,

  // to the egress stages
  output logic [1:0]                         out_valid,
  input  logic [1:0]                         out_ready,
  output logic [1:0]                         out_from_error,
  output logic [1:0][SLICE_BITS-1:0]         out_slice,
  output logic [1:0][INDEX_BITS-1:0]         out_index,
  output logic [1:0][63:0]                   out_addr,
  output logic [1:0][15:0]                   out_endpoint,
  output logic [1:0][15:0]                   out_tag,
  output logic [1:0][3:0]                    out_opcode,
  output logic [1:0][3:0]                    out_status
);

  // landing buffers
  logic [SLICES-1:0]                 head_valid;
  logic [SLICES-1:0][3:0]            head_status;
  logic [SLICES-1:0][1:0]            head_op;
  logic [SLICES-1:0][INDEX_BITS-1:0] head_index;
  logic [SLICES-1:0][15:0]           head_endpoint;
  logic [SLICES-1:0][15:0]           head_tag;
  logic [SLICES-1:0]                 head_pop;

  for (genvar s = 0; s < SLICES; s++) begin : g_landing
    lqm_landing_buffer u_buffer (
      .core_clk(core_clk),
      .core_reset_n(core_reset_n),
      .scan_en(scan_en),
      .rsp_valid(slice_rsp_valid[s]),
      .rsp_status(slice_rsp_status[s]),
      .rsp_op(slice_rsp_op[s]),
      .rsp_index(slice_rsp_index[s]),
      .rsp_endpoint(slice_rsp_endpoint[s]),
      .rsp_tag(slice_rsp_tag[s]),
      .rsp_credit(slice_rsp_credit[s]),
      .head_valid(head_valid[s]),
      .head_status(head_status[s]),
      .head_op(head_op[s]),
      .head_index(head_index[s]),
      .head_endpoint(head_endpoint[s]),
      .head_tag(head_tag[s]),
      .head_pop(head_pop[s])
    );
  end

  // arbitration
  //
  // Priority starts at the slices above the last one served, held as a
  // thermometer mask so that no adder sits on the grant path.
  logic [SLICES-1:0]      above_last_q;
  logic [1:0]             error_first_q;
  logic [1:0]             error_priority;
  logic [1:0]             channel_free;
  logic [SLICES-1:0]      first_grant;
  logic [SLICES-1:0]      second_grant;
  logic [1:0][SLICES-1:0] slice_grant;
  logic [1:0]             slice_taken;
  logic [SLICES-1:0]      last_grant;
  logic [1:0]             error_take;

  function automatic logic [SLICES-1:0] lowest(input logic [SLICES-1:0] request);
    return request & (~request + 1'b1);
  endfunction

  function automatic logic [SLICES-1:0] round_robin(input logic [SLICES-1:0] request, input logic [SLICES-1:0] mask);
    if ((request & mask) != '0) begin
      return lowest(request & mask);
    end
    return lowest(request);
  endfunction

  assign error_priority = error_valid & out_ready & error_first_q;
  assign channel_free = out_ready & ~error_priority;

  assign first_grant = round_robin(head_valid, above_last_q);
  assign second_grant = round_robin(head_valid & ~first_grant, above_last_q);

  always_comb begin
    slice_grant = '0;
    if (channel_free[0]) begin
      slice_grant[0] = first_grant;
      if (channel_free[1]) begin
        slice_grant[1] = second_grant;
      end
    end else if (channel_free[1]) begin
      slice_grant[1] = first_grant;
    end
    slice_taken[0] = |slice_grant[0];
    slice_taken[1] = |slice_grant[1];
    last_grant = slice_taken[1] ? slice_grant[1] : slice_grant[0];
  end

  assign head_pop = slice_grant[0] | slice_grant[1];

  // an error queue takes a channel left unused by the slices as well
  assign error_take = error_priority | (channel_free & ~slice_taken & error_valid);
  assign error_ready = error_take;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      above_last_q <= '0;
      error_first_q <= '0;
    end else begin
      if (|slice_taken) begin
        for (int s = 0; s < SLICES; s++) begin
          above_last_q[s] <= (last_grant & ((SLICES'(1) << s) - 1'b1)) != '0;
        end
      end
      for (int n = 0; n < 2; n++) begin
        if (error_take[n]) begin
          error_first_q[n] <= 1'b0;
        end else if (error_valid[n] && slice_taken[n]) begin
          error_first_q[n] <= 1'b1;
        end
      end
    end
  end

  // channel data, an AND-OR select on the one-hot grant
  always_comb begin
    for (int n = 0; n < 2; n++) begin
      out_valid[n] = slice_taken[n] | error_take[n];
      out_from_error[n] = error_take[n];
      out_slice[n] = '0;
      out_index[n] = '0;
      out_endpoint[n] = '0;
      out_tag[n] = '0;
      out_opcode[n] = '0;
      out_status[n] = '0;
      for (int s = 0; s < SLICES; s++) begin
        if (slice_grant[n][s]) begin
          out_slice[n] = out_slice[n] | SLICE_BITS'(s);
          out_index[n] = out_index[n] | head_index[s];
          out_endpoint[n] = out_endpoint[n] | head_endpoint[s];
          out_tag[n] = out_tag[n] | head_tag[s];
          out_opcode[n] = out_opcode[n] | {2'b00, head_op[s]};
          out_status[n] = out_status[n] | head_status[s];
        end
      end
      out_addr[n] = error_addr[n];
      if (error_take[n]) begin
        out_endpoint[n] = error_endpoint[n];
        out_tag[n] = error_tag[n];
        out_opcode[n] = error_opcode[n];
        out_status[n] = error_status[n];
      end
    end
  end

endmodule
