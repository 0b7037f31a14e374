diff --git a/rtl/ame_atomic.sv b/rtl/ame_atomic.sv
--- a/rtl/ame_atomic.sv
+++ b/rtl/ame_atomic.sv
@@ -54,7 +54,7 @@ module ame_atomic
       OP_MAXU:      new_value = larger;
       OP_BSET:      new_value = old_value | bit_mask;
       OP_BCLR:      new_value = old_value & ~bit_mask;
-      default:      new_value = old_value ^ bit_mask;   // OP_BINV; 14 and 15 never arrive
+      default:      new_value = old_value ^ bit_mask;   // OP_BINV; a fetch (14) writes nothing, 15 never arrives
     endcase
   end
 
diff --git a/rtl/ame_completion.sv b/rtl/ame_completion.sv
--- a/rtl/ame_completion.sv
+++ b/rtl/ame_completion.sv
@@ -49,8 +49,9 @@ module ame_completion
   // Write-back buffer
   // --------------------------------------------------------------------------
   // The scoreboard releases an entry only when this buffer is empty in the
-  // next cycle, so a load never meets a full buffer.
-  assign writeback_load = completion_valid && !compare_fail;
+  // next cycle, so a load never meets a full buffer. A fetch, like a failed
+  // compare, writes nothing back.
+  assign writeback_load = completion_valid && !compare_fail && (completion_payload.op != OP_FETCH);
 
   always_ff @(posedge clk) begin
     if (core_reset) begin
diff --git a/rtl/ame_dispatch.sv b/rtl/ame_dispatch.sv
--- a/rtl/ame_dispatch.sv
+++ b/rtl/ame_dispatch.sv
@@ -58,7 +58,7 @@ module ame_dispatch
   // An atomic with a bad operation counts as a handler error even when its
   // window check also fails.
   assign handler_invalid = (ds_message.kind == KIND_INVALID)
-                         || (kind_atomic && (ds_message.op[3:1] == 3'b111));
+                         || (kind_atomic && (ds_message.op == 4'd15));
   assign window_invalid  = !handler_invalid
                          && ((kind_atomic && !atomic_in_window) || (kind_put && !put_in_window));
   assign put_words       = ds_valid && kind_put && put_in_window && (ds_message.beats != 2'd0);
diff --git a/rtl/ame_pkg.sv b/rtl/ame_pkg.sv
--- a/rtl/ame_pkg.sv
+++ b/rtl/ame_pkg.sv
@@ -38,6 +38,7 @@ package ame_pkg;
   localparam logic [3:0] OP_BSET      = 4'd11;
   localparam logic [3:0] OP_BCLR      = 4'd12;
   localparam logic [3:0] OP_BINV      = 4'd13;
+  localparam logic [3:0] OP_FETCH     = 4'd14;
 
   // --------------------------------------------------------------------------
   // Reply status
