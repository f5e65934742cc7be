// Lock pipeline of a slice. P1 reads the lock word of the queue head, P2
// applies the last result to it and reads the successor's waiter record, and
// P3 makes the whole change to the lock word, the waiter records and the free
// bitmap in one cycle, so ops on one lock can follow each other every cycle.
// After reset the lock words are written free, four banks at a time, before
// the first op is taken.
module lqm_slice_pipe
  import lqm_pkg::*;
#(
  parameter int DEPTH = QUEUE_DEPTH
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        checks_on,
  input  logic        scan_en,

  input  logic        head_valid,
  input  logic [1:0]  head_op,
  input  logic [8:0]  head_index,
  input  logic [15:0] head_endpoint,
  input  logic [15:0] head_tag,
  output logic        issue,
  output logic        ready,

  input  logic [$clog2(DEPTH + 1)-1:0] rsp_free,
  input  logic        rsp_stored,
  input  logic        rsp_can_send,
  output logic        first_valid,
  output logic [46:0] first_data,
  output logic        second_valid,
  output logic [46:0] second_data,

  output logic [3:0]       lock_read_enable,
  output logic [6:0]       lock_read_addr,
  input  logic [3:0][63:0] lock_read_data,
  output logic [3:0]       lock_write_enable,
  output logic [6:0]       lock_write_addr,
  output logic [63:0]      lock_write_data,

  output logic [1:0]       waiter_read_enable,
  output logic [6:0]       waiter_read_addr,
  input  logic [1:0][63:0] waiter_read_data,
  output logic [1:0]       waiter_write_enable,
  output logic [1:0][6:0]  waiter_write_addr,
  output logic [63:0]      waiter_write_data,
  output logic [1:0][63:0] waiter_write_mask,

  output logic        quiet
);

  localparam int ROOM_BITS = $clog2(DEPTH + 1) + 1;

  typedef struct packed {
    logic        held;
    logic        tail_valid;
    logic [7:0]  tail;
    logic        successor_valid;
    logic [7:0]  successor;
    logic [15:0] owner_tag;
    logic [15:0] owner_endpoint;
  } lock_word_t;

  typedef struct packed {
    logic [7:0]  next;
    logic [15:0] tag;
    logic [15:0] endpoint;
  } record_t;

  function automatic logic [1:0] responses_needed(input logic [1:0] op);
    return (op == OP_RELEASE) ? 2'd2 : 2'd1;
  endfunction

  function automatic logic [3:0] bank_select(input logic [1:0] bank);
    return 4'b0001 << bank;
  endfunction

  // lock word clear after reset
  logic       init_busy;
  logic [6:0] init_addr;

  // pipeline registers
  logic        p2_valid;
  logic [1:0]  p2_op;
  logic [8:0]  p2_index;
  logic [15:0] p2_endpoint;
  logic [15:0] p2_tag;

  logic        p3_valid;
  logic        p3_hit;
  logic        p3_read_sram;
  logic        p3_reissued;
  logic [1:0]  p3_op;
  logic [8:0]  p3_index;
  logic [15:0] p3_endpoint;
  logic [15:0] p3_tag;
  lock_word_t  p3_word;
  logic        p3_owner_word;
  logic        p3_last_word;
  logic        p3_owner_recent;
  logic        p3_last_recent;

  // last result of P3
  logic        recent_valid;
  logic [8:0]  recent_index;
  lock_word_t  recent_word;
  record_t     recent_record;
  logic        recent_record_known;
  logic        recent_record_moved;

  logic [9:0]  held_count;

  // P1 and P2
  logic [ROOM_BITS-1:0] demand;
  logic [ROOM_BITS-1:0] room;
  logic        p2_hit;
  lock_word_t  p2_word;
  logic [3:0]  p2_bank;

  // P3
  lock_word_t  word;
  lock_word_t  new_word;
  record_t     record;
  record_t     carried;
  logic        use_carried;
  logic        record_known;
  logic        hold;
  logic        complete;
  logic        owner_match;
  logic        is_acquire;
  logic        is_try;
  logic        is_release;
  logic        grant;
  logic        must_queue;
  logic        alloc_sram;
  logic        alloc_ok;
  logic        enqueue;
  logic        release_ok;
  logic        hand_over;
  logic        last_waiter;
  logic [7:0]  new_record;
  logic        next_owner_recent;
  logic        next_last_recent;
  logic [3:0]  status;
  logic [1:0]  candidate_valid;
  logic [1:0][6:0] candidate;

  // lock word clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_busy <= 1'b1;
      init_addr <= '0;
    end else if (init_busy) begin
      init_addr <= init_addr + 1'b1;
      if (init_addr == 7'd127) begin
        init_busy <= 1'b0;
      end
    end
  end

  assign ready = ~init_busy;

  // P1: issue when the response queue has room for every op in flight
  always_comb begin
    demand = ROOM_BITS'(responses_needed(head_op));
    if (p2_valid) begin
      demand = demand + ROOM_BITS'(responses_needed(p2_op));
    end
    if (p3_valid) begin
      demand = demand + ROOM_BITS'(responses_needed(p3_op));
    end
    room = ROOM_BITS'(rsp_free) + ROOM_BITS'({rsp_can_send & (rsp_stored | p3_valid)});
  end

  assign issue = ready & head_valid & ~hold & (demand <= room);

  // lock word read: the queue head, or the op in P2 again while P3 holds
  always_comb begin
    if (hold) begin
      lock_read_addr = p2_index[6:0];
      lock_read_enable = bank_select(p2_index[8:7]) & {4{p2_valid}};
    end else begin
      lock_read_addr = head_index[6:0];
      lock_read_enable = bank_select(head_index[8:7]) & {4{issue}};
    end
  end

  // P2 registers
  logic p2_clk;

  lqm_clock_gate u_p2_gate (
    .clk(clk),
    .enable(issue),
    .test_enable(scan_en),
    .gated_clk(p2_clk)
  );

  always_ff @(posedge p2_clk) begin
    p2_op <= head_op;
    p2_index <= head_index;
    p2_endpoint <= head_endpoint;
    p2_tag <= head_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p2_valid <= 1'b0;
    end else if (!hold) begin
      p2_valid <= issue;
    end
  end

  // P2: the SRAM word misses only the last result, which is applied here.
  // The compare is on registers and settles before the SRAM data arrives.
  assign p2_hit = recent_valid & (recent_index == p2_index);
  assign p2_bank = bank_select(p2_index[8:7]);

  always_comb begin
    p2_word = '0;
    for (int b = 0; b < 4; b++) begin
      p2_word = p2_word | (lock_word_t'(lock_read_data[b][50:0]) & {51{p2_bank[b] & ~p2_hit}});
    end
    p2_word = p2_word | (recent_word & {51{p2_hit}});
  end

  // successor read: the op in P2, or the op in P3 again while it holds
  always_comb begin
    if (hold) begin
      waiter_read_addr = word.successor[6:0];
      waiter_read_enable = {word.successor[7], ~word.successor[7]} & {2{word.successor_valid}};
    end else begin
      waiter_read_addr = p2_word.successor[6:0];
      waiter_read_enable = {p2_word.successor[7], ~p2_word.successor[7]} & {2{p2_valid & p2_word.successor_valid}};
    end
  end

  // P3 registers
  logic p3_clk;

  lqm_clock_gate u_p3_gate (
    .clk(clk),
    .enable(p2_valid & ~hold),
    .test_enable(scan_en),
    .gated_clk(p3_clk)
  );

  always_ff @(posedge p3_clk) begin
    p3_op <= p2_op;
    p3_index <= p2_index;
    p3_endpoint <= p2_endpoint;
    p3_tag <= p2_tag;
    p3_word <= p2_word;
    p3_owner_word <= p2_word.held & (p2_word.owner_endpoint == p2_endpoint);
    p3_last_word <= p2_word.successor == p2_word.tail;
    p3_owner_recent <= next_owner_recent;
    p3_last_recent <= next_last_recent;
  end

  // p3_hit marks that the op now completing in P3 is on the same lock, so
  // its result replaces the word read in P2. The owner and last-waiter flags
  // are found for both words here, so P3 only selects them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p3_valid <= 1'b0;
      p3_hit <= 1'b0;
      p3_read_sram <= 1'b0;
      p3_reissued <= 1'b0;
    end else if (hold) begin
      p3_read_sram <= word.successor[7];
      p3_reissued <= 1'b1;
    end else begin
      p3_valid <= p2_valid;
      p3_hit <= p3_valid & (p3_index == p2_index);
      p3_read_sram <= p2_word.successor[7];
      p3_reissued <= 1'b0;
    end
  end

  // P3: lock word and successor record, selects on registered flags only
  assign word = p3_hit ? recent_word : p3_word;
  assign use_carried = p3_hit & recent_record_known & ~p3_reissued;
  assign record_known = p3_reissued | ~p3_hit | recent_record_known | ~recent_record_moved;
  assign record = ({40{use_carried}} & recent_record)
                | ({40{~use_carried & ~p3_read_sram}} & waiter_read_data[0][39:0])
                | ({40{~use_carried & p3_read_sram}} & waiter_read_data[1][39:0]);

  assign is_acquire = p3_op == OP_ACQUIRE;
  assign is_try = p3_op == OP_TRY;
  assign is_release = p3_op == OP_RELEASE;
  assign hold = p3_valid & is_release & ~record_known;
  assign complete = p3_valid & ~hold;

  // decision
  assign owner_match = p3_hit ? p3_owner_recent : p3_owner_word;
  assign grant = (is_acquire | is_try) & ~word.held;
  assign must_queue = is_acquire & word.held & ~owner_match;
  assign alloc_sram = word.tail_valid ? ~word.tail[7] : ~candidate_valid[0];
  assign alloc_ok = alloc_sram ? candidate_valid[1] : candidate_valid[0];
  assign enqueue = must_queue & alloc_ok;
  assign new_record = {alloc_sram, alloc_sram ? candidate[1] : candidate[0]};
  assign release_ok = is_release & owner_match;
  assign hand_over = release_ok & word.successor_valid;
  assign last_waiter = p3_hit ? p3_last_recent : p3_last_word;

  // the same flags of the new word, for the op in P2
  always_comb begin
    if (grant) begin
      next_owner_recent = p3_endpoint == p2_endpoint;
    end else if (hand_over) begin
      next_owner_recent = record.endpoint == p2_endpoint;
    end else begin
      next_owner_recent = word.held & ~release_ok & (word.owner_endpoint == p2_endpoint);
    end
    if (enqueue) begin
      next_last_recent = ~word.tail_valid;
    end else if (hand_over) begin
      next_last_recent = record.next == word.tail;
    end else begin
      next_last_recent = last_waiter;
    end
  end

  // new lock word
  always_comb begin
    new_word = word;
    if (grant) begin
      new_word.held = 1'b1;
      new_word.owner_endpoint = p3_endpoint;
      new_word.owner_tag = p3_tag;
    end
    if (enqueue) begin
      new_word.tail_valid = 1'b1;
      new_word.tail = new_record;
      if (!word.tail_valid) begin
        new_word.successor_valid = 1'b1;
        new_word.successor = new_record;
      end
    end
    if (release_ok) begin
      if (word.successor_valid) begin
        new_word.owner_endpoint = record.endpoint;
        new_word.owner_tag = record.tag;
        if (last_waiter) begin
          new_word.successor_valid = 1'b0;
          new_word.tail_valid = 1'b0;
        end else begin
          new_word.successor = record.next;
        end
      end else begin
        new_word.held = 1'b0;
      end
    end
  end

  // successor record after this op, for the op behind
  always_comb begin
    carried = record;
    if (enqueue) begin
      if (!word.tail_valid) begin
        carried.endpoint = p3_endpoint;
        carried.tag = p3_tag;
      end else if (last_waiter) begin
        carried.next = new_record;
      end
    end
  end

  // responses: a hand-off grant goes first, the releaser's answer second
  always_comb begin
    if (is_release) begin
      if (!word.held) begin
        status = STATUS_ERR_NOT_HELD;
      end else if (!owner_match) begin
        status = STATUS_ERR_NOT_OWNER;
      end else begin
        status = STATUS_RELEASED;
      end
    end else if (is_acquire | is_try) begin
      if (!word.held) begin
        status = STATUS_GRANTED;
      end else if (owner_match) begin
        status = STATUS_ERR_OWNER;
      end else if (is_try) begin
        status = STATUS_FAILED;
      end else begin
        status = STATUS_ERR_BUSY;
      end
    end else begin
      status = STATUS_ERR_OPCODE;
    end
  end

  assign first_valid = complete & ~enqueue;
  assign second_valid = complete & hand_over;
  assign first_data = hand_over ? {STATUS_HANDOFF, OP_ACQUIRE, p3_index, record.endpoint, record.tag}
                                : {status, p3_op, p3_index, p3_endpoint, p3_tag};
  assign second_data = {STATUS_RELEASED, OP_RELEASE, p3_index, p3_endpoint, p3_tag};

  // lock word write; the clear after reset writes zeros to all banks
  assign lock_write_enable = {4{init_busy}} | (bank_select(p3_index[8:7]) & {4{complete & (grant | enqueue | release_ok)}});

  assign lock_write_addr = init_busy ? init_addr : p3_index[6:0];
  assign lock_write_data = {13'd0, new_word & {51{~init_busy}}};

  // waiter writes: the new record whole in one SRAM, the old tail's next
  // field in the other
  assign waiter_write_data = {24'd0, new_record, p3_tag, p3_endpoint};

  for (genvar s = 0; s < 2; s++) begin : g_waiter_write
    assign waiter_write_enable[s] = enqueue & complete & (alloc_sram == s[0] | (word.tail_valid & word.tail[7] == s[0]));
    assign waiter_write_addr[s] = (alloc_sram == s[0]) ? new_record[6:0] : word.tail[6:0];
    assign waiter_write_mask[s] = (alloc_sram == s[0]) ? {24'd0, 40'hFF_FFFF_FFFF} : {24'd0, 8'hFF, 32'd0};
  end

  lqm_slice_waiter_alloc u_alloc (
    .clk(clk),
    .rst_n(rst_n),
    .checks_on(checks_on),
    .take(complete & enqueue),
    .take_sram(alloc_sram),
    .give(complete & hand_over),
    .give_record(word.successor),
    .candidate_valid(candidate_valid),
    .candidate(candidate)
  );

  // Last result. It carries the successor's record as it stands after the
  // op, because the successor read of the op behind meets the record write
  // of this op at the same edge whenever an acquire links behind a single
  // waiter. A release holds P3 for one cycle and reads the record again only
  // when neither copy can be trusted, as right behind a release that popped.
  logic recent_clk;

  lqm_clock_gate u_recent_gate (
    .clk(clk),
    .enable(complete),
    .test_enable(scan_en),
    .gated_clk(recent_clk)
  );

  always_ff @(posedge recent_clk) begin
    recent_index <= p3_index;
    recent_word <= new_word;
    recent_record <= carried;
  end

  // The carried record is known when the op read it safely or wrote it, and
  // trivially when the lock is left without waiters. "Moved" marks that the
  // op changed the successor or wrote its record, so the read of the op
  // behind saw a stale or colliding word.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recent_valid <= 1'b0;
      recent_record_known <= 1'b0;
      recent_record_moved <= 1'b0;
    end else if (complete) begin
      recent_valid <= 1'b1;
      recent_record_known <= ~new_word.successor_valid | (enqueue & ~word.tail_valid) | (record_known & ~hand_over);
      recent_record_moved <= hand_over | (enqueue & (~word.tail_valid | last_waiter));
    end
  end

  // held locks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_count <= '0;
    end else if (complete && grant) begin
      held_count <= held_count + 1'b1;
    end else if (complete && release_ok && !word.successor_valid) begin
      held_count <= held_count - 1'b1;
    end
  end

  assign quiet = ~p2_valid & ~p3_valid & (held_count == '0);

endmodule
