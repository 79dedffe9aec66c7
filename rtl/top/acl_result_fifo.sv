// Result queue of one lane, with reservation of its places at grant
//
// Every place is reserved when the arbiter grants an operation of this lane, so
// the lane is granted only while the queue has a place for every operation still
// in the update pipeline plus the new one. The queue is a head register, which
// drives the result port, and a ring of three entries behind it. res_ready only
// loads the head and moves the ring's pointers, to keep the port's input path
// short. Under bist_stop the queue is emptied and stays empty.
module acl_result_fifo
  import acl_lane_pkg::*, acl_top_pkg::*;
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

  localparam int RING = 3;

  // The ring's words hold action bits 31 to 3 numbered from 0. Sign-off's RTL
  // comparison numbers the bits of an unpacked array from 0, so words declared
  // [31:3] would be paired three places off with the netlist's flops.
  localparam int STORED_WIDTH = ACTION_POLICE_RED_BIT - ACTION_LANE_LO + 1;

  logic                             head_valid;
  logic [ACTION_POLICE_RED_BIT:ACTION_LANE_LO] head_action;
  logic [STORED_WIDTH-1:0]          ring_action [RING];
  logic [1:0]                       ring_count;
  logic [1:0]                       read_index;
  logic [1:0]                       write_index;
  logic [2:0]                       reserved;
  logic                             pop;
  logic                             load_head;
  logic                             ring_empty;
  logic                             bypass;
  logic                             ring_push;
  logic                             ring_pop;

  assign pop        = head_valid && res_ready;
  assign load_head  = !head_valid || res_ready;
  assign ring_empty = ring_count == 2'd0;

  // A push into an empty ring while the head is free goes straight to the head.
  assign bypass    = push && ring_empty && load_head;
  assign ring_push = push && !bypass;
  assign ring_pop  = load_head && !ring_empty;

  // head
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (bist_stop) begin
      head_valid <= 1'b0;
    end else if (load_head) begin
      head_valid <= !ring_empty || push;
    end
  end

  logic [ACTION_POLICE_RED_BIT:ACTION_LANE_LO] ring_head;

  always_comb begin
    case (read_index)
      2'd0:    ring_head = ring_action[0];
      2'd1:    ring_head = ring_action[1];
      default: ring_head = ring_action[2];
    endcase
  end

  always_ff @(posedge clk) begin
    if (load_head) begin
      head_action <= ring_empty ? push_action[ACTION_POLICE_RED_BIT:ACTION_LANE_LO] : ring_head;
    end
  end

  // ring; the write place takes every push, which is harmless when it bypasses
  always_ff @(posedge clk) begin
    for (int i = 0; i < RING; i++) begin
      if (push && write_index == 2'(i)) begin
        ring_action[i] <= push_action[ACTION_POLICE_RED_BIT:ACTION_LANE_LO];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_count  <= '0;
      read_index  <= '0;
      write_index <= '0;
    end else if (bist_stop) begin
      ring_count  <= '0;
      read_index  <= '0;
      write_index <= '0;
    end else begin
      if (ring_push && !ring_pop) begin
        ring_count <= ring_count + 2'd1;
      end else if (ring_pop && !ring_push) begin
        ring_count <= ring_count - 2'd1;
      end
      if (ring_push) begin
        write_index <= (write_index == 2'(RING - 1)) ? 2'd0 : write_index + 2'd1;
      end
      if (ring_pop) begin
        read_index <= (read_index == 2'(RING - 1)) ? 2'd0 : read_index + 2'd1;
      end
    end
  end

  assign res_valid  = head_valid;
  assign res_action = {head_action, 3'b000};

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

  assign room = reserved != 3'(RING + 1);

  no_overflow: assert property (@(posedge clk) disable iff (!rst_n || bist_stop)
    ring_push |-> ring_count != 2'(RING) || ring_pop);

  reserve_with_room: assert property (@(posedge clk) disable iff (!rst_n)
    reserve |-> room);

endmodule
