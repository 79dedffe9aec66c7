// Two-entry action buffer between one lane and the update arbiter
//
// The entries are written in turn by a write pointer and read in turn by a
// read pointer, so the payload registers load on the lane's own valid only.
// The arbiter's grant, which crosses the die to all four buffers, loads just
// the read pointer and the occupancy count. (Held in one register each before,
// the head entry loaded on the grant, and the extracted top missed setup by
// 0.55 ns from the memory-operation request through the arbiter into the head
// entry's 40-odd enables.)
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

  logic [1:0]                              count;
  logic                                    write_ptr;
  logic                                    read_ptr;
  logic [ACTION_LANE_HI:ACTION_LANE_LO]    entry_action [2];
  logic [LENGTH_WIDTH-1:0]                 entry_length [2];

  // occupancy and pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count     <= 2'd0;
      write_ptr <= 1'b0;
      read_ptr  <= 1'b0;
    end else begin
      case ({act_valid, grant})
        2'b10:   count <= count + 2'd1;
        2'b01:   count <= count - 2'd1;
        default: count <= count;
      endcase
      if (act_valid) write_ptr <= !write_ptr;
      if (grant)     read_ptr  <= !read_ptr;
    end
  end

  // payload, written at the write pointer
  always_ff @(posedge clk) begin
    if (act_valid) begin
      entry_action[write_ptr] <= act_action[ACTION_LANE_HI:ACTION_LANE_LO];
      entry_length[write_ptr] <= act_length;
    end
  end

  assign request     = count != 2'd0;
  assign head_action = entry_action[read_ptr];
  assign head_length = entry_length[read_ptr];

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
    act_valid |-> count != 2'd2 || grant);

  grant_needs_entry: assert property (@(posedge clk) disable iff (!rst_n)
    grant |-> count != 2'd0);

  count_in_range: assert property (@(posedge clk) disable iff (!rst_n)
    count <= 2'd2);

endmodule
