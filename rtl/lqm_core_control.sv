// Core copies of the seed and base, and the active flag.
// When enable is high and the core is not active, we wait until every slice
// is idle, so that no lock is held, then drop request ready and let the core
// drain. Once it is empty we take the copies over the handshake and become
// active. A drain that does not empty the core within DRAIN_CYCLES raises
// ready again, since an acquire that was in flight may have taken a lock
// whose owner must be able to release it. After a core reset nothing is
// held, so the copies are taken at once.
module lqm_core_control
  import lqm_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_reset_n,
  input  logic                  enable,

  // copy handshake
  input  logic                  load_ready,
  output logic                  load_start,
  input  logic                  load_done,
  input  logic [INDEX_BITS-1:0] load_seed,
  input  logic [63:15]          load_base,

  // traffic
  input  logic [1:0]            accepted,
  input  logic [1:0]            sent,
  input  logic [SLICES-1:0]     slice_idle,

  output logic                  accept_enable,
  output logic                  active,
  output logic                  core_empty,
  output logic [INDEX_BITS-1:0] seed_copy,
  output logic [63:15]          base_copy
);

  // Accepted requests go through two registers before they reach core_empty,
  // and ready follows accept_enable one edge late, so six edges cover every
  // request accepted before ready fell.
  localparam int SETTLE_CYCLES = 6;

  // With no lock held and the responses taken, a drain ends in under 20
  // cycles, so 64 leaves room for the error queues and the crossbars.
  localparam int DRAIN_CYCLES = 64;
  localparam int DRAIN_BITS = $clog2(DRAIN_CYCLES);

  // 2048 queued acquires plus everything in the pipelines stays below 4096.
  localparam int OUTSTANDING_BITS = 12;

  typedef enum logic [2:0] {
    STATE_START,
    STATE_OFF,
    STATE_DRAIN,
    STATE_LOAD,
    STATE_ON
  } state_t;

  // requests in the core
  logic [SLICES-1:0]           idle_landed_q;
  logic [OUTSTANDING_BITS-1:0] outstanding_q;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      idle_landed_q <= '0;
      outstanding_q <= '0;
      core_empty <= 1'b0;
    end else begin
      idle_landed_q <= slice_idle;
      outstanding_q <= outstanding_q + OUTSTANDING_BITS'(accepted[0]) + OUTSTANDING_BITS'(accepted[1]) - OUTSTANDING_BITS'(sent[0]) - OUTSTANDING_BITS'(sent[1]);
      core_empty <= (outstanding_q == '0) && (&idle_landed_q);
    end
  end

  // activation
  state_t               state_q;
  state_t               state_next;
  logic [DRAIN_BITS-1:0] drain_q;
  logic                 settled;
  logic                 drain_over;
  logic                 take_copies;

  assign settled = (drain_q >= DRAIN_BITS'(SETTLE_CYCLES - 1));
  assign drain_over = (drain_q == DRAIN_BITS'(DRAIN_CYCLES - 1));

  always_comb begin
    state_next = state_q;
    load_start = 1'b0;
    take_copies = 1'b0;
    case (state_q)
      STATE_START: begin
        if (!enable) begin
          state_next = STATE_OFF;
        end else if (load_ready) begin
          load_start = 1'b1;
          state_next = STATE_LOAD;
        end
      end
      STATE_OFF: begin
        if (enable && (&idle_landed_q) && load_ready) begin
          state_next = STATE_DRAIN;
        end
      end
      STATE_DRAIN: begin
        if (!enable) begin
          state_next = STATE_OFF;
        end else if (settled && core_empty) begin
          load_start = 1'b1;
          state_next = STATE_LOAD;
        end else if (drain_over) begin
          state_next = STATE_OFF;
        end
      end
      STATE_LOAD: begin
        if (load_done && enable) begin
          take_copies = 1'b1;
          state_next = STATE_ON;
        end else if (!enable) begin
          state_next = STATE_OFF;
        end
      end
      STATE_ON: begin
        if (!enable) begin
          state_next = STATE_OFF;
        end
      end
      default: begin
        state_next = STATE_OFF;
      end
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      state_q <= STATE_START;
      drain_q <= '0;
      active <= 1'b0;
      seed_copy <= '0;
      base_copy <= '0;
    end else begin
      state_q <= state_next;
      active <= (state_next == STATE_ON);
      if (state_q == STATE_DRAIN) begin
        drain_q <= drain_q + 1'b1;
      end else begin
        drain_q <= '0;
      end
      if (take_copies) begin
        seed_copy <= load_seed;
        base_copy <= load_base;
      end
    end
  end

  assign accept_enable = (state_q == STATE_OFF) || (state_q == STATE_ON);

endmodule
