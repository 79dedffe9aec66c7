// Ingress queue between the descriptor port and the ring.
// Descriptors are taken at the pin into a register and pushed into a queue of
// DEPTH entries one cycle later. Because desc_ready comes from a flop, it is
// lowered early enough that the descriptor taken at the current edge and the
// one that may be taken at the next edge both still find a free entry.
module acl_lane_ingress #(
  parameter int DEPTH = 8
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  test_mode,
  input  logic                                  desc_valid,
  input  logic [acl_lane_pkg::DESC_WIDTH-1:0]   desc_data,
  output logic                                  desc_ready,
  input  logic                                  accept_enable,
  input  logic                                  pop,
  output logic                                  head_valid,
  output logic [acl_lane_pkg::DESC_WIDTH-1:0]   head_data
);

  import acl_lane_pkg::*;

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  // The port flop drives only the pin; accepting is its copy for the lane
  logic accepting;

  // Pin registers
  logic                  taken;
  logic [DESC_WIDTH-1:0] taken_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken <= 1'b0;
    end else begin
      taken <= desc_valid & accepting;
    end
  end

  always_ff @(posedge clk) begin
    taken_data <= desc_data;
  end

  // Pointers and fill level
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   count;
  logic [COUNT_WIDTH-1:0]   count_next;
  logic [COUNT_WIDTH:0]     committed;

  assign count_next = count + COUNT_WIDTH'(taken) - COUNT_WIDTH'(pop);
  assign committed = {1'b0, count_next} + (COUNT_WIDTH + 1)'(accepting);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      desc_ready <= 1'b0;
      accepting <= 1'b0;
    end else begin
      if (taken) begin
        if (write_pointer == POINTER_WIDTH'(DEPTH - 1)) begin
          write_pointer <= '0;
        end else begin
          write_pointer <= write_pointer + 1'b1;
        end
      end
      if (pop) begin
        if (read_pointer == POINTER_WIDTH'(DEPTH - 1)) begin
          read_pointer <= '0;
        end else begin
          read_pointer <= read_pointer + 1'b1;
        end
      end
      count <= count_next;
      desc_ready <= accept_enable & (committed < (COUNT_WIDTH + 1)'(DEPTH));
      accepting <= accept_enable & (committed < (COUNT_WIDTH + 1)'(DEPTH));
    end
  end

  // Queue entries, each behind its own clock gate
  logic [DESC_WIDTH-1:0] entry [DEPTH];

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic entry_enable;
    logic entry_clock;

    assign entry_enable = taken & (write_pointer == POINTER_WIDTH'(index));

    acl_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_enable),
      .test_mode (test_mode),
      .gclk      (entry_clock)
    );

    logic [DESC_WIDTH-1:0] stored;

    always_ff @(posedge entry_clock) begin
      stored <= taken_data;
    end

    assign entry[index] = stored;
  end

  assign head_valid = (count != '0);
  assign head_data = entry[read_pointer];

  // Checks
  assert property (@(posedge clk) disable iff (!rst_n) pop |-> head_valid);
  assert property (@(posedge clk) disable iff (!rst_n) taken |-> (count_next <= COUNT_WIDTH'(DEPTH)));

endmodule
