// AHB-Lite configuration slave, fabric side of the configuration bridge.
// ID and STATUS are answered here with no wait state. Every other aligned word
// access is passed to the core domain as a four-phase request, and the data
// phase waits with hreadyout low until the synchronized acknowledge returns. A new
// request starts only while the acknowledge is seen low, and a core that is seen
// in reset ends the transfer with the two-cycle ERROR response.
module acl_ahb_slave
  import acl_cfg_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  output logic        bridge_req,
  output logic        bridge_write,
  output logic [15:0] bridge_addr,
  output logic [31:0] bridge_wdata,
  input  logic        bridge_ack,
  input  logic        bridge_err,
  input  logic [31:0] bridge_rdata,

  input  logic        core_in_reset,
  input  logic        status_initialized,
  input  logic        status_bist_running,
  input  logic        status_bist_done,
  input  logic        status_bist_fail
);

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_START,
    PHASE_WAIT,
    PHASE_ERROR1,
    PHASE_ERROR2
  } phase_t;

  phase_t      phase;
  phase_t      phase_next;
  logic        ack_sync;
  logic [1:0]  ack_settle;
  logic        ack_seen;
  logic        core_reset_seen;
  logic        initialized_seen;
  logic        bist_running_seen;
  logic        bist_done_seen;
  logic        bist_fail_seen;
  logic [31:0] status_word;
  logic        address_phase;
  logic        word_access;
  logic        fabric_register;
  logic        request_start;
  logic        request_end;
  logic        load_read_data;
  logic [31:0] read_data;
  logic [15:0] pending_addr;
  logic        pending_write;

  // acknowledge
  // It counts as high until the synchronizer holds a sample taken after
  // hresetn, so the first request waits until the acknowledge of a transfer cut
  // by the reset is seen low.
  acl_sync #(.WIDTH(1)) u_ack_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (bridge_ack),
    .q     (ack_sync)
  );

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      ack_settle <= '0;
    end else begin
      ack_settle <= {ack_settle[0], 1'b1};
    end
  end

  assign ack_seen = ack_sync || !ack_settle[1];

  // core state, tracked through hresetn
  // These synchronizers have no reset so that STATUS and the core-in-reset flag
  // are correct in the first cycle after hresetn.
  acl_sync #(.WIDTH(5)) u_status_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     ({core_in_reset, status_initialized, status_bist_running, status_bist_done, status_bist_fail}),
    .q     ({core_reset_seen, initialized_seen, bist_running_seen, bist_done_seen, bist_fail_seen})
  );

  always_comb begin
    status_word = '0;
    status_word[STATUS_INITIALIZED]  = initialized_seen;
    status_word[STATUS_CORE_RESET]   = core_reset_seen;
    status_word[STATUS_BIST_RUNNING] = bist_running_seen;
    status_word[STATUS_BIST_DONE]    = bist_done_seen;
    status_word[STATUS_BIST_FAIL]    = bist_fail_seen;
  end

  // address phase decode
  assign address_phase   = hsel && hready && htrans[1] && hreadyout;
  assign word_access     = (hsize == 3'b010) && (haddr[1:0] == 2'b00);
  assign fabric_register = (haddr == ADDR_ID) || (haddr == ADDR_STATUS);

  // data phase sequence
  always_comb begin
    phase_next     = phase;
    request_start  = 1'b0;
    request_end    = 1'b0;
    load_read_data = 1'b0;
    read_data      = bridge_rdata;

    case (phase)
      PHASE_START: begin
        if (core_reset_seen) begin
          phase_next = PHASE_ERROR1;
        end else if (!ack_seen) begin
          phase_next    = PHASE_WAIT;
          request_start = 1'b1;
        end
      end

      PHASE_WAIT: begin
        if (ack_seen) begin
          request_end = 1'b1;
          if (bridge_err) begin
            phase_next = PHASE_ERROR1;
          end else begin
            phase_next     = PHASE_IDLE;
            load_read_data = !bridge_write;
          end
        end else if (core_reset_seen) begin
          request_end = 1'b1;
          phase_next  = PHASE_ERROR1;
        end
      end

      PHASE_ERROR1: begin
        phase_next = PHASE_ERROR2;
      end

      default: begin
        phase_next = PHASE_IDLE;
        if (address_phase) begin
          if (!word_access || (fabric_register && hwrite)) begin
            phase_next = PHASE_ERROR1;
          end else if (fabric_register) begin
            load_read_data = 1'b1;
            read_data      = haddr[2] ? status_word : ID_VALUE;
          end else if (core_reset_seen) begin
            phase_next = PHASE_ERROR1;
          end else begin
            phase_next = PHASE_START;
          end
        end
      end
    endcase
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      phase      <= PHASE_IDLE;
      hreadyout  <= 1'b1;
      hresp      <= 1'b0;
      bridge_req <= 1'b0;
    end else begin
      phase     <= phase_next;
      hreadyout <= (phase_next == PHASE_IDLE) || (phase_next == PHASE_ERROR2);
      hresp     <= (phase_next == PHASE_ERROR1) || (phase_next == PHASE_ERROR2);

      if (request_start) begin
        bridge_req <= 1'b1;
      end else if (request_end) begin
        bridge_req <= 1'b0;
      end
    end
  end

  // address of the transfer in its data phase
  always_ff @(posedge hclk) begin
    if (address_phase) begin
      pending_addr  <= haddr;
      pending_write <= hwrite;
    end
  end

  // bridge holding registers, stable while bridge_req is high
  always_ff @(posedge hclk) begin
    if (request_start) begin
      bridge_addr  <= pending_addr;
      bridge_write <= pending_write;
      bridge_wdata <= hwdata;
    end
  end

  always_ff @(posedge hclk) begin
    if (load_read_data) begin
      hrdata <= read_data;
    end
  end

endmodule
