--- a/rtl/vlsu_dma_bridge.sv
+++ b/rtl/vlsu_dma_bridge.sv
@@ -3,7 +3,8 @@
 // them at a time to the bank arbiters (channel priority decides when both are waiting), and
 // retires a head by returning its tag: a write after its MA cycle, a read once its data is
 // taken from the bank read registers in RT. Configuration packets are copied here and held until the issue unit applies
-// them, and unmapped addresses are retired without arbitration.
+// them, and unmapped addresses are retired without arbitration. A request that has waited eight cycles without a grant
+// is forced through the arbiters in the next cycle.
 
 module vlsu_dma_bridge (
   input  logic          clk_core,
@@ -32,6 +33,7 @@
   output logic          dma_req_write,
   output logic [11:0]   dma_req_banks,
   output logic [7:0]    dma_req_row,
+  output logic          dma_req_force,
   input  logic          ma_dma_grant,
   input  logic          ma_dma_write,
 
@@ -53,6 +55,8 @@
   logic         req_high;
   logic         granted;
   logic         req_free;
+  logic         req_waiting;
+  logic [2:0]   wait_count;
 
   logic         wr_open;
   logic         wr_unmapped;
@@ -156,6 +160,22 @@
     end
   end
 
+  // Starvation guard
+  // The request waits while its grant has not shown in MA. The force is set at the end of the eighth waiting cycle and
+  // clears with the counter at the end of the grant's MA cycle.
+  assign req_waiting = dma_req_valid && !ma_dma_grant;
+
+  always_ff @(posedge clk_core) begin
+    if (!rst_n || dma_in_reset || !req_waiting) begin
+      wait_count <= '0;
+      dma_req_force <= 1'b0;
+    end else if (wait_count == 3'd7) begin
+      dma_req_force <= 1'b1;
+    end else begin
+      wait_count <= wait_count + 3'd1;
+    end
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
+// grant alone chooses which generator writes its precomputed update back. A DMA
+// request forced by the bridge's starvation guard masks the core requests off its
+// banks.
 // Configuration writes to the pointer file wait for a cycle with AG and IN empty.
 
 module vlsu_issue #(
@@ -29,6 +31,7 @@
   input  logic                     dma_req_write,
   input  logic [11:0]              dma_req_banks,
   input  logic [7:0]               dma_req_row,
+  input  logic                     dma_req_force,
 
   input  logic                     cfg_pending,
   input  logic [9:0]               cfg_addr,
@@ -178,16 +181,19 @@
   end
 
   // Arbiter request inputs
+  // The force mask comes from registers alone, so the pointer loop gains only the AND here.
+  logic [11:0] forced;
   logic [7:0]  request_ld0;
   logic [7:0]  request_ld1;
   logic [7:0]  request_st;
   logic [3:0]  request_cf;
   logic [11:0] request_dma;
 
-  assign request_ld0 = need_ld0;
-  assign request_ld1 = need_ld1;
-  assign request_st = need_st;
-  assign request_cf = need_cf;
+  assign forced = need_dma & {12{dma_req_force}};
+  assign request_ld0 = need_ld0 & ~forced[7:0];
+  assign request_ld1 = need_ld1 & ~forced[7:0];
+  assign request_st = need_st & ~forced[7:0];
+  assign request_cf = need_cf & ~forced[11:8];
   assign request_dma = need_dma;
 
   // Bank arbiters
@@ -285,11 +291,11 @@
     assign bank_wdma[b] = dma_bank[b] & dma_req_write;
 
     always_comb begin
-      if (need_ld0[b]) begin
+      if (request_ld0[b]) begin
         bank_row_sel[b] = wrapped[LD0][b] ? row_next[LD0] : row[LD0];
-      end else if (need_ld1[b]) begin
+      end else if (request_ld1[b]) begin
         bank_row_sel[b] = wrapped[LD1][b] ? row_next[LD1] : row[LD1];
-      end else if (need_st[b]) begin
+      end else if (request_st[b]) begin
         bank_row_sel[b] = wrapped[ST][b] ? row_next[ST] : row[ST];
       end else begin
         bank_row_sel[b] = dma_req_row;
@@ -301,7 +307,7 @@
     assign bank_ce[8+c] = (served[CF] & need_cf[c]) | dma_bank[8+c];
     assign bank_we[8+c] = dma_bank[8+c] & dma_req_write;
     assign bank_wdma[8+c] = dma_bank[8+c] & dma_req_write;
-    assign bank_row_sel[8+c] = need_cf[c] ? coef_row : dma_req_row;
+    assign bank_row_sel[8+c] = request_cf[c] ? coef_row : dma_req_row;
   end
 
   // MA registers
--- a/rtl/yelm_vlsu.sv
+++ b/rtl/yelm_vlsu.sv
@@ -102,6 +102,7 @@
   logic         dma_req_write;
   logic [11:0]  dma_req_banks;
   logic [7:0]   dma_req_row;
+  logic         dma_req_force;
   logic         cfg_pending;
   logic [9:0]   cfg_addr;
   logic [71:0]  cfg_data;
@@ -197,6 +198,7 @@
     .dma_req_write  (dma_req_write),
     .dma_req_banks  (dma_req_banks),
     .dma_req_row    (dma_req_row),
+    .dma_req_force  (dma_req_force),
     .cfg_pending    (cfg_pending),
     .cfg_addr       (cfg_addr),
     .cfg_data       (cfg_data),
@@ -335,6 +337,7 @@
     .dma_req_write  (dma_req_write),
     .dma_req_banks  (dma_req_banks),
     .dma_req_row    (dma_req_row),
+    .dma_req_force  (dma_req_force),
     .ma_dma_grant   (ma_dma_grant),
     .ma_dma_write   (ma_dma_write),
     .cfg_pending    (cfg_pending),
