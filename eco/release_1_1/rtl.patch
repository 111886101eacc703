--- a/rtl/iqf_rtd.sv
+++ b/rtl/iqf_rtd.sv
@@ -6,6 +6,7 @@
   input  logic        rx_hf,
   input  logic [7:0]  rx_hfn,
   input  logic [11:0] rx_bfn,
+  input  logic        sync_loss,
 
   output logic [19:0] delay,
   output logic        valid
@@ -29,12 +30,23 @@
     end
   end
 
+  // The delay keeps the last measurement, valid or not. From release 1.1 a loss of hyperframe sync
+  // clears valid, and the first hyperframe received in sync afterwards sets it again; a loss and a
+  // hyperframe event in one cycle leave valid clear.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       delay <= '0;
-      valid <= 1'b0;
     end else if (event_q) begin
       delay <= {stamp[19:13] - rx_h_q, stamp[12:0]};
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      valid <= 1'b0;
+    end else if (sync_loss) begin
+      valid <= 1'b0;
+    end else if (event_q) begin
       valid <= 1'b1;
     end
   end
--- a/rtl/iqf_top.sv
+++ b/rtl/iqf_top.sv
@@ -491,14 +491,15 @@
     );
 
     iqf_rtd u_rtd (
-      .clk    (top_clk),
-      .rst_n  (core_rst_n),
-      .stamp  (stamp),
-      .rx_hf  (rx_hf[l]),
-      .rx_hfn (rx_hfn[l]),
-      .rx_bfn (rx_bfn[l]),
-      .delay  (rtd_delay[l]),
-      .valid  (rtd_valid[l])
+      .clk       (top_clk),
+      .rst_n     (core_rst_n),
+      .stamp     (stamp),
+      .rx_hf     (rx_hf[l]),
+      .rx_hfn    (rx_hfn[l]),
+      .rx_bfn    (rx_bfn[l]),
+      .sync_loss (rx_sync_loss[l]),
+      .delay     (rtd_delay[l]),
+      .valid     (rtd_valid[l])
     );
   end
 
