module flx_quadrant_counters
  import flx_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 ctl_clear,
  input  logic                 issued,
  input  logic                 stalled,
  input  logic [3:0]           drops,
  output logic [COUNTER_W-1:0] sts_events,
  output logic [COUNTER_W-1:0] sts_stalls,
  output logic [COUNTER_W-1:0] sts_drops
);

  logic clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear <= 1'b0;
    end else begin
      clear <= ctl_clear;
    end
  end

  // a clear wins over an increment in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      sts_events <= '0;
      sts_stalls <= '0;
      sts_drops <= '0;
    end else begin
      sts_events <= sts_events + COUNTER_W'(issued);
      sts_stalls <= sts_stalls + COUNTER_W'(stalled);
      sts_drops <= sts_drops + COUNTER_W'(drops);
    end
  end

endmodule
