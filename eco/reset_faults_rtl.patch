Release 1.3 reset faults: one FLUSH at a time to each peer, and the register handshake kept out of power-on, which the core domain alone decides from both pins seen together at three edges in a row
diff -ru a/rtl/top/sf_agent.sv b/rtl/top/sf_agent.sv
--- a/rtl/top/sf_agent.sv
+++ b/rtl/top/sf_agent.sv
@@ -93,8 +93,8 @@
     // Resets
     logic                               core_reset_n;
     logic                               ring_reset_n;
+    logic                               ring_reset_in_core_n;
     logic                               core_power_on;
-    logic                               ring_power_on;
 
     // Ingress and dispatch
     logic                               ingress_open;
@@ -208,15 +208,15 @@
 
     // Resets
     sf_reset_control u_reset_control (
-        .core_clk      (core_clk),
-        .ring_clk      (ring_clk),
-        .core_rst_n    (core_rst_n),
-        .ring_rst_n    (ring_rst_n),
-        .test_mode     (test_mode),
-        .core_reset_n  (core_reset_n),
-        .ring_reset_n  (ring_reset_n),
-        .core_power_on (core_power_on),
-        .ring_power_on (ring_power_on)
+        .core_clk             (core_clk),
+        .ring_clk             (ring_clk),
+        .core_rst_n           (core_rst_n),
+        .ring_rst_n           (ring_rst_n),
+        .test_mode            (test_mode),
+        .core_reset_n         (core_reset_n),
+        .ring_reset_n         (ring_reset_n),
+        .ring_reset_in_core_n (ring_reset_in_core_n),
+        .core_power_on        (core_power_on)
     );
 
     // Ingress stays closed after a reset until every slice has swept, every
@@ -602,23 +602,24 @@
         sf_snoop_port #(
             .PEER (p)
         ) u_port (
-            .clk          (core_clk),
-            .reset_n      (core_reset_n),
-            .power_on     (core_power_on),
-            .scan_enable  (scan_en),
-            .new_valid    ({new_snoop_valid[1][p], new_snoop_valid[0][p]}),
-            .new_snoop    (new_snoop),
-            .new_presence (new_snoop_presence),
-            .room         (peer_room[p]),
-            .read_request (snoop_read_request[p]),
-            .read_entry   (snoop_read_entry[p]),
-            .read_grant   (snoop_read_grant[p]),
-            .read_view    (snoop_read_view),
-            .snoop_valid  (snoop_valid_out[p]),
-            .snoop_data   (snoop_data_out[p]),
-            .credit_in    (snoop_credit_in[p]),
-            .response_in  (response_valid[p]),
-            .idle         (peer_idle[p])
+            .clk            (core_clk),
+            .reset_n        (core_reset_n),
+            .power_on       (core_power_on),
+            .scan_enable    (scan_en),
+            .new_valid      ({new_snoop_valid[1][p], new_snoop_valid[0][p]}),
+            .new_snoop      (new_snoop),
+            .new_presence   (new_snoop_presence),
+            .room           (peer_room[p]),
+            .read_request   (snoop_read_request[p]),
+            .read_entry     (snoop_read_entry[p]),
+            .read_grant     (snoop_read_grant[p]),
+            .read_view      (snoop_read_view),
+            .snoop_valid    (snoop_valid_out[p]),
+            .snoop_data     (snoop_data_out[p]),
+            .credit_in      (snoop_credit_in[p]),
+            .response_in    (response_valid[p]),
+            .response_entry (response_entry[p]),
+            .idle           (peer_idle[p])
         );
     end
 
