diff -ruN a/rtl/imc_output.sv b/rtl/imc_output.sv
--- a/rtl/imc_output.sv	2026-12-23 11:55:42.636609705 +0000
+++ b/rtl/imc_output.sv	2026-12-23 11:55:42.746224918 +0000
@@ -197,6 +197,15 @@
     end
   end
 
+  // Check that the entry indices stay below ENTRIES
+  always_ff @(posedge clk_core) begin
+    if (!rst_core) begin
+      assert (send_index < 3'(ENTRIES));
+      assert (open_index < 3'(ENTRIES));
+      assert (fill_index < 3'(ENTRIES));
+    end
+  end
+
   // Cancellation port registers
   always_ff @(posedge clk_s) begin
     if (rst_core) begin
diff -ruN a/rtl/imc_tap_bus.sv b/rtl/imc_tap_bus.sv
--- a/rtl/imc_tap_bus.sv	2026-12-23 11:55:42.636792428 +0000
+++ b/rtl/imc_tap_bus.sv	2026-12-23 11:55:42.746333732 +0000
@@ -89,6 +89,13 @@
     end
   end
 
+  // Check that a word being sent is one of the copied words
+  always_ff @(posedge clk_core) begin
+    if (!rst_core && sending && !launch) begin
+      assert (next_word >= 4'd1 && next_word <= 4'(WORDS - 1));
+    end
+  end
+
   for (genvar c = 1; c < WORDS; c++) begin : g_copy
     always_ff @(posedge clk_core) begin
       if (launch) begin
diff -ruN a/rtl/imc_train_control.sv b/rtl/imc_train_control.sv
--- a/rtl/imc_train_control.sv	2026-12-23 11:55:42.637041875 +0000
+++ b/rtl/imc_train_control.sv	2026-12-23 11:55:42.745956735 +0000
@@ -417,6 +417,11 @@
     if (is_weight) begin
       read_data = reg_addr[2] ? {17'd0, lane_word[44:30]} : {1'b0, lane_word[29:15], 1'b0, lane_word[14:0]};
     end
+
+    // Return 0 for a refused weight read, as for one refused in reset
+    if (is_weight && !weight_valid) begin
+      read_data = 32'd0;
+    end
   end
 
   always_ff @(posedge clk_half) begin
@@ -493,6 +498,13 @@
     reg_rdata <= read_data;
   end
 
+  // Check that only a valid lane reaches the master read and its parity count
+  always_ff @(posedge clk_half) begin
+    if (!rst_core && access_state != ACCESS_IDLE && access_state != ACCESS_WAIT) begin
+      assert (int'(lane_index) < H);
+    end
+  end
+
   // Check every update's swap edge against the 48-cycle bound. The step
   // counter starts at 1 on the edge after the observation beat's capture, so
   // the swap edge lies pass_step + 1 clk_half cycles after that capture.
diff -ruN a/rtl/imc_training.sv b/rtl/imc_training.sv
--- a/rtl/imc_training.sv	2026-12-23 11:55:42.637351125 +0000
+++ b/rtl/imc_training.sv	2026-12-23 11:55:42.746096598 +0000
@@ -291,6 +291,13 @@
     end
   end
 
+  // Check that a pass reads no master word above 12
+  always_ff @(posedge clk_train) begin
+    if (!rst_core && cmd_master_read && !cmd_access) begin
+      assert (cmd_master_addr <= 4'd12);
+    end
+  end
+
   imc_train_pending #(.H(H), .COLS(COLS)) u_pending (
     .clk_core  (clk_core),
     .clk_half  (clk_half),
