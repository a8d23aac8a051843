diff -ru a/tb/elmvale_dpd_tb.sv b/tb/elmvale_dpd_tb.sv
--- a/tb/elmvale_dpd_tb.sv	2026-12-25 02:06:35.812228962 +0000
+++ b/tb/elmvale_dpd_tb.sv	2026-12-25 02:10:26.480026263 +0000
@@ -35,6 +35,7 @@
   localparam logic [15:0] REG_COMMAND       = 16'h0033;
   localparam logic [15:0] REG_STATUS        = 16'h0034;
   localparam logic [15:0] REG_PASS_CYCLES   = 16'h0035;
+  localparam logic [15:0] REG_CLIP_COUNT    = 16'h0036;
   localparam logic [15:0] REG_CAP_ADDR      = 16'h0038;
   localparam logic [15:0] REG_CAP_DATA      = 16'h0039;
   localparam logic [15:0] REG_STORE_ADDR    = 16'h003A;
@@ -161,6 +162,7 @@
   // ------------------------------------------------------------
 
   string run           = "workload";
+  string cases_root    = "tests/cases";
   string case_dir      = "";
   int    errors        = 0;
   int    ring_accesses = 0;
@@ -307,8 +309,10 @@
   localparam int INFO_MODEM_WORDS = 12;
   localparam int INFO_STS_WORDS   = 13;
   localparam int INFO_DAC_FIRST   = 14;
+  localparam int INFO_CLIP_COUNT  = 15;
+  localparam int INFO_CLIP_SECOND = 16;
 
-  logic [31:0]  info         [0:15];
+  logic [31:0]  info         [0:31];
   logic [191:0] expected_a   [0:MAX_CYCLES-1];
   logic [191:0] expected_b   [0:MAX_CYCLES-1];
   logic [191:0] observation  [0:MAX_CYCLES-1];
@@ -331,7 +335,7 @@
   task automatic load_frame(input int index, input string dac_name = "");
     string prefix;
     prefix = $sformatf("frame%0d_", index);
-    for (int i = 0; i < 16; i++) info[i] = '0;
+    for (int i = 0; i < 32; i++) info[i] = '0;
     for (int i = 0; i < MAX_CYCLES; i++) begin
       expected_a[i]  = '0;
       expected_b[i]  = '0;
@@ -379,6 +383,17 @@
   int idle_errors        = 0;
   int reset_ready_errors = 0;
 
+  // Frames started back to back, as edges after the first start
+  int     chain_frames = 0;
+  longint chain_start  [0:7];
+  longint chain_fall   [0:7];
+
+  function automatic bit chain_busy(input longint offset);
+    for (int i = 0; i < chain_frames; i++)
+      if (offset > chain_start[i] && offset < chain_fall[i]) return 1'b1;
+    return 1'b0;
+  endfunction
+
   always @(negedge clk) begin
     logic [191:0] word;
     logic [191:0] want;
@@ -452,7 +467,7 @@
     end
 
     if (frame_on && offset >= 1 && offset <= info[INFO_BUSY_FALL] + 4 && !in_reset) begin
-      busy_want  = offset < info[INFO_BUSY_FALL];
+      busy_want  = chain_frames == 0 ? offset < info[INFO_BUSY_FALL] : chain_busy(offset);
       error_want = info[INFO_ERROR_RISE] != NONE && offset >= info[INFO_ERROR_RISE];
       if (modem_busy !== busy_want) begin
         control_errors++;
@@ -578,6 +593,17 @@
       fail($sformatf("%s: %0d DAC words differ from the model", what, mismatches_a));
     if (control_errors != 0)
       fail($sformatf("%s: %0d busy or error cycles differ", what, control_errors));
+    check_clip_count(what, outcome);
+  endtask
+
+  // The count of a frame loads at the eleventh edge after its busy
+  // fall, so it is read here, past that edge and before any other start.
+  task automatic check_clip_count(input string what, input int outcome);
+    logic [31:0] want;
+    logic [31:0] data;
+    want = frame_alternate && outcome == 1 ? info[INFO_CLIP_SECOND] : info[INFO_CLIP_COUNT];
+    reg_read(REG_CLIP_COUNT, data);
+    if (data !== want) fail($sformatf("%s: CLIP_COUNT %0d, model %0d", what, data, want));
   endtask
 
   task automatic run_frame(input int index, input string what);
@@ -1825,16 +1851,173 @@
   endtask
 
   // ------------------------------------------------------------
