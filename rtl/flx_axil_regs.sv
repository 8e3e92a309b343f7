module flx_axil_regs
  import flx_pkg::*;
#(
  parameter int CYCLE_W = 16
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [11:0]                axil_awaddr,
  input  logic                       axil_awvalid,
  output logic                       axil_awready,
  input  logic [31:0]                axil_wdata,
  input  logic [3:0]                 axil_wstrb,
  input  logic                       axil_wvalid,
  output logic                       axil_wready,
  output logic [1:0]                 axil_bresp,
  output logic                       axil_bvalid,
  input  logic                       axil_bready,
  input  logic [11:0]                axil_araddr,
  input  logic                       axil_arvalid,
  output logic                       axil_arready,
  output logic [31:0]                axil_rdata,
  output logic [1:0]                 axil_rresp,
  output logic                       axil_rvalid,
  input  logic                       axil_rready,
  output logic [3:0]                 enable_setting,
  output logic [DEAD_W-1:0]          dead_time_setting,
  output logic [4:0]                 clear_request,
  input  logic [1:0]                 state,
  input  logic [1:0]                 buffer_full,
  input  logic                       reading,
  input  logic                       read_buffer,
  input  logic [3:0]                 enable_in_force,
  input  logic                       flush,
  input  logic [COUNTER_W-1:0]       frames,
  input  logic [COUNTER_W-1:0]       overruns,
  input  logic [15:0]                early_starts,
  input  logic [15:0]                late_ends,
  input  logic [CYCLE_W-1:0]         convert_cycles,
  input  logic [3:0][COUNTER_W-1:0]  events,
  input  logic [3:0][COUNTER_W-1:0]  stalls,
  input  logic [3:0][COUNTER_W-1:0]  drops
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [31:0] IDENTIFICATION = 32'h464C_5801;

  // word addresses
  localparam logic [9:0] ID_WORD = 10'h000;
  localparam logic [9:0] PARAMS_WORD = 10'h001;
  localparam logic [9:0] ENABLE_WORD = 10'h002;
  localparam logic [9:0] DEAD_TIME_WORD = 10'h003;
  localparam logic [9:0] STATUS_WORD = 10'h004;
  localparam logic [9:0] CLEAR_WORD = 10'h005;
  localparam logic [9:0] FRAMES_WORD = 10'h006;
  localparam logic [9:0] OVERRUNS_WORD = 10'h007;
  localparam logic [9:0] STROBE_WORD = 10'h008;
  localparam logic [9:0] CYCLES_WORD = 10'h009;
  localparam logic [5:0] QUADRANT_BLOCK = 6'h04;

  // write address and data, in either order
  logic       aw_held;
  logic       w_held;
  logic [9:0] write_word;
  logic [15:0] write_data;
  logic [1:0] write_strobe;
  logic       aw_take;
  logic       w_take;
  logic       b_take;
  logic       perform;
  logic       aw_held_next;
  logic       w_held_next;
  logic       bvalid_next;

  assign aw_take = axil_awvalid && axil_awready;
  assign w_take = axil_wvalid && axil_wready;
  assign b_take = axil_bvalid && axil_bready;
  assign perform = aw_held && w_held && !axil_bvalid;

  assign aw_held_next = (aw_held || aw_take) && !perform;
  assign w_held_next = (w_held || w_take) && !perform;
  assign bvalid_next = perform || (axil_bvalid && !b_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_held      <= 1'b0;
      w_held       <= 1'b0;
      axil_bvalid  <= 1'b0;
      axil_awready <= 1'b0;
      axil_wready  <= 1'b0;
    end else begin
      aw_held      <= aw_held_next;
      w_held       <= w_held_next;
      axil_bvalid  <= bvalid_next;
      axil_awready <= !aw_held_next && !bvalid_next;
      axil_wready  <= !w_held_next && !bvalid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_word <= '0;
    end else if (aw_take) begin
      write_word <= axil_awaddr[11:2];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_data   <= '0;
      write_strobe <= '0;
    end else if (w_take) begin
      write_data   <= axil_wdata[15:0];
      write_strobe <= axil_wstrb[1:0];
    end
  end

  // register writes
  logic writable;

  assign writable = write_word == ENABLE_WORD || write_word == DEAD_TIME_WORD || write_word == CLEAR_WORD;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axil_bresp <= OKAY;
    end else if (perform) begin
      axil_bresp <= writable ? OKAY : SLVERR;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_setting <= 4'hf;
    end else if (perform && write_word == ENABLE_WORD && write_strobe[0]) begin
      enable_setting <= write_data[3:0];
    end
  end

  for (genvar i = 0; i < DEAD_W / 8; i++) begin : g_dead_time_byte
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        dead_time_setting[8*i +: 8] <= '0;
      end else if (perform && write_word == DEAD_TIME_WORD && write_strobe[i]) begin
        dead_time_setting[8*i +: 8] <= write_data[8*i +: 8];
      end
    end
  end

  // one cfg cycle, seen by the core side for two of its cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_request <= '0;
    end else if (perform && write_word == CLEAR_WORD && write_strobe[0]) begin
      clear_request <= write_data[4:0];
    end else begin
      clear_request <= '0;
    end
  end

  // read address
  logic       ar_held;
  logic [9:0] read_word;
  logic       ar_take;
  logic       r_take;
  logic       respond;
  logic       ar_held_next;
  logic       rvalid_next;

  assign ar_take = axil_arvalid && axil_arready;
  assign r_take = axil_rvalid && axil_rready;
  assign respond = ar_held && !axil_rvalid;

  assign ar_held_next = (ar_held || ar_take) && !respond;
  assign rvalid_next = respond || (axil_rvalid && !r_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_held      <= 1'b0;
      axil_rvalid  <= 1'b0;
      axil_arready <= 1'b0;
    end else begin
      ar_held      <= ar_held_next;
      axil_rvalid  <= rvalid_next;
      axil_arready <= !ar_held_next && !rvalid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_word <= '0;
    end else if (ar_take) begin
      read_word <= axil_araddr[11:2];
    end
  end

  // read data
  logic [31:0] status;
  logic [31:0] read_value;
  logic        read_error;
  logic        counter_block;
  logic [1:0]  quadrant;
  logic [1:0]  counter;

  assign status = {19'h0, flush, enable_in_force, reading, reading && read_buffer, buffer_full, 2'b00, state};
  assign counter_block = read_word[9:4] == QUADRANT_BLOCK;
  assign quadrant = read_word[3:2];
  assign counter = read_word[1:0];

  always_comb begin
    read_value = '0;
    read_error = 1'b0;
    if (counter_block) begin
      case (counter)
        2'd0: read_value = events[quadrant];
        2'd1: read_value = stalls[quadrant];
        2'd2: read_value = drops[quadrant];
        default: read_error = 1'b1;
      endcase
    end else begin
      case (read_word)
        ID_WORD: read_value = IDENTIFICATION;
        PARAMS_WORD: read_value = 32'(LANES);
        ENABLE_WORD: read_value = 32'(enable_setting);
        DEAD_TIME_WORD: read_value = 32'(dead_time_setting);
        STATUS_WORD: read_value = status;
        CLEAR_WORD: read_value = '0;
        FRAMES_WORD: read_value = frames;
        OVERRUNS_WORD: read_value = overruns;
        STROBE_WORD: read_value = {late_ends, early_starts};
        CYCLES_WORD: read_value = 32'(convert_cycles);
        default: read_error = 1'b1;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axil_rdata <= '0;
      axil_rresp <= OKAY;
    end else if (respond) begin
      axil_rdata <= read_value;
      axil_rresp <= read_error ? SLVERR : OKAY;
    end
  end

endmodule
