module flx_converter
  import flx_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      ctl_convert,
  input  logic [DEAD_W-1:0]                         ctl_dead_time,
  output logic                                      busy,
  output logic [BANKS-1:0]                          bank_read,
  output logic [BANK_ADDR_W-1:0]                    read_address,
  input  logic [BANKS-1:0][COUNT_W+SUM_W-1:0]        bank_totals,
  output logic [ADDR_W-ADDR_W/2-1:0]                lookup_row,
  input  logic [2**(ADDR_W/2)-1:0]                  row_bits,
  output logic                                      clear,
  output logic                                      sts_done,
  output logic                                      res_valid,
  output logic [INDEX_W-1:0]                        res_index,
  output logic [LINK_W-1:0]                         res_flux
);

  localparam int LANE_W = $clog2(LANES);
  localparam int BANK_W = $clog2(BANKS);
  localparam int COLUMN_W = ADDR_W / 2;

  logic              start;
  logic [DEAD_W-1:0] dead_time;
  logic              active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start <= 1'b0;
      dead_time <= '0;
    end else begin
      start <= ctl_convert;
      dead_time <= ctl_dead_time;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (clear) begin
      active <= 1'b0;
    end
  end

  assign busy = start | active;

  // bank reads in pixel order
  logic               reading;
  logic [INDEX_W-1:0] read_group;
  logic [ADDR_W-1:0]  read_base;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_group <= '0;
    end else begin
      if (start) begin
        reading <= 1'b1;
      end else if (reading && &read_group) begin
        reading <= 1'b0;
      end
      if (reading) begin
        read_group <= read_group + 1'b1;
      end
    end
  end

  assign read_base = ADDR_W'(read_group) << LANE_W;
  assign read_address = read_base[ADDR_W-1:BANK_W];
  assign lookup_row = read_base[ADDR_W-1:COLUMN_W];

  // the lanes of a group take consecutive banks
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    assign bank_read[b] = reading & ((BANK_W'(b) & ~BANK_W'(LANES - 1)) == read_base[BANK_W-1:0]);
  end

  // read data, masked by the valid bits
  logic                          data_valid;
  logic [COLUMN_W-1:0]           data_column;
  logic                          lane_valid;
  logic [LANES-1:0][COUNT_W-1:0] lane_count;
  logic [LANES-1:0][SUM_W-1:0]   lane_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      data_column <= '0;
      lane_valid <= 1'b0;
    end else begin
      data_valid <= reading;
      data_column <= read_base[COLUMN_W-1:0];
      lane_valid <= data_valid;
    end
  end

  for (genvar i = 0; i < LANES; i++) begin : g_load
    logic [COUNT_W+SUM_W-1:0] totals;
    logic                     written;

    assign totals = bank_totals[data_column[BANK_W-1:0] | BANK_W'(i)];
    assign written = data_valid & row_bits[data_column | COLUMN_W'(i)];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_count[i] <= '0;
        lane_sum[i] <= '0;
      end else begin
        lane_count[i] <= written ? totals[SUM_W +: COUNT_W] : '0;
        lane_sum[i] <= written ? totals[SUM_W-1:0] : '0;
      end
    end
  end

  // divider lanes
  logic [LANES-1:0]             lane_done;
  logic [LANES-1:0][FLUX_W-1:0] lane_flux;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    flx_divider_lane u_lane (
      .clk          (clk),
      .rst_n        (rst_n),
      .in_valid     (lane_valid),
      .in_count     (lane_count[i]),
      .in_sum       (lane_sum[i]),
      .in_dead_time (dead_time),
      .out_valid    (lane_done[i]),
      .out_flux     (lane_flux[i])
    );
  end

  // result link, lanes run in lockstep so lane 0 marks every result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_index <= '1;
      res_flux <= '0;
    end else begin
      res_valid <= lane_done[0];
      res_flux <= lane_flux;
      if (lane_done[0]) begin
        res_index <= res_index + 1'b1;
      end
    end
  end

  // clear the valid array as the last result leaves
  assign clear = res_valid & &res_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_done <= 1'b0;
    end else begin
      sts_done <= clear;
    end
  end

endmodule
