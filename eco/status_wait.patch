--- a/rtl/tambour_core_link.sv
+++ b/rtl/tambour_core_link.sv
@@ -4,7 +4,8 @@
 // until the next status transfer, in which the core latches the status word
 // with the events and raises the request. It drops the request once the
 // acknowledge arrives, and starts a new transfer only when the acknowledge has
-// fallen again.
+// fallen again. After a core reset the first transfer waits for 64 core
+// cycles and for four edges of the ring clock.
 module tambour_core_link
   import tambour_pmd_pkg::*;
 (
@@ -32,10 +33,12 @@
   output logic                   status_request,
   input  logic                   status_acknowledge,
   output logic [14:0]            held_status,
-  output logic [EV_CORE_RESET:0] held_events
+  output logic [EV_CORE_RESET:0] held_events,
+  input  logic                   ring_tick
 );
 
   localparam int SETTLE_BITS = 6;
+  localparam int RING_EDGES_NEEDED = 4;
   localparam logic [EV_CORE_RESET:0] PENDING_RESET = 1 << EV_CORE_RESET;
 
   logic                   enable_synced;
@@ -46,6 +49,10 @@
   logic [SETTLE_BITS-1:0] settle_count;
   logic                   settled;
   logic                   settle_clk;
+  logic                   tick_synced;
+  logic                   tick_seen;
+  logic [2:0]             ring_edges;
+  logic                   ring_seen;
   logic                   start;
   logic                   held_clk;
   logic [EV_CORE_RESET:0] pending;
@@ -82,9 +89,10 @@
   end
 
   // A core reset can drop the request while the ring side is still
-  // synchronizing it and about to sample the held word. We wait 64 core
-  // cycles, more than three ring cycles, before the first new word is
-  // latched, so that the held word never changes under that sample.
+  // synchronizing it and about to sample the held word, and its acknowledge
+  // can still be on the way. We wait 64 core cycles and four ring clock
+  // edges before the first new word is latched, so that the held word never
+  // changes under that sample.
   tambour_clock_gate u_settle_gate (
     .clk         (clk),
     .enable      (rst | !settled),
@@ -102,6 +110,30 @@
 
   assign settled = &settle_count;
 
+  // The count alone covers only a fast ring clock. Within four of its own
+  // edges after the request drops, the ring side has taken the drop through
+  // its synchronizer, made its last copy and dropped the acknowledge, so we
+  // count four ring edges after the reset through the ring side's toggle.
+  tambour_sync u_tick_sync (
+    .clk (clk),
+    .d   (ring_tick),
+    .q   (tick_synced)
+  );
+
+  always_ff @(posedge clk) begin
+    tick_seen <= tick_synced;
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      ring_edges <= '0;
+    end else if ((tick_synced != tick_seen) && !ring_seen) begin
+      ring_edges <= ring_edges + 1'b1;
+    end
+  end
+
+  assign ring_seen = (ring_edges == 3'(RING_EDGES_NEEDED));
+
   // status handshake
   tambour_sync u_acknowledge_sync (
     .clk (clk),
@@ -109,7 +141,7 @@
     .q   (acknowledge_synced)
   );
 
-  assign start = settled & !status_request & !acknowledge_synced;
+  assign start = settled & ring_seen & !status_request & !acknowledge_synced;
 
   always_ff @(posedge clk) begin
     if (rst) begin
--- a/rtl/tambour_regring.sv
+++ b/rtl/tambour_regring.sv
@@ -43,6 +43,7 @@
   logic                   status_acknowledge;
   logic [14:0]            held_status;
   logic [EV_CORE_RESET:0] held_events;
+  logic                   ring_tick;
 
   tambour_ring_node u_node (
     .clk                (ring_clk),
@@ -65,7 +66,8 @@
     .status_request     (status_request),
     .status_acknowledge (status_acknowledge),
     .held_status        (held_status),
-    .held_events        (held_events)
+    .held_events        (held_events),
+    .ring_tick          (ring_tick)
   );
 
   // the ring side raises CONFIG_REFUSED itself
@@ -88,7 +90,8 @@
     .status_request      (status_request),
     .status_acknowledge  (status_acknowledge),
     .held_status         (held_status),
-    .held_events         (held_events)
+    .held_events         (held_events),
+    .ring_tick           (ring_tick)
   );
 
 endmodule
--- a/rtl/tambour_ring_node.sv
+++ b/rtl/tambour_ring_node.sv
@@ -4,7 +4,8 @@
 // refused while ENABLE is 1 or with fields out of range, so the configuration
 // that the core samples never changes while it is enabled. A status word
 // from the core is copied into STATUS and ERRORS on each rising edge of the
-// synchronized request, which the acknowledge then follows.
+// synchronized request, which the acknowledge then follows. A free-running
+// toggle shows the core that the ring clock runs.
 module tambour_ring_node
   import tambour_pmd_pkg::*;
 (
@@ -34,7 +35,8 @@
   input  logic                      status_request,
   output logic                      status_acknowledge,
   input  logic [14:0]               held_status,
-  input  logic [EV_CORE_RESET:0]    held_events
+  input  logic [EV_CORE_RESET:0]    held_events,
+  output logic                      ring_tick
 );
 
   localparam int ERROR_BITS = EV_CONFIG_REFUSED + 1;
@@ -179,6 +181,15 @@
     end
   end
 
+  // ring clock for the core's wait after its reset
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      ring_tick <= 1'b0;
+    end else begin
+      ring_tick <= !ring_tick;
+    end
+  end
+
   // STATUS
   tambour_clock_gate u_status_gate (
     .clk         (clk),
