--- a/model/rdu_ref_pkg.sv
+++ b/model/rdu_ref_pkg.sv
@@ -40,6 +40,7 @@
   localparam int REG_FLITS     = 2;
   localparam int REG_DROPS     = 3;
   localparam int REG_STATUS    = 4;
+  localparam int REG_CONTROL   = 8;
   localparam int REG_RESPONSES = 2;
   localparam int REG_ERRORS    = 3;
   localparam int REG_OCCUPANCY = 4;
@@ -75,6 +76,15 @@
     return header_slot(SLOT_DATA, id, 0, state);
   endfunction
 
+  // enables bit i carries byte 32*half+i of the line
+  function automatic logic [127:0] partial_header(int id, int state, bit half,
+                                                  logic [31:0] enables);
+    logic [127:0] slot;
+    slot       = header_slot(SLOT_PARTIAL, id, 0, state, half);
+    slot[31:0] = enables;
+    return slot;
+  endfunction
+
   // completes ids consecutive IDs from first_id
   function automatic logic [127:0] comp_header(int first_id, int ids, int state);
     return header_slot(SLOT_COMP, first_id, ids - 1, state);
@@ -110,6 +120,8 @@
     int           state;
     logic [45:0]  line;
     logic [511:0] data;
+    logic [511:0] known;
+    bit           partial;
     bit   [3:0]   quarters;
     bit           held;
     rdu_writeback holder;
@@ -117,11 +129,12 @@
     bit           started;
 
     function string describe();
+      string read_kind = partial ? "partial read" : "read";
       if (!is_read)
         return $sformatf("completion %03x", id);
       if (held)
-        return $sformatf("read %03x (held behind %03x)", id, holder.id);
-      return $sformatf("read %03x", id);
+        return $sformatf("%s %03x (held behind %03x)", read_kind, id, holder.id);
+      return $sformatf("%s %03x", read_kind, id);
     endfunction
   endclass
 
@@ -156,6 +169,9 @@
     // slot stream
     int           quarters_left;
     rdu_item      quarter_item;
+    bit           quarter_partial;
+    bit           quarter_half;
+    logic [31:0]  quarter_enables;
 
     // counters and configuration
     longint       flits;
@@ -164,6 +180,7 @@
     longint       errors    [GROUPS];
     longint       held      [GROUPS];
     logic [31:0]  scratch   [NODES];
+    logic [31:0]  control;
 
     // results for the bench
     string        messages  [$];
@@ -197,8 +214,12 @@
       end
       foreach (scratch[n])
         scratch[n] = '0;
-      quarters_left = 0;
-      quarter_item  = null;
+      control         = '0;
+      quarters_left   = 0;
+      quarter_item    = null;
+      quarter_partial = 1'b0;
+      quarter_half    = 1'b0;
+      quarter_enables = '0;
       flits         = 0;
       drops         = 0;
     endfunction
@@ -257,31 +278,65 @@
 
     function void slot(logic [127:0] data);
       if (quarters_left > 0) begin
