// Shared sizes, record formats and hash functions of the projector.
package projector_pkg;

  // SIZES
  localparam int WINDOW_BYTES = 32;
  localparam int COLUMNS = 7;
  localparam int BANKS = 8;
  localparam int ROWS = 128;
  localparam int SLOTS = 16;
  localparam int STACK_DEPTH = 16;
  localparam int ROW_ROOM = 112;          // rows in use at which input stops
  localparam int BATCH_ROWS = 32;
  localparam int BATCH_TIMEOUT = 64;
  localparam int CLEAR_ENTRIES = 256;
  localparam int DESCEND_TAGS = 8;        // descend entries that the prediction knows exactly

  // WIRE TYPES AS CARRIED
  localparam logic [1:0] WIRE_VARINT = 2'd0;
  localparam logic [1:0] WIRE_FIXED64 = 2'd1;
  localparam logic [1:0] WIRE_LENGTH = 2'd2;
  localparam logic [1:0] WIRE_FIXED32 = 2'd3;

  // TABLE ACTIONS
  localparam logic [1:0] ACTION_SKIP = 2'd0;
  localparam logic [1:0] ACTION_DESCEND = 2'd1;
  localparam logic [1:0] ACTION_EXTRACT = 2'd2;

  // VALUE DECODE
  localparam logic [1:0] DECODE_PLAIN = 2'd0;
  localparam logic [1:0] DECODE_ZIGZAG = 2'd1;
  localparam logic [1:0] DECODE_SIGN32 = 2'd2;

  // FLIT KINDS
  localparam logic [1:0] FLIT_HEAD = 2'b00;
  localparam logic [1:0] FLIT_BODY = 2'b01;
  localparam logic [1:0] FLIT_TAIL = 2'b11;

  // CONFIGURATION OPCODES
  localparam logic [7:0] OPCODE_REG_WRITE = 8'd1;
  localparam logic [7:0] OPCODE_REG_READ = 8'd2;
  localparam logic [7:0] OPCODE_TABLE_WRITE = 8'd3;
  localparam logic [7:0] OPCODE_TABLE_READ = 8'd4;

  // REGISTER ADDRESSES
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_COLUMN_ENABLE = 16'h0001;
  localparam logic [15:0] REG_PRED_CONTROL = 16'h0002;
  localparam logic [15:0] REG_ROUTE = 16'h0003;
  localparam logic [15:0] REG_SLOT_CONTROL = 16'h0010;
  localparam logic [15:0] REG_SLOT_CONSTANT = 16'h0020;
  localparam logic [15:0] REG_COMMITTED = 16'h0040;
  localparam logic [15:0] REG_DISCARDED = 16'h0041;
  localparam logic [15:0] REG_MALFORMED = 16'h0042;
  localparam logic [15:0] REG_WINDOWS = 16'h0043;
  localparam logic [15:0] REG_PASSES = 16'h0044;
  localparam logic [15:0] REG_LATENCY_MAX = 16'h0045;

  // One offset's decode, made in C1 for every byte offset of a window
  typedef struct packed {
    logic ok;                     // tag and header complete and legal
    logic [28:0] field;
    logic [1:0] wire_type;
    logic [5:0] value_offset;     // first value byte, from the window start
    logic [24:0] next;            // next field start, from the window start
    logic [7:0] hash0;            // field parts of both hashes
    logic [7:0] hash1;
  } offset_decode_t;

  // Table entry
  typedef struct packed {
    logic valid;
    logic [7:0] state;
    logic [28:0] field;
    logic [1:0] action;
    logic [7:0] target;
    logic [1:0] decode;
    logic [13:0] reserved;
  } table_entry_t;

  // Row descriptor, in bank (7 + row) mod 8
  typedef struct packed {
    logic [11:0] reserved;
    logic [7:0] opcode;
    logic [15:0] address;
    logic [5:0] source;
    logic [5:0] destination;
    logic response;
    logic malformed;
    logic [6:0] mask;
    logic [6:0] presence;
  } descriptor_t;

  function automatic logic [7:0] reverse8(input logic [7:0] value);
    logic [7:0] result;
    for (int i = 0; i < 8; i++) begin
      result[i] = value[7 - i];
    end
    return result;
  endfunction

  function automatic logic [7:0] field_fold0(input logic [28:0] field);
    return field[7:0] ^ field[15:8] ^ field[23:16] ^ {3'b000, field[28:24]};
  endfunction

  function automatic logic [7:0] field_fold1(input logic [28:0] field);
    return reverse8(field[7:0]) ^ field[15:8] ^ reverse8(field[23:16]) ^ {field[28:24], 3'b000};
  endfunction

  function automatic logic [7:0] state_part0(input logic [7:0] state);
    return state;
  endfunction

  function automatic logic [7:0] state_part1(input logic [7:0] state);
    return {state[3:0], state[7:4]};
  endfunction

endpackage
