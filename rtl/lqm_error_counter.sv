// Count of error responses that left the response ports.
// The count is kept in two halves so that no carry runs through all 32 bits
// in one cycle. The carry out of the low half reaches the high half one edge
// later, and the count is settled, and may be read, while no carry waits.
module lqm_error_counter (
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic [1:0]  error_sent,
  output logic [31:0] error_count,
  output logic        error_count_settled
);

  logic [15:0] low_q;
  logic [15:0] high_q;
  logic        carry_q;
  logic [1:0]  increment;
  logic [16:0] low_sum;

  assign increment = {1'b0, error_sent[0]} + {1'b0, error_sent[1]};
  assign low_sum = {1'b0, low_q} + {15'b0, increment};

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      low_q <= '0;
      high_q <= '0;
      carry_q <= 1'b0;
    end else begin
      low_q <= low_sum[15:0];
      carry_q <= low_sum[16];
      high_q <= high_q + {15'b0, carry_q};
    end
  end

  assign error_count = {high_q, low_q};
  assign error_count_settled = !carry_q;

endmodule
