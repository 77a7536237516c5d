diff -ruN a/rtl/rpr_cmd.sv b/rtl/rpr_cmd.sv
--- a/rtl/rpr_cmd.sv
+++ b/rtl/rpr_cmd.sv
@@ -36,6 +36,7 @@
   localparam int LANE_SHIFT = (LANES >= 4) ? 2 : (LANES >= 2) ? 1 : 0;
 
   typedef struct packed {
+    logic               narrow;
     logic [9:0]         fraction;
     logic [2:0]         remainder;
     logic [3:0]         wcol;
@@ -628,7 +629,7 @@
   end
 
   // Strips of a sub-block are LANES columns wide. A sub-block narrower than
-  // LANES (chroma 2 x N with 4 lanes) still takes one strip.
+  // LANES (chroma 2 x N with 4 lanes) still takes one strip, marked narrow.
   function automatic logic [4:0] strips_m1(logic [2:0] width_log2);
     logic [2:0] size;
     size = (width_log2 > 3'd5) ? 3'd5 : width_log2;
@@ -638,6 +639,19 @@
     return 5'((6'd1 << (size - 3'(LANE_SHIFT))) - 6'd1);
   endfunction
 
+  // mark two-column sub-blocks
+  // Only 4 lanes can be wider than a legal block, so below that the flag is
+  // a constant 0.
+  logic gen_narrow;
+
+  if (LANES == 4) begin : g_narrow
+    always_ff @(posedge gen_command_clk) begin
+      gen_narrow <= c5_log2_w == 3'd1;
+    end
+  end else begin : g_wide
+    assign gen_narrow = 1'b0;
+  end
+
   // form the sub-block record
   footprint_t    fp_push;
   strip_record_t strip_push;
@@ -700,6 +714,7 @@
     strip_push.step_x    = gen_step_x;
     strip_push.step_y    = gen_step_y;
     strip_push.chroma    = gen_comp != 2'd0;
+    strip_push.narrow    = gen_narrow;
   end
 
   // footprint queue
@@ -854,6 +869,7 @@
     vs.frac0    <= strip_entry0.frac0;
     vs.step     <= strip_entry0.step_y;
     vs.nout_m1  <= strip_entry0.nout_m1;
+    vs.narrow   <= strip_entry0.narrow;
   end
 
   // control registers
diff -ruN a/rtl/rpr_pkg.sv b/rtl/rpr_pkg.sv
--- a/rtl/rpr_pkg.sv
+++ b/rtl/rpr_pkg.sv
@@ -53,7 +53,10 @@
   } hstrip_t;
 
   // vertical strip, from rpr_cmd to rpr_vfilter
+  // At LANES = 4 a sub-block two columns wide sets narrow, and only lanes 0
+  // and 1 of its rows reach the port.
   typedef struct packed {
+    logic        narrow;
     logic [3:0]  tsel;
     logic        chroma;
     logic [9:0]  frac0;
diff -ruN a/rtl/rpr_vfilter.sv b/rtl/rpr_vfilter.sv
--- a/rtl/rpr_vfilter.sv
+++ b/rtl/rpr_vfilter.sv
@@ -40,7 +40,9 @@
   logic       queue_nonempty;
   logic       queue_push;
   logic       queue_pop;
+  // verilator lint_off UNUSEDSIGNAL
   vstrip_t    next_strip;
+  // verilator lint_on UNUSEDSIGNAL
 
   assign vs_ready       = ~queue_count[1];
   assign queue_nonempty = queue_count != 2'd0;
@@ -100,6 +102,7 @@
   logic [4:0]             rows_ready;
   logic [CREDIT_BITS-1:0] out_credit;
   logic                   credit_back;
+  logic [CREDIT_BITS-1:0] row_samples;
 
   logic [4:0]             taps;
   logic                   rows_ok;
@@ -115,7 +118,7 @@
   // decide the issue
   assign taps      = strip_chroma ? 5'd4 : 5'd8;
   assign rows_ok   = (rows_ready >= taps) | (row_written & (rows_ready == taps - 5'd1));
-  assign credit_ok = out_credit >= CREDIT_BITS'(LANES);
+  assign credit_ok = out_credit >= row_samples;
   assign issue     = active & rows_ok & credit_ok;
 
   assign load_strip    = queue_nonempty & (~active | (issue & last_row));
@@ -211,7 +214,7 @@
     if (reset) begin
       out_credit <= CREDIT_BITS'(4 * OUT_DEPTH);
     end else begin
-      out_credit <= out_credit - (issue ? CREDIT_BITS'(LANES) : '0) + (credit_back ? CREDIT_BITS'(4) : '0);
+      out_credit <= out_credit - (issue ? row_samples : '0) + (credit_back ? CREDIT_BITS'(4) : '0);
     end
   end
 
@@ -316,10 +319,60 @@
   logic [63:0] beat;
   logic        packing;
 
-  if (PACK_ROWS == 1) begin : g_no_pack
-    assign beat_push = stage_valid[3];
-    assign beat      = lane_result;
-    assign packing   = 1'b0;
+  if (PACK_ROWS == 1) begin : g_row_beat
+    logic        strip_narrow;
+    logic        read_narrow;
+    logic [3:0]  stage_narrow;
+    logic        pair_waiting;
+    logic [31:0] pair_first;
+    logic        first_clk;
+    logic        pair_clk;
+
+    // A narrow strip pushes lanes 0 and 1 only, so its rows take two samples
+    // of credit and two of them make a beat.
+    always_ff @(posedge strip_clk) begin
+      strip_narrow <= next_strip.narrow;
+    end
+
+    assign row_samples = strip_narrow ? CREDIT_BITS'(2) : CREDIT_BITS'(4);
+
+    // follow each row's strip width down the pipeline
+    always_ff @(posedge valid_clk) begin
+      read_narrow  <= strip_narrow;
+      stage_narrow <= {stage_narrow[2:0], read_narrow};
+    end
+
+    // hold lanes 0 and 1 of the first row of a narrow pair
+    rpr_clock_gate u_first_gate (
+      .clk    (clk),
+      .enable (stage_valid[3] & stage_narrow[3] & ~pair_waiting),
+      .test_en(scan_en),
+      .gclk   (first_clk)
+    );
+
+    always_ff @(posedge first_clk) begin
+      pair_first <= lane_result[1:0];
+    end
+
+    rpr_clock_gate u_pair_gate (
+      .clk    (clk),
+      .enable (reset | (stage_valid[3] & stage_narrow[3])),
+      .test_en(scan_en),
+      .gclk   (pair_clk)
+    );
+
+    always_ff @(posedge pair_clk) begin
+      if (reset) begin
+        pair_waiting <= 1'b0;
+      end else begin
+        pair_waiting <= ~pair_waiting;
+      end
+    end
+
+    // push a wide row alone, a narrow row with the one before it
+    assign beat_push = stage_valid[3] & (~stage_narrow[3] | pair_waiting);
+    assign beat      = stage_narrow[3] ? {lane_result[1:0], pair_first} : lane_result;
+    assign packing   = pair_waiting;
   end else begin : g_pack
     localparam int INDEX_BITS = $clog2(PACK_ROWS);
 
@@ -360,7 +413,8 @@
       end
     end
 
-    assign beat_push = stage_valid[3] & (pack_index == INDEX_BITS'(PACK_ROWS - 1));
+    assign row_samples = CREDIT_BITS'(LANES);
+    assign beat_push   = stage_valid[3] & (pack_index == INDEX_BITS'(PACK_ROWS - 1));
     assign beat      = {lane_result, held_row};
     assign packing   = pack_index != '0;
   end
diff -ruN a/rtl/rpr_window_reader.sv b/rtl/rpr_window_reader.sv
--- a/rtl/rpr_window_reader.sv
+++ b/rtl/rpr_window_reader.sv
@@ -98,7 +98,10 @@
   assign last_row = (row_index == strip.nrows_m1);
   assign finish = read_issue & last_row & strip.last;
   assign conflict = wanted & fill_ok & (credits != 4'd0) & bank_clash;
-  assign fill_wait = wanted & ~fill_ok;
+
+  // A read held with every requested beat written waits for the lookup, not
+  // for a fill, so it is not counted.
+  assign fill_wait = wanted & ~fill_ok & ~caught_up;
 
   assign read_row = strip.row0 + row_index;
   assign read_wcol = strip.wcol;
