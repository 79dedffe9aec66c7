// Constant that a change in metal alone can set: a tie-high and a tie-low cell
// stand side by side, and the output is wired to the one that VALUE names
module acl_metal_tie #(
  parameter logic VALUE = 1'b0
) (
  output logic value
);

  logic high;
  logic low;

  sg13g2_tiehi u_high (
    .L_HI (high)
  );

  sg13g2_tielo u_low (
    .L_LO (low)
  );

  assign value = VALUE ? high : low;

endmodule
