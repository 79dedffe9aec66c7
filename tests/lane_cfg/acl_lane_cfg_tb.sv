// Lane configuration port through the post-reset clear
`timescale 1ns/1ps

module acl_lane_cfg_tb;

  localparam int      RESET_CYCLES = 16;
  localparam int      FIRST_START = 1;
  localparam int      LAST_START = 8;
  localparam int      ACK_LIMIT = 32;
  localparam int      CLEAR_CYCLES = 512;
  localparam int      CLEAR_LIMIT = 1024;
  localparam int      MESSAGE_LIMIT = 20;
  localparam int      CYCLE_LIMIT = 400000;
  localparam realtime INPUT_DELAY = 1ns;

  // Lane window
  localparam int          PROFILES = 16;
  localparam int          PASS_PROFILES = 8;
  localparam int          BUCKETS = 256;
  localparam logic [12:0] PROFILE_BASE = 13'h000;
  localparam logic [12:0] PASSPROF_BASE = 13'h040;
  localparam logic [12:0] LANE_STATUS = 13'h080;
  localparam logic [12:0] RULE_BASE = 13'h1000;
  localparam logic [31:0] PROFILE_MASK = 32'h07FF_FFFF;
  localparam logic [31:0] PASSPROF_MASK = 32'h000F_FFFF;

  // Clock, period from the run
  logic clk = 1'b0;
  real  period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns) || !(period_ns > 0.0)) begin
      $display("LANE_CFG ERROR +period_ns=NS missing");
      $error("arguments");
      $finish;
    end
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Lane
  logic        rst_n = 1'b1;
  logic        cfg_req = 1'b0;
  logic        cfg_write = 1'b0;
  logic [12:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic        cfg_err;
  logic [31:0] cfg_rdata;
  logic        cfg_ready_state;
  logic        desc_ready;
  logic        act_valid;
  logic [31:0] act_action;
  logic [13:0] act_length;
  logic        bist_quiet;
  logic        bist_done;
  logic        bist_fail;
  logic [1:0]  bist_fail_macro;
  logic [7:0]  bist_fail_addr;
  logic [3:0]  scan_out;

  acl_lane dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .desc_valid      (1'b0),
    .desc_data       (64'd0),
    .desc_ready      (desc_ready),
    .act_valid       (act_valid),
    .act_action      (act_action),
    .act_length      (act_length),
    .act_credit      (1'b0),
    .cfg_req         (cfg_req),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_err         (cfg_err),
    .cfg_rdata       (cfg_rdata),
    .cfg_ready_state (cfg_ready_state),
    .bist_stop       (1'b0),
    .bist_quiet      (bist_quiet),
    .bist_run        (1'b0),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .bist_fail_macro (bist_fail_macro),
    .bist_fail_addr  (bist_fail_addr),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (4'd0),
    .scan_out        (scan_out)
  );

  // Failures
  int    failures;
  int    point_failures;
  string point_name;
  int    cycle;

  function automatic void fail(string message);
    failures++;
    point_failures++;
    if (failures <= MESSAGE_LIMIT) begin
      $display("LANE_CFG FAIL %s cycle %0d: %s", point_name, cycle, message);
    end
  endfunction

  // Contents as the interface defines them
  logic [31:0] profile_model [PROFILES];
  logic [31:0] passprof_model [PASS_PROFILES];
  logic [31:0] staging_model;
  logic [63:0] rule_model [2][BUCKETS];

  function automatic void model_reset();
    foreach (profile_model[index]) profile_model[index] = '0;
    foreach (passprof_model[index]) passprof_model[index] = '0;
    staging_model = '0;
    foreach (rule_model[way, bucket]) rule_model[way][bucket] = '0;
  endfunction

  function automatic logic [12:0] rule_offset(int way, int bucket, int high);
    return RULE_BASE | 13'(way << 11) | 13'(bucket << 3) | 13'(high << 2);
  endfunction

  function automatic bit mapped(bit write, logic [12:0] offset);
    if (offset[12]) return 1'b1;
    if (offset < PASSPROF_BASE) return 1'b1;
    if (offset < PASSPROF_BASE + 4 * PASS_PROFILES) return 1'b1;
    return offset == LANE_STATUS && !write;
  endfunction

  function automatic logic [31:0] model_read(logic [12:0] offset);
    logic [63:0] entry;
    if (offset[12]) begin
      entry = rule_model[offset[11]][offset[10:3]];
      return offset[2] ? entry[63:32] : entry[31:0];
    end
    if (offset < PASSPROF_BASE) return profile_model[offset[5:2]];
    if (offset < PASSPROF_BASE + 4 * PASS_PROFILES) return passprof_model[offset[4:2]];
    return '0;
  endfunction

  function automatic void model_write(logic [12:0] offset, logic [31:0] data);
    if (offset[12] && !offset[2]) begin
      staging_model = data;
    end else if (offset[12]) begin
      rule_model[offset[11]][offset[10:3]] = {data, staging_model};
    end else if (offset < PASSPROF_BASE) begin
      profile_model[offset[5:2]] = data & PROFILE_MASK;
    end else begin
      passprof_model[offset[4:2]] = data & PASSPROF_MASK;
    end
  endfunction

  // Port monitor, apart from the driver. Every cfg_ack closes one open request.
  bit open;
  bit ready_seen;
  int ready_cycle;
  int acks;

  always @(negedge clk) begin
    if (rst_n !== 1'b1) begin
      if (cfg_ack !== 1'b0) fail("cfg_ack in reset");
      if (cfg_ready_state !== 1'b0) fail("cfg_ready_state high in reset");
      open = 1'b0;
      ready_seen = 1'b0;
    end else begin
      if ($isunknown({cfg_ack, cfg_ready_state})) fail("cfg_ack or cfg_ready_state unknown");
      if (cfg_ack === 1'b1) begin
        acks++;
        if (!open) fail("cfg_ack without a request");
        open = 1'b0;
      end
      if (cfg_req) begin
        if (open) fail("bench sent a request before the last cfg_ack");
        open = 1'b1;
      end
      if (cfg_ready_state === 1'b1 && !ready_seen) begin
        ready_seen = 1'b1;
        ready_cycle = cycle;
      end
      if (cfg_ready_state === 1'b0 && ready_seen) fail("cfg_ready_state fell");
    end
  end

  int cycles_run;

  always @(posedge clk) begin
    cycles_run++;
    if (cycles_run > CYCLE_LIMIT) begin
      $display("LANE_CFG FAIL time-out after %0d cycles", CYCLE_LIMIT);
      $error("time-out");
      $finish;
    end
  end

  // Driver. Inputs change INPUT_DELAY after an edge, and cycle n lies between
  // edge n and edge n + 1 after the release of rst_n.
  task automatic next_cycle();
    @(posedge clk);
    #INPUT_DELAY;
    cycle++;
  endtask

  // Request counts for the report
  int clear_requests;
  int clear_even;
  int clear_odd;
  int late_requests;
  int late_errors;
  int boundary_requests;

  // One request, held until its cfg_ack, then gap idle cycles. The lane
  // registers cfg_req at its pin, so its answer follows cfg_ready_state as it
  // stands in the cycle after the request. The one request that meets the rise
  // of cfg_ready_state may get either answer, and the model follows it.
  task automatic access(bit write, logic [12:0] offset, logic [31:0] data, int gap);
    int   request_cycle;
    int   waited;
    bit   ready_before;
    bit   ready_after;
    logic error;
    logic [31:0] read_data;

    request_cycle = cycle;
    ready_before = cfg_ready_state;
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = offset;
    cfg_wdata = data;
    next_cycle();
    cfg_req = 1'b0;
    ready_after = cfg_ready_state;
    waited = 1;
    while (cfg_ack !== 1'b1 && waited < ACK_LIMIT) begin
      next_cycle();
      waited++;
    end

    if (cfg_ack !== 1'b1) begin
      fail($sformatf("no cfg_ack within %0d cycles for %s 0x%03x", ACK_LIMIT, write ? "write" : "read", offset));
      error = 1'b1;
    end else begin
      error = cfg_err;
      read_data = cfg_rdata;
      if (waited < 2) fail($sformatf("cfg_ack after %0d cycle for 0x%03x", waited, offset));
    end

    if (!ready_after) begin
      clear_requests++;
      if (request_cycle % 2 == 0) clear_even++;
      else clear_odd++;
    end else if (ready_before) begin
      late_requests++;
    end else begin
      boundary_requests++;
    end

    if (cfg_ack === 1'b1) begin
      if (error !== 1'b1 && error !== 1'b0) begin
        fail($sformatf("cfg_err unknown for 0x%03x", offset));
      end else if (!mapped(write, offset) && !error) begin
        fail($sformatf("no cfg_err for unmapped 0x%03x", offset));
      end else if (!ready_after && !error) begin
        fail($sformatf("no cfg_err for %s 0x%03x in cycle %0d while cfg_ready_state is 0",
                       write ? "write" : "read", offset, request_cycle));
      end else if (ready_before && mapped(write, offset) && error) begin
        fail($sformatf("cfg_err for %s 0x%03x after the clear", write ? "write" : "read", offset));
      end else if (!error && write) begin
        model_write(offset, data);
      end else if (!error && read_data !== model_read(offset)) begin
        fail($sformatf("read 0x%03x gave 0x%08x, expected 0x%08x", offset, read_data, model_read(offset)));
      end
      if (ready_before && error) late_errors++;
    end

    repeat (gap + 1) next_cycle();
  endtask

  // Requests through the clear take turns among reads and writes of registers
  // and rule words, so that a write which leaks past its cfg_err shows in the
  // read-back
  task automatic clear_request(int index, int start, int gap);
    int          way;
    int          bucket;
    logic [31:0] pattern;

    way = index % 2;
    bucket = (start * 37 + index * 11) % BUCKETS;
    pattern = 32'hA5C3_0000 | 32'(index) | 32'(start << 12);
    case (index % 7)
      0: access(1'b0, PROFILE_BASE + 13'(4 * (index % PROFILES)), '0, gap);
      1: access(1'b1, PROFILE_BASE + 13'(4 * (index % PROFILES)), pattern, gap);
      2: access(1'b1, rule_offset(way, bucket, 0), pattern, gap);
      3: access(1'b1, rule_offset(way, bucket, 1), ~pattern, gap);
      4: access(1'b0, rule_offset(way, bucket, index % 2), '0, gap);
      5: access(1'b1, PASSPROF_BASE + 13'(4 * (index % PASS_PROFILES)), pattern, gap);
      default: access(1'b0, LANE_STATUS, '0, gap);
    endcase
  endtask

  // A sweep point resets the lane, sends its first request in cycle start and
  // then one after each cfg_ack until the lane is ready. It reads back the
  // whole window, then writes a register and a rule entry, which the next
  // point's clear must remove.
  int points;
  int rule_words_read;
  int rule_words_set;

  task automatic run_point(int start, bit alternate);
    int index;
    int before_clear;
    int before_late;
    int before_errors;
    int set_words;
    int way;
    int bucket;

    point_name = $sformatf("start %0d gap %s", start, alternate ? "1,2" : "1");
    point_failures = 0;
    before_clear = clear_requests;
    before_late = late_requests;
    before_errors = late_errors;

    // Reset of the interface's minimum length
    next_cycle();
    rst_n = 1'b0;
    repeat (RESET_CYCLES) next_cycle();
    rst_n = 1'b1;
    cycle = 0;
    model_reset();

    // Requests through the clear
    while (cycle < start) next_cycle();
    index = 0;
    while (cfg_ready_state !== 1'b1 && cycle < CLEAR_LIMIT) begin
      clear_request(index, start, alternate ? 1 + index % 2 : 1);
      index++;
    end
    if (cfg_ready_state !== 1'b1) begin
      fail($sformatf("cfg_ready_state still 0 after %0d cycles", CLEAR_LIMIT));
      $display("LANE_CFG POINT %s: FAIL", point_name);
      return;
    end

    // Whole window after the clear
    for (int number = 0; number < PROFILES; number++) begin
      access(1'b0, PROFILE_BASE + 13'(4 * number), '0, 1);
    end
    for (int number = 0; number < PASS_PROFILES; number++) begin
      access(1'b0, PASSPROF_BASE + 13'(4 * number), '0, 1);
    end
    access(1'b0, LANE_STATUS, '0, 1);
    set_words = 0;
    for (int rule_way = 0; rule_way < 2; rule_way++) begin
      for (int rule_bucket = 0; rule_bucket < BUCKETS; rule_bucket++) begin
        for (int high = 0; high < 2; high++) begin
          access(1'b0, rule_offset(rule_way, rule_bucket, high), '0, 1);
          rule_words_read++;
          if (model_read(rule_offset(rule_way, rule_bucket, high)) != '0) set_words++;
        end
      end
    end
    rule_words_set += set_words;
    if (ready_cycle < CLEAR_CYCLES) begin
      fail($sformatf("cfg_ready_state rose in cycle %0d, before the clear's %0d cycles", ready_cycle, CLEAR_CYCLES));
    end

    // Normal requests
    way = start % 2;
    bucket = (start * 53 + 7) % BUCKETS;
    access(1'b1, PROFILE_BASE + 13'(4 * (start % PROFILES)), 32'h0123_4567 ^ 32'(start), 1);
    access(1'b0, PROFILE_BASE + 13'(4 * (start % PROFILES)), '0, 1);
    access(1'b1, rule_offset(way, bucket, 0), 32'h5A5A_0000 | 32'(start), 1);
    access(1'b1, rule_offset(way, bucket, 1), 32'hC000_0000 | 32'(start), 1);
    access(1'b0, rule_offset(way, bucket, 0), '0, 1);
    access(1'b0, rule_offset(way, bucket, 1), '0, 1);

    points++;
    $display("LANE_CFG POINT %s: %0d requests in the clear, ready in cycle %0d, %0d after it with %0d cfg_err, %0d rule words not 0: %s",
             point_name, clear_requests - before_clear, ready_cycle, late_requests - before_late,
             late_errors - before_errors, set_words, point_failures == 0 ? "PASS" : "FAIL");
  endtask

  // Sweep and verdict
  initial begin
    #(INPUT_DELAY) rst_n = 1'b0;
    for (int start = FIRST_START; start <= LAST_START; start++) begin
      run_point(start, 1'b0);
      run_point(start, 1'b1);
    end

    if (clear_even == 0 || clear_odd == 0) begin
      point_name = "sweep";
      fail($sformatf("requests in the clear started only in one parity (%0d even, %0d odd)", clear_even, clear_odd));
    end
    if (acks != clear_requests + boundary_requests + late_requests) begin
      point_name = "sweep";
      fail($sformatf("%0d cfg_ack for %0d requests", acks, clear_requests + boundary_requests + late_requests));
    end

    $display("LANE_CFG requests in the clear %0d (%0d in even cycles, %0d in odd), at its end %0d, after it %0d; rule words read %0d, not 0 %0d",
             clear_requests, clear_even, clear_odd, boundary_requests, late_requests, rule_words_read, rule_words_set);
    if (failures == 0) begin
      $display("LANE_CFG RESULT PASS %0d points in %0d cycles", points, cycles_run);
    end else begin
      $display("LANE_CFG RESULT FAIL %0d failures in %0d points", failures, points);
      $error("configuration port");
    end
    $finish;
  end

endmodule
