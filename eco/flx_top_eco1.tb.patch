diff -ru a/tb/flx_stream_checker.sv b/tb/flx_stream_checker.sv
--- a/tb/flx_stream_checker.sv
+++ b/tb/flx_stream_checker.sv
@@ -10,7 +10,8 @@
   input  logic        tuser,
   input  logic        tready,
   output int          errors,
-  output int          beats
+  output int          beats,
+  output int          frames
 );
 
   logic        stalled;
@@ -25,6 +26,7 @@
   initial begin
     errors = 0;
     beats = 0;
+    frames = 0;
     stalled = 1'b0;
     held_data = '0;
     held_last = 1'b0;
@@ -93,6 +95,9 @@
         held_user <= tuser;
         if (tvalid === 1'b1 && tready === 1'b1) begin
           beats <= beats + 1;
+          if (tlast === 1'b1) begin
+            frames <= frames + 1;
+          end
           if (tlast === 1'b1 || beat_index == BEATS - 1) begin
             beat_index <= 0;
           end else begin
diff -ru a/tb/flx_tb.sv b/tb/flx_tb.sv
--- a/tb/flx_tb.sv
+++ b/tb/flx_tb.sv
@@ -15,10 +15,11 @@
   localparam logic [11:0] REG_OVERRUNS = 12'h01C;
   localparam logic [11:0] REG_STROBE_ERRORS = 12'h020;
   localparam logic [11:0] REG_CONVERT_CYCLES = 12'h024;
+  localparam logic [11:0] REG_FRAMES_READ = 12'h028;
   localparam logic [11:0] REG_EVENTS = 12'h100;
   localparam logic [11:0] REG_STALLS = 12'h104;
   localparam logic [11:0] REG_DROPS = 12'h108;
-  localparam logic [31:0] ID_VALUE = 32'h464C5801;
+  localparam logic [31:0] ID_VALUE = 32'h464C5802;
 
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
@@ -173,6 +174,7 @@
   logic axil_check_on = 1'b0;
   int   stream_errors;
   int   stream_beats;
+  int   stream_frames;
   int   axil_errors;
 
   flx_stream_checker #(.BEATS(BEATS)) u_stream_checker (
@@ -185,7 +187,8 @@
     .tuser  (axis_tuser),
     .tready (axis_tready),
     .errors (stream_errors),
-    .beats  (stream_beats)
+    .beats  (stream_beats),
+    .frames (stream_frames)
   );
 
   flx_axil_checker u_axil_checker (
@@ -346,6 +349,24 @@
   int     late_model;
   int     convert_cycles_expected;
 
+  // buffer releases by the reader, counted when the frame is taken whole at the port or known lost.
+  // After a clear of the top counters the release nearest the clear may fall either side of it, so
+  // the first count is open. The lag is FRAMES less FRAMES_READ with both buffers free.
+  int     releases_low;
+  int     releases_high;
+  bit     release_open;
+  bit     release_lag_known;
+  int     release_lag;
+
+  function automatic void count_release();
+    if (release_open) begin
+      release_open = 1'b0;
+    end else begin
+      releases_low++;
+    end
+    releases_high++;
+  endfunction
+
   // settings
   logic [3:0]  enable_reg;
   logic [15:0] dead_reg;
@@ -694,7 +715,11 @@
     return BEATS;
   endfunction
 
+  // a frame lost on the way out has released its buffer, unless a core reset cleared the count since
   function automatic void drop_expectation();
+    if (expect_kind[expect_head] != KIND_CORE_RESET) begin
+      count_release();
+    end
     expect_head = (expect_head + 1) % RING;
     expect_size--;
   endfunction
@@ -752,6 +777,9 @@
         end
       endcase
       if (done) begin
+        if (expect_kind[e] != KIND_CORE_RESET) begin
+          count_release();
+        end
         expect_head = (expect_head + 1) % RING;
         expect_size--;
         frames_matched++;
@@ -821,6 +849,18 @@
     return count < 0 ? 0 : count;
   endfunction
 
+  function automatic int releases_outstanding();
+    int count;
+
+    count = 0;
+    for (int i = 0; i < expect_size; i++) begin
+      if (expect_kind[(expect_head + i) % RING] != KIND_CORE_RESET) begin
+        count++;
+      end
+    end
+    return count;
+  endfunction
+
   // axi4-lite master
   bit write_busy = 1'b0;
   bit read_busy = 1'b0;
@@ -1085,7 +1125,17 @@
     end
   endtask
 
+  // taken into the model before the write, so that a release in the write's window counts either way
+  function automatic void clear_releases();
+    releases_low = 0;
+    releases_high = 0;
+    release_open = releases_outstanding() != 0;
+    release_lag_known = !release_open;
+    release_lag = 0;
+  endfunction
+
   task automatic clear_top_counters();
+    clear_releases();
     axil_write(REG_CLEAR, 32'h10);
     frames_model = 0;
     overruns_model = 0;
@@ -1384,12 +1434,43 @@
     end
     check_register(REG_FRAMES, frames_model);
     check_register(REG_OVERRUNS, overruns_model);
+    check_frames_read();
     check_register(REG_STROBE_ERRORS, {16'(late_model), 16'(early_model)});
     check_status(STATE_WAIT);
 
     check_register(REG_CONVERT_CYCLES, convert_cycles_expected);
   endtask
 
+  // FRAMES_READ within the model, and in WAIT FRAMES less FRAMES_READ equal to the full buffers. STATUS
+  // is read between two equal reads of FRAMES_READ, because a release moves both at one edge.
+  task automatic check_frames_read();
+    logic [31:0] first;
+    logic [31:0] status;
+    logic [31:0] second;
+    int full;
+
+    for (int tries = 0; tries < 4; tries++) begin
+      axil_read(REG_FRAMES_READ, first);
+      axil_read(REG_STATUS, status);
+      axil_read(REG_FRAMES_READ, second);
+      if (first == second) begin
+        break;
+      end
+    end
+    if (first != second) begin
+      fail("FRAMES_READ moved during every snapshot");
+      return;
+    end
+    if (longint'(first) < longint'(releases_low) || longint'(first) > longint'(releases_high + releases_outstanding())) begin
+      fail($sformatf("FRAMES_READ reads %0d, expected %0d to %0d", first, releases_low,
+                     releases_high + releases_outstanding()));
+    end
+    full = int'(status[4]) + int'(status[5]);
+    if (release_lag_known && 32'(frames_model - release_lag) - first != 32'(full)) begin
+      fail($sformatf("FRAMES %0d less FRAMES_READ %0d with %0d buffers full", frames_model, first, full));
+    end
+  endtask
+
   // waits until every expected frame has left the stream, then checks that nothing more follows
   int drain_stream_limit_us_arg;
   bit drain_stream_request = 1'b0;
@@ -1413,6 +1494,7 @@
 
   task automatic drain_stream_body(input int limit_us);
     int timeout;
+    logic [31:0] data;
 
     if (ready_mode == READY_LOW) begin
       ready_mode = READY_RANDOM;
@@ -1435,6 +1517,23 @@
     end
 
     check_register(REG_STATUS, 32'h0, 32'h0000_00F0);
+
+    // both buffers are free, so every release has been counted
+    axil_read(REG_FRAMES_READ, data);
+    if (longint'(data) < longint'(releases_low) || longint'(data) > longint'(releases_high)) begin
+      fail($sformatf("FRAMES_READ reads %0d with the stream drained, expected %0d to %0d", data, releases_low,
+                     releases_high));
+    end
+    releases_low = int'(data);
+    releases_high = int'(data);
+    release_open = 1'b0;
+    if (!release_lag_known) begin
+      release_lag = frames_model - int'(data);
+      release_lag_known = 1'b1;
+    end else if (32'(frames_model - release_lag) != data) begin
+      fail($sformatf("FRAMES %0d and FRAMES_READ %0d differ by more than %0d with the stream drained", frames_model,
+                     data, release_lag));
+    end
   endtask
 
   // buffer status while the stream is stalled in the first frame of the queue
@@ -1487,6 +1586,11 @@
       overruns_model = 0;
       early_model = 0;
       late_model = 0;
+      releases_low = 0;
+      releases_high = 0;
+      release_open = 1'b0;
+      release_lag_known = 1'b1;
+      release_lag = 0;
       convert_cycles_expected = 0;
       enables_in_force = 4'hF;
       flush_model = 1'b1;
@@ -1737,6 +1841,7 @@
     check_register(REG_OVERRUNS, 0);
     check_register(REG_STROBE_ERRORS, 0);
     check_register(REG_CONVERT_CYCLES, 0);
+    check_register(REG_FRAMES_READ, 0);
     for (int q = 0; q < 4; q++) begin
       check_register(REG_EVENTS + 12'(16 * q), 0);
       check_register(REG_STALLS + 12'(16 * q), 0);
@@ -2141,6 +2246,11 @@
     check_counters();
     drain_stream();
 
+    // every frame written was read out once and taken at the port
+    check_register(REG_FRAMES_READ, stream_frames);
+    check_register(REG_FRAMES, stream_frames);
+    check_register(REG_OVERRUNS, 4 - stream_frames);
+
     axil_read(REG_CONVERT_CYCLES, data);
     $display("FIGURE convert_cycles %0d", data);
     axil_read(REG_PARAMS, data);
@@ -2700,6 +2810,8 @@
 
   // configuration and stream resets
   task automatic test_cfg_out_reset();
+    logic [31:0] data;
+
     ready_mode = READY_RANDOM;
     ready_percent = 60;
 
@@ -2738,7 +2850,14 @@
     run_frame();
     out_cycles(50);
     check_buffers();
+    check_frames_read();
+    axil_read(REG_FRAMES_READ, data);
     out_reset(10.0, 1);
+
+    // the dropped frame releases its buffer, the kept one holds its own while the stream is held
+    out_cycles(24);
+    check_register(REG_FRAMES_READ, data + 1);
+    check_register(REG_STATUS, 32'h10 << expect_buffer[(expect_head + 1) % RING], 32'h0000_0030);
     ready_mode = READY_RANDOM;
     mix_frame(300);
     drain_stream();
@@ -3395,11 +3514,15 @@
     end
     overrun_expected = -1;
     check_buffers();
+    check_register(REG_FRAMES_READ, 0);
 
     // frames leave in the order written, the overruns left no state behind
     ready_mode = READY_RANDOM;
     ready_percent = 70;
     drain_stream();
+    check_register(REG_FRAMES, 2);
+    check_register(REG_FRAMES_READ, 2);
+    check_register(REG_OVERRUNS, 2);
 
     // the turn stayed at buffer 0
     ready_mode = READY_LOW;
@@ -3662,10 +3785,11 @@
     int answered;
     bit same_edge;
     bit same_edge_seen;
-    logic [11:0] unmapped [10] = '{12'h028, 12'h02C, 12'h030, 12'h0FC, 12'h10C, 12'h11C, 12'h13C, 12'h140,
+    logic [11:0] unmapped [10] = '{12'h02C, 12'h030, 12'h034, 12'h0FC, 12'h10C, 12'h11C, 12'h13C, 12'h140,
                                    12'h800, 12'hFFC};
-    logic [11:0] read_only [10] = '{REG_ID, REG_PARAMS, REG_STATUS, REG_FRAMES, REG_OVERRUNS,
-                                    REG_STROBE_ERRORS, REG_CONVERT_CYCLES, 12'h100, 12'h124, 12'h138};
+    logic [11:0] read_only [11] = '{REG_ID, REG_PARAMS, REG_STATUS, REG_FRAMES, REG_OVERRUNS,
+                                    REG_STROBE_ERRORS, REG_CONVERT_CYCLES, REG_FRAMES_READ, 12'h100, 12'h124,
+                                    12'h138};
     logic [31:0] data;
 
     ready_mode = READY_RANDOM;
@@ -3683,6 +3807,9 @@
     foreach (read_only[i]) begin
       axil_write(read_only[i], $urandom, 4'($urandom), SLVERR);
     end
+    axil_write(REG_FRAMES_READ, 32'h0000_0000, 4'hF, SLVERR);
+    check_register(REG_FRAMES_READ, releases_low);
+    check_register(REG_FRAMES_READ | 12'h3, releases_low);
     check_register(REG_CLEAR, 32'd0);
     check_settings();
     check_counters();
@@ -3788,6 +3915,7 @@
     check_counters();
     axil_write(REG_CLEAR, 32'h10, 4'h2);
     check_counters();
+    clear_releases();
     axil_write(REG_CLEAR, 32'h10, 4'h1);
     frames_model = 0;
     overruns_model = 0;
@@ -3807,6 +3935,20 @@
     end
     dead_reg = 16'd19;
     check_register(REG_DEAD_TIME, 32'd19);
+
+    // with the stream idle, FRAMES_READ is left by the other bits of CLEAR and cleared by bit 4
+    small_frame(100);
+    drain_stream();
+    if (releases_low == 0) begin
+      fail("no frame read out before the clear");
+    end
+    clear_quadrants(4'hF, 1'b0);
+    axil_write(REG_CLEAR, 32'hFFFF_FFE0);
+    check_register(REG_FRAMES_READ, releases_low);
+    check_register(REG_FRAMES, frames_model);
+    clear_top_counters();
+    check_register(REG_FRAMES_READ, 0);
+    check_counters();
   endtask
 
   // random mix
