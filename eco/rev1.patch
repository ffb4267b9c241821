diff --git a/rtl/egu_bank_admit.sv b/rtl/egu_bank_admit.sv
index 9739bfc..6963b27 100644
--- a/rtl/egu_bank_admit.sv
+++ b/rtl/egu_bank_admit.sv
@@ -13,7 +13,7 @@ module egu_bank_admit (
 );
 
   // free entries a new row must leave for rows already open
-  localparam int RESERVE = 0;
+  localparam int RESERVE = 2;
 
   logic [4:0] admissible;
   logic [4:0] last_port;
