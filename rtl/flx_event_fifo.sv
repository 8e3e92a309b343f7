module flx_event_fifo
  import flx_pkg::*;
(
  input  logic              evt_clk,
  input  logic              evt_rst_n,
  input  logic              evt_valid,
  input  logic [ADDR_W-1:0] evt_addr,
  input  logic [TIME_W-1:0] evt_time,
  input  logic              enable,
  input  logic              core_clk,
  input  logic              core_rst_n,
  input  logic              pop,
  output logic              empty,
  output logic              head_valid,
  output logic [ADDR_W-1:0] head_pixel,
  output logic [TIME_W-1:0] head_time,
  output logic [3:0]        drops
);

  localparam int DEPTH = 16;
  localparam int SLOT_W = $clog2(DEPTH);
  localparam int POINTER_W = SLOT_W + 1;
  localparam int ENTRY_W = ADDR_W + TIME_W;
  localparam int DROP_W = 4;

  function automatic logic [DROP_W-1:0] gray_to_binary(logic [DROP_W-1:0] gray);
    for (int i = 0; i < DROP_W; i++) begin
      gray_to_binary[i] = ^(gray >> i);
    end
  endfunction

  // reset of either side resets both sides
  logic evt_side_rst_n;
  logic evt_in_core_rst_n;
  logic read_rst_n;
  logic read_in_evt_rst_n;
  logic write_rst_n;

  flx_reset_sync u_evt_reset (
    .clk       (evt_clk),
    .rst_n_in  (evt_rst_n),
    .rst_n_out (evt_side_rst_n)
  );

  flx_reset_sync u_evt_in_core_reset (
    .clk       (core_clk),
    .rst_n_in  (evt_rst_n),
    .rst_n_out (evt_in_core_rst_n)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_rst_n <= 1'b0;
    end else begin
      read_rst_n <= evt_in_core_rst_n;
    end
  end

  flx_reset_sync u_read_in_evt_reset (
    .clk       (evt_clk),
    .rst_n_in  (read_rst_n),
    .rst_n_out (read_in_evt_rst_n)
  );

  // the write side leaves reset only after the read side has, so nothing is accepted before both run
  always_ff @(posedge evt_clk) begin
    if (!evt_side_rst_n) begin
      write_rst_n <= 1'b0;
    end else begin
      write_rst_n <= read_in_evt_rst_n;
    end
  end

  // write side
  logic                 enabled;
  logic [POINTER_W-1:0] write_binary;
  logic [POINTER_W-1:0] write_binary_next;
  logic [POINTER_W-1:0] write_gray;
  logic [POINTER_W-1:0] read_gray;
  logic [POINTER_W-1:0] read_gray_synced;
  logic [ENTRY_W-1:0]   storage [DEPTH];
  logic                 full;
  logic                 accept;
  logic                 drop;
  logic [DROP_W-1:0]    drop_gray;
  logic [DROP_W-1:0]    drop_binary_next;

  flx_sync u_enable_sync (
    .clk   (evt_clk),
    .rst_n (write_rst_n),
    .d     (enable),
    .q     (enabled)
  );

  flx_sync #(.WIDTH(POINTER_W)) u_read_pointer_sync (
    .clk   (evt_clk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_synced)
  );

  assign full = write_gray == {~read_gray_synced[POINTER_W-1 -: 2], read_gray_synced[POINTER_W-3:0]};
  assign accept = evt_valid & enabled & !full;
  assign drop = evt_valid & enabled & full;
  assign write_binary_next = write_binary + 1'b1;
  assign drop_binary_next = gray_to_binary(drop_gray) + 1'b1;

  always_ff @(posedge evt_clk) begin
    if (!write_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (accept) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  always_ff @(posedge evt_clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (!write_rst_n) begin
        storage[i] <= '0;
      end else if (accept && write_binary[SLOT_W-1:0] == SLOT_W'(i)) begin
        storage[i] <= {evt_addr, evt_time};
      end
    end
  end

  always_ff @(posedge evt_clk) begin
    if (!write_rst_n) begin
      drop_gray <= '0;
    end else if (drop) begin
      drop_gray <= drop_binary_next ^ (drop_binary_next >> 1);
    end
  end

  // read side, with the head entry held in a register so that the issue stage starts from flops
  logic [POINTER_W-1:0] read_binary;
  logic [POINTER_W-1:0] read_binary_next;
  logic [POINTER_W-1:0] write_gray_synced;
  logic                 available;
  logic                 load;

  flx_sync #(.WIDTH(POINTER_W)) u_write_pointer_sync (
    .clk   (core_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_synced)
  );

  assign available = read_gray != write_gray_synced;
  assign load = available & (!head_valid | pop);
  assign empty = !available & !head_valid;
  assign read_binary_next = read_binary + 1'b1;

  always_ff @(posedge core_clk) begin
    if (!read_rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
      head_pixel <= '0;
      head_time <= '0;
    end else if (load) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
      {head_pixel, head_time} <= storage[read_binary[SLOT_W-1:0]];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!read_rst_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= load | (head_valid & !pop);
    end
  end

  // drop count crossing
  logic [DROP_W-1:0] drop_gray_synced;
  logic [DROP_W-1:0] drop_binary;
  logic [DROP_W-1:0] drops_seen;

  flx_sync #(.WIDTH(DROP_W)) u_drop_sync (
    .clk   (core_clk),
    .rst_n (read_rst_n),
    .d     (drop_gray),
    .q     (drop_gray_synced)
  );

  assign drop_binary = gray_to_binary(drop_gray_synced);

  always_ff @(posedge core_clk) begin
    if (!read_rst_n) begin
      drops_seen <= '0;
      drops <= '0;
    end else begin
      drops_seen <= drop_binary;
      drops <= drop_binary - drops_seen;
    end
  end

endmodule
