// Request crossbar from the two hash stages to the eight slices.
// A request goes to its slice only while we hold a credit for that slice's
// request queue. When both channels want one slice in a cycle, the slice's
// round-robin bit picks one and the other waits, blocking its channel.
module lqm_req_xbar
  import lqm_pkg::*;
(
  input  logic                               core_clk,
  input  logic                               core_reset_n,

  // from the hash stages, one per channel
  input  logic [1:0]                         in_valid,
  output logic [1:0]                         in_ready,
  input  logic [1:0][SLICE_BITS-1:0]         in_slice,
  input  logic [1:0][INDEX_BITS-1:0]         in_index,
  input  logic [1:0][1:0]                    in_op,
  input  logic [1:0][15:0]                   in_endpoint,
  input  logic [1:0][15:0]                   in_tag,

  // slice request ports
  output logic [SLICES-1:0]                  slice_req_valid,
  output logic [SLICES-1:0][1:0]             slice_req_op,
  output logic [SLICES-1:0][INDEX_BITS-1:0]  slice_req_index,
  output logic [SLICES-1:0][15:0]            slice_req_endpoint,
  output logic [SLICES-1:0][15:0]            slice_req_tag,
  input  logic [SLICES-1:0]                  slice_req_credit
);

  localparam int CREDIT_BITS = $clog2(QUEUE_DEPTH + 1);

  logic [SLICES-1:0]                  credit_landed_q;
  logic [SLICES-1:0][CREDIT_BITS-1:0] credit_q;
  logic [SLICES-1:0]                  second_first_q;
  logic [SLICES-1:0]                  want0;
  logic [SLICES-1:0]                  want1;
  logic [SLICES-1:0]                  grant0;
  logic [SLICES-1:0]                  grant1;

  // arbitration per slice
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      want0[s] = in_valid[0] && (in_slice[0] == SLICE_BITS'(s)) && (credit_q[s] != '0);
      want1[s] = in_valid[1] && (in_slice[1] == SLICE_BITS'(s)) && (credit_q[s] != '0);
      grant0[s] = want0[s] && (!want1[s] || !second_first_q[s]);
      grant1[s] = want1[s] && (!want0[s] || second_first_q[s]);
    end
  end

  assign in_ready[0] = |grant0;
  assign in_ready[1] = |grant1;

  // credits and round-robin state
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      credit_landed_q <= '0;
      credit_q <= '0;
      second_first_q <= '0;
    end else begin
      credit_landed_q <= slice_req_credit;
      for (int s = 0; s < SLICES; s++) begin
        credit_q[s] <= credit_q[s] + CREDIT_BITS'(credit_landed_q[s]) - CREDIT_BITS'(grant0[s] | grant1[s]);
        if (want0[s] && want1[s]) begin
          second_first_q[s] <= grant0[s];
        end
      end
    end
  end

  // Slice inputs come straight from these registers, because the wires to the
  // far slices take the whole cycle.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      slice_req_valid <= '0;
      slice_req_op <= '0;
      slice_req_index <= '0;
      slice_req_endpoint <= '0;
      slice_req_tag <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        slice_req_valid[s] <= grant0[s] | grant1[s];
        if (grant1[s]) begin
          slice_req_op[s] <= in_op[1];
          slice_req_index[s] <= in_index[1];
          slice_req_endpoint[s] <= in_endpoint[1];
          slice_req_tag[s] <= in_tag[1];
        end else if (grant0[s]) begin
          slice_req_op[s] <= in_op[0];
          slice_req_index[s] <= in_index[0];
          slice_req_endpoint[s] <= in_endpoint[0];
          slice_req_tag[s] <= in_tag[0];
        end
      end
    end
  end

endmodule
