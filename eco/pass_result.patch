diff --git a/rtl/top/vbf_sequencer.sv b/rtl/top/vbf_sequencer.sv
index 5ba71f8..4300f6c 100644
--- a/rtl/top/vbf_sequencer.sv
+++ b/rtl/top/vbf_sequencer.sv
@@ -142,7 +142,6 @@ module vbf_sequencer
     if (!rst_n) begin
       state         <= IDLE;
       pass_ack      <= 1'b0;
-      pass_rejected <= 1'b0;
       check_start   <= 1'b0;
       withdrawn     <= 1'b0;
       pair_count    <= '0;
@@ -167,9 +166,8 @@ module vbf_sequencer
             if (!still_wanted)
               state <= IDLE;
             else if (!check_ok) begin
-              state         <= ENDED;
-              pass_ack      <= 1'b1;
-              pass_rejected <= 1'b1;
+              state    <= ENDED;
+              pass_ack <= 1'b1;
             end else
               state <= PAIRS;
           end
@@ -179,9 +177,8 @@ module vbf_sequencer
           pair_count <= pair_count + 1'b1;
           if (last_pair) begin
             if (still_wanted) begin
-              state         <= RUN;
-              pass_ack      <= 1'b1;
-              pass_rejected <= 1'b0;
+              state    <= RUN;
+              pass_ack <= 1'b1;
             end else
               state <= IDLE;
           end
@@ -205,6 +202,16 @@ module vbf_sequencer
     end
   end
 
+  // Pass outcome, read by clk_apb when the acknowledge falls. It has no
+  // reset (specification, section 6.2): it changes only as the acknowledge
+  // rises, and a core reset leaves it as the last pass set it.
+  always_ff @(posedge clk_core) begin
+    if (state == CHECK && check_done && still_wanted && !check_ok)
+      pass_rejected <= 1'b1;
+    else if (state == PAIRS && last_pair && still_wanted)
+      pass_rejected <= 1'b0;
+  end
+
   // A load is used once and must be seen low before the next pass
   always_ff @(posedge clk_core or negedge rst_n) begin
     if (!rst_n)
