diff -ru a/rtl/flx_axil_regs.sv b/rtl/flx_axil_regs.sv
--- a/rtl/flx_axil_regs.sv
+++ b/rtl/flx_axil_regs.sv
@@ -33,6 +33,7 @@
   input  logic                       flush,
   input  logic [COUNTER_W-1:0]       frames,
   input  logic [COUNTER_W-1:0]       overruns,
+  input  logic [COUNTER_W-1:0]       frames_read,
   input  logic [15:0]                early_starts,
   input  logic [15:0]                late_ends,
   input  logic [CYCLE_W-1:0]         convert_cycles,
@@ -43,7 +44,7 @@
 
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
-  localparam logic [31:0] IDENTIFICATION = 32'h464C_5801;
+  localparam logic [31:0] IDENTIFICATION = 32'h464C_5802;
 
   // word addresses
   localparam logic [9:0] ID_WORD = 10'h000;
@@ -56,6 +57,7 @@
   localparam logic [9:0] OVERRUNS_WORD = 10'h007;
   localparam logic [9:0] STROBE_WORD = 10'h008;
   localparam logic [9:0] CYCLES_WORD = 10'h009;
+  localparam logic [9:0] FRAMES_READ_WORD = 10'h00A;
   localparam logic [5:0] QUADRANT_BLOCK = 6'h04;
 
   // write address and data, in either order
@@ -228,6 +230,7 @@
         OVERRUNS_WORD: read_value = overruns;
         STROBE_WORD: read_value = {late_ends, early_starts};
         CYCLES_WORD: read_value = 32'(convert_cycles);
+        FRAMES_READ_WORD: read_value = frames_read;
         default: read_error = 1'b1;
       endcase
     end
diff -ru a/rtl/flx_sequencer.sv b/rtl/flx_sequencer.sv
--- a/rtl/flx_sequencer.sv
+++ b/rtl/flx_sequencer.sv
@@ -30,6 +30,7 @@
   output logic [1:0]           state,
   output logic [COUNTER_W-1:0] frames,
   output logic [COUNTER_W-1:0] overruns,
+  output logic [COUNTER_W-1:0] frames_read,
   output logic [15:0]          early_starts,
   output logic [15:0]          late_ends,
   output logic [CYCLE_W-1:0]   convert_cycles,
@@ -267,6 +268,16 @@
     end
   end
 
+  // one count for each full buffer that the frame reader frees, whatever the width of its
+  // release pulse; the clear wins over a release as it does over a frame
+  always_ff @(posedge clk) begin
+    if (!rst_n || clear_edge[4]) begin
+      frames_read <= '0;
+    end else if ((reader_release & buffer_full) != 2'b00) begin
+      frames_read <= frames_read + 1'b1;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n || clear_edge[4]) begin
       early_starts <= '0;
diff -ru a/rtl/flx_top.sv b/rtl/flx_top.sv
--- a/rtl/flx_top.sv
+++ b/rtl/flx_top.sv
@@ -99,6 +99,7 @@
   logic [1:0]                  state;
   logic [COUNTER_W-1:0]        frames;
   logic [COUNTER_W-1:0]        overruns;
+  logic [COUNTER_W-1:0]        frames_read;
   logic [15:0]                 early_starts;
   logic [15:0]                 late_ends;
   logic [CYCLE_W-1:0]          convert_cycles;
@@ -138,6 +139,7 @@
     .state             (state),
     .frames            (frames),
     .overruns          (overruns),
+    .frames_read       (frames_read),
     .early_starts      (early_starts),
     .late_ends         (late_ends),
     .convert_cycles    (convert_cycles),
@@ -444,6 +446,7 @@
     .flush             (ctl_flush),
     .frames            (frames),
     .overruns          (overruns),
+    .frames_read       (frames_read),
     .early_starts      (early_starts),
     .late_ends         (late_ends),
     .convert_cycles    (convert_cycles),
