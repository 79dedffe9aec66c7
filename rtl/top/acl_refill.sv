// Refill requests for the policers, one every 16 cycles in turn
module acl_refill (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       refill_enable,
  input  logic       clear_done,
  input  logic       bist_stop,

  output logic       request,
  output logic [7:0] policer,
  input  logic       grant
);

  logic [3:0] interval;
  logic       pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interval <= '0;
    end else begin
      interval <= interval + 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (!refill_enable || !clear_done || bist_stop) begin
      pending <= 1'b0;
    end else if (interval == 4'hf) begin
      pending <= 1'b1;
    end else if (grant) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      policer <= '0;
    end else if (grant) begin
      policer <= policer + 8'd1;
    end
  end

  assign request = pending;

  grant_needs_request: assert property (@(posedge clk) disable iff (!rst_n)
    grant |-> pending);

endmodule
