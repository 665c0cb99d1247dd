--- a/tb/lpm_tb_pkg.sv
+++ b/tb/lpm_tb_pkg.sv
@@ -29,7 +29,7 @@
   localparam logic [11:0] ADDR_CNT_MISS_LO = 12'h08C;
   localparam logic [11:0] ADDR_CNT_MISS_HI = 12'h090;
 
-  localparam logic [31:0] ID_VALUE     = 32'h4C504D01;
+  localparam logic [31:0] ID_VALUE     = 32'h4C504D02;
   localparam logic [31:0] CONFIG_VALUE = 32'h00000084;
 
   localparam logic [1:0] RESP_OKAY   = 2'b00;
--- a/tb/lpm_tb.sv
+++ b/tb/lpm_tb.sv
@@ -330,11 +330,17 @@
   int error_reports = 0;
   logic [47:0] hit_count[SLICES];
   logic [47:0] miss_count[SLICES];
+  logic [47:0] total_hits[SLICES];      // since rst_n, never restarted
+  logic [47:0] total_misses[SLICES];
+  logic [47:0] cleared_hits[SLICES];    // clearing snapshots since rst_n, added up
+  logic [47:0] cleared_misses[SLICES];
 
   typedef struct {
     int edge_number;
     logic [47:0] hits;
     logic [47:0] misses;
+    logic [47:0] total_hits;
+    logic [47:0] total_misses;
   } count_point_t;
 
   count_point_t count_history[SLICES][$];
@@ -522,6 +528,10 @@
       stalled_in_window[n] = 0;
       hit_count[n] = '0;
       miss_count[n] = '0;
+      total_hits[n] = '0;
+      total_misses[n] = '0;
+      cleared_hits[n] = '0;
+      cleared_misses[n] = '0;
     end
     forever begin
       core_drive();
@@ -573,10 +583,13 @@
                      result_text(entry.expected)));
 
     if (cycle > count_from_cycle) begin
