diff -ruN a/rtl/maglic_prf.sv b/rtl/maglic_prf.sv
--- a/rtl/maglic_prf.sv	2026-12-23 18:13:28.723371351 +0000
+++ b/rtl/maglic_prf.sv	2026-12-23 18:13:37.111583011 +0000
@@ -79,6 +79,7 @@
   logic                  evt_peak;
   logic                  evt_error;
   logic                  evt_record;
+  logic [BANKS-1:0]      clip_flags;
 
   prf_ingress u_ingress (
     .clk           (clk_core),
@@ -100,7 +101,8 @@
     .release_valid (release_valid),
     .release_bank  (release_bank),
     .evt_peak      (evt_peak),
-    .evt_error     (evt_error)
+    .evt_error     (evt_error),
+    .clip_flags    (clip_flags)
   );
 
   // ==========================================================================
@@ -357,6 +359,7 @@
     .fit_range1    (fit_range1),
     .fit_amp1      (fit_amp1),
     .fit_phase1    (fit_phase1),
+    .clip_flags    (clip_flags),
     .tgt_tvalid    (tgt_tvalid),
     .tgt_tready    (tgt_tready),
     .tgt_tdata     (tgt_tdata),
diff -ruN a/rtl/prf_format.sv b/rtl/prf_format.sv
--- a/rtl/prf_format.sv	2026-12-23 18:13:24.434321915 +0000
+++ b/rtl/prf_format.sv	2026-12-23 18:13:37.104962253 +0000
@@ -20,6 +20,7 @@
   input  logic [17:0]         fit_range1,
   input  logic [15:0]         fit_amp1,
   input  logic [11:0]         fit_phase1,
+  input  logic [7:0]          clip_flags,
   output logic                tgt_tvalid,
   input  logic                tgt_tready,
   output logic [RECORD_W-1:0] tgt_tdata,
@@ -117,6 +118,7 @@
   logic [56:0] out_high_q;
   logic [5:0]  out_low_q;
   logic [2:0]  out_bank_q;
+  logic        out_clip_q;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -125,6 +127,7 @@
       out_high_q <= '0;
       out_low_q  <= '0;
       out_bank_q <= '0;
+      out_clip_q <= 1'b0;
     end else if (load) begin
       tgt_tvalid <= record_ready;
       if (record_ready) begin
@@ -132,12 +135,12 @@
         out_high_q <= record_high;
         out_low_q  <= record_low;
         out_bank_q <= buffer_bank_q;
+        out_clip_q <= clip_flags[buffer_bank_q];
       end
     end
   end
 
-  // Bit 6 is the reserved quality bit and has no register
-  assign tgt_tdata = {out_high_q, 1'b0, out_low_q};
+  assign tgt_tdata = {out_high_q, out_clip_q, out_low_q};
 
   // ==========================================================================
   // Bank release and events
diff -ruN a/rtl/prf_ingress.sv b/rtl/prf_ingress.sv
--- a/rtl/prf_ingress.sv	2026-12-23 18:13:24.434373421 +0000
+++ b/rtl/prf_ingress.sv	2026-12-23 18:13:37.105275399 +0000
@@ -24,7 +24,8 @@
   input  logic        release_valid,
   input  logic [2:0]  release_bank,
   output logic        evt_peak,
-  output logic        evt_error
+  output logic        evt_error,
+  output logic [7:0]  clip_flags
 );
 
   // ==========================================================================
@@ -235,6 +236,37 @@
   end
 
   // ==========================================================================
+  // Clip flags
+  // ==========================================================================
+
+  logic             clipped;
+  logic [BANKS-1:0] clip_set;
+  logic [BANKS-1:0] clip_q;
+
+  function automatic logic full_scale(input logic [15:0] value);
+    return (value == 16'h7FFF) || (value == 16'h8000);
+  endfunction
+
+  assign clipped = full_scale(in_data_q[15:0]) | full_scale(in_data_q[31:16]);
+
+  always_comb begin
+    clip_set = '0;
+    if (write && clipped) begin
+      clip_set[bank_q] = 1'b1;
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      clip_q <= '0;
+    end else begin
+      clip_q <= (clip_q & ~bank_take) | clip_set;
+    end
+  end
+
+  assign clip_flags = clip_q;
+
+  // ==========================================================================
   // Stream ready
   // ==========================================================================
 
@@ -286,7 +318,7 @@
       wr_data <= '0;
     end else begin
       wr_addr <= index_q;
-      wr_data <= in_data_q;
+      wr_data <= clipped ? 32'd0 : in_data_q;
     end
   end
 
@@ -362,5 +394,6 @@
   assert property (@(posedge clk) q_pop |-> q_valid);
   assert property (@(posedge clk) release_valid |-> bank_busy_q[release_bank]);
   assert property (@(posedge clk) (state_q == EXPECT_BANK) |-> !beat);
+  assert property (@(posedge clk) (clip_set & bank_take) == '0);
 
 endmodule
diff -ruN a/rtl/prf_regs.sv b/rtl/prf_regs.sv
--- a/rtl/prf_regs.sv	2026-12-23 18:13:24.434586981 +0000
+++ b/rtl/prf_regs.sv	2026-12-23 18:13:37.105313261 +0000
@@ -28,7 +28,7 @@
   input  logic        evt_record
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5052_4601;
+  localparam logic [31:0] ID_VALUE = 32'h5052_4602;
 
   localparam logic [7:0] ADDR_ID         = 8'h00;
   localparam logic [7:0] ADDR_CONFIG     = 8'h04;
