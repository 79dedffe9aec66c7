// Memory BIST controller of the top level.
// A start from BIST_CTRL or the TAP raises bist_stop, which stays high until the
// next core reset. Once every lane is quiet and the update pipeline is empty,
// bist_run starts the four lane engines and the top engine together. When all
// five are done, the report (pass, or the lowest failing macro and its first
// failing address) is written into the status word ahead of the done bit.
module acl_bist_ctrl
  import acl_cfg_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,

  input  logic            bist_start_ahb,
  input  logic            tap_bist_start,

  input  logic [3:0]      lane_bist_quiet,
  input  logic [3:0]      lane_bist_done,
  input  logic [3:0]      lane_bist_fail,
  input  logic [3:0][1:0] lane_bist_fail_macro,
  input  logic [3:0][7:0] lane_bist_fail_addr,
  input  logic            update_idle,

  input  logic            engine_done,
  input  logic            engine_fail,
  input  logic [1:0]      engine_fail_macro,
  input  logic [7:0]      engine_fail_addr,

  output logic            bist_stop,
  output logic            bist_run,
  output logic            bist_started,
  output logic [31:0]     bist_status
);

  typedef enum logic [2:0] {
    CONTROL_IDLE,
    CONTROL_ENTRY,
    CONTROL_WAIT_QUIET,
    CONTROL_RUN,
    CONTROL_REPORT,
    CONTROL_DONE
  } control_step_t;

  // The report goes out 8 cycles (53.3 ns at 150 MHz) before the done bit. The status word is
  // synchronized bit by bit into hclk and tck, so a copy that shows done also
  // shows the final report.
  localparam int REPORT_LEAD = 8;

  control_step_t step;
  logic       tap_sync;
  logic [1:0] tap_settle;
  logic       tap_seen;
  logic       tap_seen_last;
  logic       start;
  logic [2:0] report_count;
  logic       running;
  logic       done;
  logic       fail;
  logic [4:0] fail_macro;
  logic [7:0] fail_addr;
  logic       any_fail;
  logic [4:0] first_macro;
  logic [7:0] first_addr;

  // TAP start
  // It counts as high until the synchronizer holds a sample taken after the
  // reset, so a start pulse that spans the end of the reset is not taken.
  acl_sync #(.WIDTH(1)) u_tap_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (tap_bist_start),
    .q     (tap_sync)
  );

  assign tap_seen = tap_sync || !tap_settle[1];
  assign start    = bist_start_ahb || (tap_seen && !tap_seen_last);

  // lowest failing macro, lanes first
  always_comb begin
    any_fail    = 1'b1;
    first_macro = BIST_MACRO_COUNTER + {3'd0, engine_fail_macro};
    first_addr  = engine_fail_addr;
    if (lane_bist_fail[0]) begin
      first_macro = {3'd0, lane_bist_fail_macro[0]};
      first_addr  = lane_bist_fail_addr[0];
    end else if (lane_bist_fail[1]) begin
      first_macro = {3'd1, lane_bist_fail_macro[1]};
      first_addr  = lane_bist_fail_addr[1];
    end else if (lane_bist_fail[2]) begin
      first_macro = {3'd2, lane_bist_fail_macro[2]};
      first_addr  = lane_bist_fail_addr[2];
    end else if (lane_bist_fail[3]) begin
      first_macro = {3'd3, lane_bist_fail_macro[3]};
      first_addr  = lane_bist_fail_addr[3];
    end else if (!engine_fail) begin
      any_fail    = 1'b0;
      first_macro = '0;
      first_addr  = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step          <= CONTROL_IDLE;
      tap_seen_last <= 1'b1;
      tap_settle    <= '0;
      bist_stop     <= 1'b0;
      bist_run      <= 1'b0;
      report_count  <= '0;
      running       <= 1'b0;
      done          <= 1'b0;
      fail          <= 1'b0;
      fail_macro    <= '0;
      fail_addr     <= '0;
    end else begin
      tap_seen_last <= tap_seen;
      tap_settle    <= {tap_settle[0], 1'b1};

      case (step)
        CONTROL_IDLE: begin
          if (start) begin
            step      <= CONTROL_ENTRY;
            bist_stop <= 1'b1;
            running   <= 1'b1;
          end
        end

        // the units see bist_stop during this cycle, so the quiet check starts
        // one cycle later
        CONTROL_ENTRY: begin
          step <= CONTROL_WAIT_QUIET;
        end

        CONTROL_WAIT_QUIET: begin
          if ((&lane_bist_quiet) && update_idle) begin
            step     <= CONTROL_RUN;
            bist_run <= 1'b1;
          end
        end

        CONTROL_RUN: begin
          if ((&lane_bist_done) && engine_done) begin
            step       <= CONTROL_REPORT;
            fail       <= any_fail;
            fail_macro <= first_macro;
            fail_addr  <= first_addr;
          end
        end

        CONTROL_REPORT: begin
          report_count <= report_count + 3'd1;
          if (report_count == 3'(REPORT_LEAD - 1)) begin
            step    <= CONTROL_DONE;
            running <= 1'b0;
            done    <= 1'b1;
          end
        end

        default: begin
        end
      endcase
    end
  end

  assign bist_started = bist_stop;

  always_comb begin
    bist_status = '0;
    bist_status[BIST_RUNNING]                    = running;
    bist_status[BIST_DONE]                       = done;
    bist_status[BIST_FAIL]                       = fail;
    bist_status[BIST_MACRO_HI:BIST_MACRO_LO]     = fail_macro;
    bist_status[BIST_ADDRESS_HI:BIST_ADDRESS_LO] = fail_addr;
  end

endmodule
