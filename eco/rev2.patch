diff --git a/designs/egu.json b/designs/egu.json
index 64dc627..490f466 100644
--- a/designs/egu.json
+++ b/designs/egu.json
@@ -31,6 +31,7 @@
     "rtl/egu_port_bcast.sv",
     "rtl/egu_top_errors.sv",
     "rtl/egu_cdc_handshake.sv",
+    "rtl/egu_cdc_pulse.sv",
     "rtl/egu_ring_regs.sv",
     "rtl/egu_ring_node.sv",
     "rtl/egu_reset_stage.sv",
diff --git a/designs/egu_bank.json b/designs/egu_bank.json
index 5e105ec..cdf9579 100644
--- a/designs/egu_bank.json
+++ b/designs/egu_bank.json
@@ -47,6 +47,7 @@
       "rtl/egu_port_bcast.sv",
       "rtl/egu_top_errors.sv",
       "rtl/egu_cdc_handshake.sv",
+      "rtl/egu_cdc_pulse.sv",
       "rtl/egu_ring_regs.sv",
       "rtl/egu_ring_node.sv",
       "rtl/egu_reset_stage.sv",
diff --git a/designs/egu_engine.json b/designs/egu_engine.json
index ef669e2..57599e8 100644
--- a/designs/egu_engine.json
+++ b/designs/egu_engine.json
@@ -48,6 +48,7 @@
       "rtl/egu_port_bcast.sv",
       "rtl/egu_top_errors.sv",
       "rtl/egu_cdc_handshake.sv",
+      "rtl/egu_cdc_pulse.sv",
       "rtl/egu_ring_regs.sv",
       "rtl/egu_ring_node.sv",
       "rtl/egu_reset_stage.sv",
