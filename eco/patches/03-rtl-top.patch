--- a/rtl/rdu_decode.sv
+++ b/rtl/rdu_decode.sv
@@ -19,6 +19,9 @@
   // slot bus to partition 0
   output logic [BUS_W-1:0]                slot_bus,
 
+  // kind 3 is a partial-line response, else reserved
+  input  logic                            partial_enable,
+
   // reserved headers dropped by the last issued flit
   output logic [2:0]                      drops
 );
@@ -32,12 +35,14 @@
 
   logic [2:0]       due;
   logic [1:0]       due_group;
+  logic             due_low;
 
   logic [2:0]       slot_kind        [SLOTS];
   logic [1:0]       slot_group       [SLOTS];
   logic             slot_wraps       [SLOTS];
   logic [2:0]       slot_due         [SLOTS+1];
   logic [1:0]       slot_due_group   [SLOTS+1];
+  logic             slot_due_low     [SLOTS+1];
 
   logic [1:0]       lane_kind        [SLOTS];
   logic [1:0]       lane_quarter     [SLOTS];
@@ -50,11 +55,14 @@
   // header fields
   // A packed completion leaves its group when the count carries out of the
   // low eight ID bits, and then it can only reach the next group.
+  logic             slot_spare       [SLOTS];
+
   for (genvar s = 0; s < SLOTS; s++) begin : g_slot
     logic [ID_W-1:0] id;
     logic [1:0]      count;
 
     assign slot_kind[s]  = head_flit[SLOT_W*s + HDR_KIND_LO +: 3];
+    assign slot_spare[s] = head_flit[SLOT_W*s + HDR_SPARE];
     assign id            = head_flit[SLOT_W*s + HDR_ID_LO +: ID_W];
     assign count         = head_flit[SLOT_W*s + HDR_COUNT_LO +: 2];
     assign slot_group[s] = id[ID_W-1 -: 2];
@@ -62,10 +70,13 @@
   end
 
   // Each slot sees the quarters still due from the slots before it, so the
-  // quarters of a data header may run on into the next flit.
+  // quarters of a data header may run on into the next flit. A partial
+  // response counts down from two, which numbers its quarters 2 and 3; the
+  // low flag turns them into 0 and 1 for the low half.
   always_comb begin
     slot_due[0]       = due;
     slot_due_group[0] = due_group;
+    slot_due_low[0]   = due_low;
 
     for (int s = 0; s < SLOTS; s++) begin
       lane_kind[s]         = LANE_NONE;
@@ -77,10 +88,11 @@
       lane_reserved[s]     = 1'b0;
       slot_due[s+1]        = 3'd0;
       slot_due_group[s+1]  = slot_due_group[s];
