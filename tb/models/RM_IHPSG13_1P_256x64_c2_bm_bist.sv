// Behavioural model of the kit's single-port 256x64 SRAM, with a fault hook for the BIST runs
module RM_IHPSG13_1P_256x64_c2_bm_bist (
  A_CLK, A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_DLY, A_DOUT, A_BM,
  A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM
);
  input         A_CLK;
  input         A_MEN;
  input         A_WEN;
  input         A_REN;
  input  [7:0]  A_ADDR;
  input  [63:0] A_DIN;
  input         A_DLY;
  output [63:0] A_DOUT;
  input  [63:0] A_BM;
  input         A_BIST_CLK;
  input         A_BIST_EN;
  input         A_BIST_MEN;
  input         A_BIST_WEN;
  input         A_BIST_REN;
  input  [7:0]  A_BIST_ADDR;
  input  [63:0] A_BIST_DIN;
  input  [63:0] A_BIST_BM;

  logic [63:0] memory [256];
  logic [63:0] data;
  string       path;

  assign A_DOUT = data;

  initial path = $sformatf("%m");

  // Clock pins as last seen, and BIST_EN and the enables at the last edge
  logic       clk_was = 1'b0;
  logic       bist_clk_was = 1'b0;
  logic       mode_was = 1'b0;
  logic       enabled_was = 1'b0;

  // Woken by every change of a clock pin, so that the last values stay current
  always @(A_CLK or A_BIST_CLK) begin : port
    logic        edge_seen;
    logic        on;
    logic        write;
    logic        read;
    logic [7:0]  address;
    logic [63:0] mask;

    edge_seen = A_BIST_EN ? (A_BIST_CLK && !bist_clk_was) : (A_CLK && !clk_was);
    clk_was = A_CLK;
    bist_clk_was = A_BIST_CLK;

    // operation, from the pins that BIST_EN selects
    on = edge_seen && (A_BIST_EN ? A_BIST_MEN : A_MEN);
    write = on && (A_BIST_EN ? A_BIST_WEN : A_WEN);
    read = on && (A_BIST_EN ? A_BIST_REN : A_REN);
    address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
    mask = A_BIST_EN ? A_BIST_BM : A_BM;

    // no access at the last edge before a change of BIST_EN, nor at the first edge after it
    if (edge_seen) begin
      if (A_BIST_EN != mode_was && enabled_was)
        acl_fault_pkg::enable_rule_broken(path, "in the cycle before", longint'($realtime * 1000.0));
      if (A_BIST_EN != mode_was && (A_MEN || A_BIST_MEN))
        acl_fault_pkg::enable_rule_broken(path, "in the cycle of", longint'($realtime * 1000.0));
      mode_was = A_BIST_EN;
      enabled_was = A_MEN || A_BIST_MEN;
    end
    if (on)
      acl_fault_pkg::access_count++;

    // write with its bit mask, then read; both together are a write-through
    if (write)
      memory[address] = (memory[address] & ~mask) | ((A_BIST_EN ? A_BIST_DIN : A_DIN) & mask);
    if (read)
      data <= acl_fault_pkg::faulty_read(path, 1, int'(address), memory[address]);
  end

endmodule
