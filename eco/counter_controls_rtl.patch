Release 1.2 counter controls: the hold and clear bits of CONTROL and the revision field of ID, in the register block alone
diff -ruN a/rtl/top/sf_registers.sv b/rtl/top/sf_registers.sv
--- a/rtl/top/sf_registers.sv
+++ b/rtl/top/sf_registers.sv
@@ -46,7 +46,8 @@
     output logic [5:0]                  inject_bit_b
 );
 
-    localparam logic [31:0] IDENTIFIER = 32'h5F0A_0000 | 32'(WAYS);
+    localparam logic [3:0] REVISION = 4'd1;
+    localparam logic [31:0] IDENTIFIER = 32'h5F0A_0000 | {20'd0, REVISION, 8'(WAYS)};
 
     localparam logic [7:0] ADDRESS_ID = 8'h00;
     localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
@@ -71,6 +72,8 @@
     logic                           mapped;
     logic [31:0]                    read_value;
     logic                           write_control;
+    logic                           counters_hold;
+    logic                           counters_clear;
     logic                           write_error_status;
     logic                           write_inject;
     logic                           access_error;
@@ -88,6 +91,7 @@
     logic                           inject_waiting;
     logic [COUNTERS-1:0][31:0]      counter;
     logic [COUNTERS-1:0][3:0]       increment;
+    logic                           count_enable;
 
     logic [1:0]                     request_event;
     logic [PEERS-1:0]               snoop_event;
@@ -124,7 +128,7 @@
         case (access_address)
             ADDRESS_ID: read_value = IDENTIFIER;
             ADDRESS_CONTROL: begin
-                read_value = {31'd0, ingress_enable};
+                read_value = {30'd0, counters_hold, ingress_enable};
                 read_only = 1'b0;
             end
             ADDRESS_STATUS: read_value = {19'd0, occupancy, 6'd0, peers_idle, initialized};
@@ -154,6 +158,7 @@
     assign write_control = access_start & access_write & (access_address == ADDRESS_CONTROL);
     assign write_error_status = access_start & access_write & (access_address == ADDRESS_ERROR_STATUS);
     assign write_inject = access_start & access_write & (access_address == ADDRESS_INJECT) & !inject_arm;
+    assign counters_clear = write_control & access_data[2];
 
     // Acknowledge, set in reset without performing the access. An error
     // response carries the request's data unchanged.
@@ -179,8 +184,10 @@
     always_ff @(posedge clk) begin
         if (!reset_n) begin
             ingress_enable <= 1'b1;
+            counters_hold <= 1'b0;
         end else if (write_control) begin
             ingress_enable <= access_data[0];
+            counters_hold <= access_data[1];
         end
     end
 
@@ -280,19 +287,23 @@
     end
 
     // Counters
+    // The hold gates the registered event bits, so that an event registered
+    // while the hold is set is dropped, and the clear joins the reset term.
+    assign count_enable = !counters_hold;
+
     always_comb begin
-        increment[COUNT_REQUESTS] = count_ones({6'd0, request_event});
-        increment[COUNT_SNOOPS] = count_ones(snoop_event);
-        increment[COUNT_HITS] = count_ones({4'd0, result_event & hit_event});
-        increment[COUNT_MISSES] = count_ones({4'd0, result_event & ~hit_event});
-        increment[COUNT_CORRECTED] = count_ones({4'd0, result_event & corrected_event});
-        increment[COUNT_UNCORRECTABLE] = count_ones({4'd0, result_event & uncorrectable_event});
-        increment[COUNT_BACK_INVALIDATIONS] = count_ones({6'd0, back_invalidation_event});
+        increment[COUNT_REQUESTS] = count_ones({6'd0, request_event & {2{count_enable}}});
+        increment[COUNT_SNOOPS] = count_ones(snoop_event & {PEERS{count_enable}});
+        increment[COUNT_HITS] = count_ones({4'd0, result_event & {SLICES{count_enable}} & hit_event});
+        increment[COUNT_MISSES] = count_ones({4'd0, result_event & {SLICES{count_enable}} & ~hit_event});
+        increment[COUNT_CORRECTED] = count_ones({4'd0, result_event & {SLICES{count_enable}} & corrected_event});
+        increment[COUNT_UNCORRECTABLE] = count_ones({4'd0, result_event & {SLICES{count_enable}} & uncorrectable_event});
+        increment[COUNT_BACK_INVALIDATIONS] = count_ones({6'd0, back_invalidation_event & {2{count_enable}}});
     end
 
     always_ff @(posedge clk) begin
         for (int i = 0; i < COUNTERS; i++) begin
-            if (!reset_n) begin
+            if (!reset_n | counters_clear) begin
                 counter[i] <= '0;
             end else begin
                 counter[i] <= counter[i] + {28'd0, increment[i]};
