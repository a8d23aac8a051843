--- a/tb/elmvale_dpd_tb.sv
+++ b/tb/elmvale_dpd_tb.sv
@@ -58,6 +58,7 @@
   localparam int ST_MODEM_UNDERRUN   = 9;
   localparam int ST_STS_UNDERRUN     = 10;
   localparam int ST_PASS_DONE        = 11;
+  localparam int ST_COUNT_READY      = 12;
 
   localparam logic [31:0] IDENTITY_ENTRY = 32'h0000_0400;
 
@@ -483,6 +484,38 @@
   end
 
   // ------------------------------------------------------------
+  // Expected count_ready
+  // ------------------------------------------------------------
+
+  // STATUS.count_ready after each edge. It is set where CLIP_COUNT loads,
+  // 11 edges after every fall of modem_busy, and cleared by the main
+  // reset and by a write of 1 that does not meet the load.
+  bit     count_ready      = 1'b0;
+  bit     busy_before      = 1'b1;
+  longint count_load_edge  = -1;
+  longint count_clear_edge = -1;
+  longint ready_event_edge = -1;
+  bit     ready_history    [0:1023];
+
+  always @(negedge clk) begin
+    bit in_reset;
+    bit load;
+
+    in_reset = cycle >= main_assert_edge && cycle <= main_release_edge;
+    if (!in_reset && busy_before && modem_busy === 1'b0) count_load_edge = cycle + 11;
+    busy_before = modem_busy !== 1'b0;
+
+    load        = cycle == count_load_edge;
+    count_ready = load || (count_ready && cycle != count_clear_edge);
+    if (in_reset) begin
+      count_ready     = 1'b0;
+      count_load_edge = -1;
+    end
+    if (load || in_reset) ready_event_edge = cycle;
+    ready_history[cycle % 1024] = count_ready;
+  end
+
+  // ------------------------------------------------------------
   // Modem, security-block and feedback sources
   // ------------------------------------------------------------
 
@@ -800,9 +833,16 @@
     if (data !== want) fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, want));
   endtask
 
+  // Bit 12 is judged against the bench's own count_ready, so the read
+  // must not meet a load or a reset.
   task automatic expect_status(input logic [31:0] mask, input logic [31:0] want, input string what);
     logic [31:0] data;
+    longint      start;
+    start = cycle;
     reg_read(REG_STATUS, data);
+    want[ST_COUNT_READY] = count_ready;
+    if (mask[ST_COUNT_READY] && ready_event_edge >= start)
+      fail($sformatf("%s: count_ready loaded or reset during the STATUS read", what));
     if ((data & mask) !== (want & mask))
       fail($sformatf("%s: STATUS %h, expected %h under mask %h", what, data, want, mask));
   endtask
@@ -837,20 +877,55 @@
   task automatic check_sticky(input logic [31:0] flags, input string what);
     logic [31:0] data;
     logic [31:0] left;
