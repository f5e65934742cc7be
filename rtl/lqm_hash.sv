// Lock number to slice and lock word index, registered
module lqm_hash
  import lqm_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_reset_n,
  input  logic [INDEX_BITS-1:0] seed_copy,

  input  logic                  in_valid,
  output logic                  in_ready,
  input  logic [11:0]           in_number,
  input  logic [1:0]            in_op,
  input  logic [15:0]           in_endpoint,
  input  logic [15:0]           in_tag,

  output logic                  out_valid,
  input  logic                  out_ready,
  output logic [SLICE_BITS-1:0] out_slice,
  output logic [INDEX_BITS-1:0] out_index,
  output logic [1:0]            out_op,
  output logic [15:0]           out_endpoint,
  output logic [15:0]           out_tag
);

  logic [INDEX_BITS-1:0] keyed;
  logic [SLICE_BITS-1:0] fold;
  logic                  load;

  assign keyed = in_number[11:3] ^ seed_copy;
  assign fold = keyed[2:0] ^ keyed[5:3] ^ keyed[8:6];

  assign in_ready = !out_valid || out_ready;
  assign load = in_valid && in_ready;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      out_valid <= 1'b0;
      out_slice <= '0;
      out_index <= '0;
      out_op <= '0;
      out_endpoint <= '0;
      out_tag <= '0;
    end else begin
      if (in_ready) begin
        out_valid <= in_valid;
      end
      if (load) begin
        out_slice <= in_number[2:0] ^ fold;
        out_index <= in_number[11:3];
        out_op <= in_op;
        out_endpoint <= in_endpoint;
        out_tag <= in_tag;
      end
    end
  end

endmodule
