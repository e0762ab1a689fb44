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
index fcf5fd8..d358c59 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -114,6 +114,9 @@ register-bus responses          only for a whole write or a read, held until tak
                                 ports, at most 7 with no granted write of the old epoch in flight,
                                 largest never below the last or a value seen before, never above any loop
 ``ECC_COUNT``, ``CPL_UNKNOWN``  exact counts in quiet phases, saturation of ``CPL_UNKNOWN`` per slice
+``FAULT_COUNT``                 every read within the bounds that the clear and read rules give from the
+                                faulted verdicts sampled at the port, so exact in quiet phases, held at
+                                0xFFFF, zero after ``rst_n``
 commands                        none ends while a granted write of its old context is not completed
 slice register access           a write issued after a BIST request is answered only after BIST has
                                 ended (at least 20,000 cycles, ``STATUS`` done at the response)
@@ -127,7 +130,11 @@ the slice's cache: a verdict of the stream came from a request accepted after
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
 
@@ -197,6 +204,13 @@ run                     what it does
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
diff --git a/tb/tournus_tb.sv b/tb/tournus_tb.sv
index 9da48c9..86f2b9c 100644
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
 
@@ -1463,7 +1488,52 @@ module tournus_tb;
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
@@ -1473,6 +1543,8 @@ module tournus_tb;
           fail($sformatf("slice %0d STAGE%0d reads %h, expected %h", slice, w, data, model.staging[slice][32 * w +: 32]));
       end else if (w == SLICE_ROW) begin
         if (data !== 32'd0) fail($sformatf("slice %0d ROW reads %h", slice, data));
+      end else if (w == SLICE_FAULT_COUNT) begin
+        check_fault_count(slice, data, taken_edge, response_edge);
       end else begin
         int in_use;
         bit quiet;
@@ -1786,6 +1858,9 @@ module tournus_tb;
         unknown_events[p].delete();
         unknown_base[p] = 0;
         flush_base[p] = possible_fills[p];
+        fault_edges[p].delete();
+        fault_clear_taken[p] = -1;
+        fault_clear_response[p] = -1;
       end
       coherent.delete();
       prune_threshold = 4000;
@@ -1920,6 +1995,7 @@ module tournus_tb;
       read_check(REG_CPL_UNKNOWN, data);
       check_last_latency();
       for (int s = 0; s < PORTS; s++) read_check(REG_SLICE_BASE + 16'(256 * s + 4 * SLICE_STATUS), data);
+      for (int s = 0; s < PORTS; s++) read_check(fault_count_address(s), data);
       $display("FIGURE hit_latency_cycles %0d", worst_hit_latency);
     endtask
 
@@ -2007,7 +2083,7 @@ module tournus_tb;
     endtask
 
     task automatic unmapped_accesses();
-      logic [15:0] addresses [10] = '{16'h0034, 16'h0040, 16'h0FFC, 16'h1018, 16'h101C, 16'h10FC, 16'h1318,
+      logic [15:0] addresses [10] = '{16'h0034, 16'h0040, 16'h0FFC, 16'h101C, 16'h1020, 16'h10FC, 16'h131C,
                                       16'h1400, 16'h2000, 16'hFFFC};
       logic [31:0] data;
       longint taken_edge;
@@ -2818,6 +2894,7 @@ module tournus_tb;
       command(OP_INVALIDATE_ALL, 0);
       repeat (40) @(negedge clk);
       run_bist(1, 1);
+      for (int slice = 0; slice < PORTS; slice++) read_check(fault_count_address(slice), data);
       repeat (200) @(negedge clk);
       traffic_off();
       drain();
@@ -2977,6 +3054,7 @@ module tournus_tb;
       // the staging registers belong to the slices, which the core reset clears
       for (int slice = 0; slice < PORTS; slice += 3)
         for (int w = 0; w < 4; w++) read_check(REG_SLICE_BASE + 16'(256 * slice + 4 * w), data);
+      for (int slice = 0; slice < PORTS; slice++) read_check(fault_count_address(slice), data);
       drain();
       cold_check = 0;
       check_all_registers();
@@ -3080,6 +3158,7 @@ module tournus_tb;
       cmd_data_value = 32'h0000_55AA;
       axil_random_delays = 1;
       for (int w = 0; w < 4; w++) read_check(REG_SLICE_BASE + 16'(256 * 1 + 4 * w), data);
+      for (int slice = 0; slice < PORTS; slice++) read_check(fault_count_address(slice), data);
       check_all_registers();
       expect_status(1, 1);
       expect_pending_commands(2);
@@ -3352,6 +3431,182 @@ module tournus_tb;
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
@@ -3435,10 +3690,11 @@ module tournus_tb;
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
@@ -3468,6 +3724,7 @@ module tournus_tb;
         "workload": watchdog_limit = 80_000;
         "bist": watchdog_limit = 100_000;
         "invalidate": watchdog_limit = 100_000;
+        "fault_count": watchdog_limit = 120_000;
         default: watchdog_limit = 50_000;
       endcase
       case (test_name)
@@ -3481,6 +3738,7 @@ module tournus_tb;
         "axil_reset": test_axil_reset();
         "tracker": test_tracker();
         "random": test_random();
+        "fault_count": test_fault_count();
         default: fail($sformatf("unknown run %s", test_name));
       endcase
       final_checks();
