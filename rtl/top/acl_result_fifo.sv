// Result queue of one lane, with reservation of its places at grant
//
// Every entry is reserved when the arbiter grants an operation of this lane, so
// the lane is granted only while the queue has a place for every operation still
// in the update pipeline plus the new one. The head entry drives the result port
// straight from its flops. Under bist_stop the queue is emptied and stays empty.
module acl_result_fifo
  import acl_top_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_stop,

  input  logic        reserve,
  output logic        room,

  input  logic        push,
  input  logic [31:0] push_action,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [31:0] res_action
);

  localparam int DEPTH = 4;

  logic [DEPTH-1:0]               entry_valid;
  logic [ACTION_RED:ACTION_LANE_LO] entry_action [DEPTH];
  logic [2:0]                     reserved;
  logic                           pop;
  logic [DEPTH-1:0]               shifted_valid;
  logic [DEPTH:0]                 filled;
  logic [DEPTH-1:0]               write_entry;

  assign pop = entry_valid[0] && res_ready;

  // place of a push after this cycle's pop
  assign shifted_valid = pop ? {1'b0, entry_valid[DEPTH-1:1]} : entry_valid;

  assign filled      = {shifted_valid, 1'b1};
  assign write_entry = {DEPTH{push}} & filled[DEPTH-1:0] & ~filled[DEPTH:1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else if (bist_stop) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= shifted_valid | write_entry;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH - 1; i++) begin
      if (write_entry[i]) begin
        entry_action[i] <= push_action[ACTION_RED:ACTION_LANE_LO];
      end else if (pop) begin
        entry_action[i] <= entry_action[i+1];
      end
    end
    if (write_entry[DEPTH-1]) begin
      entry_action[DEPTH-1] <= push_action[ACTION_RED:ACTION_LANE_LO];
    end
  end

  assign res_valid  = entry_valid[0];
  assign res_action = {entry_action[0], 3'b000};

  // reservations: queued results plus operations in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= '0;
    end else if (reserve && !pop) begin
      reserved <= reserved + 3'd1;
    end else if (pop && !reserve) begin
      reserved <= reserved - 3'd1;
    end
  end

  assign room = reserved != DEPTH[2:0];

  no_overflow: assert property (@(posedge clk) disable iff (!rst_n || bist_stop)
    push |-> !shifted_valid[DEPTH-1]);

  reserve_with_room: assert property (@(posedge clk) disable iff (!rst_n)
    reserve |-> room);

endmodule
