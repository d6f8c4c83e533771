--- a/rtl/rdu_data_buf.sv
+++ b/rtl/rdu_data_buf.sv
@@ -19,11 +19,14 @@
   input  logic [1:0][LINE_IDX_W-1:0]    write_line,
   input  logic [1:0]                    write_beat,
   input  logic [1:0][SLOT_W-1:0]        write_data,
+  input  logic [1:0][QUARTER_BYTES-1:0] write_enables,
 
-  // quarter-written marks, port k for SRAM pair k % 2
+  // quarter-written marks, port k for SRAM pair k % 2; a partial response
+  // marks its pair in both beats
   input  logic [3:0]                    mark_valid,
   input  logic [3:0][LINE_IDX_W-1:0]    mark_line,
   input  logic [3:0]                    mark_beat,
+  input  logic [3:0]                    mark_both,
 
   // beat reads
   input  logic                          read_valid,
@@ -58,6 +61,12 @@
     return {prefix[LINES-1], index};
   endfunction
 
+  function automatic logic [63:0] byte_mask(input logic [7:0] enables);
+    for (int b = 0; b < 8; b++) begin
+      byte_mask[8*b +: 8] = {8{enables[b]}};
+    end
+  endfunction
+
   // one-hot decode in two halves, so that it maps to a predecoder
   function automatic logic [LINES-1:0] decode_line(input logic                  enable,
                                                    input logic [LINE_IDX_W-1:0] line);
@@ -75,7 +84,9 @@
   // --------------------------------------------------------------------------
 
   // SRAMs 0 and 1 hold beat bits 127:0 (even quarters), 2 and 3 bits
-  // 255:128 (odd quarters); the address is {line, beat}.
+  // 255:128 (odd quarters); the address is {line, beat}. Byte enables of a
+  // partial response reach the bit mask, so disabled bytes keep the line's
+  // old contents.
   for (genvar k = 0; k < SRAMS; k++) begin : g_sram
     localparam int PAIR = k / 2;
     localparam int HALF = k % 2;
@@ -85,7 +96,7 @@
       .write_en   (write_valid[PAIR]),
       .write_addr ({write_line[PAIR], write_beat[PAIR]}),
       .write_data (write_data[PAIR][64*HALF +: 64]),
