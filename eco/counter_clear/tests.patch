diff -ruN a/tb/rpr_tb_apb.sv b/tb/rpr_tb_apb.sv
--- a/tb/rpr_tb_apb.sv
+++ b/tb/rpr_tb_apb.sv
@@ -27,6 +27,9 @@
   realtime last_done = 0.0;
   int last_wait = 0;
   int transfers = 0;
+  realtime pready_rose_at = 0.0;
+  longint window_opened [4];
+  longint window_closed [4];
 
   initial begin
     apb_psel = 1'b0;
@@ -38,6 +41,16 @@
     apb_pprot = 3'h0;
   end
 
+  // note the counter events when pready rises, since a clear or a snapshot lies before it
+  always @(posedge apb_pready) begin
+    if (access_phase) begin
+      pready_rose_at = $realtime;
+      for (int i = 0; i < 4; i++) begin
+        window_closed[i] = counter_events(i);
+      end
+    end
+  end
+
   // one transfer; with immediate set, the setup phase starts in the current cycle
   task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobe, input bit immediate, output logic [31:0] read_data,
@@ -72,6 +85,10 @@
       apb_penable <= #(drive_delay) 1'b1;
       access_phase = 1;
       access_began_at = $realtime;
+      pready_rose_at = -1.0;
+      for (int i = 0; i < 4; i++) begin
+        window_opened[i] = counter_events(i);
+      end
 
       // access phase
       forever begin
@@ -99,6 +116,22 @@
       if (!write && !error && address == ADDR_STATUS) begin
         check_status_read(read_data);
       end
