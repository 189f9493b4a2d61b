diff --git a/model/epf_ref.sv b/model/epf_ref.sv
index 4af1647..19e3511 100644
--- a/model/epf_ref.sv
+++ b/model/epf_ref.sv
@@ -13,12 +13,15 @@ package epf_ref_pkg;
   localparam logic [2:0] OP_SH_READ = 3'd3;
   localparam logic [2:0] OP_ISO_WRITE = 3'd4;
   localparam logic [2:0] OP_ISO_READ = 3'd5;
+  localparam logic [2:0] OP_BLOCK_WRITE = 3'd6;
+  localparam logic [2:0] OP_BLOCK_READ = 3'd7;
 
   // Table kinds
   localparam int TABLE_NONE = 0;
   localparam int TABLE_VLAN = 1;
   localparam int TABLE_SH = 2;
   localparam int TABLE_ISO = 3;
+  localparam int TABLE_BLOCK = 4;
 
   // One value of a table entry and the window in which it took effect
   typedef struct packed {
@@ -65,14 +68,14 @@ package epf_ref_pkg;
 
   // Filter one copy against one set of table values
   function automatic logic [127:0] filter(logic [63:0] desc, logic [127:0] entry, logic [31:0] sh,
-                                          logic [31:0] iso);
+                                          logic [31:0] iso, logic [31:0] block);
     logic [31:0] forwarding;
     logic [31:0] egress;
     logic [31:0] untagged;
     for (int p = 0; p < 32; p++) begin
       forwarding[p] = entry[65+2*p] & entry[64+2*p];
     end
