// Piopio-LZD shared parameters

package lzd_pkg;

  // lane count and window slots
  localparam int LANES = 8;
  localparam int SLOTS = 2 * LANES;
  localparam int SLOT_W = $clog2(SLOTS);

  // chunk tags wrap at twice the slot count, so a tag is a slot and one generation bit
  localparam int TAG_MOD = 2 * SLOTS;
  localparam int TAG_W = $clog2(TAG_MOD);

  // copy reach in chunks (16 KiB over 4 KiB)
  localparam int REACH = 4;
  localparam int REACH_W = 3;

  // slot geometry: 4 KiB, 256 rows of 16 bytes, 512 words of 8 bytes
  localparam int CHUNK_BYTES = 4096;
  localparam int ROW_W = 8;
  localparam int ROWS_W = 9;
  localparam int WORD_W = 9;
  localparam int OFFSET_W = 12;
  localparam int SIZE_W = 13;

  // window requests
  localparam int RTAG_W = 5;
  localparam int SRC_W = 4;
  localparam int DRAIN_SRC = LANES;

  // distances are 1 to 16384
  localparam int DIST_W = 15;
  localparam int LEN_W = 9;

  // bank write kinds
  localparam logic [1:0] KIND_OUTPUT = 2'd0;
  localparam logic [1:0] KIND_STAGE_PLAIN = 2'd1;
  localparam logic [1:0] KIND_STAGE_PACKED = 2'd2;

  // request classes
  localparam logic CLASS_FETCH = 1'b0;
  localparam logic CLASS_COPY = 1'b1;

  // error codes
  localparam logic [3:0] ERR_NONE = 4'd0;
  localparam logic [3:0] ERR_CHUNK_SIZE = 4'd1;
  localparam logic [3:0] ERR_RESET_ORDER = 4'd2;
  localparam logic [3:0] ERR_PROPERTIES = 4'd3;
  localparam logic [3:0] ERR_PACKED_SIZE = 4'd4;
  localparam logic [3:0] ERR_CONTROL = 4'd5;
  localparam logic [3:0] ERR_DISTANCE = 4'd6;
  localparam logic [3:0] ERR_RC_START = 4'd7;
  localparam logic [3:0] ERR_RC_END = 4'd8;
  localparam logic [3:0] ERR_IN_PLACE = 4'd9;
  localparam logic [3:0] ERR_FRAMING = 4'd10;
  localparam logic [3:0] ERR_END_BYTE = 4'd11;

  // register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h04;
  localparam logic [7:0] REG_STATUS = 8'h08;
  localparam logic [7:0] REG_ERROR = 8'h0C;
  localparam logic [7:0] REG_STREAMS = 8'h10;
  localparam logic [7:0] REG_ERRORS = 8'h14;
  localparam logic [7:0] REG_BYTES_IN = 8'h18;
  localparam logic [7:0] REG_BYTES_OUT = 8'h1C;
  localparam logic [31:0] ID_VALUE = 32'h4C5A_4400 | LANES;

endpackage
