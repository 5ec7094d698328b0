--- a/rtl/vlsu_dma_bridge.sv
+++ b/rtl/vlsu_dma_bridge.sv
@@ -3,7 +3,8 @@
 // them at a time to the bank arbiters (channel priority decides when both are waiting), and
 // retires a head by returning its tag: a write after its MA cycle, a read once its data is
 // taken from the bank read registers in RT. Configuration packets are copied here and held until the issue unit applies
-// them, and unmapped addresses are retired without arbitration.
+// them, and unmapped addresses are retired without arbitration. A request that has waited eight cycles without a grant
+// takes the next AG cycle for itself (dma_req_force).
 
 module vlsu_dma_bridge (
   input  logic          clk_core,
@@ -32,6 +33,8 @@
   output logic          dma_req_write,
   output logic [11:0]   dma_req_banks,
   output logic [7:0]    dma_req_row,
+  output logic          dma_req_force,
+  output logic          dma_force_next,
   input  logic          ma_dma_grant,
   input  logic          ma_dma_write,
 
@@ -53,6 +56,9 @@
   logic         req_high;
   logic         granted;
   logic         req_free;
+  logic         req_waiting;
+  logic         guard_clear;
+  logic [2:0]   wait_count;
 
   logic         wr_open;
   logic         wr_unmapped;
@@ -156,6 +162,27 @@
     end
   end
 
+  // Starvation guard
+  // A waiting cycle is one in which the presented request has no grant in MA yet. The count
+  // stops at 7, and the force follows each waiting cycle that starts at 7, so it is first high in
+  // the ninth. The issue unit registers its stall from dma_force_next. The resets clear the guard
+  // at the edge that drops the request, so no stall is taken for a force that finds no request.
+  assign req_waiting = dma_req_valid && !ma_dma_grant;
+  assign guard_clear = !rst_n || dma_in_reset || !req_waiting;
+  assign dma_force_next = !guard_clear && wait_count == 3'd7;
+
+  always_ff @(posedge clk_core) begin
+    if (guard_clear) begin
+      wait_count <= '0;
+    end else if (wait_count != 3'd7) begin
+      wait_count <= wait_count + 3'd1;
+    end
+  end
+
+  always_ff @(posedge clk_core) begin
+    dma_req_force <= dma_force_next;
+  end
+
   // Write data
   // The write head does not change before its tag is returned, which is after its MA cycle.
   assign bank_wdata = wr_head_data;
--- a/rtl/vlsu_issue.sv
+++ b/rtl/vlsu_issue.sv
@@ -2,7 +2,9 @@
 // Each request of the bundle in AG asks for its banks, the twelve arbiters rank
 // them, and a request is granted only when it wins every bank it needs. Requests
 // that lose are held and replayed in the next cycle with core_stall high, and the
-// grant alone chooses which generator writes its precomputed update back.
+// grant alone chooses which generator writes its precomputed update back. In a
+// cycle forced by the bridge's starvation guard the core requests stay out of AG,
+// so the DMA request wins its banks and the bundle waits where it is.
 // Configuration writes to the pointer file wait for a cycle with AG and IN empty.
 
 module vlsu_issue #(
@@ -29,6 +31,8 @@
   input  logic                     dma_req_write,
   input  logic [11:0]              dma_req_banks,
   input  logic [7:0]               dma_req_row,
+  input  logic                     dma_req_force,
+  input  logic                     dma_force_next,
 
   input  logic                     cfg_pending,
   input  logic [9:0]               cfg_addr,
@@ -59,10 +63,14 @@
   logic       stall_q;
   logic       first;
   logic [3:0] pending;
+  logic       dma_forced;
 
-  // Bundle in AG: from IN, or the held requests of a replay
+  // Bundle in AG: from IN, or the held requests of a replay, none in a forced cycle
+  // The force counts only while its request waits, so a grant in the eighth waiting cycle
+  // leaves the next cycle to the core. Every term here comes from a register.
+  assign dma_forced = dma_req_force & dma_req_valid & !ma_dma_grant;
   assign first = !replay_q;
-  assign pending = replay_q ? waiting_q : in_active;
+  assign pending = dma_forced ? '0 : (replay_q ? waiting_q : in_active);
 
   // Pointer file
   logic [3:0][PTR_DEPTH-1:0] read_select;
@@ -238,7 +246,7 @@
   assign won[CF] = &(~need_cf | win_cf);
   assign granted = pending & won;
   assign served = granted & ~fault;
-  assign waiting_next = pending & ~won;
+  assign waiting_next = (pending & ~won) | (waiting_q & {4{dma_forced}});
   assign dma_granted = dma_live & (&(~need_dma | win_dma));
 
   // Commit of the post-update
@@ -250,7 +258,9 @@
 
   // Replay and stall
   // The first reset register also sets the stall, so a one-cycle reset pulse
-  // leaves no gap before the pipelined reset reaches this register.
+  // leaves no gap before the pipelined reset reaches this register. A replay keeps
+  // its waiting requests through a forced cycle (waiting_q is zero outside a replay),
+  // and the forced cycle's own stall is set one cycle ahead unless DMA is granted then.
   always_ff @(posedge clk_core) begin
     if (!rst_n || !rst_first_n) begin
       replay_q <= 1'b0;
@@ -259,13 +269,13 @@
     end else begin
       replay_q <= |waiting_next;
       waiting_q <= waiting_next;
-      stall_q <= (|waiting_next) | (cfg_pending & !cfg_apply);
+      stall_q <= (|waiting_next) | (cfg_pending & !cfg_apply) | (dma_force_next & !dma_granted);
     end
   end
 
   assign core_stall = stall_q | !rst_first_n;
   assign in_capture = !core_stall;
-  assign in_consume = !replay_q;
+  assign in_consume = !replay_q & !dma_forced;
   assign st_hold_load = !replay_q & in_active[ST];
 
   // Bank controls for MA
--- a/rtl/yelm_vlsu.sv
+++ b/rtl/yelm_vlsu.sv
@@ -102,6 +102,8 @@
   logic         dma_req_write;
   logic [11:0]  dma_req_banks;
   logic [7:0]   dma_req_row;
+  logic         dma_req_force;
+  logic         dma_force_next;
   logic         cfg_pending;
   logic [9:0]   cfg_addr;
   logic [71:0]  cfg_data;
@@ -197,6 +199,8 @@
     .dma_req_write  (dma_req_write),
     .dma_req_banks  (dma_req_banks),
     .dma_req_row    (dma_req_row),
+    .dma_req_force  (dma_req_force),
+    .dma_force_next (dma_force_next),
     .cfg_pending    (cfg_pending),
     .cfg_addr       (cfg_addr),
     .cfg_data       (cfg_data),
@@ -335,6 +339,8 @@
     .dma_req_write  (dma_req_write),
     .dma_req_banks  (dma_req_banks),
     .dma_req_row    (dma_req_row),
+    .dma_req_force  (dma_req_force),
+    .dma_force_next (dma_force_next),
     .ma_dma_grant   (ma_dma_grant),
     .ma_dma_write   (ma_dma_write),
     .cfg_pending    (cfg_pending),
