diff -ruN a/rtl/epf_egress.sv b/rtl/epf_egress.sv
--- a/rtl/epf_egress.sv
+++ b/rtl/epf_egress.sv
@@ -42,6 +42,8 @@
   logic                retire_answer;
   logic [3:0]          iso_index;
   logic [31:0]         iso_mask;
+  logic                routed;
+  logic [31:0]         source_map;
   logic [31:0]         egress_map;
   logic [31:0]         untagged_map;
   logic [31:0]         answer_value;
@@ -112,7 +114,10 @@
   assign retire_answer = CONFIG_DECODE && retire_desc_q.config_flag;
   assign iso_index = retire_answer ? retire_packet.index[3:0] : retire_desc_q.iso_group;
   assign iso_mask = iso_masks[iso_index];
-  assign egress_map = retire_result_q[31:0] & sh_word & iso_mask & ~(32'd1 << retire_desc_q.source_port) & ~block_mask;
+  // A routed copy may leave on the port it came in on
+  assign routed = retire_desc_q.metadata[33];
+  assign source_map = routed ? 32'd0 : 32'd1 << retire_desc_q.source_port;
+  assign egress_map = retire_result_q[31:0] & sh_word & iso_mask & ~source_map & ~block_mask;
   assign untagged_map = retire_result_q[63:32] & egress_map;
 
   // Fill in an answer's value
diff -ruN a/model/epf_ref.sv b/model/epf_ref.sv
--- a/model/epf_ref.sv
+++ b/model/epf_ref.sv
@@ -66,16 +66,24 @@
     return int'(vlan[2:0]);
   endfunction
 
-  // Filter one copy against one set of table values
-  function automatic logic [127:0] filter(logic [63:0] desc, logic [127:0] entry, logic [31:0] sh,
-                                          logic [31:0] iso, logic [31:0] block);
+  // Ports that one set of table values permits, before source suppression
+  function automatic logic [31:0] permitted(logic [127:0] entry, logic [31:0] sh, logic [31:0] iso,
+                                            logic [31:0] block);
     logic [31:0] forwarding;
-    logic [31:0] egress;
-    logic [31:0] untagged;
     for (int p = 0; p < 32; p++) begin
       forwarding[p] = entry[65+2*p] & entry[64+2*p];
     end
-    egress = entry[31:0] & forwarding & sh & iso & ~(32'd1 << desc[16:12]) & ~block;
+    return entry[31:0] & forwarding & sh & iso & ~block;
+  endfunction
+
+  // Filter one copy against one set of table values. A routed copy (bit 62) keeps its source port.
+  function automatic logic [127:0] filter(logic [63:0] desc, logic [127:0] entry, logic [31:0] sh,
+                                          logic [31:0] iso, logic [31:0] block);
+    logic [31:0] source_map;
+    logic [31:0] egress;
+    logic [31:0] untagged;
+    source_map = desc[62] ? 32'd0 : 32'd1 << desc[16:12];
+    egress = permitted(entry, sh, iso, block) & ~source_map;
     untagged = entry[63:32] & egress;
     return {untagged, egress, desc};
   endfunction
@@ -118,6 +126,11 @@
 
     string last_error;
 
+    // Ports permitted to the last lookup that was expected or matched, and whether its table
+    // values were certain
+    logic [31:0] last_permitted;
+    bit last_certain;
+
     function new();
       packet_count = 0;
       for (int v = 0; v < 4096; v++) begin
@@ -393,6 +406,8 @@
       if (!(&block.known[31:0])) begin
         last_error = "lookup before the first reset";
       end
+      last_permitted = permitted(entry.value, sh.value[31:0], iso.value[31:0], block.value[31:0]);
+      last_certain = 1'b1;
       return filter(desc, entry.value, sh.value[31:0], iso.value[31:0], block.value[31:0]);
     endfunction
 
@@ -505,6 +520,12 @@
                                 iso_history[iso_group][iso_picks[k]].value[31:0],
                                 block_history[block_picks[m]].value[31:0]);
               if (expected === got) begin
+                last_permitted = permitted(vlan_history[vlan][vlan_picks[i]].value,
+                                           sh_history[sh_group][sh_picks[j]].value[31:0],
+                                           iso_history[iso_group][iso_picks[k]].value[31:0],
+                                           block_history[block_picks[m]].value[31:0]);
+                last_certain = vlan_picks.size() == 1 && sh_picks.size() == 1 && iso_picks.size() == 1
+                               && block_picks.size() == 1;
                 return 1'b1;
               end
               nearest = expected;
diff -ruN a/tb/epf_tb.sv b/tb/epf_tb.sv
--- a/tb/epf_tb.sv
+++ b/tb/epf_tb.sv
@@ -8,6 +8,7 @@
   localparam int SOURCE_QUEUE = 0;
   localparam int SOURCE_RANDOM = 1;
   localparam int SOURCE_VIRUS = 2;
+  localparam int SOURCE_ROUTED = 3;
 
   // Sink modes
   localparam int READY_HIGH = 0;
@@ -29,6 +30,7 @@
     longint accepted;
     bit packet;
     bit exact;
+    bit source_open;
     bit alternate_valid;
     logic [127:0] alternate;
     int alternate_table;
@@ -69,9 +71,11 @@
 
   // Run settings
   string test_name;
+  string then_name;
   int seed;
   real period_ns;
   longint edge_limit;
+  longint test_start_edge;
 
   // Engine state
   epf_tables tables;
@@ -93,6 +97,7 @@
   int withdraw_percent;
   int config_percent;
   int flag_percent;
+  int routed_percent;
   logic [63:0] stimulus[LANES][$];
   bit offer_valid[LANES];
   logic [63:0] offer_desc[LANES];
@@ -117,6 +122,15 @@
   longint lane0_wait_max;
   int held_max[LANES];
 
+  // Checked lookups by lane and answers by opcode. A suppression is a bridged copy whose source
+  // port the tables permitted, a hairpin a routed copy that left on its source port.
+  longint checked_lookups[LANES];
+  longint checked_routed[LANES];
+  longint checked_hairpins[LANES];
+  longint checked_flagged[LANES];
+  longint checked_suppressions[LANES];
+  longint checked_answers[8];
+
   // Output hold check
   bit last_valid[LANES];
   bit last_ready[LANES];
@@ -234,10 +248,10 @@
     return random_states();
   endfunction
 
-  // Descriptor builders
+  // Descriptor builders, with the lane tag below the routed mark in metadata bit 33
   function automatic logic [33:0] next_metadata(int lane);
     logic [33:0] metadata;
-    metadata = {2'(lane), 20'(serial[lane]), 12'($urandom)};
+    metadata = {1'b0, 2'(lane), 20'(serial[lane]), 11'($urandom)};
     serial[lane]++;
     return metadata;
   endfunction
@@ -313,6 +327,36 @@
     return packet(OP_BLOCK_READ, 0, 0, 0);
   endfunction
 
+  // Lookup from a member port, routed at random
+  function automatic logic [63:0] routed_lookup(int lane);
+    logic [63:0] desc;
+    logic [31:0] members;
+    int vlan;
+    int source;
+    vlan = active_vlans[$urandom_range(active_vlans.size() - 1)];
+    members = tables.latest_vlan(vlan).value[31:0];
+    source = $urandom_range(31);
+    for (int k = 0; k < 32 && members != 0 && !members[source]; k++) begin
+      source = (source + 1) % 32;
+    end
+    desc = lookup(lane, vlan, source, $urandom_range(15), active_sh[$urandom_range(active_sh.size() - 1)]);
+    desc[62] = $urandom_range(99) < routed_percent;
+    if (lane != 0 && $urandom_range(99) < flag_percent) begin
+      desc[63] = 1'b1;
+    end
+    return desc;
+  endfunction
+
+  // Isolation and block packets, whose opcodes set bit 62
+  function automatic logic [63:0] routed_packet();
+    case ($urandom_range(3))
+      0: return packet(OP_ISO_WRITE, 0, $urandom_range(15), mostly_ones());
+      1: return packet(OP_ISO_READ, 0, $urandom_range(15), 0);
+      2: return packet(OP_BLOCK_WRITE, 0, 0, few_ports());
+      default: return packet(OP_BLOCK_READ, 0, 0, 0);
+    endcase
+  endfunction
+
   // Power virus sequence: lane i alternates banks i and i+4, rows and halves chosen so that
   // each bank's read data and each lane's reduced data flip on every read
   function automatic logic [63:0] virus_lookup(int lane, int step);
@@ -350,6 +394,17 @@
           offer_valid[lane] = 1'b1;
         end
       end
+      SOURCE_ROUTED: begin
+        if ($urandom_range(99) < valid_percent[lane]) begin
+          if (lane == 0 && $urandom_range(99) < config_percent) begin
+            offer_desc[lane] = routed_packet();
+          end
+          else begin
+            offer_desc[lane] = routed_lookup(lane);
+          end
+          offer_valid[lane] = 1'b1;
+        end
+      end
       SOURCE_VIRUS: begin
         offer_desc[lane] = virus_lookup(lane, virus_step[lane]);
         virus_step[lane]++;
@@ -379,8 +434,8 @@
   // Drive the inputs seen at the coming rising edge
   function automatic void drive_lanes();
     for (int l = 0; l < LANES; l++) begin
-      if (offer_valid[l] && source_mode[l] == SOURCE_RANDOM && stimulus[l].size() == 0
-          && $urandom_range(99) < withdraw_percent) begin
+      if (offer_valid[l] && (source_mode[l] == SOURCE_RANDOM || source_mode[l] == SOURCE_ROUTED)
+          && stimulus[l].size() == 0 && $urandom_range(99) < withdraw_percent) begin
         offer_valid[l] = 1'b0;
       end
       if (!offer_valid[l] && started) begin
@@ -399,6 +454,7 @@
     item.accepted = edge_count;
     item.packet = 1'b0;
     item.exact = 1'b0;
+    item.source_open = 1'b0;
     item.expected = 'x;
     item.alternate_valid = 1'b0;
     if (lane == 0 && desc[63]) begin
@@ -414,6 +470,7 @@
     else if (lane == 0) begin
       item.exact = 1'b1;
       item.expected = tables.expect_lane0(desc);
+      item.source_open = tables.last_permitted[desc[16:12]];
     end
     if (tables.last_error != "") begin
       fail($sformatf("testbench sent an invalid copy on lane %0d: %s", lane, tables.last_error));
@@ -431,6 +488,21 @@
     end
   endfunction
 
+  // Count a lookup whose word matched the model
+  function automatic void count_lookup(int lane, logic [63:0] desc, logic [127:0] data, bit source_open);
+    checked_lookups[lane]++;
+    if (desc[62]) begin
+      checked_routed[lane]++;
+      if (data[64 + desc[16:12]]) begin
+        checked_hairpins[lane]++;
+        checked_flagged[lane] += desc[63];
+      end
+    end
+    else if (source_open) begin
+      checked_suppressions[lane]++;
+    end
+  endfunction
+
   // Check one output word against the oldest copy of its lane
   function automatic void deliver_copy(int lane, logic [127:0] data);
     pending_t item;
@@ -462,6 +534,12 @@
         fail($sformatf("lane 0 %s accepted at edge %0d: expected %h, got %h", item.packet ? "answer" : "copy",
                        item.accepted, item.expected, data));
       end
+      else if (item.packet) begin
+        checked_answers[item.desc[62:60]]++;
+      end
+      else begin
+        count_lookup(0, item.desc, data, item.source_open);
+      end
       if (item.packet) begin
         tables.answer_seen(edge_count);
       end
@@ -477,6 +555,9 @@
       fail($sformatf("lane %0d copy %h accepted at edge %0d: got bitmaps %h, expected for example %h %s", lane,
                      item.desc, item.accepted, data[127:64], nearest[127:64], tables.last_error));
     end
+    else begin
+      count_lookup(lane, item.desc, data, tables.last_certain && tables.last_permitted[item.desc[16:12]]);
+    end
     if (lane == watch_lane && int'(item.desc[11:0]) == watch_vlan && data[64 + watch_port]) begin
       fail($sformatf("lane %0d copy %h reached port %0d after the VLAN write removed it", lane, item.desc,
                      watch_port));
@@ -643,6 +724,7 @@
     withdraw_percent = 0;
     config_percent = 0;
     flag_percent = 0;
+    routed_percent = 0;
     watch_lane = -1;
     watch_vlan = -1;
     watch_port = 0;
@@ -651,6 +733,7 @@
     reopen_edge = 0;
     packet_last_edge = 1'b0;
     edge_limit = 100000;
+    test_start_edge = 0;
     for (int l = 0; l < LANES; l++) begin
       source_mode[l] = SOURCE_QUEUE;
       valid_percent[l] = 0;
@@ -667,6 +750,14 @@
       last_valid[l] = 1'b0;
       last_ready[l] = 1'b0;
       first_ready_edge[l] = 0;
+      checked_lookups[l] = 0;
+      checked_routed[l] = 0;
+      checked_hairpins[l] = 0;
+      checked_flagged[l] = 0;
+      checked_suppressions[l] = 0;
+    end
+    for (int k = 0; k < 8; k++) begin
+      checked_answers[k] = 0;
     end
     tables = new();
 
@@ -691,8 +782,9 @@
                  edge_count, accepted_count[0], accepted_count[1], accepted_count[2], accepted_count[3],
                  delivered_count[0], delivered_count[1], delivered_count[2], delivered_count[3], error_count);
       end
-      if (edge_count > edge_limit) begin
-        fail($sformatf("watchdog: %s still running after %0d edges", test_name, edge_limit));
+      if (edge_count - test_start_edge > edge_limit) begin
+        fail($sformatf("watchdog: %s still running %0d edges after it started at edge %0d", test_name, edge_limit,
+                       test_start_edge));
         summary();
         $display("BENCH FAIL");
         $finish;
@@ -2316,20 +2408,213 @@
     settle("block stall clear");
   endtask
 
-  // Test selection
-  initial begin
-    if (!$value$plusargs("test=%s", test_name)) begin
-      test_name = "workload";
+  // Word of a lookup with the given egress bitmap, worked out without the model's filter
+  function automatic void expect_ports(logic [63:0] desc, logic [31:0] egress, string what);
+    logic [127:0] expected;
+    expected = {tables.latest_vlan(desc[11:0]).value[63:32] & egress, egress, desc};
+    if (!captured.exists(desc)) begin
+      fail($sformatf("%s: copy %h was not delivered", what, desc));
     end
-    if (!$value$plusargs("seed=%d", seed)) begin
-      seed = 1;
+    else if (captured[desc] !== expected) begin
+      fail($sformatf("%s: copy %h from port %0d got bitmaps %h, expected %h", what, desc, desc[16:12],
+                     captured[desc][127:64], expected[127:64]));
     end
-    void'($urandom(seed));
-    $display("epf_tb: test %s, seed %0d", test_name, seed);
-    wait (tables != null);
-    start_bench();
+  endfunction
+
+  // Routed copies against source-port suppression
+  task automatic test_routed();
+    logic [31:0] untagged[BANKS];
+    logic [63:0] probes[$];
+    logic [31:0] egress[$];
+    logic [63:0] desc;
+    logic [63:0] iso_write;
+    logic [63:0] iso_read;
+    logic [63:0] block_write;
+    logic [63:0] block_read;
+    logic [31:0] iso_value;
+    logic [31:0] block_value;
+    int sink_modes[4] = '{READY_HIGH, READY_TOGGLE, READY_RANDOM, READY_BURST};
+    int vlans[$];
+    int groups[$];
+    int sources[3] = '{9, 12, 13};
 
-    case (test_name)
+    edge_limit = 12000;
+    for (int b = 0; b < BANKS; b++) begin
+      untagged[b] = random_word();
+    end
+    open_tables(untagged);
+    start_capture();
+
+    // Every source port bridged and routed on every lane, with bit 63 too on lanes 1 to 3
+    $display("  every source port, bridged and routed");
+    for (int l = 0; l < LANES; l++) begin
+      for (int source = 0; source < 32; source++) begin
+        for (int kind = 0; kind < ((l == 0) ? 2 : 4); kind++) begin
+          desc = own_lookup(l, source, source);
+          desc[62] = kind[0];
+          desc[63] = kind[1];
+          probes.push_back(desc);
+          egress.push_back(kind[0] ? 32'hffff_ffff : ~(32'd1 << source));
+          send(l, desc);
+        end
+      end
+    end
+    settle("every source port", 2000);
+    foreach (probes[k]) begin
+      expect_ports(probes[k], egress[k], "open tables");
+    end
+
+    // Isolation and block packets between lane-0 copies. Their opcodes set bit 62, and the masks
+    // they write still apply to routed copies.
+    $display("  isolation and block packets between routed copies");
+    iso_value = ~(32'd1 << 9);
+    block_value = 32'd1 << 12;
+    iso_write = packet(OP_ISO_WRITE, 0, 3, iso_value);
+    iso_read = packet(OP_ISO_READ, 0, 3, 0);
+    block_write = packet(OP_BLOCK_WRITE, 0, 0, block_value);
+    block_read = packet(OP_BLOCK_READ, 0, 0, 0);
+    probes.delete();
+    egress.delete();
+    probes.push_back(lookup(0, open_vlans[0], 9, 3, OPEN_GROUP) | (64'd1 << 62));
+    egress.push_back(32'hffff_ffff);
+    send(0, probes[$]);
+    send(0, iso_write);
+    probes.push_back(lookup(0, open_vlans[4], 9, 3, OPEN_GROUP) | (64'd1 << 62));
+    egress.push_back(iso_value);
+    send(0, probes[$]);
+    send(0, iso_read);
+    probes.push_back(lookup(0, open_vlans[0], 12, 3, OPEN_GROUP) | (64'd1 << 62));
+    egress.push_back(iso_value);
+    send(0, probes[$]);
+    send(0, block_write);
+    probes.push_back(lookup(0, open_vlans[4], 12, 3, OPEN_GROUP) | (64'd1 << 62));
+    egress.push_back(iso_value & ~block_value);
+    send(0, probes[$]);
+    send(0, block_read);
+    probes.push_back(lookup(0, open_vlans[0], 13, 3, OPEN_GROUP));
+    egress.push_back(iso_value & ~block_value & ~(32'd1 << 13));
+    send(0, probes[$]);
+    probes.push_back(lookup(0, open_vlans[4], 13, 3, OPEN_GROUP) | (64'd1 << 62));
+    egress.push_back(iso_value & ~block_value);
+    send(0, probes[$]);
+    settle("packets between routed copies");
+    expect_answer(iso_write, iso_value, "isolation write");
+    expect_answer(iso_read, iso_value, "isolation read");
+    expect_answer(block_write, block_value, "block write");
+    expect_answer(block_read, block_value, "block read");
+
+    // Same masks on lanes 1 to 3, bridged, routed and with bit 63 set
+    for (int l = 1; l < LANES; l++) begin
+      foreach (sources[k]) begin
+        for (int kind = 0; kind < 4; kind++) begin
+          desc = own_lookup(l, k, sources[k]);
+          desc[20:17] = 4'd3;
+          desc[62] = kind[0];
+          desc[63] = kind[1];
+          probes.push_back(desc);
+          egress.push_back(iso_value & ~block_value & (kind[0] ? 32'hffff_ffff : ~(32'd1 << sources[k])));
+          send(l, desc);
+        end
+      end
+    end
+    settle("masks on lanes 1 to 3");
+    foreach (probes[k]) begin
+      expect_ports(probes[k], egress[k], "isolation and block masks");
+    end
+    send(0, packet(OP_ISO_WRITE, 0, 3, 32'hffff_ffff));
+    send(0, packet(OP_BLOCK_WRITE, 0, 0, 32'h0));
+    settle("mask restore");
+    capture_on = 1'b0;
+
+    // Random routed and bridged copies from member ports, against random outputs
+    $display("  random routed copies with isolation and block packets");
+    pick_vlans(vlans, 2);
+    pick_groups(groups, 4);
+    initialise(vlans, groups);
+    routed_percent = 50;
+    flag_percent = 30;
+    for (int phase = 0; phase < 4; phase++) begin
+      for (int l = 0; l < LANES; l++) begin
+        source_mode[l] = SOURCE_ROUTED;
+        valid_percent[l] = $urandom_range(4, 2) * 25;
+        ready_mode[l] = sink_modes[$urandom_range(3)];
+        ready_percent[l] = $urandom_range(100, 30);
+      end
+      config_percent = $urandom_range(20, 5);
+      withdraw_percent = $urandom_range(10);
+      $display("  phase %0d: valid %0d %0d %0d %0d, ready modes %0d %0d %0d %0d, packets %0d%%", phase,
+               valid_percent[0], valid_percent[1], valid_percent[2], valid_percent[3], ready_mode[0],
+               ready_mode[1], ready_mode[2], ready_mode[3], config_percent);
+      step(500);
+    end
+    config_percent = 0;
+    withdraw_percent = 0;
+    drain("routed");
+    routed_percent = 0;
+    flag_percent = 0;
+
+    // Report the counts and fail a run that saw no hairpin or suppression on a lane
+    for (int l = 0; l < LANES; l++) begin
+      $display("  lane %0d: %0d lookups checked, %0d routed, %0d hairpins (%0d with bit 63 set), %0d suppressions",
+               l, checked_lookups[l], checked_routed[l], checked_hairpins[l], checked_flagged[l],
+               checked_suppressions[l]);
+      if (checked_hairpins[l] == 0) begin
+        fail($sformatf("routed: lane %0d delivered no routed copy on its source port", l));
+      end
+      if (checked_suppressions[l] == 0) begin
+        fail($sformatf("routed: lane %0d delivered no bridged copy whose source port the tables permitted", l));
+      end
+      if (l != 0 && checked_flagged[l] == 0) begin
+        fail($sformatf("routed: lane %0d delivered no hairpin with bits 63 and 62 set", l));
+      end
+    end
+    $display("  answers checked: %0d isolation writes, %0d isolation reads, %0d block writes, %0d block reads",
+             checked_answers[OP_ISO_WRITE], checked_answers[OP_ISO_READ], checked_answers[OP_BLOCK_WRITE],
+             checked_answers[OP_BLOCK_READ]);
+    for (int k = 4; k < 8; k++) begin
+      if (checked_answers[k] == 0) begin
+        fail($sformatf("routed: no answer of opcode %0d was checked", k));
+      end
+    end
+  endtask
+
+  // Restore the settings and statistics that a test may change
+  function automatic void clear_test_state();
+    edge_limit = 100000;
+    withdraw_percent = 0;
+    config_percent = 0;
+    flag_percent = 0;
+    routed_percent = 0;
+    watch_lane = -1;
+    watch_vlan = -1;
+    watch_port = 0;
+    capture_on = 1'b0;
+    latency_min = NEVER;
+    latency_max = 0;
+    lane0_wait_max = 0;
+    for (int l = 0; l < LANES; l++) begin
+      held_max[l] = 0;
+      checked_lookups[l] = 0;
+      checked_routed[l] = 0;
+      checked_hairpins[l] = 0;
+      checked_flagged[l] = 0;
+      checked_suppressions[l] = 0;
+    end
+    for (int k = 0; k < 8; k++) begin
+      checked_answers[k] = 0;
+    end
+  endfunction
+
+  // Run one test and drain the lanes behind it
+  task automatic run_test(string name);
+    int start_errors;
+    test_name = name;
+    test_start_edge = edge_count;
+    start_errors = error_count;
+    clear_test_state();
+    $display("epf_tb: running test %s from edge %0d", name, edge_count);
+
+    case (name)
       "workload": test_workload();
       "latency": test_latency();
       "virus": test_virus();
@@ -2343,10 +2628,49 @@
       "block_order": test_block_order();
       "block_stall": test_block_stall();
       "block_time": test_block_time();
-      default: fail($sformatf("unknown test %s", test_name));
+      "routed": test_routed();
+      default: fail($sformatf("unknown test %s", name));
     endcase
 
-    drain("end of test");
+    drain($sformatf("end of test %s", name));
+    $display("epf_tb: test %s ended at edge %0d with %0d errors", name, edge_count, error_count - start_errors);
+  endtask
+
+  // Test selection
+  initial begin
+    if (!$value$plusargs("test=%s", test_name)) begin
+      test_name = "workload";
+    end
+    if (!$value$plusargs("then=%s", then_name)) begin
+      then_name = "";
+    end
+    if (!$value$plusargs("seed=%d", seed)) begin
+      seed = 1;
+    end
+    void'($urandom(seed));
+    if (then_name == "") begin
+      $display("epf_tb: test %s, seed %0d", test_name, seed);
+    end
+    else begin
+      $display("epf_tb: test %s, then test %s, seed %0d", test_name, then_name, seed);
+    end
+    wait (tables != null);
+    start_bench();
+    run_test(test_name);
+
+    // The second test starts on the tables and block mask that the first one left. Reseed this
+    // thread so that its directed stimulus matches a run of its own. The lane sources and sinks
+    // keep their own random state.
+    if (then_name != "") begin
+      if (!lanes_quiet()) begin
+        fail($sformatf("test %s not run: the lanes did not drain after test %s", then_name, test_name));
+      end
+      else begin
+        void'($urandom(seed));
+        run_test(then_name);
+      end
+    end
+
     summary();
     if (error_count == 0) begin
       $display("BENCH PASS");
