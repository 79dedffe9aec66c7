// IEEE 1149.1 test access port with IDCODE, BYPASS and the two BIST registers.
// There is no boundary register, so EXTEST, SAMPLE/PRELOAD and every unused code
// select the bypass register. The instruction and the BIST start load on the
// falling edge of tck in Update-IR and Update-DR, and a 1 in BIST_CTRL raises
// tap_bist_start for one tck cycle from that edge. tdo and tdo_en change on the
// falling edge, and tdo_en is 1 exactly while tdo carries shifted data.
module acl_tap
  import acl_cfg_pkg::*;
(
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,

  input  logic [31:0] bist_status,
  output logic        tap_bist_start
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t  state;
  tap_state_t  state_next;
  logic [3:0]  instruction;
  logic [3:0]  ir_shift;
  logic [31:0] dr_shift;
  logic [31:0] status_seen;
  logic        select_idcode;
  logic        select_status;
  logic        select_bist_ctrl;
  logic        long_register;
  logic [3:0]  version;

  // controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // instruction register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= IR_CAPTURE;
    end else begin
      case (state)
        CAPTURE_IR: ir_shift <= IR_CAPTURE;
        SHIFT_IR:   ir_shift <= {tdi, ir_shift[3:1]};
        default: begin
        end
      endcase
    end
  end

  // instruction update on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IR_IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET: instruction <= IR_IDCODE;
        UPDATE_IR:        instruction <= ir_shift;
        default: begin
        end
      endcase
    end
  end

  assign select_idcode    = (instruction == IR_IDCODE);
  assign select_status    = (instruction == IR_BIST_STATUS);
  assign select_bist_ctrl = (instruction == IR_BIST_CTRL);
  assign long_register    = select_idcode || select_status;

  // IDCODE version bits, each from a tie pair that metal can swap
  acl_metal_tie #(.VALUE(IDCODE_VERSION[0])) u_version0 (.value(version[0]));
  acl_metal_tie #(.VALUE(IDCODE_VERSION[1])) u_version1 (.value(version[1]));
  acl_metal_tie #(.VALUE(IDCODE_VERSION[2])) u_version2 (.value(version[2]));
  acl_metal_tie #(.VALUE(IDCODE_VERSION[3])) u_version3 (.value(version[3]));

  // BIST status, quasi-static in the core domain
  acl_sync #(.WIDTH(32)) u_status_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (bist_status),
    .q     (status_seen)
  );

  // data registers, 32 or 1 bits
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= '0;
    end else begin
      case (state)
        CAPTURE_DR: begin
          if (select_idcode) begin
            dr_shift <= {version, IDCODE_FIXED};
          end else if (select_status) begin
            dr_shift <= status_seen;
          end else begin
            dr_shift[0] <= 1'b0;
          end
        end

        SHIFT_DR: begin
          if (long_register) begin
            dr_shift <= {tdi, dr_shift[31:1]};
          end else begin
            dr_shift[0] <= tdi;
          end
        end

        default: begin
        end
      endcase
    end
  end

  // BIST start, one tck cycle from the falling edge in Update-DR
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_bist_start <= 1'b0;
    end else begin
      tap_bist_start <= (state == UPDATE_DR) && select_bist_ctrl && dr_shift[0];
    end
  end

  // test data out and its pad enable on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo    <= 1'b0;
      tdo_en <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo    <= ir_shift[0];
      tdo_en <= 1'b1;
    end else if (state == SHIFT_DR) begin
      tdo    <= dr_shift[0];
      tdo_en <= 1'b1;
    end else begin
      tdo    <= 1'b0;
      tdo_en <= 1'b0;
    end
  end

endmodule
