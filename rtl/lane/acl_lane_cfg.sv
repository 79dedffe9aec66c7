// Lane configuration and the rule macros' port.
// One request at a time arrives on cfg_req and is answered with a cfg_ack
// pulse. Registers answer in the next cycle; rule entries are read or written
// in an even cycle, when passes leave the rule macros free. After reset the
// same even cycles write zero to every bucket of both ways, and until that
// ends every request gets an error, and the configuration registers are held
// at zero.
module acl_lane_cfg (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  test_mode,
  input  logic                                  phase,
  input  logic                                  stopped,
  // Request port
  input  logic                                  cfg_req,
  input  logic                                  cfg_write,
  input  logic [acl_lane_pkg::CFG_ADDR_WIDTH-1:0] cfg_addr,
  input  logic [31:0]                           cfg_wdata,
  output logic                                  cfg_ack,
  output logic                                  cfg_err,
  output logic [31:0]                           cfg_rdata,
  output logic                                  cfg_ready_state,
  // Profile lookups
  input  logic [acl_lane_pkg::DESC_PROFILE_WIDTH-1:0] alloc_profile,
  output logic [acl_lane_pkg::PASS_WIDTH-1:0]   alloc_passes,
  input  logic [acl_lane_pkg::DESC_PROFILE_WIDTH-1:0] profile_index,
  input  logic [acl_lane_pkg::PASS_WIDTH-1:0]   profile_pass,
  output logic [acl_lane_pkg::PROFILE_SELECT_WIDTH-1:0] profile_select,
  input  logic [acl_lane_pkg::PROFILE_SELECT_WIDTH-1:0] passprof_index,
  output logic [acl_lane_pkg::PASSPROF_WIDTH-1:0] passprof,
  // Status
  input  logic [acl_lane_pkg::TAG_WIDTH:0]      tags_in_ring,
  // Pass read of the rule macros, odd cycle
  input  logic                                  pass_read,
  input  logic [acl_lane_pkg::BUCKET_WIDTH-1:0] pass_bucket,
  input  logic [63:0]                           rule0_read,
  input  logic [63:0]                           rule1_read,
  // Rule macro ports
  output logic                                  rule0_men,
  output logic                                  rule0_wen,
  output logic                                  rule0_ren,
  output logic                                  rule1_men,
  output logic                                  rule1_wen,
  output logic                                  rule1_ren,
  output logic [acl_lane_pkg::BUCKET_WIDTH-1:0] rule_addr,
  output logic [63:0]                           rule_din,
  output logic                                  clearing,
  output logic                                  busy
);

  import acl_lane_pkg::*;

  // Pin registers; the top holds the request fields until cfg_ack
  logic                      request;
  logic                      request_write;
  logic [CFG_ADDR_WIDTH-1:0] request_addr;
  logic [31:0]               request_wdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= cfg_req;
    end
  end

  always_ff @(posedge clk) begin
    request_write <= cfg_write;
    request_addr <= cfg_addr;
    request_wdata <= cfg_wdata;
  end

  // Decode
  logic       hit_profile;
  logic       hit_passprof;
  logic       hit_status;
  logic       hit_rule;
  logic       request_error;
  logic [3:0] profile_number;
  logic [2:0] passprof_number;
  logic       rule_way;
  logic       rule_high;

  // The byte lanes of a word, cfg_addr[1:0], are ignored
  assign hit_profile = (request_addr[12:6] == CFG_PROFILE_BASE[12:6]);
  assign hit_passprof = (request_addr[12:5] == CFG_PASSPROF_BASE[12:5]);
  assign hit_status = (request_addr[12:2] == CFG_LANE_STATUS[12:2]);
  assign hit_rule = request_addr[CFG_RULE_BIT];
  assign request_error = ~(hit_profile | hit_passprof | (hit_status & ~request_write) | hit_rule)
                       | clearing
                       | stopped;
  assign profile_number = request_addr[5:2];
  assign passprof_number = request_addr[4:2];
  assign rule_way = request_addr[CFG_RULE_WAY_BIT];
  assign rule_high = request_addr[CFG_RULE_WORD_BIT];

  logic request_ok;
  logic profile_write;
  logic passprof_write;
  logic staging_write;
  logic rule_start;

  assign request_ok = request & ~request_error;
  assign profile_write = request_ok & request_write & hit_profile;
  assign passprof_write = request_ok & request_write & hit_passprof;
  assign staging_write = request_ok & request_write & hit_rule & ~rule_high;
  assign rule_start = request_ok & hit_rule & (~request_write | rule_high);

  // The post-reset clear also zeroes the configuration registers. Their gates
  // stay open while it runs, so no reset edge is needed behind the gates.
  logic [31:0] register_data;

  assign register_data = clearing ? '0 : request_wdata;

  // PROFILE registers
  logic [PROFILE_WIDTH-1:0] profile [PROFILE_COUNT];

  for (genvar index = 0; index < PROFILE_COUNT; index++) begin : g_profile
    logic enable;
    logic gated_clock;

    assign enable = clearing | (profile_write & (profile_number == 4'(index)));

    acl_clock_gate u_gate (
      .clk       (clk),
      .enable    (enable),
      .test_mode (test_mode),
      .gclk      (gated_clock)
    );

    logic [PROFILE_WIDTH-1:0] stored;

    always_ff @(posedge gated_clock) begin
      stored <= register_data[PROFILE_WIDTH-1:0];
    end

    assign profile[index] = stored;
  end

  // PASSPROF registers
  logic [PASSPROF_WIDTH-1:0] passprof_table [PASSPROF_COUNT];

  for (genvar index = 0; index < PASSPROF_COUNT; index++) begin : g_passprof
    logic enable;
    logic gated_clock;

    assign enable = clearing | (passprof_write & (passprof_number == 3'(index)));

    acl_clock_gate u_gate (
      .clk       (clk),
      .enable    (enable),
      .test_mode (test_mode),
      .gclk      (gated_clock)
    );

    logic [PASSPROF_WIDTH-1:0] stored;

    always_ff @(posedge gated_clock) begin
      stored <= register_data[PASSPROF_WIDTH-1:0];
    end

    assign passprof_table[index] = stored;
  end

  // Lookups for allocation and the pass pipeline
  logic [PROFILE_WIDTH-1:0] alloc_entry;
  logic [PROFILE_WIDTH-1:0] pass_entry;

  assign alloc_entry = profile[alloc_profile];
  assign alloc_passes = alloc_entry[PROFILE_PASSES_LSB +: PASS_WIDTH];
  assign pass_entry = profile[profile_index];
  assign profile_select = pass_entry[PROFILE_SELECT_WIDTH * profile_pass +: PROFILE_SELECT_WIDTH];
  assign passprof = passprof_table[passprof_index];

  // Staging register for the low word of a rule
  logic [31:0] staging;
  logic        staging_enable;
  logic        staging_clock;

  assign staging_enable = clearing | staging_write;

  acl_clock_gate u_staging_gate (
    .clk       (clk),
    .enable    (staging_enable),
    .test_mode (test_mode),
    .gclk      (staging_clock)
  );

  always_ff @(posedge staging_clock) begin
    staging <= register_data;
  end

  // Rule access: waits for the odd cycle, runs in the even cycle after it
  logic rule_pending;
  logic rule_issue;
  logic rule_active;
  logic rule_read_data;
  logic rule_read_captured;
  logic rule_abort;

  assign rule_issue = phase & (rule_start | rule_pending) & ~stopped;
  assign rule_abort = rule_pending & stopped;

  // Post-reset clear: one bucket of both ways in every even cycle
  logic [BUCKET_WIDTH-1:0] clear_bucket;
  logic                    clear_issue;
  logic                    clear_last;

  assign clear_issue = phase & clearing & ~clear_last & ~stopped;

  // The port flop drives only the pin; clear_done is its copy for the lane
  logic clear_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ready_state <= 1'b0;
      clear_done <= 1'b0;
      clear_bucket <= '0;
      clear_last <= 1'b0;
    end else begin
      if (clear_issue) begin
        clear_bucket <= clear_bucket + 1'b1;
        clear_last <= (clear_bucket == '1);
      end
      if (clear_last & ~phase) begin
        cfg_ready_state <= 1'b1;
        clear_done <= 1'b1;
      end
    end
  end

  assign clearing = ~clear_done;

  // Even-cycle registers of the rule macros
  logic                    even_men0;
  logic                    even_men1;
  logic                    even_wen;
  logic [BUCKET_WIDTH-1:0] even_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_men0 <= 1'b0;
      even_men1 <= 1'b0;
      even_wen <= 1'b0;
      rule_pending <= 1'b0;
      rule_active <= 1'b0;
      rule_read_data <= 1'b0;
      rule_read_captured <= 1'b0;
    end else begin
      even_men0 <= clear_issue | (rule_issue & ~rule_way);
      even_men1 <= clear_issue | (rule_issue & rule_way);
      even_wen <= clear_issue | (rule_issue & request_write);
      rule_pending <= (rule_start | rule_pending) & ~rule_issue & ~stopped;
      rule_active <= rule_issue;
      rule_read_data <= rule_active & ~request_write;
      rule_read_captured <= rule_read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (phase) begin
      even_addr <= clearing ? clear_bucket : request_addr[CFG_RULE_BUCKET_LSB +: BUCKET_WIDTH];
      rule_din <= clearing ? '0 : {request_wdata, staging};
    end
  end

  // Pass reads in odd cycles, configuration and clear in even cycles
  assign rule0_men = phase ? pass_read : even_men0;
  assign rule1_men = phase ? pass_read : even_men1;
  assign rule0_ren = phase ? pass_read : ~even_wen;
  assign rule1_ren = phase ? pass_read : ~even_wen;
  assign rule0_wen = ~phase & even_wen;
  assign rule1_wen = ~phase & even_wen;
  assign rule_addr = phase ? pass_bucket : even_addr;

  // Response
  logic [31:0] read_value;
  logic [63:0] rule_entry;
  logic        respond;

  assign rule_entry = rule_way ? rule1_read : rule0_read;

  always_comb begin
    read_value = '0;
    if (rule_read_captured) begin
      read_value = rule_high ? rule_entry[63:32] : rule_entry[31:0];
    end else if (hit_profile) begin
      read_value[PROFILE_WIDTH-1:0] = profile[profile_number];
    end else if (hit_passprof) begin
      read_value[PASSPROF_WIDTH-1:0] = passprof_table[passprof_number];
    end else if (hit_status) begin
      read_value[TAG_WIDTH:0] = tags_in_ring;
    end
  end

  assign respond = (request & ~rule_start) | (rule_active & request_write) | rule_read_captured | rule_abort;

  // Port flops on the free clock, as a gate's delay would eat into the output budget
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
      cfg_err <= 1'b0;
    end else if (respond) begin
      cfg_rdata <= (request_write | (request & request_error) | rule_abort) ? '0 : read_value;
      cfg_err <= (request & request_error) | rule_abort;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= respond;
    end
  end

  assign busy = rule_pending | rule_active | rule_read_data | rule_read_captured | even_men0 | even_men1;

  // Checks
  // A request may arrive during the post-reset clear, whose own writes keep
  // busy high, so only the request's own state is checked here
  assert property (@(posedge clk) disable iff (!rst_n)
    cfg_req |-> !(rule_pending || rule_active || rule_read_data || rule_read_captured) && !request);
  assert property (@(posedge clk) disable iff (!rst_n) rule_issue |-> !clear_issue);

endmodule
