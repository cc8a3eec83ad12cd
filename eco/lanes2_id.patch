diff --git a/rtl/pcs_regs.sv b/rtl/pcs_regs.sv
index 2fd71ad..cf9dd6e 100644
--- a/rtl/pcs_regs.sv
+++ b/rtl/pcs_regs.sv
@@ -1,5 +1,7 @@
 // AXI4-Lite slave and register bank on clk_cfg.
-module pcs_regs (
+module pcs_regs #(
+  parameter int LANES = 1                  // reported in ID[3:0]
+) (
   input  logic        clk_cfg,
   input  logic        reset_cfg_n,
   input  logic        clk_core,
@@ -53,7 +55,9 @@ module pcs_regs (
 
   localparam logic [1:0]  OKAY   = 2'b00;
   localparam logic [1:0]  SLVERR = 2'b10;
-  localparam logic [31:0] ID_VALUE = 32'h5043_5301;
+  localparam logic [23:0] BLOCK_CODE = 24'h50_4353;
+  localparam logic [3:0]  REVISION = 4'h0;
+  localparam logic [31:0] ID_VALUE = {BLOCK_CODE, REVISION, 4'(LANES)};
   localparam logic [10:0] PERIOD_LIMIT = 11'd1365;
 
   // Word indexes of the map
diff --git a/rtl/siarnaq_pcs_lanes2.sv b/rtl/siarnaq_pcs_lanes2.sv
index d2b063b..cf4fd26 100644
--- a/rtl/siarnaq_pcs_lanes2.sv
+++ b/rtl/siarnaq_pcs_lanes2.sv
@@ -293,7 +293,7 @@ module siarnaq_pcs_lanes2 #(
   logic        pix_overflow;
   logic        est_dropped;
 
-  pcs_regs u_regs (
+  pcs_regs #(.LANES (LANES)) u_regs (
     .clk_cfg         (clk_cfg),
     .reset_cfg_n     (cfg_reset_n),
     .clk_core        (clk_core),
diff --git a/tb/tb_siarnaq_pcs.sv b/tb/tb_siarnaq_pcs.sv
index 74c9148..1d70431 100644
--- a/tb/tb_siarnaq_pcs.sv
+++ b/tb/tb_siarnaq_pcs.sv
@@ -34,7 +34,7 @@ module tb_siarnaq_pcs #(
   localparam logic [11:0] ADDR_LINE_COUNT = 12'h02C;
   localparam logic [11:0] ADDR_PEAK_MIN = 12'h030;
   localparam logic [11:0] ADDR_UNMAPPED = 12'h034;           // first address answered with SLVERR
-  localparam logic [31:0] ID_VALUE = 32'h5043_5301;
+  localparam logic [31:0] ID_VALUE = {24'h50_4353, 4'h0, 4'(LANES)};  // block code, revision, lanes
   localparam logic [1:0]  SLVERR = 2'b10;
 
   // Minimum reset lengths in clk_core cycles
