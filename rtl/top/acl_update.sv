// Counter and policer update pipeline
//
// A round-robin arbiter grants one operation per cycle (U0) among the four lane
// buffers, the refill engine and configuration. The operation reads the counter,
// token and policer configuration memories on port A (U1, data registered at the
// pins in U2), computes in U3 and writes on port B in U4, where lane results also
// go to the result queues. U3 takes the newest of the three operations ahead of it
// that touched the same word in place of the read data, because their writes land
// after (or on) the read edge. After reset the three memories are cleared first.
module acl_update
  import acl_lane_pkg::*, acl_top_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // lane buffers and result queues
  input  logic [3:0]              lane_request,
  input  logic [3:0][ACTION_LANE_HI:ACTION_LANE_LO] lane_action,
  input  logic [3:0][LENGTH_WIDTH-1:0] lane_length,
  input  logic [3:0]              lane_room,
  output logic [3:0]              lane_grant,
  output logic [3:0]              result_push,
  output logic [31:0]             result_action,

  // configuration operations
  input  logic                    memop_req,
  input  logic                    memop_write,
  input  logic [1:0]              memop_sel,
  input  logic [7:0]              memop_index,
  input  logic [31:0]             memop_wdata,
  output logic                    memop_grant,
  output logic                    memop_done,
  output logic [31:0]             memop_rdata,

  input  logic                    refill_enable,
  input  logic                    bist_stop,
  output logic                    update_idle,
  output logic                    clear_done,

  // BIST side of the three memories (0 counter, 1 token, 2 policer configuration)
  input  logic                    bist_en,
  input  logic                    a_bist_men,
  input  logic                    a_bist_wen,
  input  logic                    a_bist_ren,
  input  logic [7:0]              a_bist_addr,
  input  logic [31:0]             a_bist_din,
  input  logic                    b_bist_men,
  input  logic                    b_bist_wen,
  input  logic                    b_bist_ren,
  input  logic [7:0]              b_bist_addr,
  input  logic [31:0]             b_bist_din,
  output logic [2:0][31:0]        a_read_data,
  output logic [2:0][31:0]        b_dout
);

  localparam int COUNTER = 0;
  localparam int TOKEN   = 1;
  localparam int POLCFG  = 2;

  typedef struct packed {
    logic                                 lane_op;
    logic                                 refill_op;
    logic                                 cfg_op;
    logic [1:0]                           lane;
    logic [2:0]                           touch;
    logic                                 cfg_write;
    logic [7:0]                           counter_index;
    logic [7:0]                           policer_index;
    logic [31:0]                          operand;
    logic [ACTION_LANE_HI:ACTION_LANE_LO] action;
  } update_op_t;

  logic [2:0][7:0]  a_addr;
  logic [2:0]       a_men;
  logic [2:0][7:0]  b_addr;
  logic [2:0][31:0] b_din;
  logic [2:0]       b_men;

  // ------------------------------------------------------------------
  // U0: grant

  logic       refill_request;
  logic [7:0] refill_policer;
  logic       run;
  logic [5:0] request;
  logic [5:0] grant;
  logic [5:0] last_grant;
  logic [5:0] above_last;
  logic [5:0] request_above;

  assign run     = clear_done && !bist_stop;
  assign request = {memop_req, refill_request, lane_request & lane_room} & {6{run}};

  assign above_last    = ~(last_grant | (last_grant - 6'd1));
  assign request_above = request & above_last;
  assign grant         = (request_above != '0) ? request_above & (~request_above + 6'd1)
                                               : request & (~request + 6'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_grant <= 6'b100000;
    end else if (grant != '0) begin
      last_grant <= grant;
    end
  end

  assign lane_grant  = grant[3:0];
  assign memop_grant = grant[5];

  acl_refill u_refill (
    .clk           (clk),
    .rst_n         (rst_n),
    .refill_enable (refill_enable),
    .clear_done    (clear_done),
    .bist_stop     (bist_stop),
    .request       (refill_request),
    .policer       (refill_policer),
    .grant         (grant[4])
  );

  // granted operation
  logic                                 lane_granted;
  logic [ACTION_LANE_HI:ACTION_LANE_LO] granted_action;
  logic [LENGTH_WIDTH-1:0]              granted_length;
  logic [1:0]                           granted_lane;
  update_op_t                           granted_op;

  always_comb begin
    granted_action = '0;
    granted_length = '0;
    for (int l = 0; l < 4; l++) begin
      granted_action |= lane_action[l] & {(ACTION_LANE_HI-ACTION_LANE_LO+1){grant[l]}};
      granted_length |= lane_length[l] & {LENGTH_WIDTH{grant[l]}};
    end
  end

  assign lane_granted = grant[3:0] != '0;
  assign granted_lane = {grant[3] | grant[2], grant[3] | grant[1]};

  always_comb begin
    granted_op.lane_op   = lane_granted;
    granted_op.refill_op = grant[4];
    granted_op.cfg_op    = grant[5];
    granted_op.lane      = granted_lane;
    granted_op.cfg_write = memop_write;
    granted_op.action    = granted_action;

    granted_op.touch[COUNTER] = (lane_granted && granted_action[ACTION_COUNTER_ENABLE_BIT])
                              || (grant[5] && memop_sel == MEM_COUNTER);
    granted_op.touch[TOKEN]   = (lane_granted && granted_action[ACTION_POLICER_ENABLE_BIT])
                              || grant[4]
                              || (grant[5] && memop_sel == MEM_TOKEN);
    granted_op.touch[POLCFG]  = grant[4]
                              || (grant[5] && memop_sel == MEM_POLCFG);

    if (grant[5]) begin
      granted_op.counter_index = memop_index;
      granted_op.policer_index = memop_index;
      granted_op.operand       = memop_wdata;
    end else begin
      granted_op.counter_index = granted_action[ACTION_COUNTER_INDEX_LSB +: INDEX_WIDTH];
      granted_op.policer_index = grant[4] ? refill_policer
                                          : granted_action[ACTION_POLICER_INDEX_LSB +: INDEX_WIDTH];
      granted_op.operand       = {{(32-LENGTH_WIDTH){1'b0}}, granted_length};
    end
  end

  // ------------------------------------------------------------------
  // U1: read address on port A

  logic       u1_valid;
  update_op_t u1_op;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      u1_valid <= 1'b0;
    end else begin
      u1_valid <= grant != '0;
    end
  end

  always_ff @(posedge clk) begin
    u1_op <= granted_op;
  end

  assign a_men            = u1_op.touch & {3{u1_valid}};
  assign a_addr[COUNTER]  = u1_op.counter_index;
  assign a_addr[TOKEN]    = u1_op.policer_index;
  assign a_addr[POLCFG]   = u1_op.policer_index;

  // ------------------------------------------------------------------
  // U2: read data registered at the pins, forwarding matches

  logic             u2_valid;
  update_op_t       u2_op;
  logic [2:0][31:0] a_dout;
  logic [2:0][31:0] read_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      u2_valid <= 1'b0;
    end else begin
      u2_valid <= u1_valid;
    end
  end

  always_ff @(posedge clk) begin
    u2_op     <= u1_op;
    read_data <= a_dout;
  end

  assign a_read_data = read_data;

  // Operations one, two and three ahead of the U2 operation are in U3, U4 and
  // the history stage now. The older two are known here, so their data is
  // chosen now and U3 is left a three-way select.
  logic             u3_valid;
  update_op_t       u3_op;
  logic [2:0]       u4_touch;
  logic [7:0]       u4_counter_index;
  logic [7:0]       u4_policer_index;
  logic [2:0][31:0] u4_data;
  logic [2:0]       history_touch;
  logic [2:0][7:0]  history_addr;
  logic [2:0][31:0] history_data;

  logic [2:0][7:0]  u2_addr;
  logic [2:0][7:0]  u3_addr;
  logic [2:0][7:0]  u4_addr;
  logic [2:0]       match1;
  logic [2:0]       match2;
  logic [2:0]       match3;
  logic [2:0]       select_newest;
  logic [2:0]       select_older;
  logic [2:0]       select_read;
  logic [2:0][31:0] older_data;

  assign u2_addr = {u2_op.policer_index, u2_op.policer_index, u2_op.counter_index};
  assign u3_addr = {u3_op.policer_index, u3_op.policer_index, u3_op.counter_index};
  assign u4_addr = {u4_policer_index, u4_policer_index, u4_counter_index};

  always_comb begin
    for (int m = 0; m < 3; m++) begin
      match1[m] = u3_valid && u3_op.touch[m] && u3_addr[m] == u2_addr[m];
      match2[m] = u4_touch[m] && u4_addr[m] == u2_addr[m];
      match3[m] = history_touch[m] && history_addr[m] == u2_addr[m];
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 3; m++) begin
      select_newest[m] <= match1[m];
      select_older[m]  <= !match1[m] && (match2[m] || match3[m]);
      select_read[m]   <= !(match1[m] || match2[m] || match3[m]);
      older_data[m]    <= match2[m] ? u4_data[m] : history_data[m];
    end
  end

  // ------------------------------------------------------------------
  // U3: bypass select, add, token compare and subtract, refill with burst cap

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      u3_valid <= 1'b0;
    end else begin
      u3_valid <= u2_valid;
    end
  end

  always_ff @(posedge clk) begin
    u3_op <= u2_op;
  end

  logic [2:0][31:0] current;

  always_comb begin
    for (int m = 0; m < 3; m++) begin
      current[m] = (u4_data[m]    & {32{select_newest[m]}})
                 | (older_data[m] & {32{select_older[m]}})
                 | (read_data[m]  & {32{select_read[m]}});
    end
  end

  logic                    u3_lane_op;
  logic                    u3_refill_op;
  logic                    u3_cfg_read;
  logic                    u3_cfg_write;
  logic [2:0]              u3_touch;
  logic [31:0]             length;
  logic [31:0]             counter_sum;
  logic                    conform;
  logic [31:0]             token_less;
  logic [15:0]             refill;
  logic [15:0]             burst;
  logic [15:0]             refill_sum;
  logic [17:0]             refill_below;
  logic                    refill_over;
  logic [31:0]             token_refilled;
  logic [2:0][31:0]        u3_data;
  logic [2:0]              u3_write;
  logic                    u3_red;

  assign u3_lane_op   = u3_valid && u3_op.lane_op;
  assign u3_refill_op = u3_valid && u3_op.refill_op;
  assign u3_cfg_read  = u3_valid && u3_op.cfg_op && !u3_op.cfg_write;
  assign u3_cfg_write = u3_valid && u3_op.cfg_op && u3_op.cfg_write;
  assign u3_touch     = u3_op.touch & {3{u3_valid}};

  // Only the low 14 bits of the operand are added, so the upper bits take a
  // short increment or decrement.
  assign length      = {{(32-LENGTH_WIDTH){1'b0}}, u3_op.operand[LENGTH_WIDTH-1:0]};
  assign counter_sum = current[COUNTER] + length;
  assign conform     = current[TOKEN] >= length;
  assign token_less  = current[TOKEN] - length;

  // A level of 64 KiB or more is always over the 16-bit burst, so the refill
  // adds only the low half, and the cap is taken from the sign of
  // level + refill - burst - 1, a three-input sum beside the add.
  assign refill         = current[POLCFG][POLCFG_REFILL_HI:0];
  assign burst          = current[POLCFG][31:POLCFG_BURST_LO];
  assign refill_sum     = current[TOKEN][15:0] + refill;
  assign refill_below   = {2'b00, current[TOKEN][15:0]} + {2'b00, refill} + {2'b11, ~burst};
  assign refill_over    = current[TOKEN][31:16] != '0 || !refill_below[17];
  assign token_refilled = {16'd0, refill_over ? burst : refill_sum};

  always_comb begin
    if (u3_cfg_write) begin
      u3_data[COUNTER] = u3_op.operand;
    end else if (u3_cfg_read) begin
      u3_data[COUNTER] = current[COUNTER];
    end else begin
      u3_data[COUNTER] = counter_sum;
    end

    if (u3_cfg_write) begin
      u3_data[TOKEN] = u3_op.operand;
    end else if (u3_refill_op) begin
      u3_data[TOKEN] = token_refilled;
    end else if (u3_lane_op && conform) begin
      u3_data[TOKEN] = token_less;
    end else begin
      u3_data[TOKEN] = current[TOKEN];
    end

    u3_data[POLCFG] = u3_cfg_write ? u3_op.operand : current[POLCFG];
  end

  assign u3_write[COUNTER] = u3_touch[COUNTER] && (u3_lane_op || u3_cfg_write);
  assign u3_write[TOKEN]   = u3_touch[TOKEN] && (u3_refill_op || u3_cfg_write || (u3_lane_op && conform));
  assign u3_write[POLCFG]  = u3_touch[POLCFG] && u3_cfg_write;
  assign u3_red            = u3_lane_op && u3_touch[TOKEN] && !conform;

  // ------------------------------------------------------------------
  // Post-reset clear, through the U4 write registers

  logic [7:0] clear_index;
  logic       clearing;

  assign clearing = !clear_done && !bist_stop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_index <= '0;
      clear_done  <= 1'b0;
    end else if (clearing) begin
      clear_index <= clear_index + 8'd1;
      clear_done  <= clear_index == 8'hff;
    end
  end

  // ------------------------------------------------------------------
  // U4: write on port B, result out

  logic                                 u4_valid;
  logic                                 u4_lane_op;
  logic                                 u4_cfg_op;
  logic [1:0]                           u4_lane;
  logic [ACTION_LANE_HI:ACTION_LANE_LO] u4_action;
  logic                                 u4_red;
  logic [2:0]                           u4_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      u4_valid   <= 1'b0;
      u4_lane_op <= 1'b0;
      u4_cfg_op  <= 1'b0;
      u4_touch   <= '0;
      u4_write   <= '0;
    end else begin
      u4_valid   <= u3_valid;
      u4_lane_op <= u3_lane_op;
      u4_cfg_op  <= u3_valid && u3_op.cfg_op;
      u4_touch   <= u3_touch;
      u4_write   <= clearing ? 3'b111 : u3_write;
    end
  end

  always_ff @(posedge clk) begin
    u4_lane          <= u3_op.lane;
    u4_action        <= u3_op.action;
    u4_red           <= u3_red;
    u4_counter_index <= clearing ? clear_index : u3_op.counter_index;
    u4_policer_index <= clearing ? clear_index : u3_op.policer_index;
    u4_data          <= clearing ? '0 : u3_data;
  end

  assign b_men   = u4_write;
  assign b_addr  = u4_addr;
  assign b_din   = u4_data;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      result_push[l] = u4_lane_op && u4_lane == 2'(l);
    end
  end

  assign result_action = {u4_red, u4_action, 3'b000};

  assign memop_done  = u4_cfg_op;
  assign memop_rdata = (u4_data[COUNTER] & {32{u4_touch[COUNTER]}})
                     | (u4_data[TOKEN]   & {32{u4_touch[TOKEN]}})
                     | (u4_data[POLCFG]  & {32{u4_touch[POLCFG]}});

  // ------------------------------------------------------------------
  // Forwarding history, the operation after U4

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_touch <= '0;
    end else begin
      history_touch <= u4_touch;
    end
  end

  always_ff @(posedge clk) begin
    history_addr <= u4_addr;
    history_data <= u4_data;
  end

  assign update_idle = !(u1_valid || u2_valid || u3_valid || u4_valid || u4_write != '0);

  // ------------------------------------------------------------------
  // Memories

  acl_sram_2p_256x32 u_counter (
    .clk         (clk),
    .scan_en     (scan_en),
    .a_men       (a_men[COUNTER]),
    .a_wen       (1'b0),
    .a_ren       (a_men[COUNTER]),
    .a_addr      (a_addr[COUNTER]),
    .a_din       (32'd0),
    .a_dout      (a_dout[COUNTER]),
    .b_men       (b_men[COUNTER]),
    .b_wen       (b_men[COUNTER]),
    .b_ren       (1'b0),
    .b_addr      (b_addr[COUNTER]),
    .b_din       (b_din[COUNTER]),
    .b_dout      (b_dout[COUNTER]),
    .bist_en     (bist_en),
    .a_bist_men  (a_bist_men),
    .a_bist_wen  (a_bist_wen),
    .a_bist_ren  (a_bist_ren),
    .a_bist_addr (a_bist_addr),
    .a_bist_din  (a_bist_din),
    .b_bist_men  (b_bist_men),
    .b_bist_wen  (b_bist_wen),
    .b_bist_ren  (b_bist_ren),
    .b_bist_addr (b_bist_addr),
    .b_bist_din  (b_bist_din)
  );

  acl_sram_2p_256x32 u_token (
    .clk         (clk),
    .scan_en     (scan_en),
    .a_men       (a_men[TOKEN]),
    .a_wen       (1'b0),
    .a_ren       (a_men[TOKEN]),
    .a_addr      (a_addr[TOKEN]),
    .a_din       (32'd0),
    .a_dout      (a_dout[TOKEN]),
    .b_men       (b_men[TOKEN]),
    .b_wen       (b_men[TOKEN]),
    .b_ren       (1'b0),
    .b_addr      (b_addr[TOKEN]),
    .b_din       (b_din[TOKEN]),
    .b_dout      (b_dout[TOKEN]),
    .bist_en     (bist_en),
    .a_bist_men  (a_bist_men),
    .a_bist_wen  (a_bist_wen),
    .a_bist_ren  (a_bist_ren),
    .a_bist_addr (a_bist_addr),
    .a_bist_din  (a_bist_din),
    .b_bist_men  (b_bist_men),
    .b_bist_wen  (b_bist_wen),
    .b_bist_ren  (b_bist_ren),
    .b_bist_addr (b_bist_addr),
    .b_bist_din  (b_bist_din)
  );

  acl_sram_2p_256x32 u_polcfg (
    .clk         (clk),
    .scan_en     (scan_en),
    .a_men       (a_men[POLCFG]),
    .a_wen       (1'b0),
    .a_ren       (a_men[POLCFG]),
    .a_addr      (a_addr[POLCFG]),
    .a_din       (32'd0),
    .a_dout      (a_dout[POLCFG]),
    .b_men       (b_men[POLCFG]),
    .b_wen       (b_men[POLCFG]),
    .b_ren       (1'b0),
    .b_addr      (b_addr[POLCFG]),
    .b_din       (b_din[POLCFG]),
    .b_dout      (b_dout[POLCFG]),
    .bist_en     (bist_en),
    .a_bist_men  (a_bist_men),
    .a_bist_wen  (a_bist_wen),
    .a_bist_ren  (a_bist_ren),
    .a_bist_addr (a_bist_addr),
    .a_bist_din  (a_bist_din),
    .b_bist_men  (b_bist_men),
    .b_bist_wen  (b_bist_wen),
    .b_bist_ren  (b_bist_ren),
    .b_bist_addr (b_bist_addr),
    .b_bist_din  (b_bist_din)
  );

  // ------------------------------------------------------------------
  // Checks

  one_grant: assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0(grant));

  no_grant_when_stopped: assert property (@(posedge clk) disable iff (!rst_n)
    (bist_stop || !clear_done) |-> grant == '0);

  // The macros take no access in the cycle before and the cycle after BIST_EN changes.
  for (genvar m = 0; m < 3; m++) begin : g_bist_switch
    logic any_access;

    assign any_access = a_men[m] || b_men[m] || a_bist_men || b_bist_men;

    quiet_around_switch: assert property (@(posedge clk) disable iff (!rst_n)
      $changed(bist_en) |-> !any_access && !$past(any_access));

    no_function_in_bist: assert property (@(posedge clk) disable iff (!rst_n)
      bist_en |-> !a_men[m] && !b_men[m]);
  end

endmodule
