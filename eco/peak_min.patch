diff --git a/rtl/pcs_peak.sv b/rtl/pcs_peak.sv
index 5a74331..9a17415 100644
--- a/rtl/pcs_peak.sv
+++ b/rtl/pcs_peak.sv
@@ -16,6 +16,7 @@ module pcs_peak (
   output logic                  result_valid,
   output logic signed [4:0]     dx,
   output logic signed [4:0]     dy,
+  input  logic [14:0]           min_peak,
   output logic                  no_estimate,
   output logic [8:0][15:0]      result_values
 );
@@ -103,6 +104,6 @@ module pcs_peak (
   // RESULT
   assign dx          = peak_col;
   assign dy          = peak_row;
-  assign no_estimate = peak_value[15] || peak_value == '0;
+  assign no_estimate = peak_value <= $signed({1'b0, min_peak});
 
 endmodule
diff --git a/rtl/pcs_regs.sv b/rtl/pcs_regs.sv
index 99e7426..2fd71ad 100644
--- a/rtl/pcs_regs.sv
+++ b/rtl/pcs_regs.sv
@@ -34,6 +34,7 @@ module pcs_regs (
   output logic [7:0]  hist_high,
   output logic [11:0] gain_manual,
   output logic [9:0]  offset_manual,
+  output logic [14:0] min_peak,
 
   // CORE REGISTER IMAGES, ON CLK_CORE
   input  logic [6:0]  status,
@@ -68,10 +69,11 @@ module pcs_regs (
   localparam logic [3:0] SHIFT        = 4'd9;
   localparam logic [3:0] EST_COUNT    = 4'd10;
   localparam logic [3:0] LINE_COUNT   = 4'd11;
+  localparam logic [3:0] PEAK_MIN     = 4'd12;
 
-  // Unaligned addresses and those past LINE_COUNT are answered with SLVERR
+  // Unaligned addresses and those past PEAK_MIN are answered with SLVERR
   function automatic logic mapped(input logic [11:0] address);
-    mapped = address[1:0] == 2'b00 && address[11:2] <= 10'(LINE_COUNT);
+    mapped = address[1:0] == 2'b00 && address[11:2] <= 10'(PEAK_MIN);
   endfunction
 
   // EVENT STRETCH ON CLK_CORE
@@ -249,6 +251,26 @@ module pcs_regs (
     end
   end
 
+  // PEAK_MIN
+  // The minimum peak runs on the free clock with a load enable, since none of the
+  // bank's gates opens for a write to it.
+  logic write_peak_min;
+
+  assign write_peak_min = write_now && aw_mapped && aw_index == PEAK_MIN;
+
+  always_ff @(posedge clk_cfg) begin
+    if (!reset_cfg_n) begin
+      min_peak <= '0;
+    end else if (write_peak_min) begin
+      if (w_strobe[0]) begin
+        min_peak[7:0] <= w_data[7:0];
+      end
+      if (w_strobe[1]) begin
+        min_peak[14:8] <= w_data[14:8];
+      end
+    end
+  end
+
   // STICKY
   // An event in the cycle of a clearing write wins, so no event is lost.
   logic [3:0] sticky;
@@ -305,6 +327,7 @@ module pcs_regs (
       SHIFT:        read_value = shift & 32'h03FF_FFFF;
       EST_COUNT:    read_value = est_count;
       LINE_COUNT:   read_value = line_count;
+      PEAK_MIN:     read_value = {17'b0, min_peak};
       default:      read_value = '0;
     endcase
   end
diff --git a/rtl/siarnaq_pcs.sv b/rtl/siarnaq_pcs.sv
index ed0a6eb..f621596 100644
--- a/rtl/siarnaq_pcs.sv
+++ b/rtl/siarnaq_pcs.sv
@@ -283,6 +283,7 @@ module siarnaq_pcs #(
   logic [7:0]  hist_high;
   logic [11:0] gain_manual;
   logic [9:0]  offset_manual;
+  logic [14:0] min_peak;
   logic [6:0]  status;
   logic [31:0] gain_applied;
   logic [31:0] percentiles;
@@ -323,6 +324,7 @@ module siarnaq_pcs #(
     .hist_high       (hist_high),
     .gain_manual     (gain_manual),
     .offset_manual   (offset_manual),
+    .min_peak        (min_peak),
     .status          (status),
     .gain_applied    (gain_applied),
     .percentiles     (percentiles),
@@ -864,6 +866,7 @@ module siarnaq_pcs #(
     .result_valid  (result_valid),
     .dx            (dx),
     .dy            (dy),
+    .min_peak      (min_peak),
     .no_estimate   (no_estimate),
     .result_values (result_values)
   );