+  // Run: clip count
+  // ------------------------------------------------------------
+
+  // The node raises the request of a packet at ring edge first + 8.
+  // The regs synchronize it in two clk edges and perform the access at
+  // the third, where a read loads the read-data register.
+  function automatic real request_time(input longint first);
+    return ring_edge_ns + real'(first + 8 - ring_cycle) * ring_period;
+  endfunction
+
+  function automatic longint perform_edge(input longint first);
+    return cycle + longint'($floor((request_time(first) - clk_edge_ns) / clk_period)) + 3;
+  endfunction
+
+  // Reads a register at the edge offset edges after the busy fall of a
+  // frame, which is started to suit the packet.
+  task automatic read_at_fall(input int index, input logic [15:0] address, input int offset,
+                              input string what, output logic [31:0] data);
+    longint first;
+    longint strobe;
+    int     id;
+    int     status;
+    int     outcome;
+    load_frame(index);
+    wait_clear_pulse(0.0);
+    first = next_packet_edge() + 60;
+    if (edge_distance(request_time(first), clk_edge_ns, clk_period) < 1.0) first++;
+    strobe = perform_edge(first) - offset - info[INFO_BUSY_FALL];
+    if (strobe < cycle + 4) fail($sformatf("%s: packet too early for its frame", what));
+    ring_schedule(NODE, 8'h02, address, 32'hFFFF_FFFF, first, 8, id);
+    while (cycle < strobe - 2) @(negedge clk);
+    start_frame();
+    if (frame_start != strobe) fail($sformatf("%s: frame started at %0d, not %0d", what, frame_start, strobe));
+    ring_collect(id, first, 8'h02, 32'hFFFF_FFFF, status, data);
+    if (status != DONE) fail($sformatf("%s: read status %0d", what, status));
+    finish_frame(what, outcome);
+  endtask
+
+  task automatic run_clip_count();
+    logic [31:0] data;
+    logic [31:0] previous;
+
+    apply_registers("setup.hex");
+    run_frame(0, "shaper limits under identity gains");
+    apply_registers("gains.hex");
+    command(COMMAND_COMMIT, 0);
+    wait_status(ST_TRANSFER_RUNNING, 1'b0, 5.0, "commit of the clipping gains");
+    apply_registers("regs1.hex");
+    run_frame(1, "clips from the first word to the drain tail");
+    apply_registers("regs2.hex");
+    run_frame(2, "STS underrun with clips after the cut");
+    expect_status(32'h7FF, 32'h1 << ST_STS_UNDERRUN, "after the clipping STS underrun");
+    reg_write(REG_STATUS, 32'h1 << ST_STS_UNDERRUN);
+
+    // The STATUS reads at the busy fall confirm the access timing that
+    // places the CLIP_COUNT reads at the load edge and the one after.
+    apply_registers("regs3.hex");
+    read_at_fall(3, REG_STATUS, 0, "STATUS read at the busy fall", data);
+    if (data[0] !== 1'b1) fail($sformatf("STATUS %h read at the busy fall edge, frame_active should be 1", data));
+    apply_registers("regs4.hex");
+    read_at_fall(4, REG_STATUS, 1, "STATUS read after the busy fall", data);
+    if (data[0] !== 1'b0) fail($sformatf("STATUS %h read an edge after the busy fall, frame_active should be 0", data));
+
+    previous = info[INFO_CLIP_COUNT];
+    apply_registers("regs5.hex");
+    read_at_fall(5, REG_CLIP_COUNT, 11, "CLIP_COUNT read at its load edge", data);
+    if (data !== previous)
+      fail($sformatf("CLIP_COUNT read at its load edge: %0d, the count before the load is %0d", data, previous));
+    apply_registers("regs6.hex");
+    read_at_fall(6, REG_CLIP_COUNT, 12, "CLIP_COUNT read an edge after its load", data);
+    if (data !== info[INFO_CLIP_COUNT])
+      fail($sformatf("CLIP_COUNT read an edge after its load: %0d, the new count is %0d", data, info[INFO_CLIP_COUNT]));
+  endtask
+
+  // ------------------------------------------------------------
+  // Run: clip sequence
+  // ------------------------------------------------------------
+
+  task automatic run_clip_sequence();
+    logic [95:0] chain [0:7];
+    logic [31:0] data;
+    logic [31:0] previous;
+    int          outcome;
+
+    apply_registers("setup.hex");
+    apply_registers("gains.hex");
+    command(COMMAND_COMMIT, 0);
+    wait_status(ST_TRANSFER_RUNNING, 1'b0, 5.0, "commit of the clipping gains");
+
+    // Each count is read during the next frame, whose registers are
+    // written during the frame before it.
+    apply_registers("regs0.hex");
+    for (int i = 0; i < 8; i++) chain[i] = '1;
+    $readmemh(case_file("chain.hex"), chain);
+    chain_frames = 0;
+    while (chain_frames < 8 && chain[chain_frames] !== '1) begin
+      chain_start[chain_frames] = chain[chain_frames][95:64];
+      chain_fall[chain_frames]  = chain[chain_frames][63:32];
+      chain_frames++;
+    end
+    load_frame(0);
+    start_frame();
+    fork
+      for (int i = 1; i < chain_frames; i++) begin
+        while (cycle < frame_start + chain_start[i] - 1) @(negedge clk);
+        modem_start = 1'b1;
+        @(negedge clk);
+        modem_start = 1'b0;
+      end
+      for (int i = 0; i < chain_frames; i++) begin
+        if (i > 0) begin
+          while (cycle < frame_start + chain_fall[i - 1] + 12) @(negedge clk);
+          reg_read(REG_CLIP_COUNT, data);
+          if (data !== chain[i - 1][31:0])
+            fail($sformatf("CLIP_COUNT of frame %0d of the sequence: %0d, model %0d", i - 1, data, chain[i - 1][31:0]));
+          if (cycle >= frame_start + chain_fall[i] + 11)
+            fail($sformatf("count of frame %0d was not read during the next frame", i - 1));
+        end
+        if (i < chain_frames - 1) begin
+          apply_registers($sformatf("next%0d.hex", i + 1));
+          if (cycle >= frame_start + chain_start[i + 1])
+            fail($sformatf("registers of frame %0d of the sequence written after its start", i + 1));
+        end
+      end
+    join
+    finish_frame("frames back to back", outcome);
+    chain_frames = 0;
+
+    // ring reset alone in mid-frame
+    previous = info[INFO_CLIP_COUNT];
+    apply_registers("regs1.hex");
+    load_frame(1);
+    start_frame();
+    while (cycle < frame_start + 60) @(negedge clk);
+    ring_reset_pulse(400.0);
+    while (ring_cycle <= ring_release_edge + 2) @(negedge ring_clk);
+    reg_read(REG_CLIP_COUNT, data);
+    if (data !== previous)
+      fail($sformatf("CLIP_COUNT %0d after a ring reset in mid-frame, the last count is %0d", data, previous));
+    if (cycle >= frame_start + info[INFO_BUSY_FALL] + 11) fail("read after the ring reset came after the load");
+    finish_frame("frame across a ring reset", outcome);
+
+    // main reset in mid-frame
+    previous = info[INFO_CLIP_COUNT];
+    apply_registers("regs2.hex");
+    load_frame(2);
+    start_frame();
+    while (cycle < frame_start + 200) @(negedge clk);
+    expect_read(REG_CLIP_COUNT, previous, "CLIP_COUNT in mid-frame before a main reset");
+    main_reset_pulse(400.0);
+    wait_main_ready();
+    expect_read(REG_CLIP_COUNT, 32'h0, "CLIP_COUNT after a main reset in mid-frame");
+    #(2000.0);
+    expect_read(REG_CLIP_COUNT, 32'h0, "CLIP_COUNT 2 us after a main reset in mid-frame");
+  endtask
+
+  // ------------------------------------------------------------
   // Sequence
   // ------------------------------------------------------------
 
   task automatic check_id();
     logic [31:0] id_value;
     logic [31:0] case_taps [0:0];
-    $readmemh("tests/cases/params.hex", case_taps);
+    $readmemh({cases_root, "/params.hex"}, case_taps);
     reg_read(REG_ID, id_value);
     taps = id_value[11:8];
-    if (id_value !== (32'h4450_0001 | (taps << 8)))
+    if (id_value !== (32'h4450_0002 | (taps << 8)))
       fail($sformatf("ID reads %h", id_value));
     if (taps != case_taps[0]) begin
       $display("ERROR the design has TAPS = %0d but tests/cases were made for TAPS = %0d;", taps, case_taps[0]);
@@ -1860,7 +2043,8 @@
   initial begin
     real initial_reset_ns;
     if (!$value$plusargs("test=%s", run)) run = "workload";
-    case_dir = {"tests/cases/", run};
+    if (!$value$plusargs("cases=%s", cases_root)) cases_root = "tests/cases";
+    case_dir = {cases_root, "/", run};
     initial_reset_ns = run == "reset_both" ? 320.0 : 400.0;
 
     fork
@@ -1901,6 +2085,8 @@
       "underrun":   run_underrun();
       "saturation": run_saturation();
       "store":      run_store();
+      "clip_count":    run_clip_count();
+      "clip_sequence": run_clip_sequence();
       default:      fail({"unknown run ", run});
     endcase
 
