// Memory BIST of acl_top, started from AHB or the TAP, with stuck-at faults on
// read data bits of named macros at named addresses
`timescale 1ns/100fs

// A stuck-at fault: while the macro's last read on that port was of the fault
// address, the read data bit is forced to the fault value. Reads of the address,
// and those whose true bit differs from the fault value, are counted.
`define STUCK_AT(NAME, CLOCK, MEN, REN, ADDR, DATA, OUTPUT, ADDRESS, VALUE) \
  logic NAME``_armed = 1'b0; \
  logic NAME``_fresh = 1'b0; \
  int   NAME``_reads = 0; \
  int   NAME``_flips = 0; \
  always @(posedge CLOCK) begin \
    if (MEN === 1'b1 && REN === 1'b1) begin \
      NAME``_armed <= ADDR == ADDRESS; \
      NAME``_fresh <= ADDR == ADDRESS; \
    end else begin \
      NAME``_fresh <= 1'b0; \
    end \
  end \
  always @(NAME``_armed) begin \
    if (NAME``_armed) begin \
      force OUTPUT = VALUE; \
    end else begin \
      release OUTPUT; \
    end \
  end \
  always @(negedge CLOCK) begin \
    if (NAME``_fresh) begin \
      NAME``_reads++; \
      if (DATA !== 1'(VALUE)) begin \
        NAME``_flips++; \
      end \
    end \
  end

