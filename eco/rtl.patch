diff -ruN a/rtl/dpd_clip_counter.sv b/rtl/dpd_clip_counter.sv
--- a/rtl/dpd_clip_counter.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/dpd_clip_counter.sv	2026-12-25 02:04:56.169879782 +0000
@@ -0,0 +1,103 @@
+// ============================================================
+// dpd_clip_counter.sv  Clipped DAC samples of the last frame
+// ============================================================
+module dpd_clip_counter (
+  input  logic        clk,
+  input  logic        rst_n,
+  input  logic        test_enable,
+  input  logic [7:0]  clipped,
+  input  logic        modem_busy,
+  output logic [23:0] clip_count
+);
+
+  // ------------------------------------------------------------
+  // Frame end
+  // ------------------------------------------------------------
+
+  logic       tail_clk;
+  logic       busy_seen;
+  logic [3:0] tail;
+  logic       frame_end;
+  logic       load;
+
+  // The last DAC word of a frame is loaded 10 edges after modem_busy
+  // falls. The count is taken at the edge after, while the lanes still
+  // show that word's flags.
+  assign frame_end = busy_seen & ~modem_busy;
+  assign load      = tail == 4'd10;
+
+  dpd_clock_gate u_tail_gate (
+    .clk         (clk),
+    .enable      (busy_seen != modem_busy || tail != 4'd0),
+    .test_enable (test_enable),
+    .gated_clk   (tail_clk)
+  );
+
+  always_ff @(posedge tail_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      busy_seen <= 1'b0;
+      tail      <= '0;
+    end else begin
+      busy_seen <= modem_busy;
+      if (frame_end) begin
+        tail <= 4'd1;
+      end else if (load) begin
+        tail <= '0;
+      end else if (tail != 4'd0) begin
+        tail <= tail + 4'd1;
+      end
+    end
+  end
+
+  // ------------------------------------------------------------
+  // Count
+  // ------------------------------------------------------------
+
+  logic        total_clk;
+  logic        count_clk;
+  logic [3:0]  clipped_lanes;
+  logic [23:0] clip_total;
+  logic [23:0] total_next;
+
+  always_comb begin
+    clipped_lanes = '0;
+    for (int j = 0; j < 8; j++) begin
+      clipped_lanes += 4'(clipped[j]);
+    end
+  end
+
+  // The total needs no stop at all ones. The longest frame that the
+  // configuration allows has 9,665,248 samples, below 2^24.
+  assign total_next = clip_total + 24'(clipped_lanes);
+
+  dpd_clock_gate u_total_gate (
+    .clk         (clk),
+    .enable      (load | |clipped),
+    .test_enable (test_enable),
+    .gated_clk   (total_clk)
+  );
+
+  dpd_clock_gate u_count_gate (
+    .clk         (clk),
+    .enable      (load),
+    .test_enable (test_enable),
+    .gated_clk   (count_clk)
+  );
+
+  always_ff @(posedge total_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      clip_total <= '0;
+    end else begin
+      clip_total <= load ? '0 : total_next;
+    end
+  end
+
+  always_ff @(posedge count_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      clip_count <= '0;
+    end else begin
+      clip_count <= total_next;
+    end
+  end
+
+endmodule
diff -ruN a/rtl/dpd_lane.sv b/rtl/dpd_lane.sv
--- a/rtl/dpd_lane.sv	2026-12-25 02:04:56.164447656 +0000
+++ b/rtl/dpd_lane.sv	2026-12-25 02:04:56.169281580 +0000
@@ -16,7 +16,8 @@
   output logic [3:0]           bin,
   output logic                 row_enable,
   output logic [11:0]          dac_i,
-  output logic [11:0]          dac_q
+  output logic [11:0]          dac_q,
+  output logic                 clipped
 );
 
   // Smallest magnitude of each bin, ceil(512 * sqrt(b)), so that
@@ -288,6 +289,14 @@
     end
   end
 
+  // The flag is taken from the sums, because a DAC word of 2047 or
+  // -2048 can also be an exact result.
+  logic saturated_i;
+  logic saturated_q;
+
+  assign saturated_i = sum_i[25:21] != '0 && sum_i[25:21] != '1;
+  assign saturated_q = sum_q[25:21] != '0 && sum_q[25:21] != '1;
+
   logic dac_clk;
   logic dac_active;
 
@@ -303,10 +312,12 @@
       dac_active <= 1'b0;
       dac_i      <= '0;
       dac_q      <= '0;
+      clipped    <= 1'b0;
     end else begin
       dac_active <= |product_valid;
       dac_i      <= saturate(sum_i[25:10]);
       dac_q      <= saturate(sum_q[25:10]);
+      clipped    <= saturated_i | saturated_q;
     end
   end
 
diff -ruN a/rtl/dpd_regs.sv b/rtl/dpd_regs.sv
--- a/rtl/dpd_regs.sv	2026-12-25 02:04:56.164623776 +0000
+++ b/rtl/dpd_regs.sv	2026-12-25 02:04:56.169401595 +0000
@@ -68,6 +68,7 @@
   input  logic                     w_held,
   input  logic                     pass_done,
   input  logic [31:0]              pass_cycles,
+  input  logic [23:0]              clip_count,
   input  logic [TAPS*16*24-1:0]    g_table
 );
 
@@ -88,6 +89,7 @@
   localparam logic [15:0] ADDRESS_COMMAND        = 16'h0033;
   localparam logic [15:0] ADDRESS_STATUS         = 16'h0034;
   localparam logic [15:0] ADDRESS_PASS_CYCLES    = 16'h0035;
+  localparam logic [15:0] ADDRESS_CLIP_COUNT     = 16'h0036;
   localparam logic [15:0] ADDRESS_CAP_ADDR       = 16'h0038;
   localparam logic [15:0] ADDRESS_CAP_DATA       = 16'h0039;
   localparam logic [15:0] ADDRESS_STORE_ADDR     = 16'h003A;
@@ -101,7 +103,7 @@
   localparam logic [3:0] COMMAND_LOAD   = 4'd3;
   localparam logic [3:0] COMMAND_SAVE   = 4'd4;
 
-  localparam logic [31:0] ID_VALUE = 32'h44500001 | (32'(TAPS) << 8);
+  localparam logic [31:0] ID_VALUE = 32'h44500002 | (32'(TAPS) << 8);
 
   // ------------------------------------------------------------
   // Handshake
@@ -533,6 +535,7 @@
         ADDRESS_UPDATE_SCALE:   register_value[27:0] = {cfg_scale_q, 4'd0, cfg_scale_i};
         ADDRESS_STATUS:         register_value[11:0] = {sticky, 1'b0, commit_waiting, transfer_running, pass_running, capture_valid, capture_writing, capture_armed, modem_busy};
         ADDRESS_PASS_CYCLES:    register_value = pass_cycles;
+        ADDRESS_CLIP_COUNT:     register_value[23:0] = clip_count;
         ADDRESS_CAP_ADDR:       register_value[12:0] = cap_address;
         ADDRESS_STORE_ADDR:     register_value[8:0] = store_address;
         ADDRESS_STORE_DATA_HI:  register_value = store_high;
diff -ruN a/rtl/elmvale_dpd.sv b/rtl/elmvale_dpd.sv
--- a/rtl/elmvale_dpd.sv	2026-12-25 02:04:56.165131859 +0000
+++ b/rtl/elmvale_dpd.sv	2026-12-25 02:04:56.169763083 +0000
@@ -148,6 +148,7 @@
   logic                  w_held;
   logic                  pass_done;
   logic [31:0]           pass_cycles;
+  logic [23:0]           clip_count;
   logic [TABLE_BITS-1:0] g_table;
   logic [TABLE_BITS-1:0] w_table;
 
@@ -210,6 +211,7 @@
     .w_held               (w_held),
     .pass_done            (pass_done),
     .pass_cycles          (pass_cycles),
+    .clip_count           (clip_count),
     .g_table              (g_table)
   );
 
@@ -276,6 +278,7 @@
   logic [7:0]          row_enable;
   logic [ROW_BITS-1:0] rows;
   logic                commit;
+  logic [7:0]          clipped;
 
   for (genvar j = 0; j < 8; j++) begin : u_lane
     dpd_lane #(
@@ -290,7 +293,8 @@
       .bin         (sample_bins[4*j+3:4*j]),
       .row_enable  (row_enable[j]),
       .dac_i       (dac_i[12*j+11:12*j]),
-      .dac_q       (dac_q[12*j+11:12*j])
+      .dac_q       (dac_q[12*j+11:12*j]),
+      .clipped     (clipped[j])
     );
   end
 
@@ -308,6 +312,15 @@
     .g_table     (g_table)
   );
 
+  dpd_clip_counter u_clip_counter (
+    .clk         (clk),
+    .rst_n       (main_reset_n),
+    .test_enable (test_enable),
+    .clipped     (clipped),
+    .modem_busy  (modem_busy),
+    .clip_count  (clip_count)
+  );
+
   // ------------------------------------------------------------
   // Capture
   // ------------------------------------------------------------
diff -ruN a/rtl/files.f b/rtl/files.f
--- a/rtl/files.f	2026-12-25 02:04:56.165208102 +0000
+++ b/rtl/files.f	2026-12-25 02:04:56.169819819 +0000
@@ -11,4 +11,5 @@
 rtl/dpd_regs.sv
 rtl/dpd_update.sv
 rtl/dpd_coef_store.sv
+rtl/dpd_clip_counter.sv
 rtl/elmvale_dpd.sv
