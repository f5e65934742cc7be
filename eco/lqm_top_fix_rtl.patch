--- a/rtl/lqm_ingress.sv
+++ b/rtl/lqm_ingress.sv
@@ -3,7 +3,8 @@
 // it so that ready comes from a flop. The head request is checked for opcode,
 // alignment, region and disabled, in that order. A request that fails goes to
 // a two-entry error queue for this channel's egress, and the others go on to
-// the hash stage in the order they were accepted.
+// the hash stage in the order they were accepted. A try-acquire that meets a
+// disabled core is answered FAILED, not ERR_DISABLED, so it is not an error.
 module lqm_ingress
   import lqm_pkg::*;
 (
@@ -167,6 +168,8 @@
       fail_status = STATUS_ERR_ALIGN;
     end else if (head_addr[63:15] != base_copy) begin
       fail_status = STATUS_ERR_REGION;
+    end else if (wants_lock && !active && head_opcode == OPCODE_TRY) begin
+      fail_status = STATUS_FAILED;
     end else if (wants_lock && !active) begin
       fail_status = STATUS_ERR_DISABLED;
     end else begin
