// March C- engine for the three two-port memories of the update pipeline.
// All three macros get the same operation in the same cycle through their BIST
// ports, one operation per cycle, over seven 32-bit backgrounds. Reads use port
// A in March elements 1, 3 and 5 and port B in elements 2 and 4, and writes use
// the other port, so both ports write and read every address.
// Read data is registered at the macro pins, port A in the update pipeline's
// U2 registers and port B here, and the port is chosen and compared one cycle
// later.
module acl_bist_engine_2p (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            bist_run,

  output logic            bist_en,
  output logic            a_bist_men,
  output logic            a_bist_wen,
  output logic            a_bist_ren,
  output logic [7:0]      a_bist_addr,
  output logic [31:0]     a_bist_din,
  output logic            b_bist_men,
  output logic            b_bist_wen,
  output logic            b_bist_ren,
  output logic [7:0]      b_bist_addr,
  output logic [31:0]     b_bist_din,
  input  logic [2:0][31:0] a_read_data,
  input  logic [2:0][31:0] b_dout,

  output logic            engine_done,
  output logic            engine_fail,
  output logic [1:0]      engine_fail_macro,
  output logic [7:0]      engine_fail_addr
);

  typedef enum logic [2:0] {
    ENGINE_IDLE,
    ENGINE_HOLD,
    ENGINE_SETTLE,
    ENGINE_MARCH,
    ENGINE_STOP,
    ENGINE_RELEASE,
    ENGINE_DRAIN,
    ENGINE_DONE
  } engine_step_t;

  localparam int MACROS = 3;
  localparam logic [2:0] LAST_BACKGROUND = 3'd6;
  localparam logic [2:0] LAST_ELEMENT    = 3'd5;

  engine_step_t step;

  // March position of the next operation
  logic [2:0] background;
  logic [2:0] element;
  logic [7:0] count;
  logic       second;

  logic       single_op;
  logic       address_done;
  logic       element_done;
  logic       background_done;
  logic       march_done;
  logic       descending;
  logic       op_read;
  logic       op_on_a;
  logic       op_invert;
  logic [7:0] op_addr;
  logic [31:0] op_word;

  // operation at the pins
  logic       pin_a;
  logic       pin_b;
  logic       pin_write;
  logic [7:0] pin_addr;
  logic [31:0] pin_din;
  logic       pin_read;
  logic [2:0] pin_background;
  logic       pin_invert;

  // read in the macro
  logic       access_read;
  logic       access_on_a;
  logic [2:0] access_background;
  logic       access_invert;
  logic [7:0] access_addr;

  // read data at the pins, compared in this cycle
  logic       check_valid;
  logic       check_on_a;
  logic [2:0] check_background;
  logic       check_invert;
  logic [7:0] check_addr;
  logic [MACROS-1:0][31:0] b_read_data;
  logic [MACROS-1:0][31:0] check_data;
  logic [31:0] check_word;

  logic [MACROS-1:0]      macro_fail;
  logic [MACROS-1:0][7:0] macro_fail_addr;

  function automatic logic [31:0] background_word(input logic [2:0] index);
    case (index)
      3'd0:    background_word = 32'h0000_0000;
      3'd1:    background_word = 32'h5555_5555;
      3'd2:    background_word = 32'h3333_3333;
      3'd3:    background_word = 32'h0F0F_0F0F;
      3'd4:    background_word = 32'h00FF_00FF;
      3'd5:    background_word = 32'h0000_FFFF;
      default: background_word = 32'hFFFF_FFFF;
    endcase
  endfunction

  // next operation
  // Element 0 only writes and element 5 only reads. Elements 1 to 4 read and
  // then write each address. A 0 is the background and a 1 its inverse.
  assign single_op       = (element == 3'd0) || (element == LAST_ELEMENT);
  assign address_done    = single_op || second;
  assign element_done    = address_done && (count == 8'hFF);
  assign background_done = element_done && (element == LAST_ELEMENT);
  assign march_done      = background_done && (background == LAST_BACKGROUND);
  assign descending      = (element == 3'd3) || (element == 3'd4);
  assign op_read         = (element != 3'd0) && !second;
  assign op_on_a         = element[0] ? op_read : !op_read;
  assign op_invert       = op_read ? !element[0] && (element != 3'd0) : element[0];
  assign op_addr         = descending ? ~count : count;
  assign op_word         = op_invert ? ~background_word(background) : background_word(background);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step        <= ENGINE_IDLE;
      bist_en     <= 1'b0;
      engine_done <= 1'b0;
      background  <= '0;
      element     <= '0;
      count       <= '0;
      second      <= 1'b0;
      pin_a       <= 1'b0;
      pin_b       <= 1'b0;
      pin_write   <= 1'b0;
      pin_read    <= 1'b0;
    end else begin
      case (step)
        ENGINE_IDLE: begin
          if (bist_run) begin
            step <= ENGINE_HOLD;
          end
        end

        ENGINE_HOLD: begin
          step    <= ENGINE_SETTLE;
          bist_en <= 1'b1;
        end

        ENGINE_SETTLE,
        ENGINE_MARCH: begin
          step      <= march_done ? ENGINE_STOP : ENGINE_MARCH;
          pin_a     <= op_on_a;
          pin_b     <= !op_on_a;
          pin_write <= !op_read;
          pin_read  <= op_read;

          second <= !address_done;
          if (address_done) begin
            count <= count + 8'd1;
          end
          if (element_done) begin
            element <= background_done ? 3'd0 : element + 3'd1;
          end
          if (background_done) begin
            background <= background + 3'd1;
          end
        end

        ENGINE_STOP: begin
          step      <= ENGINE_RELEASE;
          pin_a     <= 1'b0;
          pin_b     <= 1'b0;
          pin_write <= 1'b0;
          pin_read  <= 1'b0;
        end

        ENGINE_RELEASE: begin
          step    <= ENGINE_DRAIN;
          bist_en <= 1'b0;
        end

        ENGINE_DRAIN: begin
          step        <= ENGINE_DONE;
          engine_done <= 1'b1;
        end

        default: begin
        end
      endcase
    end
  end

  // pin address and data, and what a read expects
  always_ff @(posedge clk) begin
    if (step == ENGINE_SETTLE || step == ENGINE_MARCH) begin
      pin_addr       <= op_addr;
      pin_din        <= op_word;
      pin_background <= background;
      pin_invert     <= op_invert;
    end
  end

  assign a_bist_men  = pin_a;
  assign a_bist_wen  = pin_a && pin_write;
  assign a_bist_ren  = pin_a && pin_read;
  assign a_bist_addr = pin_addr;
  assign a_bist_din  = pin_din;
  assign b_bist_men  = pin_b;
  assign b_bist_wen  = pin_b && pin_write;
  assign b_bist_ren  = pin_b && pin_read;
  assign b_bist_addr = pin_addr;
  assign b_bist_din  = pin_din;

  // read pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_read <= 1'b0;
      check_valid <= 1'b0;
    end else begin
      access_read <= pin_read;
      check_valid <= access_read;
    end
  end

  always_ff @(posedge clk) begin
    if (pin_read) begin
      access_on_a       <= pin_a;
      access_background <= pin_background;
      access_invert     <= pin_invert;
      access_addr       <= pin_addr;
    end
    if (access_read) begin
      check_on_a       <= access_on_a;
      check_background <= access_background;
      check_invert     <= access_invert;
      check_addr       <= access_addr;
    end
  end

  // The macro output arrives late in the cycle at the slow corner, so port B
  // is registered with no select or enable in front and the port is chosen
  // after the register.
  always_ff @(posedge clk) begin
    b_read_data <= b_dout;
  end

  assign check_data = check_on_a ? a_read_data : b_read_data;

  assign check_word = check_invert ? ~background_word(check_background) : background_word(check_background);

  // first failing address of each macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_fail      <= '0;
      macro_fail_addr <= '0;
    end else begin
      for (int m = 0; m < MACROS; m++) begin
        if (check_valid && !macro_fail[m] && (check_data[m] != check_word)) begin
          macro_fail[m]      <= 1'b1;
          macro_fail_addr[m] <= check_addr;
        end
      end
    end
  end

  // lowest failing macro
  always_comb begin
    engine_fail       = |macro_fail;
    engine_fail_macro = 2'd0;
    engine_fail_addr  = macro_fail_addr[0];
    if (!macro_fail[0] && macro_fail[1]) begin
      engine_fail_macro = 2'd1;
      engine_fail_addr  = macro_fail_addr[1];
    end else if (!macro_fail[0] && !macro_fail[1] && macro_fail[2]) begin
      engine_fail_macro = 2'd2;
      engine_fail_addr  = macro_fail_addr[2];
    end
  end

endmodule
