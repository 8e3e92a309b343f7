module flx_rmw_pipe
  import flx_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      ctl_flush,
  input  logic                                      hold,
  input  logic                                      head_valid,
  input  logic [ADDR_W-1:0]                         head_pixel,
  input  logic [TIME_W-1:0]                         head_time,
  output logic                                      pop,
  output logic [BANKS-1:0]                          bank_read,
  output logic [BANKS-1:0]                          bank_write,
  output logic [BANK_ADDR_W-1:0]                    read_address,
  output logic [BANK_ADDR_W-1:0]                    write_address,
  output logic [WORD_W-1:0]                         write_data,
  input  logic [BANKS-1:0][COUNT_W+SUM_W+TIME_W-1:0] bank_state,
  output logic [ADDR_W-ADDR_W/2-1:0]                lookup_row,
  input  logic [2**(ADDR_W/2)-1:0]                  row_bits,
  output logic                                      set_valid,
  output logic [ADDR_W-1:0]                         set_pixel,
  output logic                                      issued,
  output logic                                      stalled,
  output logic                                      busy
);

  localparam int BANK_W = $clog2(BANKS);
  localparam int COLUMN_W = ADDR_W / 2;

  typedef struct packed {
    logic [COUNT_W-1:0] count;
    logic [SUM_W-1:0]   sum;
    logic [TIME_W-1:0]  last;
  } state_t;

  logic flush;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush <= 1'b1;
    end else begin
      flush <= ctl_flush;
    end
  end

  // stage registers
  logic              read_valid;
  logic [ADDR_W-1:0] read_pixel;
  logic [TIME_W-1:0] read_time;
  logic              read_forward;
  logic              accumulate_valid;
  logic [ADDR_W-1:0] accumulate_pixel;
  logic [TIME_W-1:0] accumulate_time;
  state_t            accumulate_state;
  logic              accumulate_first;
  logic              accumulate_forward;
  logic [TIME_W-1:0] forward_interval;
  logic              write_valid;
  logic [ADDR_W-1:0] write_pixel;
  state_t            write_state;

  // issue
  logic conflict;
  logic ready;
  logic issue;
  logic stall;

  assign ready = head_valid & !flush & !hold;
  assign conflict = write_valid & (write_pixel[BANK_W-1:0] == head_pixel[BANK_W-1:0]);
  assign issue = ready & !conflict;
  assign stall = ready & conflict;
  assign pop = issue | (head_valid & flush);

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    assign bank_read[b] = issue & (head_pixel[BANK_W-1:0] == BANK_W'(b));
    assign bank_write[b] = write_valid & (write_pixel[BANK_W-1:0] == BANK_W'(b));
  end

  assign read_address = head_pixel[ADDR_W-1:BANK_W];
  assign lookup_row = head_pixel[ADDR_W-1:COLUMN_W];

  // the event now in accumulate is in write next cycle, so both forward hits are found a stage early
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_pixel <= '0;
      read_time <= '0;
      read_forward <= 1'b0;
      stalled <= 1'b0;
    end else begin
      read_valid <= issue;
      read_pixel <= head_pixel;
      read_time <= head_time;
      read_forward <= accumulate_valid & (accumulate_pixel == head_pixel);
      stalled <= stall;
    end
  end

  // counted a cycle late to keep the counters off the issue path
  assign issued = read_valid;

  // read: bank mux, valid bit, forward at distance 2
  // the valid row was taken in the issue cycle, and a set it missed then was in the stalling bank
  logic   written;
  state_t read_state;

  assign written = read_valid & row_bits[read_pixel[COLUMN_W-1:0]];
  assign read_state = written ? bank_state[read_pixel[BANK_W-1:0]] : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accumulate_valid <= 1'b0;
      accumulate_pixel <= '0;
      accumulate_time <= '0;
      accumulate_state <= '0;
      accumulate_first <= 1'b0;
      accumulate_forward <= 1'b0;
      forward_interval <= '0;
    end else begin
      accumulate_valid <= read_valid;
      accumulate_pixel <= read_pixel;
      accumulate_time <= read_time;
      accumulate_state <= read_forward ? write_state : read_state;
      accumulate_first <= !read_forward & !written;
      accumulate_forward <= accumulate_valid & (accumulate_pixel == read_pixel);
      forward_interval <= read_time - accumulate_time;
    end
  end

  // accumulate: forward at distance 1, interval, add, saturation
  // a forwarded word carries the older event's time unless it is frozen, when the interval is unused, so the
  // forward interval comes from the two event times a stage early and the loop holds only the select and the add
  state_t            current;
  logic [TIME_W-1:0] interval;
  logic [TIME_W-1:0] interval_stored;
  state_t            updated;

  assign interval_stored = accumulate_time - accumulate_state.last;
  assign current = accumulate_forward ? write_state : accumulate_state;
  assign interval = accumulate_forward ? forward_interval : interval_stored;

  always_comb begin
    if (accumulate_first && !accumulate_forward) begin
      updated.count = '0;
      updated.sum = '0;
      updated.last = accumulate_time;
    end else if (current.count == COUNT_MAX) begin
      updated = current;
    end else begin
      updated.count = current.count + 1'b1;
      updated.sum = current.sum + SUM_W'(interval);
      updated.last = accumulate_time;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_pixel <= '0;
      write_state <= '0;
    end else begin
      write_valid <= accumulate_valid;
      write_pixel <= accumulate_pixel;
      write_state <= updated;
    end
  end

  // write
  assign write_address = write_pixel[ADDR_W-1:BANK_W];
  assign write_data = WORD_W'(write_state);
  assign set_valid = write_valid;
  assign set_pixel = write_pixel;

  assign busy = read_valid | accumulate_valid | write_valid;

endmodule
