`timescale 1ns/1ps
// Reference model of the lock manager, not cycle-exact. It keeps each lock's
// owner, its FIFO of waiters and the half of each waiter record, and predicts
// every response from the order rules. Requests on one channel take effect in
// acceptance order, so a state of a lock records how far each channel has gone,
// and we keep every interleaving of the two channels that the responses seen so
// far allow.
package lqm_ref_model;
  import lqm_tb_pkg::*;

  localparam int ACTIVE_NO = 0;
  localparam int ACTIVE_YES = 1;
  localparam int ACTIVE_MAYBE = 2;
  localparam longint STALE_EDGES = 2000;

  class lqm_req;
    int id;
    bit [63:0] addr;
    bit [15:0] endpoint;
    bit [15:0] tag;
    bit [3:0] opcode;
    int channel;
    longint accept_edge;
    int lock;
    bit [3:0] early_status;
    bit maybe_disabled;
  endclass

  function automatic longint expect_code(int id, bit [3:0] status);
    return (longint'(id) << 4) | longint'(status);
  endfunction

  // one possible state of a lock
  class lqm_hyp;
    int applied[2];
    bit owned;
    bit [15:0] owner;
    int waiter[$];
    bit waiter_half[$];
    // responses predicted and not yet seen, as id * 16 + status
    longint expected[$];

    function lqm_hyp copy();
      lqm_hyp h;
      h = new;
      h.applied = applied;
      h.owned = owned;
      h.owner = owner;
      h.waiter = waiter;
      h.waiter_half = waiter_half;
      h.expected = expected;
      return h;
    endfunction

    function int half_count(bit half);
      int n;
      n = 0;
      foreach (waiter_half[i]) begin
        if (waiter_half[i] == half) begin
          n++;
        end
      end
      return n;
    endfunction

    function int find_expected(int id);
      foreach (expected[i]) begin
        if ((expected[i] >> 4) == longint'(id)) begin
          return i;
        end
      end
      return -1;
    endfunction

    function bit waits(int id);
      foreach (waiter[i]) begin
        if (waiter[i] == id) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function string signature();
      longint sorted[$];
      sorted = expected;
      sorted.sort();
      return $sformatf("%0d/%0d/%0d/%0d/%p/%p/%p", applied[0], applied[1], owned, owner,
                       waiter, waiter_half, sorted);
    endfunction
  endclass

  class lqm_lock;
    int number;
    int slice;
    bit exact;
    // ids in acceptance order, dropped once every hypothesis has applied them
    int pending0[$];
    int pending1[$];
    int open_count[2];
    lqm_hyp hyps[$];

    function int pending_size(int c);
      return (c == 0) ? pending0.size() : pending1.size();
    endfunction

    function int pending_at(int c, int i);
      return (c == 0) ? pending0[i] : pending1[i];
    endfunction

    function int pending_index(int c, int id);
      if (c == 0) begin
        foreach (pending0[i]) begin
          if (pending0[i] == id) begin
            return i;
          end
        end
      end else begin
        foreach (pending1[i]) begin
          if (pending1[i] == id) begin
            return i;
          end
        end
      end
      return -1;
    endfunction

    function bit is_free();
      foreach (hyps[i]) begin
        if (hyps[i].owned || hyps[i].waiter.size() != 0) begin
          return 0;
        end
      end
      return 1;
    endfunction
  endclass

  class lqm_model;
    // the core's copies
    bit [63:0] base;
    bit [8:0] seed;
    int active_state;
    // new locks are checked in exact acceptance order
    bit exact_mode;
    int search_limit;

    lqm_req reqs[int];
    int by_key[bit [31:0]];
    bit dropped_keys[bit [31:0]];
    lqm_lock locks[int];
    int slice_open[SLICES][2];
    int next_id;
    int unsigned error_responses;
    int unsigned responses;
    longint states_visited;
    int most_states;
    bit verbose;
    int unsigned accepted;
    lqm_hyp step_out[$];

    function new();
      search_limit = 200000;
      exact_mode = 1;
      core_reset();
    endfunction

    // a core reset drops everything in flight and frees every lock
    function void core_reset();
      foreach (by_key[k]) begin
        dropped_keys[k] = 1;
      end
      reqs.delete();
      by_key.delete();
      locks.delete();
      foreach (slice_open[s]) begin
        slice_open[s][0] = 0;
        slice_open[s][1] = 0;
      end
      error_responses = 0;
      base = 0;
      seed = 0;
      active_state = ACTIVE_NO;
    endfunction

    function void set_copies(bit [8:0] new_seed, bit [63:0] new_base);
      foreach (locks[n]) begin
        if (!locks[n].is_free() || locks[n].open_count[0] != 0 || locks[n].open_count[1] != 0) begin
          tb_error($sformatf("model: copies changed while lock %0d is in use", n));
        end
      end
      locks.delete();
      seed = new_seed;
      base = {new_base[63:15], 15'd0};
    endfunction

    // switch between exact order and interleaving for locks not in use
    function void set_exact(bit exact);
      exact_mode = exact;
      foreach (locks[n]) begin
        if (locks[n].open_count[0] == 0 && locks[n].open_count[1] == 0 && locks[n].hyps.size() == 1) begin
          locks[n].exact = exact;
        end
      end
    endfunction

    function lqm_lock get_lock(int n);
      lqm_lock lock;
      lqm_hyp h;
      if (locks.exists(n)) begin
        return locks[n];
      end
      lock = new;
      h = new;
      lock.number = n;
      lock.slice = slice_of(n, seed);
      lock.exact = exact_mode;
      lock.hyps.push_back(h);
      locks[n] = lock;
      return lock;
    endfunction

    function int open_requests();
      return reqs.size();
    endfunction

    // Recent acquires and try-acquires may meet a core that has just stopped.
    // Older ones have taken effect, even if they wait in a FIFO.
    function void mark_maybe_disabled(longint since_edge);
      foreach (reqs[id]) begin
        if (reqs[id].lock >= 0 && reqs[id].opcode != OP_RELEASE && reqs[id].accept_edge >= since_edge) begin
          reqs[id].maybe_disabled = 1;
        end
      end
    endfunction

    function int accept(tb_req_t r, int channel, longint at_edge);
      lqm_req q;
      lqm_lock lock;
      bit [31:0] key;
      q = new;
      q.id = next_id;
      next_id++;
      q.addr = r.addr;
      q.endpoint = r.endpoint;
      q.tag = r.tag;
      q.opcode = r.opcode;
      q.channel = channel;
      q.accept_edge = at_edge;
      q.lock = -1;
      accepted++;
      key = response_key(r.endpoint, r.tag);
      if (by_key.exists(key)) begin
        tb_error($sformatf("bench: endpoint %0d tag %0d sent twice while open", r.endpoint, r.tag));
      end
      by_key[key] = q.id;
      reqs[q.id] = q;

      // ingress checks in priority order
      if (r.opcode != OP_ACQUIRE && r.opcode != OP_TRY && r.opcode != OP_RELEASE) begin
        q.early_status = ST_ERR_OPCODE;
        return q.id;
      end
      if (r.addr[2:0] != 0) begin
        q.early_status = ST_ERR_ALIGN;
        return q.id;
      end
      if (r.addr[63:15] != base[63:15]) begin
        q.early_status = ST_ERR_REGION;
        return q.id;
      end
      if (r.opcode != OP_RELEASE && active_state == ACTIVE_NO) begin
        q.early_status = ST_ERR_DISABLED;
        return q.id;
      end

      q.lock = int'(r.addr[14:3]);
      q.maybe_disabled = (r.opcode != OP_RELEASE) && (active_state == ACTIVE_MAYBE);
      lock = get_lock(q.lock);
      lock.open_count[channel]++;
      slice_open[lock.slice][channel]++;
      if (channel == 0) begin
        lock.pending0.push_back(q.id);
      end else begin
        lock.pending1.push_back(q.id);
      end

      if (lock.exact) begin
        if (lock.open_count[1 - channel] != 0) begin
          tb_error($sformatf("bench: lock %0d used on both channels in an exact-order phase", lock.number));
        end
        if (q.maybe_disabled) begin
          tb_error("bench: exact-order phase while the core may be stopping");
        end
        if (lock.hyps.size() != 1) begin
          tb_error($sformatf("model: lock %0d has %0d states in an exact-order phase", lock.number,
                             lock.hyps.size()));
        end
        step_out.delete();
        step(lock, lock.hyps[0], channel);
        lock.hyps = step_out;
        retire(lock);
      end
      return q.id;
    endfunction

    // Apply the next request of channel c to h. The result lands in step_out,
    // as two states when the request may have met a stopped core.
    function void step(lqm_lock lock, lqm_hyp h, int c);
      lqm_req q;
      lqm_hyp stopped;
      int id;
      id = lock.pending_at(c, h.applied[c]);
      h.applied[c]++;
      if (!reqs.exists(id)) begin
        // answered already, after a mismatch that we recovered from
        step_out.push_back(h);
        return;
      end
      q = reqs[id];
      if (q.maybe_disabled) begin
        stopped = h.copy();
        stopped.expected.push_back(expect_code(id, ST_ERR_DISABLED));
        step_out.push_back(stopped);
      end
      apply(lock, h, q);
      step_out.push_back(h);
    endfunction

    function void apply(lqm_lock lock, lqm_hyp h, lqm_req q);
      bit half;
      bit busy;
      int w;
      if (q.opcode == OP_RELEASE) begin
        if (!h.owned) begin
          h.expected.push_back(expect_code(q.id, ST_ERR_NOT_HELD));
        end else if (h.owner != q.endpoint) begin
          h.expected.push_back(expect_code(q.id, ST_ERR_NOT_OWNER));
        end else begin
          h.expected.push_back(expect_code(q.id, ST_RELEASED));
          if (h.waiter.size() == 0) begin
            h.owned = 0;
          end else begin
            w = h.waiter.pop_front();
            void'(h.waiter_half.pop_front());
            h.owner = reqs.exists(w) ? reqs[w].endpoint : 16'hFFFF;
            h.expected.push_back(expect_code(w, ST_HANDOFF));
          end
        end
      end else if (!h.owned) begin
        h.owned = 1;
        h.owner = q.endpoint;
        h.expected.push_back(expect_code(q.id, ST_GRANTED));
      end else if (h.owner == q.endpoint) begin
        h.expected.push_back(expect_code(q.id, ST_ERR_OWNER));
      end else if (q.opcode == OP_TRY) begin
        h.expected.push_back(expect_code(q.id, ST_FAILED));
      end else begin
        // The first waiter tries half 0, then half 1. A later waiter must take
        // the half without the tail.
        if (h.waiter.size() == 0) begin
          half = half_full(lock, h, 1'b0, q.channel);
          busy = half && half_full(lock, h, 1'b1, q.channel);
        end else begin
          half = !h.waiter_half[h.waiter_half.size() - 1];
          busy = half_full(lock, h, half, q.channel);
        end
        if (busy) begin
          h.expected.push_back(expect_code(q.id, ST_ERR_BUSY));
        end else begin
          h.waiter.push_back(q.id);
          h.waiter_half.push_back(half);
        end
      end
    endfunction

    // Whether a half of the lock's slice is full when h takes effect. Other
    // locks may not be settled yet, so we bound their use and complain when
    // the bounds straddle the limit.
    function bit half_full(lqm_lock lock, lqm_hyp h, bit half, int channel);
      int low;
      int high;
      int least;
      int most;
      int count;
      int done;
      lqm_lock other;
      lqm_req q;
      low = h.half_count(half);
      high = low;
      foreach (locks[n]) begin
        other = locks[n];
        if (n != lock.number && other.slice == lock.slice) begin
          least = 1 << 30;
          most = 0;
          done = 1 << 30;
          foreach (other.hyps[i]) begin
            count = other.hyps[i].half_count(half);
            least = (count < least) ? count : least;
            most = (count > most) ? count : most;
            done = (other.hyps[i].applied[0] < done) ? other.hyps[i].applied[0] : done;
          end
          for (int i = done; i < other.pending0.size(); i++) begin
            if (!reqs.exists(other.pending0[i])) begin
              continue;
            end
            q = reqs[other.pending0[i]];
            if (q.opcode == OP_RELEASE) begin
              least--;
            end else begin
              most++;
            end
          end
          done = 1 << 30;
          foreach (other.hyps[i]) begin
            done = (other.hyps[i].applied[1] < done) ? other.hyps[i].applied[1] : done;
          end
          for (int i = done; i < other.pending1.size(); i++) begin
            if (!reqs.exists(other.pending1[i])) begin
              continue;
            end
            q = reqs[other.pending1[i]];
            if (q.opcode == OP_RELEASE) begin
              least--;
            end else begin
              most++;
            end
          end
          low += least;
          high += most;
        end
      end
      // requests of the other channel may land on either side of this one
      count = slice_open[lock.slice][1 - channel] - lock.open_count[1 - channel];
      low -= count;
      high += count;
      if (high < HALF_RECORDS) begin
        return 0;
      end
      if (low >= HALF_RECORDS) begin
        return 1;
      end
      tb_error($sformatf("model: cannot tell whether half %0d of slice %0d is full (%0d to %0d records used)",
                         half, lock.slice, low, high));
      return 0;
    endfunction

    // drop requests that every hypothesis has applied
    function void retire(lqm_lock lock);
      int done;
      for (int c = 0; c < 2; c++) begin
        done = 1 << 30;
        foreach (lock.hyps[i]) begin
          done = (lock.hyps[i].applied[c] < done) ? lock.hyps[i].applied[c] : done;
        end
        if (lock.hyps.size() == 0) begin
          done = 0;
        end
        for (int i = 0; i < done; i++) begin
          if (c == 0) begin
            void'(lock.pending0.pop_front());
          end else begin
            void'(lock.pending1.pop_front());
          end
        end
        foreach (lock.hyps[i]) begin
          lock.hyps[i].applied[c] -= done;
        end
      end
    endfunction

    // Check one response word. Returns the id it answers, or -1.
    function int observe(bit [127:0] data, int channel, longint at_edge);
      bit [63:0] addr;
      bit [15:0] endpoint;
      bit [15:0] tag;
      bit [3:0] status;
      bit [3:0] opcode;
      bit [31:0] key;
      lqm_req q;
      int id;
      addr = data[63:0];
      endpoint = data[79:64];
      tag = data[95:80];
      status = data[99:96];
      opcode = data[103:100];
      key = response_key(endpoint, tag);
      responses++;
      if (status[3]) begin
        error_responses++;
      end
      if (data[127:104] != 0) begin
        tb_error($sformatf("rsp%0d: bits 127:104 are %h, not zero", channel, data[127:104]));
      end
      if (!by_key.exists(key)) begin
        if (dropped_keys.exists(key)) begin
          tb_error($sformatf("rsp%0d: %s for endpoint %0d tag %0d, a request dropped by the core reset",
                             channel, status_name(status), endpoint, tag));
        end else begin
          tb_error($sformatf("rsp%0d: %s for endpoint %0d tag %0d, which has no request open",
                             channel, status_name(status), endpoint, tag));
        end
        return -1;
      end
      id = by_key[key];
      q = reqs[id];
      if (addr != q.addr || opcode != q.opcode) begin
        tb_error($sformatf("rsp%0d: endpoint %0d tag %0d carries address %h opcode %0d, request had %h opcode %0d",
                           channel, endpoint, tag, addr, opcode, q.addr, q.opcode));
      end
      if (q.lock < 0) begin
        if (status != q.early_status) begin
          tb_error($sformatf("rsp%0d: endpoint %0d tag %0d address %h opcode %0d got %s, expected %s",
                             channel, endpoint, tag, addr, q.opcode, status_name(status),
                             status_name(q.early_status)));
        end
      end else begin
        observe_lock(locks[q.lock], q, status, at_edge);
        locks[q.lock].open_count[q.channel]--;
        slice_open[locks[q.lock].slice][q.channel]--;
      end
      by_key.delete(key);
      reqs.delete(id);
      return id;
    endfunction

    // keep every interleaving in which this response is the one predicted
    function void observe_lock(lqm_lock lock, lqm_req q, bit [3:0] status, longint at_edge);
      lqm_hyp todo[$];
      lqm_hyp found[$];
      lqm_hyp near[$];
      lqm_hyp h;
      lqm_hyp m;
      bit seen[string];
      bit kept[string];
      bit allowed[int];
      string sig;
      string list;
      int k;
      int position;
      int nodes;
      foreach (lock.hyps[i]) begin
        todo.push_back(lock.hyps[i]);
      end
      position = lock.pending_index(q.channel, q.id);
      nodes = 0;
      while (todo.size() != 0) begin
        h = todo.pop_back();
        nodes++;
        states_visited++;
        if (nodes > search_limit) begin
          tb_error($sformatf("model: search on lock %0d passed %0d states", lock.number, search_limit));
          break;
        end
        k = h.find_expected(q.id);
        if (k >= 0) begin
          if (h.expected[k][3:0] == status) begin
            m = h.copy();
            m.expected.delete(k);
            sig = m.signature();
            if (!kept.exists(sig)) begin
              kept[sig] = 1;
              found.push_back(m);
            end
          end else begin
            allowed[int'(h.expected[k][3:0])] = 1;
            if (near.size() < 64) begin
              m = h.copy();
              m.expected.delete(k);
              near.push_back(m);
            end
          end
          continue;
        end
        if (position < 0 || position < h.applied[q.channel]) begin
          // applied: only a queued acquire may still be answered
          if (!h.waits(q.id) || status != ST_HANDOFF) begin
            allowed[16] = 1;
            continue;
          end
        end
        if (h.applied[0] == lock.pending_size(0) && h.applied[1] == lock.pending_size(1)) begin
          allowed[16] = 1;
        end
        for (int c = 0; c < 2; c++) begin
          if (h.applied[c] < lock.pending_size(c)) begin
            step_out.delete();
            step(lock, h.copy(), c);
            foreach (step_out[j]) begin
              sig = step_out[j].signature();
              if (!seen.exists(sig)) begin
                seen[sig] = 1;
                todo.push_back(step_out[j]);
              end
            end
          end
        end
      end
      if (found.size() == 0) begin
        list = "";
        foreach (allowed[s]) begin
          list = {list, " ", (s == 16) ? "no response yet" : status_name(4'(s))};
        end
        tb_error($sformatf("lock %0d: endpoint %0d tag %0d opcode %0d got %s, model allows:%s",
                           lock.number, q.endpoint, q.tag, q.opcode, status_name(status), list));
        // go on from the states that predicted another answer, to limit later noise
        if (near.size() != 0) begin
          lock.hyps = near;
          retire(lock);
        end
        return;
      end
      lock.hyps = found;
      drop_stale(lock, at_edge);
      if (lock.hyps.size() > most_states) begin
        most_states = lock.hyps.size();
        if (verbose && most_states >= 100) begin
          $display("model: lock %0d has %0d states after endpoint %0d tag %0d, %0d and %0d requests pending",
                   lock.number, most_states, q.endpoint, q.tag, lock.pending0.size(), lock.pending1.size());
        end
      end
      retire(lock);
    endfunction

    // An answer that is still missing long after its request was accepted
    // shows that the interleaving predicting it did not happen. A hand-off
    // waits on its owner, so it is never counted as missing.
    function void drop_stale(lqm_lock lock, longint at_edge);
      lqm_hyp kept[$];
      bit stale;
      int id;
      foreach (lock.hyps[i]) begin
        stale = 0;
        foreach (lock.hyps[i].expected[k]) begin
          id = int'(lock.hyps[i].expected[k] >> 4);
          if (lock.hyps[i].expected[k][3:0] != ST_HANDOFF && reqs.exists(id) &&
              reqs[id].accept_edge + STALE_EDGES < at_edge) begin
            stale = 1;
          end
        end
        if (!stale) begin
          kept.push_back(lock.hyps[i]);
        end
      end
      if (kept.size() != 0) begin
        lock.hyps = kept;
      end
    endfunction

    // With nothing in flight but queued acquires, every remaining request must
    // have taken effect without an answer. Keep the interleavings where that holds.
    function void settle();
      lqm_hyp todo[$];
      lqm_hyp found[$];
      lqm_hyp h;
      bit seen[string];
      bit kept[string];
      string sig;
      string missing;
      int nodes;
      int unanswered[$];
      lqm_req q;
      lqm_lock lock;
      foreach (reqs[id]) begin
        if (reqs[id].lock < 0) begin
          unanswered.push_back(id);
        end
      end
      foreach (unanswered[i]) begin
        q = reqs[unanswered[i]];
        tb_error($sformatf("no response to endpoint %0d tag %0d (%s expected)", q.endpoint, q.tag,
                           status_name(q.early_status)));
        by_key.delete(response_key(q.endpoint, q.tag));
        reqs.delete(q.id);
      end
      foreach (locks[n]) begin
        lock = locks[n];
        todo.delete();
        found.delete();
        seen.delete();
        kept.delete();
        missing = "";
        nodes = 0;
        foreach (lock.hyps[i]) begin
          todo.push_back(lock.hyps[i]);
        end
        while (todo.size() != 0) begin
          h = todo.pop_back();
          nodes++;
          if (nodes > search_limit) begin
            tb_error($sformatf("model: settling lock %0d passed %0d states", n, search_limit));
            break;
          end
          if (h.applied[0] == lock.pending0.size() && h.applied[1] == lock.pending1.size()) begin
            if (h.expected.size() == 0) begin
              sig = h.signature();
              if (!kept.exists(sig)) begin
                kept[sig] = 1;
                found.push_back(h);
              end
            end else if (missing == "") begin
              foreach (h.expected[i]) begin
                if (reqs.exists(int'(h.expected[i] >> 4))) begin
                  missing = {missing, $sformatf(" %s for endpoint %0d tag %0d",
                                                status_name(h.expected[i][3:0]),
                                                reqs[int'(h.expected[i] >> 4)].endpoint,
                                                reqs[int'(h.expected[i] >> 4)].tag)};
                end
              end
            end
            continue;
          end
          for (int c = 0; c < 2; c++) begin
            if (h.applied[c] < lock.pending_size(c)) begin
              step_out.delete();
              step(lock, h.copy(), c);
              foreach (step_out[j]) begin
                sig = step_out[j].signature();
                if (!seen.exists(sig)) begin
                  seen[sig] = 1;
                  todo.push_back(step_out[j]);
                end
              end
            end
          end
        end
        if (found.size() == 0) begin
          tb_error($sformatf("lock %0d: responses never seen:%s", n, missing));
        end else begin
          lock.hyps = found;
          retire(lock);
        end
      end
    endfunction

    // after settle: whether every lock is free and nothing is open
    function bit all_free();
      if (reqs.size() != 0) begin
        return 0;
      end
      foreach (locks[n]) begin
        if (!locks[n].is_free()) begin
          return 0;
        end
      end
      return 1;
    endfunction

    // open requests and the state of their locks, for a failure message
    function string describe_open(int most = 12);
      string text;
      lqm_hyp h;
      int shown;
      text = "";
      shown = 0;
      foreach (reqs[id]) begin
        if (shown < most) begin
          text = {text, $sformatf("\n  endpoint %0d tag %0d opcode %0d channel %0d accepted at edge %0d, lock %0d",
                                  reqs[id].endpoint, reqs[id].tag, reqs[id].opcode, reqs[id].channel,
                                  reqs[id].accept_edge, reqs[id].lock)};
          if (reqs[id].lock >= 0 && locks.exists(reqs[id].lock)) begin
            h = locks[reqs[id].lock].hyps[0];
            text = {text, $sformatf(" (%0d states; owned %0d by %0d, waiters %p)", locks[reqs[id].lock].hyps.size(),
                                    h.owned, h.owner, h.waiter)};
          end
        end
        shown++;
      end
      return text;
    endfunction

    function int hypothesis_count();
      int most;
      most = 0;
      foreach (locks[n]) begin
        most = (locks[n].hyps.size() > most) ? locks[n].hyps.size() : most;
      end
      return most;
    endfunction
  endclass

endpackage
