// Scan shift through every chain of a stitched lane or top netlist
`timescale 1ns/1ps

module acl_scan_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 16;
`else
  localparam int CHAINS = 4;
`endif
  localparam int      MAX_CYCLES = 8192;
  localparam int      MIN_WINDOW = 64;
  localparam realtime HALF_PERIOD = 20ns;
  localparam realtime INPUT_DELAY = 1ns;
  localparam realtime SAMPLE_AHEAD = 1ns;

  // One tester clock drives clk and hclk in shift
  logic clk = 1'b0;
  bit   running = 1'b0;

  always begin
    wait (running);
    #HALF_PERIOD clk = ~clk;
  end

  logic              test_mode = 1'b1;
  logic              scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  acl_top dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .desc0_valid (1'b0),
    .desc0_ready (),
    .desc0_data  (64'd0),
    .desc1_valid (1'b0),
    .desc1_ready (),
    .desc1_data  (64'd0),
    .desc2_valid (1'b0),
    .desc2_ready (),
    .desc2_data  (64'd0),
    .desc3_valid (1'b0),
    .desc3_ready (),
    .desc3_data  (64'd0),
    .res0_valid  (),
    .res0_ready  (1'b0),
    .res0_action (),
    .res1_valid  (),
    .res1_ready  (1'b0),
    .res1_action (),
    .res2_valid  (),
    .res2_ready  (1'b0),
    .res2_action (),
    .res3_valid  (),
    .res3_ready  (1'b0),
    .res3_action (),
    .bus_in      (528'd0),
    .bus_out     (),
    .hclk        (clk),
    .hresetn     (1'b1),
    .hsel        (1'b0),
    .haddr       (16'd0),
    .htrans      (2'b00),
    .hwrite      (1'b0),
    .hsize       (3'b010),
    .hwdata      (32'd0),
    .hready      (1'b1),
    .hreadyout   (),
    .hrdata      (),
    .hresp       (),
    .tck         (1'b0),
    .trst_n      (1'b0),
    .tms         (1'b1),
    .tdi         (1'b0),
    .tdo         (),
    .tdo_en      (),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`else
  acl_lane dut (
    .clk             (clk),
    .rst_n           (1'b1),
    .desc_valid      (1'b0),
    .desc_data       (64'd0),
    .desc_ready      (),
    .act_valid       (),
    .act_action      (),
    .act_length      (),
    .act_credit      (1'b0),
    .cfg_req         (1'b0),
    .cfg_write       (1'b0),
    .cfg_addr        (13'd0),
    .cfg_wdata       (32'd0),
    .cfg_ack         (),
    .cfg_err         (),
    .cfg_rdata       (),
    .cfg_ready_state (),
    .bist_stop       (1'b0),
    .bist_quiet      (),
    .bist_run        (1'b0),
    .bist_done       (),
    .bist_fail       (),
    .bist_fail_macro (),
    .bist_fail_addr  (),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );
`endif

  // Shift bits of every chain, cycle by cycle
  bit   pattern [CHAINS][MAX_CYCLES];
  logic received [CHAINS][MAX_CYCLES];

  // The delay at which a chain gives back its input over the rest of the run
  function automatic int chain_delay(int chain, int cycles);
    for (int delay = 1; delay <= cycles - MIN_WINDOW; delay++) begin
      bit match = 1'b1;
      for (int cycle = delay; cycle < cycles && match; cycle++) begin
        match = received[chain][cycle] === logic'(pattern[chain][cycle - delay]);
      end
      if (match) begin
        return delay;
      end
    end
    return -1;
  endfunction

  initial begin
    int cycles;
    int seed;
    int unknown;
    int delay;

    if (!$value$plusargs("cycles=%d", cycles) || cycles < MIN_WINDOW + 1 || cycles > MAX_CYCLES) begin
      $error("SCAN ERROR +cycles must be %0d to %0d", MIN_WINDOW + 1, MAX_CYCLES);
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // Chain contents are unknown, so only the scan_en gate can make the outputs 0
    #5ns;
    $display("SCAN GATING %s scan_out %b with scan_en 0", scan_out === '0 ? "PASS" : "FAIL", scan_out);

    // Shift: inputs change after the falling edge, outputs are read just before the rising edge
    scan_en = 1'b1;
    #5ns;
    running = 1'b1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      #INPUT_DELAY;
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain][cycle] = $urandom_range(1);
        scan_in[chain] = pattern[chain][cycle];
      end
      #(HALF_PERIOD - INPUT_DELAY - SAMPLE_AHEAD);
      for (int chain = 0; chain < CHAINS; chain++) begin
        received[chain][cycle] = scan_out[chain];
      end
    end
    running = 1'b0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      unknown = 0;
      for (int cycle = 0; cycle < cycles; cycle++) begin
        unknown += $isunknown(received[chain][cycle]);
      end
      delay = chain_delay(chain, cycles);
      if (delay > 0) begin
        $display("SCAN CHAIN %0d DELAY %0d unknown %0d", chain, delay, unknown);
      end else begin
        $display("SCAN CHAIN %0d DELAY none unknown %0d last %b", chain, unknown, received[chain][cycles - 1]);
      end
    end
    $display("SCAN CYCLES %0d seed %0d", cycles, seed);
    $finish;
  end

endmodule
