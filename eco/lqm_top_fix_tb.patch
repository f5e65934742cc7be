--- a/tb/lqm_ref_model.sv
+++ b/tb/lqm_ref_model.sv
@@ -30,6 +30,12 @@
     return (longint'(id) << 4) | longint'(status);
   endfunction
 
+  // A try-acquire that meets a core which is not active fails as if the lock
+  // were held, so it is not an error. An acquire is refused.
+  function automatic bit [3:0] stopped_status(bit [3:0] opcode);
+    return (opcode == OP_TRY) ? ST_FAILED : ST_ERR_DISABLED;
+  endfunction
+
   // one possible state of a lock
   class lqm_hyp;
     int applied[2];
@@ -151,6 +157,7 @@
     int slice_open[SLICES][2];
     int next_id;
     int unsigned error_responses;
+    int unsigned stopped_tries;
     int unsigned responses;
     longint states_visited;
     int most_states;
@@ -269,7 +276,7 @@
         return q.id;
       end
       if (r.opcode != OP_RELEASE && active_state == ACTIVE_NO) begin
-        q.early_status = ST_ERR_DISABLED;
+        q.early_status = stopped_status(r.opcode);
         return q.id;
       end
 
@@ -319,7 +326,7 @@
       q = reqs[id];
       if (q.maybe_disabled) begin
         stopped = h.copy();
-        stopped.expected.push_back(expect_code(id, ST_ERR_DISABLED));
+        stopped.expected.push_back(expect_code(id, stopped_status(q.opcode)));
         step_out.push_back(stopped);
       end
       apply(lock, h, q);
@@ -512,6 +519,8 @@
           tb_error($sformatf("rsp%0d: endpoint %0d tag %0d address %h opcode %0d got %s, expected %s",
                              channel, endpoint, tag, addr, q.opcode, status_name(status),
                              status_name(q.early_status)));
+        end else if (status == ST_FAILED) begin
+          stopped_tries++;
         end
       end else begin
         observe_lock(locks[q.lock], q, status, at_edge);
--- a/tb/lqm_tb.sv
+++ b/tb/lqm_tb.sv
@@ -156,6 +156,7 @@
   bit [1:0] word_open;
   longint word_since [2];
   bit [3:0] rsp_status [bit [31:0]];
+  bit [127:0] rsp_word [bit [31:0]];
   longint rsp_since [bit [31:0]];
   longint accept_edge [bit [31:0]];
   longint ready_rise_edge;
@@ -516,6 +517,7 @@
     end
     void'(model.observe(data, c, core_edge));
     rsp_status[key] = status;
+    rsp_word[key] = data;
     rsp_since[key] = since;
     last_response_edge = core_edge;
     if (status[3]) begin
@@ -2471,7 +2473,7 @@
     expect_status(r, ST_ERR_DISABLED, "acquire while disabled");
     r = lock_request(OP_TRY, n, 20);
     send(0, r);
-    expect_status(r, ST_ERR_DISABLED, "try-acquire while disabled");
+    expect_status(r, ST_FAILED, "try-acquire while disabled");
     r = make_request(OP_ACQUIRE, lock_address(cur_base, n) ^ 64'h10_0000, 20);
     send(0, r);
     expect_status(r, ST_ERR_REGION, "out of region while disabled");
@@ -2526,7 +2528,7 @@
     reg_check(REG_STATUS, 0, 0, "STATUS while the core waits for its owners");
     r = lock_request(OP_TRY, n2, 7);
     send(0, r);
-    expect_status(r, ST_ERR_DISABLED, "try-acquire while the core waits for its owners");
+    expect_status(r, ST_FAILED, "try-acquire while the core waits for its owners");
     r = lock_request(OP_RELEASE, n, 5);
     send(0, r);
     expect_status(r, ST_RELEASED, "owner releases while not active");
@@ -2621,7 +2623,7 @@
 
   // Channel 1 polls with the other opcode, so that both kinds meet the
   // stopped core.
-  localparam bit [3:0] POLL_OP = OP_ACQUIRE;
+  localparam bit [3:0] POLL_OP = OP_TRY;
   localparam int POLL_ENDPOINT = 820;
 
   // worst figures
@@ -3478,6 +3480,501 @@
   endfunction
 
   // --------------------------------------------------------------------------
+  // try-acquires while the core is not active
+
+  localparam bit [63:0] MOVED_BASE = 64'h0000_51C2_0AB8_0000;
+
+  // error answers that the present group expects
+  int unsigned group_errors;
+
+  // The answer is found under the request's endpoint and tag, so those match,
+  // and it must carry the request's address and opcode.
+  task automatic expect_answer(tb_req_t r, bit [3:0] want, string what);
+    bit [3:0] status;
+    bit [127:0] word;
+    bit [31:0] key;
+    key = response_key(r.endpoint, r.tag);
+    if (want[3]) begin
+      group_errors++;
+    end
+    wait_response(r, status);
+    if (!rsp_word.exists(key)) begin
+      return;
+    end
+    word = rsp_word[key];
+    if (word[99:96] != want || word[63:0] != r.addr || word[103:100] != r.opcode || word[127:104] != 0) begin
+      tb_error($sformatf("%s: endpoint %0d tag %0d opcode %0d address %h got %s with opcode %0d address %h, expected %s",
+                         what, r.endpoint, r.tag, r.opcode, r.addr, status_name(word[99:96]), word[103:100],
+                         word[63:0], status_name(want)));
+    end
+  endtask
+
+  // requests that never reach a lock, on alternate channels
+  task automatic send_and_expect(tb_req_t list[$], bit [3:0] want[$], string what);
+    foreach (list[i]) begin
+      send(i % 2, list[i]);
+    end
+    foreach (list[i]) begin
+      expect_answer(list[i], want[i], $sformatf("%s, request %0d", what, i));
+    end
+  endtask
+
+  task automatic send_one(tb_req_t r, bit [3:0] want, string what);
+    send(0, r);
+    expect_answer(r, want, what);
+  endtask
+
+  // ERR_COUNT with nothing in flight, so the read returns the count itself
+  task automatic read_error_count(output int unsigned count, input string what);
+    bit err;
+    bit [31:0] data;
+    wait_quiet(16);
+    apb_read(REG_ERR_COUNT, data, err);
+    if (err) begin
+      tb_error($sformatf("%s: ERR_COUNT read gave pslverr", what));
+    end
+    count = data;
+  endtask
+
+  task automatic start_group(output int unsigned count, input string what);
+    read_error_count(count, what);
+    group_errors = 0;
+  endtask
+
+  task automatic check_group_count(int unsigned first_count, string what);
+    int unsigned after;
+    read_error_count(after, what);
+    if (after != first_count + group_errors) begin
+      tb_error($sformatf("%s: ERR_COUNT went from %0d to %0d, expected %0d more", what, first_count, after, group_errors));
+    end
+    check_error_count(what);
+  endtask
+
+  // with nothing in flight the model may stop at once
+  task automatic disable_core(string what);
+    reg_write(REG_CTRL, 0, 0, {what, ": disable"});
+    wait_status(STATUS_ACTIVE, 0, {what, ": disable"});
+    model.active_state = ACTIVE_NO;
+  endtask
+
+  task automatic enable_core(string what);
+    reg_write(REG_CTRL, 1, 0, {what, ": enable"});
+    wait_status(STATUS_ACTIVE, STATUS_ACTIVE, {what, ": enable"});
+    model.active_state = ACTIVE_YES;
+  endtask
+
+  // one of each kind on a free lock and on a held one, then each check that comes first
+  function automatic void add_stopped_mix(inout tb_req_t list[$], inout bit [3:0] want[$], input int free_lock,
+                                          input int held_lock, input int owner);
+    list.push_back(lock_request(OP_TRY, free_lock, 20));
+    want.push_back(ST_FAILED);
+    list.push_back(lock_request(OP_ACQUIRE, free_lock, 21));
+    want.push_back(ST_ERR_DISABLED);
+    list.push_back(lock_request(OP_TRY, held_lock, 7));
+    want.push_back(ST_FAILED);
+    list.push_back(lock_request(OP_TRY, held_lock, owner));
+    want.push_back(ST_FAILED);
+    list.push_back(lock_request(OP_ACQUIRE, held_lock, owner));
+    want.push_back(ST_ERR_DISABLED);
+    list.push_back(lock_request(OP_ACQUIRE, held_lock, 8));
+    want.push_back(ST_ERR_DISABLED);
+    list.push_back(make_request(OP_TRY, lock_address(cur_base, free_lock) | 64'h4, 20));
+    want.push_back(ST_ERR_ALIGN);
+    list.push_back(make_request(4'd0, lock_address(cur_base, free_lock), 20));
+    want.push_back(ST_ERR_OPCODE);
+    list.push_back(make_request(OP_TRY, lock_address(cur_base, free_lock) ^ 64'h8000, 20));
+    want.push_back(ST_ERR_REGION);
+  endfunction
+
+  // Enable low, inside the copied region, with endpoint 5 holding one lock
+  // and endpoint 6 waiting on it. Releases afterwards show that no lock moved.
+  task automatic case_stopped_inside();
+    int unsigned start_errors;
+    int unsigned count;
+    tb_req_t owner;
+    tb_req_t waiter;
+    tb_req_t r;
+    tb_req_t list[$];
+    bit [3:0] want[$];
+    int free_lock;
+    int held_lock;
+    string what;
+    start_errors = tb_errors;
+    what = "stopped inside the region";
+    free_lock = lock_at(2, 140, cur_seed);
+    held_lock = lock_at(6, 141, cur_seed);
+    send_one(lock_request(OP_ACQUIRE, held_lock, 5), ST_GRANTED, {what, ": owner"});
+    waiter = lock_request(OP_ACQUIRE, held_lock, 6);
+    send(0, waiter);
+    expect_silence(waiter, 30, {what, ": waiter"});
+    start_group(count, what);
+    disable_core(what);
+
+    // the mix twice, so that each kind comes on both channels, then a burst
+    // of try-acquires with the reserved bits set
+    add_stopped_mix(list, want, free_lock, held_lock, 5);
+    add_stopped_mix(list, want, free_lock, held_lock, 5);
+    for (int k = 0; k < 16; k++) begin
+      r = lock_request(OP_TRY, lock_at(k % 8, 142 + k, cur_seed), 30 + k);
+      r.reserved = 28'hFFF_FFFF;
+      list.push_back(r);
+      want.push_back(ST_FAILED);
+    end
+    send_and_expect(list, want, what);
+
+    // the free lock is still free, and the held one has only endpoint 6 waiting
+    send_one(lock_request(OP_RELEASE, free_lock, 20), ST_ERR_NOT_HELD, {what, ": free lock untouched"});
+    send_one(lock_request(OP_RELEASE, held_lock, 7), ST_ERR_NOT_OWNER, {what, ": owner unchanged"});
+    send_one(lock_request(OP_RELEASE, held_lock, 5), ST_RELEASED, {what, ": owner releases"});
+    expect_answer(waiter, ST_HANDOFF, {what, ": waiter"});
+    send_one(lock_request(OP_RELEASE, held_lock, 6), ST_RELEASED, {what, ": waiter releases"});
+    send_one(lock_request(OP_RELEASE, held_lock, 8), ST_ERR_NOT_HELD, {what, ": refused acquire did not queue"});
+    check_group_count(count, what);
+
+    start_group(count, what);
+    enable_core(what);
+    send_one(lock_request(OP_ACQUIRE, free_lock, 21), ST_GRANTED, {what, ": acquire after re-enable"});
+    send_one(lock_request(OP_TRY, free_lock, 20), ST_FAILED, {what, ": try-acquire of the lock now held"});
+    send_one(lock_request(OP_TRY, held_lock, 7), ST_GRANTED, {what, ": try-acquire after re-enable"});
+    send_one(lock_request(OP_RELEASE, free_lock, 21), ST_RELEASED, {what, ": release after re-enable"});
+    send_one(lock_request(OP_RELEASE, held_lock, 7), ST_RELEASED, {what, ": release after re-enable"});
+    check_group_count(count, {what, ", enabled again"});
+    case_passed("try-acquire and acquire with enable low", start_errors);
+  endtask
+
+  // Enable high while endpoint 5 holds a lock: the core waits for the owner
+  // and is not active until it releases.
+  task automatic case_stopped_waiting();
+    int unsigned start_errors;
+    int unsigned count;
+    tb_req_t list[$];
+    bit [3:0] want[$];
+    int free_lock;
+    int held_lock;
+    string what;
+    start_errors = tb_errors;
+    what = "stopped while the core waits for its owner";
+    free_lock = lock_at(4, 144, cur_seed);
+    held_lock = lock_at(3, 143, cur_seed);
+    send_one(lock_request(OP_ACQUIRE, held_lock, 5), ST_GRANTED, {what, ": owner"});
+    start_group(count, what);
+    disable_core(what);
+    reg_write(REG_CTRL, 1, 0, {what, ": enable with the lock held"});
+    wait_edges(300);
+    reg_check(REG_STATUS, 0, 0, {what, ": STATUS"});
+    add_stopped_mix(list, want, free_lock, held_lock, 5);
+    send_and_expect(list, want, what);
+    send_one(lock_request(OP_RELEASE, held_lock, 5), ST_RELEASED, {what, ": owner releases"});
+    wait_status(STATUS_ACTIVE | STATUS_IDLE, STATUS_ACTIVE | STATUS_IDLE, {what, ": active once idle"});
+    model.active_state = ACTIVE_YES;
+    send_one(lock_request(OP_TRY, free_lock, 20), ST_GRANTED, {what, ": try-acquire once active"});
+    send_one(lock_request(OP_ACQUIRE, held_lock, 8), ST_GRANTED, {what, ": acquire once active"});
+    send_one(lock_request(OP_RELEASE, free_lock, 20), ST_RELEASED, {what, ": release"});
+    send_one(lock_request(OP_RELEASE, held_lock, 8), ST_RELEASED, {what, ": release"});
+    check_group_count(count, what);
+    case_passed("try-acquire and acquire while enable waits for an owner", start_errors);
+  endtask
+
+  // The region check comes first and uses the core's own copy of the base,
+  // which the core takes only when it becomes active and which a core reset
+  // clears.
+  task automatic case_stopped_region();
+    int unsigned start_errors;
+    int unsigned count;
+    tb_req_t list[$];
+    bit [3:0] want[$];
+    bit [63:0] old_base;
+    bit [63:0] in_region;
+    bit [8:0] seed;
+    int n;
+    string what;
+    start_errors = tb_errors;
+    what = "S1 with enable low";
+    old_base = cur_base;
+    seed = cur_seed;
+    n = lock_at(5, 145, cur_seed);
+    in_region = lock_address(old_base, n);
+    start_group(count, what);
+    disable_core(what);
+    wait_status(STATUS_IDLE | STATUS_ACTIVE | STATUS_CORE_RESET, STATUS_IDLE, {what, ": idle"});
+    list.push_back(make_request(OP_TRY, in_region, 40));
+    want.push_back(ST_FAILED);
+    list.push_back(make_request(OP_TRY, in_region ^ 64'h8000, 40));
+    want.push_back(ST_ERR_REGION);
+    list.push_back(make_request(OP_TRY, old_base - 8, 40));
+    want.push_back(ST_ERR_REGION);
+    list.push_back(make_request(OP_TRY, in_region ^ 64'h8000_0000_0000_0000, 40));
+    want.push_back(ST_ERR_REGION);
+    list.push_back(make_request(OP_ACQUIRE, in_region ^ 64'h1_0000_0000, 40));
+    want.push_back(ST_ERR_REGION);
+    list.push_back(make_request(OP_RELEASE, in_region ^ 64'h10_0000, 40));
+    want.push_back(ST_ERR_REGION);
+    send_and_expect(list, want, what);
+    check_group_count(count, what);
+
+    // a new base in the registers while the core keeps the old copy
+    what = "S1 after a base write with enable low";
+    start_group(count, what);
+    reg_write(REG_BASE_LO, MOVED_BASE[31:0], 0, {what, ": BASE_LO"});
+    reg_write(REG_BASE_HI, MOVED_BASE[63:32], 0, {what, ": BASE_HI"});
+    reg_check(REG_BASE_LO, MOVED_BASE[31:0], 0, {what, ": BASE_LO"});
+    reg_check(REG_BASE_HI, MOVED_BASE[63:32], 0, {what, ": BASE_HI"});
+    list.delete();
+    want.delete();
+    list.push_back(make_request(OP_TRY, lock_address(MOVED_BASE, n), 41));
+    want.push_back(ST_ERR_REGION);
+    list.push_back(make_request(OP_ACQUIRE, lock_address(MOVED_BASE, n), 41));
+    want.push_back(ST_ERR_REGION);
+    list.push_back(make_request(OP_RELEASE, lock_address(MOVED_BASE, n), 41));
+    want.push_back(ST_ERR_REGION);
+    list.push_back(make_request(OP_TRY, in_region, 42));
+    want.push_back(ST_FAILED);
+    list.push_back(make_request(OP_ACQUIRE, in_region, 42));
+    want.push_back(ST_ERR_DISABLED);
+    send_and_expect(list, want, what);
+    send_one(make_request(OP_RELEASE, in_region, 42), ST_ERR_NOT_HELD, {what, ": release at the old copy"});
+    check_group_count(count, what);
+
+    // enable takes the new base
+    what = "S1 after the core took the new base";
+    start_group(count, what);
+    reg_write(REG_CTRL, 1, 0, {what, ": enable"});
+    wait_status(STATUS_ACTIVE, STATUS_ACTIVE, {what, ": enable"});
+    model.set_copies(seed, MOVED_BASE);
+    model.active_state = ACTIVE_YES;
+    cur_base = MOVED_BASE;
+    send_one(make_request(OP_TRY, in_region, 43), ST_ERR_REGION, {what, ": old base"});
+    send_one(lock_request(OP_TRY, n, 43), ST_GRANTED, {what, ": new base"});
+    send_one(lock_request(OP_RELEASE, n, 43), ST_RELEASED, {what, ": release"});
+    check_group_count(count, what);
+
+    // a core reset with enable low leaves the reset copies, base 0
+    what = "S1 after a core reset with enable low";
+    disable_core(what);
+    core_reset_assert();
+    #(MIN_RESET_NS);
+    core_reset_release();
+    wait_status(STATUS_CORE_RESET, 0, {what, ": out of reset"});
+    start_group(count, what);
+    if (count != 0) begin
+      tb_error($sformatf("%s: ERR_COUNT is %0d, expected 0", what, count));
+    end
+    list.delete();
+    want.delete();
+    list.push_back(make_request(OP_TRY, lock_address(0, n), 44));
+    want.push_back(ST_FAILED);
+    list.push_back(make_request(OP_ACQUIRE, lock_address(0, n), 45));
+    want.push_back(ST_ERR_DISABLED);
+    list.push_back(make_request(OP_TRY, lock_address(MOVED_BASE, n), 44));
+    want.push_back(ST_ERR_REGION);
+    list.push_back(make_request(OP_TRY, in_region, 44));
+    want.push_back(ST_ERR_REGION);
+    send_and_expect(list, want, what);
+    send_one(make_request(OP_RELEASE, lock_address(0, n), 44), ST_ERR_NOT_HELD, {what, ": release at base 0"});
+    check_group_count(count, what);
+
+    configure(seed, old_base);
+    send_one(lock_request(OP_ACQUIRE, n, 46), ST_GRANTED, "S1 restored: acquire");
+    send_one(lock_request(OP_RELEASE, n, 46), ST_RELEASED, "S1 restored: release");
+    case_passed("S1: region check against the core's copy while not active", start_errors);
+  endtask
+
+  task automatic test_disabled_try();
+    init_dut(9'h0B4, DEFAULT_BASE);
+    model.set_exact(1);
+    case_stopped_inside();
+    case_stopped_waiting();
+    case_stopped_region();
+    check_error_count("after the try-acquires while not active");
+    if (!model.all_free()) begin
+      tb_error("locks held at the end of the run");
+    end
+  endtask
+
+  // A stream of try-acquires and acquires, each on a free lock of its own,
+  // runs on both channels while enable falls or rises, with every tenth
+  // request outside the region. Near the edge either answer is allowed, but
+  // the answers of one channel switch at most once, because a channel's
+  // requests are checked in the order they were accepted.
+  task automatic edge_stream(bit rise, int lead, string what);
+    int unsigned start_errors;
+    int unsigned count;
+    int unsigned first_accept;
+    tb_req_t list [2][$];
+    tb_req_t r;
+    bit [3:0] status;
+    bit stopped;
+    bit seen_served;
+    bit seen_stopped;
+    int served_count;
+    int stopped_count;
+    int lock;
+    int gap;
+    start_errors = tb_errors;
+    start_group(count, what);
+    first_accept = accept_count;
+    for (int k = 0; k < 48; k++) begin
+      for (int c = 0; c < 2; c++) begin
+        lock = lock_at((k + 4 * c) % 8, 160 + k, cur_seed);
+        gap = rise ? 4 + rng.below(12) : rng.below(2);
+        if (k % 10 == 9) begin
+          r = make_request(OP_TRY, lock_address(cur_base, lock) ^ 64'h8000, 100 + c, gap);
+        end else begin
+          r = lock_request((k % 3 == 2) ? OP_ACQUIRE : OP_TRY, lock, 100 + c, gap);
+        end
+        list[c].push_back(r);
+        send(c, r);
+      end
+    end
+
+    while (accept_count < first_accept + lead) begin
+      @(posedge core_clk);
+    end
+    model.active_state = ACTIVE_MAYBE;
+    if (rise) begin
+      reg_write(REG_CTRL, 1, 0, {what, ": enable"});
+      wait_status(STATUS_ACTIVE, STATUS_ACTIVE, {what, ": enable"});
+      model.active_state = ACTIVE_YES;
+    end else begin
+      model.mark_maybe_disabled(core_edge - 40);
+      reg_write(REG_CTRL, 0, 0, {what, ": disable"});
+      wait_status(STATUS_ACTIVE, 0, {what, ": disable"});
+      model.active_state = ACTIVE_NO;
+    end
+    wait_sent();
+
+    served_count = 0;
+    stopped_count = 0;
+    for (int c = 0; c < 2; c++) begin
+      seen_served = 0;
+      seen_stopped = 0;
+      for (int i = 0; i < list[c].size(); i++) begin
+        r = list[c][i];
+        wait_response(r, status);
+        if (r.addr[63:15] != cur_base[63:15]) begin
+          if (status != ST_ERR_REGION) begin
+            tb_error($sformatf("%s: endpoint %0d tag %0d outside the region got %s", what, r.endpoint, r.tag,
+                               status_name(status)));
+          end
+          group_errors++;
+          continue;
+        end
+        stopped = status == stopped_status(r.opcode);
+        if (!stopped && status != ST_GRANTED) begin
+          tb_error($sformatf("%s: endpoint %0d tag %0d opcode %0d on a free lock got %s", what, r.endpoint, r.tag,
+                             r.opcode, status_name(status)));
+        end
+        if ((rise && stopped && seen_served) || (!rise && !stopped && seen_stopped)) begin
+          tb_error($sformatf("%s: channel %0d request %0d got %s after the answers had switched", what, c, i,
+                             status_name(status)));
+        end
+        seen_served |= !stopped;
+        seen_stopped |= stopped;
+        served_count += stopped ? 0 : 1;
+        stopped_count += stopped ? 1 : 0;
+        if (stopped && status[3]) begin
+          group_errors++;
+        end
+      end
+    end
+    $display("%s: %0d requests served, %0d met the stopped core", what, served_count, stopped_count);
+    if (served_count == 0 || stopped_count == 0) begin
+      tb_error($sformatf("%s: the edge missed the stream", what));
+    end
+    drain();
+    check_group_count(count, what);
+    case_passed(what, start_errors);
+  endtask
+
+  // Random traffic on sixteen locks keeps both channels busy while enable
+  // falls, stays low and rises again, with directed requests on two locks of
+  // their own in between. The count is checked against the error answers seen.
+  task automatic case_stopped_in_traffic();
+    int unsigned start_errors;
+    int unsigned tries_before;
+    longint rise_start;
+    tb_req_t list[$];
+    bit [3:0] want[$];
+    int free_lock;
+    int held_lock;
+    string what;
+    start_errors = tb_errors;
+    what = "stopped in traffic";
+    held_lock = lock_at(1, 170, cur_seed);
+    free_lock = lock_at(5, 171, cur_seed);
+    send_one(lock_request(OP_ACQUIRE, held_lock, 90), ST_GRANTED, {what, ": owner"});
+    check_error_count({what, ": before"});
+    tries_before = model.stopped_tries;
+    start_random_traffic(16, 1);
+    gen_gap_pct = 30;
+    run_requests(300);
+
+    model.active_state = ACTIVE_MAYBE;
+    model.mark_maybe_disabled(core_edge - 40);
+    reg_write(REG_CTRL, 0, 0, {what, ": disable"});
+    wait_status(STATUS_ACTIVE, 0, {what, ": disable"});
+    model.active_state = ACTIVE_NO;
+    run_requests(100);
+    list.push_back(lock_request(OP_TRY, held_lock, 91));
+    want.push_back(ST_FAILED);
+    list.push_back(lock_request(OP_TRY, held_lock, 90));
+    want.push_back(ST_FAILED);
+    list.push_back(lock_request(OP_ACQUIRE, held_lock, 92));
+    want.push_back(ST_ERR_DISABLED);
+    list.push_back(lock_request(OP_TRY, free_lock, 93));
+    want.push_back(ST_FAILED);
+    list.push_back(lock_request(OP_ACQUIRE, free_lock, 94));
+    want.push_back(ST_ERR_DISABLED);
+    list.push_back(make_request(OP_TRY, lock_address(cur_base, free_lock) ^ 64'h8000, 93));
+    want.push_back(ST_ERR_REGION);
+    send_and_expect(list, want, what);
+    run_requests(100);
+    send_one(lock_request(OP_RELEASE, held_lock, 90), ST_RELEASED, {what, ": owner releases"});
+    send_one(lock_request(OP_RELEASE, free_lock, 93), ST_ERR_NOT_HELD, {what, ": free lock untouched"});
+
+    // The core waits for the generator's owners and for a cycle with nothing
+    // in flight, which steady traffic on both channels may never leave, so
+    // one channel runs with gaps until the core is active.
+    gen_enable = 2'b01;
+    gen_gap_pct = 100;
+    rise_start = core_edge;
+    model.active_state = ACTIVE_MAYBE;
+    reg_write(REG_CTRL, 1, 0, {what, ": enable"});
+    wait_status(STATUS_ACTIVE, STATUS_ACTIVE, {what, ": enable"}, 1000);
+    model.active_state = ACTIVE_YES;
+    $display("%s: active %0d cycles after the enable write began", what, core_edge - rise_start);
+    gen_enable = 2'b11;
+    gen_gap_pct = 30;
+    run_requests(200);
+    send_one(lock_request(OP_ACQUIRE, held_lock, 92), ST_GRANTED, {what, ": acquire after re-enable"});
+    send_one(lock_request(OP_TRY, free_lock, 93), ST_GRANTED, {what, ": try-acquire after re-enable"});
+    send_one(lock_request(OP_RELEASE, held_lock, 92), ST_RELEASED, {what, ": release"});
+    send_one(lock_request(OP_RELEASE, free_lock, 93), ST_RELEASED, {what, ": release"});
+    gen_enable = 2'b00;
+    wait_sent();
+    drain();
+    check_error_count({what, ": after"});
+    $display("%s: %0d try-acquires answered FAILED by the stopped core", what, model.stopped_tries - tries_before);
+    if (model.stopped_tries - tries_before < 8) begin
+      tb_error($sformatf("%s: only %0d try-acquires met the stopped core", what, model.stopped_tries - tries_before));
+    end
+    case_passed(what, start_errors);
+  endtask
+
+  task automatic test_disabled_traffic();
+    init_dut(9'h1A9, DEFAULT_BASE);
+    model.set_exact(0);
+    for (int round = 0; round < 3; round++) begin
+      edge_stream(0, 2 + 8 * round + rng.below(4), $sformatf("stream while enable falls, round %0d", round));
+      edge_stream(1, 2 + 8 * round + rng.below(4), $sformatf("stream while enable rises, round %0d", round));
+    end
+    case_stopped_in_traffic();
+    if (!model.all_free()) begin
+      tb_error("locks held at the end of the run");
+    end
+  endtask
+
+  // --------------------------------------------------------------------------
 
   initial begin : watchdog
     real limit_us;
@@ -3522,6 +4019,8 @@
       "reset_core": test_reset_core();
       "reset_apb": test_reset_apb();
       "reset_sweep": test_reset_sweep();
+      "disabled_try": test_disabled_try();
+      "disabled_traffic": test_disabled_traffic();
       default: tb_error($sformatf("unknown run %s", test_name));
     endcase
     if (model.open_requests() != 0) begin
