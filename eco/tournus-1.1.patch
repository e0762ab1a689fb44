diff --git a/model/reference/tournus_ref_pkg.sv b/model/reference/tournus_ref_pkg.sv
index 6a19f45..8ae0d5d 100644
--- a/model/reference/tournus_ref_pkg.sv
+++ b/model/reference/tournus_ref_pkg.sv
@@ -71,8 +71,10 @@ package tournus_ref_pkg;
   localparam int SLICE_STAGE0 = 0;
   localparam int SLICE_ROW = 4;
   localparam int SLICE_STATUS = 5;
+  localparam int SLICE_FAULT_COUNT = 6;
+  localparam int FAULT_COUNT_MAX = 65535;
 
-  localparam logic [31:0] ID_VALUE = 32'h5350_4301;
+  localparam logic [31:0] ID_VALUE = 32'h5350_4302;
   localparam logic [31:0] BIST_PASS_ALL = 32'h0007_FFFF;
   localparam logic [31:0] ERR_INJECT_MASK = 32'h0003_3F3F;
 
diff --git a/rtl/slice/tournus_slice.sv b/rtl/slice/tournus_slice.sv
index 2218528..bb710b1 100644
--- a/rtl/slice/tournus_slice.sv
+++ b/rtl/slice/tournus_slice.sv
@@ -482,6 +482,7 @@ module tournus_slice #(
     .p1_bank_read   (p1_bank_read),
     .bist_active    (bist_active),
     .row_read_data  (row_read_data),
+    .verdict_fault  (rp_vdt_valid && !rp_vdt_grant),
     .staging        (staging),
     .row_go         (row_go),
     .row_bank       (row_bank),
