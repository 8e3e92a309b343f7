module flx_reset_ctrl (
  input  logic       core_clk,
  input  logic       cfg_clk,
  input  logic       out_clk,
  input  logic       core_rst_n,
  input  logic       cfg_rst_n,
  input  logic       evt_n_rst_n,
  input  logic       evt_s_rst_n,
  input  logic       out_rst_n,
  output logic       core_domain_rst_n,
  output logic       cfg_domain_rst_n,
  output logic       out_domain_rst_n,
  output logic [3:0] quadrant_hold,
  output logic       buffer_hold
);

  localparam int HOLD_CYCLES = 32;
  localparam int HOLD_W = $clog2(HOLD_CYCLES);

  logic core_sync_n;
  logic north_sync_n;
  logic south_sync_n;

  // synchronizers
  flx_reset_sync u_core_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_sync_n)
  );

  flx_reset_sync u_north_sync (
    .clk       (core_clk),
    .rst_n_in  (evt_n_rst_n),
    .rst_n_out (north_sync_n)
  );

  flx_reset_sync u_south_sync (
    .clk       (core_clk),
    .rst_n_in  (evt_s_rst_n),
    .rst_n_out (south_sync_n)
  );

  flx_reset_sync u_cfg_sync (
    .clk       (cfg_clk),
    .rst_n_in  (cfg_rst_n),
    .rst_n_out (cfg_domain_rst_n)
  );

  flx_reset_sync u_out_sync (
    .clk       (out_clk),
    .rst_n_in  (out_rst_n),
    .rst_n_out (out_domain_rst_n)
  );

  // one register for the partitions and the top alike, so that every core flop leaves reset in one cycle
  always_ff @(posedge core_clk) begin
    core_domain_rst_n <= core_sync_n;
  end

  // gate hold after each reset
  logic              north_reset;
  logic              south_reset;
  logic              core_reset;
  logic [HOLD_W-1:0] north_count;
  logic [HOLD_W-1:0] south_count;
  logic [HOLD_W-1:0] core_count;
  logic              north_hold;
  logic              south_hold;

  assign core_reset = !core_sync_n;
  assign north_reset = core_reset || !north_sync_n;
  assign south_reset = core_reset || !south_sync_n;

  always_ff @(posedge core_clk) begin
    if (north_reset) begin
      north_count <= HOLD_W'(HOLD_CYCLES - 1);
      north_hold  <= 1'b1;
    end else begin
      if (north_count != '0) begin
        north_count <= north_count - 1'b1;
      end
      north_hold <= north_count != '0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (south_reset) begin
      south_count <= HOLD_W'(HOLD_CYCLES - 1);
      south_hold  <= 1'b1;
    end else begin
      if (south_count != '0) begin
        south_count <= south_count - 1'b1;
      end
      south_hold <= south_count != '0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      core_count  <= HOLD_W'(HOLD_CYCLES - 1);
      buffer_hold <= 1'b1;
    end else begin
      if (core_count != '0) begin
        core_count <= core_count - 1'b1;
      end
      buffer_hold <= core_count != '0;
    end
  end

  assign quadrant_hold = {south_hold, south_hold, north_hold, north_hold};

endmodule
