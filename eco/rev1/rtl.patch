--- a/rtl/sga_stats.sv
+++ b/rtl/sga_stats.sv
@@ -66,6 +66,9 @@
   logic [1:0][31:0] base;
   logic [1:0][31:0] result;
   logic [1:0][31:0] last_result;
+  logic [1:0]       saturating;
+  logic             status_read;
+  logic             saturated;
 
   // host request
   sga_sync u_request_sync (
@@ -97,7 +100,7 @@
     if (control_page) begin
       case (host_addr[4:2])
         3'd0: control_data = {27'd0, age_limit};
-        3'd1: control_data = {24'd0, 4'(NUM_BANKS), 3'd0, 1'b1};
+        3'd1: control_data = {16'd0, 4'd1, 4'd0, 4'(NUM_BANKS), 2'd0, saturated, 1'b1};
         3'd2: control_data = error_drops;
         default: begin
           for (int bank = 0; bank < NUM_BANKS; bank++) begin
@@ -165,6 +168,22 @@
     end
   end
 
+  // saturation flag
+  // Added by metal revision 1. The clear is the register load of the STATUS
+  // address alone, without the command, because the slave answers a write
+  // to STATUS with ERROR and never passes it on.
+  assign status_read = register_start && control_page && host_addr[4:2] == 3'd1;
+
+  always_ff @(posedge clk_stat or negedge rst_stat_n) begin
+    if (!rst_stat_n) begin
+      saturated <= 1'b0;
+    end else if (|saturating) begin
+      saturated <= 1'b1;
+    end else if (status_read) begin
+      saturated <= 1'b0;
+    end
+  end
+
   // counter sweep
   always_ff @(posedge clk_stat or negedge rst_stat_n) begin
     if (!rst_stat_n) begin
@@ -245,6 +264,7 @@
     assign lost_sum = {1'b0, base[pipe][19:0]} + {5'd0, slot_burst[pipe]};
     assign lost = lost_sum[20] ? 20'hfffff : lost_sum[19:0];
     assign bursts = &base[pipe][31:20] ? base[pipe][31:20] : base[pipe][31:20] + 12'd1;
+    assign saturating[pipe] = slot_event[pipe] && (lost_sum[20] || &base[pipe][31:20]);
 
     assign result[pipe] = slot_clear[pipe] ? 32'd0 : slot_event[pipe] ? {bursts, lost} : base[pipe];
 
