// Instruction front end shared definitions

package ifu_pkg;

  // sizes
  localparam int THREADS = 4;
  localparam int ALIGN_QUEUE_LINES = 7;
  localparam int LINE_BITS = 256;
  localparam int WORDS_PER_LINE = 8;
  localparam int OP_BITS = 56;
  localparam int PACKET_BITS = 256;
  localparam int LINE_EPOCH_BITS = 3;
  localparam int CREDIT_BITS = 4;

  // scan chains
  localparam int THREAD_SCAN_CHAINS = 6;
  localparam int TOP_CORE_SCAN_CHAINS = 3;
  localparam int TOP_FABRIC_SCAN_CHAINS = 1;
  localparam int SCAN_CHAINS = TOP_CORE_SCAN_CHAINS + TOP_FABRIC_SCAN_CHAINS + THREADS * THREAD_SCAN_CHAINS;

  // parse bits, word[15:14]
  localparam logic [1:0] PARSE_DUPLEX = 2'b00;
  localparam logic [1:0] PARSE_NOT_END = 2'b01;
  localparam logic [1:0] PARSE_LOOP_END = 2'b10;
  localparam logic [1:0] PARSE_END = 2'b11;

  // execution units of a decoded op
  localparam logic [3:0] UNIT_NOP = 4'd0;
  localparam logic [3:0] UNIT_ALU = 4'd1;
  localparam logic [3:0] UNIT_MUL = 4'd2;
  localparam logic [3:0] UNIT_LOAD = 4'd3;
  localparam logic [3:0] UNIT_STORE = 4'd4;
  localparam logic [3:0] UNIT_BRANCH = 4'd5;
  localparam logic [3:0] UNIT_LOOP = 4'd6;
  localparam logic [3:0] UNIT_SYSTEM = 4'd7;
  localparam logic [3:0] UNIT_ILLEGAL = 4'd15;

  // decoded op fields
  typedef struct packed {
    logic valid;
    logic sub;
    logic [3:0] unit;
    logic [5:0] opcode;
    logic [4:0] rd;
    logic [4:0] rs;
    logic [4:0] rt;
    logic rd_en;
    logic rs_en;
    logic rt_en;
    logic imm_en;
    logic [24:0] imm;
  } op_t;

endpackage
