// gahnite-acl top: four lanes, the update pipeline, frame bus, configuration and test
module acl_top
  import acl_lane_pkg::*, acl_top_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  // descriptors
  input  logic          desc0_valid,
  output logic          desc0_ready,
  input  logic [63:0]   desc0_data,
  input  logic          desc1_valid,
  output logic          desc1_ready,
  input  logic [63:0]   desc1_data,
  input  logic          desc2_valid,
  output logic          desc2_ready,
  input  logic [63:0]   desc2_data,
  input  logic          desc3_valid,
  output logic          desc3_ready,
  input  logic [63:0]   desc3_data,

  // results
  output logic          res0_valid,
  input  logic          res0_ready,
  output logic [31:0]   res0_action,
  output logic          res1_valid,
  input  logic          res1_ready,
  output logic [31:0]   res1_action,
  output logic          res2_valid,
  input  logic          res2_ready,
  output logic [31:0]   res2_action,
  output logic          res3_valid,
  input  logic          res3_ready,
  output logic [31:0]   res3_action,

  // frame bus
  input  logic [527:0]  bus_in,
  output logic [527:0]  bus_out,

  // AHB-Lite
  input  logic          hclk,
  input  logic          hresetn,
  input  logic          hsel,
  input  logic [15:0]   haddr,
  input  logic [1:0]    htrans,
  input  logic          hwrite,
  input  logic [2:0]    hsize,
  input  logic [31:0]   hwdata,
  input  logic          hready,
  output logic          hreadyout,
  output logic [31:0]   hrdata,
  output logic          hresp,

  // TAP
  input  logic          tck,
  input  logic          trst_n,
  input  logic          tms,
  input  logic          tdi,
  output logic          tdo,
  output logic          tdo_en,

  // test
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

  // Scan outputs
  // The chains end in lockup latches that open on the falling edge, so an ungated
  // scan_out would be timed as a half-cycle path in every functional mode. Gating
  // it with scan_en makes the port constant outside shift instead.
  logic [15:0] lane_scan_out;

  assign scan_out = lane_scan_out & {16{scan_en}};

  // ------------------------------------------------------------------
  // Core reset

  logic core_rst_n;

  acl_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // ------------------------------------------------------------------
  // Lane port bundles

  logic [3:0]                      desc_valid;
  logic [3:0]                      desc_ready;
  logic [3:0][63:0]                desc_data;
  logic [3:0]                      res_valid;
  logic [3:0]                      res_ready;
  logic [3:0][31:0]                res_action;

  logic [3:0]                      act_valid;
  logic [3:0][31:0]                act_action;
  logic [3:0][LENGTH_WIDTH-1:0]    act_length;
  logic [3:0]                      act_credit;

  logic [3:0]                      lane_cfg_req;
  logic                            lane_cfg_write;
  logic [12:0]                     lane_cfg_addr;
  logic [31:0]                     lane_cfg_wdata;
  logic [3:0]                      lane_cfg_ack;
  logic [3:0]                      lane_cfg_err;
  logic [3:0][31:0]                lane_cfg_rdata;
  logic [3:0]                      lane_cfg_ready;

  logic                            bist_stop;
  logic                            bist_run;
  logic [3:0]                      lane_bist_quiet;
  logic [3:0]                      lane_bist_done;
  logic [3:0]                      lane_bist_fail;
  logic [3:0][1:0]                 lane_bist_fail_macro;
  logic [3:0][7:0]                 lane_bist_fail_addr;

  assign desc_valid = {desc3_valid, desc2_valid, desc1_valid, desc0_valid};
  assign desc_data  = {desc3_data, desc2_data, desc1_data, desc0_data};
  assign res_ready  = {res3_ready, res2_ready, res1_ready, res0_ready};

  assign desc0_ready = desc_ready[0];
  assign desc1_ready = desc_ready[1];
  assign desc2_ready = desc_ready[2];
  assign desc3_ready = desc_ready[3];

  assign res0_valid  = res_valid[0];
  assign res1_valid  = res_valid[1];
  assign res2_valid  = res_valid[2];
  assign res3_valid  = res_valid[3];
  assign res0_action = res_action[0];
  assign res1_action = res_action[1];
  assign res2_action = res_action[2];
  assign res3_action = res_action[3];

  // ------------------------------------------------------------------
  // Lanes

  acl_lane u_lane0 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .desc_valid      (desc_valid[0]),
    .desc_data       (desc_data[0]),
    .desc_ready      (desc_ready[0]),
    .act_valid       (act_valid[0]),
    .act_action      (act_action[0]),
    .act_length      (act_length[0]),
    .act_credit      (act_credit[0]),
    .cfg_req         (lane_cfg_req[0]),
    .cfg_write       (lane_cfg_write),
    .cfg_addr        (lane_cfg_addr),
    .cfg_wdata       (lane_cfg_wdata),
    .cfg_ack         (lane_cfg_ack[0]),
    .cfg_err         (lane_cfg_err[0]),
    .cfg_rdata       (lane_cfg_rdata[0]),
    .cfg_ready_state (lane_cfg_ready[0]),
    .bist_stop       (bist_stop),
    .bist_quiet      (lane_bist_quiet[0]),
    .bist_run        (bist_run),
    .bist_done       (lane_bist_done[0]),
    .bist_fail       (lane_bist_fail[0]),
    .bist_fail_macro (lane_bist_fail_macro[0]),
    .bist_fail_addr  (lane_bist_fail_addr[0]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:0]),
    .scan_out        (lane_scan_out[3:0])
  );

  acl_lane u_lane1 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .desc_valid      (desc_valid[1]),
    .desc_data       (desc_data[1]),
    .desc_ready      (desc_ready[1]),
    .act_valid       (act_valid[1]),
    .act_action      (act_action[1]),
    .act_length      (act_length[1]),
    .act_credit      (act_credit[1]),
    .cfg_req         (lane_cfg_req[1]),
    .cfg_write       (lane_cfg_write),
    .cfg_addr        (lane_cfg_addr),
    .cfg_wdata       (lane_cfg_wdata),
    .cfg_ack         (lane_cfg_ack[1]),
    .cfg_err         (lane_cfg_err[1]),
    .cfg_rdata       (lane_cfg_rdata[1]),
    .cfg_ready_state (lane_cfg_ready[1]),
    .bist_stop       (bist_stop),
    .bist_quiet      (lane_bist_quiet[1]),
    .bist_run        (bist_run),
    .bist_done       (lane_bist_done[1]),
    .bist_fail       (lane_bist_fail[1]),
    .bist_fail_macro (lane_bist_fail_macro[1]),
    .bist_fail_addr  (lane_bist_fail_addr[1]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4]),
    .scan_out        (lane_scan_out[7:4])
  );

  acl_lane u_lane2 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .desc_valid      (desc_valid[2]),
    .desc_data       (desc_data[2]),
    .desc_ready      (desc_ready[2]),
    .act_valid       (act_valid[2]),
    .act_action      (act_action[2]),
    .act_length      (act_length[2]),
    .act_credit      (act_credit[2]),
    .cfg_req         (lane_cfg_req[2]),
    .cfg_write       (lane_cfg_write),
    .cfg_addr        (lane_cfg_addr),
    .cfg_wdata       (lane_cfg_wdata),
    .cfg_ack         (lane_cfg_ack[2]),
    .cfg_err         (lane_cfg_err[2]),
    .cfg_rdata       (lane_cfg_rdata[2]),
    .cfg_ready_state (lane_cfg_ready[2]),
    .bist_stop       (bist_stop),
    .bist_quiet      (lane_bist_quiet[2]),
    .bist_run        (bist_run),
    .bist_done       (lane_bist_done[2]),
    .bist_fail       (lane_bist_fail[2]),
    .bist_fail_macro (lane_bist_fail_macro[2]),
    .bist_fail_addr  (lane_bist_fail_addr[2]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:8]),
    .scan_out        (lane_scan_out[11:8])
  );

  acl_lane u_lane3 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .desc_valid      (desc_valid[3]),
    .desc_data       (desc_data[3]),
    .desc_ready      (desc_ready[3]),
    .act_valid       (act_valid[3]),
    .act_action      (act_action[3]),
    .act_length      (act_length[3]),
    .act_credit      (act_credit[3]),
    .cfg_req         (lane_cfg_req[3]),
    .cfg_write       (lane_cfg_write),
    .cfg_addr        (lane_cfg_addr),
    .cfg_wdata       (lane_cfg_wdata),
    .cfg_ack         (lane_cfg_ack[3]),
    .cfg_err         (lane_cfg_err[3]),
    .cfg_rdata       (lane_cfg_rdata[3]),
    .cfg_ready_state (lane_cfg_ready[3]),
    .bist_stop       (bist_stop),
    .bist_quiet      (lane_bist_quiet[3]),
    .bist_run        (bist_run),
    .bist_done       (lane_bist_done[3]),
    .bist_fail       (lane_bist_fail[3]),
    .bist_fail_macro (lane_bist_fail_macro[3]),
    .bist_fail_addr  (lane_bist_fail_addr[3]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:12]),
    .scan_out        (lane_scan_out[15:12])
  );

  // ------------------------------------------------------------------
  // Lane buffers and result queues

  logic [3:0]                                 lane_request;
  logic [3:0][ACTION_LANE_HI:ACTION_LANE_LO]  lane_action;
  logic [3:0][LENGTH_WIDTH-1:0]               lane_length;
  logic [3:0]                                 lane_room;
  logic [3:0]                                 lane_grant;
  logic [3:0]                                 result_push;
  logic [31:0]                                result_action;

  for (genvar l = 0; l < 4; l++) begin : g_lane
    acl_lane_inbuf u_inbuf (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .act_valid   (act_valid[l]),
      .act_action  (act_action[l]),
      .act_length  (act_length[l]),
      .act_credit  (act_credit[l]),
      .request     (lane_request[l]),
      .head_action (lane_action[l]),
      .head_length (lane_length[l]),
      .grant       (lane_grant[l])
    );

    acl_result_fifo u_result (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .bist_stop   (bist_stop),
      .reserve     (lane_grant[l]),
      .room        (lane_room[l]),
      .push        (result_push[l]),
      .push_action (result_action),
      .res_valid   (res_valid[l]),
      .res_ready   (res_ready[l]),
      .res_action  (res_action[l])
    );
  end

  // ------------------------------------------------------------------
  // Update pipeline

  logic             memop_req;
  logic             memop_write;
  logic [1:0]       memop_sel;
  logic [7:0]       memop_index;
  logic [31:0]      memop_wdata;
  logic             memop_grant;
  logic             memop_done;
  logic [31:0]      memop_rdata;
  logic             refill_enable;
  logic             update_idle;
  logic             clear_done;

  logic             engine_bist_en;
  logic             a_bist_men;
  logic             a_bist_wen;
  logic             a_bist_ren;
  logic [7:0]       a_bist_addr;
  logic [31:0]      a_bist_din;
  logic             b_bist_men;
  logic             b_bist_wen;
  logic             b_bist_ren;
  logic [7:0]       b_bist_addr;
  logic [31:0]      b_bist_din;
  logic [2:0][31:0] memory_a_read_data;
  logic [2:0][31:0] memory_b_dout;

  acl_update u_update (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .lane_request  (lane_request),
    .lane_action   (lane_action),
    .lane_length   (lane_length),
    .lane_room     (lane_room),
    .lane_grant    (lane_grant),
    .result_push   (result_push),
    .result_action (result_action),
    .memop_req     (memop_req),
    .memop_write   (memop_write),
    .memop_sel     (memop_sel),
    .memop_index   (memop_index),
    .memop_wdata   (memop_wdata),
    .memop_grant   (memop_grant),
    .memop_done    (memop_done),
    .memop_rdata   (memop_rdata),
    .refill_enable (refill_enable),
    .bist_stop     (bist_stop),
    .update_idle   (update_idle),
    .clear_done    (clear_done),
    .bist_en       (engine_bist_en),
    .a_bist_men    (a_bist_men),
    .a_bist_wen    (a_bist_wen),
    .a_bist_ren    (a_bist_ren),
    .a_bist_addr   (a_bist_addr),
    .a_bist_din    (a_bist_din),
    .b_bist_men    (b_bist_men),
    .b_bist_wen    (b_bist_wen),
    .b_bist_ren    (b_bist_ren),
    .b_bist_addr   (b_bist_addr),
    .b_bist_din    (b_bist_din),
    .a_read_data   (memory_a_read_data),
    .b_dout        (memory_b_dout)
  );

  // ------------------------------------------------------------------
  // Frame bus

  logic [527:0] bus_middle;

  acl_bus_stage u_bus_stage0 (
    .clk (clk),
    .d   (bus_in),
    .q   (bus_middle)
  );

  acl_bus_stage u_bus_stage1 (
    .clk (clk),
    .d   (bus_middle),
    .q   (bus_out)
  );

  // ------------------------------------------------------------------
  // Configuration

  logic        bridge_req;
  logic        bridge_write;
  logic [15:0] bridge_addr;
  logic [31:0] bridge_wdata;
  logic        bridge_ack;
  logic        bridge_err;
  logic [31:0] bridge_rdata;
  logic        core_in_reset;
  logic        status_initialized;
  logic        status_bist_running;
  logic        status_bist_done;
  logic        status_bist_fail;
  logic        bist_started;
  logic [31:0] bist_status;
  logic        bist_start_ahb;

  acl_ahb_slave u_ahb (
    .hclk                (hclk),
    .hresetn             (hresetn),
    .hsel                (hsel),
    .haddr               (haddr),
    .htrans              (htrans),
    .hwrite              (hwrite),
    .hsize               (hsize),
    .hwdata              (hwdata),
    .hready              (hready),
    .hreadyout           (hreadyout),
    .hrdata              (hrdata),
    .hresp               (hresp),
    .bridge_req          (bridge_req),
    .bridge_write        (bridge_write),
    .bridge_addr         (bridge_addr),
    .bridge_wdata        (bridge_wdata),
    .bridge_ack          (bridge_ack),
    .bridge_err          (bridge_err),
    .bridge_rdata        (bridge_rdata),
    .core_in_reset       (core_in_reset),
    .status_initialized  (status_initialized),
    .status_bist_running (status_bist_running),
    .status_bist_done    (status_bist_done),
    .status_bist_fail    (status_bist_fail)
  );

  acl_cfg_core u_cfg (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .bridge_req          (bridge_req),
    .bridge_write        (bridge_write),
    .bridge_addr         (bridge_addr),
    .bridge_wdata        (bridge_wdata),
    .bridge_ack          (bridge_ack),
    .bridge_err          (bridge_err),
    .bridge_rdata        (bridge_rdata),
    .core_in_reset       (core_in_reset),
    .clear_done          (clear_done),
    .lane_cfg_ready      (lane_cfg_ready),
    .bist_started        (bist_started),
    .bist_status         (bist_status),
    .status_initialized  (status_initialized),
    .status_bist_running (status_bist_running),
    .status_bist_done    (status_bist_done),
    .status_bist_fail    (status_bist_fail),
    .refill_enable       (refill_enable),
    .bist_start_ahb      (bist_start_ahb),
    .memop_req           (memop_req),
    .memop_write         (memop_write),
    .memop_sel           (memop_sel),
    .memop_index         (memop_index),
    .memop_wdata         (memop_wdata),
    .memop_grant         (memop_grant),
    .memop_done          (memop_done),
    .memop_rdata         (memop_rdata),
    .lane_cfg_req        (lane_cfg_req),
    .lane_cfg_write      (lane_cfg_write),
    .lane_cfg_addr       (lane_cfg_addr),
    .lane_cfg_wdata      (lane_cfg_wdata),
    .lane_cfg_ack        (lane_cfg_ack),
    .lane_cfg_err        (lane_cfg_err),
    .lane_cfg_rdata      (lane_cfg_rdata)
  );

  // ------------------------------------------------------------------
  // TAP and BIST

  logic       tap_bist_start;
  logic       engine_done;
  logic       engine_fail;
  logic [1:0] engine_fail_macro;
  logic [7:0] engine_fail_addr;

  acl_tap u_tap (
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .tdo_en         (tdo_en),
    .bist_status    (bist_status),
    .tap_bist_start (tap_bist_start)
  );

  acl_bist_ctrl u_bist (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .bist_start_ahb       (bist_start_ahb),
    .tap_bist_start       (tap_bist_start),
    .lane_bist_quiet      (lane_bist_quiet),
    .lane_bist_done       (lane_bist_done),
    .lane_bist_fail       (lane_bist_fail),
    .lane_bist_fail_macro (lane_bist_fail_macro),
    .lane_bist_fail_addr  (lane_bist_fail_addr),
    .update_idle          (update_idle),
    .engine_done          (engine_done),
    .engine_fail          (engine_fail),
    .engine_fail_macro    (engine_fail_macro),
    .engine_fail_addr     (engine_fail_addr),
    .bist_stop            (bist_stop),
    .bist_run             (bist_run),
    .bist_started         (bist_started),
    .bist_status          (bist_status)
  );

  acl_bist_engine_2p u_bist_engine (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .bist_run          (bist_run),
    .bist_en           (engine_bist_en),
    .a_bist_men        (a_bist_men),
    .a_bist_wen        (a_bist_wen),
    .a_bist_ren        (a_bist_ren),
    .a_bist_addr       (a_bist_addr),
    .a_bist_din        (a_bist_din),
    .b_bist_men        (b_bist_men),
    .b_bist_wen        (b_bist_wen),
    .b_bist_ren        (b_bist_ren),
    .b_bist_addr       (b_bist_addr),
    .b_bist_din        (b_bist_din),
    .a_read_data       (memory_a_read_data),
    .b_dout            (memory_b_dout),
    .engine_done       (engine_done),
    .engine_fail       (engine_fail),
    .engine_fail_macro (engine_fail_macro),
    .engine_fail_addr  (engine_fail_addr)
  );

endmodule
