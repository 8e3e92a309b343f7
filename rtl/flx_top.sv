module flx_top
  import flx_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   cfg_clk,
  input  logic                   evt_clk_n,
  input  logic                   evt_clk_s,
  input  logic                   out_clk,
  input  logic                   core_rst_n,
  input  logic                   cfg_rst_n,
  input  logic                   evt_n_rst_n,
  input  logic                   evt_s_rst_n,
  input  logic                   out_rst_n,
  input  logic                   frame_start,
  input  logic                   frame_end,
  input  logic                   q0_evt_valid,
  input  logic [ADDR_W-1:0]      q0_evt_addr,
  input  logic [TIME_W-1:0]      q0_evt_time,
  input  logic                   q1_evt_valid,
  input  logic [ADDR_W-1:0]      q1_evt_addr,
  input  logic [TIME_W-1:0]      q1_evt_time,
  input  logic                   q2_evt_valid,
  input  logic [ADDR_W-1:0]      q2_evt_addr,
  input  logic [TIME_W-1:0]      q2_evt_time,
  input  logic                   q3_evt_valid,
  input  logic [ADDR_W-1:0]      q3_evt_addr,
  input  logic [TIME_W-1:0]      q3_evt_time,
  output logic [63:0]            axis_tdata,
  output logic                   axis_tvalid,
  output logic                   axis_tlast,
  output logic                   axis_tuser,
  input  logic                   axis_tready,
  input  logic [11:0]            axil_awaddr,
  input  logic                   axil_awvalid,
  output logic                   axil_awready,
  input  logic [31:0]            axil_wdata,
  input  logic [3:0]             axil_wstrb,
  input  logic                   axil_wvalid,
  output logic                   axil_wready,
  output logic [1:0]             axil_bresp,
  output logic                   axil_bvalid,
  input  logic                   axil_bready,
  input  logic [11:0]            axil_araddr,
  input  logic                   axil_arvalid,
  output logic                   axil_arready,
  output logic [31:0]            axil_rdata,
  output logic [1:0]             axil_rresp,
  output logic                   axil_rvalid,
  input  logic                   axil_rready,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int CYCLE_W = 16;

  // resets
  logic       core_domain_rst_n;
  logic       cfg_domain_rst_n;
  logic       out_domain_rst_n;
  logic [3:0] quadrant_hold;
  logic       buffer_hold;

  flx_reset_ctrl u_reset_ctrl (
    .core_clk          (core_clk),
    .cfg_clk           (cfg_clk),
    .out_clk           (out_clk),
    .core_rst_n        (core_rst_n),
    .cfg_rst_n         (cfg_rst_n),
    .evt_n_rst_n       (evt_n_rst_n),
    .evt_s_rst_n       (evt_s_rst_n),
    .out_rst_n         (out_rst_n),
    .core_domain_rst_n (core_domain_rst_n),
    .cfg_domain_rst_n  (cfg_domain_rst_n),
    .out_domain_rst_n  (out_domain_rst_n),
    .quadrant_hold     (quadrant_hold),
    .buffer_hold       (buffer_hold)
  );

  // sequencer
  logic [3:0]                  enable_setting;
  logic [DEAD_W-1:0]           dead_time_setting;
  logic [4:0]                  clear_request;
  logic                        stream_hold;
  logic [3:0]                  sts_idle;
  logic [3:0]                  sts_done;
  logic                        writer_last;
  logic [1:0]                  released;
  logic [3:0]                  ctl_enable;
  logic                        ctl_flush;
  logic [DEAD_W-1:0]           ctl_dead_time;
  logic [3:0]                  ctl_convert;
  logic [3:0]                  ctl_clear;
  logic [3:0]                  frame_enable;
  logic                        fill_start;
  logic                        buffer_taken;
  logic                        write_buffer;
  logic [1:0]                  buffer_full;
  logic [1:0]                  state;
  logic [COUNTER_W-1:0]        frames;
  logic [COUNTER_W-1:0]        overruns;
  logic [15:0]                 early_starts;
  logic [15:0]                 late_ends;
  logic [CYCLE_W-1:0]          convert_cycles;
  logic                        gate_en_q0;
  logic                        gate_en_q1;
  logic                        gate_en_q2;
  logic                        gate_en_q3;
  logic                        gate_en_fb;

  flx_sequencer #(
    .CYCLE_W (CYCLE_W)
  ) u_sequencer (
    .clk               (core_clk),
    .rst_n             (core_domain_rst_n),
    .frame_start       (frame_start),
    .frame_end         (frame_end),
    .enable_setting    (enable_setting),
    .dead_time_setting (dead_time_setting),
    .clear_request     (clear_request),
    .quadrant_hold     (quadrant_hold),
    .buffer_hold       (buffer_hold),
    .stream_hold       (stream_hold),
    .quadrant_idle     (sts_idle),
    .quadrant_done     (sts_done),
    .writer_last       (writer_last),
    .reader_release    (released),
    .ctl_enable        (ctl_enable),
    .ctl_flush         (ctl_flush),
    .ctl_dead_time     (ctl_dead_time),
    .ctl_convert       (ctl_convert),
    .ctl_clear         (ctl_clear),
    .frame_enable      (frame_enable),
    .fill_start        (fill_start),
    .buffer_taken      (buffer_taken),
    .write_buffer      (write_buffer),
    .buffer_full       (buffer_full),
    .state             (state),
    .frames            (frames),
    .overruns          (overruns),
    .early_starts      (early_starts),
    .late_ends         (late_ends),
    .convert_cycles    (convert_cycles),
    .gate_en_q0_reg    (gate_en_q0),
    .gate_en_q1_reg    (gate_en_q1),
    .gate_en_q2_reg    (gate_en_q2),
    .gate_en_q3_reg    (gate_en_q3),
    .gate_en_fb_reg    (gate_en_fb)
  );

  // regional clock gates
  logic [3:0] quadrant_clk;
  logic       buffer_clk;

  flx_clock_gate u_gate_q0 (
    .clk         (core_clk),
    .enable      (gate_en_q0),
    .test_enable (scan_en),
    .gclk        (quadrant_clk[0])
  );

  flx_clock_gate u_gate_q1 (
    .clk         (core_clk),
    .enable      (gate_en_q1),
    .test_enable (scan_en),
    .gclk        (quadrant_clk[1])
  );

  flx_clock_gate u_gate_q2 (
    .clk         (core_clk),
    .enable      (gate_en_q2),
    .test_enable (scan_en),
    .gclk        (quadrant_clk[2])
  );

  flx_clock_gate u_gate_q3 (
    .clk         (core_clk),
    .enable      (gate_en_q3),
    .test_enable (scan_en),
    .gclk        (quadrant_clk[3])
  );

  flx_clock_gate u_gate_fb (
    .clk         (core_clk),
    .enable      (gate_en_fb),
    .test_enable (scan_en),
    .gclk        (buffer_clk)
  );

  // quadrant partitions
  logic [3:0][COUNTER_W-1:0] sts_events;
  logic [3:0][COUNTER_W-1:0] sts_stalls;
  logic [3:0][COUNTER_W-1:0] sts_drops;
  logic [3:0]                res_valid;
  logic [3:0][LINK_W-1:0]    res_flux;

  flx_quadrant u_quadrant0 (
    .core_clk      (quadrant_clk[0]),
    .core_rst_n    (core_domain_rst_n),
    .evt_clk       (evt_clk_n),
    .evt_rst_n     (evt_n_rst_n),
    .evt_valid     (q0_evt_valid),
    .evt_addr      (q0_evt_addr),
    .evt_time      (q0_evt_time),
    .ctl_enable    (ctl_enable[0]),
    .ctl_flush     (ctl_flush),
    .ctl_dead_time (ctl_dead_time),
    .ctl_convert   (ctl_convert[0]),
    .ctl_clear     (ctl_clear[0]),
    .sts_idle      (sts_idle[0]),
    .sts_done      (sts_done[0]),
    .sts_events    (sts_events[0]),
    .sts_stalls    (sts_stalls[0]),
    .sts_drops     (sts_drops[0]),
    .res_valid     (res_valid[0]),
    .res_index     (),
    .res_flux      (res_flux[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[TOP_CHAINS+0*QUADRANT_CHAINS +: QUADRANT_CHAINS]),
    .scan_out      (scan_out[TOP_CHAINS+0*QUADRANT_CHAINS +: QUADRANT_CHAINS])
  );

  flx_quadrant u_quadrant1 (
    .core_clk      (quadrant_clk[1]),
    .core_rst_n    (core_domain_rst_n),
    .evt_clk       (evt_clk_n),
    .evt_rst_n     (evt_n_rst_n),
    .evt_valid     (q1_evt_valid),
    .evt_addr      (q1_evt_addr),
    .evt_time      (q1_evt_time),
    .ctl_enable    (ctl_enable[1]),
    .ctl_flush     (ctl_flush),
    .ctl_dead_time (ctl_dead_time),
    .ctl_convert   (ctl_convert[1]),
    .ctl_clear     (ctl_clear[1]),
    .sts_idle      (sts_idle[1]),
    .sts_done      (sts_done[1]),
    .sts_events    (sts_events[1]),
    .sts_stalls    (sts_stalls[1]),
    .sts_drops     (sts_drops[1]),
    .res_valid     (res_valid[1]),
    .res_index     (),
    .res_flux      (res_flux[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[TOP_CHAINS+1*QUADRANT_CHAINS +: QUADRANT_CHAINS]),
    .scan_out      (scan_out[TOP_CHAINS+1*QUADRANT_CHAINS +: QUADRANT_CHAINS])
  );

  flx_quadrant u_quadrant2 (
    .core_clk      (quadrant_clk[2]),
    .core_rst_n    (core_domain_rst_n),
    .evt_clk       (evt_clk_s),
    .evt_rst_n     (evt_s_rst_n),
    .evt_valid     (q2_evt_valid),
    .evt_addr      (q2_evt_addr),
    .evt_time      (q2_evt_time),
    .ctl_enable    (ctl_enable[2]),
    .ctl_flush     (ctl_flush),
    .ctl_dead_time (ctl_dead_time),
    .ctl_convert   (ctl_convert[2]),
    .ctl_clear     (ctl_clear[2]),
    .sts_idle      (sts_idle[2]),
    .sts_done      (sts_done[2]),
    .sts_events    (sts_events[2]),
    .sts_stalls    (sts_stalls[2]),
    .sts_drops     (sts_drops[2]),
    .res_valid     (res_valid[2]),
    .res_index     (),
    .res_flux      (res_flux[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[TOP_CHAINS+2*QUADRANT_CHAINS +: QUADRANT_CHAINS]),
    .scan_out      (scan_out[TOP_CHAINS+2*QUADRANT_CHAINS +: QUADRANT_CHAINS])
  );

  flx_quadrant u_quadrant3 (
    .core_clk      (quadrant_clk[3]),
    .core_rst_n    (core_domain_rst_n),
    .evt_clk       (evt_clk_s),
    .evt_rst_n     (evt_s_rst_n),
    .evt_valid     (q3_evt_valid),
    .evt_addr      (q3_evt_addr),
    .evt_time      (q3_evt_time),
    .ctl_enable    (ctl_enable[3]),
    .ctl_flush     (ctl_flush),
    .ctl_dead_time (ctl_dead_time),
    .ctl_convert   (ctl_convert[3]),
    .ctl_clear     (ctl_clear[3]),
    .sts_idle      (sts_idle[3]),
    .sts_done      (sts_done[3]),
    .sts_events    (sts_events[3]),
    .sts_stalls    (sts_stalls[3]),
    .sts_drops     (sts_drops[3]),
    .res_valid     (res_valid[3]),
    .res_index     (),
    .res_flux      (res_flux[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[TOP_CHAINS+3*QUADRANT_CHAINS +: QUADRANT_CHAINS]),
    .scan_out      (scan_out[TOP_CHAINS+3*QUADRANT_CHAINS +: QUADRANT_CHAINS])
  );

  // frame writer
  logic [1:0][1:0]              word_write;
  logic [FRAME_ADDR_W-1:0]      word_address;
  logic [1:0][FRAME_WORD_W-1:0] word_data;

  flx_frame_writer u_frame_writer (
    .clk          (buffer_clk),
    .rst_n        (core_domain_rst_n),
    .res_valid    (res_valid),
    .res_flux     (res_flux),
    .frame_enable (frame_enable),
    .fill_start   (fill_start),
    .buffer_taken (buffer_taken),
    .write_buffer (write_buffer),
    .word_write   (word_write),
    .word_address (word_address),
    .word_data    (word_data),
    .last         (writer_last)
  );

  // frame buffers
  logic [1:0][1:0]                    word_read;
  logic [FRAME_ADDR_W-1:0]            read_address;
  logic [1:0][1:0][FRAME_WORD_W-1:0]  word_rdata;
  logic [1:0][1:0]                    macro_enable;
  logic [1:0][1:0][FRAME_ADDR_W-1:0]  macro_address;

  // the writer and the reader never address the same buffer
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar p = 0; p < 2; p++) begin : g_parity
      assign macro_enable[b][p] = word_write[b][p] || word_read[b][p];
      assign macro_address[b][p] = word_write[b][p] ? word_address : read_address;
    end
  end

  flx_sram_256x128 fb0_even (
    .clk    (buffer_clk),
    .enable (macro_enable[0][0]),
    .write  (word_write[0][0]),
    .addr   (macro_address[0][0]),
    .wdata  (word_data[0]),
    .rdata  (word_rdata[0][0])
  );

  flx_sram_256x128 fb0_odd (
    .clk    (buffer_clk),
    .enable (macro_enable[0][1]),
    .write  (word_write[0][1]),
    .addr   (macro_address[0][1]),
    .wdata  (word_data[1]),
    .rdata  (word_rdata[0][1])
  );

  flx_sram_256x128 fb1_even (
    .clk    (buffer_clk),
    .enable (macro_enable[1][0]),
    .write  (word_write[1][0]),
    .addr   (macro_address[1][0]),
    .wdata  (word_data[0]),
    .rdata  (word_rdata[1][0])
  );

  flx_sram_256x128 fb1_odd (
    .clk    (buffer_clk),
    .enable (macro_enable[1][1]),
    .write  (word_write[1][1]),
    .addr   (macro_address[1][1]),
    .wdata  (word_data[1]),
    .rdata  (word_rdata[1][1])
  );

  // frame reader
  logic                    push;
  logic [FRAME_WORD_W-1:0] push_data;
  logic                    fifo_full;
  logic                    reading;
  logic                    read_buffer;

  flx_frame_reader u_frame_reader (
    .clk          (buffer_clk),
    .rst_n        (core_domain_rst_n),
    .buffer_full  (buffer_full),
    .drop         (stream_hold),
    .fifo_full    (fifo_full),
    .word_rdata   (word_rdata),
    .word_read    (word_read),
    .read_address (read_address),
    .push         (push),
    .push_data    (push_data),
    .released     (released),
    .busy         (reading),
    .buffer       (read_buffer)
  );

  // stream
  flx_stream_fifo u_stream_fifo (
    .core_clk    (core_clk),
    .core_rst_n  (core_domain_rst_n),
    .write_clk   (buffer_clk),
    .push        (push),
    .push_data   (push_data),
    .full        (fifo_full),
    .hold        (stream_hold),
    .out_clk     (out_clk),
    .out_rst_n   (out_domain_rst_n),
    .axis_tdata  (axis_tdata),
    .axis_tvalid (axis_tvalid),
    .axis_tlast  (axis_tlast),
    .axis_tuser  (axis_tuser),
    .axis_tready (axis_tready)
  );

  // register interface
  flx_axil_regs #(
    .CYCLE_W (CYCLE_W)
  ) u_axil_regs (
    .clk               (cfg_clk),
    .rst_n             (cfg_domain_rst_n),
    .axil_awaddr       (axil_awaddr),
    .axil_awvalid      (axil_awvalid),
    .axil_awready      (axil_awready),
    .axil_wdata        (axil_wdata),
    .axil_wstrb        (axil_wstrb),
    .axil_wvalid       (axil_wvalid),
    .axil_wready       (axil_wready),
    .axil_bresp        (axil_bresp),
    .axil_bvalid       (axil_bvalid),
    .axil_bready       (axil_bready),
    .axil_araddr       (axil_araddr),
    .axil_arvalid      (axil_arvalid),
    .axil_arready      (axil_arready),
    .axil_rdata        (axil_rdata),
    .axil_rresp        (axil_rresp),
    .axil_rvalid       (axil_rvalid),
    .axil_rready       (axil_rready),
    .enable_setting    (enable_setting),
    .dead_time_setting (dead_time_setting),
    .clear_request     (clear_request),
    .state             (state),
    .buffer_full       (buffer_full),
    .reading           (reading),
    .read_buffer       (read_buffer),
    .enable_in_force   (ctl_enable),
    .flush             (ctl_flush),
    .frames            (frames),
    .overruns          (overruns),
    .early_starts      (early_starts),
    .late_ends         (late_ends),
    .convert_cycles    (convert_cycles),
    .events            (sts_events),
    .stalls            (sts_stalls),
    .drops             (sts_drops)
  );

  // the top's own chains are stitched after synthesis
  assign scan_out[TOP_CHAINS-1:0] = '0;

endmodule
