--- a/rtl/context_controller.sv
+++ b/rtl/context_controller.sv
@@ -805,6 +805,7 @@
 
     logic install_valid;
     logic install_done;
+    logic handle_installed;
 
     assign install_valid = command_execute & (command_opcode == OP_KEY_INSTALL);
 
@@ -825,7 +826,8 @@
         .install_job_taken    (subkey_taken),
         .install_result_valid (subkey_result),
         .install_result_block (result_block),
-        .install_done         (install_done)
+        .install_done         (install_done),
+        .handle_installed     (handle_installed)
     );
 
     // ------------------------------------------------------------------------------
@@ -847,11 +849,16 @@
     // ------------------------------------------------------------------------------
 
     logic command_known;
+    logic setup_refused;
     logic drained;
     logic result_clk;
 
     assign command_known = (command_opcode >= OP_KEY_INSTALL) & (command_opcode <= OP_CLEAR_COUNTERS);
 
+    // A setup on a handle without an installed key ends with ERROR in the first
+    // cycle of its drain, before anything has been done
+    assign setup_refused = (command_opcode == OP_SESSION_SETUP) & ~handle_installed;
+
     // Every accepted descriptor must have left the builder before the command runs
     assign drained = desc_fifo_empty
                    & (plan_state == PLAN_IDLE)
@@ -879,7 +886,10 @@
                     end
                 end
                 COMMAND_DRAIN: begin
-                    if (drained) begin
+                    if (setup_refused) begin
+                        command_error <= 1'b1;
+                        command_state <= COMMAND_DONE;
+                    end else if (drained) begin
                         command_state <= COMMAND_FLUSH;
                     end
                 end
--- a/rtl/key_table.sv
+++ b/rtl/key_table.sv
@@ -25,7 +25,10 @@
     input  logic         install_job_taken,
     input  logic         install_result_valid,
     input  logic [127:0] install_result_block,
-    output logic         install_done
+    output logic         install_done,
+
+    // Installed flag of the install handle, a cycle after the handle
+    output logic         handle_installed
 );
 
     // ------------------------------------------------------------------------------
@@ -76,6 +79,33 @@
         end
     end
 
+    // ------------------------------------------------------------------------------
+    // Installed flags
+    // ------------------------------------------------------------------------------
+
+    // The banks are not reset, so a handle counts as installed only from its
+    // pair write until the next core reset.
+    logic [255:0] key_installed;
+
+    always_ff @(posedge clk) begin
+        if (rst) begin
+            key_installed <= '0;
+        end else if (pair_write) begin
+            key_installed[install_handle] <= 1'b1;
+        end
+    end
+
+    // The 256-to-1 read ends at a flop, so that the command sequencer reads one
+    // flop in its drain state rather than the whole multiplexer after the key
+    // handle's crossing flops.
+    always_ff @(posedge clk) begin
+        if (rst) begin
+            handle_installed <= 1'b0;
+        end else begin
+            handle_installed <= key_installed[install_handle];
+        end
+    end
+
     // ------------------------------------------------------------------------------
     // Bank 5, keys
     // ------------------------------------------------------------------------------
