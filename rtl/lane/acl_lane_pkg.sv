// Field positions of the lane's descriptor, rules, fragments and actions
package acl_lane_pkg;

  // Ring of tags
  localparam int TAG_COUNT = 64;
  localparam int TAG_WIDTH = 6;
  localparam int PASS_WIDTH = 3;

  // Descriptor
  localparam int DESC_WIDTH = 64;
  localparam int DESC_PROFILE_LSB = 60;
  localparam int DESC_PROFILE_WIDTH = 4;
  localparam int DESC_LENGTH_LSB = 46;
  localparam int LENGTH_WIDTH = 14;

  // PROFILE register
  localparam int PROFILE_COUNT = 16;
  localparam int PROFILE_SELECT_WIDTH = 3;
  localparam int PROFILE_PASSES_LSB = 24;
  localparam int PROFILE_WIDTH = 27;

  // PASSPROF register
  localparam int PASSPROF_COUNT = 8;
  localparam int PASSPROF_ENABLE_LSB = 15;
  localparam int PASSPROF_WIDTH = 20;
  localparam int KEY_BYTES = 5;
  localparam int KEY_WIDTH = 40;
  localparam int BUCKET_WIDTH = 8;

  // Rule entry
  localparam int RULE_VALID_BIT = 63;
  localparam int RULE_PASS_LSB = 60;
  localparam int RULE_FINAL_BIT = 59;
  localparam int RULE_PRIORITY_LSB = 56;
  localparam int RULE_PRIORITY_WIDTH = 3;
  localparam int RULE_KEY_LSB = 24;
  localparam int RULE_KEY_WIDTH = 32;
  localparam int FRAGMENT_WIDTH = 24;

  // Action fragment
  localparam int FRAGMENT_COUNTER_ENABLE_BIT = 23;
  localparam int FRAGMENT_COUNTER_INDEX_LSB = 15;
  localparam int FRAGMENT_POLICER_ENABLE_BIT = 14;
  localparam int FRAGMENT_POLICER_INDEX_LSB = 6;
  localparam int FRAGMENT_DROP_BIT = 5;
  localparam int FRAGMENT_QUEUE_VALID_BIT = 4;
  localparam int FRAGMENT_QUEUE_LSB = 0;
  localparam int INDEX_WIDTH = 8;
  localparam int QUEUE_WIDTH = 4;

  // Action
  localparam int ACTION_WIDTH = 32;
  localparam int ACTION_POLICE_RED_BIT = 31;
  localparam int ACTION_HIT_BIT = 30;
  localparam int ACTION_DROP_BIT = 29;
  localparam int ACTION_QUEUE_LSB = 25;
  localparam int ACTION_COUNTER_INDEX_LSB = 17;
  localparam int ACTION_COUNTER_ENABLE_BIT = 16;
  localparam int ACTION_POLICER_INDEX_LSB = 8;
  localparam int ACTION_POLICER_ENABLE_BIT = 7;
  localparam int ACTION_PASSES_LSB = 4;
  localparam int ACTION_EARLY_BIT = 3;

  // Partial match state, kept as action bits [30:7]
  localparam int STATE_LSB = 7;
  localparam int STATE_WIDTH = 24;

  // Final word written over the descriptor after the last pass
  localparam int FINAL_LENGTH_LSB = 32;

  // Lane window offsets
  localparam int CFG_ADDR_WIDTH = 13;
  localparam logic [12:0] CFG_PROFILE_BASE = 13'h000;
  localparam logic [12:0] CFG_PASSPROF_BASE = 13'h040;
  localparam logic [12:0] CFG_LANE_STATUS = 13'h080;
  localparam int CFG_RULE_BIT = 12;
  localparam int CFG_RULE_WAY_BIT = 11;
  localparam int CFG_RULE_BUCKET_LSB = 3;
  localparam int CFG_RULE_WORD_BIT = 2;

  // BIST macro numbers
  localparam logic [1:0] MACRO_RULE0 = 2'd0;
  localparam logic [1:0] MACRO_RULE1 = 2'd1;
  localparam logic [1:0] MACRO_DESC = 2'd2;
  localparam logic [1:0] MACRO_STATE = 2'd3;

endpackage
