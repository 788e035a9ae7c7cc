// Shared sizes, record layouts and error codes.
package bk_pkg;

  // SIZES
  localparam int NUM_CTX = 8;
  localparam int LIMIT_W = 13;              // output position and limit, 0 to 4096

  // SYMBOL RECORD
  // kind at [44:43], info at [42:32], data at [31:0]
  localparam int SYM_W = 45;
  localparam logic [1:0] SYM_LITERAL = 2'd0;  // info[1:0] bytes minus one, data bytes, byte 0 in [7:0]
  localparam logic [1:0] SYM_MATCH = 2'd1;    // info[8:0] length 3 to 258, data[12:0] distance code
  localparam logic [1:0] SYM_END = 2'd2;      // info[7:0] error code, end of the 4 KB block

  // Distance code in a match record: [11:0] distance mod 4096, [12] distance at least 4096.

  // TABLE PARAMETERS
  localparam int LIT_LIMIT_W = 15 * 16;
  localparam int LIT_OFFSET_W = 15 * 9;
  localparam int DIST_LIMIT_W = 15 * 16;
  localparam int DIST_OFFSET_W = 15 * 5;
  localparam int DIST_SYM_W = 30 * 5;

  // HANDOFF KINDS
  localparam logic [1:0] HD_HUFFMAN = 2'd0;
  localparam logic [1:0] HD_STORED = 2'd1;
  localparam logic [1:0] HD_ERROR = 2'd2;

  // ERROR CODES
  localparam logic [7:0] ERR_NONE = 8'd0;
  localparam logic [7:0] ERR_BTYPE = 8'd1;
  localparam logic [7:0] ERR_STORED_LEN = 8'd2;
  localparam logic [7:0] ERR_BAD_CODE = 8'd3;
  localparam logic [7:0] ERR_BAD_SYMBOL = 8'd4;
  localparam logic [7:0] ERR_INPUT_END = 8'd5;
  localparam logic [7:0] ERR_OUTPUT_OVERFLOW = 8'd6;
  localparam logic [7:0] ERR_FRAMING = 8'd7;
  localparam logic [7:0] ERR_DISTANCE = 8'd8;

  // OUTPUT RECORD TYPES
  localparam logic [3:0] REC_COMPLETION = 4'd1;
  localparam logic [3:0] REC_CONFIG = 4'd2;
  localparam logic [3:0] REC_ABORT = 4'd3;

  // REGISTERS
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_OUT_LIMIT = 8'h01;
  localparam logic [7:0] REG_BLOCKS = 8'h02;
  localparam logic [7:0] REG_ERRORS = 8'h03;
  localparam logic [31:0] ID_VALUE = 32'h424B_0100;

endpackage
