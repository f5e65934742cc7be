// Itapua-LQM shared parameters and encodings
package lqm_pkg;

  // sizing
  parameter int QUEUE_DEPTH = 12;
  parameter int SLICES = 8;
  parameter int SLICE_BITS = 3;
  parameter int INDEX_BITS = 9;
  parameter int RECORD_BITS = 8;
  parameter int SCAN_CHAINS = 10;

  // request word fields
  parameter int ADDR_LSB = 0;
  parameter int ENDPOINT_LSB = 64;
  parameter int TAG_LSB = 80;
  parameter int OPCODE_LSB = 96;
  parameter int STATUS_LSB = 96;
  parameter int RSP_OPCODE_LSB = 100;

  // request opcodes; a slice takes the low two bits
  parameter logic [3:0] OPCODE_ACQUIRE = 4'd1;
  parameter logic [3:0] OPCODE_TRY = 4'd2;
  parameter logic [3:0] OPCODE_RELEASE = 4'd3;

  parameter logic [1:0] OP_ACQUIRE = 2'd1;
  parameter logic [1:0] OP_TRY = 2'd2;
  parameter logic [1:0] OP_RELEASE = 2'd3;

  // response status codes; bit 3 marks an error
  parameter logic [3:0] STATUS_GRANTED = 4'd0;
  parameter logic [3:0] STATUS_HANDOFF = 4'd1;
  parameter logic [3:0] STATUS_FAILED = 4'd2;
  parameter logic [3:0] STATUS_RELEASED = 4'd3;
  parameter logic [3:0] STATUS_ERR_REGION = 4'd8;
  parameter logic [3:0] STATUS_ERR_ALIGN = 4'd9;
  parameter logic [3:0] STATUS_ERR_OPCODE = 4'd10;
  parameter logic [3:0] STATUS_ERR_DISABLED = 4'd11;
  parameter logic [3:0] STATUS_ERR_OWNER = 4'd12;
  parameter logic [3:0] STATUS_ERR_NOT_HELD = 4'd13;
  parameter logic [3:0] STATUS_ERR_NOT_OWNER = 4'd14;
  parameter logic [3:0] STATUS_ERR_BUSY = 4'd15;

  // APB register offsets, paddr[11:2]
  parameter logic [9:0] REG_CTRL = 10'h000;
  parameter logic [9:0] REG_STATUS = 10'h001;
  parameter logic [9:0] REG_SEED = 10'h002;
  parameter logic [9:0] REG_BASE_LO = 10'h003;
  parameter logic [9:0] REG_BASE_HI = 10'h004;
  parameter logic [9:0] REG_ERR_COUNT = 10'h005;

endpackage
