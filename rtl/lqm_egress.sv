// Response channel output stage.
// The lock address of a slice response is rebuilt from its slice and index
// with the core's seed and base, while an error queue entry brings its own.
// The output register drives the pins, with a skid register behind it so that
// the crossbar sees a registered ready. Responses that leave are reported a
// cycle later for the request and error counts.
module lqm_egress
  import lqm_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_reset_n,
  input  logic                  scan_en,
  input  logic [INDEX_BITS-1:0] seed_copy,
  input  logic [63:15]          base_copy,

  // from the response crossbar
  input  logic                  in_valid,
  output logic                  in_ready,
  input  logic                  in_from_error,
  input  logic [SLICE_BITS-1:0] in_slice,
  input  logic [INDEX_BITS-1:0] in_index,
  input  logic [63:0]           in_addr,
  input  logic [15:0]           in_endpoint,
  input  logic [15:0]           in_tag,
  input  logic [3:0]            in_opcode,
  input  logic [3:0]            in_status,

  // response channel
  output logic                  rsp_valid,
  input  logic                  rsp_ready,
  output logic [127:0]          rsp_data,

  // leaving responses
  output logic                  sent,
  output logic                  error_sent
);

  localparam int WORD_BITS = RSP_OPCODE_LSB + 4;

  // address rebuild
  logic [INDEX_BITS-1:0] keyed;
  logic [SLICE_BITS-1:0] fold;
  logic [63:0]           lock_addr;
  logic [WORD_BITS-1:0]  in_word;

  assign keyed = in_index ^ seed_copy;
  assign fold = keyed[2:0] ^ keyed[5:3] ^ keyed[8:6];
  assign lock_addr = in_from_error ? in_addr : {base_copy, in_index, in_slice ^ fold, 3'b000};
  assign in_word = {in_opcode, in_status, in_tag, in_endpoint, lock_addr};

  // output and skid registers
  logic                 out_valid_q;
  logic [WORD_BITS-1:0] out_q;
  logic                 skid_valid_q;
  logic [WORD_BITS-1:0] skid_q;
  logic                 fire;
  logic                 out_load;
  logic                 skid_load;
  logic                 out_valid_next;
  logic                 skid_valid_next;
  logic                 skid_clk;

  assign fire = out_valid_q && rsp_ready;

  always_comb begin
    out_valid_next = out_valid_q;
    skid_valid_next = skid_valid_q;
    out_load = 1'b0;
    skid_load = 1'b0;
    if (skid_valid_q) begin
      if (fire) begin
        out_load = 1'b1;
        skid_valid_next = 1'b0;
      end
    end else if (in_valid) begin
      if (!out_valid_q || fire) begin
        out_load = 1'b1;
        out_valid_next = 1'b1;
      end else begin
        skid_load = 1'b1;
        skid_valid_next = 1'b1;
      end
    end else if (fire) begin
      out_valid_next = 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      out_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
      in_ready <= 1'b0;
      sent <= 1'b0;
      error_sent <= 1'b0;
    end else begin
      out_valid_q <= out_valid_next;
      skid_valid_q <= skid_valid_next;
      in_ready <= !skid_valid_next;
      sent <= fire;
      error_sent <= fire && out_q[STATUS_LSB+3];
    end
  end

  // The output register is loaded through a clock gate, so rsp_ready drives
  // one enable instead of a select on every bit.
  logic out_clk;

  lqm_clock_gate u_out_gate (
    .clk(core_clk),
    .enable(out_load | !core_reset_n),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (!core_reset_n) begin
      out_q <= '0;
    end else if (skid_valid_q) begin
      out_q <= skid_q;
    end else begin
      out_q <= in_word;
    end
  end

  lqm_clock_gate u_skid_gate (
    .clk(core_clk),
    .enable(skid_load | !core_reset_n),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    if (!core_reset_n) begin
      skid_q <= '0;
    end else begin
      skid_q <= in_word;
    end
  end

  // Valid is cut by the reset after its flop, like the request ready.
  assign rsp_valid = out_valid_q & core_reset_n;
  assign rsp_data = {{(128 - WORD_BITS){1'b0}}, out_q};

endmodule
