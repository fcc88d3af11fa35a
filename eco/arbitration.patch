--- a/rtl/rbn_priority.v
+++ b/rtl/rbn_priority.v
@@ -1,4 +1,11 @@
-// Bank conflict priority
+// Bank conflict priority, ECO revision
+//
+// Lane 0 wins every conflict unless lane 1 lost each of its last two
+// conflicts, in which case lane 1 wins. The loss count takes the values 0, 1
+// and 2, held one-hot in two registers: lost_once is set by lane 1's first
+// loss, and lane1_wins by its second. A win by lane 1 returns the count to 0.
+// Cycles without a conflict leave the count as it is. A core reset and the
+// start of a run set it to 0.
 
 module rbn_priority (
     input  wire clk,
@@ -8,14 +15,18 @@
     output reg  lane1_wins
 );
 
-    // Pass priority to the other lane after every conflict
+    reg lost_once;
+
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
+            lost_once  <= 1'b0;
             lane1_wins <= 1'b0;
         end else if (clear) begin
+            lost_once  <= 1'b0;
             lane1_wins <= 1'b0;
         end else if (conflict) begin
-            lane1_wins <= ~lane1_wins;
+            lost_once  <= ~lost_once & ~lane1_wins;
+            lane1_wins <= lost_once;
         end
     end
 