-      if (res_hit[n] === 1'b1)
+      if (res_hit[n] === 1'b1) begin
         hit_count[n] = hit_count[n] + 48'd1;
-      else
+        total_hits[n] = total_hits[n] + 48'd1;
+      end else begin
         miss_count[n] = miss_count[n] + 48'd1;
+        total_misses[n] = total_misses[n] + 48'd1;
+      end
       if (entry.expected.error)
         record_error(n, entry.expected);
     end
@@ -702,6 +715,10 @@
     for (int n = 0; n < SLICES; n++) begin
       hit_count[n] = '0;
       miss_count[n] = '0;
+      total_hits[n] = '0;
+      total_misses[n] = '0;
+      cleared_hits[n] = '0;
+      cleared_misses[n] = '0;
       count_history[n].delete();
     end
     count_from_cycle = r0;
@@ -802,6 +819,8 @@
         point.edge_number = next_edge;
         point.hits = hit_count[n];
         point.misses = miss_count[n];
+        point.total_hits = total_hits[n];
+        point.total_misses = total_misses[n];
         count_history[n].push_back(point);
         while (count_history[n].size() > 96)
           void'(count_history[n].pop_front());
@@ -895,6 +914,7 @@
   int write_response_edge;
   bit arm_slot_deadline = 0;
   int read_accept_edge;
+  logic [31:0] select_written;    // data of the last CNT_SELECT write
 
   // REGISTER SHADOWS
   logic [31:0] wdata_shadow[8];
@@ -920,6 +940,7 @@
   bit rdata_valid = 0;            // STATUS bit 1 once no readback is under way
   int readbacks_checked = 0;
   int snapshots_checked = 0;
+  int clearing_snapshots = 0;
   int model_checked = 0;
 
   function automatic logic [255:0] staged_data();
@@ -1103,6 +1124,8 @@
       end else if (write_response_edge != write_accept_edge)
         fail($sformatf("B response of 0x%03h not in the aclk cycle after acceptance", address));
       word = {address[11:2], 2'b00};
+      if (word == ADDR_CNT_SELECT)
+        select_written = data;
       if (response === RESP_OKAY) begin
         if (word >= ADDR_WDATA && word < ADDR_WDATA + 32)
           wdata_shadow[(word - ADDR_WDATA) / 4] = strobe_merge(wdata_shadow[(word - ADDR_WDATA) / 4], data, strobe);
@@ -1454,18 +1477,16 @@
 
     // Snapshot of one slice's counters, checked against the counts at some edge of the write
     task automatic check_counters(int slice);
+      int snapshot_edge;
+      reg_write(ADDR_CNT_SELECT, ($urandom & 32'hFFFF_FFF8) | 32'(slice), 4'($urandom));
+      check_snapshot(slice, select_written[8], write_accept_edge, write_response_edge + 1, snapshot_edge);
+    endtask
+
+    task automatic read_snapshot(output logic [47:0] hits, output logic [47:0] misses);
       logic [31:0] hit_low;
       logic [31:0] hit_high;
       logic [31:0] miss_low;
       logic [31:0] miss_high;
-      logic [47:0] hits;
-      logic [47:0] misses;
-      int first_edge;
-      int last_edge;
-      bit found;
-      reg_write(ADDR_CNT_SELECT, ($urandom & 32'hFFFF_FFF8) | 32'(slice), 4'($urandom));
-      first_edge = write_accept_edge;
-      last_edge = write_response_edge;
       reg_read(ADDR_CNT_HIT_LO, hit_low);
       reg_read(ADDR_CNT_HIT_HI, hit_high);
       reg_read(ADDR_CNT_MISS_LO, miss_low);
@@ -1474,16 +1495,63 @@
         fail("counter high words have bits above 15");
       hits = {hit_high[15:0], hit_low};
       misses = {miss_high[15:0], miss_low};
-      found = 1'b0;
-      foreach (count_history[slice][i])
-        if (count_history[slice][i].edge_number >= first_edge && count_history[slice][i].edge_number <= last_edge + 1 &&
-            count_history[slice][i].hits == hits && count_history[slice][i].misses == misses)
-          found = 1'b1;
+    endtask
+
+    task automatic check_snapshot(input int slice, input bit clear, input int first_edge, input int last_edge,
+                                  output int snapshot_edge);
+      logic [47:0] hits;
+      logic [47:0] misses;
+      read_snapshot(hits, misses);
+      snapshot_edge = judge_snapshot(slice, clear, hits, misses, first_edge, last_edge);
+    endtask
+
+    // The first edge in the window whose counts the snapshot holds, -1 for none. Since release 1.1 a write
+    // with bit 8 set also restarts the slice's counters at that edge, so the bench's counts and history from
+    // that edge on lose the snapshot's value. Edges with equal counts restart alike.
+    function automatic int judge_snapshot(int slice, bit clear, logic [47:0] hits, logic [47:0] misses,
+                                          int first_edge, int last_edge);
+      int snapshot_edge;
+      bit sum_found;
+      snapshot_edge = -1;
+      sum_found = 1'b0;
+      foreach (count_history[slice][i]) begin
+        count_point_t point;
+        point = count_history[slice][i];
+        if (point.edge_number < first_edge || point.edge_number > last_edge)
+          continue;
+        if (snapshot_edge < 0 && point.hits == hits && point.misses == misses)
+          snapshot_edge = point.edge_number;
+        if (cleared_hits[slice] + hits == point.total_hits && cleared_misses[slice] + misses == point.total_misses)
+          sum_found = 1'b1;
+      end
       snapshots_checked++;
-      if (!found)
+      if (snapshot_edge < 0)
         fail($sformatf("slice %0d snapshot %0d hits %0d misses between edges %0d and %0d; now %0d hits %0d misses",
-                       slice, hits, misses, first_edge, last_edge, hit_count[slice], miss_count[slice]));
-    endtask
+                       slice, hits, misses, first_edge, last_edge - 1, hit_count[slice], miss_count[slice]));
+      if (!sum_found)
+        fail($sformatf("slice %0d: clearing snapshots %0d hits %0d misses and this one %0d hits %0d misses %s",
+                       slice, cleared_hits[slice], cleared_misses[slice], hits, misses,
+                       $sformatf("differ from the results at the ports at every edge from %0d to %0d", first_edge,
+                                 last_edge)));
+      if (clear && snapshot_edge >= 0)
+        restart_counts(slice, snapshot_edge, hits, misses);
+      return snapshot_edge;
+    endfunction
+
+    function automatic void restart_counts(int slice, int snapshot_edge, logic [47:0] hits, logic [47:0] misses);
+      cleared_hits[slice] = cleared_hits[slice] + hits;
+      cleared_misses[slice] = cleared_misses[slice] + misses;
+      hit_count[slice] = hit_count[slice] - hits;
+      miss_count[slice] = miss_count[slice] - misses;
+      for (int i = count_history[slice].size() - 1; i >= 0; i--)
+        if (count_history[slice][i].edge_number < snapshot_edge)
+          count_history[slice].delete(i);
+        else begin
+          count_history[slice][i].hits = count_history[slice][i].hits - hits;
+          count_history[slice][i].misses = count_history[slice][i].misses - misses;
+        end
+      clearing_snapshots++;
+    endfunction
 
     task automatic check_all_counters();
       for (int n = 0; n < SLICES; n++)
@@ -3156,42 +3224,363 @@
       check_error_log();
     endtask
 
+    // COUNTER CLEAR
+    int clears_at_result[SLICES];
+    int clears_at_empty_edge = 0;
+    int clears_in_write = 0;
+
+    // 1 when the slice registered a result at the edge, 0 when not, -1 when the history has no record
+    function automatic int result_at_edge(int slice, int edge_number);
+      logic [95:0] earlier;
+      bit have_earlier;
+      have_earlier = 1'b0;
+      foreach (count_history[slice][i]) begin
+        if (count_history[slice][i].edge_number == edge_number) begin
+          earlier = {count_history[slice][i].total_hits, count_history[slice][i].total_misses};
+          have_earlier = 1'b1;
+        end
+        if (have_earlier && count_history[slice][i].edge_number == edge_number + 1)
+          return {count_history[slice][i].total_hits, count_history[slice][i].total_misses} != earlier;
+      end
+      return -1;
+    endfunction
+
+    // A snapshot with random bits in the unused fields of CNT_SELECT
+    task automatic snapshot(input int slice, input bit clear, output int snapshot_edge);
+      logic [31:0] select;
+      select = ($urandom & 32'hFFFF_FEF8) | (clear ? 32'h100 : 32'h0) | 32'(slice);
+      reg_write(ADDR_CNT_SELECT, select, 4'($urandom));
+      check_snapshot(slice, clear, write_accept_edge, write_response_edge + 1, snapshot_edge);
+      if (clear && snapshot_edge >= 0) begin
+        case (result_at_edge(slice, snapshot_edge))
+          1: clears_at_result[slice]++;
+          0: clears_at_empty_edge++;
+          default: ;
+        endcase
+      end
+    endtask
+
+    // The snapshot registers as the bench expects them, with no write of CNT_SELECT
+    task automatic check_snapshot_registers(logic [47:0] hits, logic [47:0] misses, string what);
+      reg_check(ADDR_CNT_HIT_LO, hits[31:0], '1, what);
+      reg_check(ADDR_CNT_HIT_HI, 32'(hits[47:32]), '1, what);
+      reg_check(ADDR_CNT_MISS_LO, misses[31:0], '1, what);
+      reg_check(ADDR_CNT_MISS_HI, 32'(misses[47:32]), '1, what);
+    endtask
+
+    task automatic test_counter_clear();
+      int snapshot_edge;
+      int slice;
+      int edge_e;
+      int low_edges;
+      int accept_edge;
+      logic [47:0] hits;
+      logic [47:0] misses;
+      load_base();
+      save_tables();
+      reg_check(ADDR_ID, 32'h4C504D02, '1, "ID of release 1.1");
+      foreach (clears_at_result[n])
+        clears_at_result[n] = 0;
+
+      // clearing snapshots of every slice with keys in every cycle, and a plain one between two of them
+      set_traffic(100, 1);
+      core_cycles(40);
+      for (int n = 0; n < SLICES; n++) begin
+        snapshot(n, 1'b1, snapshot_edge);
+        reg_check(ADDR_CNT_SELECT, 32'h0, '1, "after a clearing write");
+        snapshot((n + 1) % SLICES, 1'b0, snapshot_edge);
+      end
+      for (int n = 0; n < SLICES; n++) begin
+        snapshot(n, 1'b0, snapshot_edge);
+        snapshot(n, 1'b1, snapshot_edge);
+      end
+
+      // clearing snapshots while a fill of RES and the rewrite of its rows take slots
+      case_checked = 1'b0;
+      table_fill(TARGET_RES, '0);
+      for (int n = 0; n < SLICES; n++) begin
+        snapshot(n, 1'b1, snapshot_edge);
+        if (pending_rows.size() > 0)
+          clears_in_write++;
+      end
+      for (int r = 0; r < 256; r++)
+        if (reference.read(TARGET_RES, r) !== saved_rows[TARGET_RES][r]) begin
+          table_write(TARGET_RES, r, saved_rows[TARGET_RES][r]);
+          if (r % 16 == 0) begin
+            snapshot($urandom_range(SLICES - 1), 1'b1, snapshot_edge);
+            if (last_slot_edge >= write_accept_edge || pending_rows.size() > 0)
+              clears_in_write++;
+          end
+        end
+      wait_idle();
+      case_checked = 1'b1;
+      check_all_counters();
+
+      // a clearing write accepted at A0 of rst_n: answered, and the reset clears its snapshot
+      case_checked = 1'b0;
+      slice = $urandom_range(SLICES - 1);
+      core_cycles(20);
+      axi_drive();
+      edge_e = cycle;
+      low_edges = 2 + $urandom_range(1);
+      fork
+        begin
+          rst_n_next = 1'b0;
+          repeat (low_edges)
+            axi_drive();
+          rst_n_next = 1'b1;
+        end
+        reg_write(ADDR_CNT_SELECT, 32'h100 | 32'(slice), 4'($urandom));
+      join
+      if (write_accept_edge != edge_e + 2 || core_reset_edge != edge_e + 4)
+        fail($sformatf("clearing write accepted at edge %0d and reset at edge %0d, expected %0d and %0d",
+                       write_accept_edge, core_reset_edge, edge_e + 2, edge_e + 4));
+      core_cycles(4);
+      check_snapshot_registers('0, '0, "after a clearing write accepted at A0");
+
+      // a clearing write offered while the core reset acts, taken in the first aclk cycle after it
+      slice = $urandom_range(SLICES - 1);
+      core_cycles(30);
+      fork
+        begin
+          axi_drive();
+          rst_n_next = 1'b0;
+          repeat (2 + $urandom_range(2))
+            axi_drive();
+          rst_n_next = 1'b1;
+        end
+        begin
+          wait (core_running === 1'b0);
+          axi_drive();
+          reg_write(ADDR_CNT_SELECT, 32'h100 | 32'(slice), 4'($urandom));
+        end
+      join
+      if (write_accept_edge != core_release_edge + 2)
+        fail($sformatf("clearing write offered in the core reset accepted at edge %0d, reset released at edge %0d",
+                       write_accept_edge, core_release_edge));
+      check_snapshot(slice, 1'b1, write_accept_edge, write_response_edge + 1, snapshot_edge);
+      note($sformatf("counter_clear: write offered in the core reset taken at edge %0d, r1 %0d, snapshot edge %0d",
+                     write_accept_edge, core_release_edge, snapshot_edge));
+      table_write(TARGET_ROOT, 0, 256'(saved_root));
+      wait_idle();
+      case_checked = 1'b1;
+      core_cycles(50);
+      for (int n = 0; n < SLICES; n++)
+        snapshot(n, 1'b0, snapshot_edge);
+
+      // a clearing write offered while aresetn acts, taken in the first aclk cycle after it
+      slice = $urandom_range(SLICES - 1);
+      axi_drive();
+      edge_e = cycle;
+      fork
+        begin
+          aresetn_next = 1'b0;
+          repeat (2)
+            axi_drive();
+          aresetn_next = 1'b1;
+        end
+        begin
+          axi_drive();
+          snapshot(slice, 1'b1, snapshot_edge);
+        end
+      join
+      for (int k = 0; k < 8; k++)
+        wdata_shadow[k] = '0;
+      irq_enable_shadow = '0;
+      cmd_shadow = '0;
+      if (write_accept_edge != edge_e + 8)
+        fail($sformatf("clearing write offered in aresetn accepted at edge %0d, expected %0d", write_accept_edge,
+                       edge_e + 8));
+
+      // a clearing write whose B response aresetn drops: both the snapshot and the restart, or neither. The
+      // plain snapshot before it leaves values that the counts of the window can't equal.
+      for (int round = 0; round < 2; round++) begin
+        logic [47:0] old_hits;
+        logic [47:0] old_misses;
+        slice = $urandom_range(SLICES - 1);
+        snapshot(slice, 1'b0, snapshot_edge);
+        read_snapshot(old_hits, old_misses);
+        axi_next.awvalid = 1'b1;
+        axi_next.awaddr = ADDR_CNT_SELECT;
+        axi_next.wvalid = 1'b1;
+        axi_next.wdata = 32'h100 | 32'(slice);
+        axi_next.wstrb = 4'($urandom);
+        axi_next.bready = 1'b0;
+        axi_sample();
+        accept_edge = cycle + 1;
+        if (!(s_axi_awready && s_axi_wready))
+          fail("AXI slave not ready for the clearing write");
+        axi_drive();
+        axi_next.awvalid = 1'b0;
+        axi_next.wvalid = 1'b0;
+        repeat (round)
+          axi_drive();
+        aresetn_next = 1'b0;
+        axi_drive();
+        axi_drive();
+        aresetn_next = 1'b1;
+        for (int k = 0; k < 8; k++)
+          wdata_shadow[k] = '0;
+        irq_enable_shadow = '0;
+        cmd_shadow = '0;
+        core_cycles(20);
+        read_snapshot(hits, misses);
+        if (hits == old_hits && misses == old_misses)
+          note($sformatf("counter_clear: clearing write cut by aresetn after %0d aclk cycles not taken", round + 1));
+        else begin
+          note($sformatf("counter_clear: clearing write cut by aresetn after %0d aclk cycles taken", round + 1));
+          void'(judge_snapshot(slice, 1'b1, hits, misses, accept_edge, accept_edge + 17));
+        end
+      end
+
+      // clearing snapshots of every slice since the last rst_n
+      for (int n = 0; n < SLICES; n++)
+        snapshot(n, 1'b1, snapshot_edge);
+      for (int n = SLICES - 1; n >= 0; n--)
+        snapshot(n, 1'b1, snapshot_edge);
+
+      // sums over the run, CNT_SELECT reading 0, and one snapshot of every slice
+      drain();
+      reg_check(ADDR_CNT_SELECT, 32'h0, '1, "at the end");
+      for (int n = 0; n < SLICES; n++) begin
+        snapshot(n, 1'b0, snapshot_edge);
+        note($sformatf("counter_clear: slice %0d clearing snapshots %0d hits %0d misses, last %0d hits %0d misses, ports %0d hits %0d misses",
+                       n, cleared_hits[n], cleared_misses[n], hit_count[n], miss_count[n], total_hits[n],
+                       total_misses[n]));
+        if (clears_at_result[n] == 0)
+          fail($sformatf("slice %0d: no clearing snapshot at an edge with a result", n));
+      end
+      if (clears_in_write == 0)
+        fail("no clearing snapshot while a table write was under way");
+      note($sformatf("counter_clear: %0d clearing snapshots, %0d at an edge without a result, %0d during writes",
+                     clearing_snapshots, clears_at_empty_edge, clears_in_write));
+    endtask
+
+    // READBACK SELECT
+    // A row that differs from the given content, for two readbacks whose rows must not be mixed up
+    task automatic differing_row(input logic [255:0] content, output int target, output int row);
+      for (int i = 0; i < 1000; i++) begin
+        target = $urandom_range(TARGET_RES);
+        row = $urandom_range(255);
+        if (reference.is_known(target, row) && reference.read(target, row) !== content)
+          return;
+      end
+      fail("no row found that differs from the readback's row");
+    endtask
+
+    // A readback of the slice with its one gap at a chosen cycle, after a readback of another slice that the
+    // slice waited through with keys in every cycle. The slice must ignore the other's readback, so the gap
+    // before its own command arrives is left unused and a second gap serves.
+    task automatic readback_after_other(int slice, int gap_delay);
+      logic [255:0] value;
+      int other;
+      int target;
+      int row;
+      int other_target;
+      int other_row;
+      other = (slice + 1 + $urandom_range(SLICES - 2)) % SLICES;
+      target = $urandom_range(TARGET_ROOT);
+      row = $urandom_range(255);
+      differing_row(reference.read(target, row), other_target, other_row);
+      readback_start(other, other_target, other_row);
+      gap_request[other] = 1'b1;
+      readback_finish(value, other);
+      wait_idle();
+      fork
+        readback_start(slice, target, row);
+        begin
+          core_cycles(gap_delay);
+          gap_request[slice] = 1'b1;
+        end
+      join
+      core_cycles(30);
+      gap_request[slice] = 1'b1;
+      readback_finish(value);
+    endtask
+
+    task automatic test_readback_select();
+      load_base();
+      save_tables();
+      set_traffic(100, 1);
+      for (int slice = 0; slice < SLICES; slice++)
+        for (int gap_delay = 0; gap_delay < 10; gap_delay++)
+          readback_after_other(slice, gap_delay);
+      set_traffic(55, 1);
+      core_cycles(200);
+      drain();
+      check_all_counters();
+      check_error_log();
+    endtask
+
+    task automatic run_test(string name);
+      case (name)
+        "workload":     test_workload();
+        "update_load":  test_update_load();
+        "root_swap":    test_root_swap();
+        "stage_load":   test_stage_load();
+        "parity":       test_parity();
+        "reset_core":   test_reset_core();
+        "reset_axi":    test_reset_axi();
+        "axi_protocol": test_axi_protocol();
+        "fill_staging": test_fill_staging();
+        "enable_traffic": test_enable_traffic();
+        "reset_transfer": test_reset_transfer();
+        "readback_wait": test_readback_wait();
+        "counter_clear": test_counter_clear();
+        "readback_select": test_readback_select();
+        default:        fail($sformatf("unknown test %s", name));
+      endcase
+    endtask
+
+    // Both resets between two tests of one run, as at power-up. The tables survive them, and the next test
+    // starts with lookups disabled, idle registers and cleared counters.
+    task automatic restart();
+      int resets_before;
+      resets_before = core_resets;
+      power_up();
+      irq_enable_shadow = '0;
+      cmd_shadow = '0;
+      if (core_resets != resets_before + 1)
+        fail($sformatf("%0d core resets seen between the tests, expected 1", core_resets - resets_before));
+    endtask
+
   endclass
 
   lpm_bench bench = new();
 
   // MAIN
   initial begin : main
+    string next_test;
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
+    if (!$value$plusargs("then=%s", next_test))
+      next_test = "";
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
     void'($urandom(seed));
     note($sformatf("test %s seed %0d", test_name, seed));
     bench.reference_self_test();
     bench.power_up();
-
-    case (test_name)
-      "workload":     bench.test_workload();
-      "update_load":  bench.test_update_load();
-      "root_swap":    bench.test_root_swap();
-      "stage_load":   bench.test_stage_load();
-      "parity":       bench.test_parity();
-      "reset_core":   bench.test_reset_core();
-      "reset_axi":    bench.test_reset_axi();
-      "axi_protocol": bench.test_axi_protocol();
-      "fill_staging": bench.test_fill_staging();
-      "enable_traffic": bench.test_enable_traffic();
-      "reset_transfer": bench.test_reset_transfer();
-      "readback_wait": bench.test_readback_wait();
-      default:        fail($sformatf("unknown test %s", test_name));
-    endcase
-
+    bench.run_test(test_name);
     bench.drain();
     if (failures > 0)
       $fatal(1, "BENCH FAIL: %0d failures", failures);
-    note($sformatf("%0d results checked, %0d of them against the model, %0d readbacks, %0d counter snapshots",
-                   results_seen, model_checked, readbacks_checked, snapshots_checked));
+
+    // second test of the run
+    if (next_test != "") begin
+      note($sformatf("test %s passed, then test %s", test_name, next_test));
+
+      // The second test starts from the seed, so its draws do not depend on the first.
+      void'($urandom(seed));
+      bench.restart();
+      bench.run_test(next_test);
+      bench.drain();
+      if (failures > 0)
+        $fatal(1, "BENCH FAIL: %0d failures in test %s", failures, next_test);
+    end
+
+    note($sformatf("%0d results checked, %0d of them against the model, %0d readbacks, %0d counter snapshots (%0d clearing)",
+                   results_seen, model_checked, readbacks_checked, snapshots_checked, clearing_snapshots));
     $display("BENCH PASS");
     $finish;
   end
