diff --git a/model/ame_model.sv b/model/ame_model.sv
--- a/model/ame_model.sv
+++ b/model/ame_model.sv
@@ -130,6 +130,10 @@ package ame_model_pkg;
       11: return old | bit_mask;
       12: return old & ~bit_mask;
       13: return old ^ bit_mask;
+      14: begin
+            writes = 0;
+            return old;
+          end
       default: begin
             writes = 0;
             return old;
@@ -450,7 +454,7 @@ package ame_model_pkg;
         op   = descriptor[7:4];
         if (message.last_seen) ready = 1;
         else if (kind == KIND_INVALID) ready = 1;
-        else if (kind == KIND_ATOMIC && op >= 14) ready = 1;
+        else if (kind == KIND_ATOMIC && op == 15) ready = 1;
         else if (kind == KIND_ATOMIC && message.offset_word() >= descriptor[39:16]) ready = 1;
         else if (kind == KIND_ATOMIC && message.arg_beats >= 1) ready = 1;
         else ready = 0;
@@ -480,7 +484,7 @@ package ame_model_pkg;
       b = (outcome.staged_beats >= 1) ? message.words[1] : 64'd0;
 
       // A handler error wins over a window error
-      if (outcome.kind == KIND_INVALID || (outcome.kind == KIND_ATOMIC && outcome.op >= 14)) begin
+      if (outcome.kind == KIND_INVALID || (outcome.kind == KIND_ATOMIC && outcome.op == 15)) begin
         outcome.is_handler_error = 1;
         outcome.has_reply = message.reply_bit();
         outcome.reply = make_reply(message.handler(), STATUS_HANDLER_ERROR, message.message_id(),
@@ -498,7 +502,8 @@ package ame_model_pkg;
           outcome.new_value = atomic_result(outcome.op, outcome.old_value, a, b, outcome.writes_back);
           outcome.has_reply = message.reply_bit();
           outcome.reply = make_reply(message.handler(),
-                                     outcome.writes_back ? STATUS_DONE : STATUS_COMPARE_FAIL,
+                                     (outcome.writes_back || outcome.op == 14) ? STATUS_DONE
+                                                                               : STATUS_COMPARE_FAIL,
                                      message.message_id(), message.source(), outcome.old_value,
                                      outcome.address);
         end
