module flx_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import flx_pkg::*;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_PARAMS = 12'h004;
  localparam logic [11:0] REG_ENABLE = 12'h008;
  localparam logic [11:0] REG_DEAD_TIME = 12'h00C;
  localparam logic [11:0] REG_STATUS = 12'h010;
  localparam logic [11:0] REG_CLEAR = 12'h014;
  localparam logic [11:0] REG_FRAMES = 12'h018;
  localparam logic [11:0] REG_OVERRUNS = 12'h01C;
  localparam logic [11:0] REG_STROBE_ERRORS = 12'h020;
  localparam logic [11:0] REG_CONVERT_CYCLES = 12'h024;
  localparam logic [11:0] REG_EVENTS = 12'h100;
  localparam logic [11:0] REG_STALLS = 12'h104;
  localparam logic [11:0] REG_DROPS = 12'h108;
  localparam logic [31:0] ID_VALUE = 32'h464C5801;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int STATE_WAIT = 0;
  localparam int STATE_RUN = 1;
  localparam int STATE_DRAIN = 2;
  localparam int STATE_CONVERT = 3;

  // drives from tasks land just after the edge, because Verilator commits a nonblocking
  // assignment of a resumed task before the design's flops sample. Note that Verilator also
  // holds the task for the delay, so every task samples the design before it drives.
  localparam real HOLD = 0.05;

  localparam int BEATS = 2 * FRAME_WORDS;
  localparam int RING = 8;
  localparam int CONVERT_LIMIT = PIXELS / LANES + 48;

  // frame kinds in the expectation ring
  localparam int KIND_NORMAL = 0;
  localparam int KIND_CORE_RESET = 1;
  localparam int KIND_OUT_RESET = 2;

  // event acceptance at the sensor port
  localparam int ACCEPT_NONE = 0;
  localparam int ACCEPT_ALL = 1;
  localparam int ACCEPT_UNKNOWN = 2;
  localparam int ACCEPT_FIFO = 3;

  // ready patterns of the stream sink
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;

  // reset masks
  localparam int RESET_CORE = 1;
  localparam int RESET_CFG = 2;
  localparam int RESET_EVT_N = 4;
  localparam int RESET_EVT_S = 8;
  localparam int RESET_OUT = 16;
  localparam int RESET_ALL = 31;

  typedef struct packed {
    logic [15:0] idle;
    logic [9:0]  addr;
    logic [15:0] stamp;
  } event_t;

  string test_name;
  int    seed;
  real   period_ns;
  int    errors;

  // clocks and resets
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic evt_clk_n = 1'b0;
  logic evt_clk_s = 1'b0;
  logic out_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic evt_n_rst_n = 1'b0;
  logic evt_s_rst_n = 1'b0;
  logic out_rst_n = 1'b0;

  // design ports
  logic                   frame_start = 1'b0;
  logic                   frame_end = 1'b0;
  logic                   evt_valid [4];
  logic [ADDR_W-1:0]      evt_addr [4];
  logic [TIME_W-1:0]      evt_time [4];
  logic [63:0]            axis_tdata;
  logic                   axis_tvalid;
  logic                   axis_tlast;
  logic                   axis_tuser;
  logic                   axis_tready = 1'b0;
  logic [11:0]            axil_awaddr = '0;
  logic                   axil_awvalid = 1'b0;
  logic                   axil_awready;
  logic [31:0]            axil_wdata = '0;
  logic [3:0]             axil_wstrb = '0;
  logic                   axil_wvalid = 1'b0;
  logic                   axil_wready;
  logic [1:0]             axil_bresp;
  logic                   axil_bvalid;
  logic                   axil_bready = 1'b0;
  logic [11:0]            axil_araddr = '0;
  logic                   axil_arvalid = 1'b0;
  logic                   axil_arready;
  logic [31:0]            axil_rdata;
  logic [1:0]             axil_rresp;
  logic                   axil_rvalid;
  logic                   axil_rready = 1'b0;
  logic                   scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  flx_top dut (
    .core_clk      (core_clk),
    .cfg_clk       (cfg_clk),
    .evt_clk_n     (evt_clk_n),
    .evt_clk_s     (evt_clk_s),
    .out_clk       (out_clk),
    .core_rst_n    (core_rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .evt_n_rst_n   (evt_n_rst_n),
    .evt_s_rst_n   (evt_s_rst_n),
    .out_rst_n     (out_rst_n),
    .frame_start   (frame_start),
    .frame_end     (frame_end),
    .q0_evt_valid  (evt_valid[0]),
    .q0_evt_addr   (evt_addr[0]),
    .q0_evt_time   (evt_time[0]),
    .q1_evt_valid  (evt_valid[1]),
    .q1_evt_addr   (evt_addr[1]),
    .q1_evt_time   (evt_time[1]),
    .q2_evt_valid  (evt_valid[2]),
    .q2_evt_addr   (evt_addr[2]),
    .q2_evt_time   (evt_time[2]),
    .q3_evt_valid  (evt_valid[3]),
    .q3_evt_addr   (evt_addr[3]),
    .q3_evt_time   (evt_time[3]),
    .axis_tdata    (axis_tdata),
    .axis_tvalid   (axis_tvalid),
    .axis_tlast    (axis_tlast),
    .axis_tuser    (axis_tuser),
    .axis_tready   (axis_tready),
    .axil_awaddr   (axil_awaddr),
    .axil_awvalid  (axil_awvalid),
    .axil_awready  (axil_awready),
    .axil_wdata    (axil_wdata),
    .axil_wstrb    (axil_wstrb),
    .axil_wvalid   (axil_wvalid),
    .axil_wready   (axil_wready),
    .axil_bresp    (axil_bresp),
    .axil_bvalid   (axil_bvalid),
    .axil_bready   (axil_bready),
    .axil_araddr   (axil_araddr),
    .axil_arvalid  (axil_arvalid),
    .axil_arready  (axil_arready),
    .axil_rdata    (axil_rdata),
    .axil_rresp    (axil_rresp),
    .axil_rvalid   (axil_rvalid),
    .axil_rready   (axil_rready),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // protocol checkers
  logic stream_check_on = 1'b0;
  logic axil_check_on = 1'b0;
  int   stream_errors;
  int   stream_beats;
  int   axil_errors;

  flx_stream_checker #(.BEATS(BEATS)) u_stream_checker (
    .clk    (out_clk),
    .rst_n  (out_rst_n),
    .enable (stream_check_on),
    .tdata  (axis_tdata),
    .tvalid (axis_tvalid),
    .tlast  (axis_tlast),
    .tuser  (axis_tuser),
    .tready (axis_tready),
    .errors (stream_errors),
    .beats  (stream_beats)
  );

  flx_axil_checker u_axil_checker (
    .clk     (cfg_clk),
    .rst_n   (cfg_rst_n),
    .enable  (axil_check_on),
    .awvalid (axil_awvalid),
    .awready (axil_awready),
    .wvalid  (axil_wvalid),
    .wready  (axil_wready),
    .bresp   (axil_bresp),
    .bvalid  (axil_bvalid),
    .bready  (axil_bready),
    .arvalid (axil_arvalid),
    .arready (axil_arready),
    .rdata   (axil_rdata),
    .rresp   (axil_rresp),
    .rvalid  (axil_rvalid),
    .rready  (axil_rready),
    .errors  (axil_errors)
  );

  function automatic void fail(input string text);
    errors++;
    $display("BENCH FAIL: %0.3f ns %s", $realtime, text);
    if (errors >= 20) begin
      $display("BENCH FAIL: too many errors");
      $finish;
    end
  endfunction

  task automatic finish_run();
    if (frames_matched == 0) begin
      fail("no frame was checked on the stream");
    end
    $display("%0d frames checked, %0d beats taken", frames_matched, stream_beats);
    if (errors == 0 && stream_errors == 0 && axil_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d bench, %0d stream, %0d axi4-lite errors", errors, stream_errors, axil_errors);
    end
    $finish;
  endtask

  // clocks
  int period_ps;
  int evt_n_phase_ps;
  int evt_s_phase_ps;
  int out_phase_ps;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.941;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    void'($urandom(seed));
    period_ps = int'(period_ns * 1000.0);
    evt_n_phase_ps = $urandom_range(0, 2499);
    evt_s_phase_ps = $urandom_range(0, 2499);
    out_phase_ps = $urandom_range(0, 2499);
  end

  // cfg_clk toggles on every rising core_clk edge in the same step, so both rise together
  initial begin
    #0.001;
    forever begin
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(real'(period_ps - period_ps / 2) / 1000.0);
      core_clk = 1'b0;
      #(real'(period_ps / 2) / 1000.0);
    end
  end

  initial begin
    #0.001;
    #(real'(evt_n_phase_ps) / 1000.0);
    forever begin
      evt_clk_n = 1'b1;
      #1.25;
      evt_clk_n = 1'b0;
      #1.25;
    end
  end

  initial begin
    #0.001;
    #(real'(evt_s_phase_ps) / 1000.0);
    forever begin
      evt_clk_s = 1'b1;
      #1.25;
      evt_clk_s = 1'b0;
      #1.25;
    end
  end

  initial begin
    #0.001;
    #(real'(out_phase_ps) / 1000.0);
    forever begin
      out_clk = 1'b1;
      #1.25;
      out_clk = 1'b0;
      #1.25;
    end
  end

  longint core_cycle = 0;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  task automatic core_cycles(input int n);
    repeat (n) @(posedge core_clk);
  endtask

  task automatic cfg_cycles(input int n);
    repeat (n) @(posedge cfg_clk);
  endtask

  task automatic out_cycles(input int n);
    repeat (n) @(posedge out_clk);
  endtask

  task automatic evt_cycles(input int q, input int n);
    if (q < 2) begin
      repeat (n) @(posedge evt_clk_n);
    end else begin
      repeat (n) @(posedge evt_clk_s);
    end
  endtask

  // pixel scoreboard
  logic        pixel_valid [4][PIXELS];
  logic [15:0] pixel_last [4][PIXELS];
  logic [29:0] pixel_sum [4][PIXELS];
  logic [13:0] pixel_count [4][PIXELS];
  logic        pixel_unknown [4][PIXELS];
  logic [15:0] pixel_mask [4][PIXELS];

  // counter model, as bounds where the bench cannot know the exact figure
  longint events_low [4];
  longint events_high [4];
  longint stalls_low [4];
  longint stalls_high [4];
  longint drops_low [4];
  longint drops_high [4];
  logic   clear_pending [4];
  int     frames_model;
  int     overruns_model;
  int     early_model;
  int     late_model;
  int     convert_cycles_expected;

  // settings
  logic [3:0]  enable_reg;
  logic [15:0] dead_reg;
  logic [3:0]  enables_in_force;
  logic        flush_model;
  int          frame_number;

  // bank history for the stall bound
  int accept_mode [4];
  int fifo_room [4];
  int history_bank [4][3];
  int stall_run_bank [4];
  int stall_run_length [4];

  function automatic void clear_history(input int q);
    for (int i = 0; i < 3; i++) begin
      history_bank[q][i] = -1;
    end
    stall_run_bank[q] = -1;
    stall_run_length[q] = 0;
  endfunction

  function automatic void clear_pixels(input int q);
    for (int p = 0; p < PIXELS; p++) begin
      pixel_valid[q][p] = 1'b0;
      pixel_last[q][p] = '0;
      pixel_sum[q][p] = '0;
      pixel_count[q][p] = '0;
      pixel_unknown[q][p] = 1'b0;
      pixel_mask[q][p] = 16'hFFFF;
    end
  endfunction

  function automatic void clear_counters(input int q);
    events_low[q] = 0;
    events_high[q] = 0;
    stalls_low[q] = 0;
    stalls_high[q] = 0;
    drops_low[q] = 0;
    drops_high[q] = 0;
  endfunction

  function automatic void accept_event(input int q, input logic [9:0] addr, input logic [15:0] stamp,
                                       input bit certain);
    int bank;

    if (!certain) begin
      pixel_unknown[q][addr] = 1'b1;
      events_high[q]++;
      stalls_high[q] += 3;
      return;
    end
    events_low[q]++;
    events_high[q]++;

    // pixel word
    if (!pixel_valid[q][addr]) begin
      pixel_valid[q][addr] = 1'b1;
      pixel_last[q][addr] = stamp;
      pixel_sum[q][addr] = '0;
      pixel_count[q][addr] = '0;
    end else if (pixel_count[q][addr] != COUNT_MAX) begin
      pixel_sum[q][addr] = pixel_sum[q][addr] + 30'(16'(stamp - pixel_last[q][addr]));
      pixel_count[q][addr] = pixel_count[q][addr] + 1'b1;
      pixel_last[q][addr] = stamp;
    end

    // a stall needs an event of the same bank issued three cycles earlier
    bank = int'(addr[1:0]);
    for (int i = 0; i < 3; i++) begin
      if (history_bank[q][i] == bank) begin
        stalls_high[q]++;
      end
    end
    history_bank[q][2] = history_bank[q][1];
    history_bank[q][1] = history_bank[q][0];
    history_bank[q][0] = bank;

    // a long run of one bank at the full event rate is bound to stall
    if (bank == stall_run_bank[q]) begin
      stall_run_length[q]++;
      if (stall_run_length[q] == 16) begin
        stalls_low[q]++;
        stall_run_length[q] = 0;
      end
    end else begin
      stall_run_bank[q] = bank;
      stall_run_length[q] = 1;
    end
  endfunction

  // one event against a pixel that holds a single event, with its stamp one below, gives a flux of 1 at
  // a dead time of 0, and 2 if it is taken twice, so only bit 0 of the pixel is left open
  function automatic void either_event(input int q, input int addr);
    pixel_mask[q][addr] = 16'hFFFE;
    events_high[q]++;
    stalls_high[q] += 3;
  endfunction

  function automatic logic [15:0] flux_of(input logic [29:0] sum, input logic [13:0] count,
                                          input logic [15:0] dead);
    longint live;
    longint quotient;

    if (count == 0) begin
      return 16'd0;
    end
    live = longint'(sum) - longint'(count) * longint'(dead);
    if (live <= 0) begin
      return 16'hFFFF;
    end
    quotient = (longint'(count) << 16) / live;
    if (quotient > 65535) begin
      return 16'hFFFF;
    end
    return quotient[15:0];
  endfunction

  // event drivers
  event_t event_queue [4][$];
  logic [3:0] event_go = '0;
  logic [15:0] sensor_time [4];
  int idle_done [4];
  int evt_idle_cycles [4];

  for (genvar q = 0; q < 4; q++) begin : g_driver
    wire quadrant_clk;

    if (q < 2) begin : g_north
      assign quadrant_clk = evt_clk_n;
    end else begin : g_south
      assign quadrant_clk = evt_clk_s;
    end

    initial begin
      evt_valid[q] = 1'b0;
      evt_addr[q] = '0;
      evt_time[q] = '0;
      idle_done[q] = 0;
      evt_idle_cycles[q] = 0;
    end

    always @(posedge quadrant_clk) begin
      event_t next;
      bit send;

      send = 1'b0;
      if (event_go[q] && event_queue[q].size() != 0) begin
        next = event_queue[q][0];
        if (idle_done[q] >= int'(next.idle)) begin
          void'(event_queue[q].pop_front());
          idle_done[q] = 0;
          send = 1'b1;
        end else begin
          idle_done[q]++;
        end
      end

      if (send) begin
        evt_valid[q] <= 1'b1;
        evt_addr[q] <= next.addr;
        evt_time[q] <= next.stamp;
        if (evt_idle_cycles[q] > 6) begin
          clear_history(q);
        end else if (evt_idle_cycles[q] > 0) begin
          stall_run_length[q] = 0;
        end
        evt_idle_cycles[q] = 0;
        if (accept_mode[q] == ACCEPT_ALL) begin
          accept_event(q, next.addr, next.stamp, 1'b1);
        end else if (accept_mode[q] == ACCEPT_FIFO) begin
          // a closed gate leaves the fifo full after its depth, so later events are dropped
          if (fifo_room[q] > 0) begin
            fifo_room[q]--;
            accept_event(q, next.addr, next.stamp, 1'b1);
          end else begin
            drops_low[q]++;
            drops_high[q]++;
          end
        end else if (accept_mode[q] == ACCEPT_UNKNOWN) begin
          accept_event(q, next.addr, next.stamp, 1'b0);
        end
      end else begin
        // address and time are random while valid is low
        evt_valid[q] <= 1'b0;
        evt_addr[q] <= ADDR_W'($urandom);
        evt_time[q] <= TIME_W'($urandom);
        evt_idle_cycles[q]++;
      end
    end
  end

  function automatic void push_event(input int q, input int addr, input int step, input int idle = 0);
    event_t item;

    sensor_time[q] = sensor_time[q] + 16'(step);
    item.idle = 16'(idle);
    item.addr = 10'(addr);
    item.stamp = sensor_time[q];
    event_queue[q].push_back(item);
  endfunction

  function automatic void push_stamp(input int q, input int addr, input logic [15:0] stamp, input int idle = 0);
    event_t item;

    item.idle = 16'(idle);
    item.addr = 10'(addr);
    item.stamp = stamp;
    event_queue[q].push_back(item);
  endfunction

  // count + 1 events on one pixel whose intervals add up to sum
  function automatic void add_pixel(input int q, input int addr, input int count, input longint sum);
    logic [15:0] stamp;
    longint left;
    int interval;

    stamp = 16'($urandom);
    push_stamp(q, addr, stamp);
    left = sum;
    for (int i = 0; i < count; i++) begin
      interval = int'(left / (count - i));
      if (i % 2 == 1 && interval > 0 && left - interval < longint'(count - i - 1) * 65535) begin
        interval--;
      end
      left -= interval;
      stamp = stamp + 16'(interval);
      push_stamp(q, addr, stamp);
    end
  endfunction

  function automatic int random_pixel_in_bank(input int bank);
    return ($urandom_range(0, PIXELS / BANKS - 1) << 2) | bank;
  endfunction

  // random pixels with a hot pixel and runs in one bank
  function automatic void add_mix(input int q, input int count, input int hot_percent, input int bank_percent,
                                  input int step_high, input int idle_percent = 0);
    int hot;
    int bank;
    int run;
    int addr;
    int idle;

    hot = $urandom_range(0, PIXELS - 1);
    bank = $urandom_range(0, 3);
    run = 0;
    for (int i = 0; i < count; i++) begin
      if (run > 0) begin
        addr = random_pixel_in_bank(bank);
        run--;
      end else if ($urandom_range(0, 99) < bank_percent) begin
        bank = $urandom_range(0, 3);
        run = $urandom_range(8, 40);
        addr = random_pixel_in_bank(bank);
      end else if ($urandom_range(0, 99) < hot_percent) begin
        addr = hot;
      end else begin
        addr = $urandom_range(0, PIXELS - 1);
      end
      idle = ($urandom_range(0, 99) < idle_percent) ? $urandom_range(1, 6) : 0;
      push_event(q, addr, $urandom_range(0, step_high), idle);
    end
  endfunction

  function automatic void add_hot(input int q, input int addr, input int count, input int step_low,
                                  input int step_high);
    for (int i = 0; i < count; i++) begin
      push_event(q, addr, $urandom_range(step_low, step_high));
    end
  endfunction

  function automatic int queued_events();
    return event_queue[0].size() + event_queue[1].size() + event_queue[2].size() + event_queue[3].size();
  endfunction

  // stream sink
  int          ready_mode = READY_ALWAYS;
  int          ready_percent = 70;
  logic [63:0] rx_beat [BEATS];
  int          rx_index;
  logic [63:0] rx_frame [RING][BEATS];
  int          rx_head;
  int          rx_size;

  logic [63:0] expect_beat [RING][BEATS];
  logic [63:0] expect_mask [RING][BEATS];
  int          expect_kind [RING];
  int          expect_limit [RING];
  int          expect_buffer [RING];
  int          buffer_turn = 0;
  int          expect_number [RING];
  int          expect_head;
  int          expect_size;
  int          frames_matched;

  initial begin
    rx_index = 0;
    rx_head = 0;
    rx_size = 0;
    expect_head = 0;
    expect_size = 0;
    frames_matched = 0;
  end

  always @(posedge out_clk) begin
    case (ready_mode)
      READY_ALWAYS: axis_tready <= 1'b1;
      READY_LOW: axis_tready <= 1'b0;
      default: axis_tready <= $urandom_range(0, 99) < ready_percent;
    endcase
  end

  always @(posedge out_clk) begin
    if (!out_rst_n) begin
      rx_index = 0;
    end else if (stream_check_on && axis_tvalid === 1'b1 && axis_tready === 1'b1) begin
      if (axis_tuser === 1'b1) begin
        rx_index = 0;
      end
      if (rx_index < BEATS) begin
        rx_beat[rx_index] = axis_tdata;
      end
      rx_index++;
      if (axis_tlast === 1'b1) begin
        if (rx_index == BEATS) begin
          if (rx_size == RING) begin
            fail("stream frames pile up without expectations");
          end else begin
            rx_frame[(rx_head + rx_size) % RING] = rx_beat;
            rx_size++;
          end
        end
        rx_index = 0;
      end
      compare_frames();
    end
  end

  function automatic int first_mismatch(input int r, input int e);
    for (int b = 0; b < BEATS; b++) begin
      if (((rx_frame[r][b] ^ expect_beat[e][b]) & expect_mask[e][b]) != 0) begin
        return b;
      end
    end
    return BEATS;
  endfunction

  function automatic void drop_expectation();
    expect_head = (expect_head + 1) % RING;
    expect_size--;
  endfunction

  function automatic void report_mismatch(input int r, input int e, input int first);
    int shown;

    fail($sformatf("frame %0d differs from beat %0d", expect_number[e], first));
    shown = 0;
    for (int b = first; b < BEATS && shown < 6; b++) begin
      if (((rx_frame[r][b] ^ expect_beat[e][b]) & expect_mask[e][b]) != 0) begin
        $display("  beat %0d: got %h expected %h mask %h", b, rx_frame[r][b], expect_beat[e][b],
                 expect_mask[e][b]);
        shown++;
      end
    end
  endfunction

  // a frame cut by a reset is accepted in the forms that the reset rules allow
  function automatic void compare_frames();
    int r;
    int e;
    int first;
    bit done;

    while (rx_size > 0 && expect_size > 0) begin
      r = rx_head;
      e = expect_head;
      first = first_mismatch(r, e);
      done = 1'b1;
      case (expect_kind[e])
        KIND_CORE_RESET: begin
          if (first < BEATS) begin
            if (zero_tail(r, first + 5) && zero_tail(r, expect_limit[e] + 1)) begin
              while (expect_size > 1 && expect_kind[(expect_head + 1) % RING] == KIND_CORE_RESET) begin
                expect_head = (expect_head + 1) % RING;
                expect_size--;
              end
            end else begin
              drop_expectation();
              done = 1'b0;
            end
          end
        end
        KIND_OUT_RESET: begin
          if (first < BEATS) begin
            drop_expectation();
            done = 1'b0;
          end
        end
        default: begin
          if (first < BEATS) begin
            report_mismatch(r, e, first);
          end
        end
      endcase
      if (done) begin
        expect_head = (expect_head + 1) % RING;
        expect_size--;
        frames_matched++;
        rx_head = (rx_head + 1) % RING;
        rx_size--;
      end
    end
  endfunction

  function automatic bit zero_tail(input int r, input int first);
    for (int b = (first < 0 ? 0 : first); b < BEATS; b++) begin
      if (rx_frame[r][b] != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // builds the frame that the stream must carry and clears the converted state
  function automatic void expect_frame(input logic [3:0] enables, input logic [15:0] dead, input bit keep);
    int slot;
    logic [15:0] flux;
    logic [15:0] mask;
    int pixel;

    if (keep && expect_size == RING) begin
      fail("expectation ring full");
      keep = 1'b0;
    end
    slot = (expect_head + expect_size) % RING;
    for (int b = 0; b < BEATS; b++) begin
      expect_beat[slot][b] = '0;
      expect_mask[slot][b] = '1;
    end
    for (int q = 0; q < 4; q++) begin
      if (enables[q]) begin
        for (int p = 0; p < PIXELS; p++) begin
          flux = pixel_valid[q][p] ? flux_of(pixel_sum[q][p], pixel_count[q][p], dead) : 16'd0;
          mask = pixel_unknown[q][p] ? 16'h0000 : pixel_mask[q][p];
          pixel = (p & 1) + 2 * (q % 2);
          expect_beat[slot][2 * (p / 2) + q / 2][16 * pixel +: 16] = flux;
          expect_mask[slot][2 * (p / 2) + q / 2][16 * pixel +: 16] = mask;
        end
        clear_pixels(q);
      end
    end
    expect_kind[slot] = KIND_NORMAL;
    expect_limit[slot] = BEATS;
    expect_buffer[slot] = buffer_turn;
    expect_number[slot] = frame_number;
    if (keep) begin
      expect_size++;
      buffer_turn = 1 - buffer_turn;
    end
  endfunction

  // written frames that still hold a buffer or may still reach the port
  function automatic int frames_outstanding();
    int count;

    count = -rx_size;
    for (int i = 0; i < expect_size; i++) begin
      if (expect_kind[(expect_head + i) % RING] != KIND_CORE_RESET) begin
        count++;
      end
    end
    return count < 0 ? 0 : count;
  endfunction

  // axi4-lite master
  bit write_busy = 1'b0;
  bit read_busy = 1'b0;

  // each bench procedure below runs in a process of its own and is called through a request flag,
  // because Verilator inlines a task at every call and the bench would not compile in reasonable time
  logic [11:0] write_addr_arg;
  logic [31:0] write_data_arg;
  logic [3:0]  write_strobe_arg;
  logic [1:0]  write_response_arg;
  int          write_order_arg;
  bit          write_request = 1'b0;

  task automatic axil_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe = 4'hF,
                            input logic [1:0] response = OKAY, input int order = -1);
    while (write_busy) begin
      @(posedge cfg_clk);
    end
    write_busy = 1'b1;
    write_addr_arg = addr;
    write_data_arg = data;
    write_strobe_arg = strobe;
    write_response_arg = response;
    write_order_arg = order;
    write_request = 1'b1;
    wait (!write_request);
    write_busy = 1'b0;
  endtask

  initial begin
    forever begin
      wait (write_request);
      axil_write_body(write_addr_arg, write_data_arg, write_strobe_arg, write_response_arg, write_order_arg);
      write_request = 1'b0;
    end
  end

  task automatic axil_write_body(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                                 input logic [1:0] response, input int order);
    int address_delay;
    int data_delay;
    int timeout;

    if (order < 0) begin
      order = $urandom_range(0, 2);
    end
    address_delay = (order == 2) ? $urandom_range(1, 3) : 0;
    data_delay = (order == 1) ? $urandom_range(1, 3) : 0;

    @(posedge cfg_clk);
    fork
      begin
        repeat (address_delay) @(posedge cfg_clk);
        axil_awaddr <= #HOLD addr;
        axil_awvalid <= #HOLD 1'b1;
        timeout = 0;
        do begin
          @(posedge cfg_clk);
          timeout++;
        end while (axil_awready !== 1'b1 && timeout < 2000);
        axil_awvalid <= #HOLD 1'b0;
        axil_awaddr <= #HOLD 12'($urandom);
      end
      begin
        repeat (data_delay) @(posedge cfg_clk);
        axil_wdata <= #HOLD data;
        axil_wstrb <= #HOLD strobe;
        axil_wvalid <= #HOLD 1'b1;
        timeout = 0;
        do begin
          @(posedge cfg_clk);
          timeout++;
        end while (axil_wready !== 1'b1 && timeout < 2000);
        axil_wvalid <= #HOLD 1'b0;
        axil_wdata <= #HOLD $urandom;
        axil_wstrb <= #HOLD 4'($urandom);
      end
    join

    timeout = 0;
    axil_bready <= #HOLD ($urandom_range(0, 1) == 1);
    forever begin
      @(posedge cfg_clk);
      if (axil_bvalid === 1'b1 && axil_bready === 1'b1) begin
        break;
      end
      if (++timeout > 2000) begin
        fail($sformatf("no write response for address %h", addr));
        break;
      end
      axil_bready <= #HOLD ($urandom_range(0, 3) != 0);
    end
    if (axil_bresp !== response) begin
      fail($sformatf("write %h: bresp %b, expected %b", addr, axil_bresp, response));
    end
    axil_bready <= #HOLD 1'b0;
  endtask

  logic [11:0] read_addr_arg;
  logic [1:0]  read_response_arg;
  logic [31:0] read_result;
  bit          read_request = 1'b0;

  task automatic axil_read(input logic [11:0] addr, output logic [31:0] data, input logic [1:0] response = OKAY);
    while (read_busy) begin
      @(posedge cfg_clk);
    end
    read_busy = 1'b1;
    read_addr_arg = addr;
    read_response_arg = response;
    read_request = 1'b1;
    wait (!read_request);
    data = read_result;
    read_busy = 1'b0;
  endtask

  initial begin
    forever begin
      wait (read_request);
      axil_read_body(read_addr_arg, read_result, read_response_arg);
      read_request = 1'b0;
    end
  end

  task automatic axil_read_body(input logic [11:0] addr, output logic [31:0] data, input logic [1:0] response);
    int timeout;

    @(posedge cfg_clk);
    axil_araddr <= #HOLD addr;
    axil_arvalid <= #HOLD 1'b1;
    timeout = 0;
    do begin
      @(posedge cfg_clk);
      timeout++;
    end while (axil_arready !== 1'b1 && timeout < 2000);
    axil_arvalid <= #HOLD 1'b0;
    axil_araddr <= #HOLD 12'($urandom);

    timeout = 0;
    axil_rready <= #HOLD ($urandom_range(0, 1) == 1);
    forever begin
      @(posedge cfg_clk);
      if (axil_rvalid === 1'b1 && axil_rready === 1'b1) begin
        break;
      end
      if (++timeout > 2000) begin
        fail($sformatf("no read response for address %h", addr));
        break;
      end
      axil_rready <= #HOLD ($urandom_range(0, 3) != 0);
    end
    data = axil_rdata;
    if (axil_rresp !== response) begin
      fail($sformatf("read %h: rresp %b, expected %b", addr, axil_rresp, response));
    end
    if ($isunknown(data)) begin
      fail($sformatf("read %h: rdata %h has unknown bits", addr, data));
    end
    axil_rready <= #HOLD 1'b0;
  endtask

  logic [11:0] check_register_addr_arg;
  logic [31:0] check_register_expected_arg;
  logic [31:0] check_register_mask_arg;
  logic [1:0] check_register_response_arg;
  bit check_register_request = 1'b0;

  task automatic check_register(input logic [11:0] addr, input logic [31:0] expected,
                                input logic [31:0] mask = '1, input logic [1:0] response = OKAY);
    while (check_register_request) begin
      @(posedge core_clk);
    end
    check_register_addr_arg = addr;
    check_register_expected_arg = expected;
    check_register_mask_arg = mask;
    check_register_response_arg = response;
    check_register_request = 1'b1;
    wait (!check_register_request);
  endtask

  initial begin
    forever begin
      wait (check_register_request);
      check_register_body(check_register_addr_arg, check_register_expected_arg, check_register_mask_arg, check_register_response_arg);
      check_register_request = 1'b0;
    end
  end

  task automatic check_register_body(input logic [11:0] addr, input logic [31:0] expected,
                                input logic [31:0] mask, input logic [1:0] response);
    logic [31:0] data;

    axil_read(addr, data, response);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("register %h reads %h, expected %h (mask %h)", addr, data, expected, mask));
    end
  endtask

  logic [11:0] check_range_addr_arg;
  longint check_range_low_arg;
  longint check_range_high_arg;
  string check_range_name_arg;
  bit check_range_request = 1'b0;

  task automatic check_range(input logic [11:0] addr, input longint low, input longint high, input string name);
    while (check_range_request) begin
      @(posedge core_clk);
    end
    check_range_addr_arg = addr;
    check_range_low_arg = low;
    check_range_high_arg = high;
    check_range_name_arg = name;
    check_range_request = 1'b1;
    wait (!check_range_request);
  endtask

  initial begin
    forever begin
      wait (check_range_request);
      check_range_body(check_range_addr_arg, check_range_low_arg, check_range_high_arg, check_range_name_arg);
      check_range_request = 1'b0;
    end
  end

  task automatic check_range_body(input logic [11:0] addr, input longint low, input longint high, input string name);
    logic [31:0] data;

    axil_read(addr, data);
    if (longint'(data) < low || longint'(data) > high) begin
      fail($sformatf("%s reads %0d, expected %0d to %0d", name, data, low, high));
    end
  endtask

  task automatic read_state(output int state);
    logic [31:0] data;

    axil_read(REG_STATUS, data);
    state = int'(data[1:0]);
  endtask

  task automatic set_enable(input logic [3:0] value);
    axil_write(REG_ENABLE, {28'($urandom), value});
    enable_reg = value;
  endtask

  task automatic set_dead_time(input logic [15:0] value);
    axil_write(REG_DEAD_TIME, {16'($urandom), value});
    dead_reg = value;
  endtask

  // counter clear acts at once on an open gate and waits for the next frame on a closed one
  task automatic clear_quadrants(input logic [3:0] quadrants, input bit gates_open);
    axil_write(REG_CLEAR, {27'd0, 1'b0, quadrants});
    for (int q = 0; q < 4; q++) begin
      if (quadrants[q]) begin
        if (gates_open) begin
          clear_counters(q);
        end else begin
          clear_pending[q] = 1'b1;
        end
      end
    end
  endtask

  task automatic clear_top_counters();
    axil_write(REG_CLEAR, 32'h10);
    frames_model = 0;
    overruns_model = 0;
    early_model = 0;
    late_model = 0;
    cfg_cycles(4);
  endtask

  // frame strobes
  localparam int FRAME_GAP = PIXELS / LANES + 90;

  longint last_end_edge = -100000;
  longint core_release = -100000;

  task automatic pulse_frame_start();
    @(posedge core_clk);
    frame_start <= #HOLD 1'b1;
    @(posedge core_clk);
    frame_start <= #HOLD 1'b0;
  endtask

  task automatic pulse_frame_end();
    @(posedge core_clk);
    frame_end <= #HOLD 1'b1;
    last_end_edge = core_cycle + 2;
    @(posedge core_clk);
    frame_end <= #HOLD 1'b0;
  endtask

  // strobes out of turn, which the sequencer ignores and counts
  task automatic early_frame_start();
    pulse_frame_start();
    early_model++;
  endtask

  task automatic late_frame_end();
    pulse_frame_end();
    late_model++;
  endtask

  task automatic pulse_both_strobes();
    @(posedge core_clk);
    frame_start <= #HOLD 1'b1;
    frame_end <= #HOLD 1'b1;
    last_end_edge = core_cycle + 2;
    @(posedge core_clk);
    frame_start <= #HOLD 1'b0;
    frame_end <= #HOLD 1'b0;
  endtask

  task automatic send_queued();
    event_go = 4'hF;
    wait_events_sent();
    event_go = 4'h0;
  endtask

  // waits until every queued event has been sampled by the design
  task automatic wait_events_sent();
    int timeout;

    timeout = 0;
    while (queued_events() != 0) begin
      @(posedge core_clk);
      if (++timeout > 2000000) begin
        fail("events never left the queues");
        finish_run();
      end
    end
    fork
      @(posedge evt_clk_n);
      @(posedge evt_clk_s);
    join
  endtask

  int wait_state_wanted_arg;
  int wait_state_limit_arg;
  bit wait_state_request = 1'b0;

  task automatic wait_state(input int wanted, input int limit = 4000);
    while (wait_state_request) begin
      @(posedge core_clk);
    end
    wait_state_wanted_arg = wanted;
    wait_state_limit_arg = limit;
    wait_state_request = 1'b1;
    wait (!wait_state_request);
  endtask

  initial begin
    forever begin
      wait (wait_state_request);
      wait_state_body(wait_state_wanted_arg, wait_state_limit_arg);
      wait_state_request = 1'b0;
    end
  end

  task automatic wait_state_body(input int wanted, input int limit);
    int state;
    int polls;

    polls = 0;
    read_state(state);
    while (state != wanted) begin
      if (++polls > limit) begin
        fail($sformatf("sequencer never reached state %0d (at %0d)", wanted, state));
        finish_run();
      end
      read_state(state);
    end
  endtask

  // the sensor keeps the minimum gap from frame_end to frame_start, and the gate hold after a core reset
  task automatic wait_frame_gap();
    while (core_cycle + 1 < last_end_edge + FRAME_GAP || core_cycle < core_release + 40) begin
      @(posedge core_clk);
    end
  endtask

  // one frame: start strobe, queued events, end strobe, then the conversion
  logic [3:0]  frame_enables;
  logic [15:0] frame_dead;
  int          overrun_expected = -1;
  int          end_delay = -1;
  int          last_slot = -1;

  bit start_frame_request = 1'b0;

  task automatic start_frame();
    while (start_frame_request) begin
      @(posedge core_clk);
    end
    start_frame_request = 1'b1;
    wait (!start_frame_request);
  endtask

  initial begin
    forever begin
      wait (start_frame_request);
      start_frame_body();
      start_frame_request = 1'b0;
    end
  end

  task automatic start_frame_body();
    wait_frame_gap();
    pulse_frame_start();
    frame_started();
    core_cycles(4 + $urandom_range(0, 3));
  endtask

  function automatic void frame_started();
    flush_model = 1'b0;
    for (int q = 0; q < 4; q++) begin
      if (enables_in_force[q] && clear_pending[q]) begin
        clear_counters(q);
        clear_pending[q] = 1'b0;
      end
      accept_mode[q] = enables_in_force[q] ? ACCEPT_ALL : ACCEPT_NONE;
      clear_history(q);
    end
    frame_enables = enables_in_force;
  endfunction

  bit end_frame_wait_done_arg;
  bit end_frame_request = 1'b0;

  task automatic end_frame(input bit wait_done = 1'b1);
    while (end_frame_request) begin
      @(posedge core_clk);
    end
    end_frame_wait_done_arg = wait_done;
    end_frame_request = 1'b1;
    wait (!end_frame_request);
  endtask

  initial begin
    forever begin
      wait (end_frame_request);
      end_frame_body(end_frame_wait_done_arg);
      end_frame_request = 1'b0;
    end
  end

  task automatic end_frame_body(input bit wait_done);
    send_queued();
    if (end_delay < 0) begin
      core_cycles($urandom_range(0, 3));
    end else begin
      core_cycles(end_delay);
    end
    pulse_frame_end();
    frame_dead = dead_reg;
    close_frame(wait_done);
  endtask

  // bookkeeping of a frame whose frame_end has been sent, with frame_dead the dead time it sampled
  bit close_frame_wait_done_arg;
  bit close_frame_request = 1'b0;

  task automatic close_frame(input bit wait_done = 1'b1);
    while (close_frame_request) begin
      @(posedge core_clk);
    end
    close_frame_wait_done_arg = wait_done;
    close_frame_request = 1'b1;
    wait (!close_frame_request);
  endtask

  initial begin
    forever begin
      wait (close_frame_request);
      close_frame_body(close_frame_wait_done_arg);
      close_frame_request = 1'b0;
    end
  end

  task automatic close_frame_body(input bit wait_done);
    bit keep;
    bit certain;
    logic [31:0] frames_now;
    logic [31:0] overruns_now;

    for (int q = 0; q < 4; q++) begin
      accept_mode[q] = ACCEPT_NONE;
    end
    enables_in_force = enable_reg;
    convert_cycles_expected = PIXELS / LANES + ((frame_enables == 0) ? 2 : 16);

    // the buffer next in turn is certainly free while at most one written frame is still on its way out
    certain = 1'b1;
    keep = 1'b1;
    if (overrun_expected >= 0) begin
      keep = (overrun_expected == 0);
    end else if (frames_outstanding() >= 2) begin
      certain = 1'b0;
    end

    if (!certain) begin
      wait_state(STATE_WAIT);
      axil_read(REG_FRAMES, frames_now);
      axil_read(REG_OVERRUNS, overruns_now);
      keep = (int'(frames_now) == frames_model + 1);
      if (!keep && int'(overruns_now) != overruns_model + 1) begin
        fail($sformatf("frame %0d neither written nor counted as an overrun", frame_number));
      end
    end
    expect_frame(frame_enables, frame_dead, keep);
    last_slot = keep ? (expect_head + expect_size - 1) % RING : -1;
    if (keep) begin
      frames_model++;
    end else begin
      overruns_model++;
    end
    if (wait_done && certain) begin
      wait_state(STATE_WAIT);
    end
    compare_frames();
    frame_number++;
  endtask

  task automatic run_frame(input bit wait_done = 1'b1);
    start_frame();
    end_frame(wait_done);
  endtask

  task automatic check_status(input int state);
    check_register(REG_STATUS, {19'd0, flush_model, enables_in_force, 6'd0, 2'(state)}, 32'hFFFF_FF0F);
  endtask

  // counters once the frame has been converted
  bit check_counters_request = 1'b0;

  task automatic check_counters();
    while (check_counters_request) begin
      @(posedge core_clk);
    end
    check_counters_request = 1'b1;
    wait (!check_counters_request);
  endtask

  initial begin
    forever begin
      wait (check_counters_request);
      check_counters_body();
      check_counters_request = 1'b0;
    end
  end

  task automatic check_counters_body();
    logic [31:0] data;

    for (int q = 0; q < 4; q++) begin
      check_range(REG_EVENTS + 12'(16 * q), events_low[q], events_high[q], $sformatf("EVENTS_%0d", q));
      check_range(REG_STALLS + 12'(16 * q), stalls_low[q], stalls_high[q], $sformatf("STALLS_%0d", q));
      check_range(REG_DROPS + 12'(16 * q), drops_low[q], drops_high[q], $sformatf("DROPS_%0d", q));
    end
    check_register(REG_FRAMES, frames_model);
    check_register(REG_OVERRUNS, overruns_model);
    check_register(REG_STROBE_ERRORS, {16'(late_model), 16'(early_model)});
    check_status(STATE_WAIT);

    check_register(REG_CONVERT_CYCLES, convert_cycles_expected);
  endtask

  // waits until every expected frame has left the stream, then checks that nothing more follows
  int drain_stream_limit_us_arg;
  bit drain_stream_request = 1'b0;

  task automatic drain_stream(input int limit_us = 200);
    while (drain_stream_request) begin
      @(posedge core_clk);
    end
    drain_stream_limit_us_arg = limit_us;
    drain_stream_request = 1'b1;
    wait (!drain_stream_request);
  endtask

  initial begin
    forever begin
      wait (drain_stream_request);
      drain_stream_body(drain_stream_limit_us_arg);
      drain_stream_request = 1'b0;
    end
  end

  task automatic drain_stream_body(input int limit_us);
    int timeout;

    if (ready_mode == READY_LOW) begin
      ready_mode = READY_RANDOM;
    end
    timeout = 0;
    while (expect_size != 0 || rx_index != 0) begin
      out_cycles(1);
      if (++timeout > limit_us * 400) begin
        fail($sformatf("stream stopped with %0d frames and %0d beats outstanding", expect_size, rx_index));
        finish_run();
      end
    end
    out_cycles(80);
    if (rx_size != 0 || rx_index != 0) begin
      fail($sformatf("%0d unexpected frames and %0d beats on the stream", rx_size, rx_index));
      rx_size = 0;
    end
    if (axis_tvalid !== 1'b0) begin
      fail("axis_tvalid high with nothing to send");
    end

    check_register(REG_STATUS, 32'h0, 32'h0000_00F0);
  endtask

  // buffer status while the stream is stalled in the first frame of the queue
  task automatic check_buffers();
    logic [31:0] expected;

    expected = 32'h0000_0080;
    expected[6] = expect_buffer[expect_head];
    for (int i = 0; i < expect_size && i < 2; i++) begin
      expected[4 + expect_buffer[(expect_head + i) % RING]] = 1'b1;
    end
    check_register(REG_STATUS, expected, 32'h0000_00F0);
  endtask

  // resets, with their effect on the model
  localparam int CORE_RESET_CYCLES = 15;

  int model_reset_mask_arg;
  int model_reset_droppable_arg;
  bit model_reset_request = 1'b0;

  task automatic model_reset(input int mask, input int droppable = 2);
    while (model_reset_request) begin
      @(posedge core_clk);
    end
    model_reset_mask_arg = mask;
    model_reset_droppable_arg = droppable;
    model_reset_request = 1'b1;
    wait (!model_reset_request);
  endtask

  initial begin
    forever begin
      wait (model_reset_request);
      model_reset_body(model_reset_mask_arg, model_reset_droppable_arg);
      model_reset_request = 1'b0;
    end
  end

  task automatic model_reset_body(input int mask, input int droppable);
    if (mask & RESET_CORE) begin
      for (int q = 0; q < 4; q++) begin
        clear_pixels(q);
        clear_counters(q);
        clear_history(q);
        clear_pending[q] = 1'b0;
        accept_mode[q] = ACCEPT_NONE;
      end
      frames_model = 0;
      overruns_model = 0;
      early_model = 0;
      late_model = 0;
      convert_cycles_expected = 0;
      enables_in_force = 4'hF;
      flush_model = 1'b1;
      buffer_turn = 0;

      // a frame begun on the port is finished with at most 5 undefined beats and then zeros
      for (int i = 0; i < expect_size; i++) begin
        expect_kind[(expect_head + i) % RING] = KIND_CORE_RESET;
        expect_limit[(expect_head + i) % RING] = BEATS;
      end
      if (expect_size > 0 && ready_mode == READY_LOW && rx_index > 0) begin
        expect_limit[expect_head] = rx_index + 5;
      end
    end
    if (mask & RESET_CFG) begin
      enable_reg = 4'hF;
      dead_reg = '0;
    end
    if (mask & RESET_OUT) begin
      for (int i = 0; i < expect_size && i < droppable; i++) begin
        if (expect_kind[(expect_head + i) % RING] == KIND_NORMAL) begin
          expect_kind[(expect_head + i) % RING] = KIND_OUT_RESET;
        end
      end
    end
  endtask

  // whole cycles of the port's clock, never below the port's minimum
  function automatic int cycles_for(input real length_ns, input real period, input int minimum);
    int cycles;

    cycles = int'(length_ns / period);
    if (real'(cycles) * period < length_ns - 0.0001) begin
      cycles++;
    end
    return cycles < minimum ? minimum : cycles;
  endfunction

  // drives the reset ports low for length_ns, each on its own clock, after a random stagger
  int hold_resets_mask_arg;
  real hold_resets_length_ns_arg;
  int hold_resets_stagger_arg;
  bit hold_resets_request = 1'b0;

  task automatic hold_resets(input int mask, input real length_ns, input int stagger = 0);
    while (hold_resets_request) begin
      @(posedge core_clk);
    end
    hold_resets_mask_arg = mask;
    hold_resets_length_ns_arg = length_ns;
    hold_resets_stagger_arg = stagger;
    hold_resets_request = 1'b1;
    wait (!hold_resets_request);
  endtask

  initial begin
    forever begin
      wait (hold_resets_request);
      hold_resets_body(hold_resets_mask_arg, hold_resets_length_ns_arg, hold_resets_stagger_arg);
      hold_resets_request = 1'b0;
    end
  end

  task automatic hold_resets_body(input int mask, input real length_ns, input int stagger);
    fork
      if (mask & RESET_CORE) begin
        core_cycles($urandom_range(0, stagger));
        @(posedge core_clk);
        core_rst_n <= #HOLD 1'b0;
        core_cycles(cycles_for(length_ns, period_ns, CORE_RESET_CYCLES));
        core_release = core_cycle;
        core_rst_n <= #HOLD 1'b1;
      end
      if (mask & RESET_CFG) begin
        core_cycles($urandom_range(0, stagger));
        @(posedge cfg_clk);
        cfg_rst_n <= #HOLD 1'b0;
        cfg_cycles(cycles_for(length_ns, 2.0 * period_ns, 6));
        cfg_rst_n <= #HOLD 1'b1;
      end
      if (mask & RESET_EVT_N) begin
        core_cycles($urandom_range(0, stagger));
        @(posedge evt_clk_n);
        evt_n_rst_n <= #HOLD 1'b0;
        evt_cycles(0, cycles_for(length_ns, 2.5, 4));
        evt_n_rst_n <= #HOLD 1'b1;
      end
      if (mask & RESET_EVT_S) begin
        core_cycles($urandom_range(0, stagger));
        @(posedge evt_clk_s);
        evt_s_rst_n <= #HOLD 1'b0;
        evt_cycles(2, cycles_for(length_ns, 2.5, 4));
        evt_s_rst_n <= #HOLD 1'b1;
      end
      if (mask & RESET_OUT) begin
        core_cycles($urandom_range(0, stagger));
        @(posedge out_clk);
        out_rst_n <= #HOLD 1'b0;
        out_cycles(cycles_for(length_ns, 2.5, 4));
        out_rst_n <= #HOLD 1'b1;
      end
    join
  endtask

  // resets of several domains at once, with the AXI4-Lite master idle and reset alongside
  task automatic reset_domains(input int mask, input real length_ns = 10.0, input int stagger = 0);
    if (mask & RESET_CFG) begin
      while (write_busy || read_busy) begin
        @(posedge cfg_clk);
      end
    end
    model_reset(mask);
    if (mask & (RESET_EVT_N | RESET_EVT_S)) begin
      for (int q = 0; q < 4; q++) begin
        if (clear_pending[q] && (mask & ((q < 2) ? RESET_EVT_N : RESET_EVT_S))) begin
          clear_counters(q);
          clear_pending[q] = 1'b0;
        end
      end
    end
    hold_resets(mask, length_ns, stagger);
    core_cycles(48);
  endtask

  task automatic reset_all(input real length_ns);
    stream_check_on = 1'b0;
    axil_check_on = 1'b0;
    expect_size = 0;
    rx_size = 0;
    reset_domains(RESET_ALL, length_ns);
    stream_check_on = 1'b1;
    axil_check_on = 1'b1;
  endtask

  // an event reset of one side in a running frame: events around it may be lost, later ones count
  int event_reset_side_arg;
  real event_reset_length_ns_arg;
  bit event_reset_request = 1'b0;

  task automatic event_reset(input int side, input real length_ns = 10.0);
    while (event_reset_request) begin
      @(posedge core_clk);
    end
    event_reset_side_arg = side;
    event_reset_length_ns_arg = length_ns;
    event_reset_request = 1'b1;
    wait (!event_reset_request);
  endtask

  initial begin
    forever begin
      wait (event_reset_request);
      event_reset_body(event_reset_side_arg, event_reset_length_ns_arg);
      event_reset_request = 1'b0;
    end
  end

  task automatic event_reset_body(input int side, input real length_ns);
    int first;
    int saved [4];

    first = 2 * side;
    for (int q = first; q < first + 2; q++) begin
      saved[q] = accept_mode[q];
      if (clear_pending[q]) begin
        clear_counters(q);
        clear_pending[q] = 1'b0;
      end
    end

    // events still crossing the fifo when it is reset are lost
    evt_negedge(first);
    for (int q = first; q < first + 2; q++) begin
      if (saved[q] != ACCEPT_NONE) begin
        accept_mode[q] = ACCEPT_UNKNOWN;
      end
    end
    evt_cycles(first, 6);
    evt_cycles(first, 1);
    if (side) begin
      evt_s_rst_n <= #HOLD 1'b0;
    end else begin
      evt_n_rst_n <= #HOLD 1'b0;
    end
    evt_negedge(first);
    for (int q = first; q < first + 2; q++) begin
      accept_mode[q] = ACCEPT_NONE;
    end
    evt_cycles(first, cycles_for(length_ns, 2.5, 4));
    if (side) begin
      evt_s_rst_n <= #HOLD 1'b1;
    end else begin
      evt_n_rst_n <= #HOLD 1'b1;
    end

    // events sampled on edges 1 to 5 are discarded, from edge 10 on accepted
    evt_cycles(first, 4);
    evt_negedge(first);
    for (int q = first; q < first + 2; q++) begin
      if (saved[q] != ACCEPT_NONE) begin
        accept_mode[q] = ACCEPT_UNKNOWN;
      end
    end
    evt_cycles(first, 4);
    evt_negedge(first);
    for (int q = first; q < first + 2; q++) begin
      accept_mode[q] = saved[q];
    end
  endtask

  task automatic evt_negedge(input int q);
    if (q < 2) begin
      @(negedge evt_clk_n);
    end else begin
      @(negedge evt_clk_s);
    end
  endtask

  task automatic out_reset(input real length_ns = 10.0, input int droppable = 2);
    model_reset(RESET_OUT, droppable);
    hold_resets(RESET_OUT, length_ns);
  endtask

  task automatic core_reset(input real length_ns = 10.0);
    model_reset(RESET_CORE);
    hold_resets(RESET_CORE, length_ns);
  endtask

  // after the old frames have left, anything else on the stream must be a new frame
  task automatic forget_old_frames();
    while (expect_size > 0 && expect_kind[expect_head] != KIND_NORMAL) begin
      drop_expectation();
    end
  endtask

  task automatic check_settings();
    check_register(REG_ID, ID_VALUE);
    check_register(REG_PARAMS, LANES);
    check_register(REG_ENABLE, enable_reg);
    check_register(REG_DEAD_TIME, dead_reg);
  endtask

  // checks after every reset
  task automatic check_reset_values();
    check_settings();
    check_register(REG_STATUS, {19'd0, flush_model, enables_in_force, 8'd0});
    check_register(REG_FRAMES, 0);
    check_register(REG_OVERRUNS, 0);
    check_register(REG_STROBE_ERRORS, 0);
    check_register(REG_CONVERT_CYCLES, 0);
    for (int q = 0; q < 4; q++) begin
      check_register(REG_EVENTS + 12'(16 * q), 0);
      check_register(REG_STALLS + 12'(16 * q), 0);
      check_register(REG_DROPS + 12'(16 * q), 0);
    end
  endtask

  // reset pulses of exactly the minimum length, at any phase to the port's own clock
  function automatic bit near_edge(input real at, input real phase, input real period);
    real offset;

    offset = at - 0.001 - phase;
    offset = offset - period * $floor(offset / period);
    return offset < 0.02 || offset > period - 0.02;
  endfunction

  function automatic string reset_name(input int port);
    case (port)
      RESET_CORE: return "core_rst_n";
      RESET_CFG: return "cfg_rst_n";
      RESET_EVT_N: return "evt_n_rst_n";
      RESET_EVT_S: return "evt_s_rst_n";
      default: return "out_rst_n";
    endcase
  endfunction

  function automatic void drive_reset(input int port, input logic value);
    case (port)
      RESET_CORE: core_rst_n = value;
      RESET_CFG: cfg_rst_n = value;
      RESET_EVT_N: evt_n_rst_n = value;
      RESET_EVT_S: evt_s_rst_n = value;
      default: out_rst_n = value;
    endcase
  endfunction

  // both edges of the pulse are kept 20 ps from the edges of the port's clock, so that a length of
  // whole periods is sampled by exactly that number of edges
  task automatic pulse_port(input int port);
    real period;
    real phase;
    real length;
    real nudge;

    period = 2.5;
    phase = 0.0;
    length = 10.0;
    case (port)
      RESET_CORE: begin
        period = period_ns;
        length = real'(CORE_RESET_CYCLES) * period_ns;
      end
      RESET_CFG: period = 2.0 * period_ns;
      RESET_EVT_N: phase = real'(evt_n_phase_ps) / 1000.0;
      RESET_EVT_S: phase = real'(evt_s_phase_ps) / 1000.0;
      default: phase = real'(out_phase_ps) / 1000.0;
    endcase
    nudge = 0.0;
    while (near_edge($realtime + nudge, phase, period) || near_edge($realtime + nudge + length, phase, period)) begin
      nudge += 0.03;
    end
    if (nudge > 0.0) begin
      #(nudge);
    end
    drive_reset(port, 1'b0);
    #(length);
    drive_reset(port, 1'b1);
    if (port == RESET_CORE) begin
      core_release = core_cycle;
    end
  endtask

  task automatic pulse_reset(input int mask);
    fork
      if (mask & RESET_CORE) pulse_port(RESET_CORE);
      if (mask & RESET_CFG) pulse_port(RESET_CFG);
      if (mask & RESET_EVT_N) pulse_port(RESET_EVT_N);
      if (mask & RESET_EVT_S) pulse_port(RESET_EVT_S);
      if (mask & RESET_OUT) pulse_port(RESET_OUT);
    join
  endtask

  // a frame has begun on the port from its first beat until the beat with tlast is taken
  logic port_begun = 1'b0;

  always @(posedge out_clk) begin
    if (!out_rst_n) begin
      port_begun <= 1'b0;
    end else if (axis_tvalid === 1'b1) begin
      port_begun <= !(axis_tready === 1'b1 && axis_tlast === 1'b1);
    end
  end

  // the beats of the frame in progress, against the frame at the head of the expectations
  function automatic void check_prefix(input string what);
    if (expect_size == 0) begin
      return;
    end
    for (int b = 0; b < rx_index && b < BEATS; b++) begin
      if (((rx_beat[b] ^ expect_beat[expect_head][b]) & expect_mask[expect_head][b]) != 0) begin
        fail($sformatf("%s: beat %0d of frame %0d is %h, expected %h", what, b, expect_number[expect_head], rx_beat[b],
                       expect_beat[expect_head][b]));
        return;
      end
    end
  endfunction

  task automatic expect_quiet(input int cycles, input string what);
    repeat (cycles) begin
      @(posedge out_clk);
      if (axis_tvalid !== 1'b0) begin
        fail($sformatf("axis_tvalid high %s", what));
        break;
      end
    end
  endtask

  // after an out reset, frames that still hold a buffer are sent in full and the older ones are lost
  task automatic settle_out_reset(input int prefix);
    logic [31:0] status;
    int pending;
    int lost;

    out_cycles(24);
    axil_read(REG_STATUS, status);
    if (int'(status[1:0]) == STATE_DRAIN || int'(status[1:0]) == STATE_CONVERT) begin
      wait_state(STATE_WAIT);
      axil_read(REG_STATUS, status);
    end
    pending = int'(status[4]) + int'(status[5]);
    lost = expect_size - pending;
    if (lost < 0 || lost > 2 || (prefix > 0 && lost == 0)) begin
      fail($sformatf("out reset: %0d frames due, %0d still in a buffer, %0d beats of the first sent before the reset",
                     expect_size, pending, prefix));
    end
    for (int i = 0; i < lost; i++) begin
      drop_expectation();
    end
    for (int i = 0; i < expect_size; i++) begin
      expect_kind[(expect_head + i) % RING] = KIND_NORMAL;
    end

    // a kept frame starts again from its first word
    for (int timeout = 0; expect_size != 0 && rx_index < 16 && timeout < 4000; timeout++) begin
      out_cycles(1);
    end
    check_prefix("a frame kept over out_rst_n");
  endtask

  // after a core reset, a frame begun on the port is finished with zeros and nothing else follows
  task automatic settle_core_reset();
    int timeout;

    out_cycles(2);
    if (port_begun || rx_index != 0) begin
      while (expect_size > 1) begin
        expect_size--;
      end
      timeout = 0;
      while ((expect_size != 0 || rx_index != 0) && timeout < 40 * BEATS) begin
        out_cycles(1);
        timeout++;
      end
      if (expect_size != 0 || rx_index != 0) begin
        fail($sformatf("the frame on the port was not finished after a core reset (%0d beats)", rx_index));
        expect_size = 0;
      end
      if (rx_size != 0) begin
        fail("the frame on the port after a core reset is neither its own data nor zeros");
        rx_size = 0;
      end
    end else begin
      forget_old_frames();
      expect_quiet(40, "after a core reset that found no frame begun on the port");
    end
  endtask

  // traffic generators
  function automatic void add_hazard_groups(input int q, input int groups);
    int a;
    int b;
    int c;
    int other;
    int pattern [$];

    for (int g = 0; g < groups; g++) begin
      a = $urandom_range(0, PIXELS - 1);
      b = random_pixel_in_bank(a % 4);
      c = random_pixel_in_bank(a % 4);
      other = a ^ 1;
      case ($urandom_range(0, 6))
        0: pattern = '{a, a};
        1: pattern = '{a, b, a};
        2: pattern = '{a, b, c, a};
        3: pattern = '{a, other, a};
        4: pattern = '{a, a, a, a, a};
        5: pattern = '{a, b, a, c, a};
        default: pattern = '{a, other, b, a, a, c, b, a};
      endcase
      foreach (pattern[i]) begin
        push_event(q, pattern[i], $urandom_range(1, 40), ($urandom_range(0, 9) == 0) ? $urandom_range(1, 2) : 0);
      end
    end
  endfunction

  function automatic void add_alternating(input int q, input int count);
    int a;
    int b;

    a = $urandom_range(0, PIXELS - 1);
    b = random_pixel_in_bank(a % 4);
    for (int i = 0; i < count; i++) begin
      push_event(q, (i % 2 == 0) ? a : b, $urandom_range(1, 30));
    end
  endfunction

  function automatic void add_every_pixel(input int q);
    int order [PIXELS];

    foreach (order[p]) begin
      order[p] = p;
    end
    order.shuffle();
    foreach (order[p]) begin
      push_event(q, order[p], $urandom_range(0, 9));
    end
  endfunction

  // pixels with a designed D around the edges of the flux rule
  function automatic void add_edge_pixels(input int q, input logic [15:0] dead, input bit divider = 1'b0);
    int counts [7] = '{1, 2, 3, 5, 7, 13, 40};
    int shifts [6] = '{1, 2, 3, 8, 15, 16};
    longint divider_pixels [4][2] = '{'{1, 32769}, '{2, 43691}, '{178, 1060491}, '{12290, 268479147}};
    longint targets [$];
    longint live;
    longint limit;
    int pixel;
    int order [PIXELS];

    foreach (order[p]) begin
      order[p] = p;
    end
    order.shuffle();
    pixel = 0;
    foreach (counts[k]) begin
      targets = {};
      targets.push_back(-longint'($urandom_range(1, 1000)));
      targets.push_back(0);
      targets.push_back(1);
      targets.push_back(counts[k] - 1);
      targets.push_back(counts[k]);
      targets.push_back(counts[k] + 1);
      foreach (shifts[j]) begin
        targets.push_back((longint'(counts[k]) << shifts[j]) - 1);
        targets.push_back(longint'(counts[k]) << shifts[j]);
        targets.push_back((longint'(counts[k]) << shifts[j]) + 1);
      end
      targets.push_back(longint'($urandom_range(1, 65535)) * counts[k] / 2 + 1);
      targets.push_back(longint'($urandom_range(1, 1 << 20)));
      limit = longint'(counts[k]) * (65535 - longint'(dead));
      foreach (targets[t]) begin
        live = targets[t];
        if (live > limit || live + longint'(counts[k]) * dead < 0) begin
          continue;
        end
        add_pixel(q, order[pixel], counts[k], live + longint'(counts[k]) * dead);
        pixel++;
      end
    end

    // count and D pairs whose quotient hinges on single bits of the divider's final check
    if (divider) begin
      foreach (divider_pixels[i]) begin
        if (divider_pixels[i][1] <= divider_pixels[i][0] * (65535 - longint'(dead))) begin
          add_pixel(q, order[pixel], int'(divider_pixels[i][0]), divider_pixels[i][1] + divider_pixels[i][0] * dead);
          pixel++;
        end
      end
    end
  endfunction

  // traffic requests, served by one process
  localparam int TRAFFIC_MIX = 0;
  localparam int TRAFFIC_HOT = 1;
  localparam int TRAFFIC_HAZARD = 2;
  localparam int TRAFFIC_ALTERNATING = 3;
  localparam int TRAFFIC_EVERY_PIXEL = 4;
  localparam int TRAFFIC_EDGE = 5;

  int traffic_args [7];
  bit traffic_request = 1'b0;

  task automatic traffic(input int kind, input int q, input int count, input int a = 0, input int b = 0,
                         input int c = 0, input int d = 0);
    while (traffic_request) begin
      @(posedge core_clk);
    end
    traffic_args = '{kind, q, count, a, b, c, d};
    traffic_request = 1'b1;
    wait (!traffic_request);
  endtask

  initial begin
    forever begin
      wait (traffic_request);
      case (traffic_args[0])
        TRAFFIC_MIX: add_mix(traffic_args[1], traffic_args[2], traffic_args[3], traffic_args[4], traffic_args[5],
                             traffic_args[6]);
        TRAFFIC_HOT: add_hot(traffic_args[1], traffic_args[3], traffic_args[2], traffic_args[4], traffic_args[5]);
        TRAFFIC_HAZARD: add_hazard_groups(traffic_args[1], traffic_args[2]);
        TRAFFIC_ALTERNATING: add_alternating(traffic_args[1], traffic_args[2]);
        TRAFFIC_EVERY_PIXEL: add_every_pixel(traffic_args[1]);
        default: add_edge_pixels(traffic_args[1], 16'(traffic_args[3]), traffic_args[4] != 0);
      endcase
      traffic_request = 1'b0;
    end
  end

  // one kind of random mix on every quadrant
  task automatic queue_mix(input int count, input int hot_percent = 5, input int bank_percent = 5,
                           input int step_high = 40);
    for (int q = 0; q < 4; q++) begin
      traffic(TRAFFIC_MIX, q, count, hot_percent, bank_percent, step_high);
    end
  endtask

  task automatic mix_frame(input int count, input int hot_percent = 5, input int bank_percent = 5,
                           input int step_high = 40);
    queue_mix(count, hot_percent, bank_percent, step_high);
    run_frame();
    check_counters();
  endtask

  // events sent while the gate is closed fill the fifo, and the rest are dropped
  task automatic fifo_burst(input int q, input int count, input int pixel, input int step);
    logic [15:0] stamp;

    // a longer first interval, so that losing the oldest entry changes the pixel's flux
    stamp = 16'($urandom);
    for (int i = 0; i < count; i++) begin
      push_stamp(q, pixel, stamp);
      stamp = stamp + 16'(i == 0 ? 3 * step : step);
    end
    fifo_room[q] = 16;

    // a held clear lands when the gate opens, before the kept events and the drops are counted
    if (enables_in_force[q] && clear_pending[q]) begin
      clear_counters(q);
      clear_pending[q] = 1'b0;
    end
    evt_negedge(q);
    accept_mode[q] = enables_in_force[q] ? ACCEPT_FIFO : ACCEPT_NONE;
    event_go[q] = 1'b1;
    while (event_queue[q].size() != 0) begin
      @(posedge core_clk);
    end
    evt_cycles(q, 1);
    event_go[q] = 1'b0;
    evt_negedge(q);
    accept_mode[q] = ACCEPT_NONE;
  endtask

  task automatic send_partly(input int remaining);
    event_go = 4'hF;
    while (queued_events() > remaining) begin
      @(posedge core_clk);
    end
  endtask

  task automatic wait_stalled_stream(input int beats);
    ready_mode = READY_RANDOM;
    while (rx_index < beats) begin
      out_cycles(1);
    end
    ready_mode = READY_LOW;
    out_cycles(4);
  endtask

  task automatic print_stalls();
    logic [31:0] data;

    for (int q = 0; q < 4; q++) begin
      axil_read(REG_STALLS + 12'(16 * q), data);
      $display("quadrant %0d: %0d stalls, bounds %0d to %0d", q, data, stalls_low[q], stalls_high[q]);
    end
  endtask

  // workload
  task automatic test_workload();
    logic [31:0] data;

    ready_mode = READY_RANDOM;
    ready_percent = 92;
    for (int frame = 0; frame < 4; frame++) begin
      set_dead_time(16'($urandom_range(0, 12)));
      queue_mix(1400, 8, 12, 48);
      start_frame();
      check_status(STATE_RUN);
      end_frame(1'b0);
    end
    wait_state(STATE_WAIT);
    check_counters();
    drain_stream();

    axil_read(REG_CONVERT_CYCLES, data);
    $display("FIGURE convert_cycles %0d", data);
    axil_read(REG_PARAMS, data);
    $display("FIGURE lanes %0d", data[7:0]);
  endtask

  // hazards
  task automatic test_hazards();
    ready_mode = READY_RANDOM;
    ready_percent = 80;

    set_dead_time(16'd3);
    for (int q = 0; q < 4; q++) begin
      traffic(TRAFFIC_HAZARD, q, 120);
      traffic(TRAFFIC_HOT, q, 300, $urandom_range(0, PIXELS - 1), 1, 60);
      traffic(TRAFFIC_ALTERNATING, q, 200);
      traffic(TRAFFIC_MIX, q, 300, 0, 100, 40);
      traffic(TRAFFIC_HAZARD, q, 60);
    end
    run_frame();
    check_counters();
    print_stalls();
    drain_stream();

    // count saturation, with intervals that reach the top of the sum
    set_dead_time(16'd1);
    for (int q = 0; q < 4; q++) begin
      case (q)
        0: traffic(TRAFFIC_HOT, q, 16400, 17, 1, 3);
        1: traffic(TRAFFIC_HOT, q, 16400, 514, 0, 65535);
        2: traffic(TRAFFIC_HOT, q, 16390, 1023, 65535, 65535);
        default: traffic(TRAFFIC_HOT, q, 16384, 300, 100, 200);
      endcase
      traffic(TRAFFIC_HAZARD, q, 20);
    end
    run_frame();
    check_counters();
    print_stalls();
    drain_stream();
  endtask

  // golden frames from the reference model
  logic [63:0] golden_events [16384];
  logic [65:0] golden_beats [3 * BEATS];

  task automatic play_golden();
    int index;
    int frames;
    int slot;
    logic [63:0] record;
    logic [3:0] enables [3];
    logic [15:0] deads [3];
    int starts [3];
    int repeat_count;
    logic [15:0] stamp;

    for (int i = 0; i < 16384; i++) begin
      golden_events[i] = '0;
    end
    $readmemh("tests/cases/golden_events.hex", golden_events);
    $readmemh("tests/cases/golden_beats.hex", golden_beats);
    if (golden_events[0][63:60] != 4'h1 || $isunknown(golden_beats[3 * BEATS - 1])) begin
      fail("golden cases missing or unreadable in tests/cases");
      return;
    end

    // frame records
    frames = 0;
    for (index = 0; index < 16384 && golden_events[index][63:60] != 4'hF; index++) begin
      if (golden_events[index][63:60] == 4'h1) begin
        enables[frames] = golden_events[index][59:56];
        deads[frames] = golden_events[index][55:40];
        starts[frames] = index + 1;
        frames++;
      end
    end
    if (frames != 3 || enables[0] != 4'hF || enables_in_force != 4'hF) begin
      fail("golden cases do not start from the reset enables");
      return;
    end

    for (int f = 0; f < 3; f++) begin
      set_dead_time(deads[f]);
      set_enable((f < 2) ? enables[f + 1] : 4'hF);
      for (index = starts[f]; golden_events[index][63:60] == 4'h2 || golden_events[index][63:60] == 4'h3;
           index++) begin
        record = golden_events[index];
        if (record[63:60] == 4'h2) begin
          push_stamp(int'(record[57:56]), int'(record[25:16]), record[15:0]);
        end else begin
          repeat_count = int'(record[55:40]);
          stamp = record[15:0];
          for (int i = 0; i < repeat_count; i++) begin
            push_stamp(int'(record[57:56]), int'(record[25:16]), stamp);
            stamp = stamp + 16'(record[39:28]);
          end
        end
      end
      if (enables_in_force != enables[f]) begin
        fail($sformatf("golden frame %0d runs with enables %h instead of %h", f, enables_in_force, enables[f]));
      end
      run_frame();
      if (last_slot < 0) begin
        fail($sformatf("golden frame %0d lost", f));
        continue;
      end

      // the bench's own expectation must agree with the reference model beat for beat
      for (int b = 0; b < BEATS; b++) begin
        if (golden_beats[f * BEATS + b][63:0] !== expect_beat[last_slot][b] ||
            golden_beats[f * BEATS + b][64] !== (b == 0) || golden_beats[f * BEATS + b][65] !== (b == BEATS - 1)) begin
          fail($sformatf("golden frame %0d beat %0d: model %h, bench %h", f, b, golden_beats[f * BEATS + b],
                         expect_beat[last_slot][b]));
          break;
        end
      end
      check_counters();
      drain_stream();
    end
  endtask

  // flux edges
  task automatic test_flux_edges();
    logic [15:0] deads [3];

    ready_mode = READY_RANDOM;
    ready_percent = 85;
    play_golden();

    // dark frame
    set_dead_time(16'd9);
    run_frame();
    check_counters();

    // single photons, with D = 0 under the largest dead time
    set_dead_time(16'hFFFF);
    for (int q = 0; q < 4; q++) begin
      traffic(TRAFFIC_EVERY_PIXEL, q, 0);
    end
    run_frame();
    check_counters();
    drain_stream();

    // every counted pixel gives D <= 0
    mix_frame(600, 5, 5, 2000);
    drain_stream();

    // designed D at the edges of the rule, including flux saturation, and a dead time with
    // alternating bits for the partial products of count * dead_time
    deads = '{16'd1000, 16'h5A5A, 16'($urandom_range(0, 1) == 0 ? 0 : $urandom_range(1, 30000))};
    foreach (deads[d]) begin
      set_dead_time(deads[d]);
      for (int q = 0; q < 4; q++) begin
        traffic(TRAFFIC_EDGE, q, 0, deads[d], d == 1);
      end
      run_frame();
      check_counters();
      drain_stream();
    end
  endtask

  // enables and counter clears
  task automatic test_enables();
    longint old_events;
    logic [31:0] data;

    ready_mode = READY_RANDOM;
    ready_percent = 75;
    end_delay = 0;
    set_dead_time(16'd2);

    // quadrant 2 is disabled for the next frame, with events right up to the strobe
    queue_mix(500);
    start_frame();
    set_enable(4'b1011);
    end_frame();
    check_counters();
    check_status(STATE_WAIT);

    // disabled: events discarded uncounted, counters held, its clear held too
    queue_mix(500);
    start_frame();
    clear_quadrants(4'b0100, 1'b0);
    cfg_cycles(6);
    check_range(REG_EVENTS + 12'h20, events_low[2], events_high[2], "EVENTS_2 with its clear held");
    set_enable(4'hF);
    end_frame(1'b0);
    check_register(REG_STATUS, {20'd0, enables_in_force, 8'd0}, 32'h0000_0F00);
    wait_state(STATE_WAIT);
    check_counters();

    // enabled again: no stale event, and the held clear lands before the first count
    queue_mix(500);
    start_frame();
    set_enable(4'h0);
    end_frame();
    check_counters();
    drain_stream();

    // clear in WAIT with every gate closed, then a frame with no quadrant enabled
    clear_quadrants(4'hF, 1'b0);
    cfg_cycles(6);
    check_counters();
    queue_mix(300);
    start_frame();
    set_enable(4'b0101);
    end_frame();
    check_counters();
    drain_stream();

    // events and a fifo burst sent in the gap: dropped for an enabled quadrant, discarded for a disabled one
    fifo_burst(0, 23, 700, 37);
    fifo_burst(1, 23, 700, 37);
    queue_mix(400);
    start_frame();
    set_enable(4'hF);
    end_frame();
    check_counters();
    drain_stream();

    // clear of quadrants 1 and 3 held over two frames lands now
    mix_frame(400);

    // clear while running, in a pause of the events
    queue_mix(300);
    start_frame();
    send_queued();
    core_cycles(20);
    clear_quadrants(4'hF, 1'b1);
    cfg_cycles(4);
    for (int q = 0; q < 4; q++) begin
      check_register(REG_EVENTS + 12'(16 * q), 0);
      check_register(REG_STALLS + 12'(16 * q), 0);
    end
    queue_mix(300);
    end_frame();
    check_counters();

    // late strobe, then the clear of the top's counters
    late_frame_end();
    core_cycles(4);
    check_counters();
    clear_top_counters();
    check_counters();
    drain_stream();

    // the drop counter is cleared with the others
    fifo_burst(3, 20, 55, 300);
    start_frame();
    end_frame();
    check_counters();
    old_events = events_low[3];
    clear_quadrants(4'b1000, 1'b0);
    check_range(REG_DROPS + 12'h30, 4, 4, "DROPS_3 with its clear held");
    run_frame();
    check_counters();
    drain_stream();
    axil_read(REG_EVENTS + 12'h30, data);
    if (longint'(data) == old_events && old_events != 0) begin
      fail("EVENTS_3 kept its count over a clear");
    end

    // a full fifo at each of its 16 slots, since a burst and a frame of one event move the
    // write pointer on by 17
    ready_mode = READY_ALWAYS;
    for (int k = 0; k < 16; k++) begin
      for (int q = 0; q < 4; q++) begin
        fifo_burst(q, 17, $urandom_range(0, PIXELS - 1), $urandom_range(10, 400));
        traffic(TRAFFIC_MIX, q, 1, 0, 0, 40);
      end
      start_frame();

      // the fifo is still full when the frame starts, so the event waits for the burst to drain
      core_cycles(48);
      end_frame();
      drain_stream();
    end
    check_counters();
  endtask

  // core reset
  task automatic test_core_reset();
    logic [31:0] data;

    ready_mode = READY_RANDOM;
    ready_percent = 80;
    set_dead_time(16'd4);
    mix_frame(400);
    wait_stalled_stream(200);

    // mid-traffic reset with the stream stalled, and enables that the next frame must ignore
    set_enable(4'b0111);
    queue_mix(800);
    start_frame();
    send_partly(1600);
    model_reset(RESET_CORE);
    fork
      hold_resets(RESET_CORE, 12.0);
      begin
        core_cycles(7);
        frame_end <= #HOLD 1'b1;
        @(posedge core_clk);
        frame_end <= #HOLD 1'b0;
      end
      begin
        core_cycles(4);
        axil_read(REG_FRAMES, data);
        if (data != 0 && data != 1) begin
          fail($sformatf("FRAMES reads %0d during the core reset", data));
        end
      end
    join

    // strobes on edges 1 and 3 after the reset are ignored, and old events are flushed
    frame_start <= #HOLD 1'b1;
    @(posedge core_clk);
    frame_start <= #HOLD 1'b0;
    @(posedge core_clk);
    frame_end <= #HOLD 1'b1;
    @(posedge core_clk);
    frame_end <= #HOLD 1'b0;
    core_cycles(10);
    check_status(STATE_WAIT);
    wait_events_sent();
    event_go = 4'h0;
    core_cycles(4);
    late_frame_end();
    core_cycles(4);
    check_counters();

    // the stalled frame is finished with zeros, and nothing of the lost frame follows
    ready_mode = READY_RANDOM;
    while (expect_size != 0) begin
      out_cycles(1);
    end
    out_cycles(100);
    forget_old_frames();
    drain_stream();

    // the frame after the reset runs with every quadrant enabled
    mix_frame(500);
    queue_mix(500);
    set_enable(4'hF);
    run_frame();
    check_counters();
    drain_stream();

    // drops counted before a reset in WAIT must not come back after it
    fifo_burst(2, 21, 77, 250);
    run_frame();
    check_counters();
    drain_stream();

    // reset in WAIT
    core_reset(10.0);
    check_reset_values();
    mix_frame(300);
    drain_stream();

    // strobes on edges 5 and 33 fall in the gate hold, so they are ignored and counted as early,
    // and the events sent meanwhile are flushed. a strobe on edge 35 starts a frame that keeps
    // every event.
    hold_resets(RESET_CORE, 10.0);
    model_reset(RESET_CORE);
    fork
      begin
        core_cycles(3);
        early_frame_start();
        core_cycles(26);
        early_frame_start();
        pulse_frame_start();
        frame_started();
      end
      begin
        core_cycles(6);
        queue_mix(6, 0, 0);
        send_queued();
      end
      begin
        core_cycles(6);
        check_status(STATE_WAIT);
      end
    join
    core_cycles(4);
    queue_mix(300);
    end_frame();
    check_counters();
    drain_stream();

    // reset in DRAIN and in CONVERT, with the previous frame still on the stream
    for (int i = 0; i < 2; i++) begin
      queue_mix(300);
      start_frame();
      send_queued();
      pulse_frame_end();
      core_cycles(i == 0 ? 3 : 200);
      core_reset(10.0);
      check_counters();
      out_cycles(2000);
      forget_old_frames();
      drain_stream();
      mix_frame(300);
      drain_stream();
    end
  endtask

  // event resets
  task automatic test_event_reset();
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    set_dead_time(16'd6);

    // mid-traffic, both quadrants of the north side enabled
    queue_mix(1200);
    start_frame();
    fork
      send_queued();
      begin
        core_cycles(1200);
        event_reset(0);
      end
    join
    end_frame();
    check_counters();

    // in WAIT with the gates closed
    event_reset(1);
    core_cycles(40);
    check_counters();
    queue_mix(500);
    start_frame();
    set_enable(4'b1101);
    end_frame();
    check_counters();
    drain_stream();

    // quadrant 1 disabled, with a held clear that the reset releases
    queue_mix(1200);
    start_frame();
    clear_quadrants(4'b0010, 1'b0);
    fork
      send_queued();
      begin
        core_cycles(1000);
        event_reset(0);
        event_reset(1);
      end
    join
    end_frame();
    check_counters();

    // in WAIT with quadrant 1 disabled
    clear_quadrants(4'b0011, 1'b0);
    event_reset(0);
    core_cycles(40);
    check_counters();
    queue_mix(500);
    start_frame();
    set_enable(4'hF);
    end_frame();
    check_counters();
    mix_frame(500);
    drain_stream();
  endtask

  // outputs sampled at an edge before any drive, since a delayed drive holds up the process
  typedef struct {
    bit          awready;
    bit          wready;
    bit          bvalid;
    logic [1:0]  bresp;
    bit          arready;
    bit          rvalid;
    logic [1:0]  rresp;
    logic [31:0] rdata;
  } axil_seen_t;

  axil_seen_t seen;

  function automatic void sample_axil();
    seen.awready = axil_awready === 1'b1;
    seen.wready = axil_wready === 1'b1;
    seen.bvalid = axil_bvalid === 1'b1;
    seen.bresp = axil_bresp;
    seen.arready = axil_arready === 1'b1;
    seen.rvalid = axil_rvalid === 1'b1;
    seen.rresp = axil_rresp;
    seen.rdata = axil_rdata;
  endfunction

  // first request offered on the first edge after cfg_rst_n rises
  task automatic cfg_reset_first_access(input bit write);
    int edges;
    int taken;

    while (write_busy || read_busy) begin
      @(posedge cfg_clk);
    end
    write_busy = 1'b1;
    read_busy = 1'b1;
    model_reset(RESET_CFG);
    @(posedge cfg_clk);
    cfg_rst_n <= #HOLD 1'b0;
    cfg_cycles(6);
    cfg_rst_n <= #HOLD 1'b1;
    if (write) begin
      axil_awaddr <= #HOLD REG_DEAD_TIME;
      axil_awvalid <= #HOLD 1'b1;
      axil_wdata <= #HOLD 32'h0000_0321;
      axil_wstrb <= #HOLD 4'hF;
      axil_wvalid <= #HOLD 1'b1;
      axil_bready <= #HOLD 1'b1;
    end else begin
      axil_araddr <= #HOLD REG_DEAD_TIME;
      axil_arvalid <= #HOLD 1'b1;
      axil_rready <= #HOLD 1'b1;
    end
    edges = 0;
    taken = 0;
    do begin
      @(posedge cfg_clk);
      edges++;
      sample_axil();
      if (write) begin
        if (seen.awready) begin
          axil_awvalid <= #HOLD 1'b0;
          taken = (taken == 0) ? edges : taken;
        end
        if (seen.wready) begin
          axil_wvalid <= #HOLD 1'b0;
        end
      end else if (seen.arready && taken == 0) begin
        axil_arvalid <= #HOLD 1'b0;
        taken = edges;
      end
    end while (edges < 20 && (write ? !seen.bvalid : !seen.rvalid));
    if (write) begin
      if (!seen.bvalid || seen.bresp !== OKAY) begin
        fail("write offered on the first edge after cfg_rst_n rose did not complete");
      end
      dead_reg = 16'h0321;
    end else if (!seen.rvalid || seen.rresp !== OKAY || seen.rdata !== 32'd0) begin
      fail("read offered on the first edge after cfg_rst_n rose did not complete with the reset value");
    end
    if (taken != 4 && taken != 5) begin
      fail($sformatf("request offered on edge 1 after cfg_rst_n rose was taken on edge %0d", taken));
    end
    axil_bready <= #HOLD 1'b0;
    axil_rready <= #HOLD 1'b0;
    axil_awvalid <= #HOLD 1'b0;
    axil_wvalid <= #HOLD 1'b0;
    axil_arvalid <= #HOLD 1'b0;
    cfg_cycles(1);
    write_busy = 1'b0;
    read_busy = 1'b0;
  endtask

  // configuration and stream resets
  task automatic test_cfg_out_reset();
    ready_mode = READY_RANDOM;
    ready_percent = 60;

    // cfg reset mid-traffic while a frame streams: settings return to reset values, nothing else moves
    mix_frame(400);
    set_enable(4'b0101);
    set_dead_time(16'd777);
    queue_mix(1000);
    start_frame();
    fork
      send_queued();
      begin
        core_cycles(800);
        reset_domains(RESET_CFG, 10.0);
        check_register(REG_ENABLE, 32'hF);
        check_register(REG_DEAD_TIME, 32'h0);
      end
    join
    end_frame();
    check_counters();
    drain_stream();

    // the first request after the reset
    cfg_reset_first_access(1'b0);
    check_register(REG_ENABLE, 32'hF);
    cfg_reset_first_access(1'b1);
    check_register(REG_DEAD_TIME, 32'h321);
    mix_frame(300);
    drain_stream();

    // stream reset while stalled: the frame on the port is dropped, the waiting frame is kept
    queue_mix(300);
    run_frame();
    wait_stalled_stream(300);
    queue_mix(300);
    run_frame();
    out_cycles(50);
    check_buffers();
    out_reset(10.0, 1);
    ready_mode = READY_RANDOM;
    mix_frame(300);
    drain_stream();

    // stream reset while idle, and while streaming without back-pressure
    out_reset(10.0);
    queue_mix(300);
    run_frame();
    ready_mode = READY_ALWAYS;
    while (rx_index < 500) begin
      out_cycles(1);
    end
    out_reset(12.0);
    ready_mode = READY_RANDOM;
    out_cycles(100);
    forget_old_frames();
    drain_stream();
    mix_frame(300);
    drain_stream();
  endtask

  // minimum reset lengths
  task automatic small_frame(input int events = 60);
    mix_frame(events, 10, 10);
  endtask

  // a cfg reset at each cycle of a write, with the master reset alongside
  task automatic cfg_reset_during_write(input int offset);
    while (write_busy || read_busy) begin
      @(posedge cfg_clk);
    end
    write_busy = 1'b1;
    read_busy = 1'b1;
    @(posedge cfg_clk);
    axil_awaddr <= #HOLD REG_DEAD_TIME;
    axil_wdata <= #HOLD 32'h0000_5555;
    axil_wstrb <= #HOLD 4'hF;
    axil_awvalid <= #HOLD 1'b1;
    axil_wvalid <= #HOLD 1'b1;
    axil_bready <= #HOLD 1'b0;
    cfg_cycles(offset);
    cfg_rst_n <= #HOLD 1'b0;
    axil_awvalid <= #HOLD 1'b0;
    axil_wvalid <= #HOLD 1'b0;
    cfg_cycles(6);
    cfg_rst_n <= #HOLD 1'b1;
    write_busy = 1'b0;
    read_busy = 1'b0;
    model_reset(RESET_CFG);
    check_register(REG_DEAD_TIME, 32'd0);
    check_register(REG_ENABLE, 32'hF);
    axil_write(REG_DEAD_TIME, 32'(offset + 1));
    dead_reg = 16'(offset + 1);
    check_register(REG_DEAD_TIME, dead_reg);
  endtask

  task automatic test_reset_min();
    ready_mode = READY_ALWAYS;
    set_dead_time(16'd5);
    small_frame();
    drain_stream();

    // each reset alone at its minimum length in mid-traffic
    queue_mix(600);
    start_frame();
    fork
      send_queued();
      begin
        core_cycles(300);
        event_reset(0, 10.0);
        core_cycles(100);
        event_reset(1, 10.0);
        core_cycles(100);
        reset_domains(RESET_CFG, 10.0);
      end
    join
    end_frame();
    check_counters();
    while (rx_index < 100) begin
      out_cycles(1);
    end
    out_reset(10.0);
    out_cycles(50);
    forget_old_frames();
    drain_stream();
    queue_mix(600);
    start_frame();
    send_partly(1200);
    core_reset(10.0);
    wait_events_sent();
    event_go = 4'h0;
    core_cycles(10);
    late_frame_end();
    core_cycles(10);
    check_counters();
    small_frame();
    drain_stream();

    // all together, staggered, from a running frame, a conversion and a stream
    for (int k = 0; k < 3; k++) begin
      queue_mix(300);
      start_frame();
      if (k == 0) begin
        send_partly(600);
      end else begin
        send_queued();
        pulse_frame_end();
        core_cycles(k == 1 ? 100 : 700);
      end
      model_reset(RESET_ALL);
      while (write_busy || read_busy) begin
        @(posedge cfg_clk);
      end
      hold_resets(RESET_ALL, 10.0, 4);
      for (int q = 0; q < 4; q++) begin
        event_queue[q] = {};
      end
      event_go = 4'h0;
      core_cycles(48);
      forget_old_frames();
      rx_size = 0;
      check_reset_values();
      small_frame();
      drain_stream();
    end

    // a core reset at each cycle of the hand-over from frame_end to the conversion
    for (int k = 0; k < 4; k++) begin
      queue_mix(40);
      start_frame();
      send_queued();
      pulse_frame_end();
      core_cycles(k + k / 2);
      core_reset(10.0);
      forget_old_frames();
      small_frame(30);
      drain_stream();
    end

    // a stream reset at each cycle of the first beat's crossing
    for (int k = 0; k < 4; k++) begin
      small_frame(30);
      ready_mode = READY_ALWAYS;
      while (axis_tvalid !== 1'b1) begin
        out_cycles(1);
      end
      out_cycles(k + k / 3);
      out_reset(10.0);
      out_cycles(20);
      forget_old_frames();
      drain_stream();
    end
    small_frame();
    drain_stream();

    // a cfg reset at each cycle of a register write
    for (int k = 0; k < 5; k++) begin
      cfg_reset_during_write(k);
    end
    small_frame();

    // an event reset at each cycle of an event's crossing
    for (int k = 0; k < 4; k++) begin
      start_frame();
      push_event(2 * (k % 2), 5, 3);
      push_event(2 * (k % 2) + 1, 6, 3);
      event_go = 4'hF;
      evt_cycles(2 * (k % 2), k);
      event_reset(k % 2, 10.0);
      queue_mix(40);
      end_frame();
      check_counters();
    end
    drain_stream();
  endtask

  // resets across the transfers between clocks
  int stream_lead;
  int victims_discarded = 0;

  // a cfg reset at each cycle of a read whose response is held
  task automatic cfg_reset_during_read(input int offset);
    while (write_busy || read_busy) begin
      @(posedge cfg_clk);
    end
    write_busy = 1'b1;
    read_busy = 1'b1;
    @(posedge cfg_clk);
    axil_araddr <= #HOLD REG_ENABLE;
    axil_arvalid <= #HOLD 1'b1;
    axil_rready <= #HOLD 1'b0;
    cfg_cycles(offset);
    cfg_rst_n <= #HOLD 1'b0;
    axil_arvalid <= #HOLD 1'b0;
    cfg_cycles(6);
    cfg_rst_n <= #HOLD 1'b1;
    write_busy = 1'b0;
    read_busy = 1'b0;
    model_reset(RESET_CFG);
    check_register(REG_ENABLE, 32'hF);
    set_enable(4'(offset + 3));
  endtask

  // a core reset at a swept offset from an event's write, then a frame that must count only its own events
  task automatic core_crossing_point(input int offset, input int pixel);
    logic [15:0] stamp;

    // a victim on every quadrant, sampled on the third edge after the reference edge, and events on every
    // edge after it into the flush that follows the reset
    evt_negedge(0);
    for (int q = 0; q < 4; q++) begin
      accept_mode[q] = ACCEPT_NONE;
      push_stamp(q, pixel, 16'($urandom), 2);
      for (int i = 0; i < 12; i++) begin
        push_stamp(q, pixel + 2, 16'($urandom));
      end
    end
    event_go = 4'hF;
    evt_cycles(0, 1);
    core_cycles(offset);
    #HOLD;
    model_reset(RESET_CORE);
    pulse_reset(RESET_CORE);
    wait_events_sent();
    event_go = 4'h0;

    start_frame();
    stamp = 16'($urandom);
    for (int q = 0; q < 4; q++) begin
      push_stamp(q, pixel + 1, stamp);
      push_stamp(q, pixel + 1, stamp + 16'd1000);
    end
    send_queued();
    core_cycles(16);
    for (int q = 0; q < 4; q++) begin
      check_range(REG_EVENTS + 12'(16 * q), events_low[q], events_high[q],
                  $sformatf("EVENTS_%0d in the frame after a core reset at offset %0d", q, offset));
      check_range(REG_DROPS + 12'(16 * q), 0, 0, $sformatf("DROPS_%0d after a core reset at offset %0d", q, offset));
    end
    check_status(STATE_RUN);
  endtask

  // an event reset at a swept offset from an event's write. the victim's pixel already holds one event, so
  // the victim moves its flux from 0 to 1 and a copy of it to 2
  task automatic event_crossing_point(input int side, input int offset, input int pixel);
    int first;
    logic [15:0] stamp [4];
    real reference;
    real fall;
    bit discarded;

    first = 2 * side;
    for (int q = first; q < first + 2; q++) begin
      stamp[q] = 16'($urandom);
      push_stamp(q, pixel, stamp[q]);
      push_stamp(q, pixel + 3, stamp[q] + 16'd7);
    end
    send_queued();
    core_cycles(12);

    evt_negedge(first);
    for (int q = first; q < first + 2; q++) begin
      accept_mode[q] = ACCEPT_NONE;
      push_stamp(q, pixel, stamp[q] - 16'd1, 2);
      event_go[q] = 1'b1;
    end
    evt_cycles(first, 1);
    reference = $realtime;
    core_cycles(offset);
    #HOLD;
    fall = $realtime;
    pulse_reset(side ? RESET_EVT_S : RESET_EVT_N);
    event_go = 4'h0;

    // an event sampled on the second edge after the fall or later is discarded, an earlier one may be taken
    discarded = reference + 7.5 - fall > 2.52;
    victims_discarded += discarded;
    if (!discarded) begin
      for (int q = first; q < first + 2; q++) begin
        either_event(q, pixel);
      end
    end

    // events from the eighth edge after the release are taken
    evt_cycles(first, 8);
    evt_negedge(first);
    for (int q = first; q < first + 2; q++) begin
      accept_mode[q] = ACCEPT_ALL;
      push_stamp(q, pixel + 3, stamp[q] + 16'd1007);
    end
    send_queued();
  endtask

  // an out reset or a core reset at a swept offset from the first word of a frame in the stream fifo. the
  // first 16 pixels of every quadrant get distinct fluxes, so that a stale or shifted beat shows
  task automatic stream_point(input int port, input int offset);
    int prefix;
    logic [15:0] stamp;
    string outcome;

    start_frame();
    for (int q = 0; q < 4; q++) begin
      for (int p = 0; p < 16; p++) begin
        stamp = 16'($urandom);
        push_stamp(q, p, stamp);
        push_stamp(q, p, stamp + 16'(100 + 16 * q + p));
      end
    end
    send_queued();
    core_cycles(16);
    end_frame(1'b0);
    if (port == RESET_OUT) begin
      while (core_cycle < last_end_edge + stream_lead - 24) begin
        @(posedge core_clk);
      end
      out_cycles(offset);
    end else begin
      while (core_cycle < last_end_edge + stream_lead - 16 + offset) begin
        @(posedge core_clk);
      end
    end
    #HOLD;
    check_prefix($sformatf("before %s fell at offset %0d", reset_name(port), offset));
    prefix = (port_begun || rx_index != 0) ? rx_index + 1 : 0;
    if (port == RESET_OUT) begin
      model_reset(RESET_OUT, 1);
      pulse_reset(RESET_OUT);
      settle_out_reset(prefix);
      outcome = (expect_size != 0) ? "kept" : "dropped";
      $display("out_rst_n at offset %0d: %0d beats before it, frame %s", offset, prefix - (prefix > 0), outcome);
      drain_stream();
    end else begin
      model_reset(RESET_CORE);
      pulse_reset(RESET_CORE);
      out_cycles(2);
      outcome = (port_begun || rx_index != 0) ? "finished with zeros" : "not begun";
      $display("core_rst_n at offset %0d: %0d beats before it, frame %s", offset, prefix - (prefix > 0), outcome);
      settle_core_reset();
    end
  endtask

  // the second reset at a swept offset from the fall of the first, with the stream idle
  task automatic handshake_point(input int first, input int second, input int offset);
    model_reset(first | second);
    @(posedge core_clk);
    #HOLD;
    fork
      pulse_reset(first);
      begin
        core_cycles(offset);
        #HOLD;
        pulse_reset(second);
      end
    join
    core_cycles(48);
    expect_quiet(16, $sformatf("with nothing to send, after %s and %s at offset %0d", reset_name(first), reset_name(second),
                               offset));
  endtask

  task automatic test_reset_sweep();
    int offsets [13] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 11, 13, 15};

    ready_mode = READY_ALWAYS;
    set_dead_time(16'd0);
    start_frame();

    // a core reset over each cycle of an event's crossing, on both event clocks
    for (int k = 0; k < 20; k++) begin
      core_crossing_point(k, 900 + 4 * k);
    end

    // event resets over each cycle of an event's crossing, in one frame. a stale entry read after a reset
    // would land on pixel 0, which holds one event
    for (int q = 0; q < 4; q++) begin
      push_stamp(q, 0, 16'($urandom));
    end
    send_queued();
    for (int side = 0; side < 2; side++) begin
      for (int k = 0; k < 24; k++) begin
        event_crossing_point(side, k, 16 + 8 * (24 * side + k));
      end
    end
    $display("event resets: %0d of 48 victims sampled in the reset, the others left open", victims_discarded);

    // the stream sweeps are timed from the first beat of this frame
    end_frame(1'b0);
    while (axis_tvalid !== 1'b1) begin
      @(posedge out_clk);
    end
    stream_lead = int'(core_cycle - last_end_edge);
    $display("first beat %0d core cycles after the edge that samples frame_end", stream_lead);
    wait_state(STATE_WAIT);
    check_counters();
    drain_stream();

    // a cfg reset at each cycle of a read
    for (int k = 0; k < 6; k++) begin
      cfg_reset_during_read(k);
    end
    set_enable(4'hF);

    // an out reset over each cycle of a core reset's handshake, then over each cycle of a word's crossing
    for (int k = 0; k <= 30; k++) begin
      handshake_point(RESET_CORE, RESET_OUT, k);
    end
    for (int k = 0; k < 12; k++) begin
      stream_point(RESET_OUT, k);
    end

    // a core reset over each cycle of an out reset's handshake, then over the first word's crossing and
    // the return of the read pointer
    for (int k = 0; k <= 36; k++) begin
      handshake_point(RESET_OUT, RESET_CORE, k);
    end
    foreach (offsets[k]) begin
      stream_point(RESET_CORE, offsets[k]);
    end

    // a frame ends the flush that follows the core resets, and its stream is cut by an out reset, so
    // that the fifos can be shown to hold exactly their depth behind a closed gate, in order
    stream_point(RESET_OUT, 11);
    for (int q = 0; q < 4; q++) begin
      fifo_burst(q, 20, 600 + q, 300);
    end

    // the full fifos free a slot only once the read pointer has crossed back, so new events wait
    start_frame();
    core_cycles(64);
    queue_mix(60, 10, 10);
    end_frame();
    check_counters();
    drain_stream();

    // event resets in WAIT keep the drops just counted and add none
    event_reset(0);
    event_reset(1);
    core_cycles(40);
    check_counters();
  endtask

  // every reset at its minimum length from a random start state
  task automatic power_on_reset();
    int quiet;
    int timeout;
    real core_done;
    real out_fall;
    bit strict;
    string order;

    if (!$test$plusargs("verilator+rand+reset+2")) begin
      fail("reset_start needs +verilator+rand+reset+2, or the design starts from zeros");
    end
    if ({core_rst_n, cfg_rst_n, evt_n_rst_n, evt_s_rst_n, out_rst_n} !== 5'b11111) begin
      fail("reset_start: the resets were not released from the start");
    end
    stream_check_on = 1'b0;
    axil_check_on = 1'b0;
    expect_size = 0;
    rx_size = 0;
    model_reset(RESET_ALL);
    core_cycles($urandom_range(2, 16));

    // each port low once, in a random order and overlap, with the out reset's fall spread further so that it
    // often comes after the core reset
    fork
      begin
        #(real'($urandom_range(0, 30000)) / 1000.0);
        @(posedge core_clk);
        #HOLD;
        pulse_port(RESET_CORE);
        core_done = $realtime;
      end
      begin
        #(real'($urandom_range(0, 30000)) / 1000.0);
        pulse_port(RESET_CFG);
      end
      begin
        #(real'($urandom_range(0, 30000)) / 1000.0);
        pulse_port(RESET_EVT_N);
      end
      begin
        #(real'($urandom_range(0, 30000)) / 1000.0);
        pulse_port(RESET_EVT_S);
      end
      begin
        #(real'($urandom_range(0, 45000)) / 1000.0);
        out_fall = $realtime;
        pulse_port(RESET_OUT);
      end
    join

    // a frame that the random state had begun on the port is finished with zeros before the checks start,
    // unless the out reset came after the core reset had ended
    strict = out_fall > core_done;
    quiet = 0;
    timeout = 0;
    while (quiet < 64 && timeout < 2 * BEATS) begin
      @(posedge out_clk);
      quiet = (axis_tvalid === 1'b0) ? quiet + 1 : 0;
      timeout++;
      if (strict && quiet == 0) begin
        fail("a beat after an out reset that followed the core reset");
        break;
      end
    end
    if (!strict && quiet < 64) begin
      fail("the stream did not go quiet after the first resets");
    end
    order = strict ? "after" : "not after";
    $display("stream quiet %0d out_clk cycles after the first resets, with the out reset %s the core reset",
             timeout, order);
    core_cycles(48);
    stream_check_on = 1'b1;
    axil_check_on = 1'b1;
  endtask

  // a read offered on the first cfg_clk edge after core_rst_n rises
  task automatic core_reset_then_read();
    int edges;
    bit taken;

    while (write_busy || read_busy) begin
      @(posedge cfg_clk);
    end
    write_busy = 1'b1;
    read_busy = 1'b1;
    model_reset(RESET_CORE);
    @(posedge core_clk);
    #HOLD;
    pulse_reset(RESET_CORE);
    axil_araddr = REG_DEAD_TIME;
    axil_arvalid = 1'b1;
    axil_rready = 1'b1;
    edges = 0;
    taken = 1'b0;
    do begin
      @(posedge cfg_clk);
      edges++;
      sample_axil();
      if (seen.arready && !taken) begin
        axil_arvalid <= #HOLD 1'b0;
        taken = 1'b1;
      end
    end while (!seen.rvalid && edges < 12);
    if (!seen.rvalid || seen.rresp !== OKAY || seen.rdata !== {16'd0, dead_reg}) begin
      fail($sformatf("read offered on the first edge after core_rst_n rose: rvalid %b, rresp %b, rdata %h",
                     seen.rvalid, seen.rresp, seen.rdata));
    end
    axil_rready <= #HOLD 1'b0;
    axil_arvalid <= #HOLD 1'b0;
    cfg_cycles(1);
    write_busy = 1'b0;
    read_busy = 1'b0;
  endtask

  task automatic reset_alone(input int port);
    int prefix;

    case (port)
      RESET_CORE: begin
        for (int q = 0; q < 4; q++) begin
          event_queue[q] = {};
        end
        core_reset_then_read();
        settle_core_reset();
      end
      RESET_CFG: begin
        while (write_busy || read_busy) begin
          @(posedge cfg_clk);
        end
        write_busy = 1'b1;
        read_busy = 1'b1;
        model_reset(RESET_CFG);
        pulse_reset(RESET_CFG);
        write_busy = 1'b0;
        read_busy = 1'b0;
      end
      RESET_EVT_N: event_reset(0);
      RESET_EVT_S: event_reset(1);
      default: begin
        check_prefix("before an out reset");
        prefix = (port_begun || rx_index != 0) ? rx_index + 1 : 0;
        model_reset(RESET_OUT, 2);
        pulse_reset(RESET_OUT);
        settle_out_reset(prefix);
      end
    endcase
  endtask

  // one reset alone, at its minimum length, in a running frame, a conversion or a stream
  task automatic reset_in_frame(input int port);
    int when;
    string place;

    ready_mode = READY_RANDOM;
    ready_percent = $urandom_range(60, 100);
    set_dead_time(16'($urandom_range(0, 40)));
    queue_mix($urandom_range(200, 600));
    start_frame();
    when = $urandom_range(0, 2);
    place = "in RUN";
    if (when == 1) begin
      place = "after frame_end";
    end else if (when == 2) begin
      place = "in the stream";
    end
    $display("%s alone, %s", reset_name(port), place);
    if (when == 0) begin
      fork
        send_queued();
        begin
          core_cycles($urandom_range(20, 300));
          reset_alone(port);
        end
      join
      if (port != RESET_CORE) begin
        end_frame();
      end
    end else begin
      end_frame(1'b0);
      core_cycles((when == 1) ? $urandom_range(0, 1000) : $urandom_range(1100, 3000));
      #HOLD;
      reset_alone(port);
    end
    wait_state(STATE_WAIT);
    check_counters();
    drain_stream();
  endtask

  task automatic test_reset_start();
    int order [5] = '{RESET_CORE, RESET_CFG, RESET_EVT_N, RESET_EVT_S, RESET_OUT};

    order.shuffle();
    foreach (order[i]) begin
      reset_in_frame(order[i]);
    end
    ready_mode = READY_ALWAYS;
    small_frame();
    drain_stream();
  endtask

  // overrun
  task automatic test_overrun();
    logic [31:0] data;

    ready_mode = READY_LOW;
    set_dead_time(16'd2);
    for (int f = 0; f < 4; f++) begin
      overrun_expected = (f >= 2);
      mix_frame(300);
      if (f > 0) begin
        check_buffers();
      end
    end
    overrun_expected = -1;
    check_buffers();

    // frames leave in the order written, the overruns left no state behind
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    drain_stream();

    // the turn stayed at buffer 0
    ready_mode = READY_LOW;
    for (int f = 0; f < 2; f++) begin
      mix_frame(300);
      check_buffers();
      ready_mode = READY_RANDOM;
      drain_stream();
      ready_mode = READY_LOW;
    end
    ready_mode = READY_RANDOM;

    // an overrun after a stream that has not been fully read
    for (int f = 0; f < 3; f++) begin
      overrun_expected = -1;
      queue_mix(200);
      run_frame(1'b0);
    end
    wait_state(STATE_WAIT);
    check_counters();
    drain_stream();
  endtask

  // strobes out of turn
  task automatic test_strobes();
    longint saved_edge;

    ready_mode = READY_RANDOM;
    ready_percent = 80;
    set_dead_time(16'd3);

    // early frame_start in DRAIN is held, a second one is counted
    small_frame(300);
    queue_mix(300);
    start_frame();
    send_queued();
    pulse_frame_end();
    frame_dead = dead_reg;
    close_frame(1'b0);
    core_cycles(5);
    pulse_frame_start();
    core_cycles(20);
    early_frame_start();
    wait_state(STATE_RUN);
    frame_started();
    queue_mix(300);
    while (core_cycle + 1 < last_end_edge + FRAME_GAP + 4) begin
      @(posedge core_clk);
    end

    // frame_start in RUN
    core_cycles(10);
    early_frame_start();
    end_frame();
    check_counters();

    // frame_end in WAIT, repeated in DRAIN, and in CONVERT
    late_frame_end();
    core_cycles(3);
    check_counters();
    queue_mix(200);
    start_frame();
    send_queued();
    saved_edge = last_end_edge;
    fork
      end_frame();
      begin
        while (last_end_edge == saved_edge) begin
          @(posedge core_clk);
        end
        core_cycles(3);
        late_frame_end();
        core_cycles(300);
        late_frame_end();
      end
    join
    check_counters();

    // both strobes in one cycle, in WAIT and in RUN
    queue_mix(200);
    wait_frame_gap();
    pulse_both_strobes();
    late_model++;
    frame_started();
    core_cycles(6);
    send_queued();
    core_cycles(2);
    pulse_both_strobes();
    early_model++;
    frame_dead = dead_reg;
    close_frame();
    check_counters();
    drain_stream();

    // the late count saturates
    @(posedge core_clk);
    frame_end <= #HOLD 1'b1;
    core_cycles(65540);
    frame_end <= #HOLD 1'b0;
    late_model = 16'hFFFF;
    core_cycles(4);
    check_register(REG_STROBE_ERRORS, {16'hFFFF, 16'(early_model)});

    // the early count saturates too, with frame_start held through a frame
    start_frame();
    @(posedge core_clk);
    frame_start <= #HOLD 1'b1;
    core_cycles(65540);
    frame_start <= #HOLD 1'b0;
    early_model = 16'hFFFF;
    end_frame();
    check_register(REG_STROBE_ERRORS, 32'hFFFF_FFFF);
    clear_top_counters();
    check_counters();
    small_frame();
    drain_stream();
  endtask

  // register access
  // a write and a read of one register, the read offered offset cycles after the write;
  // the read returns the old value unless its rvalid rises after the write's bvalid
  task automatic overlapping_access(input logic [11:0] addr, input logic [31:0] value, input logic [31:0] old,
                                    input int offset, output bit same_edge);
    logic [31:0] data;
    int write_at;
    int read_at;
    int read_edge;
    int write_edge;
    bit aw_open;
    bit w_open;
    bit ar_open;

    while (write_busy || read_busy) begin
      @(posedge cfg_clk);
    end
    write_busy = 1'b1;
    read_busy = 1'b1;
    do begin
      @(posedge cfg_clk);
    end while (!(axil_awready === 1'b1 && axil_wready === 1'b1 && axil_arready === 1'b1));

    write_at = (offset < 0) ? -offset : 0;
    read_at = (offset > 0) ? offset : 0;
    read_edge = 0;
    write_edge = 0;
    aw_open = 1'b0;
    w_open = 1'b0;
    ar_open = 1'b0;
    for (int e = 0; e < 60 && (read_edge == 0 || write_edge == 0); e++) begin
      if (e > 0) begin
        @(posedge cfg_clk);
      end
      sample_axil();
      if (e == 0) begin
        axil_bready <= #HOLD 1'b1;
        axil_rready <= #HOLD 1'b1;
      end
      if (aw_open && seen.awready) begin
        axil_awvalid <= #HOLD 1'b0;
        aw_open = 1'b0;
      end
      if (w_open && seen.wready) begin
        axil_wvalid <= #HOLD 1'b0;
        w_open = 1'b0;
      end
      if (ar_open && seen.arready) begin
        axil_arvalid <= #HOLD 1'b0;
        ar_open = 1'b0;
      end
      if (seen.rvalid && read_edge == 0) begin
        read_edge = e;
        data = seen.rdata;
        axil_rready <= #HOLD 1'b0;
      end
      if (seen.bvalid && write_edge == 0) begin
        write_edge = e;
        axil_bready <= #HOLD 1'b0;
        if (seen.bresp !== OKAY) begin
          fail("overlapping write answered with an error");
        end
      end
      if (e == write_at) begin
        axil_awaddr <= #HOLD addr;
        axil_wdata <= #HOLD value;
        axil_wstrb <= #HOLD 4'hF;
        axil_awvalid <= #HOLD 1'b1;
        axil_wvalid <= #HOLD 1'b1;
        aw_open = 1'b1;
        w_open = 1'b1;
      end
      if (e == read_at) begin
        axil_araddr <= #HOLD addr;
        axil_arvalid <= #HOLD 1'b1;
        ar_open = 1'b1;
      end
    end
    if (read_edge == 0 || write_edge == 0) begin
      fail("overlapping access did not complete");
    end else if (data !== ((read_edge <= write_edge) ? old : value)) begin
      fail($sformatf("read %0d edges from a write to %h returned %h (old %h, new %h)", read_edge - write_edge, addr,
                     data, old, value));
    end
    same_edge = (read_edge == write_edge);
    cfg_cycles(1);
    write_busy = 1'b0;
    read_busy = 1'b0;
  endtask

  // a write whose bvalid rise is timed in core edges from the cfg edge that offers it, with frame_end
  // sampled at end_edge when end_edge is positive
  task automatic timed_write(input logic [11:0] addr, input logic [31:0] value, input int end_edge, output int rise);
    int k;

    while (write_busy) begin
      @(posedge cfg_clk);
    end
    write_busy = 1'b1;
    @(posedge cfg_clk);
    fork
      begin
        axil_awaddr <= #HOLD addr;
        axil_wdata <= #HOLD value;
        axil_wstrb <= #HOLD 4'hF;
        axil_awvalid <= #HOLD 1'b1;
        axil_wvalid <= #HOLD 1'b1;
        axil_bready <= #HOLD 1'b1;
        k = 0;
        rise = -1;
        while (rise < 0 && k < 200) begin
          @(posedge core_clk);
          k++;
          if (cfg_clk) begin
            sample_axil();
            if (seen.awready) begin
              axil_awvalid <= #HOLD 1'b0;
            end
            if (seen.wready) begin
              axil_wvalid <= #HOLD 1'b0;
            end
            if (seen.bvalid) begin
              rise = k - 2;
              axil_bready <= #HOLD 1'b0;
            end
          end
        end
      end
      if (end_edge > 0) begin
        core_cycles(end_edge - 1);
        frame_end <= #HOLD 1'b1;
        last_end_edge = core_cycle + 2;
        @(posedge core_clk);
        frame_end <= #HOLD 1'b0;
      end
    join
    write_busy = 1'b0;
  endtask

  task automatic test_axil();
    int rise;
    int answered;
    bit same_edge;
    bit same_edge_seen;
    logic [11:0] unmapped [10] = '{12'h028, 12'h02C, 12'h030, 12'h0FC, 12'h10C, 12'h11C, 12'h13C, 12'h140,
                                   12'h800, 12'hFFC};
    logic [11:0] read_only [10] = '{REG_ID, REG_PARAMS, REG_STATUS, REG_FRAMES, REG_OVERRUNS,
                                    REG_STROBE_ERRORS, REG_CONVERT_CYCLES, 12'h100, 12'h124, 12'h138};
    logic [31:0] data;

    ready_mode = READY_RANDOM;
    ready_percent = 70;

    // a frame first, so that every counter holds a value
    set_dead_time(16'd7);
    small_frame(200);
    drain_stream();

    foreach (unmapped[i]) begin
      check_register(unmapped[i], 32'd0, '1, SLVERR);
      axil_write(unmapped[i], $urandom, 4'hF, SLVERR);
    end
    foreach (read_only[i]) begin
      axil_write(read_only[i], $urandom, 4'($urandom), SLVERR);
    end
    check_register(REG_CLEAR, 32'd0);
    check_settings();
    check_counters();

    // unlisted bits, address bits 1:0 and byte strobes
    axil_write(REG_ENABLE, 32'hFFFF_FFF3, 4'hF, OKAY, 0);
    enable_reg = 4'h3;
    check_register(REG_ENABLE, 32'h3);
    axil_write(REG_ENABLE | 12'h3, 32'h0000_0005, 4'hE, OKAY, 1);
    check_register(REG_ENABLE | 12'h1, 32'h3);
    axil_write(REG_ENABLE | 12'h2, 32'hAAAA_AAAC, 4'h1, OKAY, 2);
    enable_reg = 4'hC;
    check_register(REG_ENABLE, 32'hC);
    axil_write(REG_DEAD_TIME, 32'hFFFF_FFFF, 4'hF, OKAY, 1);
    check_register(REG_DEAD_TIME, 32'h0000_FFFF);
    axil_write(REG_DEAD_TIME, 32'h1234_5600, 4'h2, OKAY, 2);
    check_register(REG_DEAD_TIME, 32'h0000_56FF);
    axil_write(REG_DEAD_TIME, 32'h1234_5612, 4'h1, OKAY, 0);
    check_register(REG_DEAD_TIME, 32'h0000_5612);
    axil_write(REG_DEAD_TIME, 32'h0000_0000, 4'hC, OKAY, 1);
    check_register(REG_DEAD_TIME, 32'h0000_5612);
    dead_reg = 16'h5612;

    // address and data apart by several cycles, in both orders
    for (int i = 0; i < 6; i++) begin
      fork
        begin
          axil_write(REG_DEAD_TIME, 32'(i * 3 + 1), 4'hF, OKAY, 1 + i % 2);
        end
        begin
          cfg_cycles(i);
          check_register(REG_ENABLE, enable_reg);
        end
      join
      dead_reg = 16'(i * 3 + 1);
      check_register(REG_DEAD_TIME, dead_reg);
    end

    // a read and a write of one register around the cycle in which both respond
    same_edge_seen = 1'b0;
    for (int offset = -2; offset <= 2; offset++) begin
      overlapping_access(REG_DEAD_TIME, 32'(16'h4321 + offset), {16'd0, dead_reg}, offset, same_edge);
      same_edge_seen |= same_edge;
      dead_reg = 16'(16'h4321 + offset);
      check_register(REG_DEAD_TIME, dead_reg);
    end
    overlapping_access(REG_ENABLE, 32'h9, {28'd0, enable_reg}, 0, same_edge);
    enable_reg = 4'h9;
    check_register(REG_ENABLE, 32'h9);
    if (!same_edge_seen) begin
      fail("no offset made rvalid and bvalid rise at one edge");
    end

    // the written settings act: enables 9 and the last dead time
    set_enable(4'hF);
    enable_reg = 4'h9;
    axil_write(REG_ENABLE, 32'h9);
    queue_mix(300);
    start_frame();
    end_frame();
    check_counters();
    small_frame(200);

    // a setting written by the edge that samples frame_end is used, one an edge later is not
    set_enable(4'hF);
    timed_write(REG_DEAD_TIME, 32'd40, 0, rise);
    dead_reg = 16'd40;
    for (int late = 0; late < 2; late++) begin
      queue_mix(300);
      start_frame();
      send_queued();
      timed_write(REG_DEAD_TIME, 32'(3 + late), rise - late, answered);
      if (answered != rise) begin
        fail($sformatf("write response moved from edge %0d to %0d", rise, answered));
      end
      frame_dead = late ? dead_reg : 16'(3 + late);
      dead_reg = 16'(3 + late);
      close_frame();
      check_counters();
    end

    // strobes of CLEAR: byte 0 only counts
    queue_mix(300);
    start_frame();
    send_queued();
    core_cycles(20);
    axil_write(REG_CLEAR, 32'h1F, 4'hE);
    cfg_cycles(4);
    check_range(REG_EVENTS, events_low[0], events_high[0], "EVENTS_0 after a clear without its strobe");
    axil_write(REG_CLEAR, 32'h05, 4'h1);
    for (int q = 0; q < 4; q += 2) begin
      if (frame_enables[q]) begin
        clear_counters(q);
      end else begin
        clear_pending[q] = 1'b1;
      end
    end
    cfg_cycles(4);
    for (int q = 0; q < 4; q++) begin
      check_range(REG_EVENTS + 12'(16 * q), events_low[q], events_high[q], $sformatf("EVENTS_%0d", q));
    end
    end_frame();
    check_counters();
    axil_write(REG_CLEAR, 32'h10, 4'h2);
    check_counters();
    axil_write(REG_CLEAR, 32'h10, 4'h1);
    frames_model = 0;
    overruns_model = 0;
    cfg_cycles(4);
    check_counters();
    drain_stream();

    // back-to-back accesses with responses held
    for (int i = 0; i < 20; i++) begin
      fork
        axil_write(REG_DEAD_TIME, 32'(i), 4'hF);
        axil_read(REG_PARAMS, data);
      join
      if (data != LANES) begin
        fail("PARAMS changed");
      end
    end
    dead_reg = 16'd19;
    check_register(REG_DEAD_TIME, 32'd19);
  endtask

  // random mix
  task automatic test_random();
    int kind;
    int count;

    for (int f = 0; f < 8; f++) begin
      ready_mode = ($urandom_range(0, 5) == 0) ? READY_LOW : READY_RANDOM;
      ready_percent = $urandom_range(20, 100);
      end_delay = ($urandom_range(0, 1) == 0) ? 0 : -1;
      set_dead_time(16'($urandom_range(0, 3) == 0 ? $urandom : $urandom_range(0, 50)));
      count = $urandom_range(100, 900);
      for (int q = 0; q < 4; q++) begin
        kind = $urandom_range(0, 4);
        case (kind)
          0: traffic(TRAFFIC_MIX, q, count, $urandom_range(0, 30), $urandom_range(0, 30), $urandom_range(1, 400),
                     $urandom_range(0, 30));
          1: traffic(TRAFFIC_HAZARD, q, count / 4);
          2: traffic(TRAFFIC_EDGE, q, 0, dead_reg);
          3: traffic(TRAFFIC_HOT, q, count, $urandom_range(0, PIXELS - 1), 0, 100);
          default: traffic(TRAFFIC_EVERY_PIXEL, q, 0);
        endcase
      end
      start_frame();
      if ($urandom_range(0, 3) == 0) begin
        set_enable(4'($urandom));
      end
      if ($urandom_range(0, 4) == 0) begin
        fork
          send_queued();
          begin
            core_cycles(50);
            event_reset($urandom_range(0, 1));
          end
        join
      end
      if ($urandom_range(0, 4) == 0) begin
        core_cycles(10);
        early_frame_start();
      end
      end_frame($urandom_range(0, 2) != 0);
      if ($urandom_range(0, 3) == 0) begin
        wait_state(STATE_WAIT);
        check_counters();
      end
      if ($urandom_range(0, 5) == 0) begin
        wait_state(STATE_WAIT);
        clear_quadrants(4'($urandom), 1'b0);
      end
      if ($urandom_range(0, 5) == 0) begin
        wait_state(STATE_WAIT);
        core_cycles(3);
        late_frame_end();
      end
      if (ready_mode == READY_LOW && $urandom_range(0, 1) == 0) begin
        ready_mode = READY_RANDOM;
      end
    end
    wait_state(STATE_WAIT);
    check_counters();
    drain_stream();
  endtask

  initial begin
    errors = 0;
    frame_number = 0;
    convert_cycles_expected = 0;
    for (int q = 0; q < 4; q++) begin
      sensor_time[q] = 16'($urandom);
      clear_history(q);
      fifo_room[q] = 0;
    end
    model_reset(RESET_ALL);

    // reset_min starts from a reset of the shortest length, reset_start from a random state
    #1;
    if (test_name == "reset_start") begin
      power_on_reset();
    end else begin
      reset_all(test_name == "reset_min" ? 10.0 : 40.0);
    end
    check_reset_values();
    case (test_name)
      "workload": test_workload();
      "hazards": test_hazards();
      "flux_edges": test_flux_edges();
      "enables": test_enables();
      "core_reset": test_core_reset();
      "event_reset": test_event_reset();
      "cfg_out_reset": test_cfg_out_reset();
      "reset_min": test_reset_min();
      "reset_sweep": test_reset_sweep();
      "reset_start": test_reset_start();
      "overrun": test_overrun();
      "strobes": test_strobes();
      "axil": test_axil();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // reset_start begins with every reset released, so that the design first runs from its random state
  initial begin
    if ($test$plusargs("test=reset_start")) begin
      core_rst_n = 1'b1;
      cfg_rst_n = 1'b1;
      evt_n_rst_n = 1'b1;
      evt_s_rst_n = 1'b1;
      out_rst_n = 1'b1;
    end
  end

  // watchdog
  initial begin
    #400000;
    fail("watchdog: run did not finish");
    finish_run();
  end

endmodule