diff --git a/rtl/slice/tournus_slice_registers.sv b/rtl/slice/tournus_slice_registers.sv
index b8d558d..3588de5 100644
--- a/rtl/slice/tournus_slice_registers.sv
+++ b/rtl/slice/tournus_slice_registers.sv
@@ -13,6 +13,7 @@ module tournus_slice_registers (
   input  logic         p1_bank_read,
   input  logic         bist_active,
   input  logic [127:0] row_read_data,
+  input  logic         verdict_fault,
 
   output logic [127:0] staging,
   output logic         row_go,
@@ -28,6 +29,7 @@ module tournus_slice_registers (
 
   localparam logic [2:0] ADDRESS_ROW = 3'd4;
   localparam logic [2:0] ADDRESS_STATUS = 3'd5;
+  localparam logic [2:0] ADDRESS_FAULT_COUNT = 3'd6;
 
   logic        row_request;
   logic        row_reading;
@@ -36,6 +38,8 @@ module tournus_slice_registers (
   logic [31:0] stage_value [4];
   logic [3:0]  stage_load;
   logic [3:0]  stage_clk;
+  logic        fault_clear;
+  logic [15:0] fault_count;
 
   // row access waits for a cycle in which p1 leaves the banks free
   assign row_request = cfg_valid && cfg_write && (cfg_addr == ADDRESS_ROW);
@@ -92,6 +96,20 @@ module tournus_slice_registers (
     assign stage_value[word] = value;
   end
 
+  // fault count, saturating at 0xffff
+  assign fault_clear = cfg_valid && cfg_write && (cfg_addr == ADDRESS_FAULT_COUNT);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      fault_count <= '0;
+    end else if (fault_clear) begin
+      // a verdict in the cycle of the clear is dropped, as the clear rule allows
+      fault_count <= '0;
+    end else if (verdict_fault && (fault_count != 16'hFFFF)) begin
+      fault_count <= fault_count + 16'd1;
+    end
+  end
+
   // read data
   always_comb begin
     read_value = 32'd0;
@@ -102,6 +120,7 @@ module tournus_slice_registers (
         3'd2: read_value = stage_value[2];
         3'd3: read_value = stage_value[3];
         ADDRESS_STATUS: read_value = {22'd0, row_busy, idle, 1'b0, tracker_used};
+        ADDRESS_FAULT_COUNT: read_value = {16'd0, fault_count};
         default: read_value = 32'd0;
       endcase
     end
diff --git a/rtl/top/tournus_register_block.sv b/rtl/top/tournus_register_block.sv
index 9b894d2..1da7310 100644
--- a/rtl/top/tournus_register_block.sv
+++ b/rtl/top/tournus_register_block.sv
@@ -59,7 +59,7 @@ module tournus_register_block (
   localparam logic [15:0] ADDRESS_CPL_UNKNOWN = 16'h002c;
   localparam logic [15:0] ADDRESS_ERR_INJECT = 16'h0030;
 
-  localparam logic [31:0] IDENTIFIER = 32'h5350_4301;
+  localparam logic [31:0] IDENTIFIER = 32'h5350_4302;
 
   localparam logic [1:0] RESPONSE_OKAY = 2'd0;
   localparam logic [1:0] RESPONSE_SLVERR = 2'd2;
@@ -161,11 +161,11 @@ module tournus_register_block (
   assign write_start = (slice_state == SLICE_IDLE) && write_pending;
   assign read_start = (slice_state == SLICE_IDLE) && read_pending && !write_pending;
 
-  // slice window 0x1000 + 0x100 N + 4 w, w from 0 to 5
+  // slice window 0x1000 + 0x100 N + 4 w, w from 0 to 6
   assign write_slice_window = (write_address[15:10] == 6'b000100) && (write_address[7:5] == 3'd0)
-                           && (write_address[4:2] <= 3'd5) && (write_address[1:0] == 2'd0);
+                           && (write_address[4:2] <= 3'd6) && (write_address[1:0] == 2'd0);
   assign read_slice_window = (read_address[15:10] == 6'b000100) && (read_address[7:5] == 3'd0)
-                          && (read_address[4:2] <= 3'd5) && (read_address[1:0] == 2'd0);
+                          && (read_address[4:2] <= 3'd6) && (read_address[1:0] == 2'd0);
   assign write_local = write_start && !write_slice_window;
   assign read_local = read_start && !read_slice_window;
 
diff --git a/tb/README.rst b/tb/README.rst
index fcf5fd8..72d2eda 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -108,12 +108,18 @@ register-bus responses          only for a whole write or a read, held until tak
                                 mapped, read data of every register against the model
 ``SLICE_STATUS``                tracker entries in quiet phases, pipeline idle with no traffic and busy
                                 with requests in it throughout the read, no row access pending
+``STATUS``                      reserved bits zero, queue level within the commands not seen ended,
+                                BIST done and passed after BIST, and both 0 while BIST is requested
+                                or runs (1.1)
 ``SEQ_RESULT``                  count against commands queued, operation, status and ECC result of the
                                 last ended command
 ``INV_LATENCY``                 last within 2 and the cycles between ``CMD_OP`` and the end seen at the
                                 ports, at most 7 with no granted write of the old epoch in flight,
                                 largest never below the last or a value seen before, never above any loop
 ``ECC_COUNT``, ``CPL_UNKNOWN``  exact counts in quiet phases, saturation of ``CPL_UNKNOWN`` per slice
+``FAULT_COUNT``                 every read within the bounds that the clear and read rules give from the
+                                faulted verdicts sampled at the port, so exact in quiet phases, held at
+                                0xFFFF, zero after ``rst_n``
 commands                        none ends while a granted write of its old context is not completed
 slice register access           a write issued after a BIST request is answered only after BIST has
                                 ended (at least 20,000 cycles, ``STATUS`` done at the response)
@@ -127,7 +133,11 @@ the slice's cache: a verdict of the stream came from a request accepted after
 the last invalidation of it ended, and either at most 43 fills (48 entries less
 the miss buffer and one) can have happened since the cache was last emptied, or
 at most 38 since that verdict, because round robin replaces an entry only after
-48 more fills. Every verdict that is not such a hit counts as a possible fill,
+48 more fills. When that verdict was itself a hit, the stream may have been
+filled by a request that could not establish it (one accepted before an
+invalidation ended, or with an address fault), so the fills are then counted
+from the last emptying of the cache or invalidation of the stream instead.
+Every verdict that is not such a hit counts as a possible fill,
 and every invalidation of a stream as four. The latency rule is applied to the
 hits.
 
@@ -160,7 +170,10 @@ run                     what it does
                         one stream through every epoch and the wrap, each held by a granted
                         write of the old epoch on one slice (96 moves a slice in turn, so that
                         every cache entry of every slice holds the stream at two epochs 48
-                        apart)
+                        apart), then three moves of each of six streams whose IDs set and
+                        clear every bit (0xFFFF, 0xAA55, 0x55AA, 0xFF00, 0xAAAA, 0x5555),
+                        each cached on every slice before the move and requested on every
+                        slice after it (1.1)
 ``moves``               MOVE, two moves of one stream, SET create, change and revoke,           R8, R17
                         WRITE_DIR, READ_DIR, READ_CONTEXT, directory remaps, invalid entry and
                         out-of-range device and index, single- and double-bit ``ERR_INJECT``
@@ -197,6 +210,13 @@ run                     what it does
 ``random +seed=1``,     mixed traffic with withdrawn requests, random commands, directory       R4
 ``random +seed=2``      changes, row writes and read-backs, completions and register reads,
                         then six random cases of the miss service order
+``fault_count``         ``FAULT_COUNT`` of every slice: each faulted cause (3, 4, 6, 5, 1, 2)   E1, E3
+                        p + 1 times on port p between grants, other slice registers written,
+                        a clear of slices 1 and 3 alone, ``CONTROL`` bit 1 and ``axil_rst_n``
+                        with the counts kept, register 7 and the other unmapped addresses,
+                        ``ID``, a faulted verdict every cycle on every port across a clear and
+                        reads of each slice, 65,735 faulted verdicts at full rate on port 2
+                        (saturation held), ``rst_n`` clearing every count
 ======================  ======================================================================  ==================
 
 Figures
@@ -344,3 +364,50 @@ sent while the banks run BIST (control)   waits for a miss while the engines run
 command registers loaded at every cycle   keeps the row command on the spine data lines until then
 (control)
 ========================================  =================================================================
+
+A draw of the patched top with a seed other than the sign-off's
+(``signoff run signoff/tournus_eco.toml --only lock,design,bench,mutants
+--seed 2``, a probe, not part of sign-off) left five survivors, all in logic
+of 1.0; the bench of 1.0 is unchanged and has no test for them.
+The first is caught by the wide-stream moves added to ``invalidate`` (seen
+failing on it: a stale verdict of stream 0xFFFF on port 3). The last is
+equivalent, and its proof did not finish within the sign-off's time. The
+other three change nothing that the specification fixes at the ports. The
+reasons below are read from the RTL; they are argued, not proved.
+
+=============================================  ============================================================
+mutant (seed 2)                                reason it survives
+=============================================  ============================================================
+``u_slice3.u_spine_input``, bit 6 of           caught in 1.1 by the moves of six wide streams in
+``inv_sid`` stuck at 0                         ``invalidate``: no earlier move was of a stream with bit 6
+                                               set that slice 3 held in its cache
+``u_context_table.g_store[0]``, bit 10 of the  BIST then visits the halves of context store 0 in the other
+BIST address inverted (only while BIST runs)   order. With memories that hold what was written, every
+                                               element of March C- still reads what the element before
+                                               wrote everywhere, so the pass bits and the zeroed store are
+                                               the same. Only a BIST cut short by ``rst_n`` leaves the
+                                               order in the store, and the specification leaves those
+                                               contents unknown and does not fix which word holds which
+                                               context
+``u_bist_control``, bit 1 of a constant in a   ``done`` may then be set in ``STATE_WAIT_IDLE`` by
+compare with ``state`` in the logic of         ``invalidate_done``. The sequencer raises that only in the
+``done``                                       one cycle of ``STATE_FINISH`` that ends the invalidate-all
+                                               it runs for ``STATE_INVALIDATE`` of the BIST control, which
+                                               leaves that state at the same edge, so in
+                                               ``STATE_WAIT_IDLE`` it is always 0
+``u_collector``, ``clear`` stuck at 0 in the   a clear in the very cycle in which a broadcast completes
+update of ``latency_max``                      then keeps that broadcast in bits 15:8 of ``INV_LATENCY``
+                                               only if it exceeds the largest before the clear, and else
+                                               leaves 0, which the rule gives for a clear one cycle
+                                               later. The specification fixes neither cycle at the
+                                               ports, so every read is one that the rule allows; only a
+                                               bench that took both cycles as fixed could catch it
+``u_slice0.u_admission``, bit 2 of the         equivalent: the sum is read only by its compare with 63,
+tracker demand inverted                        which holds exactly when bits 7:6 are 0, so no value of
+                                               bits 5:0 changes ready (the sign-off proved bit 0 of the
+                                               same sum equivalent in the slice's draw)
+=============================================  ============================================================
+
+The ``STATUS`` check of BIST done and passed while BIST runs (1.1) was seen
+failing on a copy of the RTL whose BIST control keeps ``done`` at a request
+(``STATUS BIST done 1 passed 0 while BIST runs`` in ``bist``).
diff --git a/tb/tournus_tb.sv b/tb/tournus_tb.sv
index 9da48c9..796626c 100644
--- a/tb/tournus_tb.sv
+++ b/tb/tournus_tb.sv
@@ -239,6 +239,10 @@ module tournus_tb;
   longint last_coherent_activity_edge [PORTS];
   longint last_empty_edge [PORTS];
   longint unknown_events [PORTS][$];
+  longint fault_edges [PORTS][$];
+  longint fault_clear_taken [PORTS];
+  longint fault_clear_response [PORTS];
+  int cause_count [PORTS][8];
   int unknown_base [PORTS];
   longint counters_cleared_edge = -1;
   bit fab_up [PORTS];
@@ -255,6 +259,7 @@ module tournus_tb;
   bit cold_seen [PORTS][int];
   longint established [PORTS][int];
   int established_fills [PORTS][int];
+  int stream_fill_base [PORTS][int];
   int open_stream_invalidations [int];
   longint last_stream_invalidation_end [int];
   int open_all_invalidations = 0;
@@ -524,6 +529,12 @@ module tournus_tb;
 
       // verdict
       if (vdt_valid[p] === 1'b1 && pin_rst_n) check_verdict(p, at_edge);
+      // FAULT_COUNT counts a faulted verdict at an edge with rst_n high: rst_n clears the count, so an
+      // edge with rst_n low (where a gate-level run starts from a random state) adds none
+      if (vdt_valid[p] === 1'b1 && vdt_grant[p] !== 1'b1 && pin_rst_n) begin
+        fault_edges[p].push_back(at_edge);
+        cause_count[p][vdt_cause[p]]++;
+      end
       if (vdt_valid[p] === 1'b0 && core_running(at_edge) &&
           (vdt_tag[p] !== '0 || vdt_grant[p] !== 1'b0 || vdt_cause[p] !== '0 || vdt_window[p] !== '0 ||
            vdt_domain[p] !== '0 || vdt_tracked[p] !== 1'b0))
@@ -639,7 +650,16 @@ module tournus_tb;
             entry.accept_edge <= last_stream_invalidation_end[entry.req.sid]) &&
           !established[p].exists(entry.req.sid)) begin
         established[p][entry.req.sid] = at_edge;
-        established_fills[p][entry.req.sid] = possible_fills[p];
+        // A stream that is found cached may have been filled by a request that could not establish it,
+        // at any time since the cache was emptied or the stream invalidated, so its fills count from there.
+        if (latency > HIT_LATENCY_MAX) begin
+          established_fills[p][entry.req.sid] = possible_fills[p];
+        end else begin
+          established_fills[p][entry.req.sid] = flush_base[p];
+          if (stream_fill_base[p].exists(int'(entry.req.sid)) &&
+              stream_fill_base[p][int'(entry.req.sid)] > flush_base[p])
+            established_fills[p][entry.req.sid] = stream_fill_base[p][int'(entry.req.sid)];
+        end
       end
 
       // coherent writes
@@ -959,6 +979,7 @@ module tournus_tb;
         else open_stream_invalidations[int'(c.sid)] = 1;
         for (int p = 0; p < PORTS; p++) begin
           if (established[p].exists(int'(c.sid))) established[p].delete(int'(c.sid));
+          stream_fill_base[p][int'(c.sid)] = possible_fills[p];
           possible_fills[p] += MISS_BUFFER_ENTRIES;
         end
       end else if (c.broadcast == BROADCAST_ALL) begin
@@ -1260,7 +1281,7 @@ module tournus_tb;
     function automatic bit mapped(logic [15:0] address);
       if (address[1:0] != 2'b00) return 0;
       if (address <= REG_ERR_INJECT) return 1;
-      if (address >= REG_SLICE_BASE && address < REG_SLICE_BASE + 16'h0400 && address[7:0] <= 8'h14) return 1;
+      if (address >= REG_SLICE_BASE && address < REG_SLICE_BASE + 16'h0400 && address[7:0] <= 8'h18) return 1;
       return 0;
     endfunction
 
@@ -1282,6 +1303,10 @@ module tournus_tb;
         slice = int'(address[9:8]);
         w = int'(address[7:2]);
         if (w < 4) model.staging[slice][32 * w +: 32] = data;
+        if (w == SLICE_FAULT_COUNT) begin
+          fault_clear_taken[slice] = taken_edge;
+          fault_clear_response[slice] = response_edge;
+        end
       end
     endtask
 
@@ -1326,7 +1351,7 @@ module tournus_tb;
         REG_ECC_COUNT: check_ecc_count(data);
         REG_CPL_UNKNOWN: check_cpl_unknown(data, taken_edge, response_edge);
         REG_ERR_INJECT: if (data !== model.err_inject) fail($sformatf("ERR_INJECT reads %h, expected %h", data, model.err_inject));
-        default: check_slice_register(address, data, taken_edge);
+        default: check_slice_register(address, data, taken_edge, response_edge);
       endcase
     endtask
 
@@ -1340,6 +1365,9 @@ module tournus_tb;
                        waiting, data[0], model.command_order.size() - seq_count_seen));
       if (bist_ran && !data[8] && (!data[9] || !data[10]))
         fail($sformatf("STATUS BIST done %b passed %b after BIST", data[9], data[10]));
+      // a BIST request clears done and passed, which stay clear while it is requested or runs
+      if (data[8] && (data[9] || data[10]))
+        fail($sformatf("STATUS BIST done %b passed %b while BIST runs", data[9], data[10]));
     endtask
 
     task automatic check_seq_result(logic [31:0] data, longint seen_edge);
@@ -1463,7 +1491,52 @@ module tournus_tb;
       end
     endtask
 
-    task automatic check_slice_register(logic [15:0] address, logic [31:0] data, longint taken_edge);
+    // faulted verdicts of a port sampled at or before an edge, since the last core reset
+    function automatic longint faults_upto(int p, longint at_edge);
+      int low;
+      int high;
+      int middle;
+      low = 0;
+      high = fault_edges[p].size();
+      while (low < high) begin
+        middle = (low + high) / 2;
+        if (fault_edges[p][middle] <= at_edge) low = middle + 1;
+        else high = middle;
+      end
+      return longint'(low);
+    endfunction
+
+    // A read holds every faulted verdict after the last clear's response up to the read's taking
+    // edge, and none before the clear's taking edge or after the read's response.
+    function automatic longint faults_after_clear(int p, longint at_edge);
+      longint count;
+      count = faults_upto(p, at_edge) - faults_upto(p, fault_clear_response[p]);
+      return count < 0 ? 0 : count;
+    endfunction
+
+    function automatic longint fault_count_low(int p, longint taken_edge);
+      longint count;
+      count = faults_after_clear(p, taken_edge);
+      return count > FAULT_COUNT_MAX ? FAULT_COUNT_MAX : count;
+    endfunction
+
+    function automatic longint fault_count_high(int p, longint response_edge);
+      longint count;
+      count = faults_upto(p, response_edge) - faults_upto(p, fault_clear_taken[p]);
+      return count > FAULT_COUNT_MAX ? FAULT_COUNT_MAX : count;
+    endfunction
+
+    task automatic check_fault_count(int slice, logic [31:0] data, longint taken_edge, longint response_edge);
+      longint low;
+      longint high;
+      low = fault_count_low(slice, taken_edge);
+      high = fault_count_high(slice, response_edge);
+      if (data[31:16] !== '0 || longint'(data[15:0]) < low || longint'(data[15:0]) > high)
+        fail($sformatf("slice %0d FAULT_COUNT reads %h, expected %0d to %0d", slice, data, low, high));
+    endtask
+
+    task automatic check_slice_register(logic [15:0] address, logic [31:0] data, longint taken_edge,
+                                        longint response_edge);
       int slice;
       int w;
       slice = int'(address[9:8]);
@@ -1473,6 +1546,8 @@ module tournus_tb;
           fail($sformatf("slice %0d STAGE%0d reads %h, expected %h", slice, w, data, model.staging[slice][32 * w +: 32]));
       end else if (w == SLICE_ROW) begin
         if (data !== 32'd0) fail($sformatf("slice %0d ROW reads %h", slice, data));
+      end else if (w == SLICE_FAULT_COUNT) begin
+        check_fault_count(slice, data, taken_edge, response_edge);
       end else begin
         int in_use;
         bit quiet;
@@ -1786,6 +1861,9 @@ module tournus_tb;
         unknown_events[p].delete();
         unknown_base[p] = 0;
         flush_base[p] = possible_fills[p];
+        fault_edges[p].delete();
+        fault_clear_taken[p] = -1;
+        fault_clear_response[p] = -1;
       end
       coherent.delete();
       prune_threshold = 4000;
@@ -1920,6 +1998,7 @@ module tournus_tb;
       read_check(REG_CPL_UNKNOWN, data);
       check_last_latency();
       for (int s = 0; s < PORTS; s++) read_check(REG_SLICE_BASE + 16'(256 * s + 4 * SLICE_STATUS), data);
+      for (int s = 0; s < PORTS; s++) read_check(fault_count_address(s), data);
       $display("FIGURE hit_latency_cycles %0d", worst_hit_latency);
     endtask
 
@@ -2007,7 +2086,7 @@ module tournus_tb;
     endtask
 
     task automatic unmapped_accesses();
-      logic [15:0] addresses [10] = '{16'h0034, 16'h0040, 16'h0FFC, 16'h1018, 16'h101C, 16'h10FC, 16'h1318,
+      logic [15:0] addresses [10] = '{16'h0034, 16'h0040, 16'h0FFC, 16'h101C, 16'h1020, 16'h10FC, 16'h131C,
                                       16'h1400, 16'h2000, 16'hFFFC};
       logic [31:0] data;
       longint taken_edge;
@@ -2339,6 +2418,7 @@ module tournus_tb;
       logic [15:0] faulted;
       logic [15:0] writer;
       logic [15:0] other;
+      logic [15:0] wide [6] = '{16'hFFFF, 16'hAA55, 16'h55AA, 16'hFF00, 16'hAAAA, 16'h5555};
       logic [7:0] no_coherent_domains [2];
       int index;
       longint start;
@@ -2517,6 +2597,26 @@ module tournus_tb;
       wait_commands();
       settle_completions();
       hold_sid.delete();
+
+      // moves of streams whose IDs have every bit set somewhere and clear somewhere, each held in
+      // the cache of every slice when it moves and requested on every slice after the move ended,
+      // so that an invalidation that misses the stream on one slice gives a stale verdict there
+      write_dir(BUS_FF, 1, 256, 1792);
+      write_dir(BUS_AA, 1, 256, 1024);
+      write_dir(BUS_55, 1, 256, 1280);
+      foreach (wide[i]) set_context(wide[i], 1, domains[i % 4]);
+      wait_commands();
+      for (int round = 0; round < 3; round++)
+        foreach (wide[i]) begin
+          for (int p = 0; p < PORTS; p++) send(p, wide[i], DIR_READ);
+          drain();
+          command_wait(OP_MOVE, wide[i], {24'd0, domains[(i + round + 1) % 4]});
+          check_last_latency();
+          for (int p = 0; p < PORTS; p++)
+            for (int k = 0; k < 4; k++) send(p, wide[i], k == 3 ? DIR_WRITE : DIR_READ);
+          drain();
+        end
+      settle_completions();
     endtask
 
     task automatic read_context_check(int index);
@@ -2818,6 +2918,7 @@ module tournus_tb;
       command(OP_INVALIDATE_ALL, 0);
       repeat (40) @(negedge clk);
       run_bist(1, 1);
+      for (int slice = 0; slice < PORTS; slice++) read_check(fault_count_address(slice), data);
       repeat (200) @(negedge clk);
       traffic_off();
       drain();
@@ -2977,6 +3078,7 @@ module tournus_tb;
       // the staging registers belong to the slices, which the core reset clears
       for (int slice = 0; slice < PORTS; slice += 3)
         for (int w = 0; w < 4; w++) read_check(REG_SLICE_BASE + 16'(256 * slice + 4 * w), data);
+      for (int slice = 0; slice < PORTS; slice++) read_check(fault_count_address(slice), data);
       drain();
       cold_check = 0;
       check_all_registers();
@@ -3080,6 +3182,7 @@ module tournus_tb;
       cmd_data_value = 32'h0000_55AA;
       axil_random_delays = 1;
       for (int w = 0; w < 4; w++) read_check(REG_SLICE_BASE + 16'(256 * 1 + 4 * w), data);
+      for (int slice = 0; slice < PORTS; slice++) read_check(fault_count_address(slice), data);
       check_all_registers();
       expect_status(1, 1);
       expect_pending_commands(2);
@@ -3352,6 +3455,182 @@ module tournus_tb;
       hold_sid.delete();
     endtask
 
+    // fault count
+
+    function automatic logic [15:0] fault_count_address(int slice);
+      return REG_SLICE_BASE + 16'(256 * slice + 4 * SLICE_FAULT_COUNT);
+    endfunction
+
+    task automatic expect_fault_count(int slice, longint expected);
+      logic [31:0] data;
+      read_check(fault_count_address(slice), data);
+      if (data !== 32'(expected)) fail($sformatf("slice %0d FAULT_COUNT reads %h, expected %h", slice, data, expected));
+    endtask
+
+    task automatic clear_fault_count(int slice, logic [31:0] value);
+      longint taken_edge;
+      longint response_edge;
+      reg_write(fault_count_address(slice), value, taken_edge, response_edge, RESP_OKAY);
+    endtask
+
+    // a pulse of axil_rst_n with the register bus idle
+    task automatic axil_reset_pulse();
+      axil_align();
+      #(period_ns * 0.2);
+      axil_rst_n = 0;
+      repeat (10) @(negedge clk);
+      #(period_ns * 0.45);
+      axil_rst_n = 1;
+      cmd_arg_value = '0;
+      cmd_data_value = '0;
+      model.err_inject = '0;
+      axil_align();
+    endtask
+
+    // malformed requests at full rate on the given ports, each a faulted verdict
+    task automatic fault_traffic(logic [PORTS-1:0] ports, logic [15:0] sid);
+      weight_read = 0;
+      weight_write = 0;
+      weight_coherent = 0;
+      weight_malformed = 1;
+      for (int p = 0; p < PORTS; p++) begin
+        pool[p].delete();
+        pool[p].push_back(sid);
+        traffic_mode[p] = ports[p];
+        traffic_percent[p] = ports[p] ? 100 : 0;
+      end
+    endtask
+
+    task automatic test_fault_count();
+      logic [15:0] good;
+      logic [15:0] broken;
+      logic [15:0] missing;
+      logic [31:0] data;
+      longint counts [PORTS];
+      longint from_edge;
+      longint to_edge;
+      int saturating;
+
+      init_run(4, 2);
+      good = {BUS_A, 8'd0};
+      broken = {BUS_A, 8'd12};
+      missing = {BUS_B, 8'd6};
+
+      // domain of the good stream: window 0 read only, window 1 with every permission
+      for (int s = 0; s < PORTS; s++) begin
+        program_row(s, 0, int'(domains[0]), {make_window(1, 1, 1, 1, 30'h0000_2000, 30'h0000_20FF),
+                                             make_window(1, 1, 0, 0, 30'h0000_1000, 30'h0000_10FF)});
+        program_row(s, 1, int'(domains[0]), '0);
+      end
+
+      // a context that every read finds uncorrectable
+      write_reg(REG_ERR_INJECT, 32'h0003_1409);
+      command_wait(OP_SET, broken, {1'b1, 23'd0, domains[0]});
+      for (int p = 0; p < PORTS; p++) begin
+        for (int c = 0; c < 8; c++) cause_count[p][c] = 0;
+        expect_fault_count(p, 0);
+      end
+
+      // each faulted cause p + 1 times on port p, with grants between
+      for (int p = 0; p < PORTS; p++)
+        for (int i = 0; i <= p; i++) begin
+          send_at(p, good, DIR_MALFORMED, 64'h0200_0000, 14'd16);
+          send_at(p, good, DIR_READ, 64'h0000_0400_0000_0000, 14'd16);
+          send_at(p, broken, DIR_READ, 64'h0200_0000, 14'd16);
+          send_at(p, missing, DIR_READ, 64'h0200_0000, 14'd16);
+          send_at(p, good, DIR_READ, 64'h0500_0000, 14'd16);
+          send_at(p, good, DIR_WRITE, 64'h0100_0000, 14'd16);
+          send_at(p, good, DIR_READ, 64'h0200_0000, 14'd16);
+          send_at(p, good, DIR_COHERENT, 64'h0200_0040, 14'd64);
+        end
+      drain();
+      settle_completions();
+      ecc_miss_uncorrectable += PORTS;
+      for (int p = 0; p < PORTS; p++)
+        for (int c = 0; c < 8; c++)
+          if (cause_count[p][c] != (c == 0 || c == 7 ? 0 : p + 1))
+            fail($sformatf("rp%0d: %0d faulted verdicts of cause %0d, expected %0d", p, cause_count[p][c], c,
+                           c == 0 || c == 7 ? 0 : p + 1));
+
+      // other slice registers written, which must not clear the count
+      for (int s = 0; s < PORTS; s++) begin
+        for (int w = 0; w < 4; w++) write_reg(REG_SLICE_BASE + 16'(256 * s + 4 * w), random32());
+        program_row(s, 3, int'(domains[7]), {random64(), random64()});
+        write_reg(REG_SLICE_BASE + 16'(256 * s + 4 * SLICE_STATUS), 32'hFFFF_FFFF);
+        write_reg(REG_SLICE_BASE + 16'(256 * s + 4 * 7), 32'hFFFF_FFFF);
+      end
+      for (int s = 0; s < PORTS; s++) begin
+        counts[s] = 6 * (s + 1);
+        expect_fault_count(s, counts[s]);
+        expect_fault_count(s, counts[s]);
+      end
+
+      // a write clears its own slice alone
+      clear_fault_count(1, 32'd0);
+      clear_fault_count(3, 32'hFFFF_FFFF);
+      counts[1] = 0;
+      counts[3] = 0;
+      for (int s = 0; s < PORTS; s++) expect_fault_count(s, counts[s]);
+      send_at(3, good, DIR_MALFORMED, 64'h0200_0000, 14'd16);
+      send_at(3, good, DIR_READ, 64'h0200_0000, 14'd16);
+      drain();
+      counts[3] = 1;
+      for (int s = 0; s < PORTS; s++) expect_fault_count(s, counts[s]);
+
+      // CONTROL bit 1 and axil_rst_n keep the count
+      clear_counters();
+      for (int s = 0; s < PORTS; s++) expect_fault_count(s, counts[s]);
+      axil_reset_pulse();
+      for (int s = 0; s < PORTS; s++) expect_fault_count(s, counts[s]);
+
+      // register 7 stays unmapped, and ID tells the version
+      unmapped_accesses();
+      read_check(REG_ID, data);
+      if (data !== 32'h5350_4302) fail($sformatf("ID reads %h", data));
+
+      // a faulted verdict every cycle on every port across clears and reads of each slice
+      fault_traffic('1, good);
+      repeat (50) @(negedge clk);
+      from_edge = edge_count;
+      for (int s = 0; s < PORTS; s++) begin
+        clear_fault_count(s, random32());
+        read_check(fault_count_address(s), data);
+        read_check(fault_count_address((s + 1) % PORTS), data);
+        read_check(fault_count_address(s), data);
+      end
+      to_edge = edge_count;
+      for (int p = 0; p < PORTS; p++)
+        if (faults_upto(p, to_edge) - faults_upto(p, from_edge) != to_edge - from_edge)
+          fail($sformatf("rp%0d: %0d faulted verdicts in %0d cycles", p, faults_upto(p, to_edge) -
+                         faults_upto(p, from_edge), to_edge - from_edge));
+
+      // saturation on one port, the others quiet
+      saturating = 2;
+      fault_traffic(PORTS'(1 << saturating), good);
+      while (faults_after_clear(saturating, edge_count) < FAULT_COUNT_MAX - 600) repeat (500) @(negedge clk);
+      read_check(fault_count_address(saturating), data);
+      if (data[15:0] == 16'hFFFF) fail("FAULT_COUNT saturated early");
+      while (faults_after_clear(saturating, edge_count) < FAULT_COUNT_MAX + 200) repeat (100) @(negedge clk);
+      expect_fault_count(saturating, FAULT_COUNT_MAX);
+      repeat (300) @(negedge clk);
+      expect_fault_count(saturating, FAULT_COUNT_MAX);
+      traffic_off();
+      drain();
+      for (int s = 0; s < PORTS; s++) read_check(fault_count_address(s), data);
+      expect_fault_count(saturating, FAULT_COUNT_MAX);
+      clear_fault_count(saturating, 32'h0000_FFFF);
+      expect_fault_count(saturating, 0);
+
+      // rst_n clears every count
+      for (int p = 0; p < PORTS; p++) send_at(p, good, DIR_MALFORMED, 64'h0200_0000, 14'd16);
+      drain();
+      idle_core_reset(1);
+      for (int s = 0; s < PORTS; s++) expect_fault_count(s, 0);
+      for (int p = 0; p < PORTS; p++) send_at(p, good, DIR_MALFORMED, 64'h0200_0000, 14'd16);
+      drain();
+      for (int s = 0; s < PORTS; s++) expect_fault_count(s, 1);
+    endtask
+
     task automatic test_random();
       logic [31:0] data;
       logic [15:0] candidates [$];
@@ -3435,10 +3714,11 @@ module tournus_tb;
             read_check(REG_CPL_UNKNOWN, data);
             read_check(REG_ECC_COUNT, data);
             read_check(REG_SLICE_BASE + 16'(256 * random_below(PORTS) + 4 * SLICE_STATUS), data);
+            read_check(fault_count_address(random_below(PORTS)), data);
           end
           14: begin
             logic [15:0] address;
-            address = 16'(random_below(2) ? 16'h0034 + 4 * random_below(16) : 16'h1018 + 256 * random_below(5));
+            address = 16'(random_below(2) ? 16'h0034 + 4 * random_below(16) : 16'h101C + 256 * random_below(5));
             read_check(address, data);
           end
           default: repeat (random_below(120)) @(negedge clk);
@@ -3468,6 +3748,7 @@ module tournus_tb;
         "workload": watchdog_limit = 80_000;
         "bist": watchdog_limit = 100_000;
         "invalidate": watchdog_limit = 100_000;
+        "fault_count": watchdog_limit = 120_000;
         default: watchdog_limit = 50_000;
       endcase
       case (test_name)
@@ -3481,6 +3762,7 @@ module tournus_tb;
         "axil_reset": test_axil_reset();
         "tracker": test_tracker();
         "random": test_random();
+        "fault_count": test_fault_count();
         default: fail($sformatf("unknown run %s", test_name));
       endcase
       final_checks();