module acl_bist_tb;
  import acl_model_pkg::IDCODE_VALUE;
  import acl_model_pkg::ID_VALUE;

  localparam int      LANES = 4;
  localparam int      WATCHDOG_CYCLES = 60000;
  localparam int      INIT_TIMEOUT_CYCLES = 5000;
  localparam realtime INPUT_DELAY = 1ns;

  localparam logic [15:0] ADDR_ID          = 16'h0000;
  localparam logic [15:0] ADDR_STATUS      = 16'h0004;
  localparam logic [15:0] ADDR_BIST_CTRL   = 16'h000C;
  localparam logic [15:0] ADDR_BIST_STATUS = 16'h0010;
  localparam logic [3:0]  IR_BIST_CTRL     = 4'b1000;
  localparam logic [3:0]  IR_BIST_STATUS   = 4'b1001;
  localparam logic [3:0]  IR_CAPTURE       = 4'b0101;

  // Clocks, offset so that no edges of two clocks meet. The core period comes
  // from the run. clk starts half a picosecond late because at 6.666 ns its
  // edges would otherwise meet one of hclk every 16.665 us on the picosecond grid.
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;
  real  core_period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns) || !(core_period_ns > 0.0)) begin
      $display("BIST ERROR +period_ns=NS missing");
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

  // Ports
  logic                   rst_n = 1'b0;
  logic                   hresetn = 1'b0;
  logic                   trst_n = 1'b0;
  logic                   hsel = 1'b0;
  logic [15:0]            haddr = '0;
  logic [1:0]             htrans = 2'b00;
  logic                   hwrite = 1'b0;
  logic [2:0]             hsize = 3'b010;
  logic [31:0]            hwdata = '0;
  logic                   hreadyout;
  logic [31:0]            hrdata;
  logic                   hresp;
  logic                   tms = 1'b1;
  logic                   tdi = 1'b0;
  logic                   tdo;
  logic [LANES-1:0]       desc_ready;
  logic [LANES-1:0]       res_valid;
  logic [LANES-1:0][31:0] res_action;
  logic [527:0]           bus_out;
  logic [15:0]            scan_out;

  acl_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .desc0_valid (1'b0),
    .desc0_ready (desc_ready[0]),
    .desc0_data  (64'd0),
    .desc1_valid (1'b0),
    .desc1_ready (desc_ready[1]),
    .desc1_data  (64'd0),
    .desc2_valid (1'b0),
    .desc2_ready (desc_ready[2]),
    .desc2_data  (64'd0),
    .desc3_valid (1'b0),
    .desc3_ready (desc_ready[3]),
    .desc3_data  (64'd0),
    .res0_valid  (res_valid[0]),
    .res0_ready  (1'b1),
    .res0_action (res_action[0]),
    .res1_valid  (res_valid[1]),
    .res1_ready  (1'b1),
    .res1_action (res_action[1]),
    .res2_valid  (res_valid[2]),
    .res2_ready  (1'b1),
    .res2_action (res_action[2]),
    .res3_valid  (res_valid[3]),
    .res3_ready  (1'b1),
    .res3_action (res_action[3]),
    .bus_in      (528'd0),
    .bus_out     (bus_out),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hwdata      (hwdata),
    .hready      (hreadyout),
    .hreadyout   (hreadyout),
    .hrdata      (hrdata),
    .hresp       (hresp),
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  // Core cycle count and watchdog
  int core_cycles = 0;

  always @(posedge clk) begin
    core_cycles <= core_cycles + 1;
    if (core_cycles == WATCHDOG_CYCLES) begin
      $display("BIST ERROR watchdog at %0d core cycles", core_cycles);
      $error("watchdog");
      $finish;
    end
  end

  // Faults of this run
`ifdef FAULT_CLOCK
  `STUCK_AT(first_fault, `FAULT_CLOCK, `FAULT_MEN, `FAULT_REN, `FAULT_ADDR, `FAULT_DATA, `FAULT_OUTPUT,
            `FAULT_ADDRESS, `FAULT_VALUE)
`else
  int first_fault_reads = 0;
  int first_fault_flips = 0;
`endif
`ifdef SECOND_FAULT_CLOCK
  `STUCK_AT(second_fault, `SECOND_FAULT_CLOCK, `SECOND_FAULT_MEN, `SECOND_FAULT_REN, `SECOND_FAULT_ADDR,
            `SECOND_FAULT_DATA, `SECOND_FAULT_OUTPUT, `SECOND_FAULT_ADDRESS, `SECOND_FAULT_VALUE)
`else
  int second_fault_reads = 0;
  int second_fault_flips = 0;
`endif

  // AHB-Lite master, one transfer at a time
  task automatic ahb_transfer(input logic write, input logic [15:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output logic response);
    @(posedge hclk);
    #INPUT_DELAY;
    hsel   = 1'b1;
    haddr  = address;
    htrans = 2'b10;
    hwrite = write;
    hsize  = 3'b010;
    do @(posedge hclk); while (hreadyout !== 1'b1);
    #INPUT_DELAY;
    hsel   = 1'b0;
    htrans = 2'b00;
    hwdata = write_data;
    do @(posedge hclk); while (hreadyout !== 1'b1);
    read_data = hrdata;
    response  = hresp;
  endtask

  task automatic ahb_read(input logic [15:0] address, output logic [31:0] data);
    logic response;
    ahb_transfer(1'b0, address, '0, data, response);
    if (response !== 1'b0) begin
      $display("BIST ERROR read of 0x%04h answered %b", address, response);
      $error("AHB read");
      $finish;
    end
  endtask

  task automatic ahb_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic        response;
    ahb_transfer(1'b1, address, data, unused, response);
    if (response !== 1'b0) begin
      $display("BIST ERROR write of 0x%04h answered %b", address, response);
      $error("AHB write");
      $finish;
    end
  endtask

  // TAP: inputs change on the falling edge of tck, tdo is read on the rising edge
  task automatic tap_step(input logic mode, input logic data, output logic out);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
  endtask

  // From Run-Test/Idle through Shift-xR, Update-xR and back; least significant bit first
  task automatic tap_scan(input bit instruction, input int length, input logic [31:0] shift_in,
                          output logic [31:0] shift_out, output int update_cycle);
    logic out;
    tap_step(1'b1, 1'b0, out);
    if (instruction) begin
      tap_step(1'b1, 1'b0, out);
    end
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    shift_out = '0;
    for (int bit_index = 0; bit_index < length; bit_index++) begin
      tap_step(bit_index == length - 1, shift_in[bit_index], out);
      shift_out[bit_index] = out;
    end
    tap_step(1'b1, 1'b0, out);
    update_cycle = core_cycles;
    tap_step(1'b0, 1'b0, out);
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic [31:0] captured;
    int          unused;
    tap_scan(1'b1, 4, {28'd0, code}, captured, unused);
    if (captured[3:0] !== IR_CAPTURE) begin
      $display("BIST ERROR Capture-IR gave %b", captured[3:0]);
      $error("TAP instruction register");
      $finish;
    end
  endtask

  task automatic tap_data(input int length, input logic [31:0] shift_in, output logic [31:0] shift_out,
                          output int update_cycle);
    tap_scan(1'b0, length, shift_in, shift_out, update_cycle);
  endtask

  // Test
  initial begin
    string       start;
    logic [31:0] word;
    logic [31:0] idcode;
    logic [31:0] status_before;
    logic [31:0] ahb_status;
    logic [31:0] tap_status;
    logic [31:0] status;
    int          start_cycle;
    int          done_cycle;
    int          unused;

    if (!$value$plusargs("start=%s", start) || !(start inside {"ahb", "tap"})) begin
      $display("BIST ERROR +start must be ahb or tap");
      $error("arguments");
      $finish;
    end

    // Resets, longer than their minimum lengths
    fork
      begin
        repeat (20) @(posedge clk);
        #INPUT_DELAY rst_n = 1'b1;
      end
      begin
        repeat (8) @(posedge hclk);
        #INPUT_DELAY hresetn = 1'b1;
      end
      begin
        repeat (3) @(posedge tck);
        #INPUT_DELAY trst_n = 1'b1;
      end
    join

    // Interfaces answer, and the post-reset clear ends
    ahb_read(ADDR_ID, word);
    if (word !== ID_VALUE) begin
      $display("BIST ERROR ID reads 0x%08h", word);
      $error("ID");
      $finish;
    end
    tap_step(1'b0, 1'b0, word[0]);
    tap_data(32, '0, idcode, unused);
    if (idcode !== IDCODE_VALUE) begin
      $display("BIST ERROR IDCODE reads 0x%08h", idcode);
      $error("IDCODE");
      $finish;
    end
    do begin
      ahb_read(ADDR_STATUS, word);
      if (core_cycles > INIT_TIMEOUT_CYCLES) begin
        $display("BIST ERROR STATUS.initialized still 0 after %0d core cycles", core_cycles);
        $error("initialization");
        $finish;
      end
    end while (word[0] !== 1'b1);
    ahb_read(ADDR_BIST_STATUS, status_before);

    // Start, then poll BIST_STATUS until done. The count runs from the start
    // command to the end of the read that shows done, so it is an upper bound.
    if (start == "ahb") begin
      @(posedge hclk);
      start_cycle = core_cycles;
      ahb_write(ADDR_BIST_CTRL, 32'h1);
    end else begin
      tap_instruction(IR_BIST_CTRL);
      tap_data(1, 32'h1, word, start_cycle);
    end
    do begin
      ahb_read(ADDR_BIST_STATUS, ahb_status);
    end while (ahb_status[1] !== 1'b1);
    done_cycle = core_cycles;

    // Report through both interfaces
    ahb_read(ADDR_BIST_STATUS, ahb_status);
    ahb_read(ADDR_STATUS, status);
    tap_instruction(IR_BIST_STATUS);
    tap_data(32, '0, tap_status, unused);

    $display("BIST RESULT start %s before 0x%08h ahb 0x%08h tap 0x%08h status 0x%08h cycles %0d fault_reads %0d %0d fault_flips %0d %0d",
             start, status_before, ahb_status, tap_status, status, done_cycle - start_cycle,
             first_fault_reads, second_fault_reads, first_fault_flips, second_fault_flips);
    $display("FIGURE bist_cycles %0d", done_cycle - start_cycle);
    $finish;
  end

endmodule