-        int q = 4 - quarters_left;
-        if (quarter_item != null) begin
-          quarter_item.data[128*q +: 128] = data;
-          quarter_item.quarters[q]        = 1'b1;
-        end
+        if (quarter_partial)
+          partial_quarter(data);
+        else
+          full_quarter(data);
         quarters_left--;
         return;
       end
 
       case (int'(data[127:125]))
-        SLOT_NULL: ;
-        SLOT_DATA: data_response(data);
-        SLOT_COMP: completion(data);
-        default:   drops++;
+        SLOT_NULL:    ;
+        SLOT_DATA:    read_response(data, 1'b0);
+        SLOT_COMP:    completion(data);
+        SLOT_PARTIAL: begin
+          if (control[0])
+            read_response(data, 1'b1);
+          else
+            drops++;
+        end
+        default:      drops++;
       endcase
     endfunction
 
-    function void data_response(logic [127:0] header);
+    function void full_quarter(logic [127:0] data);
+      int q = 4 - quarters_left;
+      if (quarter_item == null)
+        return;
+      quarter_item.data[128*q +: 128]  = data;
+      quarter_item.known[128*q +: 128] = '1;
+      quarter_item.quarters[q]         = 1'b1;
+    endfunction
+
+    // Only the enabled bytes are written, and the quarter counts as written
+    // in both beats, so the line is complete after the second quarter.
+    function void partial_quarter(logic [127:0] data);
+      int pair = 2 - quarters_left;
+      int q    = 2 * quarter_half + pair;
+      if (quarter_item == null)
+        return;
+      for (int b = 0; b < 16; b++) begin
+        if (quarter_enables[16*pair + b]) begin
+          quarter_item.data[128*q + 8*b +: 8]  = data[8*b +: 8];
+          quarter_item.known[128*q + 8*b +: 8] = '1;
+        end
+      end
+      quarter_item.quarters[pair]     = 1'b1;
+      quarter_item.quarters[pair + 2] = 1'b1;
+    endfunction
+
+    function void read_response(logic [127:0] header, bit partial);
       int      id    = int'(header[121:112]);
       int      group = id / GROUP_IDS;
       longint  key;
       rdu_item item;
 
-      quarters_left = 4;
-      quarter_item  = null;
+      quarters_left   = partial ? 2 : 4;
+      quarter_item    = null;
+      quarter_partial = partial;
+      quarter_half    = header[122];
+      quarter_enables = header[31:0];
       if (entry_kind[id] != ENTRY_READ) begin
         errors[group]++;
         return;
@@ -291,10 +346,12 @@
       item.group   = group;
       item.id      = id;
       item.is_read = 1'b1;
+      item.partial = partial;
       item.core    = entry_core[id];
       item.state   = int'(header[111:108]);
       item.line    = entry_line[id];
       item.data    = '0;
+      item.known   = '0;
       entry_kind[id] = ENTRY_IDLE;
       responses[group]++;
 
@@ -472,9 +529,11 @@
                                 half, item.describe()));
         return;
       end
-      if (data !== item.data[256*half +: 256])
-        report(group, $sformatf("beat %0d of %s: data expected %064x, seen %064x",
-                                half, item.describe(), item.data[256*half +: 256], data));
+      // bytes that a partial response did not enable are not checked
+      if ((data & item.known[256*half +: 256]) !== item.data[256*half +: 256])
+        report(group, $sformatf("beat %0d of %s: data expected %064x under mask %064x, seen %064x",
+                                half, item.describe(), item.data[256*half +: 256],
+                                item.known[256*half +: 256], data));
     endfunction
 
     // ------------------------------------------------------------------------
@@ -567,14 +626,23 @@
 
     function bit register_exists(int node, int address);
       if (node == 0)
-        return address <= REG_STATUS;
+        return address <= REG_STATUS || address == REG_CONTROL;
       if (node < NODES)
         return address <= REG_HELD;
       return 1'b0;
     endfunction
 
     function bit register_writable(int node, int address);
-      return register_exists(node, address) && address == REG_SCRATCH;
+      return register_exists(node, address) &&
+             (address == REG_SCRATCH || (node == 0 && address == REG_CONTROL));
+    endfunction
+
+    // a ring write that completed without an error
+    function void register_write(int node, int address, logic [31:0] wdata);
+      if (address == REG_SCRATCH)
+        scratch[node] = wdata;
+      else if (node == 0 && address == REG_CONTROL)
+        control = {31'b0, wdata[0]};
     endfunction
 
     // value expected when the link side is idle; mask selects the bits checked
@@ -590,6 +658,7 @@
           REG_FLITS:   value = flits[31:0];
           REG_DROPS:   value = drops[31:0];
           REG_STATUS:  mask  = 32'h0000_007f;
+          REG_CONTROL: value = control;
           default:     mask  = '0;
         endcase
       end else begin
