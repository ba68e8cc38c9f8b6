--- a/rtl/wf_cfg_regs.sv
+++ b/rtl/wf_cfg_regs.sv
@@ -14,6 +14,7 @@
   output logic [31:0] amp_threshold,
   output logic [31:0] power_threshold,
   output logic [3:0] out_shift,
+  output logic amp_test_off,                      // RATIO bit 31
   output logic [BASIS_ENTRIES-1:0][COEF_W-1:0] basis
 );
 
@@ -115,6 +116,16 @@
     end
   end
 
+  // AMPLITUDE TEST SWITCH
+  // The top sends bits 15:0 of RATIO alone, so this bit stays 0 until the top passes it on.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      amp_test_off <= 1'b0;
+    end else if (write_valid && write_addr == CFG_RATIO) begin
+      amp_test_off <= write_data[31];
+    end
+  end
+
   // BASIS TABLE
   for (genvar entry = 0; entry < BASIS_ENTRIES; entry++) begin : g_basis
     logic entry_clk;
--- a/rtl/wf_beam.sv
+++ b/rtl/wf_beam.sv
@@ -101,6 +101,7 @@
   logic [31:0] amp_threshold;
   logic [31:0] power_threshold;
   logic [3:0] out_shift;
+  logic amp_test_off;
   logic [BASIS_ENTRIES-1:0][COEF_W-1:0] basis;
 
   wf_cfg_regs u_cfg_regs (
@@ -116,6 +117,7 @@
     .amp_threshold(amp_threshold),
     .power_threshold(power_threshold),
     .out_shift(out_shift),
+    .amp_test_off(amp_test_off),
     .basis(basis)
   );
 
@@ -295,6 +297,7 @@
     .start_first_gate(autocorr_first_gate),
     .order_count(order_count),
     .amp_low(amp_low),
+    .amp_test_off(amp_test_off),
     .read_index(autocorr_index),
     .read_value(autocorr_value),
     .proj_valid(proj_valid),
--- a/rtl/wf_autocorr.sv
+++ b/rtl/wf_autocorr.sv
@@ -14,6 +14,7 @@
   input  logic start_first_gate,
   input  logic [2:0] order_count,
   input  logic amp_low,
+  input  logic amp_test_off,                      // blood flag from the power test alone
 
   // residual read port
   output logic [3:0] read_index,
@@ -66,7 +67,7 @@
         read_index <= '0;
         gate_first <= start_first_gate;
         gate_order_count <= order_count;
-        gate_amp_low <= amp_low;
+        gate_amp_low <= amp_low && !amp_test_off;
       end else if (stream_run && !pause) begin
         read_index <= read_index + 4'd1;
         if ({1'b0, read_index} == ens_len - 5'd1) begin