diff --git a/rtl/egu.sv b/rtl/egu.sv
index 1d58f68..817b981 100644
--- a/rtl/egu.sv
+++ b/rtl/egu.sv
@@ -173,9 +173,16 @@ module egu (
   logic [3:0]         bank_done_valid;
   logic [3:0][3:0]    bank_done_slot;
   logic [3:0]         bank_rst_n;
+  logic [3:0][3:0]    bank_spare;
+  logic [3:0]         bank_overflow;
+  logic [3:0]         overflow_clear;
 
   assign bank_rst_n = {bank3_rst_n, bank2_rst_n, bank1_rst_n, bank0_rst_n};
 
+  for (genvar bank = 0; bank < 4; bank++) begin : g_overflow
+    assign bank_overflow[bank] = bank_spare[bank][0];
+  end
+
   egu_bank u_bank0 (
     .clk        (clk),
     .rst_n      (bank_rst_n[0]),
@@ -194,8 +201,8 @@ module egu (
     .out_data   (bank_data[0]),
     .done_valid (bank_done_valid[0]),
     .done_slot  (bank_done_slot[0]),
-    .spare_in   (4'b0000),
-    .spare_out  (),
+    .spare_in   ({3'b000, overflow_clear[0]}),
+    .spare_out  (bank_spare[0]),
     .scan_en    (scan_en),
     .scan_in    (scan_in[3:0]),
     .scan_out   (scan_link0)
@@ -219,8 +226,8 @@ module egu (
     .out_data   (bank_data[1]),
     .done_valid (bank_done_valid[1]),
     .done_slot  (bank_done_slot[1]),
-    .spare_in   (4'b0000),
-    .spare_out  (),
+    .spare_in   ({3'b000, overflow_clear[1]}),
+    .spare_out  (bank_spare[1]),
     .scan_en    (scan_en),
     .scan_in    (scan_link0),
     .scan_out   (scan_link1)
@@ -244,8 +251,8 @@ module egu (
     .out_data   (bank_data[2]),
     .done_valid (bank_done_valid[2]),
     .done_slot  (bank_done_slot[2]),
-    .spare_in   (4'b0000),
-    .spare_out  (),
+    .spare_in   ({3'b000, overflow_clear[2]}),
+    .spare_out  (bank_spare[2]),
     .scan_en    (scan_en),
     .scan_in    (scan_link2),
     .scan_out   (scan_link3)
@@ -269,8 +276,8 @@ module egu (
     .out_data   (bank_data[3]),
     .done_valid (bank_done_valid[3]),
     .done_slot  (bank_done_slot[3]),
-    .spare_in   (4'b0000),
-    .spare_out  (),
+    .spare_in   ({3'b000, overflow_clear[3]}),
+    .spare_out  (bank_spare[3]),
     .scan_en    (scan_en),
     .scan_in    (scan_link3),
     .scan_out   (scan_link4)
@@ -451,6 +458,9 @@ module egu (
   logic        config_start;
   logic        config_send;
   logic [63:0] config_data;
+  logic [3:0]  ring_overflow;
+  logic        clear_busy;
+  logic        clear_send;
 
   egu_ring_node u_ring_node (
     .clk                 (ring_clk),
@@ -476,7 +486,10 @@ module egu (
     .config_valid (config_valid_seen),
     .config_start (config_start),
     .config_send  (config_send),
-    .config_data  (config_data)
+    .config_data  (config_data),
+    .overflow     (ring_overflow),
+    .clear_busy   (clear_busy),
+    .clear_send   (clear_send)
   );
 
   // learning rate and epsilon to the core
@@ -519,4 +532,28 @@ module egu (
     .destination_valid ()
   );
 
+  // overflow flags to the ring, on synchronizers without reset so that a read just after a
+  // ring reset returns them
+  egu_sync #(
+    .WIDTH (4)
+  ) u_overflow_sync (
+    .clk (ring_clk),
+    .d   (bank_overflow),
+    .q   (ring_overflow)
+  );
+
+  // overflow clear to the banks, one pulse a selected bank
+  egu_cdc_pulse #(
+    .WIDTH (4)
+  ) u_clear_cdc (
+    .source_clk        (ring_clk),
+    .source_rst_n      (ring_reset_n),
+    .source_send       (clear_send),
+    .source_data       (register_write_data[3:0]),
+    .source_busy       (clear_busy),
+    .destination_clk   (clk),
+    .destination_rst_n (core_rst_n),
+    .destination_pulse (overflow_clear)
+  );
+
 endmodule
diff --git a/rtl/egu_bank.sv b/rtl/egu_bank.sv
index b3a2c63..b53848c 100644
--- a/rtl/egu_bank.sv
+++ b/rtl/egu_bank.sv
@@ -269,7 +269,26 @@ module egu_bank (
     end
   end
 
-  assign spare_out = '0;
+  // overflow flag
+  // a set wins over a clear in the same cycle, so that no overflow is lost to a clear
+  logic [3:0] lane_overflow;
+  logic       overflow;
+
+  for (genvar lane = 0; lane < 4; lane++) begin : g_overflow
+    assign lane_overflow[lane] = &write_data[32*lane + 23 +: 8];
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      overflow <= 1'b0;
+    end else if (|write_enable && |lane_overflow) begin
+      overflow <= 1'b1;
+    end else if (spare_in[0]) begin
+      overflow <= 1'b0;
+    end
+  end
+
+  assign spare_out = {3'b000, overflow};
   assign scan_out = '0;
 
 endmodule
diff --git a/rtl/egu_cdc_pulse.sv b/rtl/egu_cdc_pulse.sv
new file mode 100644
index 0000000..3b744cc
--- /dev/null
+++ b/rtl/egu_cdc_pulse.sv
@@ -0,0 +1,88 @@
+module egu_cdc_pulse #(
+  parameter int WIDTH = 4
+) (
+  input  logic             source_clk,
+  input  logic             source_rst_n,
+  input  logic             source_send,
+  input  logic [WIDTH-1:0] source_data,
+  output logic             source_busy,
+  input  logic             destination_clk,
+  input  logic             destination_rst_n,
+  output logic [WIDTH-1:0] destination_pulse
+);
+
+  logic             request;
+  logic             request_seen;
+  logic             acknowledge;
+  logic             acknowledge_seen;
+  logic [WIDTH-1:0] held_data;
+  logic             start;
+  logic             capture;
+
+  // source side
+  // a send while busy is dropped, and after a source reset none starts until the acknowledge
+  // of the dropped request has fallen
+  egu_sync #(
+    .WIDTH (1)
+  ) u_acknowledge_sync (
+    .clk (source_clk),
+    .d   (acknowledge),
+    .q   (acknowledge_seen)
+  );
+
+  assign source_busy = request || acknowledge_seen;
+  assign start = source_rst_n && source_send && !source_busy;
+
+  always_ff @(posedge source_clk) begin
+    if (!source_rst_n) begin
+      request <= 1'b0;
+    end else if (start) begin
+      request <= 1'b1;
+    end else if (acknowledge_seen) begin
+      request <= 1'b0;
+    end
+  end
+
+  // held word, loaded only at a start and never in reset
+  // a source reset can end a request that the destination is about to capture, so the word
+  // must not change until the next start
+  always_ff @(posedge source_clk) begin
+    if (start) begin
+      held_data <= source_data;
+    end
+  end
+
+  // destination side
+  // a request still high when the destination leaves reset gives its pulse
+  egu_sync #(
+    .WIDTH (1)
+  ) u_request_sync (
+    .clk (destination_clk),
+    .d   (request),
+    .q   (request_seen)
+  );
+
+  assign capture = destination_rst_n && request_seen && !acknowledge;
+
+  always_ff @(posedge destination_clk) begin
+    if (!destination_rst_n) begin
+      acknowledge <= 1'b0;
+    end else if (capture) begin
+      acknowledge <= 1'b1;
+    end else if (!request_seen) begin
+      acknowledge <= 1'b0;
+    end
+  end
+
+  // one cycle for each request
+  always_ff @(posedge destination_clk) begin
+    if (!destination_rst_n) begin
+      destination_pulse <= '0;
+    end else if (capture) begin
+      destination_pulse <= held_data;
+    end else begin
+      destination_pulse <= '0;
+    end
+  end
+
+endmodule
diff --git a/rtl/egu_ring_regs.sv b/rtl/egu_ring_regs.sv
index 29f3b6c..b7c63a0 100644
--- a/rtl/egu_ring_regs.sv
+++ b/rtl/egu_ring_regs.sv
@@ -9,7 +9,10 @@ module egu_ring_regs (
   input  logic        config_valid,
   input  logic        config_start,
   output logic        config_send,
-  output logic [63:0] config_data
+  output logic [63:0] config_data,
+  input  logic [3:0]  overflow,
+  input  logic        clear_busy,
+  output logic        clear_send
 );
 
   localparam logic [31:0] Identity = 32'h4547_5501;
@@ -20,6 +23,8 @@ module egu_ring_regs (
   localparam logic [5:0] AddressLearningRate = 6'h01;
   localparam logic [5:0] AddressEpsilon = 6'h02;
   localparam logic [5:0] AddressErrors = 6'h03;
+  localparam logic [5:0] AddressOverflow = 6'h04;
+  localparam logic [5:0] AddressOverflowClear = 6'h05;
 
   logic [31:0] staged_learning_rate;
   logic [31:0] learning_rate;
@@ -52,6 +57,7 @@ module egu_ring_regs (
       AddressLearningRate: read_data = learning_rate;
       AddressEpsilon: read_data = epsilon;
       AddressErrors: read_data = {16'h0000, errors};
+      AddressOverflow: read_data = {27'h0000000, clear_busy, overflow};
       default: read_data = '0;
     endcase
   end
@@ -70,4 +76,7 @@ module egu_ring_regs (
   assign config_send = pending || !config_valid;
   assign config_data = {epsilon, learning_rate};
 
+  // overflow clear, with its mask in bits 3:0 of the written word
+  assign clear_send = write && address == AddressOverflowClear;
+
 endmodule
