// Pass scheduler: per-tag tables and the pick of the oldest ready tag.
// A tag is ready when it is allocated, has passes left and no pass in flight.
// The pick takes the two cycles of one slot: the even cycle reduces the ready
// bits to eight groups of eight, once for the tags from the head up and once
// for all, the odd cycle chooses the group, and the tag issues at the edge
// that starts the next even cycle. The ready bits are read after the slot's
// first edge, where the tag issued there has already cleared its own bit, so a
// tag is never picked again while its pass is in flight.
module acl_lane_sched (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  test_mode,
  input  logic                                  phase,
  input  logic                                  stopped,
  input  logic [acl_lane_pkg::TAG_WIDTH-1:0]    head,
  // Allocation at the ring's tail
  input  logic                                  alloc_valid,
  input  logic [acl_lane_pkg::TAG_WIDTH-1:0]    alloc_tag,
  input  logic [acl_lane_pkg::PASS_WIDTH-1:0]   alloc_passes,
  input  logic [acl_lane_pkg::DESC_PROFILE_WIDTH-1:0] alloc_profile,
  // End of a pass
  input  logic                                  update_valid,
  input  logic [acl_lane_pkg::TAG_WIDTH-1:0]    update_tag,
  input  logic                                  update_last,
  input  logic [acl_lane_pkg::PASS_WIDTH-1:0]   update_pass,
  // Retire read
  input  logic                                  retire_valid,
  input  logic [acl_lane_pkg::TAG_WIDTH-1:0]    retire_tag,
  output logic [acl_lane_pkg::TAG_COUNT-1:0]    done,
  // Issue
  output logic                                  issue_valid,
  output logic [acl_lane_pkg::TAG_WIDTH-1:0]    issue_tag,
  // Table read for the pass in C0
  input  logic [acl_lane_pkg::TAG_WIDTH-1:0]    read_tag,
  output logic [acl_lane_pkg::PASS_WIDTH-1:0]   read_pass,
  output logic [acl_lane_pkg::PASS_WIDTH-1:0]   read_passes,
  output logic [acl_lane_pkg::DESC_PROFILE_WIDTH-1:0] read_profile
);

  import acl_lane_pkg::*;

  localparam int GROUPS = TAG_COUNT / 8;

  logic [TAG_COUNT-1:0] ready;

  // Tag events
  logic [TAG_COUNT-1:0] alloc_hit;
  logic [TAG_COUNT-1:0] update_hit;
  logic [TAG_COUNT-1:0] retire_hit;
  logic [TAG_COUNT-1:0] issue_hit;

  for (genvar tag = 0; tag < TAG_COUNT; tag++) begin : g_hit
    assign alloc_hit[tag] = alloc_valid & (alloc_tag == TAG_WIDTH'(tag));
    assign update_hit[tag] = update_valid & (update_tag == TAG_WIDTH'(tag));
    assign retire_hit[tag] = retire_valid & (retire_tag == TAG_WIDTH'(tag));
    assign issue_hit[tag] = issue_valid & (issue_tag == TAG_WIDTH'(tag));
  end

  // Ready and done bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= '0;
      done <= '0;
    end else begin
      for (int tag = 0; tag < TAG_COUNT; tag++) begin
        if (alloc_hit[tag]) begin
          ready[tag] <= 1'b1;
        end else if (update_hit[tag]) begin
          ready[tag] <= ~update_last;
        end else if (issue_hit[tag]) begin
          ready[tag] <= 1'b0;
        end
        if (update_hit[tag] & update_last) begin
          done[tag] <= 1'b1;
        end else if (retire_hit[tag]) begin
          done[tag] <= 1'b0;
        end
      end
    end
  end

  // Pass count, profile and pass index of every tag
  logic [PASS_WIDTH-1:0]         passes [TAG_COUNT];
  logic [DESC_PROFILE_WIDTH-1:0] profile [TAG_COUNT];
  logic [PASS_WIDTH-1:0]         pass [TAG_COUNT];

  for (genvar tag = 0; tag < TAG_COUNT; tag++) begin : g_table
    logic alloc_clock;
    logic pass_enable;
    logic pass_clock;

    acl_clock_gate u_alloc_gate (
      .clk       (clk),
      .enable    (alloc_hit[tag]),
      .test_mode (test_mode),
      .gclk      (alloc_clock)
    );

    logic [PASS_WIDTH-1:0]         stored_passes;
    logic [DESC_PROFILE_WIDTH-1:0] stored_profile;
    logic [PASS_WIDTH-1:0]         stored_pass;

    always_ff @(posedge alloc_clock) begin
      stored_passes <= alloc_passes;
      stored_profile <= alloc_profile;
    end

    assign passes[tag] = stored_passes;
    assign profile[tag] = stored_profile;

    assign pass_enable = alloc_hit[tag] | update_hit[tag];

    acl_clock_gate u_pass_gate (
      .clk       (clk),
      .enable    (pass_enable),
      .test_mode (test_mode),
      .gclk      (pass_clock)
    );

    // Allocation starts at pass 0
    always_ff @(posedge pass_clock) begin
      stored_pass <= update_pass & {PASS_WIDTH{update_hit[tag]}};
    end

    assign pass[tag] = stored_pass;
  end

  assign read_pass = pass[read_tag];
  assign read_passes = passes[read_tag];
  assign read_profile = profile[read_tag];

  // Pick, even cycle: tags at or above the head are older than those below
  logic [TAG_COUNT-1:0] above_head;
  logic [TAG_COUNT-1:0] older;
  logic [GROUPS-1:0]    older_any;
  logic [2:0]           older_first [GROUPS];
  logic [GROUPS-1:0]    ready_any;
  logic [2:0]           ready_first [GROUPS];

  for (genvar tag = 0; tag < TAG_COUNT; tag++) begin : g_above
    assign above_head[tag] = (TAG_WIDTH'(tag) >= head);
  end

  assign older = ready & above_head;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic [7:0] older_bits;
    logic [7:0] ready_bits;

    assign older_bits = older[8 * group +: 8];
    assign ready_bits = ready[8 * group +: 8];
    assign older_any[group] = (older_bits != '0);
    assign ready_any[group] = (ready_bits != '0);

    always_comb begin
      older_first[group] = 3'd0;
      ready_first[group] = 3'd0;
      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
        if (older_bits[bit_index]) begin
          older_first[group] = 3'(bit_index);
        end
        if (ready_bits[bit_index]) begin
          ready_first[group] = 3'(bit_index);
        end
      end
    end
  end

  logic [GROUPS-1:0] pick_older_any;
  logic [2:0]        pick_older_first [GROUPS];
  logic [GROUPS-1:0] pick_ready_any;
  logic [2:0]        pick_ready_first [GROUPS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_older_any <= '0;
      pick_ready_any <= '0;
    end else if (!phase) begin
      pick_older_any <= older_any;
      pick_ready_any <= ready_any;
    end
  end

  always_ff @(posedge clk) begin
    if (!phase) begin
      pick_older_first <= older_first;
      pick_ready_first <= ready_first;
    end
  end

  // Pick, odd cycle: lowest group with a candidate, the older ones first
  logic              use_older;
  logic [GROUPS-1:0] pick_any;
  logic [2:0]        pick_group;
  logic [2:0]        pick_first;

  assign use_older = (pick_older_any != '0);
  assign pick_any = use_older ? pick_older_any : pick_ready_any;

  always_comb begin
    pick_group = 3'd0;
    for (int group = GROUPS - 1; group >= 0; group--) begin
      if (pick_any[group]) begin
        pick_group = 3'(group);
      end
    end
  end

  assign pick_first = use_older ? pick_older_first[pick_group] : pick_ready_first[pick_group];
  assign issue_valid = phase & (pick_ready_any != '0) & ~stopped;
  assign issue_tag = {pick_group, pick_first};

  // Checks
  assert property (@(posedge clk) disable iff (!rst_n) issue_valid |-> ready[issue_tag]);
  assert property (@(posedge clk) disable iff (!rst_n) alloc_valid |-> !ready[alloc_tag] && !done[alloc_tag]);
  assert property (@(posedge clk) disable iff (!rst_n) update_valid |-> !ready[update_tag]);
  assert property (@(posedge clk) disable iff (!rst_n) retire_valid |-> done[retire_tag]);

  // A pass is in flight from its issue until its update, which the pass
  // pipeline returns in C6, seven cycles after the issue. The scheduler keeps
  // that state as the tag's ready bit, low in between. These checks take the
  // passes in flight from the issue history instead, so that a ready bit that
  // fails to fall is caught too: the tags of the three slots before an issue
  // still have a pass in flight.
  update_after_issue: assert property (@(posedge clk) disable iff (!rst_n)
    update_valid |-> $past(issue_valid, 7) && $past(issue_tag, 7) == update_tag);

  no_issue_in_flight: assert property (@(posedge clk) disable iff (!rst_n)
    issue_valid |-> !($past(issue_valid, 2) && $past(issue_tag, 2) == issue_tag)
                 && !($past(issue_valid, 4) && $past(issue_tag, 4) == issue_tag)
                 && !($past(issue_valid, 6) && $past(issue_tag, 6) == issue_tag));

endmodule