+    longint      start;
+    flags[ST_COUNT_READY] = count_ready;
     left = flags;
     for (int i = 0; i < 2; i++) begin
       reg_read(REG_STATUS, data, 32'hFFFF_FFFF);
-      if ((data & 32'hF00) !== flags)
-        fail($sformatf("%s: sticky flags %h after %0d reads, expected %h", what, data & 32'hF00, i, flags));
+      if ((data & 32'h1F00) !== flags)
+        fail($sformatf("%s: sticky flags %h after %0d reads, expected %h", what, data & 32'h1F00, i, flags));
     end
-    for (int flag = 8; flag < 12; flag++) begin
+    for (int flag = 8; flag < 13; flag++) begin
       if (!flags[flag]) continue;
+      start = cycle;
       reg_write(REG_STATUS, 32'h1 << flag);
+      if (flag == ST_COUNT_READY) count_ready_cleared(start, what);
       left[flag] = 1'b0;
       reg_read(REG_STATUS, data, 32'hFFFF_FFFF);
-      if ((data & 32'hF00) !== left)
-        fail($sformatf("%s: sticky flags %h after clearing bit %0d, expected %h", what, data & 32'hF00, flag, left));
+      if ((data & 32'h1F00) !== left)
+        fail($sformatf("%s: sticky flags %h after clearing bit %0d, expected %h", what, data & 32'h1F00, flag, left));
+    end
+  endtask
+
+  // The bench expects count_ready clear after a write of 1. A load during
+  // the write would leave the order unknown.
+  task automatic count_ready_cleared(input longint start, input string what);
+    if (ready_event_edge >= start) fail($sformatf("%s: count_ready loaded or reset during its clear", what));
+    count_ready = 1'b0;
+  endtask
+
+  task automatic clear_count_ready(input string what);
+    longint start;
+    start = cycle;
+    reg_write(REG_STATUS, 32'h1 << ST_COUNT_READY);
+    count_ready_cleared(start, what);
+  endtask
+
+  task automatic expect_count_ready(input string what);
+    expect_status(32'h1 << ST_COUNT_READY, 32'h0, what);
+  endtask
+
+  // A STATUS read performed at an edge returns count_ready as it was
+  // before that edge.
+  task automatic check_ready_at(input logic [31:0] data, input longint read_edge, input string what);
+    bit want;
+    if (cycle - read_edge >= 1000) begin
+      fail($sformatf("%s: read judged too long after edge %0d", what, read_edge));
+      return;
     end
+    want = ready_history[(read_edge - 1) % 1024];
+    if (data[ST_COUNT_READY] !== want)
+      fail($sformatf("%s: STATUS %h at edge %0d, count_ready should be %b", what, data, read_edge, want));
   endtask
 
   task automatic command(input int code, input int target);
@@ -1049,7 +1124,7 @@
     if (latency != 8 || spread != 0)
       fail($sformatf("symbol latency %0d with spread %0d, the specification gives 8 and 0", latency, spread));
 
-    expect_status(32'hFFF, 32'h1 << ST_CAPTURE_VALID, "after the workload frame");
+    expect_status(32'h1FFF, 32'h1 << ST_CAPTURE_VALID, "after the workload frame");
     check_capture("capture0.hex", 12, "workload capture");
   endtask
 
@@ -1127,6 +1202,7 @@
     real         delta;
     real         strobe_ns;
     real         last_byte_ns;
+    string       what;
 
     apply_registers("setup.hex");
 
@@ -1134,6 +1210,13 @@
     command(COMMAND_PASS, 0);
     expect_refused("pass with no valid capture");
 
+    // count_ready set and cleared at one edge
+    for (int offset = 11; offset <= 12; offset++) begin
+      what = $sformatf("count_ready cleared %0d edges after the busy fall", offset);
+      clear_ready_at_fall(offset - 11, offset, what);
+      expect_count_ready(what);
+    end
+
     // armed capture
     reg_write(REG_CAPTURE, 3);
     refused_write(REG_CAPTURE, 3, "capture arm while armed");
@@ -1286,6 +1369,7 @@
     longint      first;
     longint      strobe_edge;
     longint      ready_cycle;
+    longint      read_edge;
     int          id;
     int          status;
     int          outcome;
@@ -1328,10 +1412,45 @@
     join
     if (status != DONE) fail($sformatf("first access after the main reset: status %0d", status));
     expect_read(REG_PRE_LEN, 32'h123, "write at the first access after the reset");
-    expect_status(32'hFFF, 32'h0, "STATUS after the frame following a reset");
+    expect_status(32'h1FFF, 32'h0, "STATUS after the frame following a reset");
     apply_registers("setup.hex");
     run_frame(2, "clean frame after the reset");
 
+    // STATUS read at the first chance after a reset in mid-frame
+    clear_count_ready("before a reset in mid-frame");
+    load_frame(2);
+    start_frame();
+    while (cycle < frame_start + 600) @(negedge clk);
+    main_reset_then_access(400.0, 8'h02, REG_STATUS, 32'hFFFF_FFFF, status, data);
+    if (status != DONE || data !== (32'h1 << ST_COUNT_READY))
+      fail($sformatf("first STATUS read after a main reset in mid-frame: status %0d data %h, expected %h",
+                     status, data, 32'h1 << ST_COUNT_READY));
+    wait_main_ready();
+    expect_read(REG_CLIP_COUNT, 32'h0, "CLIP_COUNT after a main reset, read after STATUS");
+    apply_registers("setup.hex");
+
+    // STATUS read performed before the drain's load. clk is held low
+    // from the edge after the busy fall until the packet's last byte is
+    // in, so the read is performed before F+11 and must see the reset
+    // value of count_ready.
+    main_reset_pulse(400.0);
+    while (cycle < main_release_edge + 2) @(negedge clk);
+    clk_paused = 1'b1;
+    first = next_packet_edge();
+    if (edge_distance(request_time(first), clk_edge_ns, clk_period) < 1.0) first++;
+    ring_schedule(NODE, 8'h02, REG_STATUS, 32'hFFFF_FFFF, first, 8, id);
+    while (ring_cycle < first + 7) @(negedge ring_clk);
+    clk_paused = 1'b0;
+    @(negedge clk);
+    read_edge = perform_edge(first);
+    if (read_edge >= count_load_edge) fail("STATUS read with clk held after a main reset: performed after the load");
+    ring_collect(id, first, 8'h02, 32'hFFFF_FFFF, status, data);
+    if (status != DONE) fail($sformatf("STATUS read with clk held after a main reset: status %0d", status));
+    check_ready_at(data, read_edge, "STATUS read with clk held after a main reset");
+    wait_main_ready();
+    expect_count_ready("count_ready after the drain's load, clk held after a main reset");
+    apply_registers("setup.hex");
+
     // reset in mid-pass
     apply_registers("regs1.hex");
     capture_frame(3, 32'h0, "frame for the cut pass");
@@ -1340,7 +1459,7 @@
     expect_status(32'h1 << ST_PASS_RUNNING, 32'h1 << ST_PASS_RUNNING, "pass before the reset");
     main_reset_pulse(400.0);
     wait_main_ready();
-    expect_status(32'hFFF, 32'h0, "STATUS after a reset in mid-pass");
+    expect_status(32'h1FFF, 32'h0, "STATUS after a reset in mid-pass");
     check_reset_values("registers after a reset in mid-pass");
 
     // reset in mid-access, write and read
@@ -1507,7 +1626,7 @@
     reg_read(REG_COMMAND, data, COMMAND_SAVE | (5 << 8));
     read_store_word(32 * 5, store_new);
     if (store_new !== store_old) fail("store word changed by a read of COMMAND holding a save");
-    expect_status(32'hFFF, 32'h0, "STATUS after reads of the command registers");
+    expect_status(32'h1FFF, 32'h0, "STATUS after reads of the command registers");
 
     main_reset_pulse(400.0);
     wait_main_ready();
@@ -1611,6 +1730,8 @@
 
     // ring reset swept across a capture arm, which must act at most once
     for (int offset = -3; offset <= 12; offset++) begin
+      // count_ready is cleared at even offsets, so both values meet a ring reset
+      if (offset % 2 == 0) clear_count_ready($sformatf("before ring reset offset %0d", offset));
       first = next_packet_edge();
       ring_schedule(NODE, 8'h01, REG_CAPTURE, 32'h3, first, 8, id);
       while (ring_cycle < first + 7 + offset - 1) @(negedge ring_clk);
@@ -1624,6 +1745,8 @@
       written = status;
       ring_collect(read_id, read_first, 8'h02, 32'h0, status, data);
       if (status != DONE) fail($sformatf("STATUS read at the first cycle after a ring reset: status %0d", status));
+      if (data[ST_COUNT_READY] !== count_ready)
+        fail($sformatf("ring reset at offset %0d: STATUS %h, count_ready should have stayed %b", offset, data, count_ready));
       if (written == DONE && !data[ST_CAPTURE_ARMED])
         fail($sformatf("arm answered done at offset %0d was not performed", offset));
       if (data[ST_REFUSED]) fail($sformatf("capture arm at ring reset offset %0d acted twice", offset));
@@ -1645,7 +1768,7 @@
     int          status;
 
     check_reset_values("registers after both resets from a random start");
-    expect_status(32'hFFF, 32'h0, "STATUS after both resets from a random start");
+    expect_status(32'h1FFF, 32'h0, "STATUS after both resets from a random start");
 
     // the first frame after a reset from a random start
     apply_registers("setup.hex");
@@ -1721,25 +1844,27 @@
 
   task automatic run_underrun();
     int outcome;
+    logic [31:0] data;
+    string       what;
     apply_registers("setup.hex");
 
     apply_registers("regs0.hex");
     run_frame(0, "modem underrun");
     if (modem_error !== 1'b1) fail("modem_error low after a modem underrun");
     if (sts_withdrawn == 0) fail("no STS word was pending at the modem underrun");
-    expect_status(32'h7FF, 32'h1 << ST_MODEM_UNDERRUN, "after a modem underrun");
+    expect_status(32'h17FF, 32'h1 << ST_MODEM_UNDERRUN, "after a modem underrun");
 
     apply_registers("regs1.hex");
     run_frame(1, "STS underrun");
     if (modem_error !== 1'b1) fail("modem_error low after an STS underrun");
-    expect_status(32'h7FF, (32'h1 << ST_MODEM_UNDERRUN) | (32'h1 << ST_STS_UNDERRUN), "after an STS underrun");
+    expect_status(32'h17FF, (32'h1 << ST_MODEM_UNDERRUN) | (32'h1 << ST_STS_UNDERRUN), "after an STS underrun");
     if (modem_withdrawn == 0) fail("no modem word was pending at the STS underrun");
 
     // a pass with no valid capture adds the refused flag
     command(COMMAND_PASS, 0);
     check_sticky((32'h1 << ST_REFUSED) | (32'h1 << ST_MODEM_UNDERRUN) | (32'h1 << ST_STS_UNDERRUN),
                  "underrun and refused flags");
-    expect_status(32'h7FF, 32'h0, "underrun flags cleared");
+    expect_status(32'h17FF, 32'h0, "underrun flags cleared");
 
     // clean frame, with a strobe during it that must be ignored
     apply_registers("regs2.hex");
@@ -1750,16 +1875,26 @@
     @(negedge clk);
     modem_start = 1'b0;
     finish_frame("clean frame after underruns", outcome);
-    expect_status(32'h7FF, 32'h0, "after a clean frame");
+    expect_status(32'h17FF, 32'h0, "after a clean frame");
 
     apply_registers("regs3.hex");
     run_frame(3, "modem underrun at the first word");
-    expect_status(32'h7FF, 32'h1 << ST_MODEM_UNDERRUN, "after an underrun at the first word");
+    expect_status(32'h17FF, 32'h1 << ST_MODEM_UNDERRUN, "after an underrun at the first word");
     reg_write(REG_STATUS, 32'h1 << ST_MODEM_UNDERRUN);
 
     apply_registers("regs4.hex");
     run_frame(4, "clean frame after an underrun at the first word");
-    expect_status(32'h7FF, 32'h0, "after the last clean frame");
+    expect_status(32'h17FF, 32'h0, "after the last clean frame");
+
+    // count_ready at the load of a frame cut off by an underrun
+    for (int offset = 11; offset <= 12; offset++) begin
+      what = $sformatf("STATUS read %0d edges after the busy fall of an STS underrun", offset);
+      apply_registers("regs1.hex");
+      clear_count_ready(what);
+      read_at_fall(1, REG_STATUS, offset, what, data);
+      check_ready_at(data, frame_start + info[INFO_BUSY_FALL] + offset, what);
+      reg_write(REG_STATUS, (32'h1 << ST_MODEM_UNDERRUN) | (32'h1 << ST_STS_UNDERRUN));
+    end
   endtask
 
   // ------------------------------------------------------------
@@ -1889,12 +2024,49 @@
     finish_frame(what, outcome);
   endtask
 
+  // Writes 1 to count_ready at the edge offset edges after the busy fall
+  // of a frame, timed as read_at_fall times its read. The packet goes as
+  // far ahead as the frame needs, which the 256 ring slots limit.
+  task automatic clear_ready_at_fall(input int index, input int offset, input string what);
+    logic [31:0] data;
+    longint      first;
+    longint      strobe;
+    int          id;
+    int          status;
+    int          outcome;
+    load_frame(index);
+    wait_clear_pulse(0.0);
+    first = next_packet_edge() + 8 + longint'(real'(info[INFO_BUSY_FALL] + offset) * clk_period / ring_period);
+    if (edge_distance(request_time(first), clk_edge_ns, clk_period) < 1.0) first++;
+    if (first > ring_cycle + 220) fail($sformatf("%s: frame too long for the ring slots", what));
+    strobe = perform_edge(first) - offset - info[INFO_BUSY_FALL];
+    if (strobe < cycle + 4) fail($sformatf("%s: packet too early for its frame", what));
+    count_clear_edge = perform_edge(first);
+    ring_schedule(NODE, 8'h01, REG_STATUS, 32'h1 << ST_COUNT_READY, first, 8, id);
+    while (cycle < strobe - 2) @(negedge clk);
+    start_frame();
+    if (frame_start != strobe) fail($sformatf("%s: frame started at %0d, not %0d", what, frame_start, strobe));
+    ring_collect(id, first, 8'h01, 32'h1 << ST_COUNT_READY, status, data);
+    if (status != DONE) fail($sformatf("%s: write status %0d", what, status));
+    finish_frame(what, outcome);
+  endtask
+
   task automatic run_clip_count();
     logic [31:0] data;
     logic [31:0] previous;
+    string       what;
 
     apply_registers("setup.hex");
     run_frame(0, "shaper limits under identity gains");
+
+    // count_ready at the load of a count of 0
+    for (int offset = 11; offset <= 12; offset++) begin
+      what = $sformatf("STATUS read %0d edges after the busy fall of a frame with no clip", offset);
+      clear_count_ready(what);
+      read_at_fall(0, REG_STATUS, offset, what, data);
+      check_ready_at(data, frame_start + info[INFO_BUSY_FALL] + offset, what);
+    end
+
     apply_registers("gains.hex");
     command(COMMAND_COMMIT, 0);
     wait_status(ST_TRANSFER_RUNNING, 1'b0, 5.0, "commit of the clipping gains");
@@ -1902,17 +2074,21 @@
     run_frame(1, "clips from the first word to the drain tail");
     apply_registers("regs2.hex");
     run_frame(2, "STS underrun with clips after the cut");
-    expect_status(32'h7FF, 32'h1 << ST_STS_UNDERRUN, "after the clipping STS underrun");
+    expect_status(32'h17FF, 32'h1 << ST_STS_UNDERRUN, "after the clipping STS underrun");
     reg_write(REG_STATUS, 32'h1 << ST_STS_UNDERRUN);
 
     // The STATUS reads at the busy fall confirm the access timing that
     // places the CLIP_COUNT reads at the load edge and the one after.
     apply_registers("regs3.hex");
+    clear_count_ready("before the STATUS read at the busy fall");
     read_at_fall(3, REG_STATUS, 0, "STATUS read at the busy fall", data);
     if (data[0] !== 1'b1) fail($sformatf("STATUS %h read at the busy fall edge, frame_active should be 1", data));
+    check_ready_at(data, frame_start + info[INFO_BUSY_FALL], "STATUS read at the busy fall");
     apply_registers("regs4.hex");
+    clear_count_ready("before the STATUS read after the busy fall");
     read_at_fall(4, REG_STATUS, 1, "STATUS read after the busy fall", data);
     if (data[0] !== 1'b0) fail($sformatf("STATUS %h read an edge after the busy fall, frame_active should be 0", data));
+    check_ready_at(data, frame_start + info[INFO_BUSY_FALL] + 1, "STATUS read after the busy fall");
 
     previous = info[INFO_CLIP_COUNT];
     apply_registers("regs5.hex");
@@ -1923,6 +2099,15 @@
     read_at_fall(6, REG_CLIP_COUNT, 12, "CLIP_COUNT read an edge after its load", data);
     if (data !== info[INFO_CLIP_COUNT])
       fail($sformatf("CLIP_COUNT read an edge after its load: %0d, the new count is %0d", data, info[INFO_CLIP_COUNT]));
+
+    // count_ready read at its load edge and the edges either side
+    for (int offset = 10; offset <= 12; offset++) begin
+      what = $sformatf("STATUS read %0d edges after the busy fall", offset);
+      apply_registers($sformatf("regs%0d.hex", offset - 7));
+      clear_count_ready(what);
+      read_at_fall(offset - 7, REG_STATUS, offset, what, data);
+      check_ready_at(data, frame_start + info[INFO_BUSY_FALL] + offset, what);
+    end
   endtask
 
   // ------------------------------------------------------------
@@ -1934,6 +2119,12 @@
     logic [31:0] data;
     logic [31:0] previous;
     int          outcome;
+    logic [31:0] ready_data;
+    longint      ready_first;
+    longint      ready_edge;
+    longint      strobe;
+    int          ready_id;
+    int          ready_status;
 
     apply_registers("setup.hex");
     apply_registers("gains.hex");
@@ -1951,8 +2142,20 @@
       chain_fall[chain_frames]  = chain[chain_frames][63:32];
       chain_frames++;
     end
+
+    // The first start suits a STATUS read at F+12 of the first frame,
+    // whose F is the start edge of the second.
+    clear_count_ready("before frames back to back");
+    wait_clear_pulse(0.0);
+    ready_first = next_packet_edge() + 100;
+    if (edge_distance(request_time(ready_first), clk_edge_ns, clk_period) < 1.0) ready_first++;
+    ready_edge = perform_edge(ready_first);
+    strobe     = ready_edge - 12 - chain_fall[0];
+    if (strobe < cycle + 4) fail("STATUS read in the sequence: packet too early for the first start");
+    while (cycle < strobe - 2) @(negedge clk);
     load_frame(0);
     start_frame();
+    if (frame_start != strobe) fail($sformatf("sequence started at %0d, not %0d", frame_start, strobe));
     fork
       for (int i = 1; i < chain_frames; i++) begin
         while (cycle < frame_start + chain_start[i] - 1) @(negedge clk);
@@ -1968,6 +2171,11 @@
             fail($sformatf("CLIP_COUNT of frame %0d of the sequence: %0d, model %0d", i - 1, data, chain[i - 1][31:0]));
           if (cycle >= frame_start + chain_fall[i] + 11)
             fail($sformatf("count of frame %0d was not read during the next frame", i - 1));
+          if (i == chain_frames - 1) begin
+            clear_count_ready("during the last frame of the sequence");
+            expect_count_ready("during the last frame of the sequence");
+            if (cycle >= frame_start + chain_fall[i] + 11) fail("count_ready was not read before the last load");
+          end
         end
         if (i < chain_frames - 1) begin
           apply_registers($sformatf("next%0d.hex", i + 1));
@@ -1975,8 +2183,17 @@
             fail($sformatf("registers of frame %0d of the sequence written after its start", i + 1));
         end
       end
+      begin
+        while (ring_cycle < ready_first - 3) @(negedge ring_clk);
+        if (ready_first < next_packet_edge()) fail("STATUS read in the sequence meets another packet");
+        ring_schedule(NODE, 8'h02, REG_STATUS, 32'hFFFF_FFFF, ready_first, 8, ready_id);
+        ring_collect(ready_id, ready_first, 8'h02, 32'hFFFF_FFFF, ready_status, ready_data);
+        if (ready_status != DONE) fail($sformatf("STATUS read at F+12 of the first frame of the sequence: status %0d", ready_status));
+        check_ready_at(ready_data, ready_edge, "STATUS read at F+12 of the first frame of the sequence");
+      end
     join
     finish_frame("frames back to back", outcome);
+    expect_count_ready("after frames back to back");
     chain_frames = 0;
 
     // ring reset alone in mid-frame
@@ -1991,6 +2208,8 @@
     if (data !== previous)
       fail($sformatf("CLIP_COUNT %0d after a ring reset in mid-frame, the last count is %0d", data, previous));
     if (cycle >= frame_start + info[INFO_BUSY_FALL] + 11) fail("read after the ring reset came after the load");
+    expect_count_ready("count_ready after a ring reset in mid-frame");
+    if (cycle >= frame_start + info[INFO_BUSY_FALL] + 11) fail("STATUS read after the ring reset came after the load");
     finish_frame("frame across a ring reset", outcome);
 
     // main reset in mid-frame
@@ -2000,8 +2219,10 @@
     start_frame();
     while (cycle < frame_start + 200) @(negedge clk);
     expect_read(REG_CLIP_COUNT, previous, "CLIP_COUNT in mid-frame before a main reset");
+    clear_count_ready("in mid-frame before a main reset");
     main_reset_pulse(400.0);
     wait_main_ready();
+    expect_read(REG_STATUS, 32'h1 << ST_COUNT_READY, "first read after a main reset in mid-frame");
     expect_read(REG_CLIP_COUNT, 32'h0, "CLIP_COUNT after a main reset in mid-frame");
     #(2000.0);
     expect_read(REG_CLIP_COUNT, 32'h0, "CLIP_COUNT 2 us after a main reset in mid-frame");
@@ -2017,7 +2238,7 @@
     $readmemh({cases_root, "/params.hex"}, case_taps);
     reg_read(REG_ID, id_value);
     taps = id_value[11:8];
-    if (id_value !== (32'h4450_0002 | (taps << 8)))
+    if (id_value !== (32'h4450_0003 | (taps << 8)))
       fail($sformatf("ID reads %h", id_value));
     if (taps != case_taps[0]) begin
       $display("ERROR the design has TAPS = %0d but tests/cases were made for TAPS = %0d;", taps, case_taps[0]);
