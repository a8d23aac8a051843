--- a/rtl/dpd_clip_counter.sv
+++ b/rtl/dpd_clip_counter.sv
@@ -7,7 +7,8 @@
   input  logic        test_enable,
   input  logic [7:0]  clipped,
   input  logic        modem_busy,
-  output logic [23:0] clip_count
+  output logic [23:0] clip_count,
+  output logic        count_loaded
 );
 
   // ------------------------------------------------------------
@@ -23,8 +24,9 @@
   // The last DAC word of a frame is loaded 10 edges after modem_busy
   // falls. The count is taken at the edge after, while the lanes still
   // show that word's flags.
-  assign frame_end = busy_seen & ~modem_busy;
-  assign load      = tail == 4'd10;
+  assign frame_end    = busy_seen & ~modem_busy;
+  assign load         = tail == 4'd10;
+  assign count_loaded = load;
 
   dpd_clock_gate u_tail_gate (
     .clk         (clk),
--- a/rtl/dpd_regs.sv
+++ b/rtl/dpd_regs.sv
@@ -69,6 +69,7 @@
   input  logic                     pass_done,
   input  logic [31:0]              pass_cycles,
   input  logic [23:0]              clip_count,
+  input  logic                     count_loaded,
   input  logic [TAPS*16*24-1:0]    g_table
 );
 
@@ -103,7 +104,7 @@
   localparam logic [3:0] COMMAND_LOAD   = 4'd3;
   localparam logic [3:0] COMMAND_SAVE   = 4'd4;
 
-  localparam logic [31:0] ID_VALUE = 32'h44500002 | (32'(TAPS) << 8);
+  localparam logic [31:0] ID_VALUE = 32'h44500003 | (32'(TAPS) << 8);
 
   // ------------------------------------------------------------
   // Handshake
@@ -477,6 +478,7 @@
   logic [3:0] sticky;
   logic [3:0] sticky_set;
   logic [3:0] sticky_clear;
+  logic       count_ready;
 
   assign sticky_set   = {pass_done, sts_underrun, modem_underrun, perform & refuse};
   assign sticky_clear = write_status ? access_write_data[11:8] : 4'd0;
@@ -496,6 +498,17 @@
     end
   end
 
+  // The fifth sticky flag is held on the free-running clock rather than
+  // behind the status gate, as the spare flop that carries it in the
+  // layout is. A set and a clear at one edge leave it set.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      count_ready <= 1'b0;
+    end else begin
+      count_ready <= count_loaded | (count_ready & ~(write_status & access_write_data[12]));
+    end
+  end
+
   // ------------------------------------------------------------
   // Read data
   // ------------------------------------------------------------
@@ -533,7 +546,7 @@
         ADDRESS_STS_CFG:        register_value[8:0] = {cfg_sts_position, cfg_sts_len};
         ADDRESS_UPDATE_CFG:     register_value[19:0] = {cfg_set, cfg_d, 4'd0, cfg_k};
         ADDRESS_UPDATE_SCALE:   register_value[27:0] = {cfg_scale_q, 4'd0, cfg_scale_i};
-        ADDRESS_STATUS:         register_value[11:0] = {sticky, 1'b0, commit_waiting, transfer_running, pass_running, capture_valid, capture_writing, capture_armed, modem_busy};
+        ADDRESS_STATUS:         register_value[12:0] = {count_ready, sticky, 1'b0, commit_waiting, transfer_running, pass_running, capture_valid, capture_writing, capture_armed, modem_busy};
         ADDRESS_PASS_CYCLES:    register_value = pass_cycles;
         ADDRESS_CLIP_COUNT:     register_value[23:0] = clip_count;
         ADDRESS_CAP_ADDR:       register_value[12:0] = cap_address;
--- a/rtl/elmvale_dpd.sv
+++ b/rtl/elmvale_dpd.sv
@@ -149,6 +149,7 @@
   logic                  pass_done;
   logic [31:0]           pass_cycles;
   logic [23:0]           clip_count;
+  logic                  count_loaded;
   logic [TABLE_BITS-1:0] g_table;
   logic [TABLE_BITS-1:0] w_table;
 
@@ -212,6 +213,7 @@
     .pass_done            (pass_done),
     .pass_cycles          (pass_cycles),
     .clip_count           (clip_count),
+    .count_loaded         (count_loaded),
     .g_table              (g_table)
   );
 
@@ -313,12 +315,13 @@
   );
 
   dpd_clip_counter u_clip_counter (
-    .clk         (clk),
-    .rst_n       (main_reset_n),
-    .test_enable (test_enable),
-    .clipped     (clipped),
-    .modem_busy  (modem_busy),
-    .clip_count  (clip_count)
+    .clk          (clk),
+    .rst_n        (main_reset_n),
+    .test_enable  (test_enable),
+    .clipped      (clipped),
+    .modem_busy   (modem_busy),
+    .clip_count   (clip_count),
+    .count_loaded (count_loaded)
   );
 
   // ------------------------------------------------------------
