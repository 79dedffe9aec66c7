// BIST entry and the March C- engine of the lane's four macros.
// bist_stop stops the lane's traffic for good; bist_quiet rises once nothing
// is in flight. On bist_run the engine switches the macros to their BIST
// ports, with a cycle of no access on either side of the switch, and runs
// March C- over seven word backgrounds, one operation per cycle on all four
// macros at once. The 64-word macros take part only while the address is
// below 64. It reports the lowest failing macro and its first failing address.
module acl_lane_bist
  import acl_lane_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_stop,
  input  logic        bist_run,
  input  logic        lane_busy,
  output logic        stopped,
  output logic        bist_quiet,
  output logic        bist_done,
  output logic        bist_fail,
  output logic [1:0]  bist_fail_macro,
  output logic [7:0]  bist_fail_addr,
  // Read data registered at the macro pins
  input  logic [63:0] rule0_read,
  input  logic [63:0] rule1_read,
  input  logic [63:0] desc_read,
  input  logic [63:0] state_read,
  // BIST ports of the four macros
  output logic        bist_en,
  output logic        bist_men_rule,
  output logic        bist_men_tag,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic [7:0]  bist_addr,
  output logic [63:0] bist_din
);

  // Word backgrounds for 64-bit words
  function automatic logic [63:0] background(input logic [2:0] number);
    case (number)
      3'd0:    background = 64'h0000_0000_0000_0000;
      3'd1:    background = 64'h5555_5555_5555_5555;
      3'd2:    background = 64'h3333_3333_3333_3333;
      3'd3:    background = 64'h0F0F_0F0F_0F0F_0F0F;
      3'd4:    background = 64'h00FF_00FF_00FF_00FF;
      3'd5:    background = 64'h0000_FFFF_0000_FFFF;
      default: background = 64'h0000_0000_FFFF_FFFF;
    endcase
  endfunction

  // Pin registers; a stop holds until reset
  logic run;
  logic quiet;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stopped <= 1'b0;
      run <= 1'b0;
      bist_quiet <= 1'b0;
      quiet <= 1'b0;
    end else begin
      stopped <= stopped | bist_stop;
      run <= bist_run;
      bist_quiet <= stopped & ~lane_busy;
      quiet <= stopped & ~lane_busy;
    end
  end

  // Sequence
  typedef enum logic [3:0] {
    IDLE,
    PREPARE,
    SETTLE,
    RUN,
    LEAVE,
    SETTLE_OFF,
    REPORT,
    HOLD,
    DONE
  } state_t;

  state_t state;
  logic [2:0] background_number;
  logic [2:0] element;
  logic [7:0] counter;
  logic       second;
  logic       sequence_end;

  // March C-: w0; up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); r0
  logic       op_read;
  logic       op_write;
  logic       op_invert;
  logic       op_last;
  logic       down;
  logic [7:0] address;
  logic       load;

  assign op_read = ~second & (element != 3'd0);
  assign op_write = second | (element == 3'd0);
  assign op_invert = ((element == 3'd1) | (element == 3'd3)) ? second
                   : ((element == 3'd2) | (element == 3'd4)) ? ~second
                   : 1'b0;
  assign op_last = second | (element == 3'd0) | (element == 3'd5);
  assign down = (element == 3'd3) | (element == 3'd4);
  assign address = down ? ~counter : counter;
  assign load = (state == SETTLE) | ((state == RUN) & ~sequence_end);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      bist_en <= 1'b0;
      background_number <= '0;
      element <= '0;
      counter <= '0;
      second <= 1'b0;
      sequence_end <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (run & quiet) begin
            state <= PREPARE;
          end
        end
        PREPARE: begin
          bist_en <= 1'b1;
          state <= SETTLE;
        end
        SETTLE: begin
          state <= RUN;
        end
        RUN: begin
          if (sequence_end) begin
            state <= LEAVE;
          end
        end
        LEAVE: begin
          bist_en <= 1'b0;
          state <= SETTLE_OFF;
        end
        SETTLE_OFF: begin
          state <= REPORT;
        end
        REPORT: begin
          state <= HOLD;
        end
        HOLD: begin
          state <= DONE;
        end
        default: begin
          state <= DONE;
        end
      endcase

      if (load) begin
        if (op_last) begin
          second <= 1'b0;
          counter <= counter + 1'b1;
          if (counter == 8'hFF) begin
            if (element == 3'd5) begin
              element <= '0;
              if (background_number == 3'd6) begin
                sequence_end <= 1'b1;
              end else begin
                background_number <= background_number + 1'b1;
              end
            end else begin
              element <= element + 1'b1;
            end
          end
        end else begin
          second <= 1'b1;
        end
      end
    end
  end

  // Port registers and the read pipeline
  logic       read1;
  logic       read2;
  logic       small0;
  logic       small1;
  logic       small2;
  logic       invert0;
  logic       invert1;
  logic       invert2;
  logic [2:0] number0;
  logic [2:0] number1;
  logic [2:0] number2;
  logic [7:0] address1;
  logic [7:0] address2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_men_rule <= 1'b0;
      bist_men_tag <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      read1 <= 1'b0;
      read2 <= 1'b0;
    end else begin
      bist_men_rule <= load;
      bist_men_tag <= load & (address[7:6] == 2'b00);
      bist_wen <= load & op_write;
      bist_ren <= load & op_read;
      read1 <= bist_ren;
      read2 <= read1;
    end
  end

  always_ff @(posedge clk) begin
    bist_addr <= address;
    bist_din <= background(background_number) ^ {64{op_invert}};
    small0 <= (address[7:6] == 2'b00);
    invert0 <= op_invert;
    number0 <= background_number;
    small1 <= small0;
    invert1 <= invert0;
    number1 <= number0;
    address1 <= bist_addr;
    small2 <= small1;
    invert2 <= invert1;
    number2 <= number1;
    address2 <= address1;
  end

  // Compare, two cycles after the read
  logic [63:0] expected;
  logic [3:0]  mismatch;

  assign expected = background(number2) ^ {64{invert2}};
  assign mismatch[MACRO_RULE0] = read2 & ((rule0_read ^ expected) != '0);
  assign mismatch[MACRO_RULE1] = read2 & ((rule1_read ^ expected) != '0);
  assign mismatch[MACRO_DESC] = read2 & small2 & ((desc_read ^ expected) != '0);
  assign mismatch[MACRO_STATE] = read2 & small2 & ((state_read ^ expected) != '0);

  logic [3:0] failed;
  logic [7:0] failed_address [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      failed <= '0;
      for (int macro = 0; macro < 4; macro++) begin
        failed_address[macro] <= '0;
      end
    end else begin
      for (int macro = 0; macro < 4; macro++) begin
        if (mismatch[macro] & ~failed[macro]) begin
          failed[macro] <= 1'b1;
          failed_address[macro] <= address2;
        end
      end
    end
  end

  // Report; the failure fields settle two cycles ahead of done
  logic [1:0] lowest;

  always_comb begin
    lowest = 2'd0;
    for (int macro = 3; macro >= 0; macro--) begin
      if (failed[macro]) begin
        lowest = 2'(macro);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
      bist_fail_macro <= '0;
      bist_fail_addr <= '0;
    end else begin
      bist_done <= (state == DONE) | bist_done;
      bist_fail <= (failed != '0);
      bist_fail_macro <= lowest;
      bist_fail_addr <= failed_address[lowest];
    end
  end

endmodule
