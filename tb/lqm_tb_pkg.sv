`timescale 1ns/1ps
// Encodings, hash and functions of the lqm_top testbench, taken from the interface specification
package lqm_tb_pkg;

  // opcodes
  localparam bit [3:0] OP_ACQUIRE = 4'd1;
  localparam bit [3:0] OP_TRY = 4'd2;
  localparam bit [3:0] OP_RELEASE = 4'd3;

  // response status
  localparam bit [3:0] ST_GRANTED = 4'd0;
  localparam bit [3:0] ST_HANDOFF = 4'd1;
  localparam bit [3:0] ST_FAILED = 4'd2;
  localparam bit [3:0] ST_RELEASED = 4'd3;
  localparam bit [3:0] ST_ERR_REGION = 4'd8;
  localparam bit [3:0] ST_ERR_ALIGN = 4'd9;
  localparam bit [3:0] ST_ERR_OPCODE = 4'd10;
  localparam bit [3:0] ST_ERR_DISABLED = 4'd11;
  localparam bit [3:0] ST_ERR_OWNER = 4'd12;
  localparam bit [3:0] ST_ERR_NOT_HELD = 4'd13;
  localparam bit [3:0] ST_ERR_NOT_OWNER = 4'd14;
  localparam bit [3:0] ST_ERR_BUSY = 4'd15;

  // register offsets
  localparam bit [11:0] REG_CTRL = 12'h000;
  localparam bit [11:0] REG_STATUS = 12'h004;
  localparam bit [11:0] REG_SEED = 12'h008;
  localparam bit [11:0] REG_BASE_LO = 12'h00C;
  localparam bit [11:0] REG_BASE_HI = 12'h010;
  localparam bit [11:0] REG_ERR_COUNT = 12'h014;

  localparam bit [31:0] STATUS_IDLE = 32'h1;
  localparam bit [31:0] STATUS_CORE_RESET = 32'h2;
  localparam bit [31:0] STATUS_ACTIVE = 32'h4;

  localparam int SLICES = 8;
  localparam int HALF_RECORDS = 128;

  // one request as the bench sends it
  typedef struct {
    bit [63:0] addr;
    bit [15:0] endpoint;
    bit [15:0] tag;
    bit [3:0] opcode;
    bit [27:0] reserved;
    int gap;
  } tb_req_t;

  // mismatch reporting
  int unsigned tb_errors;
  int unsigned tb_error_limit = 10;

  function automatic void tb_error(string msg);
    tb_errors++;
    $display("[%0.3f ns] MISMATCH: %s", $realtime, msg);
    if (tb_errors >= tb_error_limit) begin
      $display("too many mismatches, stopping");
      $display("BENCH FAIL");
      $fatal(1, "bench stopped after %0d mismatches", tb_errors);
    end
  endfunction

  function automatic string status_name(bit [3:0] status);
    case (status)
      ST_GRANTED: return "GRANTED";
      ST_HANDOFF: return "HANDOFF";
      ST_FAILED: return "FAILED";
      ST_RELEASED: return "RELEASED";
      ST_ERR_REGION: return "ERR_REGION";
      ST_ERR_ALIGN: return "ERR_ALIGN";
      ST_ERR_OPCODE: return "ERR_OPCODE";
      ST_ERR_DISABLED: return "ERR_DISABLED";
      ST_ERR_OWNER: return "ERR_OWNER";
      ST_ERR_NOT_HELD: return "ERR_NOT_HELD";
      ST_ERR_NOT_OWNER: return "ERR_NOT_OWNER";
      ST_ERR_BUSY: return "ERR_BUSY";
      default: return $sformatf("status%0d", status);
    endcase
  endfunction

  function automatic bit [127:0] pack_request(tb_req_t r);
    return {r.reserved, r.opcode, r.tag, r.endpoint, r.addr};
  endfunction

  // hash
  function automatic bit [2:0] hash_fold(bit [8:0] index, bit [8:0] seed);
    bit [8:0] x;
    x = index ^ seed;
    return x[2:0] ^ x[5:3] ^ x[8:6];
  endfunction

  function automatic int slice_of(int lock, bit [8:0] seed);
    bit [11:0] n;
    bit [2:0] s;
    n = 12'(lock);
    s = n[2:0] ^ hash_fold(n[11:3], seed);
    return int'(s);
  endfunction

  // the lock that lands in word index of slice s
  function automatic int lock_at(int s, int index, bit [8:0] seed);
    bit [8:0] i;
    bit [2:0] low;
    i = 9'(index);
    low = 3'(s) ^ hash_fold(i, seed);
    return int'({i, low});
  endfunction

  function automatic bit [63:0] lock_address(bit [63:0] base, int lock);
    return {base[63:15], 12'(lock), 3'b000};
  endfunction

  function automatic bit [31:0] response_key(bit [15:0] endpoint, bit [15:0] tag);
    return {endpoint, tag};
  endfunction

  // xorshift generator, so that a seed gives the same run in every simulator
  class tb_rng;
    bit [63:0] state;

    function new(longint seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
      if (state == 0) begin
        state = 64'h1;
      end
    endfunction

    function bit [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    // 0 to n - 1
    function int below(int n);
      if (n <= 1) begin
        return 0;
      end
      return int'(next() % 64'(n));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // one APB transfer
  class apb_txn;
    bit write;
    bit [11:0] addr;
    bit [31:0] wdata;
    bit [31:0] rdata;
    bit slverr;
    bit done;
    bit aborted;
    int access_cycles;
    // the APB edge that completed the transfer
    longint done_edge;
    // error count seen at the ports while an ERR_COUNT read was open
    bit count_window;
    int unsigned count_low;
    int unsigned count_high;
    bit reset_seen;
    int unsigned count_before_reset;
  endclass

endpackage
