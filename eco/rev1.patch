diff --git a/rtl/egu_bank_admit.sv b/rtl/egu_bank_admit.sv
index 9739bfc..8f724fc 100644
--- a/rtl/egu_bank_admit.sv
+++ b/rtl/egu_bank_admit.sv
@@ -13,26 +13,37 @@ module egu_bank_admit (
 );
 
   // free entries a new row must leave for rows already open
-  localparam int RESERVE = 0;
+  localparam int RESERVE = 2;
+
+  localparam int LIMIT = RESERVE + 1;
 
   logic [4:0] admissible;
   logic [4:0] last_port;
   logic [4:0] blocked;
-  logic [RESERVE+1:0] at_least;
-  logic               new_allowed;
+  logic [4:0][15:0][LIMIT:0] at_least;
+  logic                      new_allowed;
 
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
 
   // admission rule
   assign admissible = head_valid & ~head_busy & ((head_present & head_joinable) | (~head_present & head_first & {5{new_allowed}}));
