// Lane partition: ingress queue, ring of 64 tags, pass scheduler and pipeline,
// configuration and the BIST engine of its four macros.
// A free-running phase bit splits time into two-cycle slots. A pass issues only
// in the even cycle, so every macro sees pass traffic on one edge parity and
// its other users on the other.
module acl_lane #(
  parameter int INGRESS_DEPTH = 12
) (
  input  logic        clk,
  input  logic        rst_n,
  // Descriptors
  input  logic        desc_valid,
  input  logic [63:0] desc_data,
  output logic        desc_ready,
  // Actions
  output logic        act_valid,
  output logic [31:0] act_action,
  output logic [13:0] act_length,
  input  logic        act_credit,
  // Configuration
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [12:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic        cfg_err,
  output logic [31:0] cfg_rdata,
  output logic        cfg_ready_state,
  // BIST
  input  logic        bist_stop,
  output logic        bist_quiet,
  input  logic        bist_run,
  output logic        bist_done,
  output logic        bist_fail,
  output logic [1:0]  bist_fail_macro,
  output logic [7:0]  bist_fail_addr,
  // Test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  import acl_lane_pkg::*;

  // Chains are stitched after placement
  assign scan_out = 4'b0000;

  // Slot phase: 0 in even cycles, 1 in odd cycles
  logic phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  // Macro ports
  logic        rule0_men;
  logic        rule0_wen;
  logic        rule0_ren;
  logic        rule1_men;
  logic        rule1_wen;
  logic        rule1_ren;
  logic [7:0]  rule_addr;
  logic [63:0] rule_din;
  logic [63:0] rule0_dout;
  logic [63:0] rule1_dout;
  logic        desc_men;
  logic        desc_wen;
  logic        desc_ren;
  logic [5:0]  desc_addr;
  logic [63:0] desc_din;
  logic [63:0] desc_dout;
  logic        state_men;
  logic        state_wen;
  logic        state_ren;
  logic [5:0]  state_addr;
  logic [STATE_WIDTH-1:0] state_din;
  logic [63:0] state_dout;
  logic        bist_en;
  logic        bist_men_rule;
  logic        bist_men_tag;
  logic        bist_wen;
  logic        bist_ren;
  logic [7:0]  bist_addr;
  logic [63:0] bist_din;

  acl_sram_1p_256x64 u_rule0 (
    .clk       (clk),
    .scan_en   (scan_en),
    .men       (rule0_men),
    .wen       (rule0_wen),
    .ren       (rule0_ren),
    .addr      (rule_addr),
    .din       (rule_din),
    .dout      (rule0_dout),
    .bist_en   (bist_en),
    .bist_men  (bist_men_rule),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

  acl_sram_1p_256x64 u_rule1 (
    .clk       (clk),
    .scan_en   (scan_en),
    .men       (rule1_men),
    .wen       (rule1_wen),
    .ren       (rule1_ren),
    .addr      (rule_addr),
    .din       (rule_din),
    .dout      (rule1_dout),
    .bist_en   (bist_en),
    .bist_men  (bist_men_rule),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

  acl_sram_1p_64x64 u_desc (
    .clk       (clk),
    .scan_en   (scan_en),
    .men       (desc_men),
    .wen       (desc_wen),
    .ren       (desc_ren),
    .addr      (desc_addr),
    .din       (desc_din),
    .dout      (desc_dout),
    .bist_en   (bist_en),
    .bist_men  (bist_men_tag),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr[5:0]),
    .bist_din  (bist_din)
  );

  acl_sram_1p_64x64 u_state (
    .clk       (clk),
    .scan_en   (scan_en),
    .men       (state_men),
    .wen       (state_wen),
    .ren       (state_ren),
    .addr      (state_addr),
    .din       ({{(64 - STATE_WIDTH){1'b0}}, state_din}),
    .dout      (state_dout),
    .bist_en   (bist_en),
    .bist_men  (bist_men_tag),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr[5:0]),
    .bist_din  (bist_din)
  );

  // Read data registered at the macro pins, every cycle
  logic [63:0] rule0_read;
  logic [63:0] rule1_read;
  logic [63:0] desc_read;
  logic [63:0] state_read;

  always_ff @(posedge clk) begin
    rule0_read <= rule0_dout;
    rule1_read <= rule1_dout;
    desc_read <= desc_dout;
    state_read <= state_dout;
  end

  // Units
  logic                          stopped;
  logic                          clearing;
  logic                          queue_valid;
  logic [DESC_WIDTH-1:0]         queue_data;
  logic                          queue_pop;
  logic                          alloc_valid;
  logic [TAG_WIDTH-1:0]          alloc_tag;
  logic [DESC_PROFILE_WIDTH-1:0] alloc_profile;
  logic [PASS_WIDTH-1:0]         alloc_passes;
  logic                          issue_valid;
  logic [TAG_WIDTH-1:0]          issue_tag;
  logic [TAG_WIDTH-1:0]          table_tag;
  logic [PASS_WIDTH-1:0]         table_pass;
  logic [PASS_WIDTH-1:0]         table_passes;
  logic [DESC_PROFILE_WIDTH-1:0] table_profile;
  logic [DESC_PROFILE_WIDTH-1:0] profile_index;
  logic [PASS_WIDTH-1:0]         profile_pass;
  logic [PROFILE_SELECT_WIDTH-1:0] profile_select;
  logic [PROFILE_SELECT_WIDTH-1:0] passprof_index;
  logic [PASSPROF_WIDTH-1:0]     passprof;
  logic                          rule_read_valid;
  logic [BUCKET_WIDTH-1:0]       rule_bucket;
  logic                          update_valid;
  logic [TAG_WIDTH-1:0]          update_tag;
  logic                          update_last;
  logic [PASS_WIDTH-1:0]         update_pass;
  logic                          final_valid;
  logic [63:0]                   final_word;
  logic [TAG_COUNT-1:0]          done;
  logic                          retire_valid;
  logic [TAG_WIDTH-1:0]          retire_tag;
  logic [TAG_WIDTH-1:0]          head;
  logic [TAG_WIDTH:0]            tags_in_ring;
  logic                          pass_busy;
  logic                          ring_busy;
  logic                          cfg_busy;

  acl_lane_ingress #(
    .DEPTH (INGRESS_DEPTH)
  ) u_ingress (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .desc_valid    (desc_valid),
    .desc_data     (desc_data),
    .desc_ready    (desc_ready),
    .accept_enable (~clearing & ~stopped),
    .pop           (queue_pop),
    .head_valid    (queue_valid),
    .head_data     (queue_data)
  );

  acl_lane_ring u_ring (
    .clk           (clk),
    .rst_n         (rst_n),
    .phase         (phase),
    .stopped       (stopped),
    .queue_valid   (queue_valid),
    .queue_data    (queue_data),
    .queue_pop     (queue_pop),
    .alloc_valid   (alloc_valid),
    .alloc_tag     (alloc_tag),
    .alloc_profile (alloc_profile),
    .issue_valid   (issue_valid),
    .issue_tag     (issue_tag),
    .final_valid   (final_valid),
    .final_tag     (update_tag),
    .final_word    (final_word),
    .done          (done),
    .retire_valid  (retire_valid),
    .retire_tag    (retire_tag),
    .desc_read     (desc_read),
    .act_valid     (act_valid),
    .act_action    (act_action),
    .act_length    (act_length),
    .act_credit    (act_credit),
    .desc_men      (desc_men),
    .desc_wen      (desc_wen),
    .desc_ren      (desc_ren),
    .desc_addr     (desc_addr),
    .desc_din      (desc_din),
    .head          (head),
    .tags_in_ring  (tags_in_ring),
    .busy          (ring_busy)
  );

  acl_lane_sched u_sched (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .phase         (phase),
    .stopped       (stopped),
    .head          (head),
    .alloc_valid   (alloc_valid),
    .alloc_tag     (alloc_tag),
    .alloc_passes  (alloc_passes),
    .alloc_profile (alloc_profile),
    .update_valid  (update_valid),
    .update_tag    (update_tag),
    .update_last   (update_last),
    .update_pass   (update_pass),
    .retire_valid  (retire_valid),
    .retire_tag    (retire_tag),
    .done          (done),
    .issue_valid   (issue_valid),
    .issue_tag     (issue_tag),
    .read_tag      (table_tag),
    .read_pass     (table_pass),
    .read_passes   (table_passes),
    .read_profile  (table_profile)
  );

  acl_lane_pass u_pass (
    .clk             (clk),
    .rst_n           (rst_n),
    .phase           (phase),
    .issue_valid     (issue_valid),
    .issue_tag       (issue_tag),
    .table_tag       (table_tag),
    .table_pass      (table_pass),
    .table_passes    (table_passes),
    .table_profile   (table_profile),
    .profile_index   (profile_index),
    .profile_pass    (profile_pass),
    .profile_select  (profile_select),
    .passprof_index  (passprof_index),
    .passprof        (passprof),
    .desc_read       (desc_read),
    .state_read      (state_read),
    .rule0_read      (rule0_read),
    .rule1_read      (rule1_read),
    .rule_read_valid (rule_read_valid),
    .rule_bucket     (rule_bucket),
    .state_men       (state_men),
    .state_wen       (state_wen),
    .state_ren       (state_ren),
    .state_addr      (state_addr),
    .state_din       (state_din),
    .update_valid    (update_valid),
    .update_tag      (update_tag),
    .update_last     (update_last),
    .update_pass     (update_pass),
    .final_valid     (final_valid),
    .final_word      (final_word),
    .busy            (pass_busy)
  );

  acl_lane_cfg u_cfg (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .phase           (phase),
    .stopped         (stopped),
    .cfg_req         (cfg_req),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_err         (cfg_err),
    .cfg_rdata       (cfg_rdata),
    .cfg_ready_state (cfg_ready_state),
    .alloc_profile   (alloc_profile),
    .alloc_passes    (alloc_passes),
    .profile_index   (profile_index),
    .profile_pass    (profile_pass),
    .profile_select  (profile_select),
    .passprof_index  (passprof_index),
    .passprof        (passprof),
    .tags_in_ring    (tags_in_ring),
    .pass_read       (rule_read_valid),
    .pass_bucket     (rule_bucket),
    .rule0_read      (rule0_read),
    .rule1_read      (rule1_read),
    .rule0_men       (rule0_men),
    .rule0_wen       (rule0_wen),
    .rule0_ren       (rule0_ren),
    .rule1_men       (rule1_men),
    .rule1_wen       (rule1_wen),
    .rule1_ren       (rule1_ren),
    .rule_addr       (rule_addr),
    .rule_din        (rule_din),
    .clearing        (clearing),
    .busy            (cfg_busy)
  );

  acl_lane_bist u_bist (
    .clk             (clk),
    .rst_n           (rst_n),
    .bist_stop       (bist_stop),
    .bist_run        (bist_run),
    .lane_busy       (pass_busy | ring_busy | cfg_busy),
    .stopped         (stopped),
    .bist_quiet      (bist_quiet),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .bist_fail_macro (bist_fail_macro),
    .bist_fail_addr  (bist_fail_addr),
    .rule0_read      (rule0_read),
    .rule1_read      (rule1_read),
    .desc_read       (desc_read),
    .state_read      (state_read),
    .bist_en         (bist_en),
    .bist_men_rule   (bist_men_rule),
    .bist_men_tag    (bist_men_tag),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_din        (bist_din)
  );

  // Edge parity: pass traffic in its own cycles, other users in the rest
  assert property (@(posedge clk) disable iff (!rst_n) (desc_men && !phase) |-> desc_ren && !desc_wen);
  assert property (@(posedge clk) disable iff (!rst_n) (state_men && !phase) |-> state_ren && !state_wen);
  assert property (@(posedge clk) disable iff (!rst_n) (state_men && phase) |-> state_wen && !state_ren);
  assert property (@(posedge clk) disable iff (!rst_n) (rule0_men || rule1_men) && phase |-> !rule0_wen && !rule1_wen);

  // No macro access in the cycle before or after BIST_EN changes
  logic any_access;

  assign any_access = rule0_men | rule1_men | desc_men | state_men | bist_men_rule | bist_men_tag;

  assert property (@(posedge clk) disable iff (!rst_n)
    (bist_en != $past(bist_en)) |-> !any_access && !$past(any_access));

  // Functional ports stay idle once the engine has the macros
  assert property (@(posedge clk) disable iff (!rst_n)
    bist_en |-> !(rule0_men | rule1_men | desc_men | state_men));

endmodule
