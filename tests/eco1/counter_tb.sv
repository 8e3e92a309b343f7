module counter_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import flx_pkg::*;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CLEAR = 12'h014;
  localparam logic [11:0] REG_FRAMES_READ = 12'h028;
  localparam logic [11:0] REG_UNMAPPED = 12'h02C;
  localparam logic [31:0] ID_VALUE = 32'h464C5802;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [1:0] STATE_WAIT = 2'd0;
  localparam logic [1:0] STATE_CONVERT = 2'd3;

  localparam realtime CORE_HIGH = 0.471ns;
  localparam realtime CORE_LOW = 0.470ns;

  // the race sweep starts its clear once the reader has requested this many words
  localparam int SWEEP_WORD = 505;

  // clocks and resets
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  // cfg_clk toggles on every rising core_clk edge, so both rise together as on the chip
  initial begin
    #1;
    forever begin
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #CORE_HIGH;
      core_clk = 1'b0;
      #CORE_LOW;
    end
  end

  // sequencer and frame reader
  logic                    frame_start = 1'b0;
  logic                    frame_end = 1'b0;
  logic                    writer_last = 1'b0;
  logic                    drop = 1'b0;
  logic [4:0]              clear_request;
  logic [3:0]              enable_setting;
  logic [DEAD_W-1:0]       dead_time_setting;
  logic [1:0]              released;
  logic [1:0]              buffer_full;
  logic [1:0]              state;
  logic [COUNTER_W-1:0]    frames;
  logic [COUNTER_W-1:0]    overruns;
  logic [COUNTER_W-1:0]    frames_read;
  logic [15:0]             early_starts;
  logic [15:0]             late_ends;
  logic [15:0]             convert_cycles;
  logic [3:0]              ctl_enable;
  logic                    ctl_flush;
  logic                    gate_en_fb;
  logic                    buffer_clk;
  logic                    reading;
  logic                    read_buffer;

  flx_sequencer u_sequencer (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .frame_start       (frame_start),
    .frame_end         (frame_end),
    .enable_setting    (enable_setting),
    .dead_time_setting (dead_time_setting),
    .clear_request     (clear_request),
    .quadrant_hold     (4'h0),
    .buffer_hold       (1'b0),
    .stream_hold       (drop),
    .quadrant_idle     (4'hf),
    .quadrant_done     (4'hf),
    .writer_last       (writer_last),
    .reader_release    (released),
    .ctl_enable        (ctl_enable),
    .ctl_flush         (ctl_flush),
    .ctl_dead_time     (),
    .ctl_convert       (),
    .ctl_clear         (),
    .frame_enable      (),
    .fill_start        (),
    .buffer_taken      (),
    .write_buffer      (),
    .buffer_full       (buffer_full),
    .state             (state),
    .frames            (frames),
    .overruns          (overruns),
    .frames_read       (frames_read),
    .early_starts      (early_starts),
    .late_ends         (late_ends),
    .convert_cycles    (convert_cycles),
    .gate_en_q0_reg    (),
    .gate_en_q1_reg    (),
    .gate_en_q2_reg    (),
    .gate_en_q3_reg    (),
    .gate_en_fb_reg    (gate_en_fb)
  );

  flx_clock_gate u_gate (
    .clk         (core_clk),
    .enable      (gate_en_fb),
    .test_enable (1'b0),
    .gclk        (buffer_clk)
  );

  flx_frame_reader u_reader (
    .clk          (buffer_clk),
    .rst_n        (rst_n),
    .buffer_full  (buffer_full),
    .drop         (drop),
    .fifo_full    (1'b0),
    .word_rdata   ('0),
    .word_read    (),
    .read_address (),
    .push         (),
    .push_data    (),
    .released     (released),
    .busy         (reading),
    .buffer       (read_buffer)
  );

  // register file
  logic [11:0] axil_awaddr = '0;
  logic        axil_awvalid = 1'b0;
  logic        axil_awready;
  logic [31:0] axil_wdata = '0;
  logic        axil_wvalid = 1'b0;
  logic        axil_wready;
  logic [1:0]  axil_bresp;
  logic        axil_bvalid;
  logic [11:0] axil_araddr = '0;
  logic        axil_arvalid = 1'b0;
  logic        axil_arready;
  logic [31:0] axil_rdata;
  logic [1:0]  axil_rresp;
  logic        axil_rvalid;

  flx_axil_regs u_registers (
    .clk               (cfg_clk),
    .rst_n             (cfg_rst_n),
    .axil_awaddr       (axil_awaddr),
    .axil_awvalid      (axil_awvalid),
    .axil_awready      (axil_awready),
    .axil_wdata        (axil_wdata),
    .axil_wstrb        (4'hf),
    .axil_wvalid       (axil_wvalid),
    .axil_wready       (axil_wready),
    .axil_bresp        (axil_bresp),
    .axil_bvalid       (axil_bvalid),
    .axil_bready       (1'b1),
    .axil_araddr       (axil_araddr),
    .axil_arvalid      (axil_arvalid),
    .axil_arready      (axil_arready),
    .axil_rdata        (axil_rdata),
    .axil_rresp        (axil_rresp),
    .axil_rvalid       (axil_rvalid),
    .axil_rready       (1'b1),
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
    .frames_read       (frames_read),
    .early_starts      (early_starts),
    .late_ends         (late_ends),
    .convert_cycles    (convert_cycles),
    .events            ('0),
    .stalls            ('0),
    .drops             ('0)
  );

  // check results
  string check_name = "reset";
  string check_message;
  int    check_errors = 0;
  int    failed_checks = 0;

  task automatic fail(input string text);
    if (check_errors == 0) begin
      check_message = text;
    end
    if (check_errors < 10) begin
      $display("  %0.3f ns %s: %s", $realtime, check_name, text);
    end
    check_errors++;
  endtask

  task automatic begin_check(input string name);
    check_name = name;
    check_errors = 0;
  endtask

  task automatic end_check();
    if (check_errors == 0) begin
      $display("PASS %s", check_name);
    end else begin
      $display("FAIL %s: %s (%0d errors)", check_name, check_message, check_errors);
      failed_checks++;
    end
  endtask

  // expected count from the release pulses and the clear edge seen at the sequencer ports
  longint      core_cycle = 0;
  longint      release_cycle = -1;
  longint      clear_cycle = -1;
  int          release_length = 0;
  logic        clear_before = 1'b0;
  logic [31:0] expected_count = '0;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    clear_before <= rst_n && clear_request[4];

    if (!rst_n) begin
      release_cycle = -1;
      clear_cycle = -1;
      release_length = 0;
      expected_count <= '0;
    end else begin
      if (released != 2'b00) begin
        release_length++;
        release_cycle = core_cycle;
        if (release_length > 1) begin
          fail($sformatf("released high for %0d core cycles", release_length));
        end
      end else begin
        release_length = 0;
      end

      if (clear_request[4] && !clear_before) begin
        clear_cycle = core_cycle;
        expected_count <= '0;
      end else if (released != 2'b00) begin
        expected_count <= expected_count + 1'b1;
      end
    end
  end

  // a mismatch counts once until the two agree again
  bit count_differs = 1'b0;

  always @(negedge core_clk) begin
    if (rst_n && frames_read !== expected_count) begin
      if (!count_differs) begin
        fail($sformatf("frames_read %0d, expected %0d", frames_read, expected_count));
      end
      count_differs = 1'b1;
    end else begin
      count_differs = 1'b0;
    end
  end

  // FRAMES - FRAMES_READ equals the full buffers while no clear or forced value intervenes
  bit check_balance = 1'b0;
  bit balance_differs = 1'b0;

  always @(negedge core_clk) begin
    if (rst_n && check_balance && frames - frames_read !== 32'(buffer_full[0]) + 32'(buffer_full[1])) begin
      if (!balance_differs) begin
        fail($sformatf("FRAMES %0d less FRAMES_READ %0d differs from full buffers %b", frames, frames_read, buffer_full));
      end
      balance_differs = 1'b1;
    end else begin
      balance_differs = 1'b0;
    end
  end

  // stimulus
  task automatic core_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic reset_all();
    @(negedge core_clk);
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    drop = 1'b0;
    core_cycles(16);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    core_cycles(8);
  endtask

  // strobe, drain, convert and the writer's last word, with the quadrants reporting idle and done
  task automatic one_frame();
    @(negedge core_clk);
    frame_start = 1'b1;
    @(negedge core_clk);
    frame_start = 1'b0;
    core_cycles(20);
    frame_end = 1'b1;
    @(negedge core_clk);
    frame_end = 1'b0;

    wait (state == STATE_CONVERT);
    core_cycles(30);
    writer_last = 1'b1;
    @(negedge core_clk);
    writer_last = 1'b0;
    wait (state == STATE_WAIT);
    @(negedge core_clk);
  endtask

  task automatic wait_buffers_free();
    wait (buffer_full == 2'b00);
    core_cycles(4);
  endtask

  // register file accesses step on falling cfg_clk edges, which fall on rising core_clk edges,
  // so every access ends on a falling core_clk edge before the design is sampled again
  task automatic axil_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    bit address_taken;
    bit data_taken;

    @(negedge cfg_clk);
    axil_awaddr = address;
    axil_wdata = data;
    axil_awvalid = 1'b1;
    axil_wvalid = 1'b1;
    while (axil_awvalid || axil_wvalid) begin
      address_taken = axil_awvalid && axil_awready;
      data_taken = axil_wvalid && axil_wready;
      @(negedge cfg_clk);
      if (address_taken) begin
        axil_awvalid = 1'b0;
      end
      if (data_taken) begin
        axil_wvalid = 1'b0;
      end
    end

    while (!axil_bvalid) begin
      @(negedge cfg_clk);
    end
    response = axil_bresp;
    @(negedge core_clk);
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    bit address_taken;

    @(negedge cfg_clk);
    axil_araddr = address;
    axil_arvalid = 1'b1;
    do begin
      address_taken = axil_arready;
      @(negedge cfg_clk);
    end while (!address_taken);
    axil_arvalid = 1'b0;

    while (!axil_rvalid) begin
      @(negedge cfg_clk);
    end
    data = axil_rdata;
    response = axil_rresp;
    @(negedge core_clk);
  endtask

  // race between a clear and a release
  int race_hits[3];

  task automatic race_point(input int parity, input int offset);
    logic [1:0] response;
    longint     distance;
    string      point = $sformatf("parity %0d offset %0d", parity, offset);

    reset_all();
    core_cycles(parity);
    one_frame();
    wait (reading);
    wait (u_reader.word == SWEEP_WORD);
    repeat (offset) @(negedge cfg_clk);
    axil_write(REG_CLEAR, 32'h10, response);
    core_cycles(20);

    if (response !== OKAY) begin
      fail($sformatf("%s: CLEAR answered %b", point, response));
    end
    if (release_cycle < 0 || clear_cycle < 0) begin
      fail($sformatf("%s: release cycle %0d, clear cycle %0d", point, release_cycle, clear_cycle));
      return;
    end

    distance = clear_cycle - release_cycle;
    if (distance >= -1 && distance <= 1) begin
      race_hits[distance + 1]++;
      $display("%s: clear minus release %0d cycles, FRAMES_READ %0d FRAMES %0d full %b",
               point, distance, frames_read, frames, buffer_full);
    end
    if (distance > 0 && frames_read !== 0) begin
      fail($sformatf("%s: release %0d cycles before the clear survived it", point, distance));
    end
    if (distance == 0 && frames_read !== 0) begin
      fail($sformatf("%s: release in the cycle of the clear was counted", point));
    end
    if (distance < 0 && frames_read !== 1) begin
      fail($sformatf("%s: release %0d cycles after the clear not counted", point, -distance));
    end
    if (frames !== 0 || buffer_full !== 2'b00) begin
      fail($sformatf("%s: FRAMES %0d, full %b after the clear and release", point, frames, buffer_full));
    end
  endtask

  // watchdog
  initial begin
    #1ms;
    $display("FAIL %s: timed out", check_name);
    $display("COUNTER FAIL");
    $finish;
  end

  logic [31:0] value;
  logic [1:0]  response;

  initial begin
    begin_check("register_map");
    reset_all();
    axil_read(REG_ID, value, response);
    if (value !== ID_VALUE || response !== OKAY) begin
      fail($sformatf("ID read %h with %b", value, response));
    end
    axil_read(REG_FRAMES_READ, value, response);
    if (value !== 0 || response !== OKAY) begin
      fail($sformatf("0x028 read %h with %b after reset", value, response));
    end
    axil_read(REG_UNMAPPED, value, response);
    if (value !== 0 || response !== SLVERR) begin
      fail($sformatf("0x02C read %h with %b", value, response));
    end
    axil_write(REG_FRAMES_READ, 32'h1234, response);
    if (response !== SLVERR) begin
      fail($sformatf("write to 0x028 answered %b", response));
    end
    axil_read(REG_FRAMES_READ, value, response);
    if (value !== 0) begin
      fail($sformatf("write to 0x028 changed it to %h", value));
    end
    end_check();

    // two frames fill both buffers and the third finds none free
    begin_check("frames_read_out");
    check_balance = 1'b1;
    repeat (3) begin
      one_frame();
      $display("frame done: FRAMES %0d OVERRUNS %0d FRAMES_READ %0d full %b", frames, overruns, frames_read, buffer_full);
    end
    wait_buffers_free();
    axil_read(REG_FRAMES_READ, value, response);
    $display("buffers free: FRAMES %0d FRAMES_READ %0d, 0x028 read %0d", frames, frames_read, value);
    if (value !== 2 || frames !== 2 || response !== OKAY) begin
      fail($sformatf("0x028 read %0d with %b, FRAMES %0d, after two frames were read", value, response, frames));
    end
    if (overruns !== 1) begin
      fail($sformatf("OVERRUNS %0d after the third frame", overruns));
    end
    check_balance = 1'b0;
    end_check();

    begin_check("wrap");
    force u_sequencer.frames_read = '1;
    force expected_count = '1;
    @(negedge core_clk);
    release u_sequencer.frames_read;
    release expected_count;
    axil_read(REG_FRAMES_READ, value, response);
    if (value !== 32'hFFFF_FFFF) begin
      fail($sformatf("0x028 read %h after the counter was set to all ones", value));
    end
    one_frame();
    wait_buffers_free();
    axil_read(REG_FRAMES_READ, value, response);
    $display("wrap: all ones plus one frame reads %h, counter %h", value, frames_read);
    if (frames_read !== 0 || value !== 0) begin
      fail($sformatf("no wrap: counter %h, 0x028 read %h", frames_read, value));
    end
    end_check();

    // a stream reset after some words drops the frame and frees its buffer
    reset_all();
    begin_check("drop_while_reading");
    check_balance = 1'b1;
    one_frame();
    wait (reading);
    core_cycles(200);
    drop = 1'b1;
    core_cycles(40);
    drop = 1'b0;
    core_cycles(20);
    $display("drop while reading: FRAMES_READ %0d full %b", frames_read, buffer_full);
    if (frames_read !== 1 || buffer_full !== 2'b00) begin
      fail($sformatf("dropped frame gave FRAMES_READ %0d, full %b", frames_read, buffer_full));
    end
    check_balance = 1'b0;
    end_check();

    // before the first word the frame is kept and read from word 0 afterwards
    reset_all();
    begin_check("drop_before_first_word");
    check_balance = 1'b1;
    drop = 1'b1;
    one_frame();
    core_cycles(40);
    if (frames_read !== 0) begin
      fail($sformatf("kept frame counted as read, FRAMES_READ %0d", frames_read));
    end
    drop = 1'b0;
    wait_buffers_free();
    if (frames_read !== 1) begin
      fail($sformatf("kept frame gave FRAMES_READ %0d once read", frames_read));
    end
    check_balance = 1'b0;
    end_check();

    // sweep the clear over the release in single core cycles
    begin_check("clear_release_race");
    for (int parity = 0; parity < 2; parity++) begin
      for (int offset = 0; offset < 14; offset++) begin
        race_point(parity, offset);
      end
    end
    if (race_hits[0] == 0 || race_hits[1] == 0 || race_hits[2] == 0) begin
      fail($sformatf("sweep missed a case: clear before %0d, same cycle %0d, after %0d",
                     race_hits[0], race_hits[1], race_hits[2]));
    end
    end_check();

    if (failed_checks == 0) begin
      $display("COUNTER PASS");
    end else begin
      $display("COUNTER FAIL: %0d checks failed", failed_checks);
    end
    $finish;
  end

endmodule
