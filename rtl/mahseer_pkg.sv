// Mahseer-GPL shared definitions

package mahseer_pkg;

  // table entry formats
  localparam int EP_KEY_BITS = 152;
  localparam int EP_ENTRY_BITS = 192;
  localparam int EP_ROW_BITS = 384;
  localparam int CT_KEY_BITS = 48;
  localparam int CT_RULE_BITS = 64;
  localparam int CT_ROW_BITS = 128;
  localparam int GROUP_BITS = 16;
  localparam int ACTION_BITS = 15;

  // range level-one boundaries a copy, 16 to 32
  localparam int L1_FANOUT = 32;

  // update access table codes
  localparam logic [2:0] TABLE_EP_WAY0 = 3'd0;
  localparam logic [2:0] TABLE_EP_WAY1 = 3'd1;
  localparam logic [2:0] TABLE_CT_WAY0 = 3'd2;
  localparam logic [2:0] TABLE_CT_WAY1 = 3'd3;
  localparam logic [2:0] TABLE_RANGE_L2 = 3'd4;
  localparam logic [2:0] TABLE_RANGE_CLASS = 3'd5;
  localparam logic [2:0] TABLE_RANGE_L1 = 3'd6;
  localparam logic [2:0] TABLE_LIVE_COPY = 3'd7;

  // engine commands
  localparam logic [3:0] CMD_EP_INSERT = 4'd1;
  localparam logic [3:0] CMD_EP_DELETE = 4'd2;
  localparam logic [3:0] CMD_EP_FIND = 4'd3;
  localparam logic [3:0] CMD_CT_INSERT = 4'd4;
  localparam logic [3:0] CMD_CT_DELETE = 4'd5;
  localparam logic [3:0] CMD_CT_FIND = 4'd6;
  localparam logic [3:0] CMD_RANGE_L1_WRITE = 4'd7;
  localparam logic [3:0] CMD_RANGE_L2_WRITE = 4'd8;
  localparam logic [3:0] CMD_RANGE_CLASS_WRITE = 4'd9;
  localparam logic [3:0] CMD_RANGE_SWAP = 4'd10;
  localparam logic [3:0] CMD_CLEAR = 4'd11;
  localparam logic [3:0] CMD_RELOAD = 4'd12;
  localparam logic [3:0] CMD_READ = 4'd13;

  // command result codes
  localparam logic [3:0] CODE_DONE = 4'd0;
  localparam logic [3:0] CODE_FULL = 4'd1;
  localparam logic [3:0] CODE_NOT_FOUND = 4'd2;
  localparam logic [3:0] CODE_PATH_LOST = 4'd3;

endpackage
