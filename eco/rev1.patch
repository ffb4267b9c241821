diff --git a/rtl/egu_bank_admit.sv b/rtl/egu_bank_admit.sv
index 9739bfc..8cae78f 100644
--- a/rtl/egu_bank_admit.sv
+++ b/rtl/egu_bank_admit.sv
@@ -13,47 +13,71 @@ module egu_bank_admit (
 );
 
   // free entries a new row must leave for rows already open
-  localparam int RESERVE = 0;
+  localparam int RESERVE = 2;
+
+  localparam int LIMIT = RESERVE + 1;
 
-  logic [4:0] admissible;
   logic [4:0] last_port;
-  logic [4:0] blocked;
-  logic [RESERVE+1:0] at_least;
-  logic               new_allowed;
+  logic [4:0][15:0][LIMIT:0] at_least;
+  logic                      new_allowed;
+  logic [1:0][4:0]           admissible;
+  logic [1:0][4:0]           blocked;
+  logic [1:0][4:0]           granted;
+  logic [1:0]                picked;
+  logic [1:0][4:0]           next_port;
 
-  // thermometer count of free entries, short for a small reserve
+  // free entries counted in a balanced tree
+  // at_least[level][node][j] is set when the 2**level entries under the node hold j or more free
+  // ones, j up to LIMIT, so that each level is one and-or deep
   always_comb begin
     at_least = '0;
-    at_least[0] = 1'b1;
     for (int k = 0; k < 16; k++) begin
-      for (int j = RESERVE + 1; j > 0; j--) begin
-        at_least[j] = at_least[j] | (at_least[j - 1] & free_entries[k]);
+      at_least[0][k][0] = 1'b1;
+      at_least[0][k][1] = free_entries[k];
+    end
+    for (int level = 1; level < 5; level++) begin
+      for (int node = 0; node < (16 >> level); node++) begin
+        for (int j = 0; j <= LIMIT; j++) begin
+          for (int i = 0; i <= j; i++) begin
+            at_least[level][node][j] = at_least[level][node][j] | (at_least[level - 1][2 * node][i] & at_least[level - 1][2 * node + 1][j - i]);
+          end
+        end
       end
     end
   end
 
-  assign new_allowed = at_least[RESERVE + 1];
+  assign new_allowed = at_least[4][0][LIMIT];
+
+  // The count settles last, so admission and round robin are worked out both with new rows held
+  // back (index 0) and with new rows allowed (index 1), and new_allowed selects at the end.
 
   // admission rule
-  assign admissible = head_valid & ~head_busy & ((head_present & head_joinable) | (~head_present & head_first & {5{new_allowed}}));
+  assign admissible[0] = head_valid & ~head_busy & head_present & head_joinable;
+  assign admissible[1] = head_valid & ~head_busy & ((head_present & head_joinable) | (~head_present & head_first));
 
   // round robin, starting after the port picked last
   always_comb begin
-    for (int p = 0; p < 5; p++) begin
-      blocked[p] = 1'b0;
-      for (int j = 1; j < 5; j++) begin
-        logic between;
-        between = 1'b1;
-        for (int i = 1; i <= j; i++) begin
-          between = between & !last_port[(p + 5 - i) % 5];
+    for (int allowed = 0; allowed < 2; allowed++) begin
+      for (int p = 0; p < 5; p++) begin
+        blocked[allowed][p] = 1'b0;
+        for (int j = 1; j < 5; j++) begin
+          logic between;
+          between = 1'b1;
+          for (int i = 1; i <= j; i++) begin
+            between = between & !last_port[(p + 5 - i) % 5];
+          end
+          blocked[allowed][p] = blocked[allowed][p] | (admissible[allowed][(p + 5 - j) % 5] & between);
         end
-        blocked[p] = blocked[p] | (admissible[(p + 5 - j) % 5] & between);
+        granted[allowed][p] = admissible[allowed][p] & !blocked[allowed][p];
       end
-      grant[p] = admissible[p] & !blocked[p];
+      picked[allowed] = |admissible[allowed];
+      next_port[allowed] = picked[allowed] ? granted[allowed] : last_port;
     end
   end
 
-  assign picking = |admissible;
+  // count's result
+  assign grant = new_allowed ? granted[1] : granted[0];
+  assign picking = new_allowed ? picked[1] : picked[0];
 
   // credit return, one pulse per beat leaving its queue
   always_ff @(posedge clk) begin
@@ -61,9 +85,7 @@ module egu_bank_admit (
       last_port <= 5'b10000;
       in_credit <= '0;
     end else begin
-      if (picking) begin
-        last_port <= grant;
-      end
+      last_port <= new_allowed ? next_port[1] : next_port[0];
       in_credit <= grant;
     end
   end
