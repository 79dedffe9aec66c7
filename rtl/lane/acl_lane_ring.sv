// Ring of 64 tags and the descriptor macro's port.
// Tags are allocated at the tail when the ingress queue's head is written into
// the descriptor macro, and freed at the head when their action leaves, so
// actions leave in descriptor order. Passes read the macro in even cycles. In
// odd cycles the final-action write of a last pass always goes first, and the
// retire read and the ingress write take turns for the rest.
module acl_lane_ring (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  phase,
  input  logic                                  stopped,
  // Ingress queue head
  input  logic                                  queue_valid,
  input  logic [acl_lane_pkg::DESC_WIDTH-1:0]   queue_data,
  output logic                                  queue_pop,
  // Allocation
  output logic                                  alloc_valid,
  output logic [acl_lane_pkg::TAG_WIDTH-1:0]    alloc_tag,
  output logic [acl_lane_pkg::DESC_PROFILE_WIDTH-1:0] alloc_profile,
  // Issue, odd cycle
  input  logic                                  issue_valid,
  input  logic [acl_lane_pkg::TAG_WIDTH-1:0]    issue_tag,
  // Final action of a last pass, even cycle
  input  logic                                  final_valid,
  input  logic [acl_lane_pkg::TAG_WIDTH-1:0]    final_tag,
  input  logic [63:0]                           final_word,
  // Retire
  input  logic [acl_lane_pkg::TAG_COUNT-1:0]    done,
  output logic                                  retire_valid,
  output logic [acl_lane_pkg::TAG_WIDTH-1:0]    retire_tag,
  input  logic [63:0]                           desc_read,
  // Action port
  output logic                                  act_valid,
  output logic [acl_lane_pkg::ACTION_WIDTH-1:0] act_action,
  output logic [acl_lane_pkg::LENGTH_WIDTH-1:0] act_length,
  input  logic                                  act_credit,
  // Descriptor macro port
  output logic                                  desc_men,
  output logic                                  desc_wen,
  output logic                                  desc_ren,
  output logic [5:0]                            desc_addr,
  output logic [63:0]                           desc_din,
  output logic [acl_lane_pkg::TAG_WIDTH-1:0]    head,
  output logic [acl_lane_pkg::TAG_WIDTH:0]      tags_in_ring,
  output logic                                  busy
);

  import acl_lane_pkg::*;

  // Pointers carry a wrap bit, so a full ring differs from an empty one
  logic [TAG_WIDTH:0] head_pointer;
  logic [TAG_WIDTH:0] tail_pointer;
  logic [TAG_WIDTH:0] retire_pointer;

  assign head = head_pointer[TAG_WIDTH-1:0];

  // Credits
  logic       credit_return;
  logic [1:0] credits;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= act_credit;
    end
  end

  // Odd-cycle requests, decided in the even cycle before
  logic retire_request;
  logic ingress_request;
  logic retire_first;
  logic retire_grant;
  logic ingress_grant;

  assign retire_request = (retire_pointer != tail_pointer)
                        & done[retire_pointer[TAG_WIDTH-1:0]]
                        & (credits != 2'd0)
                        & ~stopped;
  // A full ring holds 64 tags
  assign ingress_request = queue_valid & ~tags_in_ring[TAG_WIDTH] & ~stopped;
  assign retire_grant = ~phase & ~final_valid & retire_request & (retire_first | ~ingress_request);
  assign ingress_grant = ~phase & ~final_valid & ingress_request & ~(retire_first & retire_request);

  assign queue_pop = ingress_grant;
  assign retire_valid = retire_grant;
  assign retire_tag = retire_pointer[TAG_WIDTH-1:0];

  // Retire: read in an odd cycle, data at the pins in the next, registered after it
  logic retire_read;
  logic retire_data;
  logic retire_captured;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_pointer <= '0;
      retire_pointer <= '0;
      head_pointer <= '0;
      tags_in_ring <= '0;
      credits <= 2'd2;
      retire_first <= 1'b0;
      alloc_valid <= 1'b0;
      retire_read <= 1'b0;
      retire_data <= 1'b0;
      retire_captured <= 1'b0;
      act_valid <= 1'b0;
    end else begin
      if (ingress_grant) begin
        tail_pointer <= tail_pointer + 1'b1;
      end
      if (retire_grant) begin
        retire_pointer <= retire_pointer + 1'b1;
      end
      if (retire_grant | ingress_grant) begin
        retire_first <= ingress_grant;
      end
      credits <= credits - 2'(retire_grant) + 2'(credit_return);
      alloc_valid <= ingress_grant;
      retire_read <= retire_grant;
      retire_data <= retire_read;
      retire_captured <= retire_data;
      act_valid <= retire_captured & ~stopped;
      if (retire_captured) begin
        head_pointer <= head_pointer + 1'b1;
      end
      tags_in_ring <= tags_in_ring + (TAG_WIDTH + 1)'(ingress_grant) - (TAG_WIDTH + 1)'(retire_captured);
    end
  end

  // Action and length, loaded once per action; the port flops stay on the
  // free clock because a gate's delay would eat into the output budget
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      act_action <= '0;
      act_length <= '0;
    end else if (retire_captured & ~stopped) begin
      act_action <= desc_read[ACTION_WIDTH-1:0];
      act_length <= desc_read[FINAL_LENGTH_LSB +: LENGTH_WIDTH];
    end
  end

  // The tag is allocated at the edge that writes its descriptor
  always_ff @(posedge clk) begin
    alloc_tag <= tail_pointer[TAG_WIDTH-1:0];
    alloc_profile <= queue_data[DESC_PROFILE_LSB +: DESC_PROFILE_WIDTH];
  end

  // Descriptor macro port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_men <= 1'b0;
      desc_wen <= 1'b0;
      desc_ren <= 1'b0;
    end else if (phase) begin
      desc_men <= issue_valid;
      desc_wen <= 1'b0;
      desc_ren <= issue_valid;
    end else begin
      desc_men <= final_valid | retire_grant | ingress_grant;
      desc_wen <= final_valid | ingress_grant;
      desc_ren <= retire_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (phase) begin
      desc_addr <= issue_tag;
    end else if (final_valid) begin
      desc_addr <= final_tag;
    end else if (retire_request & (retire_first | ~ingress_request)) begin
      desc_addr <= retire_pointer[TAG_WIDTH-1:0];
    end else begin
      desc_addr <= tail_pointer[TAG_WIDTH-1:0];
    end
    desc_din <= final_valid ? final_word : queue_data;
  end

  assign busy = retire_read | retire_data | retire_captured | desc_men;

  // Checks
  assert property (@(posedge clk) disable iff (!rst_n) credit_return |-> credits != 2'd2 || retire_grant);
  assert property (@(posedge clk) disable iff (!rst_n) retire_grant |-> !ingress_grant && !final_valid);
  assert property (@(posedge clk) disable iff (!rst_n) tags_in_ring == tail_pointer - head_pointer);

endmodule
