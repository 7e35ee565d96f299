--- a/rtl/nve_config_sync.sv
+++ b/rtl/nve_config_sync.sv
@@ -40,6 +40,8 @@
 
   logic                   ring_rst_n_core;
   logic                   rst_n_synced;
+  logic                   rst_n_synced_last;
+  logic                   reset_level_steady;
 
   logic                   config_running;
   logic                   config_load;
@@ -199,16 +201,23 @@
   // The core reset clears the counters at once, so a bundle loaded at the
   // edge where it asserts can hold a mix of old and cleared counts. The
   // bundle is therefore loaded three cycles before the request rises, and the
-  // request rises only if the synchronized core reset stayed inactive through
-  // them. It is active by then whenever the reset asserted at the load, and
-  // the bundle is loaded again once the reset has ended.
+  // request rises only if the synchronized core reset kept one level through
+  // them. A reset that asserts at the load changes that level by the third
+  // edge, so the bundle is loaded again. The handshake keeps running through
+  // a core reset, and the bundles it carries then hold the cleared counts.
   assign status_idle = ~status_request & ~status_acknowledge_core;
 
   always_ff @(posedge clk) begin
+    rst_n_synced_last <= rst_n_synced;
+  end
+
+  assign reset_level_steady = rst_n_synced == rst_n_synced_last;
+
+  always_ff @(posedge clk) begin
     if (!ring_rst_n_core) begin
       status_request <= 1'b0;
       status_wait <= 2'd0;
-    end else if (status_idle && rst_n_synced) begin
+    end else if (status_idle && reset_level_steady) begin
       status_request <= status_wait == 2'd3;
       status_wait <= status_wait + 2'd1;
     end else begin
