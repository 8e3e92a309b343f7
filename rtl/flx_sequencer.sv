module flx_sequencer
  import flx_pkg::*;
#(
  parameter int CYCLE_W = 16
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 frame_start,
  input  logic                 frame_end,
  input  logic [3:0]           enable_setting,
  input  logic [DEAD_W-1:0]    dead_time_setting,
  input  logic [4:0]           clear_request,
  input  logic [3:0]           quadrant_hold,
  input  logic                 buffer_hold,
  input  logic                 stream_hold,
  input  logic [3:0]           quadrant_idle,
  input  logic [3:0]           quadrant_done,
  input  logic                 writer_last,
  input  logic [1:0]           reader_release,
  output logic [3:0]           ctl_enable,
  output logic                 ctl_flush,
  output logic [DEAD_W-1:0]    ctl_dead_time,
  output logic [3:0]           ctl_convert,
  output logic [3:0]           ctl_clear,
  output logic [3:0]           frame_enable,
  output logic                 fill_start,
  output logic                 buffer_taken,
  output logic                 write_buffer,
  output logic [1:0]           buffer_full,
  output logic [1:0]           state,
  output logic [COUNTER_W-1:0] frames,
  output logic [COUNTER_W-1:0] overruns,
  output logic [15:0]          early_starts,
  output logic [15:0]          late_ends,
  output logic [CYCLE_W-1:0]   convert_cycles,
  output logic                 gate_en_q0_reg,
  output logic                 gate_en_q1_reg,
  output logic                 gate_en_q2_reg,
  output logic                 gate_en_q3_reg,
  output logic                 gate_en_fb_reg
);

  localparam int DRAIN_CYCLES = 16;

  typedef enum logic [1:0] {
    WAIT    = 2'd0,
    RUN     = 2'd1,
    DRAIN   = 2'd2,
    CONVERT = 2'd3
  } state_t;

  state_t current;

  logic                            start_strobe;
  logic                            end_strobe;
  logic                            pending;
  logic [$clog2(DRAIN_CYCLES)-1:0] drain_count;
  logic [3:0]                      done;
  logic                            written;
  logic [CYCLE_W-1:0]              convert_count;

  // frame strobe port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_strobe <= 1'b0;
      end_strobe   <= 1'b0;
    end else begin
      start_strobe <= frame_start;
      end_strobe   <= frame_end;
    end
  end

  // transitions
  logic begin_frame;
  logic finish_frame;
  logic begin_convert;
  logic finish_convert;
  logic all_idle;
  logic all_done;

  assign all_idle = &(quadrant_idle | ~frame_enable);
  assign all_done = &(done | ~frame_enable);

  // a start inside the hold after a core reset is refused, because the event sides of the
  // fifos leave reset and enable later than the core and would drop the frame's first events
  assign begin_frame = current == WAIT && (start_strobe || pending) && !buffer_hold;
  assign finish_frame = current == RUN && end_strobe;
  assign begin_convert = current == DRAIN && drain_count == '0 && all_idle;
  assign finish_convert = current == CONVERT && written && all_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current <= WAIT;
    end else if (begin_frame) begin
      current <= RUN;
    end else if (finish_frame) begin
      current <= DRAIN;
    end else if (begin_convert) begin
      current <= CONVERT;
    end else if (finish_convert) begin
      current <= WAIT;
    end
  end

  assign state = current;

  // early frame start held for the next wait
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (begin_frame) begin
      pending <= 1'b0;
    end else if (start_strobe && (current == DRAIN || current == CONVERT)) begin
      pending <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_flush <= 1'b1;
    end else if (begin_frame) begin
      ctl_flush <= 1'b0;
    end
  end

  // settings
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_enable    <= 4'hf;
      ctl_dead_time <= '0;
    end else if (finish_frame) begin
      ctl_enable    <= enable_setting;
      ctl_dead_time <= dead_time_setting;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_enable <= 4'hf;
    end else if (begin_frame) begin
      frame_enable <= ctl_enable;
    end
  end

  // drain
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_count <= '0;
    end else if (finish_frame) begin
      drain_count <= '1;
    end else if (current == DRAIN && drain_count != '0) begin
      drain_count <= drain_count - 1'b1;
    end
  end

  // conversion start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_convert <= '0;
      fill_start  <= 1'b0;
    end else begin
      ctl_convert <= begin_convert ? frame_enable : 4'h0;
      fill_start  <= begin_convert && frame_enable == 4'h0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_taken <= 1'b0;
    end else if (begin_convert) begin
      buffer_taken <= !buffer_full[write_buffer];
    end
  end

  // conversion end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= '0;
    end else if (begin_frame) begin
      done <= '0;
    end else if (current == CONVERT) begin
      done <= done | quadrant_done;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= 1'b0;
    end else if (begin_convert) begin
      written <= 1'b0;
    end else if (current == CONVERT && writer_last) begin
      written <= 1'b1;
    end
  end

  // conversion length
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      convert_count <= '0;
    end else if (begin_convert) begin
      convert_count <= CYCLE_W'(1);
    end else if (current == CONVERT && !written) begin
      convert_count <= convert_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      convert_cycles <= '0;
    end else if (current == CONVERT && !written && writer_last) begin
      convert_cycles <= convert_count;
    end
  end

  // frame buffers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_buffer <= 1'b0;
    end else if (finish_convert && buffer_taken) begin
      write_buffer <= !write_buffer;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        buffer_full[b] <= 1'b0;
      end else if (finish_convert && buffer_taken && write_buffer == 1'(b)) begin
        buffer_full[b] <= 1'b1;
      end else if (reader_release[b]) begin
        buffer_full[b] <= 1'b0;
      end
    end
  end

  // counter clears from the register file, which hold each request for two cycles
  logic [4:0] clear_seen;
  logic [4:0] clear_edge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_seen <= '0;
    end else begin
      clear_seen <= clear_request;
    end
  end

  assign clear_edge = clear_request & ~clear_seen;

  // frame counters
  logic early_event;
  logic late_event;

  assign early_event = start_strobe && (current == RUN || pending || buffer_hold);
  assign late_event = end_strobe && current != RUN;

  always_ff @(posedge clk) begin
    if (!rst_n || clear_edge[4]) begin
      frames   <= '0;
      overruns <= '0;
    end else if (finish_convert) begin
      if (buffer_taken) begin
        frames <= frames + 1'b1;
      end else begin
        overruns <= overruns + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear_edge[4]) begin
      early_starts <= '0;
    end else if (early_event && early_starts != '1) begin
      early_starts <= early_starts + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear_edge[4]) begin
      late_ends <= '0;
    end else if (late_event && late_ends != '1) begin
      late_ends <= late_ends + 1'b1;
    end
  end

  // gate enables
  // nothing may follow these flops, because each must meet setup at its gate's early clock arrival
  logic [3:0] quadrant_open;
  logic       buffer_open;

  for (genvar q = 0; q < 4; q++) begin : g_open
    assign quadrant_open[q] = quadrant_hold[q] || ctl_flush || (current != WAIT && frame_enable[q] && !done[q]);
  end

  assign buffer_open = buffer_hold || stream_hold || begin_convert || current == CONVERT || buffer_full != 2'b00;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gate_en_q0_reg <= 1'b1;
      gate_en_q1_reg <= 1'b1;
      gate_en_q2_reg <= 1'b1;
      gate_en_q3_reg <= 1'b1;
      gate_en_fb_reg <= 1'b1;
    end else begin
      gate_en_q0_reg <= quadrant_open[0];
      gate_en_q1_reg <= quadrant_open[1];
      gate_en_q2_reg <= quadrant_open[2];
      gate_en_q3_reg <= quadrant_open[3];
      gate_en_fb_reg <= buffer_open;
    end
  end

  // quadrant counter clears wait for a clock edge that passes the gate
  logic [3:0] clear_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_pending <= '0;
      ctl_clear     <= '0;
    end else begin
      clear_pending <= clear_edge[3:0] | (clear_pending & ~quadrant_open);
      ctl_clear     <= clear_pending & quadrant_open;
    end
  end

endmodule
