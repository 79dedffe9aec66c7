// Control outputs of acl_top through reset and idle, in four states
`timescale 1ns/100fs

module acl_xcheck_tb;

  localparam int      LANES = 4;
  localparam int      CORE_RESET_CYCLES = 16;
  localparam int      FABRIC_RESET_CYCLES = 6;
  localparam int      TAP_RESET_CYCLES = 2;
  localparam int      CORE_CYCLES_AFTER = 1400;
  localparam int      TAP_CYCLES_AFTER = 200;
  localparam int      MIN_SAMPLES = 200;
  localparam realtime INPUT_DELAY = 1ns;

  // Clocks, with offsets so that no edges of two clocks meet. The core period
  // comes from the run. clk starts half a picosecond late because at 6.666 ns its
  // edges would otherwise meet one of hclk every 16.665 us on the picosecond grid.
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;
  real  core_period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns) || !(core_period_ns > 0.0)) begin
      $display("XCHECK ERROR +period_ns=NS missing");
      $error("arguments");
      $finish;
    end
    #0.0005;
    forever #(core_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #1.3;
    forever #5 hclk = ~hclk;
  end

  initial begin
    #2.9;
    forever #25 tck = ~tck;
  end

  // Inputs: controls idle, data unknown throughout
  logic               rst_n = 1'bx;
  logic               hresetn = 1'bx;
  logic               trst_n = 1'bx;
  logic [LANES-1:0]   desc_valid = '0;
  logic [63:0]        desc_data [LANES];
  logic [LANES-1:0]   res_ready = '1;
  logic [527:0]       bus_in = 'x;
  logic               hsel = 1'b0;
  logic [15:0]        haddr = 'x;
  logic [1:0]         htrans = 2'b00;
  logic               hwrite = 1'bx;
  logic [2:0]         hsize = 'x;
  logic [31:0]        hwdata = 'x;
  logic               hready = 1'b1;
  logic               tms = 1'b1;
  logic               tdi = 1'bx;
  logic               test_mode = 1'b0;
  logic               scan_en = 1'b0;
  logic [15:0]        scan_in = 'x;

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      desc_data[lane] = 'x;
    end
  end

  // Outputs
  logic [LANES-1:0]       desc_ready;
  logic [LANES-1:0]       res_valid;
  logic [LANES-1:0][31:0] res_action;
  logic [527:0]           bus_out;
  logic                   hreadyout;
  logic [31:0]            hrdata;
  logic                   hresp;
  logic                   tdo;
  logic                   tdo_en;
  logic [15:0]            scan_out;

  acl_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .desc0_valid (desc_valid[0]),
    .desc0_ready (desc_ready[0]),
    .desc0_data  (desc_data[0]),
    .desc1_valid (desc_valid[1]),
    .desc1_ready (desc_ready[1]),
    .desc1_data  (desc_data[1]),
    .desc2_valid (desc_valid[2]),
    .desc2_ready (desc_ready[2]),
    .desc2_data  (desc_data[2]),
    .desc3_valid (desc_valid[3]),
    .desc3_ready (desc_ready[3]),
    .desc3_data  (desc_data[3]),
    .res0_valid  (res_valid[0]),
    .res0_ready  (res_ready[0]),
    .res0_action (res_action[0]),
    .res1_valid  (res_valid[1]),
    .res1_ready  (res_ready[1]),
    .res1_action (res_action[1]),
    .res2_valid  (res_valid[2]),
    .res2_ready  (res_ready[2]),
    .res2_action (res_action[2]),
    .res3_valid  (res_valid[3]),
    .res3_ready  (res_ready[3]),
    .res3_action (res_action[3]),
    .bus_in      (bus_in),
    .bus_out     (bus_out),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hwdata      (hwdata),
    .hready      (hready),
    .hreadyout   (hreadyout),
    .hrdata      (hrdata),
    .hresp       (hresp),
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .tdo_en      (tdo_en),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Lane ports seen from the top, so a lane netlist is checked at its own pins
  logic [LANES-1:0] lane_act_valid;
  logic [LANES-1:0] lane_cfg_ack;
  logic [LANES-1:0] lane_cfg_ready_state;
  logic [LANES-1:0] lane_bist_quiet;
  logic [LANES-1:0] lane_bist_done;

  assign lane_act_valid       = {dut.u_lane3.act_valid, dut.u_lane2.act_valid,
                                 dut.u_lane1.act_valid, dut.u_lane0.act_valid};
  assign lane_cfg_ack         = {dut.u_lane3.cfg_ack, dut.u_lane2.cfg_ack,
                                 dut.u_lane1.cfg_ack, dut.u_lane0.cfg_ack};
  assign lane_cfg_ready_state = {dut.u_lane3.cfg_ready_state, dut.u_lane2.cfg_ready_state,
                                 dut.u_lane1.cfg_ready_state, dut.u_lane0.cfg_ready_state};
  assign lane_bist_quiet      = {dut.u_lane3.bist_quiet, dut.u_lane2.bist_quiet,
                                 dut.u_lane1.bist_quiet, dut.u_lane0.bist_quiet};
  assign lane_bist_done       = {dut.u_lane3.bist_done, dut.u_lane2.bist_done,
                                 dut.u_lane1.bist_done, dut.u_lane0.bist_done};

  // The design's assertions would fire on the unknown state before the resets
  initial begin
    $assertoff;
    wait (rst_n === 1'b0 && hresetn === 1'b0 && trst_n === 1'b0);
    $asserton;
  end

  // Resets at their minimum lengths. Each is unknown at power-up, then asserted and
  // released 1 ns after an edge of its own clock, so the low time is an exact
  // number of cycles. The core reset's 16 clk cycles (107 ns at 6.666 ns) also cover
  // its 6 hclk cycles, and the fabric reset's 6 hclk cycles (60 ns) cover its 4 clk cycles.
  bit core_done;
  bit fabric_done;
  bit tap_done;

  initial begin
    repeat (2) @(posedge clk);
    #INPUT_DELAY rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #INPUT_DELAY rst_n = 1'b1;
    core_done = 1'b1;
  end

  initial begin
    repeat (2) @(posedge hclk);
    #INPUT_DELAY hresetn = 1'b0;
    repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
    #INPUT_DELAY hresetn = 1'b1;
    fabric_done = 1'b1;
  end

  initial begin
    repeat (1) @(posedge tck);
    #INPUT_DELAY trst_n = 1'b0;
    repeat (TAP_RESET_CYCLES) @(posedge tck);
    #INPUT_DELAY trst_n = 1'b1;
    tap_done = 1'b1;
  end

  // Probe table
  typedef struct {
    string   name;
    bit      reset_defined;
    logic    reset_value;
    bit      armed;
    int      samples;
    int      reset_samples;
    int      high;
    int      unknown;
    int      wrong;
    realtime first_time;
    logic    first_value;
  } probe_t;

  localparam int CORE_PROBES = 7 * LANES;
  localparam int FABRIC_FIRST = CORE_PROBES;
  localparam int TAP_FIRST = CORE_PROBES + 2;
  localparam int PROBES = CORE_PROBES + 4;

  probe_t probes [PROBES];

  function automatic probe_t new_probe(string name, bit reset_defined, logic reset_value);
    probe_t probe;
    probe.name = name;
    probe.reset_defined = reset_defined;
    probe.reset_value = reset_value;
    return probe;
  endfunction

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      probes[0 * LANES + lane] = new_probe($sformatf("desc%0d_ready", lane), 1'b1, 1'b0);
      probes[1 * LANES + lane] = new_probe($sformatf("res%0d_valid", lane), 1'b1, 1'b0);
      probes[2 * LANES + lane] = new_probe($sformatf("u_lane%0d.act_valid", lane), 1'b0, 1'b0);
      probes[3 * LANES + lane] = new_probe($sformatf("u_lane%0d.cfg_ack", lane), 1'b0, 1'b0);
      probes[4 * LANES + lane] = new_probe($sformatf("u_lane%0d.cfg_ready_state", lane), 1'b0, 1'b0);
      probes[5 * LANES + lane] = new_probe($sformatf("u_lane%0d.bist_quiet", lane), 1'b0, 1'b0);
      probes[6 * LANES + lane] = new_probe($sformatf("u_lane%0d.bist_done", lane), 1'b0, 1'b0);
    end
    probes[FABRIC_FIRST] = new_probe("hreadyout", 1'b1, 1'b1);
    probes[FABRIC_FIRST + 1] = new_probe("hresp", 1'b1, 1'b0);
    probes[TAP_FIRST] = new_probe("tdo", 1'b1, 1'b0);
    probes[TAP_FIRST + 1] = new_probe("tdo_en", 1'b1, 1'b0);
  end

  // A probe counts from the first assertion of its domain's reset. Inside the reset
  // it must hold the specified value where there is one, and be known otherwise.
  function automatic void sample(int index, logic value, logic reset_n);
    bit bad;
    if (!probes[index].armed) begin
      return;
    end
    probes[index].samples++;
    bad = 1'b0;
    if ($isunknown(value)) begin
      probes[index].unknown++;
      bad = 1'b1;
    end else if (reset_n !== 1'b1 && probes[index].reset_defined && value !== probes[index].reset_value) begin
      probes[index].wrong++;
      bad = 1'b1;
    end
    if (reset_n !== 1'b1) begin
      probes[index].reset_samples++;
    end
    if (value === 1'b1) begin
      probes[index].high++;
    end
    if (bad && probes[index].unknown + probes[index].wrong == 1) begin
      probes[index].first_time = $realtime;
      probes[index].first_value = value;
    end
  endfunction

  always @(negedge rst_n) begin
    for (int index = 0; index < CORE_PROBES; index++) begin
      probes[index].armed = 1'b1;
    end
  end

  always @(negedge hresetn) begin
    probes[FABRIC_FIRST].armed = 1'b1;
    probes[FABRIC_FIRST + 1].armed = 1'b1;
  end

  always @(negedge trst_n) begin
    probes[TAP_FIRST].armed = 1'b1;
    probes[TAP_FIRST + 1].armed = 1'b1;
  end

  // Sampling on the edge opposite to the launching one
  logic [CORE_PROBES-1:0] core_values;

  assign core_values = {lane_bist_done, lane_bist_quiet, lane_cfg_ready_state, lane_cfg_ack,
                        lane_act_valid, res_valid, desc_ready};

  always @(negedge clk) begin
    for (int index = 0; index < CORE_PROBES; index++) begin
      sample(index, core_values[index], rst_n);
    end
  end

  always @(negedge hclk) begin
    sample(FABRIC_FIRST, hreadyout, hresetn);
    sample(FABRIC_FIRST + 1, hresp, hresetn);
  end

  // tdo and tdo_en are launched on the falling edge of tck
  always @(posedge tck) begin
    sample(TAP_FIRST, tdo, trst_n);
    sample(TAP_FIRST + 1, tdo_en, trst_n);
  end

  // Run and report
  initial begin
    int failures;
    string detail;
    bit pass;

    wait (core_done && fabric_done && tap_done);
    fork
      repeat (CORE_CYCLES_AFTER) @(posedge clk);
      repeat (TAP_CYCLES_AFTER) @(posedge tck);
    join

    failures = 0;
    for (int index = 0; index < PROBES; index++) begin
      pass = probes[index].unknown == 0 && probes[index].wrong == 0
             && probes[index].samples >= MIN_SAMPLES && probes[index].reset_samples > 0;
      detail = "";
      if (probes[index].unknown + probes[index].wrong > 0) begin
        detail = $sformatf(" first at %0.2f ns value %b", probes[index].first_time, probes[index].first_value);
      end else if (!pass) begin
        detail = " too few samples";
      end
      $display("XCHECK %s %s samples %0d in_reset %0d high %0d unknown %0d wrong_in_reset %0d%s",
               pass ? "PASS" : "FAIL", probes[index].name, probes[index].samples,
               probes[index].reset_samples, probes[index].high, probes[index].unknown,
               probes[index].wrong, detail);
      if (!pass) begin
        failures++;
      end
    end

    if (failures == 0) begin
      $display("XCHECK RESULT PASS %0d outputs at %0.1f ns", PROBES, $realtime);
    end else begin
      $display("XCHECK RESULT FAIL %0d of %0d outputs at %0.1f ns", failures, PROBES, $realtime);
      $error("unknown or wrong control outputs");
    end
    $finish;
  end

endmodule