-    egress = entry[31:0] & forwarding & sh & iso & ~(32'd1 << desc[16:12]);
+    egress = entry[31:0] & forwarding & sh & iso & ~(32'd1 << desc[16:12]) & ~block;
     untagged = entry[63:32] & egress;
     return {untagged, egress, desc};
   endfunction
@@ -87,6 +90,7 @@ package epf_ref_pkg;
     version_t vlan_history[4096][$];
     version_t sh_history[256][$];
     version_t iso_history[16][$];
+    version_t block_history[$];
 
     // Lane-0 packets and VLAN writes in arrival order
     int packet_count;
@@ -125,6 +129,9 @@ package epf_ref_pkg;
       for (int g = 0; g < 16; g++) begin
         iso_history[g].push_back(make_version(128'hffff_ffff, 128'hffff_ffff, -1, -1, -1));
       end
+
+      // The block mask is undefined until the first reset
+      block_history.push_back(make_version('0, '0, -1, -1, -1));
     endfunction
 
     function automatic version_t make_version(logic [127:0] value, logic [127:0] known, longint accepted,
@@ -157,6 +164,10 @@ package epf_ref_pkg;
       return iso_history[group][$];
     endfunction
 
+    function automatic version_t latest_block();
+      return block_history[$];
+    endfunction
+
     function automatic bit vlan_ready(int vlan);
       version_t v;
       v = latest_vlan(vlan);
@@ -252,8 +263,16 @@ package epf_ref_pkg;
         OP_ISO_READ: begin
           value = latest_iso(index[3:0]).value[31:0];
         end
-        default: begin
-          value = '0;
+        OP_BLOCK_WRITE: begin
+          block_history.push_back(make_version(128'(data), 128'hffff_ffff, cycle, NEVER, order));
+          value = data;
+          table_kind = TABLE_BLOCK;
+        end
+        OP_BLOCK_READ: begin
+          if (!(&latest_block().known[31:0])) begin
+            last_error = "block read before the first reset";
+          end
+          value = latest_block().value[31:0];
         end
       endcase
 
@@ -277,6 +296,7 @@ package epf_ref_pkg;
         TABLE_VLAN: mark_answer(vlan_history[table_index], order, cycle);
         TABLE_SH: mark_answer(sh_history[table_index], order, cycle);
         TABLE_ISO: mark_answer(iso_history[table_index], order, cycle);
+        TABLE_BLOCK: mark_answer(block_history, order, cycle);
         default: ;
       endcase
     endfunction
@@ -309,6 +329,7 @@ package epf_ref_pkg;
           TABLE_VLAN: mark_answer(vlan_history[table_index], order, cycle);
           TABLE_SH: mark_answer(sh_history[table_index], order, cycle);
           TABLE_ISO: mark_answer(iso_history[table_index], order, cycle);
+          TABLE_BLOCK: mark_answer(block_history, order, cycle);
           default: ;
         endcase
         if (table_kind == TABLE_VLAN) begin
@@ -333,10 +354,11 @@ package epf_ref_pkg;
         end
       end
 
-      // Restore the isolation masks
+      // Restore the isolation masks and clear the block mask
       for (int g = 0; g < 16; g++) begin
         iso_history[g].push_back(make_version(128'hffff_ffff, 128'hffff_ffff, cycle, cycle, packet_count - 1));
       end
+      block_history.push_back(make_version('0, 128'hffff_ffff, cycle, cycle, packet_count - 1));
     endfunction
 
     // Settle a cut field on the value that a read returned
@@ -359,14 +381,19 @@ package epf_ref_pkg;
       version_t entry;
       version_t sh;
       version_t iso;
+      version_t block;
       last_error = "";
       entry = latest_vlan(desc[11:0]);
       sh = latest_sh(desc[28:21]);
       iso = latest_iso(desc[20:17]);
+      block = latest_block();
       if (!vlan_ready(desc[11:0]) || !sh_ready(desc[28:21])) begin
         last_error = $sformatf("lookup of unwritten VLAN %0d or SH group %0d", desc[11:0], desc[28:21]);
       end
-      return filter(desc, entry.value, sh.value[31:0], iso.value[31:0]);
+      if (!(&block.known[31:0])) begin
+        last_error = "lookup before the first reset";
+      end
+      return filter(desc, entry.value, sh.value[31:0], iso.value[31:0], block.value[31:0]);
     endfunction
 
     // Lane-0 order of the first VLAN write accepted at or after a cycle
@@ -408,6 +435,7 @@ package epf_ref_pkg;
       int vlan_picks[$];
       int sh_picks[$];
       int iso_picks[$];
+      int block_picks[$];
       int fence;
       int limit;
       int vlan;
@@ -424,13 +452,14 @@ package epf_ref_pkg;
       candidates(vlan_history[vlan], accepted, delivered, 32'h7fff_ffff, vlan_picks);
       candidates(sh_history[sh_group], accepted, delivered, fence, sh_picks);
       candidates(iso_history[iso_group], accepted, delivered, fence, iso_picks);
+      candidates(block_history, accepted, delivered, fence, block_picks);
       nearest = 'x;
 
       if (vlan_uncertain[vlan] != 4'd0 || sh_uncertain[sh_group]) begin
         last_error = $sformatf("lookup of VLAN %0d or SH group %0d after a cut write", vlan, sh_group);
         return 1'b0;
       end
-      if (vlan_picks.size() == 0 || sh_picks.size() == 0 || iso_picks.size() == 0) begin
+      if (vlan_picks.size() == 0 || sh_picks.size() == 0 || iso_picks.size() == 0 || block_picks.size() == 0) begin
         last_error = $sformatf("no table value in effect for VLAN %0d, SH group %0d", vlan, sh_group);
         return 1'b0;
       end
@@ -446,6 +475,12 @@ package epf_ref_pkg;
           return 1'b0;
         end
       end
+      foreach (block_picks[i]) begin
+        if (!(&block_history[block_picks[i]].known[31:0])) begin
+          last_error = "lookup before the first reset";
+          return 1'b0;
+        end
+      end
 
       foreach (vlan_picks[i]) begin
         limit = fence;
@@ -461,13 +496,19 @@ package epf_ref_pkg;
             if (iso_history[iso_group][iso_picks[k]].order > limit) begin
               continue;
             end
-            expected = filter(desc, vlan_history[vlan][vlan_picks[i]].value,
-                              sh_history[sh_group][sh_picks[j]].value[31:0],
-                              iso_history[iso_group][iso_picks[k]].value[31:0]);
-            if (expected === got) begin
-              return 1'b1;
+            foreach (block_picks[m]) begin
+              if (block_history[block_picks[m]].order > limit) begin
+                continue;
+              end
+              expected = filter(desc, vlan_history[vlan][vlan_picks[i]].value,
+                                sh_history[sh_group][sh_picks[j]].value[31:0],
+                                iso_history[iso_group][iso_picks[k]].value[31:0],
+                                block_history[block_picks[m]].value[31:0]);
+              if (expected === got) begin
+                return 1'b1;
+              end
+              nearest = expected;
             end
-            nearest = expected;
           end
         end
       end
diff --git a/rtl/epf.sv b/rtl/epf.sv
index 351dd56..8d447de 100644
--- a/rtl/epf.sv
+++ b/rtl/epf.sv
@@ -72,9 +72,11 @@ module epf
   logic                                       answer_hold;
   logic [LANES-1:0]                           table_sh_write;
   logic [LANES-1:0]                           table_iso_write;
+  logic [LANES-1:0]                           table_block_write;
   logic [LANES-1:0][7:0]                      table_index;
   logic [LANES-1:0][31:0]                     table_data;
   logic [ISO_GROUPS-1:0][31:0]                iso_masks;
+  logic [31:0]                                block_mask;
 
   // Select the clock
   epf_clock_mux u_clock_mux (
@@ -174,16 +176,18 @@ module epf
       .head_desc       (head_desc[l]),
       .head_result     (head_result[l]),
       .retire          (retire[l]),
-      .retire_stall    (l != 0 && (table_sh_write[0] || table_iso_write[0])),
+      .retire_stall    (l != 0 && (table_sh_write[0] || table_iso_write[0] || table_block_write[0])),
       .answer_hold     (l == 0 && answer_hold),
       .table_sh_write  (table_sh_write[l]),
       .table_iso_write (table_iso_write[l]),
+      .table_block_write (table_block_write[l]),
       .table_index     (table_index[l]),
       .table_data      (table_data[l]),
       .sh_write        (table_sh_write[0]),
       .sh_write_index  (table_index[0]),
       .sh_write_data   (table_data[0]),
       .iso_masks       (iso_masks),
+      .block_mask      (block_mask),
       .out_valid       (out_valid[l]),
       .out_data        (out_data[128*l +: 128]),
       .out_ready       (out_ready[l])
@@ -279,7 +283,10 @@ module epf
     .iso_write         (table_iso_write[0]),
     .iso_index         (table_index[0][3:0]),
     .iso_data          (table_data[0]),
-    .iso_masks         (iso_masks)
+    .iso_masks         (iso_masks),
+    .block_write       (table_block_write[0]),
+    .block_data        (table_data[0]),
+    .block_mask        (block_mask)
   );
 
 endmodule
diff --git a/rtl/epf_config.sv b/rtl/epf_config.sv
index 8653ff4..ec0e5cf 100644
--- a/rtl/epf_config.sv
+++ b/rtl/epf_config.sv
@@ -30,7 +30,10 @@ module epf_config
   input  logic                              iso_write,
   input  logic [3:0]                        iso_index,
   input  logic [31:0]                       iso_data,
-  output logic [ISO_GROUPS-1:0][31:0]       iso_masks
+  output logic [ISO_GROUPS-1:0][31:0]       iso_masks,
+  input  logic                              block_write,
+  input  logic [31:0]                       block_data,
+  output logic [31:0]                       block_mask
 );
 
   typedef enum logic [2:0] {
@@ -59,6 +62,7 @@ module epf_config
   logic [LANES-1:1][COUNT_WIDTH-1:0] pending_less;
   logic [LANES-1:1][COUNT_WIDTH-1:0] rob_count_less;
   logic [ISO_GROUPS-1:0][31:0]       iso_q;
+  logic [31:0]                       block_q;
 
   // Decode the waiting packet, which stays in lane 0's input register until released
   assign packet = config_desc;
@@ -127,7 +131,7 @@ module epf_config
   always_comb begin
     case (packet.opcode)
       OP_VLAN_READ: answer_value = rmw_field[bank];
-      OP_VLAN_WRITE, OP_SH_WRITE, OP_ISO_WRITE: answer_value = packet.data;
+      OP_VLAN_WRITE, OP_SH_WRITE, OP_ISO_WRITE, OP_BLOCK_WRITE: answer_value = packet.data;
       default: answer_value = 32'd0;
     endcase
   end
@@ -185,4 +189,15 @@ module epf_config
 
   assign iso_masks = iso_q;
 
+  // Hold the egress block mask
+  always_ff @(posedge clk) begin
+    if (rst_q) begin
+      block_q <= '0;
+    end else if (block_write) begin
+      block_q <= block_data;
+    end
+  end
+
+  assign block_mask = block_q;
+
 endmodule
diff --git a/rtl/epf_egress.sv b/rtl/epf_egress.sv
index 11f8661..b863a49 100644
--- a/rtl/epf_egress.sv
+++ b/rtl/epf_egress.sv
@@ -16,12 +16,14 @@ module epf_egress
   input  logic                             answer_hold,
   output logic                             table_sh_write,
   output logic                             table_iso_write,
+  output logic                             table_block_write,
   output logic [7:0]                       table_index,
   output logic [31:0]                      table_data,
   input  logic                             sh_write,
   input  logic [7:0]                       sh_write_index,
   input  logic [31:0]                      sh_write_data,
   input  logic [ISO_GROUPS-1:0][31:0]      iso_masks,
+  input  logic [31:0]                      block_mask,
   output logic                             out_valid,
   output logic [127:0]                     out_data,
   input  logic                             out_ready
@@ -67,6 +69,7 @@ module epf_egress
   // Write the tables when their packet retires
   assign table_sh_write = retire && head_answer && head_packet.opcode == OP_SH_WRITE;
   assign table_iso_write = retire && head_answer && head_packet.opcode == OP_ISO_WRITE;
+  assign table_block_write = retire && head_answer && head_packet.opcode == OP_BLOCK_WRITE;
   assign table_index = head_packet.index[7:0];
   assign table_data = head_packet.data;
 
@@ -109,7 +112,7 @@ module epf_egress
   assign retire_answer = CONFIG_DECODE && retire_desc_q.config_flag;
   assign iso_index = retire_answer ? retire_packet.index[3:0] : retire_desc_q.iso_group;
   assign iso_mask = iso_masks[iso_index];
-  assign egress_map = retire_result_q[31:0] & sh_word & iso_mask & ~(32'd1 << retire_desc_q.source_port);
+  assign egress_map = retire_result_q[31:0] & sh_word & iso_mask & ~(32'd1 << retire_desc_q.source_port) & ~block_mask;
   assign untagged_map = retire_result_q[63:32] & egress_map;
 
   // Fill in an answer's value
@@ -117,6 +120,7 @@ module epf_egress
     case (retire_packet.opcode)
       OP_SH_READ: answer_value = sh_word;
       OP_ISO_READ: answer_value = iso_mask;
+      OP_BLOCK_READ: answer_value = block_mask;
       default: answer_value = retire_result_q[31:0];
     endcase
   end
diff --git a/rtl/epf_pkg.sv b/rtl/epf_pkg.sv
index 0982640..f1291ba 100644
--- a/rtl/epf_pkg.sv
+++ b/rtl/epf_pkg.sv
@@ -43,6 +43,8 @@ package epf_pkg;
   localparam logic [2:0] OP_SH_READ = 3'd3;
   localparam logic [2:0] OP_ISO_WRITE = 3'd4;
   localparam logic [2:0] OP_ISO_READ = 3'd5;
+  localparam logic [2:0] OP_BLOCK_WRITE = 3'd6;
+  localparam logic [2:0] OP_BLOCK_READ = 3'd7;
 
   // Bits needed to number the given count of items
   function automatic int index_width(input int count);
diff --git a/tb/epf_tb.sv b/tb/epf_tb.sv
index f7c4e16..6a4b63d 100644
--- a/tb/epf_tb.sv
+++ b/tb/epf_tb.sv
@@ -139,6 +139,10 @@ module epf_tb;
   longint captured_edge[logic [63:0]];
   longint capture_accepted[logic [63:0]];
 
+  // Open entries of the block-mask runs, one per bank
+  localparam int OPEN_GROUP = 77;
+  int open_vlans[$];
+
   // First edge with in_ready[0] high after the last packet
   longint packet_edge;
   longint reopen_edge;
@@ -198,6 +202,16 @@ module epf_tb;
     return $urandom | $urandom | $urandom;
   endfunction
 
+  // Block mask of none to three ports
+  function automatic logic [31:0] few_ports();
+    logic [31:0] ports;
+    ports = '0;
+    repeat ($urandom_range(3)) begin
+      ports[$urandom_range(31)] = 1'b1;
+    end
+    return ports;
+  endfunction
+
   function automatic logic [31:0] random_states();
     logic [31:0] states;
     for (int p = 0; p < 16; p++) begin
@@ -246,10 +260,10 @@ module epf_tb;
     if (opcode == OP_ISO_WRITE || opcode == OP_ISO_READ) begin
       word[55:48] = junk[7:0];
     end
-    if (opcode == OP_VLAN_READ || opcode == OP_SH_READ || opcode == OP_ISO_READ || opcode > 3'd5) begin
+    if (opcode == OP_VLAN_READ || opcode == OP_SH_READ || opcode == OP_ISO_READ || opcode == OP_BLOCK_READ) begin
       word[31:0] = $urandom;
     end
-    if (opcode > 3'd5) begin
+    if (opcode == OP_BLOCK_WRITE || opcode == OP_BLOCK_READ) begin
       word[59:44] = 16'($urandom);
     end
     return word;
@@ -293,7 +307,10 @@ module epf_tb;
     if (pick < 90) begin
       return packet(OP_ISO_READ, 0, $urandom_range(15), 0);
     end
-    return packet(3'($urandom_range(7, 6)), 0, 0, 0);
+    if (pick < 95) begin
+      return packet(OP_BLOCK_WRITE, 0, 0, few_ports());
+    end
+    return packet(OP_BLOCK_READ, 0, 0, 0);
   endfunction
 
   // Power virus sequence: lane i alternates banks i and i+4, rows and halves chosen so that
@@ -892,6 +909,7 @@ module epf_tb;
     logic [127:0] new_word;
     logic [31:0] sh;
     logic [31:0] iso;
+    logic [31:0] block;
     longint start;
     longint request;
     longint grant;
@@ -902,10 +920,11 @@ module epf_tb;
     new_entry = (old_entry & ~field_mask(field)) | (128'(data) << (32 * field));
     sh = tables.latest_sh(0).value[31:0];
     iso = tables.latest_iso(0).value[31:0];
+    block = tables.latest_block().value[31:0];
     write = packet(OP_VLAN_WRITE, field, vlan, data);
     probe = lookup(1, vlan, 31, 0, 0);
-    old_word = filter(probe, old_entry, sh, iso);
-    new_word = filter(probe, new_entry, sh, iso);
+    old_word = filter(probe, old_entry, sh, iso, block);
+    new_word = filter(probe, new_entry, sh, iso, block);
     if (old_word === new_word) begin
       fail($sformatf("%s: testbench write of %h leaves the bitmaps of VLAN %0d unchanged", what, data, vlan));
     end
@@ -959,6 +978,7 @@ module epf_tb;
     logic [127:0] expected;
     logic [31:0] sh;
     logic [31:0] iso;
+    logic [31:0] block;
 
     behind[0] = lookup(0, vlan, 31, 0, group);
     behind[1] = lookup(0, vlan, 30, 0, group);
@@ -997,20 +1017,21 @@ module epf_tb;
     entry = tables.latest_vlan(vlan).value;
     sh = tables.latest_sh(group).value[31:0];
     iso = tables.latest_iso(0).value[31:0];
+    block = tables.latest_block().value[31:0];
     for (int l = 0; l < LANES; l++) begin
       after[l] = lookup(l, vlan, 29, 0, group);
       send(l, after[l]);
     end
     settle(what, 300);
     for (int k = 0; k < 2; k++) begin
-      expected = filter(behind[k], entry, sh, iso);
+      expected = filter(behind[k], entry, sh, iso, block);
       if (captured[behind[k]] !== expected) begin
         fail($sformatf("%s: lane-0 lookup behind the packets got bitmaps %h, expected %h", what,
                        captured[behind[k]][127:64], expected[127:64]));
       end
     end
     for (int l = 0; l < LANES; l++) begin
-      expected = filter(after[l], entry, sh, iso);
+      expected = filter(after[l], entry, sh, iso, block);
       if (!captured.exists(after[l]) || captured[after[l]] !== expected) begin
         fail($sformatf("%s: lane %0d lookup after the answers got bitmaps %h, expected %h", what, l,
                        captured[after[l]][127:64], expected[127:64]));
@@ -1356,17 +1377,20 @@ module epf_tb;
     read_vlan(12'h864);
     settle("shared row");
 
-    // Reserved opcodes change nothing and answer zero
-    $display("  reserved opcodes");
+    // Block opcodes beside the other tables
+    $display("  block opcodes");
     for (int k = 0; k < 8; k++) begin
-      send(0, packet(3'(6 + k % 2), 0, 0, 0));
+      send(0, packet(3'(6 + k % 2), 0, 0, few_ports()));
     end
-    send(0, make_packet(3'd6, 2'd0, 12'd20, 32'hffff_ffff));
-    send(0, make_packet(3'd7, 2'd3, 12'd7, 32'hffff_ffff));
+    send(0, make_packet(OP_BLOCK_WRITE, 2'd0, 12'd20, 32'hffff_ffff));
+    send(0, make_packet(OP_BLOCK_READ, 2'd3, 12'd7, 32'hffff_ffff));
     read_vlan(20);
     send(0, packet(OP_SH_READ, 0, 7, 0));
     send(0, packet(OP_ISO_READ, 0, 7, 0));
-    settle("reserved opcodes");
+    send(0, lookup(0, 20, 4, 9, 7));
+    send(0, packet(OP_BLOCK_WRITE, 0, 0, 32'h0));
+    send(0, packet(OP_BLOCK_READ, 0, 0, 0));
+    settle("block opcodes");
 
     // Upper index bits are ignored for groups
     $display("  ignored index bits");
@@ -1810,6 +1834,488 @@ module epf_tb;
     drain("random");
   endtask
 
+  // Open entries on every bank and a group that permits every port
+  task automatic open_tables(logic [31:0] untagged[BANKS]);
+    open_vlans.delete();
+    for (int b = 0; b < BANKS; b++) begin
+      open_vlans.push_back(12'h200 | b);
+      write_vlan(open_vlans[b], {{32{2'd3}}, untagged[b], 32'hffff_ffff});
+    end
+    send(0, packet(OP_SH_WRITE, 0, OPEN_GROUP, 32'hffff_ffff));
+    settle("open tables", 2000);
+    active_vlans = open_vlans;
+    active_sh = '{OPEN_GROUP};
+  endtask
+
+  // Lookup on the lane's own pair of banks
+  function automatic logic [63:0] own_lookup(int lane, int index, int source);
+    return lookup(lane, open_vlans[lane + 4 * (index % 2)], source, 0, OPEN_GROUP);
+  endfunction
+
+  // Word of a lookup under a given block mask
+  function automatic logic [127:0] word_under(logic [63:0] desc, logic [31:0] block);
+    return filter(desc, tables.latest_vlan(desc[11:0]).value, tables.latest_sh(desc[28:21]).value[31:0],
+                  tables.latest_iso(desc[20:17]).value[31:0], block);
+  endfunction
+
+  function automatic void expect_word(logic [63:0] desc, logic [31:0] block, string what);
+    logic [127:0] expected;
+    expected = word_under(desc, block);
+    if (!captured.exists(desc)) begin
+      fail($sformatf("%s: copy %h was not delivered", what, desc));
+    end
+    else if (captured[desc] !== expected) begin
+      fail($sformatf("%s: copy %h got bitmaps %h, expected %h under block mask %h", what, desc,
+                     captured[desc][127:64], expected[127:64], block));
+    end
+  endfunction
+
+  function automatic void expect_answer(logic [63:0] request, logic [31:0] value, string what);
+    if (!captured.exists(request)) begin
+      fail($sformatf("%s: packet %h was not answered", what, request));
+    end
+    else if (captured[request] !== {32'd0, value, request}) begin
+      fail($sformatf("%s: answer value %h, expected %h", what, captured[request][95:64], value));
+    end
+  endfunction
+
+  // Block mask writes, reads and reset
+  task automatic test_block();
+    logic [31:0] untagged[BANKS];
+    logic [31:0] masks[$];
+    logic [63:0] write;
+    logic [63:0] read;
+    logic [63:0] cut;
+    logic [63:0] probes[$];
+    logic [63:0] desc;
+    int source;
+    int waited;
+
+    edge_limit = 16000;
+    start_capture();
+
+    // Read the mask left by the first reset
+    read = packet(OP_BLOCK_READ, 0, 0, 0);
+    send(0, read);
+    settle("first read");
+    expect_answer(read, 32'h0, "block read after the first reset");
+
+    for (int b = 0; b < BANKS; b++) begin
+      untagged[b] = (b % 2 == 0) ? 32'hffff_ffff : random_word();
+    end
+    open_tables(untagged);
+
+    // Write and read back
+    $display("  block writes and reads");
+    masks = '{32'h0000_0001, 32'h8000_0000, 32'h5555_5555, 32'haaaa_aaaa, 32'hffff_ffff, random_word(), 32'h0};
+    foreach (masks[i]) begin
+      write = packet(OP_BLOCK_WRITE, 0, 0, masks[i]);
+      read = packet(OP_BLOCK_READ, 0, 0, 0);
+      send(0, write);
+      send(0, read);
+      settle("write and read");
+      expect_answer(write, masks[i], "block write");
+      expect_answer(read, masks[i], "block read");
+    end
+
+    // Mask every bit on every lane
+    $display("  block mask on every lane");
+    masks = '{32'h5555_5555, 32'haaaa_aaaa, 32'hffff_ffff, 32'h8421_1248, 32'h0};
+    foreach (masks[i]) begin
+      send(0, packet(OP_BLOCK_WRITE, 0, 0, masks[i]));
+      settle("mask for lanes");
+      probes.delete();
+      for (int l = 0; l < LANES; l++) begin
+        for (int k = 0; k < 8; k++) begin
+          source = (k < 2) ? 31 * k : $urandom_range(31);
+          desc = lookup(l, open_vlans[(l + k) % BANKS], source, $urandom_range(15), OPEN_GROUP);
+          probes.push_back(desc);
+          send(l, desc);
+        end
+      end
+      settle("lookups under the mask");
+      foreach (probes[k]) begin
+        expect_word(probes[k], masks[i], $sformatf("mask %h", masks[i]));
+        if ((captured[probes[k]][95:64] | captured[probes[k]][127:96]) & masks[i]) begin
+          fail($sformatf("mask %h: copy %h reached blocked ports, bitmaps %h", masks[i], probes[k],
+                         captured[probes[k]][127:64]));
+        end
+      end
+    end
+
+    // Answers under a full mask
+    $display("  answers under a full mask");
+    send(0, packet(OP_BLOCK_WRITE, 0, 0, 32'hffff_ffff));
+    read_vlan(open_vlans[1]);
+    send(0, packet(OP_SH_READ, 0, OPEN_GROUP, 0));
+    send(0, packet(OP_ISO_READ, 0, 3, 0));
+    send(0, packet(OP_VLAN_WRITE, 2'd1, open_vlans[3], 32'hffff_0000));
+    send(0, packet(OP_SH_WRITE, 0, OPEN_GROUP, 32'hffff_ffff));
+    send(0, packet(OP_ISO_WRITE, 0, 3, 32'hffff_ffff));
+    settle("answers under a full mask");
+
+    // Reset with the mask set and a block write in flight
+    $display("  reset with the mask set");
+    send(0, packet(OP_BLOCK_WRITE, 0, 0, 32'h0f0f_f0f0));
+    settle("mask before reset");
+    set_sources(SOURCE_RANDOM, 100);
+    set_sinks(READY_RANDOM, 50);
+    step(150);
+    cut = packet(OP_BLOCK_WRITE, 0, 0, 32'hffff_0000);
+    send(0, cut);
+    waited = 0;
+    while (!capture_accepted.exists(cut) && waited < 200) begin
+      step();
+      waited++;
+    end
+    reset_request = 1'b1;
+    set_sources(SOURCE_QUEUE, 0);
+    step(5);
+
+    // Offer a read and lookups at the first accepting edge
+    read = packet(OP_BLOCK_READ, 0, 0, 0);
+    probes.delete();
+    for (int l = 0; l < LANES; l++) begin
+      offer_valid[l] = 1'b0;
+      if (l == 0) begin
+        send(0, read);
+      end
+      for (int k = 0; k < 4; k++) begin
+        desc = lookup(l, open_vlans[(l + 4 * k) % BANKS], k, 0, OPEN_GROUP);
+        probes.push_back(desc);
+        send(l, desc);
+      end
+    end
+    set_sinks(READY_HIGH, 100);
+    reset_request = 1'b0;
+    step(30);
+    set_sources(SOURCE_RANDOM, 100);
+    step(200);
+    drain("after reset");
+    if (!capture_accepted.exists(cut) || captured.exists(cut)) begin
+      fail("the block write was not in flight when the reset came");
+    end
+    if (!capture_accepted.exists(read) || capture_accepted[read] != rise_edge + 4
+        || capture_accepted[read] != first_ready_edge[0]) begin
+      fail($sformatf("block read after reset accepted at edge %0d, not at the fifth edge after rst_n rose (%0d)",
+                     capture_accepted.exists(read) ? capture_accepted[read] : 0, rise_edge + 4));
+    end
+    expect_answer(read, 32'h0, "block read in the first cycle after reset");
+    foreach (probes[k]) begin
+      expect_word(probes[k], 32'h0, "lookup after reset");
+    end
+    capture_on = 1'b0;
+
+    test_block_time();
+  endtask
+
+  // Time from a block write to the first masked copy
+  task automatic test_block_time();
+    logic [31:0] untagged[BANKS];
+    logic [63:0] write;
+    logic [63:0] streams[LANES][$];
+    longint accepted;
+    longint first[LANES];
+    int worst[LANES];
+    int port;
+    int bound;
+
+    edge_limit = 16000;
+    for (int b = 0; b < BANKS; b++) begin
+      untagged[b] = 32'hffff_ffff;
+    end
+    open_tables(untagged);
+    start_capture();
+    for (int l = 0; l < LANES; l++) begin
+      worst[l] = 0;
+    end
+
+    // Bounds from the edge A that accepts the packet, with out_ready high and lane 0 idle before
+    // it. The answer leaves at A + 7, two edges after the packet retires at A + 5. Lanes 1 to 3
+    // retire nothing at A + 5, and their first copy under the new mask retires at A + 6 and is
+    // taken at A + 8. Lane 0 accepts again at A + 3, and that copy is taken at A + 10.
+    for (int trial = 0; trial < 6; trial++) begin
+      port = (7 * trial + 3) % 32;
+      write = packet(OP_BLOCK_WRITE, 0, 0, 32'd1 << port);
+      for (int l = 0; l < LANES; l++) begin
+        streams[l].delete();
+      end
+      for (int l = 1; l < LANES; l++) begin
+        for (int k = 0; k < 40; k++) begin
+          streams[l].push_back(own_lookup(l, k, (port + 1 + l) % 32));
+          send(l, streams[l][k]);
+        end
+      end
+      step(12 + trial % 4);
+      send(0, write);
+      for (int k = 0; k < 12; k++) begin
+        streams[0].push_back(own_lookup(0, k, (port + 1) % 32));
+        send(0, streams[0][k]);
+      end
+      settle("block time", 300);
+
+      if (!capture_accepted.exists(write)) begin
+        fail("block time: the block write was not accepted");
+        continue;
+      end
+      accepted = capture_accepted[write];
+      for (int l = 0; l < LANES; l++) begin
+        first[l] = 0;
+        foreach (streams[l][k]) begin
+          if (captured.exists(streams[l][k]) && !captured[streams[l][k]][64 + port]
+              && (first[l] == 0 || captured_edge[streams[l][k]] < first[l])) begin
+            first[l] = captured_edge[streams[l][k]];
+          end
+        end
+        bound = (l == 0) ? 10 : 8;
+        if (first[l] == 0) begin
+          fail($sformatf("block time: lane %0d delivered no copy under the mask of port %0d", l, port));
+          continue;
+        end
+        if (first[l] - accepted > bound) begin
+          fail($sformatf("block time: lane %0d's first masked copy left at A + %0d, the bound is A + %0d", l,
+                         first[l] - accepted, bound));
+        end
+        if (first[l] - accepted > worst[l]) begin
+          worst[l] = first[l] - accepted;
+        end
+      end
+      $display("  port %0d blocked: first masked copy at A + %0d, %0d, %0d, %0d on lanes 0 to 3", port,
+               first[0] - accepted, first[1] - accepted, first[2] - accepted, first[3] - accepted);
+      step(5);
+    end
+    for (int l = 0; l < LANES; l++) begin
+      $display("FIGURE block_time_lane%0d %0d", l, worst[l]);
+    end
+    send(0, packet(OP_BLOCK_WRITE, 0, 0, 32'h0));
+    settle("block time clear");
+    capture_on = 1'b0;
+  endtask
+
+  // Block writes against lookups on every lane
+  task automatic test_block_order();
+    logic [31:0] untagged[BANKS];
+    logic [31:0] masks[3];
+    logic [31:0] old_mask;
+    logic [63:0] write;
+    logic [63:0] older[$];
+    logic [63:0] younger[$];
+    logic [63:0] streams[LANES][$];
+    logic [63:0] desc;
+    longint answer_edge;
+    longint start_count;
+    int before_count;
+    int after_count;
+    bit edge_before;
+    bit edge_after;
+
+    edge_limit = 20000;
+    for (int b = 0; b < BANKS; b++) begin
+      untagged[b] = random_word();
+    end
+    open_tables(untagged);
+
+    // One block write inside steady streams on every lane. With out_ready high and no shared bank,
+    // each word leaves two edges after it retires, and the answer's edge marks the packet's retire.
+    // Lanes 1 to 3 must then have no word at that edge, with older words under the old mask and
+    // younger ones under the new.
+    $display("  block writes inside steady streams");
+    masks = '{32'h0000_0421 | (32'd1 << 17), 32'hfff0_000f, 32'h0};
+    foreach (masks[m]) begin
+      old_mask = tables.latest_block().value[31:0];
+      write = packet(OP_BLOCK_WRITE, 0, 0, masks[m]);
+      older.delete();
+      younger.delete();
+      for (int l = 0; l < LANES; l++) begin
+        streams[l].delete();
+      end
+      start_capture();
+      for (int l = 1; l < LANES; l++) begin
+        for (int k = 0; k < 40; k++) begin
+          streams[l].push_back(own_lookup(l, k, $urandom_range(31)));
+          send(l, streams[l][k]);
+        end
+      end
+      for (int k = 0; k < 10; k++) begin
+        older.push_back(own_lookup(0, k, $urandom_range(31)));
+        send(0, older[k]);
+      end
+      send(0, write);
+      for (int k = 0; k < 10; k++) begin
+        younger.push_back(own_lookup(0, k, $urandom_range(31)));
+        send(0, younger[k]);
+      end
+      settle("block write in streams", 300);
+      if (!captured.exists(write)) begin
+        fail("block write in streams: no answer");
+        continue;
+      end
+      answer_edge = captured_edge[write];
+      foreach (older[k]) begin
+        expect_word(older[k], old_mask, "lane-0 copy older than the block write");
+      end
+      foreach (younger[k]) begin
+        expect_word(younger[k], masks[m], "lane-0 copy younger than the block write");
+      end
+      for (int l = 1; l < LANES; l++) begin
+        before_count = 0;
+        after_count = 0;
+        edge_before = 1'b0;
+        edge_after = 1'b0;
+        foreach (streams[l][k]) begin
+          desc = streams[l][k];
+          if (!captured.exists(desc)) begin
+            fail($sformatf("block write in streams: lane %0d copy %h was not delivered", l, desc));
+          end
+          else if (captured_edge[desc] == answer_edge) begin
+            fail($sformatf("lane %0d delivered a copy at the edge of the block write's answer, so it retired with the packet", l));
+          end
+          else if (captured_edge[desc] < answer_edge) begin
+            expect_word(desc, old_mask, $sformatf("lane %0d copy retired before the block write", l));
+            before_count++;
+            edge_before |= captured_edge[desc] == answer_edge - 1;
+          end
+          else begin
+            expect_word(desc, masks[m], $sformatf("lane %0d copy retired after the block write", l));
+            after_count++;
+            edge_after |= captured_edge[desc] == answer_edge + 1;
+          end
+        end
+        if (!edge_before || !edge_after) begin
+          fail($sformatf("block write in streams: lane %0d was not streaming around the answer's edge", l));
+        end
+        $display("  mask %h: lane %0d delivered %0d copies before the answer's edge and %0d after, none at it",
+                 masks[m], l, before_count, after_count);
+      end
+      capture_on = 1'b0;
+      step(5);
+    end
+
+    // Block writes and reads against random lookups and outputs
+    $display("  block writes against random lookups");
+    for (int l = 1; l < LANES; l++) begin
+      source_mode[l] = SOURCE_RANDOM;
+      valid_percent[l] = 100;
+    end
+    flag_percent = 30;
+    set_sinks(READY_RANDOM, 70);
+    for (int k = 0; k < 30; k++) begin
+      send(0, random_lookup(0));
+      send(0, packet(OP_BLOCK_WRITE, 0, 0, (k % 3 == 2) ? random_word() : few_ports()));
+      send(0, random_lookup(0));
+      send(0, packet(OP_BLOCK_READ, 0, 0, 0));
+    end
+    settle_lane(0, "block writes against lookups", 8000);
+    flag_percent = 0;
+    drain("random block writes");
+    send(0, packet(OP_BLOCK_WRITE, 0, 0, 32'h0));
+    settle("clear");
+
+    // A VLAN write removes port 5 and a block write behind it frees port 5. Copies that read the
+    // old entry are held on their lane and must leave before the block write takes effect.
+    $display("  held VLAN-write answer with a block write behind it");
+    write_vlan(open_vlans[2], {{32{2'd3}}, 32'hffff_ffff, 32'hffff_ffff});
+    send(0, packet(OP_BLOCK_WRITE, 0, 0, 32'd1 << 5));
+    settle("held answer set-up");
+    for (int l = 1; l < LANES; l += 2) begin
+      watch_lane = l;
+      watch_vlan = open_vlans[2];
+      watch_port = 5;
+      ready_mode[l] = READY_LOW;
+      start_count = accepted_count[l];
+      for (int k = 0; k < 12; k++) begin
+        send(l, lookup(l, open_vlans[2], 0, 0, OPEN_GROUP));
+      end
+      step(40);
+      if (accepted_count[l] - start_count != 12) begin
+        fail($sformatf("lane %0d accepted %0d of 12 copies with its output held", l, accepted_count[l] - start_count));
+      end
+      write = packet(OP_BLOCK_WRITE, 0, 0, 32'h0);
+      send(0, packet(OP_VLAN_WRITE, 2'd0, open_vlans[2], ~(32'd1 << 5)));
+      send(0, write);
+      send(0, lookup(0, open_vlans[2], 0, 0, OPEN_GROUP));
+      step(80);
+      if (pending[0].size() < 2 || pending[0][0].desc[62:60] != OP_VLAN_WRITE || pending[0][1].desc != write) begin
+        fail($sformatf("the VLAN-write answer or the block write behind it left lane 0 while lane %0d held older copies", l));
+      end
+      ready_mode[l] = READY_HIGH;
+      settle("held answer", 500);
+      watch_lane = -1;
+      send(0, packet(OP_VLAN_WRITE, 2'd0, open_vlans[2], 32'hffff_ffff));
+      send(0, packet(OP_BLOCK_WRITE, 0, 0, 32'd1 << 5));
+      settle("held answer restore");
+    end
+    send(0, packet(OP_BLOCK_WRITE, 0, 0, 32'h0));
+    settle("clear");
+
+    test_block_stall();
+  endtask
+
+  // out_ready[0] low across a block write, so that the next lane-0 copy retires right behind it
+  task automatic test_block_stall();
+    logic [31:0] untagged[BANKS];
+    logic [31:0] old_mask;
+    logic [31:0] new_mask;
+    logic [63:0] write;
+    logic [63:0] older[$];
+    logic [63:0] younger[$];
+    int port;
+
+    edge_limit = 20000;
+    for (int b = 0; b < BANKS; b++) begin
+      untagged[b] = 32'hffff_ffff;
+    end
+    open_tables(untagged);
+    start_capture();
+    for (int trial = 0; trial < 8; trial++) begin
+      port = (11 * trial + 2) % 32;
+      old_mask = tables.latest_block().value[31:0];
+      new_mask = old_mask ^ (32'd1 << port) ^ (few_ports() & ~(32'd1 << port));
+      write = packet(OP_BLOCK_WRITE, 0, 0, new_mask);
+      older.delete();
+      younger.delete();
+
+      // Fill the output stage, then queue the packet and younger copies behind it
+      ready_mode[0] = READY_LOW;
+      for (int k = 0; k < 3 + trial % 3; k++) begin
+        older.push_back(lookup(0, open_vlans[k % BANKS], (port + 1) % 32, 0, OPEN_GROUP));
+        send(0, older[k]);
+      end
+      send(0, write);
+      for (int k = 0; k < 3; k++) begin
+        younger.push_back(lookup(0, open_vlans[(k + 4) % BANKS], (port + 1) % 32, 0, OPEN_GROUP));
+        send(0, younger[k]);
+      end
+      step(40);
+      if (pending[0].size() != older.size() + 1 + younger.size()) begin
+        fail($sformatf("block stall: lane 0 holds %0d words, expected %0d", pending[0].size(),
+                       older.size() + 1 + younger.size()));
+      end
+      ready_mode[0] = READY_HIGH;
+      settle_lane(0, "block stall", 200);
+
+      if (!captured.exists(write) || !captured.exists(younger[0])) begin
+        fail("block stall: the packet or the copy behind it was not delivered");
+        continue;
+      end
+      if (captured_edge[younger[0]] != captured_edge[write] + 1) begin
+        fail($sformatf("block stall: the copy behind the packet left %0d edges after it, so it did not retire right behind it",
+                       captured_edge[younger[0]] - captured_edge[write]));
+      end
+      foreach (older[k]) begin
+        expect_word(older[k], old_mask, "block stall, copy older than the block write");
+      end
+      foreach (younger[k]) begin
+        expect_word(younger[k], new_mask, "block stall, copy younger than the block write");
+      end
+      $display("  mask %h to %h with out_ready[0] held: answer at edge %0d, next copy at edge %0d", old_mask,
+               new_mask, captured_edge[write], captured_edge[younger[0]]);
+    end
+    capture_on = 1'b0;
+    send(0, packet(OP_BLOCK_WRITE, 0, 0, 32'h0));
+    settle("block stall clear");
+  endtask
+
   // Test selection
   initial begin
     if (!$value$plusargs("test=%s", test_name)) begin
@@ -1833,6 +2339,10 @@ module epf_tb;
       "ordering": test_ordering();
       "reset": test_reset();
       "random": test_random();
+      "block": test_block();
+      "block_order": test_block_order();
+      "block_stall": test_block_stall();
+      "block_time": test_block_time();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
