// Shared types and codes of the tagged-placement engine
package tpe_pkg;

  // Error codes
  localparam logic [3:0] ERR_NONE       = 4'd0;
  localparam logic [3:0] ERR_CRC        = 4'd1;
  localparam logic [3:0] ERR_FRAMING    = 4'd2;
  localparam logic [3:0] ERR_SPLIT_FULL = 4'd3;
  localparam logic [3:0] ERR_OVERSIZE   = 4'd4;
  localparam logic [3:0] ERR_STAG       = 4'd5;
  localparam logic [3:0] ERR_KEY        = 4'd6;
  localparam logic [3:0] ERR_PD         = 4'd7;
  localparam logic [3:0] ERR_ACCESS     = 4'd8;
  localparam logic [3:0] ERR_BOUNDS     = 4'd9;
  localparam logic [3:0] ERR_CONTEXT    = 4'd10;

  // Command kinds
  localparam logic [1:0] KIND_TAGGED   = 2'd0;
  localparam logic [1:0] KIND_UNTAGGED = 2'd1;
  localparam logic [1:0] KIND_DISCARD  = 2'd2;

  // Payload verdicts
  localparam logic [1:0] PAY_GOOD    = 2'd0;
  localparam logic [1:0] PAY_CRC_BAD = 2'd1;
  localparam logic [1:0] PAY_HOST    = 2'd2;

  // RDMAP opcodes
  localparam logic [3:0] OP_WRITE    = 4'd0;
  localparam logic [3:0] OP_READ_REQ = 4'd1;
  localparam logic [3:0] OP_READ_RSP = 4'd2;
  localparam logic [3:0] OP_SEND     = 4'd3;
  localparam logic [3:0] OP_SEND_INV = 4'd4;
  localparam logic [3:0] OP_SEND_SE  = 4'd5;
  localparam logic [3:0] OP_SEND_SEI = 4'd6;
  localparam logic [3:0] OP_TERMINATE = 4'd7;

  localparam int MAX_DDP_PAYLOAD = 4096;

  // FPDU runs that the CRC unit keeps after a segment end, for the next segment of their
  // connection
  localparam int CRC_KEPT = 4;

  // Connection state row
  typedef struct packed {
    logic [8:0]  reserved;
    logic        in_tail;
    logic        split;
    logic [1:0]  pad;
    logic        host;
    logic        markers;
    logic        enable;
    logic [15:0] pay_seg;
    logic [15:0] pd;
    logic [31:0] crc;
    logic [15:0] fpdu_left;
    logic [31:0] next_marker;
  } conn_row_t;

  // Region entry as held in the cache and returned by the context port
  typedef struct packed {
    logic [74:0] reserved;
    logic [42:0] pl_first;
    logic        valid;
    logic [4:0]  page_shift;
    logic [1:0]  rights_reserved;
    logic        read_rsp_ok;
    logic        write_ok;
    logic [15:0] pd;
    logic [7:0]  key;
    logic [39:0] length;
    logic [63:0] base;
  } region_entry_t;

  // DDP header handed from framing to the lookup path
  typedef struct packed {
    logic [9:0]  conn;
    logic [15:0] seg;
    logic        is_tagged;
    logic        last;
    logic [3:0]  opcode;
    logic [31:0] stag;
    logic [63:0] to;
    logic [31:0] qn;
    logic [15:0] pd;
    logic [15:0] len;
  } ddp_hdr_t;

  // Placement command
  typedef struct packed {
    logic [1:0]  kind;
    logic [15:0] seg;
    logic [9:0]  conn;
    logic [3:0]  opcode;
    logic        last;
    logic        msg_end;
    logic [63:0] addr;
    logic [31:0] qn;
    logic [12:0] offset;
    logic [12:0] len;
    logic [3:0]  error;
  } plc_cmd_t;

  // Error event
  typedef struct packed {
    logic [3:0]  code;
    logic [9:0]  conn;
    logic [31:0] info;
  } err_event_t;

endpackage
