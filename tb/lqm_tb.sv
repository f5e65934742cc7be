`timescale 1ns/1ps
// Self-checking top-level testbench of lqm_top
// Delays follow +period_ns and the reset lengths, so they are not constants.
/* verilator lint_off ZERODLY */
module lqm_tb;
  import lqm_tb_pkg::*;
  import lqm_ref_model::*;

  localparam real SKEW_NS = 0.1;
  localparam real CORE_PHASE_NS = 0.25;
  localparam real APB_PHASE_NS = 3.217;
  localparam real APB_HALF_NS = 5.0;
  localparam real MIN_RESET_NS = 40.0;
  localparam int RESPONSE_LIMIT = 3000;
  localparam bit [63:0] DEFAULT_BASE = 64'h0000_3A5C_91E0_0000;
  localparam int APB_PERIOD_PS = 10000;

  // activation bounds
  localparam int ACTIVE_APB_CYCLES = 20;
  localparam int READY_LOW_CORE_CYCLES = 70;
  localparam int READY_LOW_APB_CYCLES = 3;
  localparam int DRAIN_CORE_CYCLES = 64;
  // A release that hands a lock on gives two responses, which can hold a
  // channel's next answer back at the ports and its ready low for a cycle or two.
  localparam int HANDOFF_READY_LOW = 2;
  localparam int HELD_OFF = 0;
  localparam int HELD_WAITING = 1;
  localparam int HELD_RELEASING = 2;

  // requests that one slice takes in while both response ready lines are low
  localparam int HELD_ONE_CHANNEL = 43;
  localparam int HELD_TWO_CHANNELS = 46;
  localparam int HELD_RELEASES = 42;

  localparam int GEN_OFF = 0;
  localparam int GEN_RANDOM = 1;
  localparam int GEN_SPREAD = 2;
  localparam int GEN_SINGLE = 3;
  localparam int GEN_DRAIN = 4;
  localparam int GEN_POLL = 5;

  // ports
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic apb_rst_n = 1'b1;

  logic [1:0] req_valid = 2'b00;
  logic [1:0] req_ready;
  logic [127:0] req_data [2];
  logic [1:0] rsp_valid;
  logic [1:0] rsp_ready = 2'b11;
  logic [127:0] rsp_data [2];

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = 12'h0;
  logic [31:0] apb_pwdata = 32'h0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  logic scan_en = 1'b0;
  logic [9:0] scan_in = 10'h0;
  logic [9:0] scan_out;

  lqm_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .req0_valid(req_valid[0]),
    .req0_ready(req_ready[0]),
    .req0_data(req_data[0]),
    .req1_valid(req_valid[1]),
    .req1_ready(req_ready[1]),
    .req1_data(req_data[1]),
    .rsp0_valid(rsp_valid[0]),
    .rsp0_ready(rsp_ready[0]),
    .rsp0_data(rsp_data[0]),
    .rsp1_valid(rsp_valid[1]),
    .rsp1_ready(rsp_ready[1]),
    .rsp1_data(rsp_data[1]),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  lqm_slice_ports u_slice_ports (
    .core_clk(core_clk)
  );

  lqm_model model;
  tb_rng rng;
  string test_name;
  int seed_arg;
  bit verbose;

  // bench state
  bit checks_on;
  bit apb_in_reset;
  int core_period_ps;
  int core_high_ps;
  longint core_edge;
  longint apb_edge;
  longint apb_release_edge;
  longint last_accept_edge;
  longint core_release_edge;
  longint last_response_edge;
  int unsigned err_total;
  int unsigned two_error_edges;
  int unsigned accept_count;
  bit window_open;
  int unsigned window_accepts;

  // what the core was configured with, as the bench knows it
  bit reg_enable;
  bit [8:0] reg_seed;
  bit [31:0] reg_base_lo;
  bit [31:0] reg_base_hi;
  bit [8:0] cur_seed;
  bit [63:0] cur_base;

  // values sampled just before the present edge
  logic [1:0] pre_req_valid;
  logic [1:0] pre_req_ready;
  logic [1:0] pre_rsp_valid;
  logic [1:0] pre_rsp_ready;
  logic [127:0] pre_rsp_data [2];
  logic pre_core_rst_n;
  logic pre_pready;
  logic pre_pslverr;
  logic [31:0] pre_prdata;
  logic pre_apb_rst_n;

  // request drivers
  tb_req_t send_q0[$];
  tb_req_t send_q1[$];
  tb_req_t cur_req [2];
  bit [1:0] cur_busy;
  int cur_wait [2];
  int rsp_ready_pct [2];

  // response monitor
  bit [1:0] rsp_held;
  logic [127:0] held_data [2];
  bit [1:0] word_open;
  longint word_since [2];
  bit [3:0] rsp_status [bit [31:0]];
  longint rsp_since [bit [31:0]];
  longint accept_edge [bit [31:0]];
  longint ready_rise_edge;
  longint ready_drop_edge;
  logic [1:0] last_ready;
  logic [1:0] settled_ready;
  logic settled_rst_n;

  // reset timing
  realtime ready_fall_time [2];
  realtime valid_fall_time [2];
  realtime pready_fall_time;

  // APB master
  apb_txn apb_queue[$];
  apb_txn apb_cur;
  int apb_phase;
  // values an ERR_COUNT read may return with apb_pslverr, as ranges
  int unsigned snap_low[$];
  int unsigned snap_high[$];

  // traffic generator
  int gen_mode;
  bit [1:0] gen_enable;
  int gen_locks[$];
  int gen_channel [int];
  int gen_endpoints;
  int gen_endpoint_base;
  int gen_error_pct;
  int gen_gap_pct;
  int gen_max_waiters;
  int seen_owner [int];
  int open_acquires [int];
  int open_by_endpoint [bit [31:0]];
  int spread_locks [SLICES][$];
  int spread_count [2];
  int single_lock;
  int single_owner;
  int single_waiter;
  int single_new;
  bit single_new_sent;
  bit single_release_sent;
  int single_next;
  int single_filler;
  bit [15:0] next_tag;
  bit poll_on;

  // lock polls, per channel
  int poll_lock [2];
  int poll_endpoint [2];
  bit [3:0] poll_op [2];
  int poll_gap [2];
  tb_req_t poll_sent [2][$];
  // edge at which each response left
  longint rsp_edge [bit [31:0]];
  // spells of req ready low, per channel
  bit ready_watch = 1'b0;
  int ready_low_run [2];
  longint ready_low_from [2];
  longint spell_first [2][$];
  longint spell_last [2][$];
  int spell_longest;
  // ready while a lock is held
  int held_watch = HELD_OFF;
  int held_low_edges;
  int held_longest;

  always @(negedge req_ready[0]) ready_fall_time[0] = $realtime;
  always @(negedge req_ready[1]) ready_fall_time[1] = $realtime;
  always @(negedge rsp_valid[0]) valid_fall_time[0] = $realtime;
  always @(negedge rsp_valid[1]) valid_fall_time[1] = $realtime;
  always @(negedge apb_pready) pready_fall_time = $realtime;

  // clocks
  initial begin : core_clock
    real period_ns;
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_period_ps = int'(period_ns * 1000.0);
    core_high_ps = core_period_ps / 2;
    #(CORE_PHASE_NS);
    forever begin
      sample_core();
      core_clk = 1'b1;
      core_edge++;
      core_monitor();
      #(SKEW_NS / 2);
      settled_ready = req_ready;
      settled_rst_n = core_rst_n;
      #(SKEW_NS / 2);
      core_drive();
      #(SKEW_NS);
      check_ready_steady();
      #(core_high_ps / 1000.0 - 2 * SKEW_NS);
      core_clk = 1'b0;
      #((core_period_ps - core_high_ps) / 1000.0);
    end
  end

  initial begin : apb_clock
    #(APB_PHASE_NS);
    forever begin
      sample_apb();
      apb_clk = 1'b1;
      apb_edge++;
      apb_monitor();
      #(SKEW_NS);
      apb_drive();
      #(APB_HALF_NS - SKEW_NS);
      apb_clk = 1'b0;
      #(APB_HALF_NS);
    end
  end

  function automatic void sample_core();
    pre_req_valid = req_valid;
    pre_req_ready = req_ready;
    pre_rsp_valid = rsp_valid;
    pre_rsp_ready = rsp_ready;
    pre_rsp_data[0] = rsp_data[0];
    pre_rsp_data[1] = rsp_data[1];
    pre_core_rst_n = core_rst_n;
  endfunction

  function automatic void sample_apb();
    pre_pready = apb_pready;
    pre_pslverr = apb_pslverr;
    pre_prdata = apb_prdata;
    pre_apb_rst_n = apb_rst_n;
  endfunction

  // A reset edge is placed at least 3 ps away from every clock edge, so that
  // the order of events in one time step never decides a check.
  // The time goes through a realtime variable first, because some
  // simulators take $realtime in whole ns when it stands in a product.
  function automatic bit near_edge();
    realtime now;
    longint now_ps;
    longint offset;
    now = $realtime;
    now_ps = longint'(now * 1000.0);
    offset = (now_ps - longint'(CORE_PHASE_NS * 1000.0)) % longint'(core_period_ps);
    if (offset < 3 || offset > longint'(core_period_ps) - 3) begin
      return 1;
    end
    if (offset > longint'(core_high_ps) - 3 && offset < longint'(core_high_ps) + 3) begin
      return 1;
    end
    offset = (now_ps - longint'(APB_PHASE_NS * 1000.0)) % 5000;
    if (offset < 3 || offset > 4997) begin
      return 1;
    end
    return 0;
  endfunction

  task automatic avoid_edges();
    while (near_edge()) begin
      #(0.007);
    end
  endtask

  // Transfers at the edge just taken, from the values sampled before it. This
  // runs in the time step of the edge, ahead of any reset the tests assert.
  function automatic void core_monitor();
    int errors_now;
    errors_now = 0;
    if (checks_on) begin
      if ($isunknown(pre_req_ready) || $isunknown(pre_rsp_valid)) begin
        tb_error($sformatf("unknown value on req ready %b or rsp valid %b", pre_req_ready, pre_rsp_valid));
      end
      if (!pre_core_rst_n && (pre_req_ready != 0 || pre_rsp_valid != 0)) begin
        tb_error($sformatf("req ready %b, rsp valid %b while core_rst_n is low", pre_req_ready, pre_rsp_valid));
      end
    end

    if (checks_on) begin
      for (int c = 0; c < 2; c++) begin
        if (rsp_held[c]) begin
          if (!pre_rsp_valid[c]) begin
            tb_error($sformatf("rsp%0d_valid fell before its transfer", c));
          end else if (pre_rsp_data[c] != held_data[c]) begin
            tb_error($sformatf("rsp%0d_data changed while waiting for ready", c));
          end
        end
        if (pre_rsp_valid[c] && pre_core_rst_n) begin
          if (!word_open[c]) begin
            word_open[c] = 1;
            word_since[c] = core_edge - 1;
          end
          if (pre_rsp_ready[c]) begin
            word_open[c] = 0;
            if (pre_rsp_data[c][99]) begin
              errors_now++;
            end
            handle_response(c, pre_rsp_data[c], word_since[c]);
          end
        end else begin
          word_open[c] = 0;
        end
        rsp_held[c] = pre_rsp_valid[c] && !pre_rsp_ready[c] && pre_core_rst_n;
        held_data[c] = pre_rsp_data[c];
      end
      if (errors_now == 2) begin
        two_error_edges++;
      end

      if (pre_core_rst_n && pre_req_ready != 2'b11 && last_ready == 2'b11) begin
        ready_drop_edge = core_edge;
      end
      if (pre_core_rst_n && pre_req_ready == 2'b11 && last_ready != 2'b11) begin
        ready_rise_edge = core_edge;
      end
      last_ready = pre_req_ready;
      watch_ready();
      for (int c = 0; c < 2; c++) begin
        if (cur_busy[c] && pre_req_valid[c] && pre_req_ready[c] && pre_core_rst_n) begin
          handle_accept(c);
        end
      end
    end
  endfunction

  // longest ready low in one drain and copy, in core cycles
  function automatic int ready_low_limit();
    return READY_LOW_CORE_CYCLES + (READY_LOW_APB_CYCLES * APB_PERIOD_PS) / core_period_ps;
  endfunction

  // ready spells
  function automatic void watch_ready();
    if (!ready_watch || !pre_core_rst_n) begin
      return;
    end
    if (held_watch == HELD_WAITING && pre_req_ready != 2'b11) begin
      held_low_edges++;
    end
    for (int c = 0; c < 2; c++) begin
      if (pre_req_ready[c] === 1'b0) begin
        if (ready_low_run[c] == 0) begin
          ready_low_from[c] = core_edge;
        end
        ready_low_run[c]++;
        if (held_watch != HELD_OFF && ready_low_run[c] > held_longest) begin
          held_longest = ready_low_run[c];
        end
        if (ready_low_run[c] == ready_low_limit() + 1) begin
          tb_error($sformatf("req%0d_ready low for more than %0d core cycles from edge %0d (bound %0d core and %0d APB cycles)",
                             c, ready_low_limit(), ready_low_from[c], READY_LOW_CORE_CYCLES, READY_LOW_APB_CYCLES));
        end
      end else if (ready_low_run[c] != 0) begin
        close_spell(c);
      end
    end
  endfunction

  function automatic void close_spell(int c);
    spell_first[c].push_back(ready_low_from[c]);
    spell_last[c].push_back(ready_low_from[c] + longint'(ready_low_run[c]) - 1);
    spell_longest = (ready_low_run[c] > spell_longest) ? ready_low_run[c] : spell_longest;
    ready_low_run[c] = 0;
  endfunction

  // Ready may depend only on the block's state, so new request values driven
  // between two edges must not move it.
  function automatic void check_ready_steady();
    if (checks_on && settled_rst_n && core_rst_n && req_ready !== settled_ready) begin
      tb_error($sformatf("req ready went from %b to %b between edges, after the bench changed valid or data",
                         settled_ready, req_ready));
    end
  endfunction

  // new request and response-ready values, a little after the edge
  function automatic void core_drive();
    for (int c = 0; c < 2; c++) begin
      if (!cur_busy[c]) begin
        fetch_request(c);
      end
      if (cur_busy[c] && cur_wait[c] > 0) begin
        cur_wait[c]--;
        req_valid[c] = 1'b0;
      end else begin
        req_valid[c] = cur_busy[c];
      end
      if (cur_busy[c]) begin
        req_data[c] = pack_request(cur_req[c]);
      end
      if (rsp_ready_pct[c] >= 100) begin
        rsp_ready[c] = 1'b1;
      end else if (rsp_ready_pct[c] <= 0) begin
        rsp_ready[c] = 1'b0;
      end else begin
        rsp_ready[c] = rng.chance(rsp_ready_pct[c]);
      end
    end
  endfunction

  function automatic void fetch_request(int c);
    tb_req_t r;
    if (c == 0 && send_q0.size() != 0) begin
      r = send_q0.pop_front();
    end else if (c == 1 && send_q1.size() != 0) begin
      r = send_q1.pop_front();
    end else if (gen_enable[c] && gen_mode != GEN_OFF) begin
      if (!generate_request(c, r)) begin
        return;
      end
    end else begin
      return;
    end
    cur_req[c] = r;
    cur_busy[c] = 1;
    cur_wait[c] = r.gap;
  endfunction

  function automatic void handle_accept(int c);
    tb_req_t r;
    bit [31:0] key;
    int n;
    r = cur_req[c];
    if (verbose) begin
      $display("[%0.3f ns] req%0d edge %0d: opcode %0d endpoint %0d tag %0d address %h", $realtime, c, core_edge,
               r.opcode, r.endpoint, r.tag, r.addr);
    end
    cur_busy[c] = 0;
    key = response_key(r.endpoint, r.tag);
    void'(model.accept(r, c, core_edge));
    accept_edge[key] = core_edge;
    last_accept_edge = core_edge;
    accept_count++;
    if (window_open) begin
      window_accepts++;
    end
    n = int'(r.addr[14:3]);
    if (r.opcode == OP_ACQUIRE || r.opcode == OP_TRY) begin
      open_by_endpoint[{16'(n), r.endpoint}]++;
    end
    if (r.opcode == OP_ACQUIRE) begin
      open_acquires[n]++;
    end
    if (r.opcode == OP_RELEASE && r.addr[2:0] == 0 && r.addr[63:15] == cur_base[63:15]) begin
      note_release(n, r.endpoint);
    end
  endfunction

  function automatic void handle_response(int c, bit [127:0] data, longint since);
    bit [31:0] key;
    bit [3:0] status;
    bit [3:0] opcode;
    bit [15:0] endpoint;
    int n;
    endpoint = data[79:64];
    key = response_key(endpoint, data[95:80]);
    status = data[99:96];
    opcode = data[103:100];
    n = int'(data[14:3]);
    if (verbose) begin
      $display("[%0.3f ns] rsp%0d edge %0d: %s endpoint %0d tag %0d opcode %0d address %h", $realtime, c, core_edge,
               status_name(status), endpoint, data[95:80], opcode, data[63:0]);
    end
    void'(model.observe(data, c, core_edge));
    rsp_status[key] = status;
    rsp_since[key] = since;
    last_response_edge = core_edge;
    if (status[3]) begin
      err_total++;
    end
    rsp_edge[key] = core_edge;
    if (opcode == OP_ACQUIRE || opcode == OP_TRY) begin
      if (open_by_endpoint.exists({16'(n), endpoint}) && open_by_endpoint[{16'(n), endpoint}] > 0) begin
        open_by_endpoint[{16'(n), endpoint}]--;
      end
    end
    if (opcode == OP_ACQUIRE && open_acquires.exists(n) && open_acquires[n] > 0) begin
      open_acquires[n]--;
    end
    if (status == ST_GRANTED || status == ST_HANDOFF) begin
      seen_owner[n] = int'(endpoint);
      if (gen_mode == GEN_SINGLE && n == single_lock) begin
        single_granted(int'(endpoint));
      end
    end
  endfunction

  function automatic void note_release(int n, bit [15:0] endpoint);
    if (seen_owner.exists(n) && seen_owner[n] == int'(endpoint)) begin
      seen_owner.delete(n);
    end
  endfunction

  // APB master: the transfer state moves at the edge, the bus a little later
  function automatic void apb_monitor();
    bit read_access;
    if (checks_on && !pre_apb_rst_n && pre_pready !== 1'b0) begin
      tb_error("apb_pready high while apb_rst_n is low");
    end
    if (!pre_apb_rst_n || apb_in_reset) begin
      return;
    end
    if (checks_on && apb_phase != 0 && $isunknown(pre_pready)) begin
      tb_error("unknown value on apb_pready");
    end
    read_access = 0;
    if (apb_phase == 2) begin
      read_access = !apb_cur.write;
    end
    if (checks_on && !read_access && pre_prdata !== 32'h0) begin
      tb_error($sformatf("apb_prdata %h outside the access phase of a read", pre_prdata));
    end
    if (apb_phase == 2) begin
      apb_cur.access_cycles++;
      if (pre_pready) begin
        finish_txn(apb_cur);
        apb_phase = 0;
      end
    end else if (apb_phase == 1) begin
      apb_phase = 2;
    end
  endfunction

  function automatic void apb_drive();
    if (!pre_apb_rst_n || apb_in_reset) begin
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      return;
    end
    if (apb_phase == 2) begin
      apb_penable = 1'b1;
    end
    if (apb_phase == 0) begin
      if (apb_queue.size() != 0) begin
        apb_cur = apb_queue.pop_front();
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = apb_cur.write;
        apb_paddr = apb_cur.addr;
        apb_pwdata = apb_cur.write ? apb_cur.wdata : 32'(rng.next());
        apb_phase = 1;
        if (!apb_cur.write && apb_cur.addr[11:2] == REG_ERR_COUNT[11:2]) begin
          apb_cur.count_window = 1;
          apb_cur.count_low = err_total;
        end
      end else begin
        apb_psel = 1'b0;
        apb_penable = 1'b0;
      end
    end
  endfunction

  function automatic void finish_txn(apb_txn t);
    bit counted;
    t.rdata = pre_prdata;
    t.slverr = pre_pslverr;
    t.done = 1;
    t.done_edge = apb_edge;
    if (t.count_window) begin
      t.count_high = err_total;
    end
    counted = !t.write && t.addr[11:2] == REG_ERR_COUNT[11:2];
    if (checks_on && $isunknown({pre_pslverr, pre_prdata})) begin
      tb_error($sformatf("unknown apb_prdata %h or apb_pslverr %b", pre_prdata, pre_pslverr));
    end
    if (!counted && t.access_cycles > 1 && apb_edge - apb_release_edge > 4) begin
      tb_error($sformatf("APB %s of %h waited %0d access cycles", t.write ? "write" : "read", t.addr,
                         t.access_cycles));
    end
  endfunction

  // resets
  task automatic core_reset_assert();
    bit [1:0] ready_was;
    bit [1:0] valid_was;
    realtime fall;
    avoid_edges();
    ready_was = req_ready;
    valid_was = rsp_valid;
    core_rst_n = 1'b0;
    fall = $realtime;
    core_reset_fall();
    #(0.001);
    for (int c = 0; c < 2 && checks_on; c++) begin
      if (req_ready[c] !== 1'b0 || (ready_was[c] && ready_fall_time[c] != fall)) begin
        tb_error($sformatf("req%0d_ready did not fall with core_rst_n", c));
      end
      if (rsp_valid[c] !== 1'b0 || (valid_was[c] && valid_fall_time[c] != fall)) begin
        tb_error($sformatf("rsp%0d_valid did not fall with core_rst_n", c));
      end
    end
  endtask

  function automatic void core_reset_fall();
    model.core_reset();
    if (apb_cur != null && apb_cur.count_window && !apb_cur.done) begin
      apb_cur.reset_seen = 1;
      apb_cur.count_before_reset = err_total;
    end
    err_total = 0;
    rsp_held = 0;
    word_open = 0;
    seen_owner.delete();
    open_acquires.delete();
    open_by_endpoint.delete();
    single_owner = -1;
    single_waiter = -1;
  endfunction

  task automatic core_reset_release();
    avoid_edges();
    core_rst_n = 1'b1;
    core_release_edge = core_edge;
    // with enable high the core takes its copies before it raises ready
    if (reg_enable && !apb_in_reset) begin
      model.set_copies(reg_seed, {reg_base_hi, reg_base_lo});
      model.active_state = ACTIVE_YES;
      cur_seed = reg_seed;
      cur_base = {reg_base_hi, reg_base_lo[31:15], 15'd0};
    end else begin
      model.active_state = ACTIVE_NO;
      cur_seed = 0;
      cur_base = 0;
    end
  endtask

  task automatic apb_reset_assert();
    bit pready_was;
    realtime fall;
    avoid_edges();
    pready_was = apb_pready;
    apb_rst_n = 1'b0;
    fall = $realtime;
    apb_in_reset = 1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    if (apb_cur != null && apb_phase != 0) begin
      apb_cur.aborted = 1;
      apb_cur.done = 1;
      if (apb_cur.count_window) begin
        apb_cur.count_high = err_total;
        add_snapshot_window(apb_cur);
      end
    end
    apb_phase = 0;
    reg_enable = 0;
    reg_seed = 0;
    reg_base_lo = 0;
    reg_base_hi = 0;
    if (model.active_state == ACTIVE_YES) begin
      model.active_state = ACTIVE_MAYBE;
      model.mark_maybe_disabled(core_edge - 40);
      fork
        settle_disable();
      join_none
    end
    #(0.001);
    if (checks_on && (apb_pready !== 1'b0 || (pready_was && pready_fall_time != fall))) begin
      tb_error("apb_pready did not fall with apb_rst_n");
    end
  endtask

  // the core sees enable low within a few cycles of the APB reset
  task automatic settle_disable();
    repeat (24) @(posedge core_clk);
    if (model.active_state == ACTIVE_MAYBE) begin
      model.active_state = ACTIVE_NO;
    end
  endtask

  task automatic apb_reset_release();
    avoid_edges();
    apb_rst_n = 1'b1;
    apb_in_reset = 0;
    apb_release_edge = apb_edge;
  endtask

  task automatic reset_both(real length_ns);
    avoid_edges();
    fork
      core_reset_assert();
      apb_reset_assert();
    join
    #(length_ns - 0.001);
    fork
      core_reset_release();
      apb_reset_release();
    join
  endtask

  // test tasks
  function automatic bit [15:0] new_tag(int endpoint);
    bit [15:0] tag;
    for (int i = 0; i < 65536; i++) begin
      tag = next_tag;
      next_tag++;
      if (!model.by_key.exists(response_key(16'(endpoint), tag)) &&
          !rsp_status.exists(response_key(16'(endpoint), tag))) begin
        return tag;
      end
    end
    tb_error("bench: out of tags");
    return 0;
  endfunction

  function automatic tb_req_t make_request(bit [3:0] opcode, bit [63:0] addr, int endpoint, int gap = 0);
    tb_req_t r;
    r.addr = addr;
    r.endpoint = 16'(endpoint);
    r.tag = new_tag(endpoint);
    r.opcode = opcode;
    r.reserved = 28'(rng.next());
    r.gap = gap;
    return r;
  endfunction

  function automatic tb_req_t lock_request(bit [3:0] opcode, int lock, int endpoint, int gap = 0);
    return make_request(opcode, lock_address(cur_base, lock), endpoint, gap);
  endfunction

  function automatic void send(int c, tb_req_t r);
    if (c == 0) begin
      send_q0.push_back(r);
    end else begin
      send_q1.push_back(r);
    end
  endfunction

  function automatic bit all_sent();
    return send_q0.size() == 0 && send_q1.size() == 0 && cur_busy == 0;
  endfunction

  task automatic wait_edges(int n);
    repeat (n) @(posedge core_clk);
  endtask

  task automatic wait_sent(int limit = 20000);
    int n;
    n = 0;
    while (!all_sent()) begin
      @(posedge core_clk);
      n++;
      if (n > limit) begin
        tb_error("requests were not accepted (req ready stuck low)");
        return;
      end
    end
  endtask

  task automatic wait_response(tb_req_t r, output bit [3:0] status, input int limit = RESPONSE_LIMIT);
    bit [31:0] key;
    int n;
    key = response_key(r.endpoint, r.tag);
    n = 0;
    while (!rsp_status.exists(key)) begin
      @(posedge core_clk);
      n++;
      if (n > limit) begin
        tb_error($sformatf("no response to endpoint %0d tag %0d opcode %0d address %h", r.endpoint, r.tag,
                           r.opcode, r.addr));
        status = 4'hx;
        return;
      end
    end
    status = rsp_status[key];
  endtask

  task automatic expect_status(tb_req_t r, bit [3:0] want, string what);
    bit [3:0] status;
    wait_response(r, status);
    if (status !== want) begin
      tb_error($sformatf("%s: endpoint %0d tag %0d got %s, expected %s", what, r.endpoint, r.tag,
                         status_name(status), status_name(want)));
    end
  endtask

  task automatic expect_silence(tb_req_t r, int edges, string what);
    wait_edges(edges);
    if (rsp_status.exists(response_key(r.endpoint, r.tag))) begin
      tb_error($sformatf("%s: endpoint %0d tag %0d answered %s, expected to wait", what, r.endpoint, r.tag,
                         status_name(rsp_status[response_key(r.endpoint, r.tag)])));
    end
  endtask

  // wait until nothing has moved for a while, then settle the model
  task automatic wait_quiet(int idle = 48, int limit = 40000);
    int n;
    n = 0;
    // after a core reset, requests wait for the 128-cycle lock-word clear
    while (!all_sent() || core_edge - last_response_edge < longint'(idle) || core_edge - last_accept_edge < longint'(idle) ||
           core_edge - core_release_edge < 200 || rsp_ready != 2'b11) begin
      @(posedge core_clk);
      n++;
      if (n > limit) begin
        tb_error("block never went quiet");
        return;
      end
    end
    model.settle();
  endtask

  // release every lock the bench has seen granted, until all are free
  task automatic drain(int limit = 60000);
    int n;
    int saved_mode;
    saved_mode = gen_mode;
    gen_mode = GEN_DRAIN;
    gen_enable = 2'b11;
    rsp_ready_pct[0] = 100;
    rsp_ready_pct[1] = 100;
    n = 0;
    while (model.open_requests() != 0 || seen_owner.size() != 0 || !all_sent()) begin
      @(posedge core_clk);
      n++;
      if (n > limit) begin
        tb_error($sformatf("drain did not finish: %0d requests open, %0d owners seen:%s", model.open_requests(),
                           seen_owner.size(), model.describe_open()));
        break;
      end
    end
    gen_enable = 2'b00;
    gen_mode = saved_mode;
    wait_quiet();
    if (!model.all_free()) begin
      tb_error("locks still held after the drain");
    end
  endtask

  function automatic void set_rsp_ready(int pct);
    rsp_ready_pct[0] = pct;
    rsp_ready_pct[1] = pct;
  endfunction

  // APB tasks
  task automatic apb_run(apb_txn t, int limit = 400);
    int n;
    apb_queue.push_back(t);
    n = 0;
    while (!t.done) begin
      @(posedge apb_clk);
      n++;
      if (n > limit) begin
        tb_error($sformatf("APB %s of %h hung", t.write ? "write" : "read", t.addr));
        apb_queue.delete();
        apb_phase = 0;
        apb_cur = null;
        return;
      end
    end
    @(posedge apb_clk);
  endtask

  task automatic wait_apb_idle();
    while (apb_queue.size() != 0 || apb_phase != 0) begin
      @(posedge apb_clk);
    end
  endtask

  task automatic apb_write(bit [11:0] addr, bit [31:0] data, output bit err);
    apb_txn t;
    t = new;
    t.write = 1;
    t.addr = addr;
    t.wdata = data;
    apb_run(t);
    err = t.slverr;
  endtask

  task automatic apb_read(bit [11:0] addr, output bit [31:0] data, output bit err);
    apb_txn t;
    t = new;
    t.addr = addr;
    apb_run(t);
    data = t.rdata;
    err = t.slverr;
    if (t.count_window && !t.aborted) begin
      check_count_read(t);
    end
  endtask

  task automatic reg_write(bit [11:0] addr, bit [31:0] data, bit want_err, string what);
    bit err;
    apb_write(addr, data, err);
    if (err !== want_err) begin
      tb_error($sformatf("%s: write of %h to %h gave pslverr %b, expected %b", what, data, addr, err, want_err));
    end
    if (!err) begin
      case (addr[11:2])
        REG_CTRL[11:2]: reg_enable = data[0];
        REG_SEED[11:2]: reg_seed = data[8:0];
        REG_BASE_LO[11:2]: reg_base_lo = {data[31:15], 15'd0};
        REG_BASE_HI[11:2]: reg_base_hi = data;
        default: ;
      endcase
    end
  endtask

  task automatic reg_check(bit [11:0] addr, bit [31:0] want, bit want_err, string what);
    bit err;
    bit [31:0] data;
    apb_read(addr, data, err);
    if (err !== want_err || data !== want) begin
      tb_error($sformatf("%s: read of %h gave %h pslverr %b, expected %h pslverr %b", what, addr, data, err, want,
                         want_err));
    end
  endtask

  task automatic wait_status(bit [31:0] mask, bit [31:0] value, string what, int tries = 200);
    bit err;
    bit [31:0] data;
    for (int i = 0; i < tries; i++) begin
      apb_read(REG_STATUS, data, err);
      if (!err && (data & mask) == value) begin
        return;
      end
    end
    tb_error($sformatf("%s: STATUS stayed %h, waiting for %h under mask %h", what, data, value, mask));
  endtask

  function automatic void add_snapshot_window(apb_txn t);
    if (t.reset_seen) begin
      snap_low.push_back(t.count_low);
      snap_high.push_back(t.count_before_reset);
      snap_low.push_back(0);
      snap_high.push_back(t.count_high);
    end else begin
      snap_low.push_back(t.count_low);
      snap_high.push_back(t.count_high);
    end
  endfunction

  // An ERR_COUNT read returns a value the count had while the read was open,
  // or with pslverr the last snapshot.
  function automatic void check_count_read(apb_txn t);
    bit good;
    good = 0;
    if (t.slverr) begin
      foreach (snap_low[i]) begin
        if (t.rdata >= snap_low[i] && t.rdata <= snap_high[i]) begin
          good = 1;
        end
      end
      if (!good) begin
        tb_error($sformatf("ERR_COUNT read with pslverr returned %0d, not a snapshot taken before", t.rdata));
      end
      add_snapshot_window(t);
      return;
    end
    if (t.reset_seen) begin
      good = (t.rdata >= t.count_low && t.rdata <= t.count_before_reset) || t.rdata <= t.count_high;
    end else begin
      good = t.rdata >= t.count_low && t.rdata <= t.count_high;
    end
    if (!good) begin
      tb_error($sformatf("ERR_COUNT read %0d, but the count was %0d to %0d during the read", t.rdata,
                         t.count_low, t.count_high));
    end
    snap_low.delete();
    snap_high.delete();
    snap_low.push_back(t.rdata);
    snap_high.push_back(t.rdata);
  endfunction

  task automatic check_error_count(string what);
    bit err;
    bit [31:0] data;
    apb_read(REG_ERR_COUNT, data, err);
    if (err) begin
      tb_error($sformatf("%s: ERR_COUNT read gave pslverr", what));
    end
    if (data != model.error_responses) begin
      tb_error($sformatf("%s: ERR_COUNT is %0d, model counted %0d error responses", what, data,
                         model.error_responses));
    end
  endtask

  // set the copies through an enable cycle
  task automatic configure(bit [8:0] seed, bit [63:0] base);
    if (reg_enable) begin
      reg_write(REG_CTRL, 0, 0, "disable");
    end
    wait_status(STATUS_ACTIVE | STATUS_IDLE | STATUS_CORE_RESET, STATUS_IDLE, "disable before configuring");
    model.active_state = ACTIVE_NO;
    reg_write(REG_BASE_LO, base[31:0], 0, "BASE_LO");
    reg_write(REG_BASE_HI, base[63:32], 0, "BASE_HI");
    reg_write(REG_SEED, 32'(seed), 0, "SEED");
    reg_write(REG_CTRL, 1, 0, "enable");
    wait_status(STATUS_ACTIVE, STATUS_ACTIVE, "enable");
    model.set_copies(seed, base);
    model.active_state = ACTIVE_YES;
    cur_seed = seed;
    cur_base = {base[63:15], 15'd0};
  endtask

  task automatic init_dut(bit [8:0] seed, bit [63:0] base);
    #(2.0);
    fork
      core_reset_assert();
      apb_reset_assert();
    join
    checks_on = 1;
    #(60.0);
    fork
      core_reset_release();
      apb_reset_release();
    join
    wait_status(STATUS_CORE_RESET | STATUS_IDLE, STATUS_IDLE, "after power-on reset");
    configure(seed, base);
  endtask

  // traffic generator
  function automatic bit generate_request(int c, output tb_req_t r);
    case (gen_mode)
      GEN_RANDOM: return random_request(c, -1, r);
      GEN_SPREAD: return spread_request(c, r);
      GEN_SINGLE: return single_request(r);
      GEN_DRAIN: return drain_request(c, r);
      GEN_POLL: return poll_request(c, r);
      default: return 0;
    endcase
  endfunction

  function automatic int pick_lock(int c, int slice);
    int n;
    for (int i = 0; i < 16; i++) begin
      if (slice >= 0) begin
        n = spread_locks[slice][rng.below(spread_locks[slice].size())];
      end else begin
        n = gen_locks[rng.below(gen_locks.size())];
      end
      if (!gen_channel.exists(n) || gen_channel[n] < 0 || gen_channel[n] == c) begin
        return n;
      end
    end
    return -1;
  endfunction

  function automatic int pick_endpoint();
    return gen_endpoint_base + rng.below(gen_endpoints);
  endfunction

  function automatic bit random_request(int c, int slice, output tb_req_t r);
    int n;
    int roll;
    int endpoint;
    bit [63:0] addr;
    n = pick_lock(c, slice);
    if (n < 0) begin
      return 0;
    end
    roll = rng.below(100);
    if (seen_owner.exists(n) && roll < 35) begin
      r = lock_request(OP_RELEASE, n, seen_owner[n]);
      note_release(n, r.endpoint);
      r.gap = rng.chance(gen_gap_pct) ? 1 + rng.below(3) : 0;
      return 1;
    end
    roll = rng.below(100);
    if (roll < gen_error_pct) begin
      addr = lock_address(cur_base, n);
      case (rng.below(5))
        0: r = make_request(4'(rng.chance(50) ? 0 : 4 + rng.below(12)), addr, pick_endpoint());
        1: r = make_request(OP_ACQUIRE, addr | 64'(1 + rng.below(7)), pick_endpoint());
        2: r = make_request(OP_TRY, addr ^ (64'h1 << (15 + rng.below(49))), pick_endpoint());
        3: r = make_request(4'(4 + rng.below(12)), (addr ^ 64'h8000) | 64'h4, pick_endpoint());
        default: r = make_request(OP_RELEASE, (addr ^ 64'h10_0000) | 64'h2, pick_endpoint());
      endcase
    end else if (roll < gen_error_pct + 8) begin
      // a release from an endpoint with no claim on the lock
      endpoint = pick_endpoint();
      if ((seen_owner.exists(n) && seen_owner[n] == endpoint) ||
          (open_by_endpoint.exists({16'(n), 16'(endpoint)}) && open_by_endpoint[{16'(n), 16'(endpoint)}] > 0)) begin
        r = lock_request(OP_TRY, n, endpoint);
      end else begin
        r = lock_request(OP_RELEASE, n, endpoint);
      end
    end else if (roll < 50 || gen_max_waiters == 0 ||
                 (open_acquires.exists(n) && open_acquires[n] >= gen_max_waiters)) begin
      r = lock_request(OP_TRY, n, pick_endpoint());
    end else begin
      r = lock_request(OP_ACQUIRE, n, pick_endpoint());
    end
    r.gap = rng.chance(gen_gap_pct) ? 1 + rng.below(3) : 0;
    return 1;
  endfunction

  // channel 0 goes to slices 0 to 3 and channel 1 to slices 4 to 7
  function automatic bit spread_request(int c, output tb_req_t r);
    int slice;
    slice = 4 * c + spread_count[c] % 4;
    spread_count[c]++;
    return random_request(c, slice, r);
  endfunction

  // every request to one lock: an acquire queues behind the waiter and the
  // owner releases right after it; try-acquires fill the other cycles
  function automatic bit single_request(output tb_req_t r);
    if (single_owner >= 0 && single_waiter >= 0 && !single_new_sent) begin
      single_new = 500 + single_next % 64;
      single_next++;
      r = lock_request(OP_ACQUIRE, single_lock, single_new);
      single_new_sent = 1;
    end else if (single_new_sent && !single_release_sent && single_owner >= 0) begin
      r = lock_request(OP_RELEASE, single_lock, single_owner);
      note_release(single_lock, r.endpoint);
      single_release_sent = 1;
    end else begin
      r = lock_request(OP_TRY, single_lock, 1000 + single_filler % 200);
      single_filler++;
    end
    return 1;
  endfunction

  function automatic void single_granted(int endpoint);
    if (endpoint == single_waiter && single_release_sent) begin
      single_owner = single_waiter;
      single_waiter = single_new;
      single_new_sent = 0;
      single_release_sent = 0;
    end
  endfunction

  function automatic bit drain_request(int c, output tb_req_t r);
    foreach (seen_owner[n]) begin
      if (gen_channel.exists(n) ? (gen_channel[n] < 0 || gen_channel[n] == c) : c == 0) begin
        r = lock_request(OP_RELEASE, n, seen_owner[n]);
        note_release(n, r.endpoint);
        return 1;
      end
    end
    return 0;
  endfunction

  // next poll
  function automatic bit poll_request(int c, output tb_req_t r);
    r = lock_request(poll_op[c], poll_lock[c], poll_endpoint[c], poll_gap[c]);
    poll_sent[c].push_back(r);
    return 1;
  endfunction

  function automatic void clear_generator();
    gen_mode = GEN_OFF;
    gen_enable = 2'b00;
    gen_locks.delete();
    gen_channel.delete();
    gen_endpoints = 8;
    gen_endpoint_base = 1;
    gen_error_pct = 0;
    gen_gap_pct = 0;
    gen_max_waiters = 3;
  endfunction

  // run the generator until n more requests are accepted
  task automatic run_requests(int n, int limit = 200000);
    int unsigned target;
    int edges;
    target = accept_count + n;
    edges = 0;
    while (accept_count < target) begin
      @(posedge core_clk);
      edges++;
      if (edges > limit) begin
        tb_error("traffic stalled");
        return;
      end
    end
  endtask

  function automatic void case_passed(string name, int unsigned errors_before);
    if (tb_errors == errors_before) begin
      $display("[%0.3f ns] case %s passed", $realtime, name);
    end else begin
      $display("[%0.3f ns] case %s FAILED", $realtime, name);
    end
  endfunction

  // --------------------------------------------------------------------------
  // workload, with throughput, latency and a busy mix for power

  task automatic measure_latency(output int worst_acquire, output int worst_handoff);
    tb_req_t a;
    tb_req_t w;
    tb_req_t r;
    tb_req_t wr;
    int n;
    int c;
    longint latency;
    worst_acquire = 0;
    worst_handoff = 0;
    for (int i = 0; i < 16; i++) begin
      n = lock_at(i % 8, 40 + i, cur_seed);
      c = i % 2;
      a = lock_request(OP_ACQUIRE, n, 300 + i);
      send(c, a);
      expect_status(a, ST_GRANTED, "latency acquire");
      latency = rsp_since[response_key(a.endpoint, a.tag)] - accept_edge[response_key(a.endpoint, a.tag)];
      worst_acquire = (int'(latency) > worst_acquire) ? int'(latency) : worst_acquire;
      w = lock_request(OP_ACQUIRE, n, 400 + i);
      send(c, w);
      expect_silence(w, 40, "latency waiter");
      r = lock_request(OP_RELEASE, n, 300 + i);
      send(c, r);
      expect_status(r, ST_RELEASED, "latency release");
      expect_status(w, ST_HANDOFF, "latency hand-off");
      latency = rsp_since[response_key(w.endpoint, w.tag)] - accept_edge[response_key(r.endpoint, r.tag)];
      worst_handoff = (int'(latency) > worst_handoff) ? int'(latency) : worst_handoff;
      wr = lock_request(OP_RELEASE, n, 400 + i);
      send(c, wr);
      expect_status(wr, ST_RELEASED, "latency waiter release");
      wait_edges(30);
    end
  endtask

  task automatic test_workload();
    int worst_acquire;
    int worst_handoff;
    int unsigned spread;
    int unsigned single;
    tb_req_t a;
    tb_req_t s;
    init_dut(9'h0A5, DEFAULT_BASE);
    measure_latency(worst_acquire, worst_handoff);

    // both channels, a different slice each cycle
    clear_generator();
    model.set_exact(1);
    for (int slice = 0; slice < SLICES; slice++) begin
      spread_locks[slice].delete();
      for (int k = 0; k < 4; k++) begin
        spread_locks[slice].push_back(lock_at(slice, 100 + 7 * k, cur_seed));
        gen_channel[lock_at(slice, 100 + 7 * k, cur_seed)] = slice / 4;
      end
    end
    // Every request gets one response here. A hand-off adds a second one, and
    // the two response ports cannot carry more than two a cycle.
    gen_endpoints = 16;
    gen_max_waiters = 0;
    gen_mode = GEN_SPREAD;
    gen_enable = 2'b11;
    set_rsp_ready(100);
    wait_edges(300);
    window_accepts = 0;
    window_open = 1;
    wait_edges(1000);
    window_open = 0;
    spread = window_accepts;
    gen_max_waiters = 2;
    wait_edges(200);
    window_accepts = 0;
    window_open = 1;
    wait_edges(1000);
    window_open = 0;
    $display("spread traffic with queued acquires and hand-offs: %0d requests in 1000 cycles", window_accepts);
    drain();

    // every request to one lock, with hand-offs
    clear_generator();
    model.set_exact(0);
    single_lock = lock_at(3, 321, cur_seed);
    a = lock_request(OP_ACQUIRE, single_lock, 500);
    s = lock_request(OP_ACQUIRE, single_lock, 501);
    send(0, a);
    send(0, s);
    expect_status(a, ST_GRANTED, "single-lock owner");
    expect_silence(s, 20, "single-lock waiter");
    single_owner = 500;
    single_waiter = 501;
    single_next = 2;
    single_new_sent = 0;
    single_release_sent = 0;
    gen_mode = GEN_SINGLE;
    gen_enable = 2'b11;
    wait_edges(200);
    window_accepts = 0;
    window_open = 1;
    wait_edges(1000);
    window_open = 0;
    single = window_accepts;
    gen_enable = 2'b00;
    wait_sent();
    drain();
    $display("single-lock stream accepted %0d requests in 1000 cycles (%0.2f per cycle), %0d hand-offs",
             single, real'(single) / 1000.0, single_next - 2);

    // a busy mix for the power figures
    clear_generator();
    model.set_exact(1);
    for (int k = 0; k < 32; k++) begin
      gen_locks.push_back(lock_at(k % 8, 200 + k, cur_seed));
      gen_channel[lock_at(k % 8, 200 + k, cur_seed)] = k % 2;
    end
    gen_endpoints = 12;
    gen_error_pct = 4;
    gen_gap_pct = 15;
    gen_mode = GEN_RANDOM;
    gen_enable = 2'b11;
    set_rsp_ready(90);
    wait_edges(3000);
    gen_enable = 2'b00;
    wait_sent();
    drain();
    check_error_count("after the workload");

    $display("FIGURE spread_ops_per_kcycle %0d", spread);
    $display("FIGURE single_lock_ops_per_kcycle %0d", single);
    $display("FIGURE acquire_grant_cycles %0d", worst_acquire);
    $display("FIGURE handoff_grant_cycles %0d", worst_handoff);
  endtask

  // --------------------------------------------------------------------------
  // directed cases

  // two waiters (or one) behind an owner, then the owner releases 0 to 4 cycles later
  task automatic case_handoff_records();
    int unsigned start_errors;
    tb_req_t a;
    tb_req_t w1;
    tb_req_t w2;
    tb_req_t r;
    int n;
    int waiters;
    start_errors = tb_errors;
    for (int v = 0; v < 10; v++) begin
      waiters = (v < 5) ? 2 : 1;
      n = lock_at(v % 8, 60 + v, cur_seed);
      a = lock_request(OP_ACQUIRE, n, 10);
      send(0, a);
      expect_status(a, ST_GRANTED, "R2 owner");
      w1 = lock_request(OP_ACQUIRE, n, 11);
      send(0, w1);
      if (waiters == 2) begin
        w2 = lock_request(OP_ACQUIRE, n, 12);
        send(0, w2);
      end
      r = lock_request(OP_RELEASE, n, 10, v % 5);
      send(0, r);
      expect_status(r, ST_RELEASED, "R2 owner release");
      expect_status(w1, ST_HANDOFF, "R2 first waiter");
      if (waiters == 2) begin
        expect_silence(w2, 10, "R2 second waiter");
      end
      r = lock_request(OP_RELEASE, n, 11);
      send(0, r);
      expect_status(r, ST_RELEASED, "R2 first waiter release");
      if (waiters == 2) begin
        expect_status(w2, ST_HANDOFF, "R2 second waiter");
        r = lock_request(OP_RELEASE, n, 12);
        send(0, r);
        expect_status(r, ST_RELEASED, "R2 second waiter release");
      end
    end
    wait_quiet();
    case_passed("R2 (waiters behind an owner, then release)", start_errors);
  endtask

  // back-to-back queued acquires on one lock and on two locks of one slice
  task automatic case_back_to_back();
    int unsigned start_errors;
    tb_req_t owner [2];
    tb_req_t waiter [2][3];
    tb_req_t r;
    int n [2];
    start_errors = tb_errors;
    n[0] = lock_at(2, 80, cur_seed);
    n[1] = lock_at(2, 81, cur_seed);
    for (int pattern = 0; pattern < 2; pattern++) begin
      for (int k = 0; k < 2; k++) begin
        owner[k] = lock_request(OP_ACQUIRE, n[k], 20 + 10 * k);
        send(1, owner[k]);
        expect_status(owner[k], ST_GRANTED, "R3 owner");
      end
      // pattern 0 queues three waiters on one lock, pattern 1 alternates between two locks
      for (int i = 0; i < 3; i++) begin
        for (int k = 0; k <= pattern; k++) begin
          waiter[k][i] = lock_request(OP_ACQUIRE, n[k], 21 + 10 * k + i);
          send(1, waiter[k][i]);
        end
      end
      for (int k = 0; k < 2; k++) begin
        r = lock_request(OP_RELEASE, n[k], 20 + 10 * k);
        send(1, r);
        expect_status(r, ST_RELEASED, "R3 owner release");
        if (k <= pattern) begin
          for (int i = 0; i < 3; i++) begin
            expect_status(waiter[k][i], ST_HANDOFF, "R3 waiter");
            r = lock_request(OP_RELEASE, n[k], 21 + 10 * k + i);
            send(1, r);
            expect_status(r, ST_RELEASED, "R3 waiter release");
          end
        end
      end
    end
    wait_quiet();
    case_passed("R3 (back-to-back queued acquires)", start_errors);
  endtask

  // ingress errors answer with the address, endpoint, tag and opcode sent
  task automatic case_ingress_errors();
    int unsigned start_errors;
    tb_req_t list[$];
    bit [3:0] want[$];
    bit [63:0] good;
    int n;
    start_errors = tb_errors;
    n = lock_at(4, 90, cur_seed);
    good = lock_address(cur_base, n);
    list.push_back(make_request(OP_ACQUIRE, good + 64'h8000, 70));
    want.push_back(ST_ERR_REGION);
    list.push_back(make_request(OP_ACQUIRE, cur_base - 8, 71));
    want.push_back(ST_ERR_REGION);
    list.push_back(make_request(OP_RELEASE, good ^ 64'h8000_0000_0000_0000, 72));
    want.push_back(ST_ERR_REGION);
    list.push_back(make_request(OP_TRY, good ^ 64'h0000_0001_0000_0000, 73));
    want.push_back(ST_ERR_REGION);
    for (int i = 1; i < 8; i++) begin
      list.push_back(make_request(4'(1 + i % 3), good | 64'(i), 74));
      want.push_back(ST_ERR_ALIGN);
    end
    list.push_back(make_request(OP_ACQUIRE, (good + 64'h8000) | 64'h3, 75));
    want.push_back(ST_ERR_ALIGN);
    for (int op = 0; op < 16; op++) begin
      if (op < 1 || op > 3) begin
        list.push_back(make_request(4'(op), good, 76));
        want.push_back(ST_ERR_OPCODE);
      end
    end
    list.push_back(make_request(4'd5, (good ^ 64'h4000_0000) | 64'h5, 77));
    want.push_back(ST_ERR_OPCODE);
    list.push_back(make_request(4'd7, good | 64'h1, 77));
    want.push_back(ST_ERR_OPCODE);
    // valid traffic between the errors, with the reserved bits set
    list.push_back(make_request(OP_ACQUIRE, good, 78));
    want.push_back(ST_GRANTED);
    list.push_back(make_request(OP_TRY, good, 79));
    want.push_back(ST_FAILED);
    list.push_back(make_request(OP_RELEASE, good, 78));
    want.push_back(ST_RELEASED);
    foreach (list[i]) begin
      list[i].reserved = 28'hFFF_FFFF;
      // the three valid requests share a channel, so their order is exact
      send((i >= list.size() - 3) ? 0 : i % 2, list[i]);
    end
    foreach (list[i]) begin
      expect_status(list[i], want[i], $sformatf("R10 request %0d", i));
    end
    wait_quiet();
    case_passed("R10 (region, alignment and opcode errors)", start_errors);
  endtask

  task automatic case_owner_identity();
    int unsigned start_errors;
    tb_req_t r;
    tb_req_t w1;
    tb_req_t w2;
    int n;
    start_errors = tb_errors;
    n = lock_at(5, 95, cur_seed);
    r = lock_request(OP_ACQUIRE, n, 5);
    r.tag = 1;
    send(0, r);
    expect_status(r, ST_GRANTED, "endpoint 5 acquire tag 1");
    rsp_status.delete(response_key(5, 1));
    r = lock_request(OP_RELEASE, n, 5);
    r.tag = 2;
    send(0, r);
    expect_status(r, ST_RELEASED, "endpoint 5 release tag 2");
    rsp_status.delete(response_key(5, 2));

    r = lock_request(OP_TRY, n, 5);
    send(0, r);
    expect_status(r, ST_GRANTED, "try-acquire of a free lock");
    r = lock_request(OP_RELEASE, n, 6);
    send(0, r);
    expect_status(r, ST_ERR_NOT_OWNER, "release by another endpoint");
    r = lock_request(OP_ACQUIRE, n, 5);
    send(0, r);
    expect_status(r, ST_ERR_OWNER, "acquire by the owner");
    r = lock_request(OP_TRY, n, 5);
    send(0, r);
    expect_status(r, ST_ERR_OWNER, "try-acquire by the owner");
    r = lock_request(OP_TRY, n, 6);
    send(0, r);
    expect_status(r, ST_FAILED, "try-acquire of a held lock");

    // an endpoint that waits twice is granted twice in turn
    w1 = lock_request(OP_ACQUIRE, n, 6);
    w2 = lock_request(OP_ACQUIRE, n, 6);
    send(0, w1);
    send(0, w2);
    expect_silence(w1, 30, "first wait");
    r = lock_request(OP_RELEASE, n, 5);
    send(0, r);
    expect_status(r, ST_RELEASED, "owner release");
    expect_status(w1, ST_HANDOFF, "first wait granted");
    expect_silence(w2, 20, "second wait");
    r = lock_request(OP_RELEASE, n, 6);
    send(0, r);
    expect_status(r, ST_RELEASED, "first grant released");
    expect_status(w2, ST_HANDOFF, "second wait granted");
    r = lock_request(OP_RELEASE, n, 6);
    send(0, r);
    expect_status(r, ST_RELEASED, "second grant released");
    r = lock_request(OP_RELEASE, n, 6);
    send(0, r);
    expect_status(r, ST_ERR_NOT_HELD, "release of a free lock");
    wait_quiet();
    case_passed("owner identity", start_errors);
  endtask

  // Channel 0 is stuck behind a request that waits for a slice credit while it
  // holds endpoint 5's release of L; channel 1 then brings endpoint 5's acquire.
  // We grow the flood ahead of the release until the acquire overtakes it.
  task automatic case_cross_channel();
    int unsigned start_errors;
    tb_req_t r;
    tb_req_t rel;
    tb_req_t acq;
    tb_req_t flood[$];
    bit [3:0] rel_status;
    bit [3:0] acq_status;
    int n;
    int f;
    int acquire_first;
    int release_first;
    int overtaken;
    int waited;
    start_errors = tb_errors;
    model.set_exact(0);
    n = lock_at(5, 130, cur_seed);
    f = lock_at(1, 131, cur_seed);
    acquire_first = 0;
    release_first = 0;
    overtaken = 0;
    for (int k = 2; k <= 60 && overtaken < 2; k++) begin
      r = lock_request(OP_ACQUIRE, n, 5);
      send(0, r);
      expect_status(r, ST_GRANTED, "cross-channel owner");
      wait_quiet();
      set_rsp_ready(0);
      flood.delete();
      for (int i = 0; i < k; i++) begin
        flood.push_back(lock_request(OP_TRY, f, 600 + i));
        send(0, flood[i]);
      end
      rel = lock_request(OP_RELEASE, n, 5);
      send(0, rel);
      waited = 0;
      while ((send_q0.size() != 0 || cur_busy[0]) && waited < 30) begin
        @(posedge core_clk);
        waited = (core_edge - last_accept_edge > 1) ? waited + 1 : 0;
      end
      acq = lock_request(OP_ACQUIRE, n, 5);
      send(1, acq);
      wait_edges(60);
      set_rsp_ready(100);
      wait_response(rel, rel_status);
      wait_response(acq, acq_status);
      if (rel_status == ST_RELEASED && acq_status == ST_GRANTED) begin
        release_first++;
        r = lock_request(OP_RELEASE, n, 5);
        send(0, r);
        expect_status(r, ST_RELEASED, "cross-channel cleanup");
      end else if (rel_status == ST_RELEASED && acq_status == ST_ERR_OWNER) begin
        acquire_first++;
        if (accept_edge[response_key(rel.endpoint, rel.tag)] < accept_edge[response_key(acq.endpoint, acq.tag)]) begin
          overtaken++;
        end
      end else begin
        tb_error($sformatf("cross-channel: release %s, acquire %s", status_name(rel_status),
                           status_name(acq_status)));
      end
      foreach (flood[i]) begin
        wait_response(flood[i], rel_status);
        if (rel_status == ST_GRANTED) begin
          r = lock_request(OP_RELEASE, f, int'(flood[i].endpoint));
          send(0, r);
          expect_status(r, ST_RELEASED, "flood cleanup");
        end
      end
      wait_quiet();
    end
    $display("cross-channel: release first %0d times, acquire first %0d times, %0d of them after the release was accepted",
             release_first, acquire_first, overtaken);
    if (overtaken == 0) begin
      tb_error("cross-channel: never held a release in channel 0 while the acquire overtook it");
    end
    model.set_exact(1);
    case_passed("cross-channel order", start_errors);
  endtask

  // --------------------------------------------------------------------------
  // early releases: a new owner releases before its grant has left

  // The specification answers these although a real endpoint would wait for
  // its grant. Legal traffic never gives a release right behind a release
  // that popped, so only these cases reach the slice's one-cycle hold.
  localparam int LEAD = 9;
  localparam int OWNER = 10;
  localparam int FIRST = 11;
  localparam int LATE = 14;
  localparam int NEXT = 15;
  localparam int OTHER = 16;
  localparam int FILLER = 700;
  // no status has code 4, so it marks an acquire that must wait
  localparam bit [3:0] WAITS = 4'd4;

  tb_req_t early_waiters[$];
  tb_req_t filler_waiters[$];

  // each request must be taken in the cycle after the one before, or the case misses its timing
  task automatic send_back_to_back(int c, tb_req_t list[$], string what);
    longint previous;
    longint taken_at;
    foreach (list[i]) begin
      send(c, list[i]);
    end
    wait_sent();
    previous = accept_edge[response_key(list[0].endpoint, list[0].tag)];
    for (int i = 1; i < list.size(); i++) begin
      taken_at = accept_edge[response_key(list[i].endpoint, list[i].tag)];
      if (taken_at != previous + 1) begin
        tb_error($sformatf("%s: request %0d accepted %0d edges after the one before, not back to back", what, i,
                           taken_at - previous));
      end
      previous = taken_at;
    end
  endtask

  // Lock n owned by OWNER, with waiters FIRST, FIRST + 1 and so on. With
  // lead set, OWNER first waits behind LEAD and is handed the lock, so the
  // waiters after it take their records from the opposite halves.
  task automatic hold_with_waiters(int c, int n, int count, bit lead, string what);
    tb_req_t first;
    tb_req_t owner;
    tb_req_t r;
    early_waiters.delete();
    first = lock_request(OP_ACQUIRE, n, lead ? LEAD : OWNER);
    send(c, first);
    expect_status(first, ST_GRANTED, {what, ": first owner"});
    if (lead) begin
      owner = lock_request(OP_ACQUIRE, n, OWNER);
      send(c, owner);
    end
    for (int i = 0; i < count; i++) begin
      r = lock_request(OP_ACQUIRE, n, FIRST + i);
      send(c, r);
      early_waiters.push_back(r);
    end
    expect_silence(r, 20, {what, ": last waiter"});
    if (lead) begin
      r = lock_request(OP_RELEASE, n, LEAD);
      send(c, r);
      expect_status(r, ST_RELEASED, {what, ": lead releases"});
      expect_status(owner, ST_HANDOFF, {what, ": owner takes over from the lead"});
      wait_edges(20);
    end
  endtask

  // five waiters on another lock of the slice, three of them in half 0 and two in half 1
  task automatic add_fillers(int c, int f);
    tb_req_t r;
    r = lock_request(OP_ACQUIRE, f, FILLER);
    send(c, r);
    expect_status(r, ST_GRANTED, "filler owner");
    filler_waiters.delete();
    for (int i = 1; i <= 5; i++) begin
      r = lock_request(OP_ACQUIRE, f, FILLER + i);
      send(c, r);
      filler_waiters.push_back(r);
    end
    expect_silence(r, 20, "last filler waiter");
  endtask

  task automatic remove_fillers(int c, int f);
    tb_req_t r;
    for (int i = 0; i <= 5; i++) begin
      r = lock_request(OP_RELEASE, f, FILLER + i);
      send(c, r);
      expect_status(r, ST_RELEASED, "filler release");
      if (i < 5) begin
        expect_status(filler_waiters[i], ST_HANDOFF, "filler hand-off");
      end
    end
  endtask

  // owner holds n with nobody waiting: another endpoint fails and the owner's release frees it
  task automatic check_sole_owner(int c, int n, int owner, string what);
    tb_req_t list[$];
    list.push_back(lock_request(OP_TRY, n, OTHER));
    list.push_back(lock_request(OP_RELEASE, n, owner));
    list.push_back(lock_request(OP_RELEASE, n, owner));
    foreach (list[i]) begin
      send(c, list[i]);
    end
    expect_status(list[0], ST_FAILED, {what, ": lock still held"});
    expect_status(list[1], ST_RELEASED, {what, ": last owner releases"});
    expect_status(list[2], ST_ERR_NOT_HELD, {what, ": lock free at the end"});
  endtask

  task automatic check_free(int c, int n, string what);
    tb_req_t r;
    r = lock_request(OP_RELEASE, n, OTHER);
    send(c, r);
    expect_status(r, ST_ERR_NOT_HELD, {what, ": lock free at the end"});
  endtask

  // Kinds 0 and 1 release right behind a release that popped, with two
  // waiters and with one. In kind 2 an acquire comes between the two
  // releases, so the second release pops the record that the acquire links
  // at the same edge. Kinds 3 to 8 add more ops on the lock in the next
  // cycles, which sit in P2 and P1 while the second release holds. Kind 6 is
  // a chain of four releases and kind 8 follows the one-waiter case.
  task automatic early_release_kind(int kind, int c, int n, bit lead, string what);
    tb_req_t list[$];
    bit [3:0] want[$];
    tb_req_t late;
    tb_req_t next;
    tb_req_t r;
    int popped;
    popped = (kind == 1 || kind == 8) ? 1 : (kind == 6) ? 3 : 2;
    hold_with_waiters(c, n, popped, lead, what);
    late = lock_request(OP_ACQUIRE, n, LATE);
    next = lock_request(OP_ACQUIRE, n, NEXT);
    list.push_back(lock_request(OP_RELEASE, n, OWNER));
    want.push_back(ST_RELEASED);
    if (kind == 2 || kind == 5) begin
      list.push_back(late);
      want.push_back(WAITS);
    end
    list.push_back(lock_request(OP_RELEASE, n, FIRST));
    want.push_back(ST_RELEASED);
    case (kind)
      3, 5: begin
        list.push_back(next);
        want.push_back(WAITS);
        list.push_back(lock_request(OP_TRY, n, OTHER));
        want.push_back(ST_FAILED);
        list.push_back(lock_request(OP_RELEASE, n, FIRST + 1));
        want.push_back(ST_RELEASED);
      end
      4: begin
        list.push_back(lock_request(OP_TRY, n, OTHER));
        want.push_back(ST_FAILED);
        list.push_back(next);
        want.push_back(WAITS);
        list.push_back(lock_request(OP_RELEASE, n, FIRST + 1));
        want.push_back(ST_RELEASED);
      end
      6: begin
        list.push_back(lock_request(OP_RELEASE, n, FIRST + 1));
        want.push_back(ST_RELEASED);
        list.push_back(lock_request(OP_RELEASE, n, FIRST + 2));
        want.push_back(ST_RELEASED);
      end
      7: begin
        list.push_back(lock_request(OP_ACQUIRE, n, FIRST + 1));
        want.push_back(ST_ERR_OWNER);
        list.push_back(lock_request(OP_TRY, n, FIRST));
        want.push_back(ST_FAILED);
        list.push_back(lock_request(OP_RELEASE, n, FIRST + 1));
        want.push_back(ST_RELEASED);
      end
      8: begin
        list.push_back(next);
        want.push_back(ST_GRANTED);
        list.push_back(lock_request(OP_TRY, n, OTHER));
        want.push_back(ST_FAILED);
        list.push_back(lock_request(OP_RELEASE, n, NEXT));
        want.push_back(ST_RELEASED);
      end
      default: ;
    endcase
    send_back_to_back(c, list, what);

    // answers to the burst, then the grants of every waiter it popped
    foreach (list[i]) begin
      if (want[i] != WAITS) begin
        expect_status(list[i], want[i], $sformatf("%s: request %0d", what, i));
      end
    end
    foreach (early_waiters[i]) begin
      expect_status(early_waiters[i], ST_HANDOFF, $sformatf("%s: waiter %0d", what, i));
    end

    // what is left behind the burst
    case (kind)
      0: check_sole_owner(c, n, FIRST + 1, what);
      2: begin
        expect_silence(late, 20, {what, ": late acquire"});
        r = lock_request(OP_RELEASE, n, FIRST + 1);
        send(c, r);
        expect_status(r, ST_RELEASED, {what, ": second waiter releases after its grant"});
        expect_status(late, ST_HANDOFF, {what, ": late acquire"});
        check_sole_owner(c, n, LATE, what);
      end
      5: begin
        expect_status(late, ST_HANDOFF, {what, ": late acquire"});
        expect_silence(next, 20, {what, ": acquire behind the late one"});
        r = lock_request(OP_RELEASE, n, LATE);
        send(c, r);
        expect_status(r, ST_RELEASED, {what, ": late owner releases after its grant"});
        expect_status(next, ST_HANDOFF, {what, ": acquire behind the late one"});
        check_sole_owner(c, n, NEXT, what);
      end
      3, 4: begin
        expect_status(next, ST_HANDOFF, {what, ": acquire queued during the hold"});
        check_sole_owner(c, n, NEXT, what);
      end
      default: check_free(c, n, what);
    endcase
  endtask

  // Each kind runs with the waiters' records in both half orders, with and
  // without other waiters in the slice, once in slice 0 and once in another
  // slice.
  task automatic case_early_release();
    int unsigned start_errors;
    int s;
    int c;
    int n;
    int f;
    string what;
    start_errors = tb_errors;
    set_rsp_ready(100);
    for (int layout = 0; layout < 4; layout++) begin
      for (int kind = 0; kind < 9; kind++) begin
        for (int pass = 0; pass < 2; pass++) begin
          c = (kind + layout + pass) % 2;
          s = (pass == 0) ? 0 : 1 + (kind + 3 * layout) % (SLICES - 1);
          n = lock_at(s, 200 + 9 * layout + kind, cur_seed);
          f = lock_at(s, 300 + 9 * layout + kind, cur_seed);
          what = $sformatf("early release %0d, layout %0d, slice %0d", kind, layout, s);
          if (layout >= 2) begin
            add_fillers(c, f);
          end
          early_release_kind(kind, c, n, layout % 2 == 1, what);
          if (layout >= 2) begin
            remove_fillers(c, f);
          end
          wait_quiet(16);
        end
      end
    end
    case_passed("early releases behind a release that popped", start_errors);
  endtask

  // Kind 2 with half 0 full when the first waiter comes, so that it takes
  // half 1; one record of half 0 is then freed for the second waiter, and
  // the late acquire goes to half 1 again.
  task automatic case_early_release_full_half(int s);
    int unsigned start_errors;
    int fill[$];
    tb_req_t owner;
    tb_req_t list[$];
    tb_req_t r;
    int n;
    string what;
    start_errors = tb_errors;
    what = $sformatf("early release with half 0 full, slice %0d", s);
    n = lock_at(s, 450, cur_seed);
    owner = lock_request(OP_ACQUIRE, n, OWNER);
    send(0, owner);
    expect_status(owner, ST_GRANTED, {what, ": owner"});
    for (int i = 0; i < HALF_RECORDS; i++) begin
      fill.push_back(lock_at(s, 3 * i + 1, cur_seed));
    end
    acquire_all(fill, 2000, ST_GRANTED, {what, ": filler owners"});
    acquire_all(fill, 3000, ST_HANDOFF, {what, ": filler waiters"});
    early_waiters.delete();
    early_waiters.push_back(lock_request(OP_ACQUIRE, n, FIRST));
    send(0, early_waiters[0]);
    expect_silence(early_waiters[0], 20, {what, ": first waiter"});
    release_and_wait(fill[0], 2000, 3000, {what, ": free a record of half 0"});
    early_waiters.push_back(lock_request(OP_ACQUIRE, n, FIRST + 1));
    send(0, early_waiters[1]);
    expect_silence(early_waiters[1], 20, {what, ": second waiter"});

    list.push_back(lock_request(OP_RELEASE, n, OWNER));
    list.push_back(lock_request(OP_ACQUIRE, n, LATE));
    list.push_back(lock_request(OP_RELEASE, n, FIRST));
    send_back_to_back(0, list, what);
    expect_status(list[0], ST_RELEASED, {what, ": owner release"});
    expect_status(early_waiters[0], ST_HANDOFF, {what, ": first waiter"});
    expect_status(list[2], ST_RELEASED, {what, ": first waiter releases before its grant"});
    expect_status(early_waiters[1], ST_HANDOFF, {what, ": second waiter"});
    expect_silence(list[1], 20, {what, ": late acquire"});
    r = lock_request(OP_RELEASE, n, FIRST + 1);
    send(0, r);
    expect_status(r, ST_RELEASED, {what, ": second waiter releases"});
    expect_status(list[1], ST_HANDOFF, {what, ": late acquire"});
    check_sole_owner(0, n, LATE, what);
    drain();
    case_passed(what, start_errors);
  endtask

  task automatic test_directed();
    init_dut(9'h113, DEFAULT_BASE);
    model.set_exact(1);
    case_handoff_records();
    case_back_to_back();
    case_ingress_errors();
    case_owner_identity();
    case_early_release();
    case_early_release_full_half(0);
    case_cross_channel();
    check_error_count("after the directed cases");
    if (!model.all_free()) begin
      tb_error("locks held at the end of the directed run");
    end
  endtask

  // --------------------------------------------------------------------------
  // random traffic

  task automatic test_random();
    bit [8:0] seed;
    bit [63:0] base;
    seed = 9'(rng.below(512));
    base = rng.next() & ~64'h7FFF;
    init_dut(seed, base);
    clear_generator();
    model.set_exact(1);
    for (int k = 0; k < 48; k++) begin
      gen_locks.push_back(lock_at(k % 8, rng.below(512), cur_seed));
      gen_channel[gen_locks[k]] = rng.below(2);
    end
    gen_endpoints = 10;
    gen_error_pct = 6;
    gen_gap_pct = 30;
    gen_max_waiters = 3;
    gen_mode = GEN_RANDOM;
    gen_enable = 2'b11;
    set_rsp_ready(75);
    run_requests(2500);
    set_rsp_ready(25);
    run_requests(800);
    set_rsp_ready(100);
    gen_gap_pct = 0;
    run_requests(1500);
    check_count_read_now("during random traffic");
    gen_enable = 2'b00;
    wait_sent();
    drain();
    check_error_count("after random traffic");
    $display("random: %0d requests accepted, %0d responses, %0d errors", model.accepted, model.responses,
             model.error_responses);
  endtask

  // both channels on the same few locks
  task automatic test_contend();
    int most;
    init_dut(9'h1C7, DEFAULT_BASE);
    clear_generator();
    model.set_exact(0);
    for (int k = 0; k < 3; k++) begin
      gen_locks.push_back(lock_at(k == 2 ? 0 : 6, 10 + k, cur_seed));
      gen_channel[gen_locks[k]] = -1;
    end
    gen_endpoints = 6;
    gen_error_pct = 3;
    gen_gap_pct = 25;
    gen_max_waiters = 3;
    gen_mode = GEN_RANDOM;
    gen_enable = 2'b11;
    set_rsp_ready(80);
    most = 0;
    for (int i = 0; i < 40; i++) begin
      run_requests(100);
      most = (model.hypothesis_count() > most) ? model.hypothesis_count() : most;
    end
    set_rsp_ready(100);
    gen_gap_pct = 0;
    for (int i = 0; i < 10; i++) begin
      run_requests(100);
      most = (model.hypothesis_count() > most) ? model.hypothesis_count() : most;
    end
    gen_enable = 2'b00;
    wait_sent();
    drain();
    check_error_count("after contention");
    $display("contend: %0d requests accepted, at most %0d open interleavings on one lock", model.accepted, most);
  endtask

  // --------------------------------------------------------------------------
  // waiter records

  task automatic acquire_all(int locks[$], int endpoint_base, bit [3:0] want, string what);
    tb_req_t list[$];
    foreach (locks[i]) begin
      list.push_back(lock_request(OP_ACQUIRE, locks[i], endpoint_base + i));
      send(0, list[i]);
    end
    wait_sent();
    if (want == ST_HANDOFF) begin
      wait_edges(40);
      foreach (list[i]) begin
        if (rsp_status.exists(response_key(list[i].endpoint, list[i].tag))) begin
          tb_error($sformatf("%s: endpoint %0d answered %s, expected to wait", what, list[i].endpoint,
                             status_name(rsp_status[response_key(list[i].endpoint, list[i].tag)])));
        end
      end
    end else begin
      foreach (list[i]) begin
        expect_status(list[i], want, what);
      end
    end
  endtask

  task automatic release_and_wait(int lock, int endpoint, int waiter, string what);
    tb_req_t r;
    r = lock_request(OP_RELEASE, lock, endpoint);
    send(0, r);
    expect_status(r, ST_RELEASED, what);
    if (waiter >= 0) begin
      while (!(seen_owner.exists(lock) && seen_owner[lock] == waiter)) begin
        @(posedge core_clk);
        if (core_edge - last_response_edge > 200) begin
          tb_error($sformatf("%s: no hand-off to endpoint %0d", what, waiter));
          return;
        end
      end
    end
  endtask

  // release every owner while both response ports stall for stretches, so
  // that hand-offs meet a full response queue and full landing buffers
  task automatic drain_stalled(output int most, input int limit = 60000);
    longint start;
    int unsigned first_accept;
    most = 0;
    start = core_edge;
    gen_mode = GEN_DRAIN;
    gen_enable = 2'b11;
    while (model.open_requests() != 0 || seen_owner.size() != 0 || !all_sent()) begin
      first_accept = accept_count;
      set_rsp_ready(0);
      wait_edges(24 + rng.below(40));
      most = (int'(accept_count - first_accept) > most) ? int'(accept_count - first_accept) : most;
      set_rsp_ready(100);
      wait_edges(1 + rng.below(6));
      if (core_edge - start > longint'(limit)) begin
        tb_error($sformatf("stalled drain did not finish: %0d requests open, %0d owners seen",
                           model.open_requests(), seen_owner.size()));
        break;
      end
    end
    set_rsp_ready(100);
    drain();
  endtask

  // One slice through full, refused, freed and reused records. Owners hold
  // 136 locks, first waiters fill half 0 and second waiters half 1, so we
  // know from the counts alone when a half is full.
  task automatic busy_slice(int s, output int most_stalled);
    int unsigned start_errors;
    int fill[$];
    int part[$];
    int locks [140];
    tb_req_t x;
    tb_req_t y;
    clear_generator();
    model.set_exact(1);
    for (int i = 0; i < 140; i++) begin
      locks[i] = lock_at(s, 3 * i + 1, cur_seed);
      gen_locks.push_back(locks[i]);
      gen_channel[locks[i]] = 0;
    end
    start_errors = tb_errors;

    // owners, then one waiter on each of 128 locks fills half 0
    fill.delete();
    for (int i = 0; i < 136; i++) begin
      fill.push_back(locks[i]);
    end
    acquire_all(fill, 2000, ST_GRANTED, "owners");
    fill.delete();
    for (int i = 0; i < 128; i++) begin
      fill.push_back(locks[i]);
    end
    acquire_all(fill, 3000, ST_HANDOFF, "first waiters");
    wait_quiet();
    x = lock_request(OP_ACQUIRE, locks[128], 3128);
    send(0, x);
    expect_silence(x, 30, "first waiter with half 0 full takes half 1");

    // with half 1 part full, a third waiter (tail in half 1) is refused and a second is not
    part.delete();
    for (int i = 0; i < 100; i++) begin
      part.push_back(locks[i]);
    end
    acquire_all(part, 4000, ST_HANDOFF, "second waiters");
    x = lock_request(OP_ACQUIRE, locks[0], 5000);
    send(0, x);
    expect_status(x, ST_ERR_BUSY, "third waiter, half 0 full, half 1 free");
    part.delete();
    for (int i = 100; i < 127; i++) begin
      part.push_back(locks[i]);
    end
    acquire_all(part, 4100, ST_HANDOFF, "second waiters, half 0 full");
    x = lock_request(OP_ACQUIRE, locks[129], 5001);
    y = lock_request(OP_ACQUIRE, locks[127], 5002);
    send(0, x);
    send(0, y);
    expect_status(x, ST_ERR_BUSY, "first waiter with both halves full");
    expect_status(y, ST_ERR_BUSY, "second waiter, half 1 full");
    wait_quiet();

    // with half 1 full and two records free in half 0, a waiter whose tail is in half 0 is refused
    release_and_wait(locks[0], 2000, 3000, "free a half 0 record");
    release_and_wait(locks[1], 2001, 3001, "free a half 0 record");
    x = lock_request(OP_ACQUIRE, locks[130], 5003);
    y = lock_request(OP_ACQUIRE, locks[130], 5004);
    send(0, x);
    send(0, y);
    expect_silence(x, 30, "first waiter takes half 0");
    expect_status(y, ST_ERR_BUSY, "second waiter, half 1 full, half 0 free");
    case_passed($sformatf("slice %0d: ERR_BUSY exactly when the half without the tail is full", s), start_errors);

    // one free record left in half 0, taken by back-to-back acquires
    start_errors = tb_errors;
    x = lock_request(OP_ACQUIRE, locks[2], 5005);
    y = lock_request(OP_ACQUIRE, locks[3], 5006);
    send(0, x);
    send(0, y);
    expect_silence(x, 30, "two locks, one record: first");
    expect_status(y, ST_ERR_BUSY, "two locks, one record: second");
    release_and_wait(locks[4], 2004, 3004, "free a half 0 record");
    x = lock_request(OP_ACQUIRE, locks[4], 5007);
    y = lock_request(OP_ACQUIRE, locks[4], 5008);
    send(0, x);
    send(0, y);
    expect_silence(x, 30, "one lock, one record: first");
    expect_status(y, ST_ERR_BUSY, "one lock, one record: second");
    wait_quiet();
    case_passed($sformatf("slice %0d: R3 with one free record", s), start_errors);

    // a first waiter takes half 0, else half 1
    start_errors = tb_errors;
    release_and_wait(locks[5], 2005, 3005, "free a half 0 record");
    wait_edges(20);
    release_and_wait(locks[5], 3005, 4005, "free a half 1 record");
    x = lock_request(OP_ACQUIRE, locks[131], 5009);
    send(0, x);
    expect_silence(x, 30, "first waiter fills half 0");
    x = lock_request(OP_ACQUIRE, locks[132], 5010);
    send(0, x);
    expect_silence(x, 30, "first waiter with half 0 full fills half 1");
    y = lock_request(OP_ACQUIRE, locks[133], 5011);
    send(0, y);
    expect_status(y, ST_ERR_BUSY, "first waiter with both halves full");
    wait_quiet();
    case_passed($sformatf("slice %0d: first waiter with half 0 full", s), start_errors);

    // Three records freed in each half, low, middle and top, are taken
    // again, and the next waiter of each half is refused.
    start_errors = tb_errors;
    release_and_wait(locks[40], 2040, 3040, "free a half 0 record");
    release_and_wait(locks[127], 2127, 3127, "free a half 0 record");
    release_and_wait(locks[9], 2009, 3009, "free a half 0 record");
    release_and_wait(locks[40], 3040, 4040, "free a half 1 record");
    release_and_wait(locks[9], 3009, 4009, "free a half 1 record");
    release_and_wait(locks[128], 2128, 3128, "free a half 1 record");
    part.delete();
    for (int i = 10; i < 13; i++) begin
      part.push_back(locks[i]);
    end
    acquire_all(part, 6010, ST_HANDOFF, "third waiters reuse half 0");
    x = lock_request(OP_ACQUIRE, locks[13], 6013);
    send(0, x);
    expect_status(x, ST_ERR_BUSY, "third waiter with half 0 full again");
    part.delete();
    part.push_back(locks[10]);
    part.push_back(locks[11]);
    acquire_all(part, 7010, ST_HANDOFF, "fourth waiters reuse half 1");
    x = lock_request(OP_ACQUIRE, locks[9], 7009);
    y = lock_request(OP_ACQUIRE, locks[12], 7012);
    send(0, x);
    send(0, y);
    expect_silence(x, 30, "first waiter reuses half 1");
    expect_status(y, ST_ERR_BUSY, "fourth waiter with half 1 full again");
    wait_quiet();
    case_passed($sformatf("slice %0d: freed records taken again in both halves", s), start_errors);

    // every waiter is handed the lock in order, with the responses stalled
    start_errors = tb_errors;
    drain_stalled(most_stalled);
    case_passed($sformatf("slice %0d: drain with stalled responses", s), start_errors);
  endtask

  task automatic test_busy();
    int most;
    int most_stalled;
    init_dut(9'h0F3, DEFAULT_BASE);
    most = 0;
    for (int s = 0; s < SLICES; s++) begin
      busy_slice(s, most_stalled);
      most = (most_stalled > most) ? most_stalled : most;
    end
    check_error_count("after the busy run");
    $display("busy: at most %0d requests accepted in one response stall", most);
  endtask

  // --------------------------------------------------------------------------
  // configuration and the error count

  // a full slice under the new seed refuses a lock that the new seed puts there
  task automatic check_placement(bit [8:0] old_seed, int s);
    int unsigned start_errors;
    int fill[$];
    int moved_in;
    int moved_out;
    tb_req_t x;
    tb_req_t y;
    start_errors = tb_errors;
    clear_generator();
    moved_in = -1;
    moved_out = -1;
    for (int i = 0; i < 512 && (moved_in < 0 || moved_out < 0); i++) begin
      if (moved_in < 0 && slice_of(lock_at(s, i, cur_seed), old_seed) != s && i >= 300) begin
        moved_in = lock_at(s, i, cur_seed);
      end
      if (moved_out < 0 && slice_of(lock_at(s, i, old_seed), cur_seed) != s) begin
        moved_out = lock_at(s, i, old_seed);
      end
    end
    for (int i = 0; i < 128; i++) begin
      fill.push_back(lock_at(s, i, cur_seed));
    end
    fill.push_back(moved_in);
    fill.push_back(moved_out);
    foreach (fill[i]) begin
      gen_locks.push_back(fill[i]);
      gen_channel[fill[i]] = 0;
    end
    acquire_all(fill, 2000, ST_GRANTED, "placement owners");
    void'(fill.pop_back());
    void'(fill.pop_back());
    acquire_all(fill, 3000, ST_HANDOFF, "placement first waiters");
    acquire_all(fill, 4000, ST_HANDOFF, "placement second waiters");
    x = lock_request(OP_ACQUIRE, moved_in, 5000);
    y = lock_request(OP_ACQUIRE, moved_out, 5001);
    send(0, x);
    send(0, y);
    expect_status(x, ST_ERR_BUSY, "lock moved into the full slice");
    expect_silence(y, 30, "lock moved out of the full slice");
    drain();
    case_passed($sformatf("new seed moves locks (slice %0d)", s), start_errors);
  endtask

  // Requests whose responses are held at the ports are in the core, even
  // with no lock held, so the block is not idle, a seed write is refused and
  // enable waits for them. We send releases of free locks, which the core
  // serves while disabled and which leave no lock held.
  task automatic case_idle_with_requests(int s);
    int unsigned start_errors;
    tb_req_t first;
    tb_req_t list[$];
    int waited;
    int taken;
    start_errors = tb_errors;
    reg_write(REG_CTRL, 0, 0, "disable");
    wait_status(STATUS_ACTIVE | STATUS_IDLE | STATUS_CORE_RESET, STATUS_IDLE, "disabled and idle");
    model.active_state = ACTIVE_NO;
    set_rsp_ready(0);

    // one response held at the port
    first = lock_request(OP_RELEASE, lock_at(s, 60, cur_seed), 40);
    send(0, first);
    wait_sent();
    wait_edges(100);
    reg_check(REG_STATUS, 0, 0, "STATUS with one response held");
    reg_write(REG_SEED, 32'h0AB, 1, "SEED with one response held");

    // requests into one slice until ready stays low
    for (int i = 0; i < 64; i++) begin
      list.push_back(lock_request(OP_RELEASE, lock_at(s, 61 + i, cur_seed), 41));
      send(0, list[i]);
    end
    waited = 0;
    while (!all_sent() && waited < 64) begin
      @(posedge core_clk);
      waited = (core_edge - last_accept_edge > 1) ? waited + 1 : 0;
    end
    taken = 0;
    foreach (list[i]) begin
      taken += accept_edge.exists(response_key(list[i].endpoint, list[i].tag)) ? 1 : 0;
    end
    $display("idle check: %0d of %0d requests accepted into slice %0d with the responses held", taken + 1,
             list.size() + 1, s);
    if (taken + 1 != HELD_RELEASES) begin
      tb_error($sformatf("%0d releases accepted into slice %0d with the responses held, expected %0d", taken + 1, s,
                         HELD_RELEASES));
    end
    reg_check(REG_STATUS, 0, 0, "STATUS with requests waiting in a slice");
    reg_write(REG_SEED, 32'h0AB, 1, "SEED with requests waiting in a slice");
    reg_write(REG_CTRL, 1, 0, "enable with requests waiting in a slice");
    wait_edges(200);
    reg_check(REG_STATUS, 0, 0, "STATUS while enable waits for the requests");

    set_rsp_ready(100);
    expect_status(first, ST_ERR_NOT_HELD, "held release");
    foreach (list[i]) begin
      expect_status(list[i], ST_ERR_NOT_HELD, "held release");
    end
    wait_status(STATUS_ACTIVE | STATUS_IDLE, STATUS_ACTIVE | STATUS_IDLE, "active once the responses have left");
    model.active_state = ACTIVE_YES;
    reg_check(REG_SEED, 32'h02D, 0, "SEED unchanged after the refused writes");
    case_passed("not idle while requests wait", start_errors);
  endtask

  // With both response ready lines low, send try-acquires of a lock that
  // another endpoint holds on the given channels until ready stays low. Each
  // is answered with FAILED and changes nothing. Each channel has its own
  // lock, since the model keeps exact order only within a channel.
  task automatic fill_held_back(int locks[2], bit [1:0] channels, int want, string what);
    tb_req_t list[$];
    int unsigned first_accept;
    int waited;
    set_rsp_ready(0);
    first_accept = accept_count;
    for (int i = 0; i < 64; i++) begin
      for (int c = 0; c < 2; c++) begin
        if (channels[c]) begin
          list.push_back(lock_request(OP_TRY, locks[c], 52));
          send(c, list[list.size() - 1]);
        end
      end
    end
    waited = 0;
    while (waited < 64) begin
      @(posedge core_clk);
      waited = (core_edge - last_accept_edge > 1) ? waited + 1 : 0;
    end
    $display("held back: %0d try-acquires accepted on channels %b", accept_count - first_accept, channels);
    if (int'(accept_count - first_accept) != want) begin
      tb_error($sformatf("%s: %0d try-acquires accepted with the responses held, expected %0d", what,
                         accept_count - first_accept, want));
    end
    set_rsp_ready(100);
    foreach (list[i]) begin
      expect_status(list[i], ST_FAILED, what);
    end
    wait_quiet();
  endtask

  task automatic case_held_back(int s);
    int unsigned start_errors;
    tb_req_t r;
    int locks[2];
    start_errors = tb_errors;
    for (int c = 0; c < 2; c++) begin
      locks[c] = lock_at(s, 70 + c, cur_seed);
      r = lock_request(OP_ACQUIRE, locks[c], 50);
      send(c, r);
      expect_status(r, ST_GRANTED, "owner before the responses are held");
    end
    wait_quiet();
    fill_held_back(locks, 2'b01, HELD_ONE_CHANNEL, "one channel");
    fill_held_back(locks, 2'b10, HELD_ONE_CHANNEL, "the other channel");
    fill_held_back(locks, 2'b11, HELD_TWO_CHANNELS, "both channels");
    for (int c = 0; c < 2; c++) begin
      r = lock_request(OP_RELEASE, locks[c], 50);
      send(c, r);
      expect_status(r, ST_RELEASED, "owner after the responses were held");
    end
    case_passed("requests held back in one slice", start_errors);
  endtask

  task automatic test_config();
    int unsigned start_errors;
    tb_req_t r;
    tb_req_t w;
    int n;
    int n2;
    bit [8:0] seed1;
    bit [11:0] unmapped [6];
    unmapped = '{12'h018, 12'h01C, 12'h020, 12'h100, 12'h7F8, 12'hFFC};
    init_dut(9'h02D, DEFAULT_BASE);
    model.set_exact(1);

    start_errors = tb_errors;
    reg_check(REG_STATUS, STATUS_IDLE | STATUS_ACTIVE, 0, "STATUS when enabled and idle");
    reg_check(REG_CTRL, 1, 0, "CTRL");
    reg_check(REG_SEED, 32'h02D, 0, "SEED");
    reg_check(REG_BASE_LO, DEFAULT_BASE[31:0], 0, "BASE_LO");
    reg_check(REG_BASE_HI, DEFAULT_BASE[63:32], 0, "BASE_HI");
    reg_check(REG_ERR_COUNT, 0, 0, "ERR_COUNT");
    reg_write(REG_SEED, 32'h155, 1, "SEED while enabled");
    reg_write(REG_BASE_LO, 32'h1234_8000, 1, "BASE_LO while enabled");
    reg_write(REG_BASE_HI, 32'h5555_AAAA, 1, "BASE_HI while enabled");
    reg_write(REG_SEED | 12'h2, 32'h155, 1, "SEED with paddr[1:0] set, while enabled");
    reg_check(REG_SEED, 32'h02D, 0, "SEED unchanged");
    reg_check(REG_BASE_LO, DEFAULT_BASE[31:0], 0, "BASE_LO unchanged");
    reg_check(REG_BASE_HI, DEFAULT_BASE[63:32], 0, "BASE_HI unchanged");
    reg_write(REG_STATUS, 32'hFFFF_FFFF, 1, "STATUS is read-only");
    reg_write(REG_ERR_COUNT, 32'h55, 1, "ERR_COUNT is read-only");
    reg_check(REG_ERR_COUNT, 0, 0, "ERR_COUNT unchanged");
    foreach (unmapped[i]) begin
      reg_check(unmapped[i], 0, 1, "unmapped read");
      reg_write(unmapped[i], 32'hFFFF_FFFF, 1, "unmapped write");
    end
    reg_check(REG_CTRL | 12'h3, 1, 0, "CTRL with paddr[1:0] set");
    reg_check(REG_STATUS | 12'h1, STATUS_IDLE | STATUS_ACTIVE, 0, "STATUS with paddr[1:0] set");
    reg_check(REG_CTRL, 1, 0, "CTRL unchanged");
    case_passed("registers while enabled", start_errors);

    case_idle_with_requests(0);
    case_held_back(5);

    // errors in priority order while disabled, and releases still served
    start_errors = tb_errors;
    reg_write(REG_CTRL, 0, 0, "disable");
    wait_status(STATUS_ACTIVE, 0, "disable");
    model.active_state = ACTIVE_NO;
    n = lock_at(1, 33, cur_seed);
    r = lock_request(OP_ACQUIRE, n, 20);
    send(0, r);
    expect_status(r, ST_ERR_DISABLED, "acquire while disabled");
    r = lock_request(OP_TRY, n, 20);
    send(0, r);
    expect_status(r, ST_ERR_DISABLED, "try-acquire while disabled");
    r = make_request(OP_ACQUIRE, lock_address(cur_base, n) ^ 64'h10_0000, 20);
    send(0, r);
    expect_status(r, ST_ERR_REGION, "out of region while disabled");
    r = make_request(OP_TRY, lock_address(cur_base, n) | 64'h4, 20);
    send(0, r);
    expect_status(r, ST_ERR_ALIGN, "misaligned while disabled");
    r = make_request(4'd9, lock_address(cur_base, n), 20);
    send(0, r);
    expect_status(r, ST_ERR_OPCODE, "unknown opcode while disabled");
    r = lock_request(OP_RELEASE, n, 20);
    send(0, r);
    expect_status(r, ST_ERR_NOT_HELD, "release while disabled");
    wait_status(STATUS_IDLE | STATUS_ACTIVE | STATUS_CORE_RESET, STATUS_IDLE, "idle and disabled");
    reg_write(REG_SEED, 32'hFFFF_FFFF, 0, "SEED while disabled and idle");
    reg_check(REG_SEED, 32'h1FF, 0, "SEED field");
    reg_write(REG_BASE_LO, 32'hFFFF_FFFF, 0, "BASE_LO while disabled and idle");
    reg_check(REG_BASE_LO, 32'hFFFF_8000, 0, "BASE_LO field");
    reg_write(REG_BASE_LO, DEFAULT_BASE[31:0], 0, "BASE_LO restore");
    seed1 = 9'h16A;
    reg_write(REG_SEED, 32'(seed1), 0, "new seed");
    reg_write(REG_CTRL, 32'hFFFF_FFFF, 0, "enable with every bit set");
    reg_check(REG_CTRL, 1, 0, "CTRL field");
    wait_status(STATUS_ACTIVE, STATUS_ACTIVE, "enable with a new seed");
    model.set_copies(seed1, DEFAULT_BASE);
    model.active_state = ACTIVE_YES;
    cur_seed = seed1;
    case_passed("disabled block and field widths", start_errors);

    check_placement(9'h02D, 3);

    // a seed write with a lock held is refused, and re-enable waits for the owners
    start_errors = tb_errors;
    n = lock_at(2, 44, cur_seed);
    n2 = lock_at(7, 45, cur_seed);
    r = lock_request(OP_ACQUIRE, n, 5);
    send(0, r);
    expect_status(r, ST_GRANTED, "owner before disable");
    w = lock_request(OP_ACQUIRE, n, 6);
    send(0, w);
    expect_silence(w, 30, "waiter before disable");
    reg_write(REG_CTRL, 0, 0, "disable with a lock held");
    wait_status(STATUS_ACTIVE | STATUS_IDLE, 0, "disabled, lock held");
    model.active_state = ACTIVE_NO;
    reg_write(REG_SEED, 32'h0AB, 1, "SEED with a lock held");
    reg_write(REG_BASE_HI, 32'h1, 1, "BASE_HI with a lock held");
    reg_check(REG_SEED, 32'(seed1), 0, "SEED unchanged with a lock held");
    r = lock_request(OP_ACQUIRE, n2, 7);
    send(0, r);
    expect_status(r, ST_ERR_DISABLED, "acquire while disabled, lock held");
    reg_write(REG_CTRL, 1, 0, "enable with a lock held");
    wait_edges(300);
    reg_check(REG_STATUS, 0, 0, "STATUS while the core waits for its owners");
    r = lock_request(OP_TRY, n2, 7);
    send(0, r);
    expect_status(r, ST_ERR_DISABLED, "try-acquire while the core waits for its owners");
    r = lock_request(OP_RELEASE, n, 5);
    send(0, r);
    expect_status(r, ST_RELEASED, "owner releases while not active");
    expect_status(w, ST_HANDOFF, "waiter granted while not active");
    r = lock_request(OP_RELEASE, n, 6);
    send(0, r);
    expect_status(r, ST_RELEASED, "new owner releases");
    wait_status(STATUS_ACTIVE | STATUS_IDLE, STATUS_ACTIVE | STATUS_IDLE, "active once idle");
    model.active_state = ACTIVE_YES;
    r = lock_request(OP_ACQUIRE, n, 8);
    send(0, r);
    expect_status(r, ST_GRANTED, "acquire after re-enable");
    r = lock_request(OP_RELEASE, n, 8);
    send(0, r);
    expect_status(r, ST_RELEASED, "release after re-enable");
    case_passed("seed write with a lock held, re-enable", start_errors);

    // APB reset alone with a lock held and a waiter
    start_errors = tb_errors;
    r = lock_request(OP_ACQUIRE, n, 5);
    send(0, r);
    expect_status(r, ST_GRANTED, "owner before APB reset");
    w = lock_request(OP_ACQUIRE, n, 6);
    send(0, w);
    expect_silence(w, 30, "waiter before APB reset");
    wait_quiet();
    apb_reset_assert();
    #(MIN_RESET_NS);
    apb_reset_release();
    reg_check(REG_CTRL, 0, 0, "CTRL after APB reset");
    reg_check(REG_SEED, 0, 0, "SEED after APB reset");
    reg_check(REG_BASE_LO, 0, 0, "BASE_LO after APB reset");
    reg_check(REG_BASE_HI, 0, 0, "BASE_HI after APB reset");
    check_error_count("ERR_COUNT survives an APB reset");
    wait_status(STATUS_ACTIVE | STATUS_IDLE, 0, "not active after APB reset");
    model.active_state = ACTIVE_NO;
    r = lock_request(OP_ACQUIRE, n2, 7);
    send(0, r);
    expect_status(r, ST_ERR_DISABLED, "acquire after APB reset");
    reg_write(REG_CTRL, 1, 0, "enable after APB reset, lock held");
    wait_edges(300);
    reg_check(REG_STATUS, 0, 0, "STATUS while the core waits after APB reset");
    r = lock_request(OP_RELEASE, n, 5);
    send(0, r);
    expect_status(r, ST_RELEASED, "owner releases after APB reset");
    expect_status(w, ST_HANDOFF, "waiter survives APB reset");
    r = lock_request(OP_RELEASE, n, 6);
    send(0, r);
    expect_status(r, ST_RELEASED, "waiter releases after APB reset");
    // the core now takes the reset values of seed and base
    wait_status(STATUS_ACTIVE | STATUS_IDLE, STATUS_ACTIVE | STATUS_IDLE, "active with reset copies");
    model.set_copies(0, 0);
    model.active_state = ACTIVE_YES;
    r = make_request(OP_ACQUIRE, lock_address(cur_base, n), 9);
    send(0, r);
    expect_status(r, ST_ERR_REGION, "old base after the core took reset copies");
    cur_seed = 0;
    cur_base = 0;
    r = lock_request(OP_ACQUIRE, n, 9);
    send(0, r);
    expect_status(r, ST_GRANTED, "base 0 after the core took reset copies");
    r = lock_request(OP_RELEASE, n, 9);
    send(0, r);
    expect_status(r, ST_RELEASED, "base 0 release");
    case_passed("APB reset alone with a lock held", start_errors);

    configure(seed1, DEFAULT_BASE);

    // error count, two in one cycle
    start_errors = tb_errors;
    two_error_edges = 0;
    for (int i = 0; i < 12; i++) begin
      r = make_request(4'd0, lock_address(cur_base, n), 30);
      w = make_request(4'd15, lock_address(cur_base, n), 31);
      send(0, r);
      send(1, w);
      wait_edges(i % 3);
    end
    wait_quiet();
    if (two_error_edges == 0) begin
      tb_error("no cycle with two error responses was produced");
    end
    check_error_count("after paired errors");
    $display("ERR_COUNT: %0d cycles with two error responses", two_error_edges);
    case_passed("error count", start_errors);

    u_slice_ports.run_checks();
  endtask

  // --------------------------------------------------------------------------
  // activation while acquires and try-acquires keep arriving

  // Channel 1 polls with the other opcode, so that both kinds meet the
  // stopped core.
  localparam bit [3:0] POLL_OP = OP_ACQUIRE;
  localparam int POLL_ENDPOINT = 820;

  // worst figures
  int worst_active_apb;
  real worst_active_after_release;
  int worst_ready_low;

  // edge times in ps
  function automatic longint core_edge_ps(longint n);
    return longint'(CORE_PHASE_NS * 1000.0) + (n - 1) * longint'(core_period_ps);
  endfunction

  function automatic longint apb_edge_ps(longint k);
    return longint'(APB_PHASE_NS * 1000.0) + (k - 1) * longint'(APB_PERIOD_PS);
  endfunction

  function automatic void start_watch();
    for (int c = 0; c < 2; c++) begin
      ready_low_run[c] = 0;
      spell_first[c].delete();
      spell_last[c].delete();
    end
    spell_longest = 0;
    held_watch = HELD_OFF;
    held_low_edges = 0;
    held_longest = 0;
    ready_watch = 1;
  endfunction

  function automatic void stop_watch();
    for (int c = 0; c < 2; c++) begin
      if (ready_low_run[c] != 0) begin
        close_spell(c);
      end
    end
    ready_watch = 0;
    held_watch = HELD_OFF;
    worst_ready_low = (spell_longest > worst_ready_low) ? spell_longest : worst_ready_low;
  endfunction

  function automatic apb_txn queue_status_read();
    apb_txn t;
    t = new;
    t.addr = REG_STATUS;
    apb_queue.push_back(t);
    return t;
  endfunction

  // One read stays queued behind the one on the bus, so the reads complete
  // at every second APB edge.
  task automatic read_until_active(int most, string what, output longint first_done, output longint first_active);
    apb_txn cur;
    apb_txn next;
    first_done = -1;
    first_active = -1;
    cur = queue_status_read();
    next = queue_status_read();
    for (int i = 0; i < most; i++) begin
      while (!cur.done) begin
        @(posedge apb_clk);
      end
      if (cur.slverr) begin
        tb_error($sformatf("%s: STATUS read gave pslverr", what));
      end
      if (i == 0) begin
        first_done = cur.done_edge;
      end else if (cur.done_edge != first_done + 2 * i) begin
        tb_error($sformatf("%s: bench: STATUS read %0d completed at APB edge %0d, not back to back from %0d", what, i,
                           cur.done_edge, first_done));
      end
      if ((cur.rdata & STATUS_ACTIVE) != 0) begin
        first_active = cur.done_edge;
        break;
      end
      cur = next;
      next = queue_status_read();
    end
    wait_apb_idle();
  endtask

  // The reads follow the write back to back, so one completes exactly 20
  // APB cycles after it.
  task automatic timed_enable(string what, output int cycles);
    apb_txn w;
    longint first_done;
    longint first_active;
    w = new;
    w.write = 1;
    w.addr = REG_CTRL;
    w.wdata = 1;
    apb_queue.push_back(w);
    read_until_active(200, what, first_done, first_active);
    if (w.slverr) begin
      tb_error($sformatf("%s: CTRL write gave pslverr", what));
    end
    reg_enable = 1;
    if (first_done != w.done_edge + 2) begin
      tb_error($sformatf("%s: bench: the first STATUS read completed at APB edge %0d, the write at %0d", what,
                         first_done, w.done_edge));
    end
    if (first_active < 0) begin
      cycles = -1;
      tb_error($sformatf("%s: STATUS.active still 0 %0d APB cycles after the edge that completed the enable write (bound %0d)",
                         what, 400, ACTIVE_APB_CYCLES));
      return;
    end
    cycles = int'(first_active - w.done_edge);
    if (cycles > ACTIVE_APB_CYCLES) begin
      tb_error($sformatf("%s: STATUS.active read 1 first %0d APB cycles after the edge that completed the enable write (bound %0d)",
                         what, cycles, ACTIVE_APB_CYCLES));
    end
    worst_active_apb = (cycles > worst_active_apb) ? cycles : worst_active_apb;
  endtask

  // The reads are placed so that one completes at the last APB edge within
  // the bound from a core edge.
  task automatic timed_active_after(longint from_edge, string what, output real cycles);
    longint from_ps;
    longint deadline;
    longint first_done;
    longint first_active;
    from_ps = core_edge_ps(from_edge);
    deadline = (from_ps + longint'(ACTIVE_APB_CYCLES) * longint'(APB_PERIOD_PS) - apb_edge_ps(1)) / longint'(APB_PERIOD_PS) + 1;
    wait_apb_idle();
    @(posedge apb_clk);
    if ((deadline - apb_edge) % 2 != 0) begin
      @(posedge apb_clk);
    end
    read_until_active(200, what, first_done, first_active);
    if (first_done > deadline || (deadline - first_done) % 2 != 0) begin
      tb_error($sformatf("%s: bench: no STATUS read completed at APB edge %0d, the bound", what, deadline));
    end
    if (first_active < 0) begin
      cycles = -1.0;
      tb_error($sformatf("%s: STATUS.active still 0 %0d APB cycles after the edge at which the last release's response left (bound %0d)",
                         what, 400, ACTIVE_APB_CYCLES));
      return;
    end
    cycles = real'(apb_edge_ps(first_active) - from_ps) / real'(APB_PERIOD_PS);
    if (first_active > deadline) begin
      tb_error($sformatf("%s: STATUS.active read 1 first %0.1f APB cycles after the edge at which the last release's response left (bound %0d)",
                         what, cycles, ACTIVE_APB_CYCLES));
    end
    worst_active_after_release = (cycles > worst_active_after_release) ? cycles : worst_active_after_release;
  endtask

  task automatic wait_accept(tb_req_t r, int most, string what);
    bit [31:0] key;
    longint from;
    key = response_key(r.endpoint, r.tag);
    from = core_edge;
    while (!accept_edge.exists(key)) begin
      @(posedge core_clk);
      if (core_edge - from > longint'(most)) begin
        tb_error($sformatf("%s: not accepted within %0d core cycles", what, most));
        return;
      end
    end
  endtask

  task automatic stop_core(string what);
    reg_write(REG_CTRL, 0, 0, {what, ": disable"});
    wait_status(STATUS_ACTIVE, 0, {what, ": disable"});
    model.active_state = ACTIVE_NO;
  endtask

  // copies with no request arriving
  task automatic load_copies(bit [8:0] seed, bit [63:0] base, string what);
    int cycles;
    if (reg_enable) begin
      stop_core(what);
    end
    wait_status(STATUS_ACTIVE | STATUS_IDLE | STATUS_CORE_RESET, STATUS_IDLE, {what, ": idle before the copies"});
    reg_write(REG_SEED, 32'(seed), 0, {what, ": SEED"});
    reg_write(REG_BASE_LO, base[31:0], 0, {what, ": BASE_LO"});
    reg_write(REG_BASE_HI, base[63:32], 0, {what, ": BASE_HI"});
    timed_enable({what, ", no request"}, cycles);
    if (cycles < 0) begin
      wait_status(STATUS_ACTIVE, STATUS_ACTIVE, {what, ": enable"});
    end
    model.set_copies(seed, base);
    model.active_state = ACTIVE_YES;
    cur_seed = seed;
    cur_base = {base[63:15], 15'd0};
    if (cycles >= 0) begin
      $display("%s: active %0d APB cycles after the enable write with no request", what, cycles);
    end
  endtask

  // polls, a lock and endpoint per channel
  function automatic void start_polls(bit [1:0] channels, int gap);
    for (int c = 0; c < 2; c++) begin
      poll_lock[c] = lock_at(2 + 4 * c, 400 + c, cur_seed);
      poll_endpoint[c] = POLL_ENDPOINT + c;
      poll_op[c] = (c == 0) ? POLL_OP : ((POLL_OP == OP_ACQUIRE) ? OP_TRY : OP_ACQUIRE);
      poll_gap[c] = gap;
      poll_sent[c].delete();
      gen_channel[poll_lock[c]] = c;
    end
    gen_mode = GEN_POLL;
    gen_enable = channels;
  endfunction

  // The answers switch once from stopped to served, across a spell of
  // ready low in which the core took its copies.
  function automatic void check_poll_answers(int c, string what, output int stopped_count, output int served_count);
    bit [31:0] key;
    bit [3:0] status;
    bit stopped;
    longint last_stopped;
    longint first_served;
    bit spell_between;
    stopped_count = 0;
    served_count = 0;
    last_stopped = -1;
    first_served = -1;
    for (int i = 0; i < poll_sent[c].size(); i++) begin
      key = response_key(poll_sent[c][i].endpoint, poll_sent[c][i].tag);
      if (!rsp_status.exists(key) || !accept_edge.exists(key)) begin
        tb_error($sformatf("%s: channel %0d poll %0d has no response", what, c, i));
        continue;
      end
      status = rsp_status[key];
      stopped = (status == ST_ERR_DISABLED || status == ST_FAILED);
      if (!stopped && status != ST_GRANTED && status != ST_ERR_OWNER) begin
        tb_error($sformatf("%s: channel %0d poll %0d got %s", what, c, i, status_name(status)));
      end
      if (stopped) begin
        stopped_count++;
        last_stopped = accept_edge[key];
        if (first_served >= 0) begin
          tb_error($sformatf("%s: channel %0d poll %0d accepted at edge %0d got %s after polls had been served", what,
                             c, i, accept_edge[key], status_name(status)));
        end
      end else begin
        served_count++;
        if (first_served < 0) begin
          first_served = accept_edge[key];
        end
      end
    end
    if (stopped_count == 0 || served_count == 0) begin
      tb_error($sformatf("%s: channel %0d: %0d polls met the stopped core and %0d were served", what, c, stopped_count,
                         served_count));
      return;
    end
    spell_between = 0;
    for (int k = 0; k < spell_first[c].size(); k++) begin
      if (spell_first[c][k] > last_stopped && spell_last[c][k] < first_served) begin
        spell_between = 1;
      end
    end
    if (!spell_between) begin
      tb_error($sformatf("%s: channel %0d: ready never low between the last poll met stopped (edge %0d) and the first served (edge %0d)",
                         what, c, last_stopped, first_served));
    end
  endfunction

  // after a miss, so that later answers are still checked
  task automatic active_without_polls(bit [1:0] channels, string what);
    gen_enable = 2'b00;
    wait_status(STATUS_ACTIVE, STATUS_ACTIVE, {what, ": enable with the polls paused"});
    gen_enable = channels;
  endtask

  // answers checked, poll locks released
  task automatic finish_polls(string what);
    int stopped_count;
    int served_count;
    gen_enable = 2'b00;
    wait_sent();
    wait_quiet();
    stop_watch();
    for (int c = 0; c < 2; c++) begin
      if (poll_sent[c].size() != 0) begin
        check_poll_answers(c, what, stopped_count, served_count);
        $display("%s: channel %0d: %0d polls met the stopped core, %0d were served", what, c, stopped_count,
                 served_count);
      end
    end
    drain();
    clear_generator();
  endtask

  function automatic void report_spells(string what);
    $display("%s: longest spell of req ready low %0d core cycles (bound %0d), %0d spells", what, spell_longest,
             ready_low_limit(), spell_first[0].size() + spell_first[1].size());
  endfunction

  // enable with no lock held
  task automatic enable_with_polls(bit [1:0] channels, string what);
    int cycles;
    timed_enable(what, cycles);
    if (cycles < 0) begin
      active_without_polls(channels, what);
      return;
    end
    $display("%s: active %0d APB cycles after the enable write (bound %0d)", what, cycles, ACTIVE_APB_CYCLES);
  endtask

  // Endpoint 5 holds the lock and 6 waits. The bound counts from the edge
  // at which the response to 6's release leaves.
  task automatic enable_with_lock_held(int n, tb_req_t waiter, bit [1:0] channels, string what);
    tb_req_t r;
    real cycles;
    held_watch = HELD_WAITING;
    reg_write(REG_CTRL, 1, 0, {what, ": enable with the lock held"});
    wait_edges(300);
    reg_check(REG_STATUS, 0, 0, {what, ": STATUS while the lock is held"});
    held_watch = HELD_RELEASING;
    if (held_low_edges != 0) begin
      tb_error($sformatf("%s: req ready low at %0d edges while the core waited for the owner", what, held_low_edges));
    end
    for (int k = 0; k < 2; k++) begin
      r = lock_request(OP_RELEASE, n, 5 + k);
      send(1, r);
      wait_accept(r, 8, $sformatf("%s: release by endpoint %0d", what, 5 + k));
      expect_status(r, ST_RELEASED, $sformatf("%s: endpoint %0d releases while not active", what, 5 + k));
      if (k == 0) begin
        expect_status(waiter, ST_HANDOFF, {what, ": waiter granted while not active"});
        wait_edges(20);
      end
    end
    held_watch = HELD_OFF;
    if (held_longest > HANDOFF_READY_LOW) begin
      tb_error($sformatf("%s: req ready low for %0d core cycles while the lock was held (at most %0d for a hand-off)",
                         what, held_longest, HANDOFF_READY_LOW));
    end
    timed_active_after(rsp_edge[response_key(r.endpoint, r.tag)], what, cycles);
    if (cycles < 0.0) begin
      active_without_polls(channels, what);
      return;
    end
    $display("%s: active %0.1f APB cycles after the last release's response left (bound %0d)", what, cycles,
             ACTIVE_APB_CYCLES);
  endtask

  // The slices are idle but the ports hold the responses, so each drain
  // times out with ready high again.
  task automatic enable_with_responses_held(string what);
    tb_req_t r;
    tb_req_t a;
    int spells;
    int longest;
    set_rsp_ready(0);
    r = lock_request(OP_RELEASE, lock_at(6, 420, cur_seed), 7);
    a = lock_request(OP_ACQUIRE, lock_at(1, 421, cur_seed), 8);
    send(0, r);
    send(1, a);
    wait_sent();
    wait_edges(20);
    start_watch();
    reg_write(REG_CTRL, 1, 0, {what, ": enable with the responses held"});
    wait_edges(400);
    reg_check(REG_STATUS, 0, 0, {what, ": STATUS while the responses are held"});
    spells = 0;
    longest = 0;
    for (int c = 0; c < 2; c++) begin
      spells += spell_first[c].size();
      longest = (ready_low_run[c] > longest) ? ready_low_run[c] : longest;
      for (int k = 0; k < spell_first[c].size(); k++) begin
        longest = (int'(spell_last[c][k] - spell_first[c][k]) + 1 > longest) ?
                  int'(spell_last[c][k] - spell_first[c][k]) + 1 : longest;
      end
    end
    $display("%s: %0d spells of req ready low ended while the responses were held, longest %0d core cycles", what,
             spells, longest);
    if (spells < 4) begin
      tb_error($sformatf("%s: ready fell and rose again only %0d times on the two channels in 400 cycles with the responses held",
                         what, spells));
    end
    if (longest > DRAIN_CORE_CYCLES) begin
      tb_error($sformatf("%s: a drain kept req ready low %0d core cycles with the responses held (bound %0d)", what,
                         longest, DRAIN_CORE_CYCLES));
    end
    set_rsp_ready(100);
    expect_status(r, ST_ERR_NOT_HELD, {what, ": held release"});
    expect_status(a, ST_ERR_DISABLED, {what, ": held poll"});
    wait_status(STATUS_ACTIVE, STATUS_ACTIVE, {what, ": active once the responses have left"});
    model.active_state = ACTIVE_YES;
    stop_watch();
  endtask

  localparam int CASE_POLLS = 0;
  localparam int CASE_HELD_LOCK = 1;
  localparam int CASE_HELD_RESPONSES = 2;
  localparam int ACTIVATION_CASES = 8;

  // activation cases
  function automatic void activation_plan(int k, output int kind, output bit [1:0] channels, output int gap,
                                          output bit [8:0] seed, output bit [63:0] base, output string what);
    kind = CASE_POLLS;
    channels = 2'b01;
    gap = 0;
    seed = 9'h0B1 + 9'(k * 83);
    base = (k % 2 == 0) ? DEFAULT_BASE : 64'h0000_7E21_4C58_0000;
    case (k)
      0: what = "steady polls on channel 0";
      1: begin
        channels = 2'b11;
        what = "steady polls on both channels";
      end
      2: begin
        gap = 6;
        what = "a poll every 7 cycles";
      end
      3: begin
        gap = 1;
        what = "a poll every 2 cycles";
      end
      4: begin
        gap = 2;
        what = "a poll every 3 cycles";
      end
      5: begin
        kind = CASE_HELD_LOCK;
        what = "lock held with a waiter, polls on channel 0";
      end
      6: begin
        kind = CASE_HELD_LOCK;
        channels = 2'b11;
        what = "lock held with a waiter, polls on both channels";
      end
      default: begin
        kind = CASE_HELD_RESPONSES;
        what = "responses held when enable rises";
      end
    endcase
  endfunction

  // Polls start 100 cycles before the enable write.
  task automatic activation_case(int k);
    int unsigned start_errors;
    int kind;
    bit [1:0] channels;
    int gap;
    bit [8:0] seed;
    bit [63:0] base;
    string what;
    int n;
    tb_req_t owner;
    tb_req_t waiter;
    activation_plan(k, kind, channels, gap, seed, base, what);
    start_errors = tb_errors;
    load_copies(seed, base, what);
    if (kind == CASE_HELD_LOCK) begin
      n = lock_at(5, 410, cur_seed);
      gen_channel[n] = 1;
      owner = lock_request(OP_ACQUIRE, n, 5);
      send(1, owner);
      expect_status(owner, ST_GRANTED, {what, ": owner"});
      waiter = lock_request(OP_ACQUIRE, n, 6);
      send(1, waiter);
      expect_silence(waiter, 30, {what, ": waiter"});
    end
    stop_core(what);
    if (kind == CASE_HELD_RESPONSES) begin
      enable_with_responses_held(what);
    end else begin
      start_watch();
      start_polls(channels, gap);
      wait_edges(100);
      model.active_state = ACTIVE_MAYBE;
      if (kind == CASE_POLLS) begin
        enable_with_polls(channels, what);
      end else begin
        enable_with_lock_held(n, waiter, channels, what);
      end
      model.active_state = ACTIVE_YES;
      wait_edges(40);
      finish_polls(what);
    end
    report_spells(what);
    case_passed(what, start_errors);
  endtask

  task automatic test_activation();
    init_dut(9'h0D6, DEFAULT_BASE);
    clear_generator();
    model.set_exact(0);
    for (int k = 0; k < ACTIVATION_CASES; k++) begin
      activation_case(k);
    end
    check_error_count("after the activation cases");
    if (!model.all_free()) begin
      tb_error("locks held at the end of the activation run");
    end
    $display("activation: worst %0d APB cycles from the enable write, %0.1f from the last release's response (bound %0d); longest req ready low %0d core cycles (bound %0d)",
             worst_active_apb, worst_active_after_release, ACTIVE_APB_CYCLES, worst_ready_low, ready_low_limit());
  endtask

  // --------------------------------------------------------------------------
  // resets

  task automatic start_random_traffic(int locks, bit lazy);
    clear_generator();
    model.set_exact(!lazy);
    for (int k = 0; k < locks; k++) begin
      gen_locks.push_back(lock_at(k % 8, 20 + 3 * k, cur_seed));
      gen_channel[gen_locks[k]] = lazy ? -1 : k % 2;
    end
    gen_endpoints = 8;
    gen_error_pct = 6;
    gen_gap_pct = 0;
    gen_mode = GEN_RANDOM;
    gen_enable = 2'b11;
    set_rsp_ready(85);
  endtask

  task automatic test_reset_core();
    int unsigned start_errors;
    int owners [int];
    tb_req_t r;
    tb_req_t list[$];
    apb_txn t;
    real length;
    init_dut(9'h0C3, DEFAULT_BASE);
    for (int round = 0; round < 5; round++) begin
      start_errors = tb_errors;
      start_random_traffic(16, 1);
      wait_edges(300 + rng.below(400));
      owners = seen_owner;
      #(0.05 + 0.001 * rng.below(1000));
      core_reset_assert();
      // only the requests already on the channels go in after the reset
      gen_enable = 2'b00;
      length = (round == 0) ? MIN_RESET_NS : MIN_RESET_NS + rng.below(40);
      if (round == 2) begin
        // a long reset, with STATUS and an ERR_COUNT read while the core is held
        #(100.0);
        wait_status(STATUS_CORE_RESET, STATUS_CORE_RESET, "core_reset while held");
        t = new;
        t.addr = REG_ERR_COUNT;
        apb_run(t);
        if (t.access_cycles != 1 || !t.slverr) begin
          tb_error($sformatf("ERR_COUNT read with the core in reset took %0d access cycles, pslverr %b",
                             t.access_cycles, t.slverr));
        end
        check_count_read(t);
        length = 50.0;
      end
      #(length);
      core_reset_release();
      wait_sent();
      drain();
      clear_generator();
      model.set_exact(1);
      list.delete();
      foreach (owners[n]) begin
        r = lock_request(OP_ACQUIRE, n, 900);
        send(0, r);
        list.push_back(r);
      end
      foreach (list[i]) begin
        expect_status(list[i], ST_GRANTED, "lock free after core reset");
        r = lock_request(OP_RELEASE, int'(list[i].addr[14:3]), 900);
        send(0, r);
        expect_status(r, ST_RELEASED, "release after core reset");
      end
      wait_status(STATUS_IDLE | STATUS_ACTIVE | STATUS_CORE_RESET, STATUS_IDLE | STATUS_ACTIVE, "STATUS after core reset", 10);
      reg_check(REG_CTRL, 1, 0, "CTRL kept over a core reset");
      reg_check(REG_SEED, 32'h0C3, 0, "SEED kept over a core reset");
      reg_check(REG_BASE_LO, DEFAULT_BASE[31:0], 0, "BASE_LO kept over a core reset");
      reg_check(REG_BASE_HI, DEFAULT_BASE[63:32], 0, "BASE_HI kept over a core reset");
      check_error_count("ERR_COUNT after core reset");
      case_passed($sformatf("core reset %0d in traffic (%0d locks were held)", round, owners.size()), start_errors);
    end

    // a core reset with enable low, then traffic in the first ready cycle
    start_errors = tb_errors;
    reg_write(REG_CTRL, 0, 0, "disable");
    wait_status(STATUS_ACTIVE, 0, "disable");
    model.active_state = ACTIVE_NO;
    core_reset_assert();
    #(MIN_RESET_NS);
    r = make_request(OP_ACQUIRE, lock_address(0, 12), 901);
    send(0, r);
    r = make_request(OP_RELEASE, lock_address(0, 12), 902);
    send(1, r);
    r = lock_request(OP_ACQUIRE, 12, 903);
    send(1, r);
    core_reset_release();
    wait_quiet();
    check_error_count("after core reset with enable low");
    configure(9'h0C3, DEFAULT_BASE);
    case_passed("core reset with enable low", start_errors);

    start_random_traffic(16, 0);
    run_requests(600);
    gen_enable = 2'b00;
    wait_sent();
    drain();
    check_error_count("after the core reset run");
  endtask

  task automatic apb_poller();
    apb_txn t;
    while (poll_on) begin
      t = new;
      t.addr = rng.chance(50) ? REG_STATUS : REG_ERR_COUNT;
      apb_queue.push_back(t);
      while (!t.done) begin
        @(posedge apb_clk);
      end
      if (!t.aborted && t.count_window) begin
        check_count_read(t);
      end
      repeat (rng.below(3)) @(posedge apb_clk);
    end
  endtask

  task automatic test_reset_apb();
    int unsigned start_errors;
    init_dut(9'h071, DEFAULT_BASE);
    for (int round = 0; round < 4; round++) begin
      start_errors = tb_errors;
      start_random_traffic(16, 1);
      poll_on = 1;
      fork
        apb_poller();
      join_none
      wait_edges(300 + rng.below(300));
      // in the access phase of a STATUS read, in a setup phase, while an
      // ERR_COUNT read waits, and at a random point
      if (round < 3) begin
        // the master enters a phase just after the edge
        for (int i = 0; i < 400; i++) begin
          @(posedge apb_clk);
          #(0.2);
          if ((round == 0 && apb_phase == 2 && apb_cur.addr == REG_STATUS) ||
              (round == 1 && apb_phase == 1) ||
              (round == 2 && apb_phase == 2 && apb_cur.addr == REG_ERR_COUNT)) begin
            break;
          end
          if (i == 399) begin
            tb_error($sformatf("APB reset %0d: the poller never reached the phase wanted", round));
          end
        end
        #(0.001 * rng.below(9000));
      end else begin
        #(0.05 + 0.001 * rng.below(1000));
      end
      apb_reset_assert();
      poll_on = 0;
      @(posedge apb_clk);
      wait_apb_idle();
      #(MIN_RESET_NS + ((round < 2) ? 0.0 : real'(rng.below(50))));
      apb_reset_release();
      // a transfer in the first cycle after the reset
      reg_check(REG_CTRL, 0, 0, "CTRL in the first cycle after APB reset");
      check_count_read_now("ERR_COUNT survives APB reset");
      // owners release while the core is stopped, then the block is set up again
      wait_edges(30);
      gen_mode = GEN_DRAIN;
      wait_sent();
      drain();
      check_error_count("ERR_COUNT after the drain");
      configure(9'h071, DEFAULT_BASE);
      case_passed($sformatf("APB reset %0d in traffic", round), start_errors);
    end
    start_random_traffic(16, 0);
    run_requests(500);
    gen_enable = 2'b00;
    wait_sent();
    drain();
    check_error_count("after the APB reset run");
  endtask

  // an ERR_COUNT read in traffic, checked against the counts seen at the ports
  task automatic check_count_read_now(string what);
    bit [31:0] data;
    bit err;
    apb_read(REG_ERR_COUNT, data, err);
    if (err) begin
      tb_error($sformatf("%s: pslverr", what));
    end
  endtask

  // kind 0 is the core reset, 1 the APB reset and 2 both
  task automatic pulse_reset(int kind);
    case (kind)
      0: begin
        core_reset_assert();
        #(MIN_RESET_NS - 0.001);
        core_reset_release();
      end
      1: begin
        apb_reset_assert();
        #(MIN_RESET_NS - 0.001);
        apb_reset_release();
      end
      default: reset_both(MIN_RESET_NS);
    endcase
  endtask

  // after a reset in the sweep we configure, then check an acquire, a release, an error and the count
  task automatic recover(string what);
    tb_req_t r;
    wait_status(STATUS_CORE_RESET, 0, {what, ": core out of reset"});
    if (!model.all_free() || model.open_requests() != 0) begin
      start_random_traffic(16, 1);
      gen_enable = 2'b00;
      drain();
    end
    if (reg_enable && reg_seed == 9'h0E2 && {reg_base_hi, reg_base_lo} == DEFAULT_BASE) begin
      wait_status(STATUS_ACTIVE, STATUS_ACTIVE, {what, ": copies after core reset"});
    end else begin
      configure(9'h0E2, DEFAULT_BASE);
    end
    model.set_exact(1);
    r = lock_request(OP_ACQUIRE, 77, 950);
    send(0, r);
    expect_status(r, ST_GRANTED, {what, ": acquire"});
    r = lock_request(OP_RELEASE, 77, 950);
    send(1, r);
    expect_status(r, ST_RELEASED, {what, ": release"});
    r = make_request(4'd6, lock_address(cur_base, 77), 951);
    send(0, r);
    expect_status(r, ST_ERR_OPCODE, {what, ": error"});
    wait_quiet(16);
    check_error_count({what, ": count"});
  endtask

  task automatic test_reset_sweep();
    int unsigned start_errors;
    apb_txn t;
    tb_req_t r;
    longint start;
    int span;
    string kinds [3];
    kinds[0] = "core";
    kinds[1] = "APB";
    kinds[2] = "both";
    init_dut(9'h0E2, DEFAULT_BASE);

    // minimum-length resets from a random point in traffic
    for (int round = 0; round < 6; round++) begin
      start_errors = tb_errors;
      start_random_traffic(16, 1);
      wait_edges(200 + rng.below(300));
      #(0.05 + 0.001 * rng.below(1000));
      gen_enable = 2'b00;
      pulse_reset(round % 3);
      recover($sformatf("%s reset in traffic", kinds[round % 3]));
      case_passed($sformatf("minimum %s reset in traffic", kinds[round % 3]), start_errors);
    end

    // how long a configuration load takes undisturbed
    reg_write(REG_CTRL, 0, 0, "disable");
    wait_status(STATUS_ACTIVE, 0, "disable");
    model.active_state = ACTIVE_NO;
    t = new;
    t.write = 1;
    t.addr = REG_CTRL;
    t.wdata = 1;
    apb_queue.push_back(t);
    while (apb_cur != t) begin
      @(posedge core_clk);
    end
    start = core_edge;
    wait_status(STATUS_ACTIVE, STATUS_ACTIVE, "configuration load");
    reg_enable = 1;
    model.active_state = ACTIVE_YES;
    span = ready_rise_span(start);
    if (span < 0) begin
      tb_error("req ready did not drop while the core took its copies");
      span = int'(core_edge - start);
    end
    $display("configuration load takes %0d core cycles from the CTRL write to ready", span);
    for (int kind = 0; kind < 3; kind++) begin
      start_errors = tb_errors;
      for (int offset = 0; offset <= span + 4; offset++) begin
        reg_write(REG_CTRL, 0, 0, "disable");
        wait_status(STATUS_ACTIVE, 0, "disable");
        model.active_state = ACTIVE_NO;
        t = new;
        t.write = 1;
        t.addr = REG_CTRL;
        t.wdata = 1;
        apb_queue.push_back(t);
        while (apb_cur != t) begin
          @(posedge core_clk);
        end
        wait_edges(offset);
        #(0.05 + 0.001 * rng.below(1000));
        if (kind == 0) begin
          // the write goes on, so the core must take its copies after the reset
          reg_enable = 1;
        end
        pulse_reset(kind);
        if (kind == 0) begin
          r = lock_request(OP_ACQUIRE, 88, 960);
          send(0, r);
          expect_status(r, ST_GRANTED, "first request after core reset in a configuration load");
          r = lock_request(OP_RELEASE, 88, 960);
          send(0, r);
          expect_status(r, ST_RELEASED, "release after core reset in a configuration load");
        end
        while (!t.done) begin
          @(posedge apb_clk);
        end
        recover($sformatf("%s reset %0d cycles into a configuration load", kinds[kind], offset));
      end
      case_passed($sformatf("%s reset swept over a configuration load", kinds[kind]), start_errors);
    end

    // how long an ERR_COUNT read takes undisturbed
    t = new;
    t.addr = REG_ERR_COUNT;
    apb_queue.push_back(t);
    while (apb_cur != t) begin
      @(posedge core_clk);
    end
    start = core_edge;
    while (!t.done) begin
      @(posedge core_clk);
    end
    span = int'(core_edge - start);
    check_count_read(t);
    $display("ERR_COUNT read takes %0d core cycles", span);
    for (int kind = 0; kind < 3; kind++) begin
      start_errors = tb_errors;
      for (int offset = 0; offset <= span + 4; offset++) begin
        r = make_request(4'd12, lock_address(cur_base, 5), 970);
        send(offset % 2, r);
        wait_quiet();
        t = new;
        t.addr = REG_ERR_COUNT;
        apb_queue.push_back(t);
        while (apb_cur != t) begin
          @(posedge core_clk);
        end
        wait_edges(offset);
        #(0.05 + 0.001 * rng.below(1000));
        pulse_reset(kind);
        while (!t.done) begin
          @(posedge apb_clk);
        end
        if (!t.aborted) begin
          check_count_read(t);
        end
        recover($sformatf("%s reset %0d cycles into an ERR_COUNT read", kinds[kind], offset));
      end
      case_passed($sformatf("%s reset swept over an ERR_COUNT read", kinds[kind]), start_errors);
    end
  endtask

  // cycles from start until both readies are back after a drop
  function automatic int ready_rise_span(longint start);
    if (ready_drop_edge >= start && ready_rise_edge > ready_drop_edge) begin
      return int'(ready_rise_edge - start);
    end
    return -1;
  endfunction

  // --------------------------------------------------------------------------

  initial begin : watchdog
    real limit_us;
    string name;
    if (!$value$plusargs("test=%s", name)) begin
      name = "directed";
    end
    limit_us = (name == "reset_sweep") ? 600.0 : 150.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    $display("watchdog: run %s did not finish in %0.0f us of simulated time", test_name, limit_us);
    $display("BENCH FAIL");
    $fatal(1, "watchdog");
  end

  initial begin : main
    model = new;
    verbose = $test$plusargs("verbose");
    model.verbose = verbose;
    seed_arg = 1;
    void'($value$plusargs("seed=%d", seed_arg));
    rng = new(longint'(seed_arg));
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "directed";
    end
    rsp_ready_pct[0] = 100;
    rsp_ready_pct[1] = 100;
    snap_low.push_back(0);
    snap_high.push_back(0);
    single_owner = -1;
    single_waiter = -1;
    clear_generator();
    $display("run %s, seed %0d", test_name, seed_arg);
    case (test_name)
      "workload": test_workload();
      "directed": test_directed();
      "random": test_random();
      "contend": test_contend();
      "busy": test_busy();
      "config": test_config();
      "activation": test_activation();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "reset_sweep": test_reset_sweep();
      default: tb_error($sformatf("unknown run %s", test_name));
    endcase
    if (model.open_requests() != 0) begin
      tb_error($sformatf("%0d requests still open at the end", model.open_requests()));
    end
    $display("%0d requests accepted, %0d responses checked, %0d model states visited, at most %0d kept for one lock",
             model.accepted, model.responses, model.states_visited, model.most_states);
    if (tb_errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d mismatches", tb_errors);
    end
  end

endmodule
