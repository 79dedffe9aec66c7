// Shared constants of the top level
package acl_top_pkg;

  // memory select of a configuration operation
  localparam logic [1:0] MEM_COUNTER = 2'd0;
  localparam logic [1:0] MEM_TOKEN   = 2'd1;
  localparam logic [1:0] MEM_POLCFG  = 2'd2;

  // Bits [30:3] of an action are carried from the lane. Bit 31 is the policer
  // verdict added by the top and bits [2:0] are zero.
  localparam int ACTION_LANE_HI = 30;
  localparam int ACTION_LANE_LO = 3;

  // policer configuration word
  localparam int POLCFG_REFILL_HI = 15;
  localparam int POLCFG_BURST_LO  = 16;

endpackage
