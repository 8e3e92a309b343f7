module flx_valid_array
  import flx_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       set,
  input  logic [ADDR_W-1:0]          set_pixel,
  input  logic                       clear,
  input  logic [ADDR_W-ADDR_W/2-1:0] lookup_row,
  output logic [2**(ADDR_W/2)-1:0]   row_bits
);

  localparam int COLUMN_W = ADDR_W / 2;
  localparam int ROW_W = ADDR_W - COLUMN_W;
  localparam int COLUMNS = 2**COLUMN_W;

  logic [PIXELS-1:0]   valid;
  logic [2**ROW_W-1:0] set_row;
  logic [COLUMNS-1:0]  set_column;

  // two-level set decode
  for (genvar i = 0; i < 2**ROW_W; i++) begin : g_row
    assign set_row[i] = set & (set_pixel[ADDR_W-1:COLUMN_W] == ROW_W'(i));
  end

  for (genvar i = 0; i < COLUMNS; i++) begin : g_column
    assign set_column[i] = set_pixel[COLUMN_W-1:0] == COLUMN_W'(i);
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PIXELS; p++) begin
      if (!rst_n || clear) begin
        valid[p] <= 1'b0;
      end else if (set_row[p / COLUMNS] && set_column[p % COLUMNS]) begin
        valid[p] <= 1'b1;
      end
    end
  end

  // the row is read a stage ahead of the bit select
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_bits <= '0;
    end else begin
      row_bits <= valid[lookup_row * COLUMNS +: COLUMNS];
    end
  end

endmodule
