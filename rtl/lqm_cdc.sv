// Crossings between apb_clk and core_clk.
// Two four-phase handshakes carry held data. The core requests the seed and
// base, which the APB side captures into a holding register before it
// acknowledges, and the APB side requests an error-count snapshot, which the
// core captures before it acknowledges. Enable and the status bits cross
// through plain synchronizers.
module lqm_cdc
  import lqm_pkg::*;
(
  // core side
  input  logic                  core_clk,
  input  logic                  core_reset_n,
  output logic                  core_enable,
  output logic                  load_ready,
  input  logic                  load_start,
  output logic                  load_done,
  output logic [INDEX_BITS-1:0] load_seed,
  output logic [63:15]          load_base,
  input  logic [31:0]           error_count,
  input  logic                  error_count_settled,
  input  logic                  core_empty,
  input  logic                  active,

  // APB side
  input  logic                  apb_clk,
  input  logic                  apb_reset_n,
  input  logic                  enable,
  input  logic [INDEX_BITS-1:0] seed,
  input  logic [63:15]          base,
  input  logic                  snapshot_start,
  input  logic                  snapshot_cancel,
  output logic                  snapshot_valid,
  output logic [31:0]           snapshot_value,
  output logic                  idle_status,
  output logic                  active_status,
  output logic                  core_reset_status
);

  // status to the APB side
  logic core_reset_n_apb;

  lqm_sync u_idle_sync (
    .clk(apb_clk),
    .async_in(core_empty),
    .sync_out(idle_status)
  );

  lqm_sync u_active_sync (
    .clk(apb_clk),
    .async_in(active),
    .sync_out(active_status)
  );

  lqm_sync u_core_reset_sync (
    .clk(apb_clk),
    .async_in(core_reset_n),
    .sync_out(core_reset_n_apb)
  );

  assign core_reset_status = !core_reset_n_apb;

  // enable to the core
  lqm_sync u_enable_sync (
    .clk(core_clk),
    .async_in(enable),
    .sync_out(core_enable)
  );

  // copy handshake, core half
  logic                  load_request_q;
  logic                  load_ack_core;
  logic                  load_ack_q;
  logic                  load_request_apb;
  logic [INDEX_BITS-1:0] held_seed_q;
  logic [63:15]          held_base_q;

  lqm_sync u_load_ack_sync (
    .clk(core_clk),
    .async_in(load_ack_q),
    .sync_out(load_ack_core)
  );

  assign load_ready = !load_request_q && !load_ack_core;
  assign load_done = load_request_q && load_ack_core;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      load_request_q <= 1'b0;
    end else if (load_start && load_ready) begin
      load_request_q <= 1'b1;
    end else if (load_done) begin
      load_request_q <= 1'b0;
    end
  end

  // copy handshake, APB half
  lqm_sync u_load_request_sync (
    .clk(apb_clk),
    .async_in(load_request_q),
    .sync_out(load_request_apb)
  );

  always_ff @(posedge apb_clk) begin
    if (!apb_reset_n) begin
      load_ack_q <= 1'b0;
    end else begin
      load_ack_q <= load_request_apb;
    end
  end

  // An APB reset does not clear the holding register while the core still
  // requests, because the core may be sampling it on an acknowledge that left
  // before the reset. It clears once the request has gone.
  always_ff @(posedge apb_clk) begin
    if (!apb_reset_n) begin
      if (!load_request_apb) begin
        held_seed_q <= '0;
        held_base_q <= '0;
      end
    end else if (load_request_apb && !load_ack_q) begin
      held_seed_q <= seed;
      held_base_q <= base;
    end
  end

  assign load_seed = held_seed_q;
  assign load_base = held_base_q;

  // snapshot handshake, APB half
  logic        snapshot_request_q;
  logic        snapshot_wanted_q;
  logic        snapshot_live_q;
  logic        snapshot_ack_apb;
  logic        snapshot_capture;
  logic        snapshot_raise;
  logic        snapshot_ack_q;
  logic        snapshot_request_core;
  logic [31:0] held_count_q;

  lqm_sync u_snapshot_ack_sync (
    .clk(apb_clk),
    .async_in(snapshot_ack_q),
    .sync_out(snapshot_ack_apb)
  );

  assign snapshot_capture = snapshot_request_q && snapshot_ack_apb;
  assign snapshot_raise = snapshot_wanted_q && !snapshot_request_q && !snapshot_ack_apb && !snapshot_cancel;

  // A cancelled read leaves its handshake to finish on its own and drops the
  // value, so a later read always waits for a fresh snapshot.
  always_ff @(posedge apb_clk) begin
    if (!apb_reset_n) begin
      snapshot_request_q <= 1'b0;
      snapshot_wanted_q <= 1'b0;
      snapshot_live_q <= 1'b0;
      snapshot_valid <= 1'b0;
      snapshot_value <= '0;
    end else begin
      snapshot_valid <= 1'b0;
      if (snapshot_capture) begin
        snapshot_request_q <= 1'b0;
        if (snapshot_live_q && !snapshot_cancel) begin
          snapshot_valid <= 1'b1;
          snapshot_value <= held_count_q;
        end
      end else if (snapshot_raise) begin
        snapshot_request_q <= 1'b1;
      end

      if (snapshot_cancel || snapshot_capture) begin
        snapshot_live_q <= 1'b0;
      end else if (snapshot_raise) begin
        snapshot_live_q <= 1'b1;
      end

      if (snapshot_start) begin
        snapshot_wanted_q <= 1'b1;
      end else if (snapshot_cancel || snapshot_raise) begin
        snapshot_wanted_q <= 1'b0;
      end
    end
  end

  // snapshot handshake, core half
  lqm_sync u_snapshot_request_sync (
    .clk(core_clk),
    .async_in(snapshot_request_q),
    .sync_out(snapshot_request_core)
  );

  // The count is taken only while it is settled, which holds again one edge
  // after it fails. A core reset leaves the holding register alone while the
  // request stands, as on the APB side.
  logic snapshot_take;

  assign snapshot_take = snapshot_request_core && !snapshot_ack_q && error_count_settled;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      snapshot_ack_q <= 1'b0;
    end else if (snapshot_take) begin
      snapshot_ack_q <= 1'b1;
    end else if (!snapshot_request_core) begin
      snapshot_ack_q <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      if (!snapshot_request_core) begin
        held_count_q <= '0;
      end
    end else if (snapshot_take) begin
      held_count_q <= error_count;
    end
  end

endmodule
