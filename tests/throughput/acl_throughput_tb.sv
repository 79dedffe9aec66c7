// Sustained and from-empty rates of acl_top on frames of one to eight passes
`timescale 1ns/100fs

module acl_throughput_tb;

  localparam int LANES = 4;
  localparam int FLOWS = 4;
  localparam int MAX_CYCLES = 40000;
  localparam int EMPTY_WINDOW = 1000;
  localparam realtime INPUT_DELAY = 1ns;

  localparam logic [15:0] ADDR_STATUS  = 16'h0004;
  localparam logic [15:0] ADDR_CTRL    = 16'h0008;
  localparam logic [15:0] ADDR_COUNTER = 16'h1000;
  localparam logic [15:0] ADDR_TOKEN   = 16'h1400;
  localparam logic [15:0] ADDR_POLCFG  = 16'h1800;

  // Run settings
  real         core_period_ns;
  int          passes = 3;
  int          ahb_load = 1;
  int          seed = 1;
  int          run_cycles = 14000;
  int          window_from = 8000;
  int          window_to = 14000;
  int          stagger = 0;
  longint      random_state;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return int'(random_state[47:16]);
  endfunction

  function automatic int below(int limit);
    return int'(next_random() % limit);
  endfunction

  // Clocks; clk starts half a picosecond late so that its edges never meet those of hclk
  logic clk = 1'b0;
  logic hclk = 1'b0;
  real  hclk_phase_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns) || !(core_period_ns > 0.0)) begin
      $display("THROUGHPUT ERROR +period_ns=NS missing");
      $error("arguments");
      $finish;
    end
    void'($value$plusargs("passes=%d", passes));
    void'($value$plusargs("ahb_load=%d", ahb_load));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", run_cycles));
    void'($value$plusargs("window_from=%d", window_from));
    void'($value$plusargs("window_to=%d", window_to));
    void'($value$plusargs("stagger=%d", stagger));
    if (passes < 1 || passes > 8 || run_cycles > MAX_CYCLES || window_to > run_cycles || window_from >= window_to) begin
      $display("THROUGHPUT ERROR settings out of range");
      $error("arguments");
      $finish;
    end
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'd1000003);
    void'(next_random());
    hclk_phase_ns = 0.3 + real'(below(9400)) / 1000.0;
    #0.0005;
    forever #(core_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #0.0001;
    wait (hclk_phase_ns > 0.0);
    #(hclk_phase_ns);
    forever #5 hclk = ~hclk;
  end

  // Ports
  logic                   rst_n = 1'b0;
  logic                   hresetn = 1'b0;
  logic                   hsel = 1'b0;
  logic [15:0]            haddr = '0;
  logic [1:0]             htrans = 2'b00;
  logic                   hwrite = 1'b0;
  logic [2:0]             hsize = 3'b010;
  logic [31:0]            hwdata = '0;
  logic                   hreadyout;
  logic [31:0]            hrdata;
  logic                   hresp;
  logic                   tdo;
  logic                   tdo_en;
  logic [LANES-1:0]       desc_valid = '0;
  logic [LANES-1:0][63:0] desc_data = '0;
  logic [LANES-1:0]       desc_ready;
  logic [LANES-1:0]       res_valid;
  logic [LANES-1:0]       res_ready = '1;
  logic [LANES-1:0][31:0] res_action;
  logic [527:0]           bus_out;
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
    .tck         (1'b0),
    .trst_n      (1'b0),
    .tms         (1'b1),
    .tdi         (1'b0),
    .tdo         (tdo),
    .tdo_en      (tdo_en),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  // AHB-Lite master, one transfer at a time
  int ahb_errors = 0;

  task automatic ahb_transfer(input logic write, input logic [15:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data);
    @(posedge hclk);
    #INPUT_DELAY;
    hsel   = 1'b1;
    haddr  = address;
    htrans = 2'b10;
    hwrite = write;
    do @(posedge hclk); while (hreadyout !== 1'b1);
    #INPUT_DELAY;
    hsel   = 1'b0;
    htrans = 2'b00;
    hwdata = write_data;
    do @(posedge hclk); while (hreadyout !== 1'b1);
    read_data = hrdata;
    if (hresp !== 1'b0) begin
      ahb_errors++;
    end
  endtask

  task automatic ahb_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    ahb_transfer(1'b1, address, data, unused);
  endtask

  // Core cycles; traffic cycle 0 is the first edge at which a descriptor is offered
  int  core_cycle = 0;
  int  traffic_cycle = 0;
  bit  traffic_on = 0;

  always @(posedge clk) begin
    core_cycle <= core_cycle + 1;
  end

  // Configuration: pass profile k keys on five of bytes 0 to 5, so each pass
  // of a flow lands in its own bucket; the counter and policer come on pass 0
  // and no rule is final.
  logic [19:0] passprof_word [8];
  logic [63:0] flow_desc [LANES][FLOWS];
  bit          way_taken [LANES][2][256];

  function automatic logic [19:0] pass_profile(int number);
    logic [19:0] word;
    logic [4:0]  enables;
    int          first;
    first = (number < 6) ? number : number - 6;
    enables = (number == 6) ? 5'b11110 : ((number == 7) ? 5'b01111 : 5'b11111);
    word = '0;
    for (int key_byte = 0; key_byte < 5; key_byte++) begin
      word[3 * key_byte +: 3] = 3'((first + key_byte) % 6);
    end
    word[19:15] = enables;
    return word;
  endfunction

  function automatic logic [39:0] pass_key(logic [63:0] desc, int number);
    logic [39:0] key;
    for (int key_byte = 0; key_byte < 5; key_byte++) begin
      logic [2:0] select;
      select = passprof_word[number][3 * key_byte +: 3];
      key[8 * key_byte +: 8] = passprof_word[number][15 + key_byte] ? desc[8 * select +: 8] : 8'h00;
    end
    return key;
  endfunction

  function automatic logic [7:0] key_bucket(logic [39:0] key);
    return key[7:0] ^ key[15:8] ^ key[23:16] ^ key[31:24] ^ key[39:32];
  endfunction

  function automatic int free_way(int lane, logic [7:0] bucket);
    if (!way_taken[lane][0][bucket]) begin
      return 0;
    end
    if (!way_taken[lane][1][bucket]) begin
      return 1;
    end
    return -1;
  endfunction

  function automatic logic [15:0] rule_address(int lane, int way, logic [7:0] bucket, int word);
    return 16'h8000 + 16'(lane * 16'h2000) + 16'h1000 + 16'(way << 11) + 16'(bucket << 3) + 16'(word << 2);
  endfunction

  task automatic configure();
    for (int number = 0; number < 8; number++) begin
      passprof_word[number] = pass_profile(number);
    end

    for (int lane = 0; lane < LANES; lane++) begin
      logic [31:0] profile;
      for (int number = 0; number < 8; number++) begin
        ahb_write(16'h8000 + 16'(lane * 16'h2000) + 16'h040 + 16'(4 * number), 32'(passprof_word[number]));
      end
      profile = '0;
      for (int pass = 0; pass < 8; pass++) begin
        profile[3 * pass +: 3] = 3'(pass);
      end
      profile[26:24] = 3'(passes - 1);
      ahb_write(16'h8000 + 16'(lane * 16'h2000) + 16'(4 * 3), profile);

      for (int flow = 0; flow < FLOWS; flow++) begin
        logic [63:0] desc;
        int          index;
        bit          fits;
        index = 16 * lane + flow;

        // draw keys until every pass finds a free way in its bucket
        do begin
          bit trial [2][256];
          desc = {4'd3, 14'd64, 14'(next_random()), 32'(next_random())};
          trial = way_taken[lane];
          fits = 1;
          for (int pass = 0; pass < passes; pass++) begin
            logic [7:0] bucket;
            bucket = key_bucket(pass_key(desc, pass));
            if (!trial[0][bucket]) begin
              trial[0][bucket] = 1;
            end else if (!trial[1][bucket]) begin
              trial[1][bucket] = 1;
            end else begin
              fits = 0;
            end
          end
        end while (!fits);
        flow_desc[lane][flow] = desc;

        for (int pass = 0; pass < passes; pass++) begin
          logic [39:0] key;
          logic [7:0]  bucket;
          logic [23:0] fragment;
          int          way;
          key = pass_key(desc, pass);
          bucket = key_bucket(key);
          way = free_way(lane, bucket);
          way_taken[lane][way][bucket] = 1;
          if (pass == 0) begin
            fragment = {1'b1, 8'(index), 1'b1, 8'(index), 1'b0, 1'b0, 4'd0};
          end else begin
            fragment = {1'b0, 8'd0, 1'b0, 8'd0, 1'b0, 1'b1, 4'(pass)};
          end
          ahb_write(rule_address(lane, way, bucket, 0), {key[15:8], fragment});
          ahb_write(rule_address(lane, way, bucket, 1), {1'b1, 3'(pass), 1'b0, 3'd0, key[39:16]});
        end

        ahb_write(ADDR_TOKEN + 16'(4 * index), 32'd1000000);
        ahb_write(ADDR_POLCFG + 16'(4 * index), {16'hFFFF, 16'd64});
      end
    end

    // refills on
    ahb_write(ADDR_CTRL, 32'd1);
  endtask

  // Descriptor sources, valid every cycle with the next flow after each
  // transfer, and result sinks, always ready. Each result must show every pass
  // run, a hit, the counter and the policer, and no early exit.
  int flow_next [LANES];
  bit result_at [LANES][MAX_CYCLES];
  bit accept_at [LANES][MAX_CYCLES];
  int first_result [LANES];
  int bad_results = 0;

  always @(posedge clk) begin
    if (traffic_on && traffic_cycle < MAX_CYCLES) begin
      for (int lane = 0; lane < LANES; lane++) begin
        logic [31:0] action;

        if (desc_valid[lane] && desc_ready[lane]) begin
          accept_at[lane][traffic_cycle] = 1;
          flow_next[lane] = (flow_next[lane] + 1) % FLOWS;
          desc_data[lane] <= #INPUT_DELAY flow_desc[lane][flow_next[lane]];
        end

        if (res_valid[lane] && res_ready[lane]) begin
          action = res_action[lane];
          result_at[lane][traffic_cycle] = 1;
          if (first_result[lane] < 0) begin
            first_result[lane] = traffic_cycle;
          end
          if (!action[30] || action[6:4] != 3'(passes - 1) || !action[16] || !action[7] || action[3]) begin
            if (bad_results < 5) begin
              $display("THROUGHPUT ERROR lane %0d result %08h at cycle %0d", lane, action, traffic_cycle);
            end
            bad_results++;
          end
        end
      end
      traffic_cycle++;
    end
  end

  // Configuration traffic during the run
  int load_transfers = 0;

  task automatic ahb_load_loop();
    logic [31:0] data;
    int          entry;
    entry = 0;
    forever begin
      ahb_transfer(1'b0, ADDR_COUNTER + 16'(4 * (entry % 64)), 32'd0, data);
      ahb_transfer(1'b1, ADDR_COUNTER + 16'(4 * (128 + entry % 64)), 32'(entry), data);
      load_transfers += 2;
      entry++;
    end
  endtask

  // Figures
  task automatic report();
    real mpps_per_rate;
    real lowest_rate;
    mpps_per_rate = 1000.0 / core_period_ns;
    lowest_rate = 1.0;
    for (int lane = 0; lane < LANES; lane++) begin
      int  in_window;
      int  accepted_in_window;
      int  lowest_empty;
      int  lowest_empty_at;
      int  lowest_late;
      int  count;
      real rate;

      in_window = 0;
      accepted_in_window = 0;
      for (int cycle = window_from; cycle < window_to; cycle++) begin
        in_window += result_at[lane][cycle];
        accepted_in_window += accept_at[lane][cycle];
      end
      rate = real'(in_window) / real'(window_to - window_from);
      if (rate < lowest_rate) begin
        lowest_rate = rate;
      end

      // sliding 1,000-cycle windows: from the first result up to the measured
      // window, and inside the measured window
      lowest_empty = EMPTY_WINDOW;
      lowest_empty_at = -1;
      lowest_late = EMPTY_WINDOW;
      count = 0;
      if (first_result[lane] < 0) begin
        first_result[lane] = window_to;
      end
      for (int cycle = first_result[lane]; cycle < window_to; cycle++) begin
        count += result_at[lane][cycle];
        if (cycle >= first_result[lane] + EMPTY_WINDOW) begin
          count -= result_at[lane][cycle - EMPTY_WINDOW];
        end
        if (cycle >= first_result[lane] + EMPTY_WINDOW - 1) begin
          if (cycle < window_from && count < lowest_empty) begin
            lowest_empty = count;
            lowest_empty_at = cycle - EMPTY_WINDOW + 1;
          end
          if (cycle - EMPTY_WINDOW + 1 >= window_from && count < lowest_late) begin
            lowest_late = count;
          end
        end
      end

      $display("THROUGHPUT LANE %0d rate %.4f mpps %.2f results %0d accepted %0d first %0d empty_low %0d empty_low_at %0d window_low %0d",
               lane, rate, rate * mpps_per_rate, in_window, accepted_in_window, first_result[lane],
               lowest_empty, lowest_empty_at, lowest_late);
    end
    $display("THROUGHPUT RUN passes %0d ahb_load %0d stagger %0d seed %0d hclk_phase %.3f window %0d-%0d lowest %.4f load_transfers %0d ahb_errors %0d bad_results %0d",
             passes, ahb_load, stagger, seed, hclk_phase_ns, window_from, window_to, lowest_rate, load_transfers,
             ahb_errors, bad_results);
  endtask

  // Sequence
  initial begin : main
    logic [31:0] status;
    int          start_delay;
    int          start_at [LANES];

    for (int lane = 0; lane < LANES; lane++) begin
      flow_next[lane] = 0;
      first_result[lane] = -1;
    end

    // resets, then wait for the post-reset clear
    wait (core_period_ns > 0.0);
    repeat (20) @(posedge clk);
    #INPUT_DELAY;
    rst_n = 1'b1;
    @(posedge hclk);
    #INPUT_DELAY;
    hresetn = 1'b1;
    do begin
      ahb_transfer(1'b0, ADDR_STATUS, 32'd0, status);
    end while (!status[0] && core_cycle < 5000);
    if (!status[0]) begin
      $display("THROUGHPUT ERROR STATUS.initialized never rose");
      $error("initialization");
      $finish;
    end

    configure();
    if (ahb_errors != 0) begin
      $display("THROUGHPUT ERROR %0d configuration transfers answered ERROR", ahb_errors);
      $error("configuration");
      $finish;
    end

    // traffic from empty lanes, at a random cycle against the refill engine
    start_delay = below(64);
    repeat (start_delay) @(posedge clk);
    for (int lane = 0; lane < LANES; lane++) begin
      start_at[lane] = (stagger > 0) ? below(stagger + 1) : 0;
    end
    #INPUT_DELAY;
    traffic_on = 1;
    for (int cycle = 0; cycle <= stagger; cycle++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (start_at[lane] == cycle) begin
          desc_data[lane] = flow_desc[lane][0];
          desc_valid[lane] = 1'b1;
        end
      end
      @(posedge clk);
      #INPUT_DELAY;
    end
    if (ahb_load != 0) begin
      fork
        ahb_load_loop();
      join_none
    end

    wait (traffic_cycle == run_cycles);
    report();
    if (ahb_errors != 0 || bad_results != 0) begin
      $error("THROUGHPUT ERROR transfers or results wrong");
    end
    $finish;
  end

endmodule
