--- a/rtl/qsf_slice.sv
+++ b/rtl/qsf_slice.sv
@@ -77,6 +77,7 @@
   logic [3:0]       ecc_corr_inc;
   logic [3:0]       ecc_uncorr_inc;
   logic             stale_cmp_inc;
+  logic             evict_inc;
 
   qsf_ring_station u_ring (
     .ring_clk       (ring_clk),
@@ -121,7 +122,8 @@
     .valid_count    (valid_count),
     .ecc_corr_inc   (ecc_corr_inc),
     .ecc_uncorr_inc (ecc_uncorr_inc),
-    .stale_cmp_inc  (stale_cmp_inc)
+    .stale_cmp_inc  (stale_cmp_inc),
+    .evict_inc      (evict_inc)
   );
 
   // ==========================================================================
@@ -504,7 +506,8 @@
     .cmp_valid     (cmp_valid),
     .cmp_ready     (cmp_ready),
     .cmp_data      (cmp_data),
-    .stale_inc     (stale_cmp_inc)
+    .stale_inc     (stale_cmp_inc),
+    .evict_inc     (evict_inc)
   );
 
   qsf_slice_rsp_queue #(
--- a/rtl/qsf_slice_regs.sv
+++ b/rtl/qsf_slice_regs.sv
@@ -28,7 +28,8 @@
   input  logic [11:0]     valid_count,
   input  logic [3:0]      ecc_corr_inc,
   input  logic [3:0]      ecc_uncorr_inc,
-  input  logic            stale_cmp_inc
+  input  logic            stale_cmp_inc,
+  input  logic            evict_inc
 );
 
   // ==========================================================================
@@ -43,6 +44,7 @@
   localparam logic [7:0] ADDR_STALE_CMP  = 8'h0A;
   localparam logic [7:0] ADDR_REJECTED   = 8'h0B;
   localparam logic [7:0] ADDR_VALID      = 8'h0C;
+  localparam logic [7:0] ADDR_EVICTIONS  = 8'h0D;
 
   localparam logic [1:0] STATUS_OK        = 2'd0;
   localparam logic [1:0] STATUS_REJECTED  = 2'd1;
@@ -66,14 +68,16 @@
   logic        is_inject;
   logic        is_counter;
   logic        is_valid;
+  logic        is_evictions;
   logic        known;
 
-  assign is_seed    = acc_addr <= ADDR_SEED3;
-  assign is_walk    = acc_addr == ADDR_WALK;
-  assign is_inject  = acc_addr == ADDR_INJECT;
-  assign is_counter = acc_addr >= ADDR_ECC_CORR && acc_addr <= ADDR_REJECTED;
-  assign is_valid   = acc_addr == ADDR_VALID;
-  assign known      = is_seed || is_walk || is_inject || is_counter || is_valid;
+  assign is_seed      = acc_addr <= ADDR_SEED3;
+  assign is_walk      = acc_addr == ADDR_WALK;
+  assign is_inject    = acc_addr == ADDR_INJECT;
+  assign is_counter   = acc_addr >= ADDR_ECC_CORR && acc_addr <= ADDR_REJECTED;
+  assign is_valid     = acc_addr == ADDR_VALID;
+  assign is_evictions = acc_addr == ADDR_EVICTIONS;
+  assign known        = is_seed || is_walk || is_inject || is_counter || is_valid || is_evictions;
 
   // ==========================================================================
   // Seed write sequence
@@ -211,6 +215,7 @@
   logic [15:0] ecc_uncorr;
   logic [15:0] stale_cmp;
   logic [15:0] rejected;
+  logic [15:0] evictions;
 
   // refused writes: seed with valid entries, read-only registers
   assign reject_now = seed_reject || (write_now && is_valid) || seed_refuse;
@@ -228,11 +233,13 @@
       ecc_uncorr <= '0;
       stale_cmp  <= '0;
       rejected   <= '0;
+      evictions  <= '0;
     end else begin
       ecc_corr   <= saturating_add(write_now && acc_addr == ADDR_ECC_CORR   ? '0 : ecc_corr,   ecc_corr_inc);
       ecc_uncorr <= saturating_add(write_now && acc_addr == ADDR_ECC_UNCORR ? '0 : ecc_uncorr, ecc_uncorr_inc);
       stale_cmp  <= saturating_add(write_now && acc_addr == ADDR_STALE_CMP  ? '0 : stale_cmp,  {3'b0, stale_cmp_inc});
       rejected   <= saturating_add(write_now && acc_addr == ADDR_REJECTED   ? '0 : rejected,   {3'b0, reject_now});
+      evictions  <= saturating_add(write_now && acc_addr == ADDR_EVICTIONS  ? '0 : evictions,  {3'b0, evict_inc});
     end
   end
 
@@ -280,6 +287,7 @@
       ADDR_STALE_CMP:             read_value = {16'b0, stale_cmp};
       ADDR_REJECTED:              read_value = {16'b0, rejected};
       ADDR_VALID:                 read_value = {20'b0, valid_count};
+      ADDR_EVICTIONS:             read_value = {16'b0, evictions};
       default:                    read_value = '0;
     endcase
   end
--- a/rtl/qsf_victim_buffer.sv
+++ b/rtl/qsf_victim_buffer.sv
@@ -24,7 +24,10 @@
   input  logic        cmp_valid,
   output logic        cmp_ready,
   input  logic [17:0] cmp_data,
-  output logic        stale_inc
+  output logic        stale_inc,
+
+  // line taken into an entry
+  output logic        evict_inc
 );
 
   // ==========================================================================
@@ -61,6 +64,8 @@
     take_sharers <= alloc_sharers;
   end
 
+  assign evict_inc = take;
+
   always_comb begin
     query_match = 1'b0;
     for (int e = 0; e < 16; e++) begin