-      .write_mask ('1),
+      .write_mask (byte_mask(write_enables[PAIR][8*HALF +: 8])),
       .read_en    (read_valid),
       .read_addr  ({read_line, read_beat}),
       .read_data  (read_data[64*k +: 64])
@@ -164,9 +175,13 @@
       logic [LINES-1:0] select;
       logic [1:0]       quarter;
       select  = decode_line(mark_valid[k], mark_line[k]);
-      quarter = {mark_beat[k], 1'(k % 2)};
-      for (int l = 0; l < LINES; l++) begin
-        quarter_mark[l][quarter] = quarter_mark[l][quarter] || select[l];
+      for (int beat = 0; beat < 2; beat++) begin
+        quarter = {1'(beat), 1'(k % 2)};
+        if (mark_both[k] || (mark_beat[k] == 1'(beat))) begin
+          for (int l = 0; l < LINES; l++) begin
+            quarter_mark[l][quarter] = quarter_mark[l][quarter] || select[l];
+          end
+        end
       end
     end
   end
--- a/rtl/rdu_part.sv
+++ b/rtl/rdu_part.sv
@@ -115,9 +115,11 @@
   logic [1:0][LINE_IDX_W-1:0] write_line;
   logic [1:0]                 write_beat;
   logic [1:0][SLOT_W-1:0]     write_data;
+  logic [1:0][QUARTER_BYTES-1:0] write_enables;
   logic [3:0]                 mark_valid;
   logic [3:0][LINE_IDX_W-1:0] mark_line;
   logic [3:0]                 mark_beat;
+  logic [3:0]                 mark_both;
   logic                       drop_valid;
   logic [LINE_IDX_W-1:0]      drop_line;
 
@@ -198,9 +200,11 @@
     .write_line       (write_line),
     .write_beat       (write_beat),
     .write_data       (write_data),
+    .write_enables    (write_enables),
     .mark_valid       (mark_valid),
     .mark_line        (mark_line),
-    .mark_beat        (mark_beat)
+    .mark_beat        (mark_beat),
+    .mark_both        (mark_both)
   );
 
   // --------------------------------------------------------------------------
@@ -297,9 +301,11 @@
     .write_line      (write_line),
     .write_beat      (write_beat),
     .write_data      (write_data),
+    .write_enables   (write_enables),
     .mark_valid      (mark_valid),
     .mark_line       (mark_line),
     .mark_beat       (mark_beat),
+    .mark_both       (mark_both),
     .read_valid      (read_valid),
     .read_line       (read_line),
     .read_beat       (read_beat),
--- a/rtl/rdu_part_in.sv
+++ b/rtl/rdu_part_in.sv
@@ -41,9 +41,11 @@
   output logic [1:0][LINE_IDX_W-1:0]    write_line,
   output logic [1:0]                    write_beat,
   output logic [1:0][SLOT_W-1:0]        write_data,
+  output logic [1:0][QUARTER_BYTES-1:0] write_enables,
   output logic [3:0]                    mark_valid,
   output logic [3:0][LINE_IDX_W-1:0]    mark_line,
-  output logic [3:0]                    mark_beat
+  output logic [3:0]                    mark_beat,
+  output logic [3:0]                    mark_both
 );
 
   localparam int LANES       = 4;
@@ -56,6 +58,7 @@
   localparam int START_DELAY = 4;
   localparam int START_W     = $clog2(START_DELAY + 1);
   localparam int OWED_W      = $clog2(STAGE_DEPTH + LANES + 1);
+  localparam int ENABLES_W   = 2 * QUARTER_BYTES;
 
   typedef struct packed {
     logic [BANKS-1:0]  banks;
@@ -469,6 +472,73 @@
   end
 
   // --------------------------------------------------------------------------
+  // Byte enables of partial responses
+  // --------------------------------------------------------------------------
+
+  // A PARTIAL header travels as a DATA lane. Its quarters are written under
+  // its byte enables, quarter 2*spare through pair 0 with enables 15:0 and
+  // quarter 2*spare+1 through pair 1 with enables 31:16, and they mark their
+  // pair in both beats. A DATA header enables every byte.
+  logic [LANES-1:0]                window_partial;
+  logic [LANES-1:0][ENABLES_W-1:0] window_enables;
+  logic [LANES-1:0]                partial_ahead;
+  logic [LANES-1:0][ENABLES_W-1:0] enables_ahead;
+  logic                            issued_partial;
+  logic [ENABLES_W-1:0]            issued_enables;
+  logic                            current_partial;
+  logic [ENABLES_W-1:0]            current_enables;
+  logic [1:0]                      pair_partial;
+  logic [1:0][ENABLES_W-1:0]       pair_enables;
+  logic [1:0]                      mark_pending_both;
+
+  always_comb begin
+    for (int i = 0; i < LANES; i++) begin
+      slot_t slot;
+      slot              = window_slot[i];
+      window_partial[i] = window_data[i] && (slot.data[HDR_KIND_HI:HDR_KIND_LO] == KIND_PARTIAL);
+      window_enables[i] = window_partial[i] ? slot.data[HDR_ENABLES_HI:HDR_ENABLES_LO] : '1;
+    end
+  end
+
+  // A quarter's header is the nearest header ahead of it in the window.
+  always_comb begin
+    logic                 partial;
+    logic [ENABLES_W-1:0] enables;
+    partial        = 1'b0;
+    enables        = '1;
+    issued_partial = 1'b0;
+    issued_enables = '0;
+    for (int i = 0; i < LANES; i++) begin
+      partial_ahead[i] = partial;
+      enables_ahead[i] = enables;
+      if (window_valid[i] && window_data[i]) begin
+        partial = window_partial[i];
+        enables = window_enables[i];
+      end
+      issued_partial = issued_partial || (issue[i] && window_partial[i]);
+      issued_enables = issued_enables | (window_enables[i] & {ENABLES_W{issue[i] && window_data[i]}});
+    end
+  end
+
+  always_comb begin
+    for (int p = 0; p < 2; p++) begin
+      pair_partial[p]   = pair_same_cycle[p] ? partial_ahead[pair_user[p]] : current_partial;
+      pair_enables[p]   = pair_same_cycle[p] ? enables_ahead[pair_user[p]] : current_enables;
+      write_enables[p]  = pair_enables[p][QUARTER_BYTES*p +: QUARTER_BYTES];
+      mark_both[p]      = mark_pending_both[p];
+      mark_both[2 + p]  = current_partial;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (data_issue) begin
+      current_partial <= issued_partial;
+      current_enables <= issued_enables;
+    end
+    mark_pending_both <= pair_partial;
+  end
+
+  // --------------------------------------------------------------------------
   // Staging pointers and credit lanes
   // --------------------------------------------------------------------------
 
