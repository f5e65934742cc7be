// Itapua-LQM top level with its shared units and eight lock slices
module lqm_top
  import lqm_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   apb_clk,
  input  logic                   apb_rst_n,

  input  logic                   req0_valid,
  output logic                   req0_ready,
  input  logic [127:0]           req0_data,
  input  logic                   req1_valid,
  output logic                   req1_ready,
  input  logic [127:0]           req1_data,

  output logic                   rsp0_valid,
  input  logic                   rsp0_ready,
  output logic [127:0]           rsp0_data,
  output logic                   rsp1_valid,
  input  logic                   rsp1_ready,
  output logic [127:0]           rsp1_data,

  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,

  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // resets
  logic core_reset_n;
  logic apb_reset_n;

  lqm_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_in_n(core_rst_n),
    .rst_out_n(core_reset_n)
  );

  lqm_reset_sync u_apb_reset_sync (
    .clk(apb_clk),
    .rst_in_n(apb_rst_n),
    .rst_out_n(apb_reset_n)
  );

  // channel ports as arrays
  logic [1:0]        req_valid;
  logic [1:0]        req_ready;
  logic [1:0][127:0] req_data;
  logic [1:0]        rsp_valid;
  logic [1:0]        rsp_ready;
  logic [1:0][127:0] rsp_data;

  assign req_valid = {req1_valid, req0_valid};
  assign req_data = {req1_data, req0_data};
  assign req0_ready = req_ready[0];
  assign req1_ready = req_ready[1];
  assign rsp_ready = {rsp1_ready, rsp0_ready};
  assign rsp0_valid = rsp_valid[0];
  assign rsp1_valid = rsp_valid[1];
  assign rsp0_data = rsp_data[0];
  assign rsp1_data = rsp_data[1];

  // core state
  logic                  accept_enable;
  logic                  active;
  logic                  core_empty;
  logic [INDEX_BITS-1:0] seed_copy;
  logic [63:15]          base_copy;
  logic [1:0]            accepted;
  logic [1:0]            sent;
  logic [1:0]            error_sent;
  logic [31:0]           error_count;
  logic                  error_count_settled;

  // ingress to hash
  logic [1:0]                 lock_valid;
  logic [1:0]                 lock_ready;
  logic [1:0][11:0]           lock_number;
  logic [1:0][1:0]            lock_op;
  logic [1:0][15:0]           lock_endpoint;
  logic [1:0][15:0]           lock_tag;

  // hash to request crossbar
  logic [1:0]                 hashed_valid;
  logic [1:0]                 hashed_ready;
  logic [1:0][SLICE_BITS-1:0] hashed_slice;
  logic [1:0][INDEX_BITS-1:0] hashed_index;
  logic [1:0][1:0]            hashed_op;
  logic [1:0][15:0]           hashed_endpoint;
  logic [1:0][15:0]           hashed_tag;

  // error queues to response crossbar
  logic [1:0]                 error_valid;
  logic [1:0]                 error_ready;
  logic [1:0][63:0]           error_addr;
  logic [1:0][15:0]           error_endpoint;
  logic [1:0][15:0]           error_tag;
  logic [1:0][3:0]            error_opcode;
  logic [1:0][3:0]            error_status;

  // response crossbar to egress
  logic [1:0]                 out_valid;
  logic [1:0]                 out_ready;
  logic [1:0]                 out_from_error;
  logic [1:0][SLICE_BITS-1:0] out_slice;
  logic [1:0][INDEX_BITS-1:0] out_index;
  logic [1:0][63:0]           out_addr;
  logic [1:0][15:0]           out_endpoint;
  logic [1:0][15:0]           out_tag;
  logic [1:0][3:0]            out_opcode;
  logic [1:0][3:0]            out_status;

  // request and response channels
  for (genvar n = 0; n < 2; n++) begin : g_channel
    lqm_ingress u_ingress (
      .core_clk(core_clk),
      .core_reset_n(core_reset_n),
      .scan_en(scan_en),
      .req_valid(req_valid[n]),
      .req_ready(req_ready[n]),
      .req_data(req_data[n]),
      .accept_enable(accept_enable),
      .active(active),
      .base_copy(base_copy),
      .accepted(accepted[n]),
      .lock_valid(lock_valid[n]),
      .lock_ready(lock_ready[n]),
      .lock_number(lock_number[n]),
      .lock_op(lock_op[n]),
      .lock_endpoint(lock_endpoint[n]),
      .lock_tag(lock_tag[n]),
      .error_valid(error_valid[n]),
      .error_ready(error_ready[n]),
      .error_addr(error_addr[n]),
      .error_endpoint(error_endpoint[n]),
      .error_tag(error_tag[n]),
      .error_opcode(error_opcode[n]),
      .error_status(error_status[n])
    );

    lqm_hash u_hash (
      .core_clk(core_clk),
      .core_reset_n(core_reset_n),
      .seed_copy(seed_copy),
      .in_valid(lock_valid[n]),
      .in_ready(lock_ready[n]),
      .in_number(lock_number[n]),
      .in_op(lock_op[n]),
      .in_endpoint(lock_endpoint[n]),
      .in_tag(lock_tag[n]),
      .out_valid(hashed_valid[n]),
      .out_ready(hashed_ready[n]),
      .out_slice(hashed_slice[n]),
      .out_index(hashed_index[n]),
      .out_op(hashed_op[n]),
      .out_endpoint(hashed_endpoint[n]),
      .out_tag(hashed_tag[n])
    );

    lqm_egress u_egress (
      .core_clk(core_clk),
      .core_reset_n(core_reset_n),
      .scan_en(scan_en),
      .seed_copy(seed_copy),
      .base_copy(base_copy),
      .in_valid(out_valid[n]),
      .in_ready(out_ready[n]),
      .in_from_error(out_from_error[n]),
      .in_slice(out_slice[n]),
      .in_index(out_index[n]),
      .in_addr(out_addr[n]),
      .in_endpoint(out_endpoint[n]),
      .in_tag(out_tag[n]),
      .in_opcode(out_opcode[n]),
      .in_status(out_status[n]),
      .rsp_valid(rsp_valid[n]),
      .rsp_ready(rsp_ready[n]),
      .rsp_data(rsp_data[n]),
      .sent(sent[n]),
      .error_sent(error_sent[n])
    );
  end

  // slice ports
  logic [SLICES-1:0]                 slice_req_valid;
  logic [SLICES-1:0][1:0]            slice_req_op;
  logic [SLICES-1:0][INDEX_BITS-1:0] slice_req_index;
  logic [SLICES-1:0][15:0]           slice_req_endpoint;
  logic [SLICES-1:0][15:0]           slice_req_tag;
  logic [SLICES-1:0]                 slice_req_credit;
  logic [SLICES-1:0]                 slice_rsp_valid;
  logic [SLICES-1:0][3:0]            slice_rsp_status;
  logic [SLICES-1:0][1:0]            slice_rsp_op;
  logic [SLICES-1:0][INDEX_BITS-1:0] slice_rsp_index;
  logic [SLICES-1:0][15:0]           slice_rsp_endpoint;
  logic [SLICES-1:0][15:0]           slice_rsp_tag;
  logic [SLICES-1:0]                 slice_rsp_credit;
  logic [SLICES-1:0]                 slice_idle;

  lqm_req_xbar u_req_xbar (
    .core_clk(core_clk),
    .core_reset_n(core_reset_n),
    .in_valid(hashed_valid),
    .in_ready(hashed_ready),
    .in_slice(hashed_slice),
    .in_index(hashed_index),
    .in_op(hashed_op),
    .in_endpoint(hashed_endpoint),
    .in_tag(hashed_tag),
    .slice_req_valid(slice_req_valid),
    .slice_req_op(slice_req_op),
    .slice_req_index(slice_req_index),
    .slice_req_endpoint(slice_req_endpoint),
    .slice_req_tag(slice_req_tag),
    .slice_req_credit(slice_req_credit)
  );

  lqm_rsp_xbar u_rsp_xbar (
    .core_clk(core_clk),
    .core_reset_n(core_reset_n),
    .scan_en(scan_en),
    .slice_rsp_valid(slice_rsp_valid),
    .slice_rsp_status(slice_rsp_status),
    .slice_rsp_op(slice_rsp_op),
    .slice_rsp_index(slice_rsp_index),
    .slice_rsp_endpoint(slice_rsp_endpoint),
    .slice_rsp_tag(slice_rsp_tag),
    .slice_rsp_credit(slice_rsp_credit),
    .error_valid(error_valid),
    .error_ready(error_ready),
    .error_addr(error_addr),
    .error_endpoint(error_endpoint),
    .error_tag(error_tag),
    .error_opcode(error_opcode),
    .error_status(error_status),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_from_error(out_from_error),
    .out_slice(out_slice),
    .out_index(out_index),
    .out_addr(out_addr),
    .out_endpoint(out_endpoint),
    .out_tag(out_tag),
    .out_opcode(out_opcode),
    .out_status(out_status)
  );

  // lock slices
  lqm_slice u_slice0 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .req_valid(slice_req_valid[0]),
    .req_op(slice_req_op[0]),
    .req_index(slice_req_index[0]),
    .req_endpoint(slice_req_endpoint[0]),
    .req_tag(slice_req_tag[0]),
    .req_credit(slice_req_credit[0]),
    .rsp_valid(slice_rsp_valid[0]),
    .rsp_status(slice_rsp_status[0]),
    .rsp_op(slice_rsp_op[0]),
    .rsp_index(slice_rsp_index[0]),
    .rsp_endpoint(slice_rsp_endpoint[0]),
    .rsp_tag(slice_rsp_tag[0]),
    .rsp_credit(slice_rsp_credit[0]),
    .idle(slice_idle[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[0]),
    .scan_out(scan_out[0])
  );

  lqm_slice u_slice1 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .req_valid(slice_req_valid[1]),
    .req_op(slice_req_op[1]),
    .req_index(slice_req_index[1]),
    .req_endpoint(slice_req_endpoint[1]),
    .req_tag(slice_req_tag[1]),
    .req_credit(slice_req_credit[1]),
    .rsp_valid(slice_rsp_valid[1]),
    .rsp_status(slice_rsp_status[1]),
    .rsp_op(slice_rsp_op[1]),
    .rsp_index(slice_rsp_index[1]),
    .rsp_endpoint(slice_rsp_endpoint[1]),
    .rsp_tag(slice_rsp_tag[1]),
    .rsp_credit(slice_rsp_credit[1]),
    .idle(slice_idle[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[1]),
    .scan_out(scan_out[1])
  );

  lqm_slice u_slice2 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .req_valid(slice_req_valid[2]),
    .req_op(slice_req_op[2]),
    .req_index(slice_req_index[2]),
    .req_endpoint(slice_req_endpoint[2]),
    .req_tag(slice_req_tag[2]),
    .req_credit(slice_req_credit[2]),
    .rsp_valid(slice_rsp_valid[2]),
    .rsp_status(slice_rsp_status[2]),
    .rsp_op(slice_rsp_op[2]),
    .rsp_index(slice_rsp_index[2]),
    .rsp_endpoint(slice_rsp_endpoint[2]),
    .rsp_tag(slice_rsp_tag[2]),
    .rsp_credit(slice_rsp_credit[2]),
    .idle(slice_idle[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[2]),
    .scan_out(scan_out[2])
  );

  lqm_slice u_slice3 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .req_valid(slice_req_valid[3]),
    .req_op(slice_req_op[3]),
    .req_index(slice_req_index[3]),
    .req_endpoint(slice_req_endpoint[3]),
    .req_tag(slice_req_tag[3]),
    .req_credit(slice_req_credit[3]),
    .rsp_valid(slice_rsp_valid[3]),
    .rsp_status(slice_rsp_status[3]),
    .rsp_op(slice_rsp_op[3]),
    .rsp_index(slice_rsp_index[3]),
    .rsp_endpoint(slice_rsp_endpoint[3]),
    .rsp_tag(slice_rsp_tag[3]),
    .rsp_credit(slice_rsp_credit[3]),
    .idle(slice_idle[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[3]),
    .scan_out(scan_out[3])
  );

  lqm_slice u_slice4 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .req_valid(slice_req_valid[4]),
    .req_op(slice_req_op[4]),
    .req_index(slice_req_index[4]),
    .req_endpoint(slice_req_endpoint[4]),
    .req_tag(slice_req_tag[4]),
    .req_credit(slice_req_credit[4]),
    .rsp_valid(slice_rsp_valid[4]),
    .rsp_status(slice_rsp_status[4]),
    .rsp_op(slice_rsp_op[4]),
    .rsp_index(slice_rsp_index[4]),
    .rsp_endpoint(slice_rsp_endpoint[4]),
    .rsp_tag(slice_rsp_tag[4]),
    .rsp_credit(slice_rsp_credit[4]),
    .idle(slice_idle[4]),
    .scan_en(scan_en),
    .scan_in(scan_in[4]),
    .scan_out(scan_out[4])
  );

  lqm_slice u_slice5 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .req_valid(slice_req_valid[5]),
    .req_op(slice_req_op[5]),
    .req_index(slice_req_index[5]),
    .req_endpoint(slice_req_endpoint[5]),
    .req_tag(slice_req_tag[5]),
    .req_credit(slice_req_credit[5]),
    .rsp_valid(slice_rsp_valid[5]),
    .rsp_status(slice_rsp_status[5]),
    .rsp_op(slice_rsp_op[5]),
    .rsp_index(slice_rsp_index[5]),
    .rsp_endpoint(slice_rsp_endpoint[5]),
    .rsp_tag(slice_rsp_tag[5]),
    .rsp_credit(slice_rsp_credit[5]),
    .idle(slice_idle[5]),
    .scan_en(scan_en),
    .scan_in(scan_in[5]),
    .scan_out(scan_out[5])
  );

  lqm_slice u_slice6 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .req_valid(slice_req_valid[6]),
    .req_op(slice_req_op[6]),
    .req_index(slice_req_index[6]),
    .req_endpoint(slice_req_endpoint[6]),
    .req_tag(slice_req_tag[6]),
    .req_credit(slice_req_credit[6]),
    .rsp_valid(slice_rsp_valid[6]),
    .rsp_status(slice_rsp_status[6]),
    .rsp_op(slice_rsp_op[6]),
    .rsp_index(slice_rsp_index[6]),
    .rsp_endpoint(slice_rsp_endpoint[6]),
    .rsp_tag(slice_rsp_tag[6]),
    .rsp_credit(slice_rsp_credit[6]),
    .idle(slice_idle[6]),
    .scan_en(scan_en),
    .scan_in(scan_in[6]),
    .scan_out(scan_out[6])
  );

  lqm_slice u_slice7 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .req_valid(slice_req_valid[7]),
    .req_op(slice_req_op[7]),
    .req_index(slice_req_index[7]),
    .req_endpoint(slice_req_endpoint[7]),
    .req_tag(slice_req_tag[7]),
    .req_credit(slice_req_credit[7]),
    .rsp_valid(slice_rsp_valid[7]),
    .rsp_status(slice_rsp_status[7]),
    .rsp_op(slice_rsp_op[7]),
    .rsp_index(slice_rsp_index[7]),
    .rsp_endpoint(slice_rsp_endpoint[7]),
    .rsp_tag(slice_rsp_tag[7]),
    .rsp_credit(slice_rsp_credit[7]),
    .idle(slice_idle[7]),
    .scan_en(scan_en),
    .scan_in(scan_in[7]),
    .scan_out(scan_out[7])
  );

  // The top chains (8 on core_clk, 9 on apb_clk) are stitched in the layout.
  assign scan_out[8] = 1'b0;
  assign scan_out[9] = 1'b0;

  // configuration, error count and crossings
  logic                  core_enable;
  logic                  load_ready;
  logic                  load_start;
  logic                  load_done;
  logic [INDEX_BITS-1:0] load_seed;
  logic [63:15]          load_base;
  logic                  enable;
  logic [INDEX_BITS-1:0] seed;
  logic [63:15]          base;
  logic                  idle_status;
  logic                  active_status;
  logic                  core_reset_status;
  logic                  snapshot_start;
  logic                  snapshot_cancel;
  logic                  snapshot_valid;
  logic [31:0]           snapshot_value;

  lqm_core_control u_core_control (
    .core_clk(core_clk),
    .core_reset_n(core_reset_n),
    .enable(core_enable),
    .load_ready(load_ready),
    .load_start(load_start),
    .load_done(load_done),
    .load_seed(load_seed),
    .load_base(load_base),
    .accepted(accepted),
    .sent(sent),
    .slice_idle(slice_idle),
    .accept_enable(accept_enable),
    .active(active),
    .core_empty(core_empty),
    .seed_copy(seed_copy),
    .base_copy(base_copy)
  );

  lqm_error_counter u_error_counter (
    .core_clk(core_clk),
    .core_reset_n(core_reset_n),
    .error_sent(error_sent),
    .error_count(error_count),
    .error_count_settled(error_count_settled)
  );

  lqm_cdc u_cdc (
    .core_clk(core_clk),
    .core_reset_n(core_reset_n),
    .core_enable(core_enable),
    .load_ready(load_ready),
    .load_start(load_start),
    .load_done(load_done),
    .load_seed(load_seed),
    .load_base(load_base),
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
    .snapshot_valid(snapshot_valid),
    .snapshot_value(snapshot_value),
    .idle_status(idle_status),
    .active_status(active_status),
    .core_reset_status(core_reset_status)
  );

  lqm_apb_regs u_apb_regs (
    .apb_clk(apb_clk),
    .apb_reset_n(apb_reset_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .enable(enable),
    .seed(seed),
    .base(base),
    .idle_status(idle_status),
    .active_status(active_status),
    .core_reset_status(core_reset_status),
    .snapshot_start(snapshot_start),
    .snapshot_cancel(snapshot_cancel),
    .snapshot_valid(snapshot_valid),
    .snapshot_value(snapshot_value)
  );

endmodule
