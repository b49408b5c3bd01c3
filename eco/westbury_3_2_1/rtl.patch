--- a/rtl/feeder.v
+++ b/rtl/feeder.v
@@ -92,6 +92,7 @@
     wire        component_last;
     wire        became_eligible;
     wire [3:0]  plane_slot_now;
+    wire        pipe_free;
 
     // Snapshot the head, its C a clock later, then its issue conditions.
     // The head changes at most once in a frame, so the snapshot is
@@ -130,9 +131,32 @@
     assign discard = (phase == 4'd0) & discard_ok;
     assign plane = group_issue | (planes_active & ((phase == 4'd1) | (phase == 4'd2)));
     assign plane_slot_now = group_issue ? head_slot_q : plane_slot;
-    assign component = ~plane & ~discard & (eligible != 3'd0) & ((ATTR_PIPES > 1) | ~phase[0]);
+    assign component = ~plane & ~discard & (eligible != 3'd0) & pipe_free;
     assign component_last = component_row == flight_last[0];
 
+    // With one attribute pipeline, a component row's second FMA takes the
+    // tile's pipeline FMA_STAGES (5) clocks after the row. Component rows are
+    // never read in consecutive clocks, and the first after a gap falls in an
+    // odd clock of the frame (3 after the planes, 5 when a group turns
+    // eligible), so any two lie an even number of clocks apart and none meets
+    // a second FMA. A group then takes max(12, 2C + 2) clocks.
+    generate
+        if (ATTR_PIPES == 1) begin : one_pipe
+            reg component_before;
+
+            always @(posedge clk) begin
+                if (!rst_n)
+                    component_before <= 1'b0;
+                else
+                    component_before <= component;
+            end
+
+            assign pipe_free = ~component_before;
+        end else begin : two_pipes
+            assign pipe_free = 1'b1;
+        end
+    endgenerate
+
     assign read_valid = plane | component;
     assign read_slot = plane ? plane_slot_now : flight_slot[0];
     assign read_row = plane ? {3'd0, phase[1:0]} : component_row;
--- a/rtl/reg_port.v
+++ b/rtl/reg_port.v
@@ -64,10 +64,15 @@
         end
     end
 
-    sync_2ff u_ack_sync (
-        .clk (cfg_clk),
-        .d   (ack_flag),
-        .q   (ack_seen)
+    // cfg_rst_n clears the acknowledge synchronizer, so an acknowledge
+    // sent before the reset never answers a request registered after it.
+    // The clk side drops ack_flag within four clk cycles of cfg_req
+    // falling, before the first cfg_clk edge after the reset samples it.
+    sync_2ff_clear u_ack_sync (
+        .clk     (cfg_clk),
+        .clear_n (cfg_rst_n),
+        .d       (ack_flag),
+        .q       (ack_seen)
     );
 
     // acknowledge and take the read data together
--- a/rtl/sync_2ff_clear.v
+++ b/rtl/sync_2ff_clear.v
@@ -0,0 +1,25 @@
+// Two-flop synchronizer with clear
+
+module sync_2ff_clear (
+    input  wire clk,
+    input  wire clear_n,
+    input  wire d,
+    output wire q
+);
+
+    reg meta;
+    reg stable;
+
+    always @(posedge clk) begin
+        if (!clear_n) begin
+            meta <= 1'b0;
+            stable <= 1'b0;
+        end else begin
+            meta <= d;
+            stable <= meta;
+        end
+    end
+
+    assign q = stable;
+
+endmodule
