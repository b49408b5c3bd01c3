--- a/rtl/reg_port.v
+++ b/rtl/reg_port.v
@@ -136,7 +136,13 @@
         end
     end
 
-    // update registers, a write beating a count in the same clock
+    // A counter written in the clock of a count takes the written value
+    // plus that count, so a clear loses no event.
+    wire [3:0] killed_step;
+
+    assign killed_step = killed_event ? killed_amount : 4'd0;
+
+    // update registers
     always @(posedge clk) begin
         if (!rst_n) begin
             control_feed <= 1'b1;
@@ -146,11 +152,11 @@
             if (write_control)
                 control_feed <= cfg_wdata[0];
             if (write_killed)
-                killed_pixels <= cfg_wdata;
+                killed_pixels <= cfg_wdata + {28'd0, killed_step};
             else if (killed_event)
                 killed_pixels <= killed_pixels + {28'd0, killed_amount};
             if (write_groups)
-                groups <= cfg_wdata;
+                groups <= cfg_wdata + {31'd0, group_event};
             else if (group_event)
                 groups <= groups + 32'd1;
         end
