module flx_quadrant
  import flx_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       core_rst_n,
  input  logic                       evt_clk,
  input  logic                       evt_rst_n,
  input  logic                       evt_valid,
  input  logic [ADDR_W-1:0]          evt_addr,
  input  logic [TIME_W-1:0]          evt_time,
  input  logic                       ctl_enable,
  input  logic                       ctl_flush,
  input  logic [DEAD_W-1:0]          ctl_dead_time,
  input  logic                       ctl_convert,
  input  logic                       ctl_clear,
  output logic                       sts_idle,
  output logic                       sts_done,
  output logic [COUNTER_W-1:0]       sts_events,
  output logic [COUNTER_W-1:0]       sts_stalls,
  output logic [COUNTER_W-1:0]       sts_drops,
  output logic                       res_valid,
  output logic [INDEX_W-1:0]         res_index,
  output logic [LINK_W-1:0]          res_flux,
  input  logic                       scan_en,
  input  logic [QUADRANT_CHAINS-1:0] scan_in,
  output logic [QUADRANT_CHAINS-1:0] scan_out
);

  localparam int ROW_W = ADDR_W - ADDR_W / 2;
  localparam int COLUMNS = 2**(ADDR_W / 2);
  localparam int TOTALS_W = COUNT_W + SUM_W;
  localparam int STATE_W = TOTALS_W + TIME_W;

  // event fifo
  logic              empty;
  logic              head_valid;
  logic [ADDR_W-1:0] head_pixel;
  logic [TIME_W-1:0] head_time;
  logic              pop;
  logic [3:0]        drops;

  flx_event_fifo u_event_fifo (
    .evt_clk    (evt_clk),
    .evt_rst_n  (evt_rst_n),
    .evt_valid  (evt_valid),
    .evt_addr   (evt_addr),
    .evt_time   (evt_time),
    .enable     (ctl_enable),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .pop        (pop),
    .empty      (empty),
    .head_valid (head_valid),
    .head_pixel (head_pixel),
    .head_time  (head_time),
    .drops      (drops)
  );

  // read-modify-write pipeline
  logic [BANKS-1:0]               pipe_read;
  logic [BANKS-1:0]               pipe_write;
  logic [BANK_ADDR_W-1:0]         pipe_read_address;
  logic [BANK_ADDR_W-1:0]         pipe_write_address;
  logic [WORD_W-1:0]              write_data;
  logic [BANKS-1:0][WORD_W-1:0]   bank_rdata;
  logic [BANKS-1:0][STATE_W-1:0]  bank_state;
  logic [BANKS-1:0][TOTALS_W-1:0] bank_totals;
  logic [ROW_W-1:0]               pipe_row;
  logic [COLUMNS-1:0]             row_bits;
  logic                           set_valid;
  logic [ADDR_W-1:0]              set_pixel;
  logic                           issued;
  logic                           stalled;
  logic                           pipe_busy;
  logic                           convert_busy;

  flx_rmw_pipe u_rmw_pipe (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .ctl_flush     (ctl_flush),
    .hold          (convert_busy),
    .head_valid    (head_valid),
    .head_pixel    (head_pixel),
    .head_time     (head_time),
    .pop           (pop),
    .bank_read     (pipe_read),
    .bank_write    (pipe_write),
    .read_address  (pipe_read_address),
    .write_address (pipe_write_address),
    .write_data    (write_data),
    .bank_state    (bank_state),
    .lookup_row    (pipe_row),
    .row_bits      (row_bits),
    .set_valid     (set_valid),
    .set_pixel     (set_pixel),
    .issued        (issued),
    .stalled       (stalled),
    .busy          (pipe_busy)
  );

  // converter and divider lanes
  logic [BANKS-1:0]       convert_read;
  logic [BANK_ADDR_W-1:0] convert_address;
  logic [ROW_W-1:0]       convert_row;
  logic                   clear;

  flx_converter u_converter (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .ctl_convert   (ctl_convert),
    .ctl_dead_time (ctl_dead_time),
    .busy          (convert_busy),
    .bank_read     (convert_read),
    .read_address  (convert_address),
    .bank_totals   (bank_totals),
    .lookup_row    (convert_row),
    .row_bits      (row_bits),
    .clear         (clear),
    .sts_done      (sts_done),
    .res_valid     (res_valid),
    .res_index     (res_index),
    .res_flux      (res_flux)
  );

  // valid array, looked up by the pipeline or by the converter
  logic [ROW_W-1:0] lookup_row;

  assign lookup_row = convert_busy ? convert_row : pipe_row;

  flx_valid_array u_valid_array (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .set        (set_valid),
    .set_pixel  (set_pixel),
    .clear      (clear),
    .lookup_row (lookup_row),
    .row_bits   (row_bits)
  );

  // banks
  logic [BANKS-1:0]                  bank_enable;
  logic [BANKS-1:0][BANK_ADDR_W-1:0] bank_address;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_port
    assign bank_enable[b] = pipe_read[b] | pipe_write[b] | convert_read[b];
    assign bank_address[b] = pipe_write[b] ? pipe_write_address : (convert_busy ? convert_address : pipe_read_address);
    assign bank_state[b] = bank_rdata[b][STATE_W-1:0];
    assign bank_totals[b] = bank_rdata[b][STATE_W-1:TIME_W];
  end

  flx_sram_256x64 u_bank0 (
    .clk    (core_clk),
    .enable (bank_enable[0]),
    .write  (pipe_write[0]),
    .addr   (bank_address[0]),
    .wdata  (write_data),
    .rdata  (bank_rdata[0])
  );

  flx_sram_256x64 u_bank1 (
    .clk    (core_clk),
    .enable (bank_enable[1]),
    .write  (pipe_write[1]),
    .addr   (bank_address[1]),
    .wdata  (write_data),
    .rdata  (bank_rdata[1])
  );

  flx_sram_256x64 u_bank2 (
    .clk    (core_clk),
    .enable (bank_enable[2]),
    .write  (pipe_write[2]),
    .addr   (bank_address[2]),
    .wdata  (write_data),
    .rdata  (bank_rdata[2])
  );

  flx_sram_256x64 u_bank3 (
    .clk    (core_clk),
    .enable (bank_enable[3]),
    .write  (pipe_write[3]),
    .addr   (bank_address[3]),
    .wdata  (write_data),
    .rdata  (bank_rdata[3])
  );

  // status
  flx_quadrant_counters u_counters (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .ctl_clear  (ctl_clear),
    .issued     (issued),
    .stalled    (stalled),
    .drops      (drops),
    .sts_events (sts_events),
    .sts_stalls (sts_stalls),
    .sts_drops  (sts_drops)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      sts_idle <= 1'b1;
    end else begin
      sts_idle <= empty & !pipe_busy & !convert_busy;
    end
  end

  // scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
