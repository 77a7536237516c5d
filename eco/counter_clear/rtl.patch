diff -ru a/rtl/rpr.sv b/rtl/rpr.sv
--- a/rtl/rpr.sv
+++ b/rtl/rpr.sv
@@ -68,6 +68,8 @@
   logic [CFG_BITS-1:0] cfg_data;
   logic                snap_req;
   logic                snap_ack;
+  logic                snap_write;
+  logic [1:0]          snap_index;
   logic [127:0]        snap_data;
   logic                clk_reset_flag;
   logic                pclk_reset_flag;
@@ -140,6 +142,8 @@
     .cfg_data       (cfg_data),
     .cfg_ack_async  (cfg_ack),
     .snap_req       (snap_req),
+    .snap_write     (snap_write),
+    .snap_index     (snap_index),
     .snap_ack_async (snap_ack),
     .snap_data      (snap_data),
     .clk_reset_async(clk_reset_flag),
@@ -158,6 +162,8 @@
     .cfg_data        (cfg_data),
     .cfg_ack         (cfg_ack),
     .snap_req_async  (snap_req),
+    .snap_write_async(snap_write),
+    .snap_index_async(snap_index),
     .snap_ack        (snap_ack),
     .snap_data       (snap_data),
     .pclk_reset_async(pclk_reset_flag),
diff -ru a/rtl/rpr_apb_regs.sv b/rtl/rpr_apb_regs.sv
--- a/rtl/rpr_apb_regs.sv
+++ b/rtl/rpr_apb_regs.sv
@@ -25,6 +25,8 @@
   output logic [CFG_BITS-1:0] cfg_data,
   input  logic                cfg_ack_async,
   output logic                snap_req,
+  output logic                snap_write,
+  output logic [1:0]          snap_index,
   input  logic                snap_ack_async,
   input  logic [127:0]        snap_data,
   input  logic                clk_reset_async,
@@ -105,7 +107,6 @@
   logic       sel_counter;
   logic       sel_ref_win;
   logic       sel_config;
-  logic       listed;
   logic [1:0] counter_index;
   logic [3:0] ref_index;
 
@@ -116,7 +117,6 @@
   assign sel_counter   = (paddr_q[11:4] == 8'h01) & (paddr_q[1:0] == 2'b00);
   assign sel_ref_win   = (paddr_q[11:6] == 6'h01) & (paddr_q[1:0] == 2'b00);
   assign sel_config    = sel_ctrl | sel_chroma | sel_cur_win | sel_ref_win;
-  assign listed        = sel_config | sel_status | sel_counter;
   assign counter_index = paddr_q[3:2];
   assign ref_index     = paddr_q[5:2];
 
@@ -126,7 +126,7 @@
   logic written;
   logic request;
   logic config_write;
-  logic counter_read;
+  logic counter_access;
   logic simple;
 
   // A selected cycle is a new access unless one is pending or has just
@@ -134,8 +134,8 @@
   // answered after the reset.
   assign request      = ((psel_q & ~apb_pready & ~responded) | pending) & ~reset;
   assign config_write = request & pwrite_q & sel_config;
-  assign counter_read = request & ~pwrite_q & sel_counter;
-  assign simple       = request & ~config_write & ~counter_read;
+  assign counter_access = request & sel_counter;
+  assign simple       = request & ~config_write & ~counter_access;
 
   // start configuration load
   logic cfg_idle;
@@ -156,23 +156,29 @@
   assign write_regs   = write_start | write_direct;
   assign write_done   = write_direct | (written & cfg_req & (cfg_ack | clk_reset));
 
-  // run counter snapshot
+  // run counter snapshot or clear
   logic snap_idle;
   logic snap_start;
   logic snap_done;
   logic snap_error;
 
   assign snap_idle  = ~snap_req & ~snap_ack;
-  assign snap_start = counter_read & ~clk_reset & snap_idle;
-  assign snap_done  = counter_read & snap_req & snap_ack & ~clk_reset;
-  assign snap_error = counter_read & clk_reset;
+  assign snap_start = counter_access & ~clk_reset & snap_idle;
+  assign snap_done  = counter_access & snap_req & snap_ack & ~clk_reset;
+  assign snap_error = counter_access & clk_reset;
+
+  // The access registers hold the write flag and counter index from the
+  // setup phase until pready, so clk takes them as data qualified by its
+  // synchronized snap_req.
+  assign snap_write = pwrite_q;
+  assign snap_index = paddr_q[3:2];
 
   // form response
   logic respond;
   logic error;
 
   assign respond = simple | write_done | snap_done | snap_error;
-  assign error   = (simple & (pwrite_q | ~listed)) | snap_error;
+  assign error   = (simple & pwrite_q) | snap_error;
 
   // update control state
   logic control_enable;
diff -ru a/rtl/rpr_cfg_shadow.sv b/rtl/rpr_cfg_shadow.sv
--- a/rtl/rpr_cfg_shadow.sv
+++ b/rtl/rpr_cfg_shadow.sv
@@ -11,6 +11,8 @@
   input  logic [CFG_BITS-1:0] cfg_data,
   output logic                cfg_ack,
   input  logic                snap_req_async,
+  input  logic                snap_write_async,
+  input  logic [1:0]          snap_index_async,
   output logic                snap_ack,
   output logic [127:0]        snap_data,
   input  logic                pclk_reset_async,
@@ -157,22 +159,29 @@
   // count stall events
   logic [3:0]        events;
   logic [3:0][31:0]  count;
+  logic [3:0]        clear;
 
   assign events = {ev_pred_stall, ev_req_stall, ev_fill_wait, ev_conflict};
 
+  // A counter write clears its counter in the snapshot's cycle. The write
+  // flag and index stay in pclk, held until the acknowledge has returned.
+  for (genvar i = 0; i < 4; i++) begin : g_clear
+    assign clear[i] = snap_load & snap_write_async & (snap_index_async == i);
+  end
+
   for (genvar i = 0; i < 4; i++) begin : g_counter
     logic        count_clk;
     logic [31:0] value;
 
     rpr_clock_gate u_gate (
       .clk    (clk),
-      .enable (events[i] | reset),
+      .enable (events[i] | reset | clear[i]),
       .test_en(scan_en),
       .gclk   (count_clk)
     );
 
     always_ff @(posedge count_clk) begin
-      if (reset) begin
+      if (reset | clear[i]) begin
         value <= '0;
       end else begin
         value <= value + 32'd1;
