diff --git a/rtl/top/vbf_sequencer.sv b/rtl/top/vbf_sequencer.sv
index 5ba71f8..d1a5b9f 100644
--- a/rtl/top/vbf_sequencer.sv
+++ b/rtl/top/vbf_sequencer.sv
@@ -138,11 +138,12 @@ module vbf_sequencer
   assign pass_begin   = (state == PAIRS) && last_pair && still_wanted;
   assign drain_done   = (drain_count == 5'(RUN_TAIL));
 
+  // pass_rejected has no reset, so that a core reset cannot change it while
+  // clk_apb reads it at the end of a pass (specification, section 6.2)
   always_ff @(posedge clk_core or negedge rst_n) begin
     if (!rst_n) begin
       state         <= IDLE;
       pass_ack      <= 1'b0;
-      pass_rejected <= 1'b0;
       check_start   <= 1'b0;
       withdrawn     <= 1'b0;
       pair_count    <= '0;