+      slot_due_low[s+1]    = slot_due_low[s];
 
       if (slot_due[s] != 3'd0) begin
         lane_kind[s]       = LANE_QUARTER;
-        lane_quarter[s]    = 2'(3'd4 - slot_due[s]);
+        lane_quarter[s]    = 2'(3'd4 - slot_due[s]) ^ {slot_due_low[s], 1'b0};
         lane_first[s]      = 1'b1;
         lane_first_hops[s] = slot_due_group[s];
         slot_due[s+1]      = slot_due[s] - 3'd1;
@@ -93,12 +105,24 @@
             lane_first[s]       = 1'b1;
             slot_due[s+1]       = 3'd4;
             slot_due_group[s+1] = slot_group[s];
+            slot_due_low[s+1]   = 1'b0;
           end
           KIND_COMP: begin
             lane_kind[s]        = LANE_COMP;
             lane_first[s]       = 1'b1;
             lane_second[s]      = slot_wraps[s];
           end
+          KIND_PARTIAL: begin
+            if (partial_enable) begin
+              lane_kind[s]        = LANE_DATA;
+              lane_first[s]       = 1'b1;
+              slot_due[s+1]       = 3'd2;
+              slot_due_group[s+1] = slot_group[s];
+              slot_due_low[s+1]   = !slot_spare[s];
+            end else begin
+              lane_reserved[s]    = 1'b1;
+            end
+          end
           default: begin
             lane_reserved[s]    = 1'b1;
           end
@@ -148,9 +172,11 @@
     if (!rst_n) begin
       due       <= 3'd0;
       due_group <= 2'd0;
+      due_low   <= 1'b0;
     end else if (issue) begin
       due       <= slot_due[SLOTS];
       due_group <= slot_due_group[SLOTS];
+      due_low   <= slot_due_low[SLOTS];
     end
   end
 
--- a/rtl/rdu_pkg.sv
+++ b/rtl/rdu_pkg.sv
@@ -24,6 +24,7 @@
   localparam int LINE_IDX_W   = 6;
   localparam int FLIT_W       = 512;
   localparam int SLOT_W       = 128;
+  localparam int QUARTER_BYTES = SLOT_W / 8;
   localparam int LANE_W       = 138;
   localparam int BUS_W        = 4 * LANE_W;
   localparam int CREDIT_W     = 3;
@@ -44,6 +45,8 @@
   localparam int HDR_ID_LO    = 112;
   localparam int HDR_STATE_HI = 111;
   localparam int HDR_STATE_LO = 108;
+  localparam int HDR_ENABLES_HI = 31;
+  localparam int HDR_ENABLES_LO = 0;
 
   // header kinds
   localparam logic [2:0] KIND_NULL    = 3'd0;
@@ -79,6 +82,7 @@
   localparam logic [5:0] REG_FLITS     = 6'h02;
   localparam logic [5:0] REG_DROPS     = 6'h03;
   localparam logic [5:0] REG_STATUS    = 6'h04;
+  localparam logic [5:0] REG_CONTROL   = 6'h08;
   localparam logic [5:0] REG_RESPONSES = 6'h02;
   localparam logic [5:0] REG_ERRORS    = 6'h03;
   localparam logic [5:0] REG_OCCUPANCY = 6'h04;
--- a/rtl/rdu_top_regs.sv
+++ b/rtl/rdu_top_regs.sv
@@ -16,6 +16,9 @@
   output logic [RING_DATA_W-1:0] reg_rdata,
   output logic                   reg_error,
 
+  // configuration
+  output logic                   partial_enable,
+
   // events and status
   input  logic                   flit_taken,
   input  logic [2:0]             drops_taken,
@@ -35,6 +38,14 @@
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      partial_enable <= 1'b0;
+    end else if (reg_valid && reg_write && (reg_addr == REG_CONTROL)) begin
+      partial_enable <= reg_wdata[0];
+    end
+  end
+
   // counters
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -59,6 +70,10 @@
       REG_FLITS:   reg_rdata = flit_count;
       REG_DROPS:   reg_rdata = drop_count;
       REG_STATUS:  reg_rdata = RING_DATA_W'(ingress_flits);
+      REG_CONTROL: begin
+        reg_rdata = RING_DATA_W'(partial_enable);
+        reg_error = 1'b0;
+      end
       default:     reg_error = 1'b1;
     endcase
   end
--- a/rtl/tulcea_rdu.sv
+++ b/rtl/tulcea_rdu.sv
@@ -159,6 +159,7 @@
   logic [6:0]                     ingress_flits;
   logic [PARTITIONS*CREDIT_W-1:0] credit_lanes;
   logic [2:0]                     drops;
+  logic                           partial_enable;
 
   assign credit_lanes = credit_chain[0];
 
@@ -186,14 +187,15 @@
   );
 
   rdu_decode u_decode (
-    .clk          (link_clk),
-    .rst_n        (link_reset_n),
-    .head_valid   (head_valid),
-    .head_flit    (head_flit),
-    .pop          (pop),
-    .credit_lanes (credit_lanes),
-    .slot_bus     (slot_bus[0]),
-    .drops        (drops)
+    .clk            (link_clk),
+    .rst_n          (link_reset_n),
+    .head_valid     (head_valid),
+    .head_flit      (head_flit),
+    .pop            (pop),
+    .credit_lanes   (credit_lanes),
+    .slot_bus       (slot_bus[0]),
+    .partial_enable (partial_enable),
+    .drops          (drops)
   );
 
   // ==========================================================================
@@ -280,17 +282,18 @@
   );
 
   rdu_top_regs u_top_regs (
-    .clk           (link_clk),
-    .rst_n         (link_reset_n),
-    .reg_valid     (reg_valid),
-    .reg_write     (reg_write),
-    .reg_addr      (reg_addr),
-    .reg_wdata     (reg_wdata),
-    .reg_rdata     (reg_rdata),
-    .reg_error     (reg_error),
-    .flit_taken    (flit_valid),
-    .drops_taken   (drops),
-    .ingress_flits (ingress_flits)
+    .clk            (link_clk),
+    .rst_n          (link_reset_n),
+    .reg_valid      (reg_valid),
+    .reg_write      (reg_write),
+    .reg_addr       (reg_addr),
+    .reg_wdata      (reg_wdata),
+    .reg_rdata      (reg_rdata),
+    .reg_error      (reg_error),
+    .partial_enable (partial_enable),
+    .flit_taken     (flit_valid),
+    .drops_taken    (drops),
+    .ingress_flits  (ingress_flits)
   );
 
   // ==========================================================================
