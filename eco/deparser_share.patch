Deparser stream: the last word read marks a shared first word only while it belongs to the frame that the reader left last.
--- a/rtl/slice/deparser_stream.sv
+++ b/rtl/slice/deparser_stream.sv
@@ -104,6 +104,10 @@
   logic read_has;
   logic read_first;
   logic [7:0] read_addr;
+
+  // The last word read counts only for the frame at the reader or the one it left last. A
+  // frame that was left unread breaks the link, since after 256 stored words an old pointer
+  // comes round again.
   logic [7:0] last_read;
   logic last_read_valid;
 
@@ -318,7 +322,9 @@
       end else if (enter_waiting) begin
         read_has <= 1'b1;
       end
-      if (read_now)
+      if (enter_next | enter_waiting)
+        last_read_valid <= 1'b0;
+      else if (read_now)
         last_read_valid <= 1'b1;
       lead <= emit_stop ? lead_kept + {1'b0, read_now}
                         : lead + {1'b0, read_now} - (emit_now ? takes : 2'd0);
