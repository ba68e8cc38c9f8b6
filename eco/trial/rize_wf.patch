--- a/rtl/wf_ahb_regs.sv
+++ b/rtl/wf_ahb_regs.sv
@@ -27,6 +27,7 @@
   input  logic beam_order_event,
 
   output logic enable_next,                       // CTRL.ENABLE after this cycle
+  output logic [1:0] error_mask,                  // OUT_SHIFT bits 9:8, write-only
   output logic cfg_write,
   output logic [CFG_ADDR_W-1:0] cfg_write_index,
   input  logic [CFG_ADDR_W-1:0] transfer_index,
@@ -178,6 +179,7 @@
       ens_len <= ENS_LEN_RESET;
       max_order <= MAX_ORDER_RESET;
       out_shift <= '0;
+      error_mask <= '0;
     end else begin
       if (write_length) begin
         ens_len <= ahb_hwdata[4:0];
@@ -187,6 +189,7 @@
       end
       if (write_word && phase_word == WORD_OUT_SHIFT) begin
         out_shift <= ahb_hwdata[3:0];
+        error_mask <= ahb_hwdata[9:8];
       end
     end
   end
--- a/rtl/wf_cfg_xfer.sv
+++ b/rtl/wf_cfg_xfer.sv
@@ -15,6 +15,7 @@
   output logic status_run,
   output logic marker_event,
   output logic beam_order_event,
+  input  logic [1:0] error_mask,                  // 0: marker, 1: beam order
 
   input  logic clk_core,
   input  logic rst_core_n,                        // raw pin, only into synchronizers
@@ -192,9 +193,9 @@
       settle_core_reset <= '0;
     end else begin
       marker_seen <= marker_sync;
-      marker_change <= marker_sync ^ marker_seen;
+      marker_change <= (marker_sync ^ marker_seen) && !error_mask[0];
       beam_order_seen <= beam_order_sync;
-      beam_order_change <= beam_order_sync ^ beam_order_seen;
+      beam_order_change <= (beam_order_sync ^ beam_order_seen) && !error_mask[1];
       if (settle_fabric != '1) begin
         settle_fabric <= settle_fabric + 3'd1;
       end
--- a/rtl/rize_wf.sv
+++ b/rtl/rize_wf.sv
@@ -47,6 +47,7 @@
   logic marker_event;
   logic beam_order_event;
   logic enable_next;
+  logic [1:0] error_mask;
   logic cfg_write;
   logic [CFG_ADDR_W-1:0] cfg_write_index;
   logic [CFG_ADDR_W-1:0] transfer_index;
@@ -73,6 +74,7 @@
     .marker_event(marker_event),
     .beam_order_event(beam_order_event),
     .enable_next(enable_next),
+    .error_mask(error_mask),
     .cfg_write(cfg_write),
     .cfg_write_index(cfg_write_index),
     .transfer_index(transfer_index),
@@ -104,6 +106,7 @@
     .status_run(status_run),
     .marker_event(marker_event),
     .beam_order_event(beam_order_event),
+    .error_mask(error_mask),
     .clk_core(clk_core),
     .rst_core_n(rst_core_n),
     .scan_mode(scan_mode),