@@ -644,7 +645,6 @@
     sf_ring_node u_ring_node (
         .clk            (ring_clk),
         .reset_n        (ring_reset_n),
-        .power_on       (ring_power_on),
         .scan_enable    (scan_en),
         .ring_id        (ring_id),
         .ring_in_valid  (ring_in_valid),
@@ -663,7 +663,7 @@
     sf_registers u_registers (
         .clk                  (core_clk),
         .reset_n              (core_reset_n),
-        .power_on             (core_power_on),
+        .ring_reset_in_core_n (ring_reset_in_core_n),
         .access_toggle        (access_toggle),
         .access_write         (access_write),
         .access_address       (access_address),
diff -ru a/rtl/top/sf_registers.sv b/rtl/top/sf_registers.sv
--- a/rtl/top/sf_registers.sv
+++ b/rtl/top/sf_registers.sv
@@ -1,16 +1,16 @@
 // Core-domain register block: performs the register accesses that the ring
 // node hands over by a toggle handshake, and keeps the control, status, error
 // and counter registers. An access is performed once for each change of the
-// request toggle. During a core reset the acknowledge toggle follows the
-// request toggle with the error flag set, so an access that meets the reset is
-// answered with an error and is not performed later.
+// request toggle. While either domain is in reset no access is performed, and
+// in a core reset the response holds the error flag, so an access that meets
+// a reset is not performed later.
 module sf_registers
     import sf_pkg::*;
     import sf_top_pkg::*;
 (
     input  logic                        clk,
     input  logic                        reset_n,
-    input  logic                        power_on,
+    input  logic                        ring_reset_in_core_n,
 
     // Ring crossing, request fields held stable by the ring node
     input  logic                        access_toggle,
@@ -118,7 +118,10 @@
         .data_out (access_seen)
     );
 
-    assign access_start = reset_n & (access_seen != done_toggle);
+    // The ring node clears its request toggle in its reset, at least one ring
+    // cycle after its reset has reached this domain, so that change of the
+    // toggle is taken without an access.
+    assign access_start = reset_n & ring_reset_in_core_n & (access_seen != done_toggle);
 
     // Address decode
     always_comb begin
@@ -160,21 +163,21 @@
     assign write_inject = access_start & access_write & (access_address == ADDRESS_INJECT) & !inject_arm;
     assign counters_clear = write_control & access_data[2];
 
-    // Acknowledge, set in reset without performing the access. An error
+    // The acknowledge toggle follows the request toggle one cycle behind, so
+    // that each request edge starts one access or, in a reset, none.
+    always_ff @(posedge clk) begin
+        done_toggle <= access_seen;
+    end
+
+    // Response, set in a core reset without performing the access. An error
     // response carries the request's data unchanged.
     always_ff @(posedge clk) begin
-        if (power_on) begin
-            done_toggle <= 1'b0;
-            done_error <= 1'b1;
-            done_data <= '0;
-        end else if (!reset_n) begin
+        if (!reset_n) begin
             if (access_seen != done_toggle) begin
-                done_toggle <= access_seen;
                 done_error <= 1'b1;
                 done_data <= access_data;
             end
         end else if (access_start) begin
-            done_toggle <= access_seen;
             done_error <= access_error;
             done_data <= (access_write | access_error) ? access_data : read_value;
         end
diff -ru a/rtl/top/sf_reset_control.sv b/rtl/top/sf_reset_control.sv
--- a/rtl/top/sf_reset_control.sv
+++ b/rtl/top/sf_reset_control.sv
@@ -1,9 +1,8 @@
 // Reset synchronizers of both clock domains and power-on detection. Power-on
-// is recognized in each domain when its own reset and the other domain's
-// synchronized reset, brought in through a two-flop synchronizer, are asserted
-// together. Both reset pins must overlap for at least three cycles of each
-// clock with both clocks running, since each reset asserts through its own
-// domain's synchronizer.
+// is decided in the core domain alone, from the two reset pins brought in with
+// the same delay, once both have been seen low at three edges in a row. The
+// ring domain acts the same on a ring reset whether or not it is part of
+// power-on, so the two domains never act on different decisions.
 module sf_reset_control (
     input  logic core_clk,
     input  logic ring_clk,
@@ -12,12 +11,13 @@
     input  logic test_mode,
     output logic core_reset_n,
     output logic ring_reset_n,
-    output logic core_power_on,
-    output logic ring_power_on
+    output logic ring_reset_in_core_n,
+    output logic core_power_on
 );
 
-    logic ring_reset_in_core_n;
-    logic core_reset_in_ring_n;
+    logic ring_pin_in_core_n;
+    logic both_in_reset;
+    logic [1:0] overlap;
 
     // Own-domain reset synchronizers
     sf_reset_sync u_core_reset_sync (
@@ -34,20 +34,31 @@
         .reset_out_n (ring_reset_n)
     );
 
-    // Other domain's reset
+    // Ring reset in the core domain, for the register handshake
     sf_sync u_ring_reset_in_core (
         .clk      (core_clk),
         .data_in  (ring_reset_n),
         .data_out (ring_reset_in_core_n)
     );
 
-    sf_sync u_core_reset_in_ring (
-        .clk      (ring_clk),
-        .data_in  (core_reset_n),
-        .data_out (core_reset_in_ring_n)
+    // Power-on
+    // The ring pin passes two core flops, as the core pin does, so pins that
+    // are never low together are seen together for at most one cycle, when
+    // the two synchronizers resolve differently. Three edges in a row are
+    // therefore needed.
+    sf_sync u_ring_pin_in_core (
+        .clk      (core_clk),
+        .data_in  (ring_rst_n),
+        .data_out (ring_pin_in_core_n)
     );
 
-    assign core_power_on = !core_reset_n & !ring_reset_in_core_n;
-    assign ring_power_on = !ring_reset_n & !core_reset_in_ring_n;
+    assign both_in_reset = !core_reset_n & !ring_pin_in_core_n;
+
+    always_ff @(posedge core_clk) begin
+        overlap[0] <= both_in_reset;
+        overlap[1] <= both_in_reset & overlap[0];
+    end
+
+    assign core_power_on = both_in_reset & overlap[1];
 
 endmodule
diff -ru a/rtl/top/sf_ring_node.sv b/rtl/top/sf_ring_node.sv
--- a/rtl/top/sf_ring_node.sv
+++ b/rtl/top/sf_ring_node.sv
@@ -2,13 +2,13 @@
 // other nodes pass to the output register one ring cycle later. A request for
 // this node starts a core-domain access by a toggle handshake and is answered
 // in the first free output slot, or at once with the error flag if the node is
-// busy. A ring reset alone keeps the request toggle, so the node stays busy
-// until the core acknowledges an access already handed over, and drops that
-// response.
+// busy. A ring reset clears the request toggle. The core domain sees the ring
+// reset before the cleared toggle and follows it without performing, so an
+// access already handed over is performed at most once, and its response is
+// dropped.
 module sf_ring_node (
     input  logic        clk,
     input  logic        reset_n,
-    input  logic        power_on,
     input  logic        scan_enable,
     input  logic [2:0]  ring_id,
 
@@ -54,9 +54,9 @@
     assign start = reset_n & for_node & !busy;
     assign acknowledged = waiting & !outstanding;
 
-    // Request toggle, cleared only at power-on
+    // Request toggle
     always_ff @(posedge clk) begin
-        if (power_on) begin
+        if (!reset_n) begin
             access_toggle <= 1'b0;
         end else if (start) begin
             access_toggle <= !access_toggle;
diff -ru a/rtl/top/sf_snoop_port.sv b/rtl/top/sf_snoop_port.sv
--- a/rtl/top/sf_snoop_port.sv
+++ b/rtl/top/sf_snoop_port.sv
@@ -3,8 +3,11 @@
 // finds the queue empty and a credit goes straight to the output register.
 // Queued snoops keep only their entry index and line mask, and the rest of
 // the word is read back from the pending table through the common snoop
-// reader when they leave. The two counters are cleared only at power-on, and
-// after every core reset the port sends one FLUSH before any other snoop.
+// reader when they leave. The two counters are cleared only at power-on.
+// After a core reset the port sends one FLUSH before any other snoop, unless
+// the FLUSH of an earlier reset is still unanswered, because no request has
+// been taken since and that FLUSH still covers everything. The outstanding
+// count therefore never exceeds 24 table snoops and one FLUSH.
 module sf_snoop_port
     import sf_pkg::*;
     import sf_top_pkg::*;
@@ -33,6 +36,7 @@
     output logic [63:0]                     snoop_data,
     input  logic                            credit_in,
     input  logic                            response_in,
+    input  logic [4:0]                      response_entry,
     output logic                            idle
 );
 
@@ -63,6 +67,8 @@
     logic                       send;
     logic                       send_flush;
     logic                       flush_pending;
+    logic                       flush_unanswered;
+    logic                       flush_answered;
     logic [1:0]                 write;
     logic [1:0][3:0]            new_mask;
     queued_snoop_t              head;
@@ -149,12 +155,25 @@
     // made while it is pending, and the snoop sampled is the FLUSH.
     always_ff @(posedge clk) begin
         if (!reset_n) begin
-            flush_pending <= 1'b1;
+            flush_pending <= power_on | !flush_unanswered;
         end else if (snoop_valid) begin
             flush_pending <= 1'b0;
         end
     end
 
+    // FLUSH sampled and not yet answered, kept through a core reset alone
+    assign flush_answered = response_in & (response_entry == FLUSH_ENTRY);
+
+    always_ff @(posedge clk) begin
+        if (power_on) begin
+            flush_unanswered <= 1'b0;
+        end else if (snoop_valid & flush_pending) begin
+            flush_unanswered <= 1'b1;
+        end else if (flush_answered) begin
+            flush_unanswered <= 1'b0;
+        end
+    end
+
     // Output register, valid falling with the reset itself
     always_ff @(posedge clk) begin
         if (!reset_n) begin
