// Two-entry action buffer between one lane and the update arbiter
module acl_lane_inbuf
  import acl_lane_pkg::*, acl_top_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    act_valid,
  input  logic [31:0]             act_action,
  input  logic [LENGTH_WIDTH-1:0] act_length,
  output logic                    act_credit,

  output logic                    request,
  output logic [ACTION_LANE_HI:ACTION_LANE_LO] head_action,
  output logic [LENGTH_WIDTH-1:0] head_length,
  input  logic                    grant
);

  logic [1:0]                              entry_valid;
  logic [ACTION_LANE_HI:ACTION_LANE_LO]    entry_action [2];
  logic [LENGTH_WIDTH-1:0]                 entry_length [2];

  // occupancy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 2'b00;
    end else begin
      case ({act_valid, grant})
        2'b10: entry_valid <= {entry_valid[0], 1'b1};
        2'b01: entry_valid <= {1'b0, entry_valid[1]};
        default: entry_valid <= entry_valid;
      endcase
    end
  end

  // payload, entry 0 is the head
  always_ff @(posedge clk) begin
    if (grant) begin
      entry_action[0] <= entry_valid[1] ? entry_action[1] : act_action[ACTION_LANE_HI:ACTION_LANE_LO];
      entry_length[0] <= entry_valid[1] ? entry_length[1] : act_length;
    end else if (act_valid && !entry_valid[0]) begin
      entry_action[0] <= act_action[ACTION_LANE_HI:ACTION_LANE_LO];
      entry_length[0] <= act_length;
    end
    if (act_valid && (grant ? entry_valid[1] : entry_valid[0])) begin
      entry_action[1] <= act_action[ACTION_LANE_HI:ACTION_LANE_LO];
      entry_length[1] <= act_length;
    end
  end

  assign request     = entry_valid[0];
  assign head_action = entry_action[0];
  assign head_length = entry_length[0];

  // The credit goes back one cycle after the grant so that the lane input sees a flop.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      act_credit <= 1'b0;
    end else begin
      act_credit <= grant;
    end
  end

  // The lane holds two credits, so a third action can never arrive.
  no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    act_valid |-> !entry_valid[1] || grant);

  grant_needs_entry: assert property (@(posedge clk) disable iff (!rst_n)
    grant |-> entry_valid[0]);

endmodule
