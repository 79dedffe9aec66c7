// Pass pipeline, C0 to C7.
// A pass issues in an even cycle and reads its tag's descriptor and state at
// the end of C0. C2 selects the key by the pass profile, C3 hashes it and reads
// both rule ways, C5 compares and C6 merges the winning fragment into the
// state. The merged state is written back at the end of C7, or on the last
// pass the final action is written over the descriptor instead.
module acl_lane_pass (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  phase,
  // Issue from the scheduler, odd cycle
  input  logic                                  issue_valid,
  input  logic [acl_lane_pkg::TAG_WIDTH-1:0]    issue_tag,
  // Scheduler tables for the tag in C0
  output logic [acl_lane_pkg::TAG_WIDTH-1:0]    table_tag,
  input  logic [acl_lane_pkg::PASS_WIDTH-1:0]   table_pass,
  input  logic [acl_lane_pkg::PASS_WIDTH-1:0]   table_passes,
  input  logic [acl_lane_pkg::DESC_PROFILE_WIDTH-1:0] table_profile,
  // Profile registers
  output logic [acl_lane_pkg::DESC_PROFILE_WIDTH-1:0] profile_index,
  output logic [acl_lane_pkg::PASS_WIDTH-1:0]   profile_pass,
  input  logic [acl_lane_pkg::PROFILE_SELECT_WIDTH-1:0] profile_select,
  output logic [acl_lane_pkg::PROFILE_SELECT_WIDTH-1:0] passprof_index,
  input  logic [acl_lane_pkg::PASSPROF_WIDTH-1:0] passprof,
  // Read data registered at the macro pins
  input  logic [63:0]                           desc_read,
  input  logic [63:0]                           state_read,
  input  logic [63:0]                           rule0_read,
  input  logic [63:0]                           rule1_read,
  // Rule read in C3
  output logic                                  rule_read_valid,
  output logic [acl_lane_pkg::BUCKET_WIDTH-1:0] rule_bucket,
  // State macro port
  output logic                                  state_men,
  output logic                                  state_wen,
  output logic                                  state_ren,
  output logic [5:0]                            state_addr,
  output logic [acl_lane_pkg::STATE_WIDTH-1:0]  state_din,
  // End of the pass in C6, taken at the edge into C7
  output logic                                  update_valid,
  output logic [acl_lane_pkg::TAG_WIDTH-1:0]    update_tag,
  output logic                                  update_last,
  output logic [acl_lane_pkg::PASS_WIDTH-1:0]   update_pass,
  output logic                                  final_valid,
  output logic [63:0]                           final_word,
  output logic                                  busy
);

  import acl_lane_pkg::*;

  // C0
  logic                 c0_valid;
  logic [TAG_WIDTH-1:0] c0_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c0_valid <= 1'b0;
    end else begin
      c0_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    c0_tag <= issue_tag;
  end

  assign table_tag = c0_tag;

  // C1: descriptor and state macros are read
  logic                          c1_valid;
  logic [TAG_WIDTH-1:0]          c1_tag;
  logic [PASS_WIDTH-1:0]         c1_pass;
  logic                          c1_last;
  logic [DESC_PROFILE_WIDTH-1:0] c1_profile;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c1_valid <= 1'b0;
    end else begin
      c1_valid <= c0_valid;
    end
  end

  always_ff @(posedge clk) begin
    c1_tag <= c0_tag;
    c1_pass <= table_pass;
    c1_last <= (table_pass == table_passes);
    c1_profile <= table_profile;
  end

  assign profile_index = c1_profile;
  assign profile_pass = c1_pass;

  // C2: key select
  logic                            c2_valid;
  logic [TAG_WIDTH-1:0]            c2_tag;
  logic [PASS_WIDTH-1:0]           c2_pass;
  logic                            c2_last;
  logic [PROFILE_SELECT_WIDTH-1:0] c2_passprof;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c2_valid <= 1'b0;
    end else begin
      c2_valid <= c1_valid;
    end
  end

  always_ff @(posedge clk) begin
    c2_tag <= c1_tag;
    c2_pass <= c1_pass;
    c2_last <= c1_last;
    c2_passprof <= profile_select;
  end

  assign passprof_index = c2_passprof;

  logic [KEY_WIDTH-1:0] key;

  for (genvar key_byte = 0; key_byte < KEY_BYTES; key_byte++) begin : g_key
    logic [2:0] select;
    logic       enable;

    assign select = passprof[3 * key_byte +: 3];
    assign enable = passprof[PASSPROF_ENABLE_LSB + key_byte];
    assign key[8 * key_byte +: 8] = desc_read[8 * select +: 8] & {8{enable}};
  end

  // Pass 0 starts from an empty state, whatever the state macro holds
  logic [STATE_WIDTH-1:0] c2_state;

  assign c2_state = (c2_pass == '0) ? '0 : state_read[STATE_WIDTH-1:0];

  // C3: hash and rule read
  logic                    c3_valid;
  logic [TAG_WIDTH-1:0]    c3_tag;
  logic [PASS_WIDTH-1:0]   c3_pass;
  logic                    c3_last;
  logic [KEY_WIDTH-1:0]    c3_key;
  logic [STATE_WIDTH-1:0]  c3_state;
  logic [LENGTH_WIDTH-1:0] c3_length;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c3_valid <= 1'b0;
    end else begin
      c3_valid <= c2_valid;
    end
  end

  always_ff @(posedge clk) begin
    c3_tag <= c2_tag;
    c3_pass <= c2_pass;
    c3_last <= c2_last;
    c3_key <= key;
    c3_state <= c2_state;
    c3_length <= desc_read[DESC_LENGTH_LSB +: LENGTH_WIDTH];
  end

  assign rule_read_valid = c3_valid;
  assign rule_bucket = c3_key[7:0] ^ c3_key[15:8] ^ c3_key[23:16] ^ c3_key[31:24] ^ c3_key[39:32];

  // C4: rule macros are read
  logic                      c4_valid;
  logic [TAG_WIDTH-1:0]      c4_tag;
  logic [PASS_WIDTH-1:0]     c4_pass;
  logic                      c4_last;
  logic [RULE_KEY_WIDTH-1:0] c4_key;
  logic [STATE_WIDTH-1:0]    c4_state;
  logic [LENGTH_WIDTH-1:0]   c4_length;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c4_valid <= 1'b0;
    end else begin
      c4_valid <= c3_valid;
    end
  end

  always_ff @(posedge clk) begin
    c4_tag <= c3_tag;
    c4_pass <= c3_pass;
    c4_last <= c3_last;
    c4_key <= c3_key[KEY_WIDTH-1:8];
    c4_state <= c3_state;
    c4_length <= c3_length;
  end

  // C5: compare both ways
  logic                      c5_valid;
  logic [TAG_WIDTH-1:0]      c5_tag;
  logic [PASS_WIDTH-1:0]     c5_pass;
  logic                      c5_last;
  logic [RULE_KEY_WIDTH-1:0] c5_key;
  logic [STATE_WIDTH-1:0]    c5_state;
  logic [LENGTH_WIDTH-1:0]   c5_length;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c5_valid <= 1'b0;
    end else begin
      c5_valid <= c4_valid;
    end
  end

  always_ff @(posedge clk) begin
    c5_tag <= c4_tag;
    c5_pass <= c4_pass;
    c5_last <= c4_last;
    c5_key <= c4_key;
    c5_state <= c4_state;
    c5_length <= c4_length;
  end

  logic hit0;
  logic hit1;
  logic way1_wins;

  assign hit0 = rule0_read[RULE_VALID_BIT]
              & (rule0_read[RULE_PASS_LSB +: PASS_WIDTH] == c5_pass)
              & (rule0_read[RULE_KEY_LSB +: RULE_KEY_WIDTH] == c5_key);
  assign hit1 = rule1_read[RULE_VALID_BIT]
              & (rule1_read[RULE_PASS_LSB +: PASS_WIDTH] == c5_pass)
              & (rule1_read[RULE_KEY_LSB +: RULE_KEY_WIDTH] == c5_key);

  // Way 0 wins a tie
  assign way1_wins = hit1 & (~hit0 | (rule1_read[RULE_PRIORITY_LSB +: RULE_PRIORITY_WIDTH]
                                     > rule0_read[RULE_PRIORITY_LSB +: RULE_PRIORITY_WIDTH]));

  // C6: merge
  logic                      c6_valid;
  logic [TAG_WIDTH-1:0]      c6_tag;
  logic [PASS_WIDTH-1:0]     c6_pass;
  logic                      c6_last;
  logic [STATE_WIDTH-1:0]    c6_state;
  logic [LENGTH_WIDTH-1:0]   c6_length;
  logic                      c6_hit;
  logic                      c6_final;
  logic [FRAGMENT_WIDTH-1:0] c6_fragment;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c6_valid <= 1'b0;
    end else begin
      c6_valid <= c5_valid;
    end
  end

  always_ff @(posedge clk) begin
    c6_tag <= c5_tag;
    c6_pass <= c5_pass;
    c6_last <= c5_last;
    c6_state <= c5_state;
    c6_length <= c5_length;
    c6_hit <= hit0 | hit1;
    c6_final <= way1_wins ? rule1_read[RULE_FINAL_BIT] : rule0_read[RULE_FINAL_BIT];
    c6_fragment <= way1_wins ? rule1_read[FRAGMENT_WIDTH-1:0] : rule0_read[FRAGMENT_WIDTH-1:0];
  end

  // State bits are action bits [30:7]
  localparam int S_HIT = ACTION_HIT_BIT - STATE_LSB;
  localparam int S_DROP = ACTION_DROP_BIT - STATE_LSB;
  localparam int S_QUEUE = ACTION_QUEUE_LSB - STATE_LSB;
  localparam int S_COUNTER_INDEX = ACTION_COUNTER_INDEX_LSB - STATE_LSB;
  localparam int S_COUNTER_ENABLE = ACTION_COUNTER_ENABLE_BIT - STATE_LSB;
  localparam int S_POLICER_INDEX = ACTION_POLICER_INDEX_LSB - STATE_LSB;
  localparam int S_POLICER_ENABLE = ACTION_POLICER_ENABLE_BIT - STATE_LSB;

  logic [STATE_WIDTH-1:0] merged;
  logic                   counter_take;
  logic                   policer_take;
  logic                   queue_take;

  assign counter_take = c6_hit & c6_fragment[FRAGMENT_COUNTER_ENABLE_BIT];
  assign policer_take = c6_hit & c6_fragment[FRAGMENT_POLICER_ENABLE_BIT];
  assign queue_take = c6_hit & c6_fragment[FRAGMENT_QUEUE_VALID_BIT];

  always_comb begin
    merged = c6_state;
    merged[S_HIT] = c6_state[S_HIT] | c6_hit;
    merged[S_DROP] = c6_state[S_DROP] | (c6_hit & c6_fragment[FRAGMENT_DROP_BIT]);
    if (queue_take) begin
      merged[S_QUEUE +: QUEUE_WIDTH] = c6_fragment[FRAGMENT_QUEUE_LSB +: QUEUE_WIDTH];
    end
    if (counter_take) begin
      merged[S_COUNTER_ENABLE] = 1'b1;
      merged[S_COUNTER_INDEX +: INDEX_WIDTH] = c6_fragment[FRAGMENT_COUNTER_INDEX_LSB +: INDEX_WIDTH];
    end
    if (policer_take) begin
      merged[S_POLICER_ENABLE] = 1'b1;
      merged[S_POLICER_INDEX +: INDEX_WIDTH] = c6_fragment[FRAGMENT_POLICER_INDEX_LSB +: INDEX_WIDTH];
    end
  end

  // A final hit ends the passes; it is early only before the pass count
  logic final_hit;
  logic last;
  logic early;
  logic [ACTION_WIDTH-1:0] action;

  assign final_hit = c6_hit & c6_final;
  assign last = c6_last | final_hit;
  assign early = final_hit & ~c6_last;
  always_comb begin
    action = '0;
    action[STATE_LSB +: STATE_WIDTH] = merged;
    action[ACTION_PASSES_LSB +: PASS_WIDTH] = c6_pass;
    action[ACTION_EARLY_BIT] = early;
  end

  assign update_valid = c6_valid;
  assign update_tag = c6_tag;
  assign update_last = last;
  assign update_pass = c6_pass + 1'b1;
  assign final_valid = c6_valid & last;
  assign final_word = {{(64 - FINAL_LENGTH_LSB - LENGTH_WIDTH){1'b0}}, c6_length, action};

  // State macro port: reads in even cycles, writes in odd cycles
  logic                 c7_valid;
  logic [TAG_WIDTH-1:0] c7_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c7_valid <= 1'b0;
      state_men <= 1'b0;
      state_wen <= 1'b0;
      state_ren <= 1'b0;
    end else begin
      c7_valid <= c6_valid;
      if (phase) begin
        state_men <= issue_valid;
        state_wen <= 1'b0;
        state_ren <= issue_valid;
      end else begin
        state_men <= c6_valid & ~last;
        state_wen <= c6_valid & ~last;
        state_ren <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    c7_tag <= c6_tag;
    state_addr <= phase ? issue_tag : c6_tag;
    state_din <= merged;
  end

  assign busy = c0_valid | c1_valid | c2_valid | c3_valid | c4_valid | c5_valid | c6_valid | c7_valid;

  // A tag never issues while one of its passes is in flight
  assert property (@(posedge clk) disable iff (!rst_n)
    issue_valid |-> !(c0_valid && c0_tag == issue_tag) && !(c1_valid && c1_tag == issue_tag)
                 && !(c2_valid && c2_tag == issue_tag) && !(c3_valid && c3_tag == issue_tag)
                 && !(c4_valid && c4_tag == issue_tag) && !(c5_valid && c5_tag == issue_tag)
                 && !(c6_valid && c6_tag == issue_tag) && !(c7_valid && c7_tag == issue_tag));
  assert property (@(posedge clk) disable iff (!rst_n) issue_valid |-> phase);
  assert property (@(posedge clk) disable iff (!rst_n) c6_valid |-> !phase);

endmodule
