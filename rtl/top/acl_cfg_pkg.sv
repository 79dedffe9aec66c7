// Configuration and test constants of the top level
package acl_cfg_pkg;

  // fabric registers
  localparam logic [15:0] ADDR_ID          = 16'h0000;
  localparam logic [15:0] ADDR_STATUS      = 16'h0004;

  // core registers
  localparam logic [15:0] ADDR_CTRL        = 16'h0008;
  localparam logic [15:0] ADDR_BIST_CTRL   = 16'h000C;
  localparam logic [15:0] ADDR_BIST_STATUS = 16'h0010;

  // the IDCODE's part number in [27:12]
  localparam logic [31:0] ID_VALUE         = 32'h0AC1_5100;

  // counter, token and policer configuration windows at 0x1000, 0x1400, 0x1800
  localparam logic [3:0]  MEMORY_PAGE      = 4'h1;

  // STATUS bits
  localparam int STATUS_INITIALIZED  = 0;
  localparam int STATUS_CORE_RESET   = 1;
  localparam int STATUS_BIST_RUNNING = 2;
  localparam int STATUS_BIST_DONE    = 3;
  localparam int STATUS_BIST_FAIL    = 4;

  // BIST_STATUS fields
  localparam int BIST_RUNNING    = 0;
  localparam int BIST_DONE       = 1;
  localparam int BIST_FAIL       = 2;
  localparam int BIST_MACRO_LO   = 8;
  localparam int BIST_MACRO_HI   = 12;
  localparam int BIST_ADDRESS_LO = 16;
  localparam int BIST_ADDRESS_HI = 23;

  // macro numbers of the top memories in the BIST report
  localparam logic [4:0] BIST_MACRO_COUNTER = 5'd16;

  // TAP instructions
  localparam logic [3:0] IR_EXTEST      = 4'b0000;
  localparam logic [3:0] IR_IDCODE      = 4'b0001;
  localparam logic [3:0] IR_SAMPLE      = 4'b0010;
  localparam logic [3:0] IR_BIST_CTRL   = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS      = 4'b1111;
  localparam logic [3:0] IR_CAPTURE     = 4'b0101;

  // IDCODE: version [31:28], set in metal, then part number 0xAC15,
  // manufacturer field 0 and the mandatory 1. Versions count per part number,
  // and 2.0 has a part number of its own so that it never reads like a metal
  // revision of 1.1 (part 0xAC10).
  localparam logic [3:0]  IDCODE_VERSION = 4'd1;
  localparam logic [27:0] IDCODE_FIXED   = 28'hAC1_5001;

endpackage
