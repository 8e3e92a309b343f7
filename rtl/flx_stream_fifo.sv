module flx_stream_fifo
  import flx_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    write_clk,
  input  logic                    push,
  input  logic [FRAME_WORD_W-1:0] push_data,
  output logic                    full,
  output logic                    hold,
  input  logic                    out_clk,
  input  logic                    out_rst_n,
  output logic [63:0]             axis_tdata,
  output logic                    axis_tvalid,
  output logic                    axis_tlast,
  output logic                    axis_tuser,
  input  logic                    axis_tready
);

  localparam int DEPTH = 4;
  localparam int POINTER_W = $clog2(DEPTH) + 1;
  localparam int BEAT_W = $clog2(2 * FRAME_WORDS);
  localparam int BEAT_DATA_W = FRAME_WORD_W / 2;

  logic core_request;
  logic core_request_sync;
  logic core_ack;
  logic core_ack_sync;
  logic out_request;
  logic out_request_sync;
  logic out_ack;
  logic out_ack_sync;
  logic write_rst_n;

  logic [FRAME_WORD_W-1:0] storage [DEPTH];
  logic [POINTER_W-1:0]    write_pointer;
  logic [POINTER_W-1:0]    write_gray;
  logic [POINTER_W-1:0]    write_gray_sync;
  logic [POINTER_W-1:0]    read_pointer;
  logic [POINTER_W-1:0]    read_gray;
  logic [POINTER_W-1:0]    read_gray_sync;

  // reset handshakes on the ungated core clock
  // a reset of either side holds the write side in reset until the out side has cleared its read
  // pointer and seen the request withdrawn, so both pointers restart from zero whatever the reset length
  flx_sync u_core_ack_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (core_ack),
    .q     (core_ack_sync)
  );

  flx_sync u_out_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (out_request),
    .q     (out_request_sync)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_request <= 1'b1;
    end else if (core_ack_sync) begin
      core_request <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      out_ack     <= 1'b0;
      write_rst_n <= 1'b0;
    end else begin
      out_ack     <= out_request_sync;
      write_rst_n <= !(core_request || core_ack_sync || out_ack);
    end
  end

  assign hold = !write_rst_n;

  // write side on the gated frame-buffer clock
  logic [POINTER_W-1:0] write_next;

  assign write_next = write_pointer + 1'b1;

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (push) begin
      write_pointer <= write_next;
      write_gray    <= write_next ^ (write_next >> 1);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    always_ff @(posedge write_clk) begin
      if (!write_rst_n) begin
        storage[i] <= '0;
      end else if (push && write_pointer[POINTER_W-2:0] == i) begin
        storage[i] <= push_data;
      end
    end
  end

  flx_sync #(
    .WIDTH (POINTER_W)
  ) u_read_pointer_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  assign full = write_gray == {~read_gray_sync[POINTER_W-1:POINTER_W-2], read_gray_sync[POINTER_W-3:0]};

  // out side
  flx_sync u_core_request_sync (
    .clk   (out_clk),
    .rst_n (out_rst_n),
    .d     (core_request),
    .q     (core_request_sync)
  );

  flx_sync u_out_ack_sync (
    .clk   (out_clk),
    .rst_n (out_rst_n),
    .d     (out_ack),
    .q     (out_ack_sync)
  );

  flx_sync #(
    .WIDTH (POINTER_W)
  ) u_write_pointer_sync (
    .clk   (out_clk),
    .rst_n (out_rst_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  always_ff @(posedge out_clk) begin
    if (!out_rst_n) begin
      core_ack <= 1'b0;
    end else begin
      core_ack <= core_request_sync;
    end
  end

  always_ff @(posedge out_clk) begin
    if (!out_rst_n) begin
      out_request <= 1'b1;
    end else if (out_ack_sync) begin
      out_request <= 1'b0;
    end
  end

  // beat selection
  logic                    blocked;
  logic                    load;
  logic                    available;
  logic                    take;
  logic                    pad;
  logic [BEAT_W-1:0]       beat;
  logic [FRAME_WORD_W-1:0] entry;
  logic [BEAT_DATA_W-1:0]  beat_data;
  logic [POINTER_W-1:0]    read_next;

  assign blocked = core_request_sync || out_request || out_ack_sync;
  assign load = !axis_tvalid || axis_tready;
  assign available = !blocked && !pad && write_gray_sync != read_gray;
  assign take = load && available;
  assign read_next = read_pointer + 1'b1;
  assign entry = storage[read_pointer[POINTER_W-2:0]];
  assign beat_data = beat[0] ? entry[FRAME_WORD_W-1:BEAT_DATA_W] : entry[BEAT_DATA_W-1:0];

  always_ff @(posedge out_clk) begin
    if (!out_rst_n || core_request_sync) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else if (take && beat[0]) begin
      read_pointer <= read_next;
      read_gray    <= read_next ^ (read_next >> 1);
    end
  end

  // after a core reset the frame on the port is finished with zero beats
  always_ff @(posedge out_clk) begin
    if (!out_rst_n) begin
      pad <= 1'b0;
    end else if (pad && load && beat == '1) begin
      pad <= 1'b0;
    end else if (core_request_sync && beat != '0) begin
      pad <= 1'b1;
    end
  end

  // stream port registers
  always_ff @(posedge out_clk) begin
    if (!out_rst_n) begin
      axis_tvalid <= 1'b0;
      axis_tdata  <= '0;
      axis_tlast  <= 1'b0;
      axis_tuser  <= 1'b0;
      beat        <= '0;
    end else if ((pad && load) || take) begin
      axis_tvalid <= 1'b1;
      axis_tdata  <= beat_data & {BEAT_DATA_W{!pad}};
      axis_tlast  <= beat == '1;
      axis_tuser  <= beat == '0;
      beat        <= beat + 1'b1;
    end else if (load) begin
      axis_tvalid <= 1'b0;
    end
  end

endmodule
