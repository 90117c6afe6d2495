// Case file layout, bench commands and video word identity
package xbar_tb_pkg;

  localparam int INPUTS = 32;
  localparam int OUTPUTS = 32;
  localparam int CHAINS = 8;

  // Case file
  localparam int CASE_WORDS = 32768;
  localparam logic [31:0] CASE_MAGIC = 32'h5842_4331;
  localparam int STREAM_BASE = 'h10;
  localparam int STREAM_WORDS = 8;
  localparam int OUTPUT_BASE = 'h200;
  localparam int OUTPUT_WORDS = 'h40;
  localparam int SEGMENT_WORDS = 8;
  localparam int COMMAND_BASE = 'h1000;
  localparam int COMMAND_WORDS = 4;
  localparam logic [31:0] NO_STOP = 32'hFFFF_FFFF;

  localparam int FLAG_FIGURE = 1;
  localparam int FLAG_SCAN = 2;
  localparam int STALL_NONE = 1;
  localparam int STALL_SOME = 2;

  // Commands
  localparam int OP_END = 0;
  localparam int OP_WAIT = 1;
  localparam int OP_POINT = 2;
  localparam int OP_WRITE = 3;
  localparam int OP_READ = 4;
  localparam int OP_RANGE = 5;
  localparam int OP_POLL = 6;
  localparam int OP_START = 7;
  localparam int OP_READY = 8;
  localparam int OP_CORE_RESET = 9;
  localparam int OP_AXI_RESET = 10;
  localparam int OP_WRITE_READ = 11;
  localparam int OP_MARK_TAKE = 13;
  localparam int OP_LABEL = 14;
  localparam int OP_WRITE_IN_RESET = 15;
  localparam int OP_RESPONSE_IN_RESET = 16;

  localparam int READY_ON = 0;
  localparam int READY_HELD = 1;
  localparam int READY_PATTERN = 2;
  localparam int READY_SPARSE = 3;

  // Expected segments
  localparam int END_WHOLE = 0;
  localparam int END_CUT = 1;
  localparam int END_CUT_ANY = 2;
  localparam int SEGMENT_HOLD = 1;
  localparam int MARK_SLOTS = 4;
  localparam int MARK_BEFORE = 96;
  localparam int MARK_AFTER = 24;

  // Registers
  localparam logic [31:0] TAKE_ADDRESS = 32'h400;
  localparam logic [1:0] RESP_OKAY = 2'b00;

  localparam logic [4:0] WORD_TAG = 5'h15;

  function automatic logic [31:0] word_id(int n, int frame, int line, int word);
    return {WORD_TAG, n[4:0], frame[7:0], line[5:0], word[7:0]};
  endfunction

  // Invertible mixing of the word identity, so video data looks random
  function automatic logic [31:0] scramble(logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB_352D;
    x = x ^ (x >> 15);
    x = x * 32'h846C_A68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [31:0] unscramble(logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h4302_1123;
    x = x ^ (x >> 15) ^ (x >> 30);
    x = x * 32'h1D69_E2A5;
    x = x ^ (x >> 16);
    return x;
  endfunction

endpackage
