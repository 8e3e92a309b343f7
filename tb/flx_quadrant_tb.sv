module flx_quadrant_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import flx_pkg::*;

  localparam int GROUPS = PIXELS / LANES;
  localparam int FIRST_RESULT = 15;
  localparam int PIPE_CYCLES = 4;
  localparam int COUNT_LAG = 2;
  localparam int IDLE_RISE = PIPE_CYCLES - COUNT_LAG + 1;
  localparam int DRAIN_LIMIT = 200;
  localparam realtime WATCHDOG_NS = 50_000;
  localparam realtime DRIVE_NS = 0.1;
  localparam realtime EVENT_DRIVE_NS = 0.5;

  logic                       core_clk = 1'b0;
  logic                       core_rst_n = 1'b0;
  logic                       evt_clk = 1'b0;
  logic                       evt_rst_n = 1'b0;
  logic                       evt_valid = 1'b0;
  logic [ADDR_W-1:0]          evt_addr = '0;
  logic [TIME_W-1:0]          evt_time = '0;
  logic                       ctl_enable = 1'b1;
  logic                       ctl_flush = 1'b1;
  logic [DEAD_W-1:0]          ctl_dead_time = '0;
  logic                       ctl_convert = 1'b0;
  logic                       ctl_clear = 1'b0;
  logic                       sts_idle;
  logic                       sts_done;
  logic [COUNTER_W-1:0]       sts_events;
  logic [COUNTER_W-1:0]       sts_stalls;
  logic [COUNTER_W-1:0]       sts_drops;
  logic                       res_valid;
  logic [INDEX_W-1:0]         res_index;
  logic [LINK_W-1:0]          res_flux;
  logic                       scan_en = 1'b0;
  logic [QUADRANT_CHAINS-1:0] scan_in = '0;
  logic [QUADRANT_CHAINS-1:0] scan_out;

  flx_quadrant dut (.*);

  // clocks
  real     period_ns = 0.941;
  realtime core_high;
  realtime core_low;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    core_high = $floor(period_ns * 500.0) / 1000.0;
    core_low = period_ns - core_high;
    forever begin
      #(core_low) core_clk = 1'b1;
      #(core_high) core_clk = 1'b0;
    end
  end

  initial begin
    #0.3;
    forever #1.25 evt_clk = ~evt_clk;
  end

  // reference pixel state
  logic [TIME_W-1:0]  model_last [PIXELS];
  logic [SUM_W-1:0]   model_sum [PIXELS];
  logic [COUNT_W-1:0] model_count [PIXELS];
  bit                 model_valid [PIXELS];
  logic [FLUX_W-1:0]  expected_flux [PIXELS];

  function automatic void model_clear();
    for (int p = 0; p < PIXELS; p++) begin
      model_valid[p] = 1'b0;
      model_last[p] = '0;
      model_sum[p] = '0;
      model_count[p] = '0;
    end
  endfunction

  function automatic void model_event(int pixel, logic [TIME_W-1:0] stamp);
    logic [TIME_W-1:0] interval;
    if (!model_valid[pixel]) begin
      model_valid[pixel] = 1'b1;
      model_last[pixel] = stamp;
      model_sum[pixel] = '0;
      model_count[pixel] = '0;
    end else if (model_count[pixel] != COUNT_MAX) begin
      interval = stamp - model_last[pixel];
      model_sum[pixel] = model_sum[pixel] + SUM_W'(interval);
      model_count[pixel] = model_count[pixel] + 1'b1;
      model_last[pixel] = stamp;
    end
  endfunction

  function automatic logic [FLUX_W-1:0] flux_of(int pixel, logic [DEAD_W-1:0] dead_time);
    longint count;
    longint difference;
    longint quotient;
    count = longint'(model_count[pixel]);
    if (!model_valid[pixel] || count == 0) begin
      return '0;
    end
    difference = longint'(model_sum[pixel]) - count * longint'(dead_time);
    if (difference <= 0) begin
      return '1;
    end
    quotient = (count << FLUX_W) / difference;
    return (quotient > 65535) ? '1 : FLUX_W'(quotient);
  endfunction

  // bench state shared with the monitor
  int          errors = 0;
  int unsigned cycle = 0;
  longint      sent = 0;
  longint      total_sent = 0;
  bit          tracking = 1'b0;
  bit          counted_any = 1'b0;
  int unsigned count_cycle = 0;
  int          exact_rises = 0;
  int          idle_low_checks = 0;
  bit          converting = 1'b0;
  int unsigned convert_cycle = 0;
  int          results = 0;
  int unsigned last_result_cycle = 0;
  int          conversions = 0;
  int          flux_checked = 0;
  logic [COUNTER_W-1:0] previous_events = '0;
  logic                 previous_idle = 1'b1;

  task automatic fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // Inputs are driven a little after the rising edge and outputs are sampled
  // at the falling edge, so both belong to the same cycle and nothing races
  // the edge.
  always @(negedge core_clk) begin
    cycle++;
    if (core_rst_n) begin

      // issue seen at the event counter
      if (sts_events != previous_events) begin
        if (sts_events == previous_events + 1'b1) begin
          counted_any = 1'b1;
          count_cycle = cycle;
          if (tracking && previous_idle) begin
            fail("sts_idle high in the cycle before an issue was counted");
          end
        end else if (sts_events != '0) begin
          fail($sformatf("sts_events jumped from %0d to %0d", previous_events, sts_events));
        end
      end
      previous_events = sts_events;
      previous_idle = sts_idle;

      // The counter takes an issue in the cycle after it and shows it one cycle
      // later, like a clear. With sts_idle one cycle late, the issue, read,
      // accumulate and write cycles of the newest event hold sts_idle low from
      // the cycle before count_cycle up to count_cycle + 2, and it rises at
      // count_cycle + 3 when nothing else is left.
      if (tracking && counted_any && cycle - count_cycle < IDLE_RISE) begin
        idle_low_checks++;
        if (sts_idle) begin
          fail($sformatf("sts_idle high %0d cycles after an issue was counted", cycle - count_cycle));
        end
      end

      // nothing left anywhere
      if (tracking && !converting && longint'(sts_events) == sent
          && (!counted_any || cycle - count_cycle >= IDLE_RISE)) begin
        if (counted_any && cycle - count_cycle == IDLE_RISE) begin
          exact_rises++;
        end
        if (!sts_idle) begin
          fail($sformatf("sts_idle low with every event written back (%0d cycles after the last count)",
                         cycle - count_cycle));
        end
      end

      // conversion
      if (ctl_convert) begin
        if (!sts_idle) begin
          fail("ctl_convert sent while sts_idle is low");
        end
        converting = 1'b1;
        convert_cycle = cycle;
        results = 0;
      end
      if (converting && cycle == convert_cycle + 1 && !sts_idle) begin
        fail("sts_idle low in the cycle after the ctl_convert pulse");
      end
      if (converting && cycle >= convert_cycle + 2 && sts_idle) begin
        fail($sformatf("sts_idle high %0d cycles into a conversion", cycle - convert_cycle));
      end

      if (res_valid) begin
        if (!converting) begin
          fail("res_valid outside a conversion");
        end else begin
          if (cycle != convert_cycle + FIRST_RESULT + results) begin
            fail($sformatf("result %0d in cycle %0d of the conversion", results, cycle - convert_cycle));
          end
          if (res_index != INDEX_W'(results)) begin
            fail($sformatf("res_index %0d, expected %0d", res_index, results));
          end
          for (int lane = 0; lane < LANES; lane++) begin
            int pixel;
            pixel = LANES * int'(res_index) + lane;
            if (res_flux[FLUX_W*lane +: FLUX_W] != expected_flux[pixel]) begin
              fail($sformatf("pixel %0d flux %0d, expected %0d", pixel,
                             res_flux[FLUX_W*lane +: FLUX_W], expected_flux[pixel]));
            end
            flux_checked++;
          end
          results++;
          last_result_cycle = cycle;
        end
      end

      if (sts_done) begin
        if (!converting || results != GROUPS) begin
          fail($sformatf("sts_done after %0d results", results));
        end else if (cycle != last_result_cycle + 1) begin
          fail("sts_done not in the cycle after the last result");
        end
        converting = 1'b0;
        conversions++;
      end else if (converting && results == GROUPS && cycle > last_result_cycle + 1) begin
        fail("no sts_done after the last result");
        converting = 1'b0;
      end

      if (sts_drops != '0) begin
        fail($sformatf("sts_drops %0d with no full FIFO", sts_drops));
      end
    end
  end

  // stimulus tasks
  task automatic send(int pixel, logic [TIME_W-1:0] stamp);
    @(posedge evt_clk);
    #(EVENT_DRIVE_NS);
    evt_valid = 1'b1;
    evt_addr = ADDR_W'(pixel);
    evt_time = stamp;
    if (!ctl_flush) begin
      sent++;
      total_sent++;
      model_event(pixel, stamp);
    end
  endtask

  task automatic pause(int evt_cycles);
    repeat (evt_cycles) begin
      @(posedge evt_clk);
      #(EVENT_DRIVE_NS);
      evt_valid = 1'b0;
    end
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic core_edge();
    @(posedge core_clk);
    #(DRIVE_NS);
  endtask

  task automatic drain(string label);
    int waited;
    pause(1);
    waited = 0;
    while (!(longint'(sts_events) == sent && sts_idle && !converting)) begin
      @(negedge core_clk);
      waited++;
      if (waited > DRAIN_LIMIT) begin
        fail($sformatf("%s: not drained, sts_events %0d of %0d", label, sts_events, sent));
        return;
      end
    end
    core_cycles(2);
    @(negedge core_clk);
    if (longint'(sts_events) != sent) begin
      fail($sformatf("%s: sts_events %0d, expected %0d", label, sts_events, sent));
    end
  endtask

  task automatic convert(logic [DEAD_W-1:0] dead_time);
    for (int p = 0; p < PIXELS; p++) begin
      expected_flux[p] = flux_of(p, dead_time);
    end
    core_edge();
    ctl_dead_time = dead_time;
    core_cycles(3);
    core_edge();
    ctl_convert = 1'b1;
    core_edge();
    ctl_convert = 1'b0;
    core_cycles(FIRST_RESULT + GROUPS + 8);
    if (converting) begin
      fail("conversion did not end");
      converting = 1'b0;
    end
    model_clear();
  endtask

  task automatic clear_counters();
    core_edge();
    ctl_clear = 1'b1;
    core_edge();
    ctl_clear = 1'b0;
    @(posedge core_clk);
    @(negedge core_clk);
    if (sts_events != '0 || sts_stalls != '0 || sts_drops != '0) begin
      fail($sformatf("counters %0d %0d %0d two cycles after ctl_clear", sts_events, sts_stalls, sts_drops));
    end
    sent = 0;
    counted_any = 1'b0;
  endtask

  task automatic reset_all();
    core_rst_n = 1'b0;
    evt_rst_n = 1'b0;
    ctl_flush = 1'b1;
    model_clear();
    core_cycles(20);
    core_edge();
    evt_rst_n = 1'b1;
    core_rst_n = 1'b1;
    core_cycles(60);
  endtask

  task automatic leave_flush();
    core_edge();
    ctl_flush = 1'b0;
    core_cycles(4);
    tracking = 1'b1;
  endtask

  // runs
  task automatic run_idle();
    logic [TIME_W-1:0] stamp;

    // flushed events are neither counted nor kept
    for (int i = 0; i < 4; i++) begin
      send(i, TIME_W'(100 * i));
    end
    pause(1);
    core_cycles(40);
    @(negedge core_clk);
    if (sts_events != '0 || !sts_idle) begin
      fail($sformatf("after flush: sts_events %0d, sts_idle %0b", sts_events, sts_idle));
    end
    leave_flush();

    // single events, far apart
    stamp = 16'd10;
    for (int i = 0; i < 12; i++) begin
      send($urandom_range(PIXELS - 1), stamp);
      stamp += 16'd37;
      pause(20);
    end
    drain("single events");

    // bursts at the full event rate
    for (int length = 2; length <= 6; length++) begin
      for (int i = 0; i < length; i++) begin
        send($urandom_range(PIXELS - 1), stamp);
        stamp += 16'd3;
      end
      pause(12);
    end
    drain("random bursts");

    // one pixel, then one bank, back to back
    for (int i = 0; i < 8; i++) begin
      send(77, stamp);
      stamp += 16'd5;
    end
    pause(15);
    for (int i = 0; i < 8; i++) begin
      send(BANKS * i + 2, stamp);
      stamp += 16'd5;
    end
    drain("same pixel and bank");

    // two-cycle spacing fills and empties the pipeline in turn
    for (int i = 0; i < 10; i++) begin
      send((i * 5) % PIXELS, stamp);
      stamp += 16'd9;
      pause(1);
    end
    drain("spaced burst");

    // a burst longer than the FIFO drains without loss
    for (int i = 0; i < 24; i++) begin
      send($urandom_range(PIXELS - 1), stamp);
      stamp += 16'd2;
    end
    drain("long burst");

    clear_counters();
    for (int i = 0; i < 3; i++) begin
      send(500 + i, stamp);
      stamp += 16'd4;
    end
    drain("after clear");
  endtask

  task automatic run_convert();
    leave_flush();

    // frame 1, dead time 10
    send(5, 16'd1000);
    send(5, 16'd1300);
    send(5, 16'd1450);
    send(6, 16'd42);
    send(9, 16'd65530);
    send(9, 16'd20);
    send(9, 16'd120);
    send(12, 16'd7);
    send(12, 16'd8);
    send(12, 16'd9);
    pause(3);
    send(PIXELS - 1, 16'd500);
    pause(2);
    send(PIXELS - 1, 16'd4500);
    for (int i = 0; i < 6; i++) begin
      send(64 + i, 16'(i * 40));
      send(64 + i, 16'(i * 40 + 200 + i));
    end
    drain("frame 1");
    convert(16'd10);

    // frame 2, dead time large enough for D <= 0 on some pixels
    send(5, 16'd100);
    send(5, 16'd160);
    send(300, 16'd0);
    send(300, 16'd5000);
    send(300, 16'd10000);
    send(301, 16'd1);
    pause(1);
    send(301, 16'd60);
    send(302, 16'd900);
    send(302, 16'd930);
    send(303, 16'd0);
    send(303, 16'd41);
    send(303, 16'd81);
    drain("frame 2");
    convert(16'd40);

    // frame 3 has no event, so every earlier pixel must read as zero
    drain("frame 3");
    convert(16'd0);

    if (conversions != 3 || flux_checked != 3 * PIXELS) begin
      fail($sformatf("%0d conversions, %0d fluxes checked", conversions, flux_checked));
    end
  endtask

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) begin
      test = "idle";
    end
    model_clear();
    reset_all();
    case (test)
      "idle":    run_idle();
      "convert": run_convert();
      default:   fail({"unknown test ", test});
    endcase
    core_cycles(10);
    $display("test %s: %0d events, %0d exact idle rises, %0d idle-low checks, %0d conversions",
             test, total_sent, exact_rises, idle_low_checks, conversions);
    if (exact_rises == 0 || idle_low_checks == 0) begin
      fail("idle checks never ran");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
