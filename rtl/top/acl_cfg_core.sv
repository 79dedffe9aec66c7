// Core side of the configuration bridge.
// A request is taken only when it is seen rising after this side's reset, and
// its address and data are copied at that point. Core registers answer at once,
// the counter and policer memories go through the update pipeline as memory
// operations and lane windows go to the lane's cfg port. The acknowledge is held
// until the request falls. A request that falls before its operation ends gets
// no acknowledge, because its master was reset.
module acl_cfg_core
  import acl_cfg_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             bridge_req,
  input  logic             bridge_write,
  input  logic [15:0]      bridge_addr,
  input  logic [31:0]      bridge_wdata,
  output logic             bridge_ack,
  output logic             bridge_err,
  output logic [31:0]      bridge_rdata,
  output logic             core_in_reset,

  input  logic             clear_done,
  input  logic [3:0]       lane_cfg_ready,
  input  logic             bist_started,
  input  logic [31:0]      bist_status,
  output logic             status_initialized,
  output logic             status_bist_running,
  output logic             status_bist_done,
  output logic             status_bist_fail,
  output logic             refill_enable,
  output logic             bist_start_ahb,

  output logic             memop_req,
  output logic             memop_write,
  output logic [1:0]       memop_sel,
  output logic [7:0]       memop_index,
  output logic [31:0]      memop_wdata,
  input  logic             memop_grant,
  input  logic             memop_done,
  input  logic [31:0]      memop_rdata,

  output logic [3:0]       lane_cfg_req,
  output logic             lane_cfg_write,
  output logic [12:0]      lane_cfg_addr,
  output logic [31:0]      lane_cfg_wdata,
  input  logic [3:0]       lane_cfg_ack,
  input  logic [3:0]       lane_cfg_err,
  input  logic [3:0][31:0] lane_cfg_rdata
);

  typedef enum logic [2:0] {
    STEP_IDLE,
    STEP_DECODE,
    STEP_GRANT,
    STEP_MEMORY,
    STEP_LANE,
    STEP_ACKED
  } step_t;

  step_t       step;
  logic        req_sync;
  logic [1:0]  req_settle;
  logic        req_seen;
  logic        armed;
  logic        take;
  logic        finish;
  logic        finish_err;
  logic [31:0] finish_data;
  logic        drop;
  logic        respond;
  logic        memory_blocked;
  logic        is_ctrl;
  logic        is_bist_ctrl;
  logic        is_bist_status;
  logic        is_memory;
  logic        is_lane;
  logic [1:0]  lane;
  logic        command_write;
  logic [15:0] command_addr;
  logic [31:0] command_wdata;

  // request
  // It counts as high until the synchronizer holds a sample taken after the
  // reset, so a request that was already high then never looks like a new one.
  acl_sync #(.WIDTH(1)) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bridge_req),
    .q     (req_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_settle <= '0;
    end else begin
      req_settle <= {req_settle[0], 1'b1};
    end
  end

  assign req_seen = req_sync || !req_settle[1];
  assign take     = (step == STEP_IDLE) && req_seen && armed;

  // command copy, taken when the request is seen
  always_ff @(posedge clk) begin
    if (take) begin
      command_write <= bridge_write;
      command_addr  <= bridge_addr;
      command_wdata <= bridge_wdata;
    end
  end

  // decode
  assign is_ctrl        = (command_addr == ADDR_CTRL);
  assign is_bist_ctrl   = (command_addr == ADDR_BIST_CTRL);
  assign is_bist_status = (command_addr == ADDR_BIST_STATUS);
  assign is_memory      = (command_addr[15:12] == MEMORY_PAGE) && (command_addr[11:10] != 2'b11);
  assign is_lane        = command_addr[15];
  assign lane           = command_addr[14:13];
  assign memory_blocked = bist_started || !status_initialized;

  // operation fields, valid with memop_req and lane_cfg_req
  assign memop_write    = command_write;
  assign memop_sel      = command_addr[11:10];
  assign memop_index    = command_addr[9:2];
  assign memop_wdata    = command_wdata;
  assign lane_cfg_write = command_write;
  assign lane_cfg_addr  = command_addr[12:0];
  assign lane_cfg_wdata = command_wdata;

  // completion of the current command
  always_comb begin
    finish      = 1'b0;
    finish_err  = 1'b0;
    finish_data = '0;

    case (step)
      STEP_DECODE: begin
        if (is_lane || is_memory) begin
          finish     = memory_blocked;
          finish_err = 1'b1;
        end else if (is_ctrl) begin
          finish      = 1'b1;
          finish_data = {31'd0, refill_enable};
        end else if (is_bist_ctrl) begin
          finish = 1'b1;
        end else if (is_bist_status) begin
          finish      = 1'b1;
          finish_err  = command_write;
          finish_data = bist_status;
        end else begin
          finish     = 1'b1;
          finish_err = 1'b1;
        end
      end

      STEP_GRANT: begin
        finish     = bist_started && !memop_grant;
        finish_err = 1'b1;
      end

      STEP_MEMORY: begin
        finish      = memop_done;
        finish_data = memop_rdata;
      end

      STEP_LANE: begin
        finish      = lane_cfg_ack[lane];
        finish_err  = lane_cfg_err[lane];
        finish_data = lane_cfg_rdata[lane];
      end

      default: begin
      end
    endcase
  end

  // a request that fell while busy gets no acknowledge
  assign drop    = armed || !req_seen;
  assign respond = finish && !drop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step           <= STEP_IDLE;
      armed          <= 1'b0;
      core_in_reset  <= 1'b1;
      bridge_ack     <= 1'b0;
      memop_req      <= 1'b0;
      lane_cfg_req   <= '0;
      refill_enable  <= 1'b0;
      bist_start_ahb <= 1'b0;
    end else begin
      lane_cfg_req   <= '0;
      bist_start_ahb <= 1'b0;

      if (!req_seen) begin
        armed         <= 1'b1;
        core_in_reset <= 1'b0;
      end

      case (step)
        STEP_IDLE: begin
          if (take) begin
            step  <= STEP_DECODE;
            armed <= 1'b0;
          end
        end

        STEP_DECODE: begin
          if (drop) begin
            step <= STEP_IDLE;
          end else if (finish) begin
            step       <= STEP_ACKED;
            bridge_ack <= 1'b1;
            if (command_write && is_ctrl) begin
              refill_enable <= command_wdata[0];
            end
            if (command_write && is_bist_ctrl) begin
              bist_start_ahb <= command_wdata[0];
            end
          end else if (is_memory) begin
            step      <= STEP_GRANT;
            memop_req <= 1'b1;
          end else begin
            step               <= STEP_LANE;
            lane_cfg_req[lane] <= 1'b1;
          end
        end

        // the request is withdrawn only in a cycle without a grant
        STEP_GRANT: begin
          if (memop_grant) begin
            step      <= STEP_MEMORY;
            memop_req <= 1'b0;
          end else if (drop) begin
            step      <= STEP_IDLE;
            memop_req <= 1'b0;
          end else if (finish) begin
            step       <= STEP_ACKED;
            bridge_ack <= 1'b1;
            memop_req  <= 1'b0;
          end
        end

        STEP_MEMORY,
        STEP_LANE: begin
          if (finish) begin
            step       <= drop ? STEP_IDLE : STEP_ACKED;
            bridge_ack <= !drop;
          end
        end

        default: begin
          if (!req_seen) begin
            step       <= STEP_IDLE;
            bridge_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // response holding registers, loaded when the acknowledge rises
  always_ff @(posedge clk) begin
    if (respond) begin
      bridge_err   <= finish_err;
      bridge_rdata <= finish_data;
    end
  end

  // status copies for the fabric side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_initialized  <= 1'b0;
      status_bist_running <= 1'b0;
      status_bist_done    <= 1'b0;
      status_bist_fail    <= 1'b0;
    end else begin
      status_initialized  <= clear_done && (&lane_cfg_ready);
      status_bist_running <= bist_status[BIST_RUNNING];
      status_bist_done    <= bist_status[BIST_DONE];
      status_bist_fail    <= bist_status[BIST_FAIL];
    end
  end

endmodule
