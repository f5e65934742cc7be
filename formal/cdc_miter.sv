// The clock-crossing block beside a changed copy, with shared inputs
//
// Property: both copies start from zeros, the state that both resets leave
// with every input low. From there, for any inputs and any edges of the two
// clocks, the two copies drive the same value on every output at every step,
// as long as the clocks and resets keep to the interface specification:
// core_clk rises 8 to 10 times between two rises of apb_clk (9 at 900 and
// 100 MHz), and a reset, once low, stays low over at least 36 rising edges
// of core_clk (core_rst_n) or 4 of apb_clk (apb_rst_n).
module cdc_miter
  import lqm_pkg::*;
(
  (* gclk *) input logic       global_clock,
  input logic                  core_clk,
  input logic                  core_reset_n,
  input logic                  load_start,
  input logic [31:0]           error_count,
  input logic                  error_count_settled,
  input logic                  core_empty,
  input logic                  active,
  input logic                  apb_clk,
  input logic                  apb_reset_n,
  input logic                  enable,
  input logic [INDEX_BITS-1:0] seed,
  input logic [63:15]          base,
  input logic                  snapshot_start,
  input logic                  snapshot_cancel
);

  logic                  core_enable [2];
  logic                  load_ready [2];
  logic                  load_done [2];
  logic [INDEX_BITS-1:0] load_seed [2];
  logic [63:15]          load_base [2];
  logic                  snapshot_valid [2];
  logic [31:0]           snapshot_value [2];
  logic                  idle_status [2];
  logic                  active_status [2];
  logic                  core_reset_status [2];

  lqm_cdc u_original (
    .core_clk(core_clk),
    .core_reset_n(core_reset_n),
    .core_enable(core_enable[0]),
    .load_ready(load_ready[0]),
    .load_start(load_start),
    .load_done(load_done[0]),
    .load_seed(load_seed[0]),
    .load_base(load_base[0]),
    .error_count(error_count),
    .error_count_settled(error_count_settled),
    .core_empty(core_empty),
    .active(active),
    .apb_clk(apb_clk),
    .apb_reset_n(apb_reset_n),
    .enable(enable),
    .seed(seed),
    .base(base),
    .snapshot_start(snapshot_start),
    .snapshot_cancel(snapshot_cancel),
    .snapshot_valid(snapshot_valid[0]),
    .snapshot_value(snapshot_value[0]),
    .idle_status(idle_status[0]),
    .active_status(active_status[0]),
    .core_reset_status(core_reset_status[0])
  );

  lqm_cdc_changed u_changed (
    .core_clk(core_clk),
    .core_reset_n(core_reset_n),
    .core_enable(core_enable[1]),
    .load_ready(load_ready[1]),
    .load_start(load_start),
    .load_done(load_done[1]),
    .load_seed(load_seed[1]),
    .load_base(load_base[1]),
    .error_count(error_count),
    .error_count_settled(error_count_settled),
    .core_empty(core_empty),
    .active(active),
    .apb_clk(apb_clk),
    .apb_reset_n(apb_reset_n),
    .enable(enable),
    .seed(seed),
    .base(base),
    .snapshot_start(snapshot_start),
    .snapshot_cancel(snapshot_cancel),
    .snapshot_valid(snapshot_valid[1]),
    .snapshot_value(snapshot_value[1]),
    .idle_status(idle_status[1]),
    .active_status(active_status[1]),
    .core_reset_status(core_reset_status[1])
  );

  // clocks and resets
  localparam int CORE_PER_APB_MIN = 8;
  localparam int CORE_PER_APB_MAX = 10;
  localparam int CORE_RESET_EDGES = 36;
  localparam int APB_RESET_EDGES = 4;

  logic       core_clk_last = 1'b0;
  logic       apb_clk_last = 1'b0;
  logic       core_reset_n_last = 1'b0;
  logic       apb_reset_n_last = 1'b0;
  logic [3:0] core_edges_q = 4'd0;
  logic [5:0] core_reset_edges_q = 6'd0;
  logic [2:0] apb_reset_edges_q = 3'd0;
  logic       core_edge;
  logic       apb_edge;

  assign core_edge = core_clk & ~core_clk_last;
  assign apb_edge = apb_clk & ~apb_clk_last;

  // A register takes at an edge what its inputs held in the step before, so
  // a reset edge is one whose previous step had the reset low.
  always_ff @(posedge global_clock) begin
    core_clk_last <= core_clk;
    apb_clk_last <= apb_clk;
    core_reset_n_last <= core_reset_n;
    apb_reset_n_last <= apb_reset_n;
    if (apb_edge) begin
      core_edges_q <= 4'd0;
    end else if (core_edge && core_edges_q != 4'd15) begin
      core_edges_q <= core_edges_q + 4'd1;
    end
    if (core_reset_n_last) begin
      core_reset_edges_q <= 6'd0;
    end else if (core_edge && core_reset_edges_q != 6'd63) begin
      core_reset_edges_q <= core_reset_edges_q + 6'd1;
    end
    if (apb_reset_n_last) begin
      apb_reset_edges_q <= 3'd0;
    end else if (apb_edge && apb_reset_edges_q != 3'd7) begin
      apb_reset_edges_q <= apb_reset_edges_q + 3'd1;
    end
  end

  always_comb begin
    if (apb_edge) begin
      assume (int'(core_edges_q) + int'(core_edge) >= CORE_PER_APB_MIN);
      assume (int'(core_edges_q) + int'(core_edge) <= CORE_PER_APB_MAX);
    end
    if (core_reset_n && !core_reset_n_last) begin
      assume (int'(core_reset_edges_q) >= CORE_RESET_EDGES);
    end
    if (apb_reset_n && !apb_reset_n_last) begin
      assume (int'(apb_reset_edges_q) >= APB_RESET_EDGES);
    end
  end

  always_comb begin
    assert (core_enable[0] == core_enable[1]);
    assert (load_ready[0] == load_ready[1]);
    assert (load_done[0] == load_done[1]);
    assert (load_seed[0] == load_seed[1]);
    assert (load_base[0] == load_base[1]);
    assert (snapshot_valid[0] == snapshot_valid[1]);
    assert (snapshot_value[0] == snapshot_value[1]);
    assert (idle_status[0] == idle_status[1]);
    assert (active_status[0] == active_status[1]);
    assert (core_reset_status[0] == core_reset_status[1]);
  end

endmodule
