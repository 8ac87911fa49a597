package tb_pkg;

  // SCRAMBLER
  function automatic logic [32:0] scrambler_step(input logic [32:0] state, input logic master);
    logic new_bit;
    new_bit = master ? (state[32] ^ state[12]) : (state[32] ^ state[19]);
    return {state[31:0], new_bit};
  endfunction

  function automatic logic [3:0] scrambler_bits(input logic [32:0] state);
    logic [3:0] bits;
    bits[0] = state[0];
    bits[1] = state[3] ^ state[8];
    bits[2] = state[6] ^ state[16];
    bits[3] = state[9] ^ state[14] ^ state[19] ^ state[24];
    return bits;
  endfunction

  // PAM5 SYMBOLS
  function automatic logic [2:0] symbol_code(input int value);
    return 3'(value);
  endfunction

  function automatic int symbol_value(input logic [2:0] code);
    return int'($signed(code));
  endfunction

  function automatic int level(input logic [1:0] bits);
    case (bits)
      2'd0:    return -2;
      2'd1:    return -1;
      2'd2:    return 1;
      default: return 2;
    endcase
  endfunction

  function automatic logic [1:0] level_bits(input int value);
    case (value)
      -2:      return 2'd0;
      -1:      return 2'd1;
      1:       return 2'd2;
      default: return 2'd3;
    endcase
  endfunction

  // FRAME CONTENT
  // Preamble and SFD are 15 nibbles of 5 and one of D, low nibble first.
  function automatic logic [3:0] frame_nibble(input int seed, input int index);
    int byte_index;
    logic [31:0] hash;
    if (index < 15)
      return 4'h5;
    if (index == 15)
      return 4'hd;
    byte_index = (index - 16) / 2;
    hash = 32'(seed) * 32'h9e3779b1 + 32'(byte_index) * 32'h85ebca6b;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2c1b3c6d;
    hash = hash ^ (hash >> 12);
    return ((index - 16) % 2 == 0) ? hash[3:0] : hash[7:4];
  endfunction

  function automatic int frame_nibbles(input int payload_bytes);
    return 16 + 2 * payload_bytes;
  endfunction

  // SPI REGISTER ADDRESSES
  localparam logic [6:0] REG_ID        = 7'h00;
  localparam logic [6:0] REG_CTRL      = 7'h01;
  localparam logic [6:0] REG_STATUS    = 7'h02;
  localparam logic [6:0] REG_STEP      = 7'h03;
  localparam logic [6:0] REG_ADAPT     = 7'h04;
  localparam logic [6:0] REG_SLICER    = 7'h05;
  localparam logic [6:0] REG_FECHO_A   = 7'h06;
  localparam logic [6:0] REG_FECHO_B   = 7'h07;
  localparam logic [6:0] REG_CORR      = 7'h08;
  localparam logic [6:0] REG_TIMING    = 7'h09;
  localparam logic [6:0] REG_LOCK      = 7'h0a;
  localparam logic [6:0] REG_ENERGY    = 7'h0b;
  localparam logic [6:0] REG_BURST     = 7'h0c;
  localparam logic [6:0] REG_TIMERS    = 7'h0d;
  localparam logic [6:0] REG_DESKEW    = 7'h0e;
  localparam logic [6:0] REG_STEER     = 7'h0f;
  localparam logic [6:0] REG_COEF_SEL  = 7'h10;
  localparam logic [6:0] REG_COEF_DATA = 7'h11;
  localparam logic [6:0] REG_SNAP_CTRL = 7'h12;
  localparam logic [6:0] REG_MEM_SEL   = 7'h13;
  localparam logic [6:0] REG_MEM_LO    = 7'h14;
  localparam logic [6:0] REG_MEM_HI    = 7'h15;
  localparam logic [6:0] REG_MSE_A     = 7'h16;
  localparam logic [6:0] REG_MSE_B     = 7'h17;
  localparam logic [6:0] REG_SKIP      = 7'h19;

  // SEQUENCER STATE CODES
  localparam int STATE_IDLE      = 0;
  localparam int STATE_SOLO      = 1;
  localparam int STATE_ACQUIRE   = 2;
  localparam int STATE_EQUALIZER = 3;
  localparam int STATE_ECHO      = 4;
  localparam int STATE_NEXT      = 5;
  localparam int STATE_LINK      = 6;
  localparam int STATE_MANUAL    = 7;
  localparam int STATE_WAKE      = 8;

  // CONTROL BITS
  localparam int CTRL_DATAPATH_RESET = 16'h0001;
  localparam int CTRL_START          = 16'h0002;
  localparam int CTRL_RETRAIN        = 16'h0004;
  localparam int CTRL_ROLE_OVERRIDE  = 16'h0008;
  localparam int CTRL_ROLE_MASTER    = 16'h0010;
  localparam int CTRL_MANUAL         = 16'h0020;

  localparam int STATUS_LINK     = 16'h0010;
  localparam int STATUS_TLOCK    = 16'h0020;
  localparam int STATUS_ENERGY   = 16'h0040;
  localparam int STATUS_MASTER   = 16'h0080;
  localparam int STATUS_SCRLOCK  = 16'h0100;
  localparam int STATUS_DESKEW   = 16'h0200;
  localparam int STATUS_REFUSED  = 16'h0400;
  localparam int STATUS_BUSY_A   = 16'h0800;
  localparam int STATUS_BUSY_B   = 16'h1000;
  localparam int STATUS_SKIPPED  = 16'h2000;

  // COEFFICIENT INDEX MAP
  localparam int INDEX_FFE   = 0;
  localparam int INDEX_DFE   = 8;
  localparam int INDEX_NEXT  = 16;
  localparam int INDEX_FECHO = 32;
  localparam int INDEX_ECHO  = 48;

endpackage
