module flx_frame_writer
  import flx_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic [3:0]                        res_valid,
  input  logic [3:0][LINK_W-1:0]            res_flux,
  input  logic [3:0]                        frame_enable,
  input  logic                              fill_start,
  input  logic                              buffer_taken,
  input  logic                              write_buffer,
  output logic [1:0][1:0]                   word_write,
  output logic [FRAME_ADDR_W-1:0]           word_address,
  output logic [1:0][FRAME_WORD_W-1:0]      word_data,
  output logic                              last
);

  // words completed by one link step
  localparam int WORDS = LANES >= 2 ? LANES / 2 : 1;
  localparam int PAIR = 2 * FLUX_W;

  logic                   filling;
  logic                   step;
  logic                   final_step;
  logic [INDEX_W-1:0]     index;
  logic [3:0][LINK_W-1:0] flux;

  // a disabled quadrant contributes zeros, and a frame without any enabled quadrant is stepped by fill
  for (genvar q = 0; q < 4; q++) begin : g_mask
    assign flux[q] = res_flux[q] & {LINK_W{frame_enable[q]}};
  end

  assign step = |(res_valid & frame_enable) || filling;
  assign final_step = step && index == '1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filling <= 1'b0;
    end else if (fill_start) begin
      filling <= 1'b1;
    end else if (final_step) begin
      filling <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index <= '0;
      last  <= 1'b0;
    end else begin
      if (step) begin
        index <= index + 1'b1;
      end
      last <= final_step;
    end
  end

  // packing
  logic [1:0]                         slot_write;
  logic [FRAME_ADDR_W-1:0]            slot_address;
  logic [WORDS-1:0][FRAME_WORD_W-1:0] slot_data;

  if (LANES == 1) begin : g_one_lane
    logic [3:0][FLUX_W-1:0] first;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        first <= '0;
      end else if (step && !index[0]) begin
        first <= flux;
      end
    end

    for (genvar q = 0; q < 4; q++) begin : g_quadrant
      assign slot_data[0][PAIR*q +: PAIR] = {flux[q], first[q]};
    end

    assign slot_write = {step && index[0] && index[1], step && index[0] && !index[1]};
    assign slot_address = index[INDEX_W-1:2];
  end else if (LANES == 2) begin : g_two_lanes
    for (genvar q = 0; q < 4; q++) begin : g_quadrant
      assign slot_data[0][PAIR*q +: PAIR] = flux[q];
    end

    assign slot_write = {step && index[0], step && !index[0]};
    assign slot_address = index[INDEX_W-1:1];
  end else begin : g_four_lanes
    for (genvar m = 0; m < WORDS; m++) begin : g_word
      for (genvar q = 0; q < 4; q++) begin : g_quadrant
        assign slot_data[m][PAIR*q +: PAIR] = flux[q][PAIR*m +: PAIR];
      end
    end

    assign slot_write = {2{step}};
    assign slot_address = index;
  end

  // frame-buffer port registers
  logic [WORDS-1:0][FRAME_WORD_W-1:0] data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_write   <= '0;
      word_address <= '0;
      data         <= '0;
    end else begin
      word_write[0] <= slot_write & {2{buffer_taken && !write_buffer}};
      word_write[1] <= slot_write & {2{buffer_taken && write_buffer}};
      word_address  <= slot_address;
      data          <= slot_data;
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_parity
    assign word_data[p] = data[p % WORDS];
  end

endmodule
