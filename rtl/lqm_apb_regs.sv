// APB register file.
// Every transfer is decoded in its setup phase into registered ready, error
// and read data, so the access phase takes no wait state. An ERR_COUNT read
// waits for a snapshot from the core instead, or completes at once with the
// last snapshot and an error while the core is in reset. Writes take effect
// at the edge that completes the access.
module lqm_apb_regs
  import lqm_pkg::*;
(
  input  logic                  apb_clk,
  input  logic                  apb_reset_n,

  // APB slave
  input  logic                  apb_psel,
  input  logic                  apb_penable,
  input  logic                  apb_pwrite,
  input  logic [11:0]           apb_paddr,
  input  logic [31:0]           apb_pwdata,
  output logic [31:0]           apb_prdata,
  output logic                  apb_pready,
  output logic                  apb_pslverr,

  // registers
  output logic                  enable,
  output logic [INDEX_BITS-1:0] seed,
  output logic [63:15]          base,

  // from the core
  input  logic                  idle_status,
  input  logic                  active_status,
  input  logic                  core_reset_status,
  output logic                  snapshot_start,
  output logic                  snapshot_cancel,
  input  logic                  snapshot_valid,
  input  logic [31:0]           snapshot_value
);

  logic [9:0]  register;
  logic        setup;
  logic        complete;
  logic        known;
  logic        config_write;
  logic        refused;
  logic        count_read;
  logic [31:0] read_value;

  assign register = apb_paddr[11:2];

  // decode
  assign known = (register == REG_CTRL) || (register == REG_STATUS) || (register == REG_SEED) || (register == REG_BASE_LO) || (register == REG_BASE_HI) || (register == REG_ERR_COUNT);
  assign config_write = apb_pwrite && ((register == REG_SEED) || (register == REG_BASE_LO) || (register == REG_BASE_HI));
  assign count_read = !apb_pwrite && (register == REG_ERR_COUNT);

  always_comb begin
    refused = !known;
    if (apb_pwrite && ((register == REG_STATUS) || (register == REG_ERR_COUNT))) begin
      refused = 1'b1;
    end
    if (config_write && (enable || !idle_status)) begin
      refused = 1'b1;
    end
  end

  always_comb begin
    read_value = '0;
    case (register)
      REG_CTRL: read_value = {31'b0, enable};
      REG_STATUS: read_value = {29'b0, active_status, core_reset_status, idle_status};
      REG_SEED: read_value = {{(32 - INDEX_BITS){1'b0}}, seed};
      REG_BASE_LO: read_value = {base[31:15], 15'b0};
      REG_BASE_HI: read_value = base[63:32];
      default: read_value = '0;
    endcase
  end

  // transfer state
  logic pready_q;
  logic write_allowed_q;
  logic count_wait_q;

  // An access phase that finds no decoded setup is decoded late, with one
  // or two wait states. This happens when the setup phase fell in the last cycles of
  // an APB reset, and it keeps such a transfer from hanging.
  assign setup = apb_psel && (!apb_penable || (!pready_q && !count_wait_q));
  assign complete = apb_psel && apb_penable && pready_q;
  assign snapshot_start = setup && count_read && !core_reset_status;
  assign snapshot_cancel = count_wait_q && (!apb_psel || (!snapshot_valid && core_reset_status));

  always_ff @(posedge apb_clk) begin
    if (!apb_reset_n) begin
      pready_q <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
      write_allowed_q <= 1'b0;
      count_wait_q <= 1'b0;
    end else if (setup) begin
      write_allowed_q <= apb_pwrite && !refused;
      if (snapshot_start) begin
        pready_q <= 1'b0;
        apb_pslverr <= 1'b0;
        apb_prdata <= '0;
        count_wait_q <= 1'b1;
      end else if (count_read) begin
        pready_q <= 1'b1;
        apb_pslverr <= 1'b1;
        apb_prdata <= snapshot_value;
      end else begin
        pready_q <= 1'b1;
        apb_pslverr <= refused;
        apb_prdata <= (apb_pwrite || refused) ? 32'b0 : read_value;
      end
    end else if (count_wait_q) begin
      if (!apb_psel) begin
        count_wait_q <= 1'b0;
      end else if (snapshot_valid) begin
        pready_q <= 1'b1;
        apb_prdata <= snapshot_value;
        count_wait_q <= 1'b0;
      end else if (core_reset_status) begin
        pready_q <= 1'b1;
        apb_pslverr <= 1'b1;
        apb_prdata <= snapshot_value;
        count_wait_q <= 1'b0;
      end
    end else if (complete || !apb_psel) begin
      pready_q <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
      write_allowed_q <= 1'b0;
    end
  end

  // Ready is cut by the reset after its flop so that no transfer completes at
  // the first edge of an APB reset.
  assign apb_pready = pready_q & apb_reset_n;

  // register writes
  always_ff @(posedge apb_clk) begin
    if (!apb_reset_n) begin
      enable <= 1'b0;
      seed <= '0;
      base <= '0;
    end else if (complete && write_allowed_q) begin
      case (register)
        REG_CTRL: enable <= apb_pwdata[0];
        REG_SEED: seed <= apb_pwdata[INDEX_BITS-1:0];
        REG_BASE_LO: base[31:15] <= apb_pwdata[31:15];
        REG_BASE_HI: base[63:32] <= apb_pwdata;
        default: begin
        end
      endcase
    end
  end

endmodule