+      if (pready_rose_at < access_began_at) begin
+        for (int i = 0; i < 4; i++) begin
+          window_closed[i] = counter_events(i);
+        end
+      end
+    end
+
+    // track the counter clears and check the counter reads
+    if (is_counter_address(address)) begin
+      if (aborted && write) begin
+        note_counter_cut(int'(address[3:2]));
+      end else if (!aborted && !error && write) begin
+        note_counter_clear(int'(address[3:2]), window_opened, window_closed, access_began_at);
+      end else if (!aborted && !error) begin
+        check_counter_read(int'(address[3:2]), read_data, window_opened, window_closed, access_began_at);
+      end
     end
     apb_psel <= #(drive_delay) 1'b0;
     apb_penable <= #(drive_delay) 1'b0;
@@ -140,6 +173,21 @@
     end
   endtask
 
+  // clear a counter with random data and strobes, which the block ignores
+  task automatic clear(int index, bit immediate);
+    logic [11:0] address;
+    logic [31:0] unused;
+    bit error;
+    bit aborted;
+    address = ADDR_CNT_CONFLICT + 12'(4 * index);
+    transfer(1, address, $urandom, 4'($urandom), immediate, unused, error, aborted);
+    if (aborted) begin
+      fail($sformatf("clear of %s aborted", counter_name(index)));
+    end else if (error) begin
+      fail($sformatf("clear of %s completed with pslverr", counter_name(index)));
+    end
+  endtask
+
   task automatic read(logic [11:0] address, output logic [31:0] data);
     bit error;
     bit aborted;
diff -ruN a/tb/rpr_tb_monitor.sv b/tb/rpr_tb_monitor.sv
--- a/tb/rpr_tb_monitor.sv
+++ b/tb/rpr_tb_monitor.sv
@@ -99,7 +99,10 @@
     if (!rst_n) begin
       req_stall_cycles = 0;
       pred_stall_cycles = 0;
+      active_cycles = 0;
+      reset_counter_windows();
     end else begin
+      active_cycles++;
       if (req_valid && !req_ready) begin
         req_stall_cycles++;
       end
@@ -123,6 +126,10 @@
     end
   end
 
+  always @(posedge presetn) begin
+    note_apb_reset_end();
+  end
+
   // APB clock checks
   always @(negedge presetn) begin
     apb_fell_at = $realtime;
diff -ruN a/tb/rpr_tb_pkg.sv b/tb/rpr_tb_pkg.sv
--- a/tb/rpr_tb_pkg.sv
+++ b/tb/rpr_tb_pkg.sv
@@ -202,6 +202,97 @@
   // stall cycles counted at the ports since the last main reset
   longint unsigned req_stall_cycles = 0;
   longint unsigned pred_stall_cycles = 0;
+  longint unsigned active_cycles = 0;
+
+  // events counted at the ports up to the start and the end of the last counter clear
+  longint counter_ceiling [4] = '{0, 0, 0, 0};
+  longint counter_floor [4] = '{0, 0, 0, 0};
+  bit counter_floor_known [4] = '{1, 1, 1, 1};
+  bit counter_cut [4] = '{0, 0, 0, 0};
+  int counter_reads_checked = 0;
+  int counter_reads_bounded = 0;
+
+  function automatic bit is_counter_address(logic [11:0] address);
+    return address >= ADDR_CNT_CONFLICT && address <= ADDR_CNT_PRED_STALL && address[1:0] == 2'b00;
+  endfunction
+
+  function automatic string counter_name(int index);
+    case (index)
+      0: return "CNT_CONFLICT";
+      1: return "CNT_FILL_WAIT";
+      2: return "CNT_REQ_STALL";
+      default: return "CNT_PRED_STALL";
+    endcase
+  endfunction
+
+  // The ports show the stall cycles. The other two counters see at most one event per cycle.
+  function automatic longint counter_events(int index);
+    case (index)
+      2: return longint'(req_stall_cycles);
+      3: return longint'(pred_stall_cycles);
+      default: return longint'(active_cycles);
+    endcase
+  endfunction
+
+  function automatic void reset_counter_windows();
+    for (int i = 0; i < 4; i++) begin
+      counter_ceiling[i] = 0;
+      counter_floor[i] = 0;
+      counter_floor_known[i] = 1;
+      counter_cut[i] = 0;
+    end
+  endfunction
+
+  // note a clear, which falls in one clk cycle between the start of the access phase and pready
+  function automatic void note_counter_clear(int index, longint opened [4], longint closed [4], realtime opened_at);
+    counter_ceiling[index] = (last_main_reset_at >= opened_at) ? 0 : opened[index];
+    counter_floor[index] = closed[index];
+    counter_floor_known[index] = 1;
+  endfunction
+
+  // A write cut short by the APB reset may have cleared its counter, but only before the reset ends.
+  function automatic void note_counter_cut(int index);
+    counter_floor_known[index] = 0;
+    counter_cut[index] = 1;
+  endfunction
+
+  function automatic void note_apb_reset_end();
+    for (int i = 0; i < 4; i++) begin
+      if (counter_cut[i]) begin
+        counter_floor[i] = counter_events(i);
+        counter_floor_known[i] = 1;
+        counter_cut[i] = 0;
+      end
+    end
+  endfunction
+
+  // hold a counter read to the events between the last clear and the read
+  function automatic void check_counter_read(int index, logic [31:0] value, longint opened [4], longint closed [4],
+                                             realtime opened_at);
+    longint lower;
+    longint upper;
+
+    // A read that overlaps a main reset may return the old value or 0.
+    if (last_main_reset_at >= opened_at) begin
+      return;
+    end
+    upper = closed[index] - counter_ceiling[index];
+    lower = 0;
+    if (index >= 2 && counter_floor_known[index]) begin
+      lower = opened[index] - counter_floor[index];
+    end
+    if (lower < 0) begin
+      lower = 0;
+    end
+    counter_reads_checked++;
+    if (lower > 0) begin
+      counter_reads_bounded++;
+    end
+    if (longint'(value) < lower || longint'(value) > upper) begin
+      fail($sformatf("%s reads %0d, the ports allow %0d to %0d since its last clear", counter_name(index), value,
+                     lower, upper));
+    end
+  endfunction
 
   function automatic bit is_config_address(logic [11:0] address);
     return address == ADDR_CTRL || address == ADDR_CHROMA || address == ADDR_CUR_WIN
diff -ruN a/tb/rpr_tb_sequencer.sv b/tb/rpr_tb_sequencer.sv
--- a/tb/rpr_tb_sequencer.sv
+++ b/tb/rpr_tb_sequencer.sv
@@ -13,6 +13,8 @@
   localparam int FLAT_RANDOM_COMMANDS = 80;
   localparam int FLAT_AFFINE_COMMANDS = 32;
   localparam int FLAT_SMALL_COMMANDS = 60;
+  localparam int TRAFFIC_CLEARS = 16;
+  localparam int CUT_STEPS = 10;
 
   // The output stage holds six beats (five queued and one in the port register), and four strips of four rows
   // fill the 16-row file.
@@ -120,27 +122,124 @@
     end
   endtask
 
-  // compare the stall counters with the cycles counted at the ports
+  // compare the stall counters with the cycles counted at the ports since their last clear
   task automatic check_stall_counters(string what);
     logic [31:0] conflicts;
     logic [31:0] fill_waits;
     logic [31:0] req_stalls;
     logic [31:0] pred_stalls;
+    int checked;
+    int errors_before;
+    checked = counter_reads_checked;
+    errors_before = errors;
     rpr_tb.apb.read(ADDR_CNT_CONFLICT, conflicts);
     rpr_tb.apb.read(ADDR_CNT_FILL_WAIT, fill_waits);
     rpr_tb.apb.read(ADDR_CNT_REQ_STALL, req_stalls);
     rpr_tb.apb.read(ADDR_CNT_PRED_STALL, pred_stalls);
     info($sformatf("counters: CNT_CONFLICT %0d, CNT_FILL_WAIT %0d, CNT_REQ_STALL %0d, CNT_PRED_STALL %0d",
                    conflicts, fill_waits, req_stalls, pred_stalls));
-    info($sformatf("stall cycles seen at the ports: %0d request, %0d prediction", req_stall_cycles,
-                   pred_stall_cycles));
-    if (req_stalls != 32'(req_stall_cycles)) begin
-      fail($sformatf("%s: CNT_REQ_STALL reads %0d, the ports show %0d stall cycles", what, req_stalls,
-                     req_stall_cycles));
-    end
-    if (pred_stalls != 32'(pred_stall_cycles)) begin
-      fail($sformatf("%s: CNT_PRED_STALL reads %0d, the ports show %0d stall cycles", what, pred_stalls,
-                     pred_stall_cycles));
+    info($sformatf("stall cycles seen at the ports since the last clear: %0d request, %0d prediction",
+                   longint'(req_stall_cycles) - counter_floor[2], longint'(pred_stall_cycles) - counter_floor[3]));
+
+    // The requester holds each counter read to the stall cycles of its window.
+    if (counter_reads_checked != checked + 4) begin
+      fail($sformatf("%s: %0d of 4 counter reads were held to the ports", what, counter_reads_checked - checked));
+    end
+    if (errors != errors_before) begin
+      info($sformatf("%s: the counters above disagree with the ports", what));
+    end
+  endtask
+
+  // clear each counter in turn while idle; it must read 0 and the others must keep their values
+  task automatic clear_each_idle(string what);
+    logic [31:0] held [4];
+    int order [$];
+    for (int i = 0; i < 4; i++) begin
+      rpr_tb.apb.read(ADDR_CNT_CONFLICT + 12'(4 * i), held[i]);
+    end
+    info($sformatf("%s: counters %0d, %0d, %0d and %0d before the clears", what, held[0], held[1], held[2],
+                   held[3]));
+    order = '{0, 1, 2, 3};
+    order.shuffle();
+    foreach (order[k]) begin
+      rpr_tb.apb.clear(order[k], 0);
+      held[order[k]] = 32'h0;
+      for (int i = 0; i < 4; i++) begin
+        rpr_tb.apb.read_expect(ADDR_CNT_CONFLICT + 12'(4 * i), held[i],
+                               $sformatf("%s, after the clear of %s", what, counter_name(order[k])));
+      end
+    end
+  endtask
+
+  // A counter write in the first pclk cycle after a reset. After a main reset it overlaps the end of the reset, so
+  // it may clear its counter or give pslverr, and the error need not come at once.
+  task automatic first_cycle_clear(int index, bit error_allowed, string what);
+    logic [31:0] unused;
+    bit error;
+    bit aborted;
+    rpr_tb.apb.transfer(1, ADDR_CNT_CONFLICT + 12'(4 * index), $urandom, 4'($urandom), 1, unused, error, aborted);
+    if (aborted) begin
+      fail($sformatf("%s: the write of %s in the first pclk cycle was aborted", what, counter_name(index)));
+    end else if (error && !error_allowed) begin
+      fail($sformatf("%s: the write of %s in the first pclk cycle completed with pslverr", what,
+                     counter_name(index)));
+    end else begin
+      info($sformatf("%s: the write of %s in the first pclk cycle %s after %0d wait states", what,
+                     counter_name(index), string'(error ? "completed with pslverr" : "cleared it"),
+                     rpr_tb.apb.last_wait));
+    end
+  endtask
+
+  // a counter write with the APB reset asserted some pclk cycles after its setup phase begins
+  task automatic cut_counter_write(int index, int cycles, output bit error, output bit aborted);
+    logic [31:0] unused;
+    fork
+      rpr_tb.apb.transfer(1, ADDR_CNT_CONFLICT + 12'(4 * index), $urandom, 4'($urandom), 0, unused, error, aborted);
+      begin
+        wait (rpr_tb.apb.busy);
+        repeat (cycles) @(posedge rpr_tb.pclk);
+        #(pclk_period * 0.37);
+        rpr_tb.clocks.pulse_apb(4);
+      end
+    join
+  endtask
+
+  // clear and read the counters while blocks run under backpressure
+  task automatic clears_in_traffic(case_command_t block, logic [127:0] flushed);
+    bit clears_done;
+    int commands;
+    int bounded;
+    logic [31:0] value;
+    profile_stalls();
+    fill_latency_min = 20;
+    fill_latency_max = 160;
+    clears_done = 0;
+    commands = 0;
+    bounded = counter_reads_bounded;
+    fork
+      begin
+        while (!clears_done) begin
+          rpr_tb.driver.send(block, (commands % 2 == 0) ? flushed : block.data, 0);
+          commands++;
+        end
+        rpr_tb.driver.wait_for_beats();
+      end
+      begin
+        for (int k = 0; k < TRAFFIC_CLEARS; k++) begin
+          wait_cycles(10 + $urandom % 80);
+          rpr_tb.apb.clear(k % 4, 0);
+          wait_cycles(20 + $urandom % 200);
+          for (int i = 0; i < 4; i++) begin
+            rpr_tb.apb.read(ADDR_CNT_CONFLICT + 12'(4 * i), value);
+          end
+        end
+        clears_done = 1;
+      end
+    join
+    info($sformatf("%0d clears over %0d commands, %0d stall counter reads with a lower bound above 0",
+                   TRAFFIC_CLEARS, commands, counter_reads_bounded - bounded));
+    if (counter_reads_bounded == bounded) begin
+      fail("no stall counter read in traffic had a lower bound above 0");
     end
   endtask
 
@@ -349,6 +448,8 @@
     if (conflicts == 0) begin
       fail("stalls: no bank conflict between a fill and a filter read was exercised");
     end
+    info("stalls: each counter cleared while idle");
+    clear_each_idle("stalls");
   endtask
 
   // main reset alone in mid-traffic
@@ -381,7 +482,7 @@
         #(clk_period * 0.37);
         rpr_tb.clocks.assert_main();
         fork
-          rpr_tb.clocks.release_main(150);
+          rpr_tb.clocks.release_main(250);
           begin
             wait_status(STATUS_MAIN_RESET, 1, 10, "main reset");
             rpr_tb.apb.transfer(0, ADDR_CNT_FILL_WAIT, 32'h0, 4'h0, 0, value, error, aborted);
@@ -393,6 +494,18 @@
             if (rpr_tb.apb.last_wait > 1) begin
               fail($sformatf("counter read during the main reset waited %0d pclk cycles", rpr_tb.apb.last_wait));
             end
+
+            // write every counter, each of which must fail at once
+            for (int i = 0; i < 4; i++) begin
+              rpr_tb.apb.transfer(1, ADDR_CNT_CONFLICT + 12'(4 * i), $urandom, 4'($urandom), 0, value, error,
+                                  aborted);
+              if (aborted || !error) begin
+                fail($sformatf("write of %s during the main reset completed without pslverr", counter_name(i)));
+              end else if (rpr_tb.apb.last_wait > 1) begin
+                fail($sformatf("write of %s during the main reset waited %0d pclk cycles", counter_name(i),
+                               rpr_tb.apb.last_wait));
+              end
+            end
             rpr_tb.apb.read(ADDR_STATUS, status);
             if (!status[STATUS_MAIN_RESET]) begin
               fail("STATUS.MAIN_RESET reads 0 while rst_n is asserted");
@@ -430,11 +543,16 @@
                        beat_in_command, sent[sent_done].beats, rpr_tb.cache.outstanding()));
         #(clk_period * 0.61);
         rpr_tb.clocks.pulse_main(8);
-        @(posedge rpr_tb.clk);
-        if (!rpr_tb.cmd_valid) begin
-          fail("cmd_valid is low in the first cycle after the main reset");
-        end
-        info("main reset released with cmd_valid high");
+        fork
+          begin
+            @(posedge rpr_tb.clk);
+            if (!rpr_tb.cmd_valid) begin
+              fail("cmd_valid is low in the first cycle after the main reset");
+            end
+            info("main reset released with cmd_valid high");
+          end
+          first_cycle_clear(2, 1, "main reset");
+        join
       end
     join
     info("part 2 done");
@@ -445,6 +563,10 @@
     int first_record;
     int end_record;
     int accepted;
+    int cut_count;
+    int last_setting;
+    bit sweep_done;
+    logic [127:0] flushed;
     bit found;
     logic [31:0] value;
     bit error;
@@ -484,6 +606,74 @@
         restore_config();
       end
     join
+
+    // The counters keep counting through an APB reset, so the clear must take effect.
+    info("case again, with an APB reset in mid-traffic and a clear of CNT_PRED_STALL in the first pclk cycle after it");
+    fork
+      rpr_tb.driver.run_records(first_record, end_record, 0);
+      begin
+        wait_mid_traffic(sent.size() + 6, 1, found);
+        @(posedge rpr_tb.pclk);
+        #(pclk_period * 0.61);
+        rpr_tb.clocks.pulse_apb(4);
+        first_cycle_clear(3, 0, "APB reset");
+        rpr_tb.driver.wait_for_beats();
+        rpr_tb.apb.read(ADDR_CNT_PRED_STALL, value);
+        info($sformatf("APB reset: CNT_PRED_STALL reads %0d, %0d stall cycles seen after the clear", value,
+                       longint'(pred_stall_cycles) - counter_floor[3]));
+        restore_config();
+      end
+    join
+
+    // Hold pred_ready low from the write to the read, so that CNT_PRED_STALL counts in every cycle and a late
+    // clear shows. Release it before the configuration is written again, because that write waits for the
+    // accepted commands.
+    // The commands after the case's last register record use the configuration now in force, so the traffic
+    // makes no APB access of its own. Every other one flushes the window, so that fills stay outstanding.
+    info($sformatf("APB reset asserted 0 to %0d pclk cycles into a write of CNT_PRED_STALL, in traffic",
+                   CUT_STEPS - 1));
+    last_setting = first_record;
+    for (int r = first_record; r < end_record; r++) begin
+      if (records[r].kind != RECORD_CMD) begin
+        last_setting = r;
+      end
+    end
+    sweep_done = 0;
+    fork
+      begin
+        while (!sweep_done) begin
+          for (int r = last_setting + 1; r < end_record && !sweep_done; r++) begin
+            flushed = case_commands[records[r].command].data;
+            flushed[106] = (r % 2 == 0);
+            rpr_tb.driver.send(case_commands[records[r].command], flushed, 0);
+          end
+        end
+        rpr_tb.driver.wait_for_beats();
+      end
+      begin
+        cut_count = 0;
+        for (int k = 0; k < CUT_STEPS; k++) begin
+          wait_mid_traffic(0, 0, found);
+          pred_hold_low = 1;
+          wait_cycles(10);
+          cut_counter_write(3, k, error, aborted);
+          cut_count += aborted;
+          wait_cycles(20);
+          rpr_tb.apb.read(ADDR_CNT_PRED_STALL, value);
+          info($sformatf("APB reset %0d pclk cycles into the write: %s, then CNT_PRED_STALL reads %0d", k,
+                         string'(aborted ? "cut short" : error ? "completed with pslverr" : "completed"), value));
+          if (!aborted && error) begin
+            fail("a write of CNT_PRED_STALL completed with pslverr around an APB reset");
+          end
+          pred_hold_low = 0;
+          restore_config();
+        end
+        if (cut_count == 0 || cut_count == CUT_STEPS) begin
+          fail($sformatf("the APB reset cut %0d of %0d counter writes short", cut_count, CUT_STEPS));
+        end
+        sweep_done = 1;
+      end
+    join
   endtask
 
   // one configuration write cut by a reset k cycles after its setup phase
@@ -590,6 +780,18 @@
     info("both resets: a block after the recovery");
     rpr_tb.driver.run_case("block16", 0);
 
+    info("both resets at their minimum lengths, then a counter write in the first pclk cycle after them");
+    rpr_tb.clocks.assert_main();
+    rpr_tb.clocks.assert_apb();
+    fork
+      rpr_tb.clocks.release_main(8);
+      rpr_tb.clocks.release_apb(4);
+    join
+    first_cycle_clear(2, 1, "both resets");
+    wait_loaded("after both resets and a counter write");
+    check_counters_zero("after both resets and a counter write");
+    check_reset_values("after both resets and a counter write");
+
     // find the write between the first two commands of the config case
     info("sweep: each reset in every cycle of a configuration write");
     profile_quiet();
@@ -739,6 +941,9 @@
   // register map, counters and configuration writes
   task automatic test_config();
     logic [11:0] unmapped [$];
+    logic [11:0] beside [$];
+    logic [31:0] held [4];
+    int slot;
     logic [31:0] value;
     logic [31:0] read_data;
     logic [31:0] baseline [int];
@@ -771,18 +976,21 @@
       fail($sformatf("STATUS reads %08h when idle after power-up, expected IDLE alone", value));
     end
 
-    info("unmapped addresses, read-only registers and counters");
+    info("unlisted addresses, STATUS and the counters");
     unmapped = '{12'h020, 12'h024, 12'h03C, 12'h080, 12'h0FC, 12'h100, 12'h7FC, 12'hFFC, 12'h002, 12'h041};
     foreach (unmapped[i]) begin
-      rpr_tb.apb.access_expect_error(0, unmapped[i], 32'h0);
+      rpr_tb.apb.read_expect(unmapped[i], 32'h0, "unlisted address");
       rpr_tb.apb.access_expect_error(1, unmapped[i], 32'hFFFFFFFF);
     end
     rpr_tb.apb.access_expect_error(1, ADDR_STATUS, 32'hFFFFFFFF);
     for (int i = 0; i < 4; i++) begin
-      rpr_tb.apb.access_expect_error(1, ADDR_CNT_CONFLICT + 12'(4 * i), 32'h12345678);
+      rpr_tb.apb.clear(i, 0);
     end
     check_counters_zero("after writes to the counters");
-    rpr_tb.apb.read_expect(ADDR_CHROMA, 32'h3, "after unmapped writes");
+    check_reset_values("after unlisted writes");
+    for (int i = 0; i < 16; i++) begin
+      rpr_tb.apb.read_expect(ADDR_REF_WIN + 12'(4 * i), 32'h0, "after unlisted writes");
+    end
 
     info("byte strobes and register widths");
     rpr_tb.apb.write(ADDR_CUR_WIN, 32'h12345678);
@@ -807,6 +1015,24 @@
     for (int i = 0; i < 16; i++) begin
       rpr_tb.apb.read_expect(ADDR_REF_WIN + 12'(4 * i), 32'h9E3779B9 * (i + 1), "REF_WIN");
     end
+
+    // Misaligned addresses and aliases of listed registers, each read just after a register that is not zero.
+    info("unlisted reads after reads of set registers, unlisted writes beside them");
+    unmapped = '{12'h041, 12'h042, 12'h043, 12'h07D, 12'h0BC, 12'h0C0, 12'h140, 12'h840, 12'h009, 12'h00A,
+                 12'h809, 12'h005, 12'h804, 12'h001, 12'h400, 12'h011, 12'h030, 12'h090};
+    foreach (unmapped[i]) begin
+      slot = i % 16;
+      rpr_tb.apb.read_expect(ADDR_REF_WIN + 12'(4 * slot), 32'h9E3779B9 * (slot + 1),
+                             "REF_WIN before an unlisted read");
+      rpr_tb.apb.read_expect(unmapped[i], 32'h0, "unlisted address after a set register");
+      rpr_tb.apb.access_expect_error(1, unmapped[i], 32'hA5A5A5A5);
+    end
+    for (int i = 0; i < 16; i++) begin
+      rpr_tb.apb.read_expect(ADDR_REF_WIN + 12'(4 * i), 32'h9E3779B9 * (i + 1), "REF_WIN after unlisted writes");
+    end
+    rpr_tb.apb.read_expect(ADDR_CTRL, 32'h0, "CTRL after unlisted writes");
+    rpr_tb.apb.read_expect(ADDR_CHROMA, 32'h3, "CHROMA after unlisted writes");
+    rpr_tb.apb.read_expect(ADDR_CUR_WIN, 32'h0, "CUR_WIN after unlisted writes");
     for (int i = 0; i < 16; i++) begin
       rpr_tb.apb.write(ADDR_REF_WIN + 12'(4 * i), 32'h0);
     end
@@ -943,9 +1169,31 @@
     if (value == 0) begin
       fail("CNT_FILL_WAIT did not move for a block that missed the window");
     end
-    rpr_tb.apb.read(ADDR_CNT_PRED_STALL, read_data);
-    rpr_tb.apb.access_expect_error(1, ADDR_CNT_PRED_STALL, 32'h0);
-    rpr_tb.apb.read_expect(ADDR_CNT_PRED_STALL, read_data, "CNT_PRED_STALL after a write");
+
+    info("unlisted addresses beside the counters, which must keep their values");
+    for (int i = 0; i < 4; i++) begin
+      rpr_tb.apb.read(ADDR_CNT_CONFLICT + 12'(4 * i), held[i]);
+    end
+    beside = '{12'h011, 12'h012, 12'h013, 12'h016, 12'h01D, 12'h030, 12'h034, 12'h038, 12'h03C, 12'h090, 12'h210,
+               12'h81C};
+    foreach (beside[i]) begin
+      rpr_tb.apb.read_expect(beside[i], 32'h0, "unlisted address beside the counters");
+      rpr_tb.apb.access_expect_error(1, beside[i], 32'h0);
+    end
+    for (int i = 0; i < 4; i++) begin
+      rpr_tb.apb.read_expect(ADDR_CNT_CONFLICT + 12'(4 * i), held[i], "after unlisted accesses beside the counters");
+    end
+
+    info("each counter cleared while idle");
+    clear_each_idle("config");
+
+    info("counters cleared and read in mid-traffic");
+    clears_in_traffic(new_block, flushed);
+    profile_modest();
+
+    // Clear the stall counters while idle, so that the end of the run compares them exactly.
+    rpr_tb.apb.clear(2, 0);
+    rpr_tb.apb.clear(3, 0);
 
     info("cmd_ready low while ENABLE is 0");
     rpr_tb.apb.write(ADDR_CTRL, 32'h0);
diff -ruN a/tb/unit/apb/run.sh b/tb/unit/apb/run.sh
--- a/tb/unit/apb/run.sh
+++ b/tb/unit/apb/run.sh
@@ -40,7 +40,7 @@
     if ! "$out/obj_$sync/Vtb_apb" +pclk_phase=$phase +verilator+seed+$seed > "$log" 2>&1; then
       status=1
     fi
-    grep -E "ns (registers|byte|error|load|counters|main|APB|sweep)|wait states|write held|cases reached|ERROR" "$log" | head -30
+    grep -E "ns (registers|byte|error|unlisted|load|counter|first|main|APB|sweep)|ns   (clears|counter write)|wait states|write held|cases reached|ERROR" "$log" | head -50
     grep -E "^(PASS|FAIL)" "$log" || echo "FAIL: no result line in $log"
     seed=$((seed + 1))
   done
diff -ruN a/tb/unit/apb/tb_apb.sv b/tb/unit/apb/tb_apb.sv
--- a/tb/unit/apb/tb_apb.sv
+++ b/tb/unit/apb/tb_apb.sv
@@ -50,6 +50,8 @@
   logic                cfg_ack;
   logic [CFG_BITS-1:0] cfg_data;
   logic                snap_req;
+  logic                snap_write;
+  logic [1:0]          snap_index;
   logic                snap_ack;
   logic [127:0]        snap_data;
   logic                clk_reset_flag;
@@ -93,6 +95,8 @@
     .cfg_data       (cfg_data),
     .cfg_ack_async  (cfg_ack),
     .snap_req       (snap_req),
+    .snap_write     (snap_write),
+    .snap_index     (snap_index),
     .snap_ack_async (snap_ack),
     .snap_data      (snap_data),
     .clk_reset_async(clk_reset_flag),
@@ -111,6 +115,8 @@
     .cfg_data        (cfg_data),
     .cfg_ack         (cfg_ack),
     .snap_req_async  (snap_req),
+    .snap_write_async(snap_write),
+    .snap_index_async(snap_index),
     .snap_ack        (snap_ack),
     .snap_data       (snap_data),
     .pclk_reset_async(pclk_reset_flag),
@@ -147,6 +153,10 @@
   // register model
   logic [CFG_BITS-1:0] model = CFG_RESET;
   logic [3:0][31:0]    count_model = '0;
+  logic [3:0]          model_load = '0;
+  logic [3:0][31:0]    model_value = '0;
+  longint              event_total [4] = '{0, 0, 0, 0};
+  longint              release_total [4] = '{0, 0, 0, 0};
 
   function automatic logic [31:0] model_read(input logic [11:0] addr);
     if (addr == 12'h000) begin
@@ -185,6 +195,12 @@
   realtime done_time = 0.0;
   realtime presetn_rise_time = 0.0;
 
+  // Events counted by the start of the access phase and by pready, each taken half a pclk cycle late. A clear or
+  // a snapshot falls between the two.
+  longint window_opened [4];
+  longint window_closed [4];
+  logic   setup_in_reset;
+
   task automatic apb(input logic write, input logic [11:0] addr, input logic [31:0] data,
                      input logic [3:0] strobe, output logic [31:0] rdata, output logic err,
                      output outcome_t outcome, output int cycles);
@@ -199,8 +215,11 @@
     outcome = TIMEOUT;
     rdata   = '0;
     err     = 1'b0;
+    setup_in_reset = pclk_reset;
     @(negedge pclk);
     penable = 1'b1;
+    setup_in_reset &= pclk_reset;
+    window_opened = event_total;
     while (cycles < APB_TIMEOUT) begin
       if (!presetn) begin
         outcome = ABORTED;
@@ -215,6 +234,7 @@
       @(negedge pclk);
       cycles++;
     end
+    window_closed = event_total;
     if (outcome == DONE) begin
       @(posedge pclk);
       done_time = $realtime;
@@ -262,7 +282,8 @@
     int          cycles;
     apb(write, addr, $urandom, 4'hf, rdata, err, outcome, cycles);
     checks++;
-    if (outcome == DONE && (!err || rdata !== '0)) begin
+    // PRDATA is undefined on a write.
+    if (outcome == DONE && (!err || (!write && rdata !== '0))) begin
       fail($sformatf("%s 0x%03x gives err %0d data %08x, expected pslverr", write ? "write" : "read", addr, err, rdata));
     end
   endtask
@@ -274,14 +295,28 @@
 
   always @(posedge clk) begin
     for (int i = 0; i < 4; i++) begin
+      if (events[i]) begin
+        event_total[i] <= event_total[i] + 1;
+      end
       if (clk_reset) begin
         count_model[i] <= '0;
+      end else if (model_load[i]) begin
+        count_model[i] <= model_value[i];
       end else if (events[i]) begin
         count_model[i] <= count_model[i] + 1;
       end
     end
   end
 
+  // set the model of one counter, with events off
+  task automatic model_set(input int index, input logic [31:0] value);
+    model_value[index] = value;
+    model_load[index] = 1'b1;
+    @(posedge clk);
+    #0.1;
+    model_load[index] = 1'b0;
+  endtask
+
   // monitors
   realtime cfg_data_changed = 0.0;
   realtime snap_data_changed = 0.0;
@@ -361,17 +396,25 @@
   int hit_flag_held = 0;
   int hit_apb_reset_request = 0;
   int hit_load_in_apb_reset = 0;
+  int hit_clear_abort = 0;
+  int hit_main_reset_clear_ack = 0;
+  int hit_apb_reset_clear = 0;
+  int clear_cut_cleared_total = 0;
+  int clear_cut_kept_total = 0;
 
   always @(posedge pclk) begin
     if (u_apb_regs.write_direct) hit_direct_write++;
     if (cfg_req && u_apb_regs.clk_reset) hit_load_abort++;
     if (snap_req && u_apb_regs.clk_reset) hit_snap_abort++;
+    if (snap_req && snap_write && u_apb_regs.clk_reset) hit_clear_abort++;
     if (pclk_reset && (cfg_req || snap_req)) hit_apb_reset_request++;
+    if (pclk_reset && snap_req && snap_write) hit_apb_reset_clear++;
   end
 
   always @(posedge clk) begin
     if (clk_reset && cfg_ack) hit_main_reset_ack++;
     if (clk_reset && snap_ack) hit_main_reset_snap_ack++;
+    if (clk_reset && snap_ack && snap_write) hit_main_reset_clear_ack++;
     if (clk_reset_flag && u_cfg_shadow.hold_done && (u_cfg_shadow.cfg_req || u_cfg_shadow.snap_req)) hit_flag_held++;
     if (u_cfg_shadow.load && pclk_reset) hit_load_in_apb_reset++;
   end
@@ -383,8 +426,14 @@
              hit_main_reset_ack, hit_main_reset_snap_ack, hit_flag_held);
     $display("cases reached: APB reset with a request %0d, load during APB reset %0d, first-cycle accesses %0d",
              hit_apb_reset_request, hit_load_in_apb_reset, first_accesses);
+    $display("cases reached: clear aborts %0d, main reset with a clear acknowledged %0d, APB reset with a clear %0d",
+             hit_clear_abort, hit_main_reset_clear_ack, hit_apb_reset_clear);
+    $display("cases reached: clears cut by presetn after clearing %0d, before clearing %0d", clear_cut_cleared_total,
+             clear_cut_kept_total);
     if (hit_direct_write == 0 || hit_load_abort == 0 || hit_snap_abort == 0 || hit_main_reset_ack == 0
-        || hit_main_reset_snap_ack == 0 || hit_apb_reset_request == 0) begin
+        || hit_main_reset_snap_ack == 0 || hit_apb_reset_request == 0 || hit_clear_abort == 0
+        || hit_main_reset_clear_ack == 0 || hit_apb_reset_clear == 0 || clear_cut_cleared_total == 0
+        || clear_cut_kept_total == 0) begin
       fail("the sweeps missed a crossing case");
     end
   endtask
@@ -407,6 +456,7 @@
           #0.3;
           presetn = 1'b1;
           presetn_rise_time = $realtime;
+          release_total = event_total;
         end
       end
     join
@@ -489,9 +539,9 @@
     first_accesses++;
   endtask
 
-  // Reset during one load or one snapshot. A negative offset starts the
-  // access that many clk cycles after the reset is asserted.
-  task automatic sweep_case(input logic snapshot, input logic main, input logic apb_side, input int offset);
+  // Reset during one load, one snapshot or one clear. A negative offset starts
+  // the access that many clk cycles after the reset is asserted.
+  task automatic sweep_case(input int kind, input logic main, input logic apb_side, input int offset);
     logic [11:0] addr;
     logic [31:0] data;
     logic [3:0]  strobe;
@@ -504,17 +554,28 @@
     logic        access_done;
     realtime     access_time;
     int          busy_cycles;
-
-    where = $sformatf("%s reset %s%s offset %0d", snapshot ? "snapshot" : "load",
+    logic        snapshot;
+    logic        clear;
+    int          index;
+    longint      opened [4];
+    longint      closed [4];
+    logic        held;
+
+    snapshot = kind == 1;
+    clear = kind == 2;
+    where = $sformatf("%s reset %s%s offset %0d", clear ? "clear" : snapshot ? "snapshot" : "load",
                       main ? "rst_n" : "", apb_side ? " presetn" : "", offset);
     addr   = 12'h040 + 12'(4 * $urandom_range(0, 15));
     data   = $urandom;
     strobe = 4'($urandom_range(1, 15));
     prior = count_model[1];
+    index = $urandom_range(0, 3);
 
+    // Count events through a clear, so that the cleared counter differs from the model.
+    events_on = clear;
     write_in_flight = 1'b1;
     access_done = 1'b0;
-    busy_cycles = snapshot ? 0 : $urandom_range(0, 40);
+    busy_cycles = (kind == 0) ? $urandom_range(0, 40) : 0;
     fork
       begin
         cmd_busy = busy_cycles > 0;
@@ -526,9 +587,14 @@
         repeat (-offset) @(posedge clk);
         if (snapshot) begin
           apb(1'b0, 12'h014, '0, '0, rdata, err, outcome, cycles);
+        end else if (clear) begin
+          apb(1'b1, 12'h010 + 12'(4 * index), data, strobe, rdata, err, outcome, cycles);
         end else begin
           apb(1'b1, addr, data, strobe, rdata, err, outcome, cycles);
         end
+        opened = window_opened;
+        closed = window_closed;
+        held = setup_in_reset;
         access_time = done_time;
         access_done = 1'b1;
       end
@@ -552,17 +618,211 @@
     if (outcome == DONE && snapshot && !err && rdata !== prior && !(main && rdata === '0)) begin
       fail($sformatf("%s: snapshot gives %0d, expected %0d", where, rdata, prior));
     end
-    if (outcome == DONE && !snapshot && err) begin
+    if (outcome == DONE && kind == 0 && err) begin
       fail($sformatf("%s: write gives pslverr", where));
     end
     // A write survives an APB reset only if it completed after the reset.
-    if (outcome == DONE && !snapshot && (!apb_side || access_time > presetn_rise_time)) begin
+    if (outcome == DONE && kind == 0 && (!apb_side || access_time > presetn_rise_time)) begin
       model_write(addr, data, strobe);
     end
 
+    // Let a request cut short by the reset settle before the counters are read.
+    if (clear) begin
+      repeat (20) @(posedge clk);
+      events_on = 1'b0;
+      wait_settled(where);
+      clear_outcome_check(where, index, outcome, err, opened, closed, held, main);
+    end
+
     recovery_check(where);
   endtask
 
+  // Clear a counter with random data and strobes, which the block ignores.
+  task automatic clear_ok(input int index, output longint opened [4], output longint closed [4]);
+    logic [31:0] rdata;
+    logic        err;
+    outcome_t    outcome;
+    int          cycles;
+    apb(1'b1, 12'h010 + 12'(4 * index), $urandom, 4'($urandom), rdata, err, outcome, cycles);
+    opened = window_opened;
+    closed = window_closed;
+    checks++;
+    if (outcome == DONE && err) begin
+      fail($sformatf("clear of counter %0d gives pslverr", index));
+    end
+  endtask
+
+  task automatic read_value(input logic [11:0] addr, output logic [31:0] value);
+    logic        err;
+    outcome_t    outcome;
+    int          cycles;
+    apb(1'b0, addr, '0, '0, value, err, outcome, cycles);
+    checks++;
+    if (outcome != DONE || err) begin
+      fail($sformatf("read 0x%03x gives pslverr %0d", addr, err));
+    end
+  endtask
+
+  // read the four counters with events off; the others must match the model, the cleared one its bounds
+  task automatic cleared_check(input string where, input int index, input longint lower, input longint upper,
+                               output logic [31:0] cleared);
+    logic [31:0] value;
+    for (int i = 0; i < 4; i++) begin
+      read_value(12'h010 + 12'(4 * i), value);
+      if (i != index && value !== count_model[i]) begin
+        fail($sformatf("%s: counter %0d reads %0d after a clear of counter %0d, expected %0d", where, i, value, index,
+                       count_model[i]));
+      end
+      if (i == index) begin
+        if (longint'(value) < lower || longint'(value) > upper) begin
+          fail($sformatf("%s: cleared counter %0d reads %0d, expected %0d to %0d", where, index, value, lower, upper));
+        end
+        cleared = value;
+      end
+    end
+    model_set(index, cleared);
+  endtask
+
+  function automatic longint smaller(input longint a, input longint b);
+    return (a < b) ? a : b;
+  endfunction
+
+  // clears while idle, each of which must leave 0
+  task automatic clear_idle_check();
+    longint      opened [4];
+    longint      closed [4];
+    int          index;
+    logic [31:0] value;
+    for (int n = 0; n < 8; n++) begin
+      if (n % 4 == 0) begin
+        events_on = 1'b1;
+        repeat (100 + $urandom_range(0, 50)) @(posedge clk);
+        events_on = 1'b0;
+        repeat (4) @(posedge clk);
+      end
+      index = $urandom_range(0, 3);
+      clear_ok(index, opened, closed);
+      cleared_check("idle clear", index, 0, 0, value);
+    end
+  endtask
+
+  // Clear in traffic. The count must hold the events after the clear's window and no more than those after its
+  // start. Every third clear is made with events off, so the count is exact.
+  task automatic clear_traffic_check();
+    longint      opened [4];
+    longint      closed [4];
+    int          index;
+    logic        quiet;
+    logic [31:0] value;
+    for (int n = 0; n < 24; n++) begin
+      index = n % 4;
+      quiet = n % 3 == 0;
+      events_on = 1'b1;
+      repeat ($urandom_range(5, 60)) @(posedge clk);
+      events_on = ~quiet;
+      clear_ok(index, opened, closed);
+      events_on = 1'b1;
+      repeat ($urandom_range(0, 40)) @(posedge clk);
+      events_on = 1'b0;
+      repeat (4) @(posedge clk);
+      cleared_check($sformatf("clear %0d in traffic", n), index, event_total[index] - closed[index],
+                    event_total[index] - opened[index], value);
+    end
+  endtask
+
+  // unlisted addresses next to the counters, which must answer 0 and keep every count
+  task automatic beside_counters_check();
+    logic [11:0] beside [$];
+    events_on = 1'b1;
+    repeat (100) @(posedge clk);
+    events_on = 1'b0;
+    repeat (4) @(posedge clk);
+    beside = '{12'h011, 12'h012, 12'h013, 12'h016, 12'h01D, 12'h030, 12'h034, 12'h038, 12'h090, 12'h210, 12'h410,
+               12'h81C};
+    foreach (beside[i]) begin
+      error_check(1'b1, beside[i]);
+      read_check(beside[i], 32'h0);
+    end
+    for (int i = 0; i < 4; i++) begin
+      read_check(12'h010 + 12'(4 * i), count_model[i]);
+    end
+  endtask
+
+  // outcomes of counter writes met by a reset
+  int clear_done = 0;
+  int clear_refused = 0;
+  int clear_cut_cleared = 0;
+  int clear_cut_kept = 0;
+
+  // check the counters after a counter write that a reset may have met
+  task automatic clear_outcome_check(input string where, input int index, input outcome_t outcome, input logic err,
+                                     input longint opened [4], input longint closed [4], input logic held,
+                                     input logic main);
+    longint      lower;
+    longint      upper;
+    logic [31:0] value;
+    if (outcome == DONE && !err) begin
+      clear_done++;
+      lower = smaller(event_total[index] - closed[index], count_model[index]);
+      upper = smaller(event_total[index] - opened[index], count_model[index]);
+    end else if (outcome == DONE) begin
+      clear_refused++;
+      if (!main) begin
+        fail($sformatf("%s: counter write gives pslverr without a main reset", where));
+      end
+      lower = count_model[index];
+      upper = count_model[index];
+    end else begin
+
+      // A write cut short may have cleared its counter before the APB reset ended, and never later.
+      lower = held ? longint'(count_model[index]) : smaller(event_total[index] - release_total[index],
+                                                             count_model[index]);
+      upper = count_model[index];
+    end
+    cleared_check(where, index, lower, upper, value);
+    if (outcome == ABORTED && value < upper) begin
+      clear_cut_cleared++;
+      clear_cut_cleared_total++;
+    end else if (outcome == ABORTED) begin
+      clear_cut_kept++;
+      clear_cut_kept_total++;
+    end
+  endtask
+
+  // a counter write in the first pclk cycle after each reset
+  task automatic first_clear_check();
+    longint   opened [4];
+    longint   closed [4];
+    logic [31:0] rdata;
+    logic     err;
+    outcome_t outcome;
+    int       cycles;
+    int       index;
+    string    where;
+    for (int mode = 1; mode < 4; mode++) begin
+      where = $sformatf("counter write after %s", mode == 1 ? "rst_n" : mode == 2 ? "presetn" : "both resets");
+      index = $urandom_range(0, 3);
+      events_on = 1'b1;
+      repeat (60) @(posedge clk);
+      reset_pulse(mode[0], mode[1], 8, 4);
+      apb(1'b1, 12'h010 + 12'(4 * index), $urandom, 4'($urandom), rdata, err, outcome, cycles);
+      opened = window_opened;
+      closed = window_closed;
+      checks++;
+      // The APB side may see the main reset only after its own reset, so the error need not come at once.
+      if (outcome != DONE) begin
+        fail($sformatf("%s: outcome %s", where, outcome.name()));
+      end
+      repeat (20) @(posedge clk);
+      events_on = 1'b0;
+      wait_settled(where);
+      clear_outcome_check(where, index, outcome, err, opened, closed, 1'b0, mode[0]);
+      $display("%0.1f ns   %s: %s after %0d wait states", $realtime, where, err ? "pslverr" : "cleared", cycles);
+      first_accesses++;
+      recovery_check(where);
+    end
+  endtask
+
   // test sequence
   initial begin
     logic [31:0] rdata;
@@ -637,24 +897,29 @@
       fail("shadow differs after strobed writes");
     end
 
-    // error responses
+    // error responses and unlisted reads
     $display("%0.1f ns error responses", $realtime);
     error_check(1'b1, 12'h004);
-    for (int i = 0; i < 4; i++) begin
-      error_check(1'b1, 12'h010 + 12'(4 * i));
-    end
-    error_check(1'b0, 12'h020);
     error_check(1'b1, 12'h020);
-    error_check(1'b0, 12'h03C);
-    error_check(1'b0, 12'h080);
     error_check(1'b1, 12'h080);
-    error_check(1'b0, 12'hFFC);
     error_check(1'b1, 12'h001);
-    error_check(1'b0, 12'h042);
     error_check(1'b1, 12'h043);
+    error_check(1'b1, 12'h0C0);
+    error_check(1'b1, 12'h40C);
+    error_check(1'b1, 12'hFFC);
     if (cfg_data !== model || shadow !== model) begin
       fail("an erroneous access changed the configuration");
     end
+    $display("%0.1f ns unlisted reads", $realtime);
+    begin
+      logic [11:0] unlisted [$];
+      unlisted = '{12'h020, 12'h03C, 12'h080, 12'h0FC, 12'hFFC, 12'h001, 12'h002, 12'h005, 12'h00A, 12'h00D,
+                   12'h011, 12'h01F, 12'h042, 12'h07F, 12'h0C0, 12'h400, 12'h804, 12'h808, 12'h80C, 12'hC40};
+      foreach (unlisted[i]) begin
+        read_check(12'h040 + 12'(4 * (i % 16)), model_read(12'h040 + 12'(4 * (i % 16))));
+        read_check(unlisted[i], 32'h0);
+      end
+    end
 
     // load waits for the command unit
     $display("%0.1f ns load held by cmd_busy", $realtime);
@@ -710,6 +975,13 @@
     end
     events_on = 1'b0;
 
+    // counter clears
+    $display("%0.1f ns counter clears", $realtime);
+    repeat (4) @(posedge clk);
+    clear_idle_check();
+    clear_traffic_check();
+    beside_counters_check();
+
     // main reset held long
     $display("%0.1f ns main reset held", $realtime);
     begin
@@ -719,6 +991,13 @@
       repeat (30) @(posedge pclk);
       read_check(12'h004, {29'b0, 1'b0, 1'b1, 1'b1});
       error_check(1'b0, 12'h018);
+      for (int i = 0; i < 4; i++) begin
+        apb(1'b1, 12'h010 + 12'(4 * i), $urandom, 4'($urandom), rdata, err, outcome, cycles);
+        checks++;
+        if (outcome != DONE || !err || cycles > 2) begin
+          fail($sformatf("counter write during main reset gives pslverr %0d after %0d cycles", err, cycles));
+        end
+      end
       apb(1'b1, 12'h044, data, 4'hf, rdata, err, outcome, cycles);
       if (outcome != DONE || err || cycles > 2) begin
         fail($sformatf("write during main reset takes %0d cycles, err %0d", cycles, err));
@@ -730,6 +1009,7 @@
       if (shadow !== model || !cfg_accept) begin
         fail("configuration is not reloaded after the main reset");
       end
+      counters_check("counter writes during the main reset");
     end
 
     // APB reset alone
@@ -741,17 +1021,32 @@
     end
     recovery_check("APB reset alone");
 
-    // reset sweeps
-    for (int kind = 0; kind < 2; kind++) begin
+    // counter writes just after each reset
+    $display("%0.1f ns first counter writes", $realtime);
+    first_clear_check();
+
+    // Reset sweeps. A clear also starts late enough to meet the end of STATUS.MAIN_RESET, because a main reset
+    // after the clear hides whether the write cleared its counter.
+    for (int kind = 0; kind < 3; kind++) begin
       for (int mode = 1; mode < 4; mode++) begin
         int prior;
+        int first;
         prior = errors;
-        for (int offset = -24; offset < 72; offset++) begin
-          sweep_case(kind == 1, mode[0], mode[1], offset);
+        first = (kind == 2) ? -48 : -24;
+        clear_done = 0;
+        clear_refused = 0;
+        clear_cut_cleared = 0;
+        clear_cut_kept = 0;
+        for (int offset = first; offset < 72; offset++) begin
+          sweep_case(kind, mode[0], mode[1], offset);
         end
         $display("%0.1f ns sweep %s, %s: %0d offsets, %0d errors", $realtime,
-                 kind == 1 ? "snapshot" : "load",
-                 mode == 1 ? "rst_n" : mode == 2 ? "presetn" : "both", 96, errors - prior);
+                 kind == 2 ? "clear" : kind == 1 ? "snapshot" : "load",
+                 mode == 1 ? "rst_n" : mode == 2 ? "presetn" : "both", 72 - first, errors - prior);
+        if (kind == 2) begin
+          $display("%0.1f ns   clears done %0d, refused %0d, cut after clearing %0d, cut before %0d", $realtime,
+                   clear_done, clear_refused, clear_cut_cleared, clear_cut_kept);
+        end
       end
     end
 
