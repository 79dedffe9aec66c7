// One register stage of the frame bus
module acl_bus_stage #(
  parameter int WIDTH = 528
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // The bus carries no valid bit, so the stage loads every cycle and needs no reset.
  always_ff @(posedge clk) begin
    q <= d;
  end

endmodule
