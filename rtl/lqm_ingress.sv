// Request channel input stage.
// The request pins land in the input register, with a skid register behind
// it so that ready comes from a flop. The head request is checked for opcode,
// alignment, region and disabled, in that order. A request that fails goes to
// a two-entry error queue for this channel's egress, and the others go on to
// the hash stage in the order they were accepted.
module lqm_ingress
  import lqm_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_reset_n,
  input  logic         scan_en,

  // request channel
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [127:0] req_data,

  // core state
  input  logic         accept_enable,
  input  logic         active,
  input  logic [63:15] base_copy,
  output logic         accepted,

  // to the hash stage
  output logic         lock_valid,
  input  logic         lock_ready,
  output logic [11:0]  lock_number,
  output logic [1:0]   lock_op,
  output logic [15:0]  lock_endpoint,
  output logic [15:0]  lock_tag,

  // error queue head
  output logic         error_valid,
  input  logic         error_ready,
  output logic [63:0]  error_addr,
  output logic [15:0]  error_endpoint,
  output logic [15:0]  error_tag,
  output logic [3:0]   error_opcode,
  output logic [3:0]   error_status
);

  localparam int FIELD_BITS = OPCODE_LSB + 4;
  localparam int ERROR_DEPTH = 2;

  // request fields kept: addr, endpoint, tag, opcode
  logic [FIELD_BITS-1:0] pin_fields;

  logic                  ready_q;
  logic                  head_valid_q;
  logic [FIELD_BITS-1:0] head_q;
  logic                  skid_valid_q;
  logic [FIELD_BITS-1:0] skid_q;

  logic                  accept;
  logic                  head_leave;
  logic                  head_load;
  logic                  skid_load;
  logic                  head_valid_next;
  logic                  skid_valid_next;
  logic                  head_clk;
  logic                  skid_clk;

  assign pin_fields = req_data[OPCODE_LSB+3:0];
  assign accept = req_valid & ready_q;

  // input and skid registers
  always_comb begin
    head_valid_next = head_valid_q;
    skid_valid_next = skid_valid_q;
    head_load = 1'b0;
    skid_load = 1'b0;
    if (skid_valid_q) begin
      if (head_leave) begin
        head_load = 1'b1;
        skid_valid_next = 1'b0;
      end
    end else if (accept) begin
      if (!head_valid_q || head_leave) begin
        head_load = 1'b1;
        head_valid_next = 1'b1;
      end else begin
        skid_load = 1'b1;
        skid_valid_next = 1'b1;
      end
    end else if (head_leave) begin
      head_valid_next = 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      ready_q <= 1'b0;
      head_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
      accepted <= 1'b0;
    end else begin
      ready_q <= !skid_valid_next && accept_enable;
      head_valid_q <= head_valid_next;
      skid_valid_q <= skid_valid_next;
      accepted <= accept;
    end
  end

  // Ready is cut by the reset after its flop so that no request is taken at
  // the first edge of a reset.
  assign req_ready = ready_q & core_reset_n;

  lqm_clock_gate u_head_gate (
    .clk(core_clk),
    .enable(head_load | !core_reset_n),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  lqm_clock_gate u_skid_gate (
    .clk(core_clk),
    .enable(skid_load | !core_reset_n),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge head_clk) begin
    if (!core_reset_n) begin
      head_q <= '0;
    end else if (skid_valid_q) begin
      head_q <= skid_q;
    end else begin
      head_q <= pin_fields;
    end
  end

  always_ff @(posedge skid_clk) begin
    if (!core_reset_n) begin
      skid_q <= '0;
    end else begin
      skid_q <= pin_fields;
    end
  end

  // field decode
  logic [63:0] head_addr;
  logic [15:0] head_endpoint;
  logic [15:0] head_tag;
  logic [3:0]  head_opcode;

  assign head_addr = head_q[ADDR_LSB+63:ADDR_LSB];
  assign head_endpoint = head_q[ENDPOINT_LSB+15:ENDPOINT_LSB];
  assign head_tag = head_q[TAG_LSB+15:TAG_LSB];
  assign head_opcode = head_q[OPCODE_LSB+3:OPCODE_LSB];

  // checks, first failure wins
  logic       opcode_known;
  logic       wants_lock;
  logic       failed;
  logic [3:0] fail_status;

  assign opcode_known = (head_opcode == OPCODE_ACQUIRE) || (head_opcode == OPCODE_TRY) || (head_opcode == OPCODE_RELEASE);
  assign wants_lock = (head_opcode == OPCODE_ACQUIRE) || (head_opcode == OPCODE_TRY);

  always_comb begin
    failed = 1'b1;
    fail_status = STATUS_ERR_OPCODE;
    if (!opcode_known) begin
      fail_status = STATUS_ERR_OPCODE;
    end else if (head_addr[2:0] != 3'b000) begin
      fail_status = STATUS_ERR_ALIGN;
    end else if (head_addr[63:15] != base_copy) begin
      fail_status = STATUS_ERR_REGION;
    end else if (wants_lock && !active) begin
      fail_status = STATUS_ERR_DISABLED;
    end else begin
      failed = 1'b0;
    end
  end

  // error queue
  logic [ERROR_DEPTH-1:0]                 entry_valid_q;
  logic [ERROR_DEPTH-1:0][FIELD_BITS+3:0] entry_q;
  logic                                   write_slot_q;
  logic                                   read_slot_q;
  logic                                   error_room;
  logic                                   error_push;
  logic                                   error_pop;
  logic [ERROR_DEPTH-1:0]                 entry_clk;

  assign error_room = !entry_valid_q[write_slot_q];
  assign error_push = head_valid_q && failed && error_room;
  assign error_pop = error_valid && error_ready;

  assign lock_valid = head_valid_q && !failed;
  assign head_leave = error_push || (lock_valid && lock_ready);

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      entry_valid_q <= '0;
      write_slot_q <= 1'b0;
      read_slot_q <= 1'b0;
    end else begin
      if (error_push) begin
        entry_valid_q[write_slot_q] <= 1'b1;
        write_slot_q <= !write_slot_q;
      end
      if (error_pop) begin
        entry_valid_q[read_slot_q] <= 1'b0;
        read_slot_q <= !read_slot_q;
      end
    end
  end

  for (genvar slot = 0; slot < ERROR_DEPTH; slot++) begin : g_error_entry
    lqm_clock_gate u_entry_gate (
      .clk(core_clk),
      .enable((error_push && write_slot_q == 1'(slot)) | !core_reset_n),
      .test_enable(scan_en),
      .gated_clk(entry_clk[slot])
    );

    logic [FIELD_BITS+3:0] stored_q;

    always_ff @(posedge entry_clk[slot]) begin
      if (!core_reset_n) begin
        stored_q <= '0;
      end else begin
        stored_q <= {fail_status, head_q};
      end
    end

    assign entry_q[slot] = stored_q;
  end

  logic [FIELD_BITS+3:0] error_head;

  assign error_head = entry_q[read_slot_q];
  assign error_valid = entry_valid_q[read_slot_q];
  assign error_addr = error_head[ADDR_LSB+63:ADDR_LSB];
  assign error_endpoint = error_head[ENDPOINT_LSB+15:ENDPOINT_LSB];
  assign error_tag = error_head[TAG_LSB+15:TAG_LSB];
  assign error_opcode = error_head[OPCODE_LSB+3:OPCODE_LSB];
  assign error_status = error_head[FIELD_BITS+3:FIELD_BITS];

  // to the hash stage
  assign lock_number = head_addr[14:3];
  assign lock_op = head_opcode[1:0];
  assign lock_endpoint = head_endpoint;
  assign lock_tag = head_tag;

endmodule
