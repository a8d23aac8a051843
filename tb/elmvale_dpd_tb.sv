// ============================================================
// elmvale_dpd_tb.sv  Self-checking top-level bench of elmvale_dpd
// ============================================================
`timescale 1ns/1ps

module elmvale_dpd_tb;

  // ------------------------------------------------------------
  // Constants
  // ------------------------------------------------------------

  // The ring clock starts at an odd phase so that its edges drift
  // across those of clk instead of repeating a short pattern.
  localparam real RING_PERIOD_NS = 52.083;
  localparam real RING_PHASE_NS  = 3.7171;
  localparam int  NODE           = 8'h10;
  localparam int  RING_DELAY     = 16;
  localparam int  PACKET_SPACING = 24;
  localparam int  NONE           = 32'hFFFFFFFF;
  localparam int  MAX_CYCLES     = 4096;

  localparam int  DONE    = 0;
  localparam int  BUSY    = 1;
  localparam int  REFUSED = 2;
  localparam int  FAILED  = 3;
  localparam int  LOST    = 15;

  localparam logic [15:0] REG_ID            = 16'h0000;
  localparam logic [15:0] REG_PRE_LEN       = 16'h0010;
  localparam logic [15:0] REG_DATA_LEN      = 16'h0014;
  localparam logic [15:0] REG_SEED          = 16'h0015;
  localparam logic [15:0] REG_STS_CFG       = 16'h0016;
  localparam logic [15:0] REG_TAP0          = 16'h0020;
  localparam logic [15:0] REG_CAPTURE       = 16'h0030;
  localparam logic [15:0] REG_UPDATE_CFG    = 16'h0031;
  localparam logic [15:0] REG_UPDATE_SCALE  = 16'h0032;
  localparam logic [15:0] REG_COMMAND       = 16'h0033;
  localparam logic [15:0] REG_STATUS        = 16'h0034;
  localparam logic [15:0] REG_PASS_CYCLES   = 16'h0035;
  localparam logic [15:0] REG_CLIP_COUNT    = 16'h0036;
  localparam logic [15:0] REG_CAP_ADDR      = 16'h0038;
  localparam logic [15:0] REG_CAP_DATA      = 16'h0039;
  localparam logic [15:0] REG_STORE_ADDR    = 16'h003A;
  localparam logic [15:0] REG_STORE_DATA_LO = 16'h003B;
  localparam logic [15:0] REG_STORE_DATA_HI = 16'h003C;
  localparam logic [15:0] REG_W             = 16'h1000;
  localparam logic [15:0] REG_G             = 16'h2000;

  localparam int COMMAND_PASS   = 1;
  localparam int COMMAND_COMMIT = 2;
  localparam int COMMAND_LOAD   = 3;
  localparam int COMMAND_SAVE   = 4;

  localparam int ST_CAPTURE_ARMED    = 1;
  localparam int ST_CAPTURE_VALID    = 3;
  localparam int ST_PASS_RUNNING     = 4;
  localparam int ST_TRANSFER_RUNNING = 5;
  localparam int ST_COMMIT_WAITING   = 6;
  localparam int ST_REFUSED          = 8;
  localparam int ST_MODEM_UNDERRUN   = 9;
  localparam int ST_STS_UNDERRUN     = 10;
  localparam int ST_PASS_DONE        = 11;
  localparam int ST_COUNT_READY      = 12;

  localparam logic [31:0] IDENTITY_ENTRY = 32'h0000_0400;

  // ------------------------------------------------------------
  // Design under test
  // ------------------------------------------------------------

  logic        clk           = 1'b0;
  logic        ring_clk      = 1'b0;
  logic        rst_n         = 1'b1;
  logic        ring_rst_n    = 1'b1;
  logic        modem_start   = 1'b0;
  logic        modem_valid   = 1'b0;
  logic [15:0] modem_data    = '0;
  logic        modem_ready;
  logic        modem_busy;
  logic        modem_error;
  logic        sec_valid     = 1'b0;
  logic [3:0]  sec_data      = '0;
  logic        sec_ready;
  logic [95:0] dac_i;
  logic [95:0] dac_q;
  logic [95:0] obs_i         = '0;
  logic [95:0] obs_q         = '0;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data  = '0;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic        test_mode     = 1'b0;
  logic        scan_en       = 1'b0;
  logic [15:0] scan_in       = '0;
  logic [15:0] scan_out;

  elmvale_dpd dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .modem_start    (modem_start),
    .modem_valid    (modem_valid),
    .modem_ready    (modem_ready),
    .modem_data     (modem_data),
    .modem_busy     (modem_busy),
    .modem_error    (modem_error),
    .sec_valid      (sec_valid),
    .sec_ready      (sec_ready),
    .sec_data       (sec_data),
    .dac_i          (dac_i),
    .dac_q          (dac_q),
    .obs_i          (obs_i),
    .obs_q          (obs_q),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ------------------------------------------------------------
  // Clocks and cycle counts
  // ------------------------------------------------------------

  real    period_ns      = 8.0128;
  bit     clk_paused     = 1'b0;
  longint cycle          = 0;
  longint ring_cycle     = 0;
  real    clk_edge_ns    = 0.0;
  real    ring_edge_ns   = 0.0;
  real    ring_period    = RING_PERIOD_NS;
  real    clk_period     = 8.0128;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.0128;
    forever begin
      #(period_ns / 2.0);
      if (clk || !clk_paused) clk = ~clk;
    end
  end

  initial begin
    #(RING_PHASE_NS);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  always @(posedge clk) begin
    if (cycle > 0 && $realtime - clk_edge_ns < 2.0 * period_ns) clk_period = $realtime - clk_edge_ns;
    clk_edge_ns = $realtime;
    cycle <= cycle + 1;
  end

  always @(posedge ring_clk) begin
    if (ring_cycle > 0) ring_period = $realtime - ring_edge_ns;
    ring_edge_ns = $realtime;
    ring_cycle <= ring_cycle + 1;
  end

  // ------------------------------------------------------------
  // Reporting
  // ------------------------------------------------------------

  string run           = "workload";
  string cases_root    = "tests/cases";
  string case_dir      = "";
  int    errors        = 0;
  int    ring_accesses = 0;
  int    taps          = 4;

  task automatic fail(input string message);
    errors++;
    if (errors <= 30)
      $display("ERROR %s: cycle %0d ring %0d at %0.3f ns: %s", run, cycle, ring_cycle, $realtime, message);
  endtask

  function automatic string case_file(input string name);
    return $sformatf("%s/%s", case_dir, name);
  endfunction

  // ------------------------------------------------------------
  // Reset pins
  // ------------------------------------------------------------

  // Internal reset assertion and release edges, for the monitors.
  longint main_fall_cycle     = 0;
  longint main_assert_edge    = 2;
  longint main_release_edge   = 64'h7FFF_FFFF_FFFF;
  longint ring_assert_edge    = 2;
  longint ring_release_edge   = 64'h7FFF_FFFF_FFFF;
  bit     main_checks_on      = 1'b0;
  bit     ring_checks_on      = 1'b0;
  bit     error_expected      = 1'b1;

  function automatic real edge_distance(input real t, input real last_edge, input real period);
    real phase;
    phase = t - last_edge;
    while (phase >= period) phase -= period;
    while (phase < 0.0) phase += period;
    return (phase < period - phase) ? phase : period - phase;
  endfunction

  // True when time t is well clear of the edges of both clocks.
  function automatic bit clear_time(input real t);
    return edge_distance(t, clk_edge_ns, clk_period) > 0.4
        && edge_distance(t, ring_edge_ns, ring_period) > 0.4;
  endfunction

  task automatic set_main_reset(input logic level);
    rst_n = level;
    if (!level) begin
      error_expected    = 1'b1;
      main_fall_cycle   = cycle;
      main_assert_edge  = cycle + 2;
      main_release_edge = 64'h7FFF_FFFF_FFFF;
      abort_frame();
    end else begin
      main_release_edge = cycle + 2;
    end
  endtask

  task automatic set_ring_reset(input logic level);
    ring_rst_n = level;
    if (!level) begin
      ring_assert_edge  = ring_cycle + 2;
      ring_release_edge = 64'h7FFF_FFFF_FFFF;
    end else begin
      ring_release_edge = ring_cycle + 2;
    end
  endtask

  // Waits for a moment at which a pulse of this length starts and ends
  // clear of both clocks, so that each synchronizer edge is predictable.
  task automatic wait_clear_pulse(input real length_ns);
    #(0.9);
    while (!clear_time($realtime) || !clear_time($realtime + length_ns)) #(0.9);
  endtask

  task automatic main_reset_pulse(input real length_ns);
    wait_clear_pulse(length_ns);
    set_main_reset(1'b0);
    #(length_ns);
    set_main_reset(1'b1);
  endtask

  task automatic ring_reset_pulse(input real length_ns);
    wait_clear_pulse(length_ns);
    set_ring_reset(1'b0);
    #(length_ns);
    set_ring_reset(1'b1);
  endtask

  task automatic both_reset_pulse(input real length_ns);
    wait_clear_pulse(length_ns);
    set_main_reset(1'b0);
    set_ring_reset(1'b0);
    #(length_ns);
    set_main_reset(1'b1);
    set_ring_reset(1'b1);
  endtask

  // Index of the last ring edge before time t.
  function automatic longint ring_edge_before(input real t);
    return ring_cycle + longint'($floor((t - ring_edge_ns) / ring_period));
  endfunction

  // A main reset pulse with a packet whose last byte arrives in the
  // first ring cycle after the node's reset indicator has caught up.
  task automatic main_reset_then_access(input real length_ns, input logic [7:0] op,
                                        input logic [15:0] address, input logic [31:0] data,
                                        output int status, output logic [31:0] rdata);
    longint first;
    int     id;
    wait_clear_pulse(length_ns);
    set_main_reset(1'b0);
    first = ring_edge_before($realtime + length_ns) + 3 - 7;
    if (first < ring_cycle + 2) fail("main reset too short for a packet timed to its release");
    ring_schedule(NODE, op, address, data, first, 8, id);
    #(length_ns);
    set_main_reset(1'b1);
    ring_collect(id, first, op, data, status, rdata);
  endtask

  // First edge at which a start strobe is accepted after the main reset.
  function automatic longint first_start_edge();
    return main_release_edge + 2;
  endfunction

  task automatic wait_main_ready();
    while (cycle < main_release_edge + 16) @(negedge clk);
  endtask

  // ------------------------------------------------------------
  // Frame expectations
  // ------------------------------------------------------------

  localparam int INFO_CYCLES      = 0;
  localparam int INFO_BUSY_FALL   = 1;
  localparam int INFO_ERROR_RISE  = 2;
  localparam int INFO_DAC_WORDS   = 3;
  localparam int INFO_OBS_WORDS   = 4;
  localparam int INFO_MODEM_GIVEN = 5;
  localparam int INFO_STS_GIVEN   = 6;
  localparam int INFO_SYMBOLS     = 7;
  localparam int INFO_SFD         = 8;
  localparam int INFO_DATA        = 9;
  localparam int INFO_STS         = 10;
  localparam int INFO_CAPTURE     = 11;
  localparam int INFO_MODEM_WORDS = 12;
  localparam int INFO_STS_WORDS   = 13;
  localparam int INFO_DAC_FIRST   = 14;
  localparam int INFO_CLIP_COUNT  = 15;
  localparam int INFO_CLIP_SECOND = 16;

  logic [31:0]  info         [0:31];
  logic [191:0] expected_a   [0:MAX_CYCLES-1];
  logic [191:0] expected_b   [0:MAX_CYCLES-1];
  logic [191:0] observation  [0:MAX_CYCLES-1];
  logic [191:0] seen         [0:MAX_CYCLES-1];
  logic [15:0]  modem_words  [0:MAX_CYCLES-1];
  logic [3:0]   sts_words    [0:MAX_CYCLES-1];
  logic [31:0]  symbols      [0:MAX_CYCLES-1];

  bit     frame_on        = 1'b0;
  bit     frame_alternate = 1'b0;
  longint frame_start     = 0;
  real    frame_start_ns  = 0.0;
  int     mismatches_a    = 0;
  int     mismatches_b    = 0;
  int     control_errors  = 0;
  int     lane_matches    = 0;
  int     active_cycles   = 0;
  bit     obs_on          = 1'b0;

  task automatic load_frame(input int index, input string dac_name = "");
    string prefix;
    prefix = $sformatf("frame%0d_", index);
    for (int i = 0; i < 32; i++) info[i] = '0;
    for (int i = 0; i < MAX_CYCLES; i++) begin
      expected_a[i]  = '0;
      expected_b[i]  = '0;
      observation[i] = '0;
      modem_words[i] = '0;
      sts_words[i]   = '0;
      symbols[i]     = '0;
    end
    $readmemh(case_file({prefix, "info.hex"}), info);
    if (dac_name == "") $readmemh(case_file({prefix, "dac.hex"}), expected_a);
    if (info[INFO_OBS_WORDS] != 0) $readmemh(case_file({prefix, "obs.hex"}), observation);
    $readmemh(case_file({prefix, "modem.hex"}), modem_words);
    $readmemh(case_file({prefix, "sts.hex"}), sts_words);
    if (info[INFO_SYMBOLS] != 0) $readmemh(case_file({prefix, "symbols.hex"}), symbols);
    frame_alternate = 1'b0;
  endtask

  // Two whole-frame outcomes, for a commit that meets a frame start.
  task automatic load_alternatives(input int index, input string name_a, input string name_b);
    load_frame(index, "alternatives");
    $readmemh(case_file($sformatf("frame%0d_dac_%s.hex", index, name_a)), expected_a);
    $readmemh(case_file($sformatf("frame%0d_dac_%s.hex", index, name_b)), expected_b);
    frame_alternate = 1'b1;
  endtask

  function automatic logic [191:0] expected_word(input bit second);
    longint index;
    index = cycle - frame_start - 10;
    if (!frame_on) return '0;
    return expected_at(index, second);
  endfunction

  // The DAC files leave out leading and trailing zero words.
  function automatic logic [191:0] expected_at(input longint index, input bit second);
    index -= info[INFO_DAC_FIRST];
    if (index < 0 || index >= info[INFO_DAC_WORDS]) return '0;
    return second ? expected_b[index] : expected_a[index];
  endfunction

  // ------------------------------------------------------------
  // DAC and control monitor
  // ------------------------------------------------------------

  bit dac_checks_on      = 1'b0;
  int idle_errors        = 0;
  int reset_ready_errors = 0;

  // Frames started back to back, as edges after the first start
  int     chain_frames = 0;
  longint chain_start  [0:7];
  longint chain_fall   [0:7];

  function automatic bit chain_busy(input longint offset);
    for (int i = 0; i < chain_frames; i++)
      if (offset > chain_start[i] && offset < chain_fall[i]) return 1'b1;
    return 1'b0;
  endfunction

  always @(negedge clk) begin
    logic [191:0] word;
    logic [191:0] want;
    longint       offset;
    bit           in_reset;
    bit           dac_defined;
    bit           busy_want;
    bit           error_want;

    word     = {dac_q, dac_i};
    offset   = cycle - frame_start;
    in_reset = cycle > main_assert_edge && cycle <= main_release_edge;

    // The internal reset clears the outputs right after the second
    // edge after the pin falls, so the DAC ports and both ready
    // outputs are judged from that edge on.
    dac_defined = cycle < main_fall_cycle || cycle >= main_assert_edge;

    if (frame_on && offset >= 0 && offset < MAX_CYCLES) seen[offset] = word;

    if (dac_checks_on && !frame_on && dac_defined) begin
      if (word !== '0) begin
        idle_errors++;
        if (idle_errors <= 3) fail($sformatf("DAC %h with no frame", word));
      end
    end

    if (dac_checks_on && frame_on && dac_defined) begin
      want = expected_word(1'b0);
      if (word !== want) begin
        mismatches_a++;
        if (!frame_alternate && mismatches_a <= 5)
          fail($sformatf("DAC word %0d of the frame: dac_q,dac_i %h, expected %h",
                         offset - 10, word, want));
      end
      if (frame_alternate && word !== expected_word(1'b1)) mismatches_b++;
      if (want != '0) begin
        active_cycles++;
        for (int j = 0; j < 8; j++)
          if (word[12 * j +: 12] === want[12 * j +: 12] && word[96 + 12 * j +: 12] === want[96 + 12 * j +: 12])
            lane_matches++;
      end
    end

    if (main_checks_on) begin
      if (cycle >= main_assert_edge && cycle <= main_release_edge) begin
        if (modem_ready !== 1'b0 || sec_ready !== 1'b0) begin
          reset_ready_errors++;
          if (reset_ready_errors <= 3)
            fail($sformatf("modem_ready %b sec_ready %b during main reset", modem_ready, sec_ready));
        end
      end
      if (in_reset) begin
        if (modem_busy !== 1'b1 || modem_error !== 1'b1)
          fail($sformatf("modem_busy %b modem_error %b during main reset", modem_busy, modem_error));
      end else if (cycle == main_release_edge + 1) begin
        if (modem_busy !== 1'b0) fail("modem_busy not low at the first edge after the main reset");
      end
      if (cycle > main_assert_edge && (modem_ready === 1'b1 || sec_ready === 1'b1) && modem_busy !== 1'b1)
        fail("modem_ready or sec_ready high while modem_busy is low");
      if (!frame_on && !in_reset && cycle > main_release_edge) begin
        if (modem_busy !== 1'b0) begin
          control_errors++;
          if (control_errors <= 3) fail("modem_busy high with no frame");
        end
        if (modem_error !== error_expected) begin
          control_errors++;
          if (control_errors <= 3) fail($sformatf("modem_error %b between frames, expected %b", modem_error, error_expected));
        end
      end
    end

    if (frame_on && offset >= 1 && offset <= info[INFO_BUSY_FALL] + 4 && !in_reset) begin
      busy_want  = chain_frames == 0 ? offset < info[INFO_BUSY_FALL] : chain_busy(offset);
      error_want = info[INFO_ERROR_RISE] != NONE && offset >= info[INFO_ERROR_RISE];
      if (modem_busy !== busy_want) begin
        control_errors++;
        if (control_errors <= 3)
          fail($sformatf("modem_busy %b at start edge +%0d, expected %b", modem_busy, offset, busy_want));
      end
      if (modem_error !== error_want) begin
        control_errors++;
        if (control_errors <= 3)
          fail($sformatf("modem_error %b at start edge +%0d, expected %b", modem_error, offset, error_want));
      end
    end
  end

  // ------------------------------------------------------------
  // Expected count_ready
  // ------------------------------------------------------------

  // STATUS.count_ready after each edge. It is set where CLIP_COUNT loads,
  // 11 edges after every fall of modem_busy, and cleared by the main
  // reset and by a write of 1 that does not meet the load.
  bit     count_ready      = 1'b0;
  bit     busy_before      = 1'b1;
  longint count_load_edge  = -1;
  longint count_clear_edge = -1;
  longint ready_event_edge = -1;
  bit     ready_history    [0:1023];

  always @(negedge clk) begin
    bit in_reset;
    bit load;

    in_reset = cycle >= main_assert_edge && cycle <= main_release_edge;
    if (!in_reset && busy_before && modem_busy === 1'b0) count_load_edge = cycle + 11;
    busy_before = modem_busy !== 1'b0;

    load        = cycle == count_load_edge;
    count_ready = load || (count_ready && cycle != count_clear_edge);
    if (in_reset) begin
      count_ready     = 1'b0;
      count_load_edge = -1;
    end
    if (load || in_reset) ready_event_edge = cycle;
    ready_history[cycle % 1024] = count_ready;
  end

  // ------------------------------------------------------------
  // Modem, security-block and feedback sources
  // ------------------------------------------------------------

  bit modem_source_on   = 1'b0;
  bit sec_source_on     = 1'b0;
  bit modem_seen_busy   = 1'b0;
  bit sec_seen_busy     = 1'b0;
  bit modem_taken       = 1'b0;
  bit sec_taken         = 1'b0;
  int modem_index       = 0;
  int sts_index         = 0;
  int modem_given       = 0;
  int sts_given         = 0;
  int modem_withdrawn   = 0;
  int sts_withdrawn     = 0;

  always @(negedge clk) begin
    longint edge_index;

    if (modem_taken) modem_index++;
    if (sec_taken) sts_index++;
    if (modem_busy === 1'b1) modem_seen_busy = modem_source_on;
    if (modem_busy === 1'b1) sec_seen_busy = sec_source_on;

    // Both sources drop a pending word when modem_busy falls.
    if (modem_source_on && modem_seen_busy && modem_busy !== 1'b1) begin
      if (modem_valid) modem_withdrawn++;
      modem_source_on = 1'b0;
    end
    if (sec_source_on && sec_seen_busy && modem_busy !== 1'b1) begin
      if (sec_valid) sts_withdrawn++;
      sec_source_on = 1'b0;
    end

    modem_valid = modem_source_on && modem_seen_busy && modem_index < modem_given;
    modem_data  = modem_valid ? modem_words[modem_index] : 16'h0;
    sec_valid   = sec_source_on && sec_seen_busy && sts_index < sts_given;
    sec_data    = sec_valid ? sts_words[sts_index] : 4'h0;
    modem_taken = modem_valid && modem_ready === 1'b1;
    sec_taken   = sec_valid && sec_ready === 1'b1;

    edge_index = cycle + 1 - frame_start;
    if (obs_on && edge_index >= 0 && edge_index < info[INFO_OBS_WORDS]) begin
      {obs_q, obs_i} = observation[edge_index];
    end else begin
      obs_q = '0;
      obs_i = '0;
    end
  end

  // ------------------------------------------------------------
  // Frame control
  // ------------------------------------------------------------

  // Drives the strobe so that it is sampled at the next edge S.
  task automatic start_frame();
    @(negedge clk);
    frame_start     = cycle + 1;
    frame_start_ns  = clk_edge_ns + clk_period;
    mismatches_a    = 0;
    mismatches_b    = 0;
    control_errors  = 0;
    lane_matches    = 0;
    active_cycles   = 0;
    modem_index     = 0;
    sts_index       = 0;
    modem_given     = info[INFO_MODEM_GIVEN];
    sts_given       = info[INFO_STS_GIVEN];
    modem_seen_busy = 1'b0;
    sec_seen_busy   = 1'b0;
    modem_taken     = 1'b0;
    sec_taken       = 1'b0;
    modem_withdrawn = 0;
    sts_withdrawn   = 0;
    modem_source_on = 1'b1;
    sec_source_on   = 1'b1;
    for (int i = 0; i < MAX_CYCLES; i++) seen[i] = '0;
    frame_on        = 1'b1;
    obs_on          = 1'b1;
    modem_start     = 1'b1;
    @(negedge clk);
    modem_start     = 1'b0;
  endtask

  task automatic abort_frame();
    frame_on        = 1'b0;
    obs_on          = 1'b0;
  endtask

  function automatic longint frame_end_edge();
    return frame_start + info[INFO_BUSY_FALL] + 12;
  endfunction

  // Waits for the end of the frame and judges it; returns which
  // expectation matched (0 first, 1 second, -1 neither).
  task automatic finish_frame(input string what, output int outcome);
    while (cycle < frame_end_edge()) @(negedge clk);
    @(negedge clk);
    frame_on       = 1'b0;
    obs_on         = 1'b0;
    error_expected = info[INFO_ERROR_RISE] != NONE;
    outcome  = -1;
    if (mismatches_a == 0) outcome = 0;
    else if (frame_alternate && mismatches_b == 0) outcome = 1;
    if (frame_alternate && outcome < 0)
      fail($sformatf("%s: DAC matches neither table (%0d and %0d words differ)", what, mismatches_a, mismatches_b));
    else if (outcome < 0)
      fail($sformatf("%s: %0d DAC words differ from the model", what, mismatches_a));
    if (control_errors != 0)
      fail($sformatf("%s: %0d busy or error cycles differ", what, control_errors));
    check_clip_count(what, outcome);
  endtask

  // The count of a frame loads at the eleventh edge after its busy
  // fall, so it is read here, past that edge and before any other start.
  task automatic check_clip_count(input string what, input int outcome);
    logic [31:0] want;
    logic [31:0] data;
    want = frame_alternate && outcome == 1 ? info[INFO_CLIP_SECOND] : info[INFO_CLIP_COUNT];
    reg_read(REG_CLIP_COUNT, data);
    if (data !== want) fail($sformatf("%s: CLIP_COUNT %0d, model %0d", what, data, want));
  endtask

  task automatic run_frame(input int index, input string what);
    int outcome;
    load_frame(index);
    start_frame();
    finish_frame(what, outcome);
  endtask

  // ------------------------------------------------------------
  // Ring host
  // ------------------------------------------------------------

  // Slots by ring edge: what the host drives for that edge, and what
  // the node must forward RING_DELAY edges later.
  logic       slot_valid  [0:255];
  logic [7:0] slot_data   [0:255];
  int         slot_packet [0:255];
  int         slot_byte   [0:255];
  logic       slot_answer [0:255];

  logic [7:0]  packet_command [0:63];
  logic [31:0] packet_rdata   [0:63];
  int          packet_bytes   [0:63];
  bit          packet_lost    [0:63];
  int          packet_count   = 0;
  longint      last_packet    = -100;

  initial begin
    for (int i = 0; i < 256; i++) begin
      slot_valid[i]  = 1'b0;
      slot_data[i]   = '0;
      slot_packet[i] = -1;
      slot_byte[i]   = 0;
      slot_answer[i] = 1'b0;
    end
  end

  always @(negedge ring_clk) begin
    int slot;
    slot          = int'((ring_cycle + 1) & 255);
    ring_in_valid = slot_valid[slot];
    ring_in_data  = slot_valid[slot] ? slot_data[slot] : 8'h00;
  end

  int ring_errors = 0;

  always @(negedge ring_clk) begin
    longint source_edge;
    int     slot;
    int     id;
    bit     lost_zone;
    bit     grey;

    source_edge = ring_cycle - (RING_DELAY - 1);
    slot        = int'(source_edge & 255);
    id          = slot_packet[slot] & 63;
    grey        = ring_cycle >= ring_assert_edge && ring_cycle <= ring_assert_edge + 1;
    lost_zone   = ring_cycle >= ring_assert_edge && source_edge <= ring_release_edge;

    if (ring_checks_on && source_edge >= 0) begin
      if (lost_zone && !(grey && ring_out_valid === 1'b1)) begin
        if (ring_out_valid !== 1'b0 && !grey) begin
          ring_errors++;
          if (ring_errors <= 5) fail("ring_out_valid high for a byte lost in a ring reset");
        end
        if (slot_valid[slot] && slot_packet[slot] >= 0) packet_lost[id] = 1'b1;
      end else if (ring_out_valid !== slot_valid[slot]) begin
        ring_errors++;
        if (ring_errors <= 5)
          fail($sformatf("ring_out_valid %b, expected %b for the byte sent %0d ring cycles before",
                         ring_out_valid, slot_valid[slot], RING_DELAY));
        if (slot_valid[slot] && slot_packet[slot] >= 0) packet_lost[id] = 1'b1;
      end else if (slot_valid[slot]) begin
        if (slot_answer[slot] && (slot_byte[slot] == 1 || slot_byte[slot] >= 4)) begin
          if (slot_byte[slot] == 1) packet_command[id] = ring_out_data;
          else packet_rdata[id][8 * (slot_byte[slot] - 4) +: 8] = ring_out_data;
          packet_bytes[id]++;
        end else if (ring_out_data !== slot_data[slot]) begin
          ring_errors++;
          if (ring_errors <= 5)
            fail($sformatf("ring byte %0d of packet %0d forwarded as %h, sent %h",
                           slot_byte[slot], slot_packet[slot], ring_out_data, slot_data[slot]));
        end
      end
    end

    slot_valid[slot]  = 1'b0;
    slot_packet[slot] = -1;
    slot_answer[slot] = 1'b0;
  end

  // Schedules a packet from ring edge first_edge on; length below 8
  // sends a packet cut short.
  task automatic ring_schedule(input logic [7:0] node, input logic [7:0] command,
                               input logic [15:0] address, input logic [31:0] data,
                               input longint first_edge, input int length, output int id);
    logic [7:0] bytes [0:7];
    bit         answer;
    bytes[0] = node;
    bytes[1] = command;
    bytes[2] = address[7:0];
    bytes[3] = address[15:8];
    bytes[4] = data[7:0];
    bytes[5] = data[15:8];
    bytes[6] = data[23:16];
    bytes[7] = data[31:24];
    answer = node == NODE && (command[1:0] == 2'd1 || command[1:0] == 2'd2)
             && !command[2] && length == 8;
    id = packet_count;
    packet_count++;
    packet_command[id & 63] = '0;
    packet_rdata[id & 63]   = '0;
    packet_bytes[id & 63]   = 0;
    packet_lost[id & 63]    = 1'b0;
    for (int b = 0; b < length; b++) begin
      slot_valid[(first_edge + b) & 255]  = 1'b1;
      slot_data[(first_edge + b) & 255]   = bytes[b];
      slot_packet[(first_edge + b) & 255] = id;
      slot_byte[(first_edge + b) & 255]   = b;
      slot_answer[(first_edge + b) & 255] = answer;
    end
    if (first_edge > last_packet) last_packet = first_edge;
  endtask

  function automatic longint next_packet_edge();
    longint first;
    first = ring_cycle + 2;
    if (first < last_packet + PACKET_SPACING) first = last_packet + PACKET_SPACING;
    return first;
  endfunction

  // Waits for the answer of a packet that started at first_edge.
  task automatic ring_collect(input int id, input longint first_edge, input logic [7:0] command,
                              input logic [31:0] data, output int status, output logic [31:0] rdata);
    logic [7:0] answer;
    while (ring_cycle < first_edge + 7 + RING_DELAY - 1) @(negedge ring_clk);
    #(1.0);
    answer = packet_command[id & 63];
    rdata  = packet_rdata[id & 63];
    ring_accesses++;
    if (packet_lost[id & 63] || packet_bytes[id & 63] != 5) begin
      status = LOST;
      return;
    end
    status = answer[7:4];
    if (!answer[2]) fail($sformatf("packet %0d came back unanswered (byte 1 %h)", id, answer));
    if (answer[1:0] != command[1:0] || answer[3] != command[3])
      fail($sformatf("packet %0d answered with op or reserved bit changed (%h, sent %h)", id, answer, command));
    if (status > FAILED) fail($sformatf("packet %0d answered with undefined status %0d", id, status));
    if (command[1:0] == 2'd1 && status == DONE && rdata != data)
      fail($sformatf("write packet %0d came back with data %h, sent %h", id, rdata, data));
  endtask

  task automatic ring_access(input logic [1:0] op, input logic [15:0] address, input logic [31:0] data,
                             output int status, output logic [31:0] rdata);
    longint     first;
    int         id;
    logic [7:0] command;
    command = {6'b0, op};
    first   = next_packet_edge();
    ring_schedule(NODE, command, address, data, first, 8, id);
    ring_collect(id, first, command, data, status, rdata);
  endtask

  // Resends on busy, refused, failed or lost, and waits 1 us after a
  // refused answer.
  task automatic reg_access(input logic [1:0] op, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] rdata);
    int status;
    for (int tries = 0; tries < 8; tries++) begin
      ring_access(op, address, data, status, rdata);
      if (status == DONE) return;
      if (status == REFUSED) #(1000.0);
    end
    fail($sformatf("access op %0d to %h not done after 8 tries (last status %0d)", op, address, status));
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(2'd1, address, data, ignored);
  endtask

  // The data bytes of a read packet are replaced by the answer and
  // must act on nothing, so reads carry ones there unless told.
  task automatic reg_read(input logic [15:0] address, output logic [31:0] data,
                          input logic [31:0] fill = 32'hFFFF_FFFF);
    reg_access(2'd2, address, fill, data);
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] want, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== want) fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, want));
  endtask

  // Bit 12 is judged against the bench's own count_ready, so the read
  // must not meet a load or a reset.
  task automatic expect_status(input logic [31:0] mask, input logic [31:0] want, input string what);
    logic [31:0] data;
    longint      start;
    start = cycle;
    reg_read(REG_STATUS, data);
    want[ST_COUNT_READY] = count_ready;
    if (mask[ST_COUNT_READY] && ready_event_edge >= start)
      fail($sformatf("%s: count_ready loaded or reset during the STATUS read", what));
    if ((data & mask) !== (want & mask))
      fail($sformatf("%s: STATUS %h, expected %h under mask %h", what, data, want, mask));
  endtask

  task automatic wait_status(input int bit_index, input logic value, input real limit_us, input string what);
    logic [31:0] data;
    real         give_up;
    give_up = $realtime + limit_us * 1000.0;
    reg_read(REG_STATUS, data);
    while (data[bit_index] !== value && $realtime < give_up) begin
      #(1000.0);
      reg_read(REG_STATUS, data);
    end
    if (data[bit_index] !== value)
      fail($sformatf("%s: STATUS bit %0d not %b after %0.1f us (STATUS %h)", what, bit_index, value, limit_us, data));
  endtask

  // A refused request must leave STATUS.refused set; it is then cleared.
  task automatic expect_refused(input string what);
    logic [31:0] data;
    reg_read(REG_STATUS, data);
    if (!data[ST_REFUSED]) fail($sformatf("%s: not refused (STATUS %h)", what, data));
    reg_write(REG_STATUS, 32'h1 << ST_REFUSED);
  endtask

  task automatic expect_not_refused(input string what);
    expect_status(32'h1 << ST_REFUSED, 32'h0, what);
  endtask

  // Reads of STATUS leave its sticky flags alone, and a write of ones
  // clears just the flags that it names, here one at a time.
  task automatic check_sticky(input logic [31:0] flags, input string what);
    logic [31:0] data;
    logic [31:0] left;
    longint      start;
    flags[ST_COUNT_READY] = count_ready;
    left = flags;
    for (int i = 0; i < 2; i++) begin
      reg_read(REG_STATUS, data, 32'hFFFF_FFFF);
      if ((data & 32'h1F00) !== flags)
        fail($sformatf("%s: sticky flags %h after %0d reads, expected %h", what, data & 32'h1F00, i, flags));
    end
    for (int flag = 8; flag < 13; flag++) begin
      if (!flags[flag]) continue;
      start = cycle;
      reg_write(REG_STATUS, 32'h1 << flag);
      if (flag == ST_COUNT_READY) count_ready_cleared(start, what);
      left[flag] = 1'b0;
      reg_read(REG_STATUS, data, 32'hFFFF_FFFF);
      if ((data & 32'h1F00) !== left)
        fail($sformatf("%s: sticky flags %h after clearing bit %0d, expected %h", what, data & 32'h1F00, flag, left));
    end
  endtask

  // The bench expects count_ready clear after a write of 1. A load during
  // the write would leave the order unknown.
  task automatic count_ready_cleared(input longint start, input string what);
    if (ready_event_edge >= start) fail($sformatf("%s: count_ready loaded or reset during its clear", what));
    count_ready = 1'b0;
  endtask

  task automatic clear_count_ready(input string what);
    longint start;
    start = cycle;
    reg_write(REG_STATUS, 32'h1 << ST_COUNT_READY);
    count_ready_cleared(start, what);
  endtask

  task automatic expect_count_ready(input string what);
    expect_status(32'h1 << ST_COUNT_READY, 32'h0, what);
  endtask

  // A STATUS read performed at an edge returns count_ready as it was
  // before that edge.
  task automatic check_ready_at(input logic [31:0] data, input longint read_edge, input string what);
    bit want;
    if (cycle - read_edge >= 1000) begin
      fail($sformatf("%s: read judged too long after edge %0d", what, read_edge));
      return;
    end
    want = ready_history[(read_edge - 1) % 1024];
    if (data[ST_COUNT_READY] !== want)
      fail($sformatf("%s: STATUS %h at edge %0d, count_ready should be %b", what, data, read_edge, want));
  endtask

  task automatic command(input int code, input int target);
    reg_write(REG_COMMAND, code | (target << 8));
  endtask

  // ------------------------------------------------------------
  // Register scripts, tables, store and capture
  // ------------------------------------------------------------

  task automatic apply_registers(input string name);
    logic [47:0] script [0:255];
    for (int i = 0; i < 256; i++) script[i] = '1;
    $readmemh(case_file(name), script);
    for (int i = 0; i < 256 && script[i][47:32] != 16'hFFFF; i++)
      reg_write(script[i][47:32], script[i][31:0]);
  endtask

  task automatic check_table(input logic [15:0] base, input string name, input string what);
    logic [23:0] table_words [0:79];
    logic [31:0] data;
    int          wrong;
    wrong = 0;
    $readmemh(case_file(name), table_words);
    for (int a = 0; a < 16 * taps; a++) begin
      reg_read(base + 16'(a), data);
      if (data !== {8'h0, table_words[a]}) begin
        wrong++;
        if (wrong <= 4)
          fail($sformatf("%s: entry %0d (tap %0d bin %0d) reads %h, model %h",
                         what, a, a / 16, a % 16, data, table_words[a]));
      end
    end
    if (wrong > 4) fail($sformatf("%s: %0d entries differ from the model", what, wrong));
  endtask

  task automatic read_store_word(input int address, output logic [63:0] word);
    logic [31:0] low;
    logic [31:0] high;
    reg_write(REG_STORE_ADDR, address);
    reg_read(REG_STORE_DATA_LO, low);
    reg_read(REG_STORE_DATA_HI, high);
    word = {high, low};
  endtask

  task automatic check_store(input int store_set, input string name, input int line, input string what);
    logic [63:0] store_words [0:511];
    logic [63:0] word;
    int          wrong;
    wrong = 0;
    $readmemh(case_file(name), store_words);
    for (int w = 0; w < 6 * taps; w++) begin
      read_store_word(32 * store_set + w, word);
      if (word !== store_words[line + w]) begin
        wrong++;
        if (wrong <= 3)
          fail($sformatf("%s: store word %0d of set %0d reads %h, model %h",
                         what, w, store_set, word, store_words[line + w]));
      end
    end
  endtask

  task automatic check_capture(input string name, input int count, input string what);
    logic [43:0] picks [0:31];
    logic [31:0] data;
    $readmemh(case_file(name), picks);
    for (int i = 0; i < count; i++) begin
      reg_write(REG_CAP_ADDR, {19'h0, picks[i][40], picks[i][35:24]});
      reg_read(REG_CAP_DATA, data);
      if (data !== {8'h0, picks[i][23:0]})
        fail($sformatf("%s: %s sample %0d reads %h, model %h", what,
                       picks[i][40] ? "feedback" : "output", picks[i][35:24], data, picks[i][23:0]));
    end
  endtask

  // ------------------------------------------------------------
  // Update pass
  // ------------------------------------------------------------

  function automatic int pass_samples(input int delay);
    int n0;
    n0 = taps - 1 - delay;
    if (n0 < 0) n0 = 0;
    return 4096 - delay - n0;
  endfunction

  // Samples and warm-up steps, then the save and the commit. No pass
  // of the bench ends while a frame runs, so its commit never waits.
  function automatic longint pass_cycles(input int delay);
    return longint'(pass_samples(delay) + taps + 2) * (2 * taps + 8) + 6 * taps + 1;
  endfunction

  // start_edge is the edge at which the pass command was performed, if
  // known, and otherwise the pass is taken to start now.
  task automatic wait_pass(input int delay, input string what, input longint start_edge = -1);
    longint      started;
    longint      exact;
    logic [31:0] cycles;
    exact   = pass_cycles(delay);
    started = start_edge < 0 ? cycle : start_edge;
    while (cycle < started + exact - 400) @(negedge clk);
    wait_status(ST_PASS_DONE, 1'b1, real'(exact) * clk_period / 1000.0 * 0.2 + 20.0, what);
    expect_status((32'h1 << ST_PASS_RUNNING) | (32'h1 << ST_TRANSFER_RUNNING), 32'h0, what);
    reg_read(REG_PASS_CYCLES, cycles);
    if (cycles != exact)
      fail($sformatf("%s: PASS_CYCLES %0d, the specification gives %0d", what, cycles, exact));
    $display("NOTE %s: pass of %0d samples took %0d cycles", what, pass_samples(delay), cycles);
    check_sticky(32'h1 << ST_PASS_DONE, what);
  endtask

  // Reads held between clk edges, see held_reads
  localparam int HELD_READS = 16;

  longint      held_edge    [0:HELD_READS-1];
  logic [15:0] held_address [0:HELD_READS-1];
  logic [31:0] held_data    [0:HELD_READS-1];

  // The pass is started with clk held, so that its end X is known, and
  // STATUS is read at X + read_offset. The runs read it from X-2 to X+2,
  // where pass_running and transfer_running fall together after X and a
  // commit that finds the pipeline empty never shows as waiting.
  task automatic run_pass(input int delay, input int read_offset, input string what);
    logic [31:0] data;
    longint      performed;
    longint      first;
    int          id;
    int          status;
    bit          running;
    step_clk(0);
    held_access(2'd1, REG_COMMAND, COMMAND_PASS, performed, id, first);
    step_clk(3);
    clk_paused = 1'b0;
    ring_collect(id, first, 8'h01, COMMAND_PASS, status, data);
    if (status != DONE) fail($sformatf("%s: pass command status %0d", what, status));
    expect_status(32'h1 << ST_PASS_RUNNING, 32'h1 << ST_PASS_RUNNING, {what, " started"});

    held_edge[0]    = performed + 1 + pass_cycles(delay) + read_offset;
    held_address[0] = REG_STATUS;
    held_reads(1, what);
    running = read_offset <= 0;
    if (held_data[0][ST_COMMIT_WAITING] !== 1'b0 || held_data[0][ST_PASS_RUNNING] !== running
        || held_data[0][ST_TRANSFER_RUNNING] !== running)
      fail($sformatf("%s: STATUS %h at %s, expected pass_running and transfer_running %b and no commit waiting",
                     what, held_data[0], end_offset(read_offset), running));
    wait_pass(delay, what, performed);
  endtask

  task automatic capture_frame(input int index, input logic [31:0] capture, input string what);
    reg_write(REG_CAPTURE, capture);
    run_frame(index, what);
    wait_status(ST_CAPTURE_VALID, 1'b1, 10.0, {what, " capture"});
    expect_status(32'h1E, 32'h1 << ST_CAPTURE_VALID, {what, " capture"});
  endtask

  // ------------------------------------------------------------
  // Run: workload
  // ------------------------------------------------------------

  task automatic print_window(input string name, input real from_ns, input real to_ns);
    $display("FIGURE %s_start_ns %0.1f", name, from_ns);
    $display("FIGURE %s_end_ns %0.1f", name, to_ns);
  endtask

  function automatic real edge_time(input longint offset);
    return frame_start_ns + real'(offset) * clk_period;
  endfunction

  task automatic measure_latency(output int latency, output int spread);
    int lowest;
    int highest;
    int found;
    int first;
    int length;
    bit nonzero;
    bit match;
    lowest  = 1000;
    highest = -1;
    for (int s = 0; s < info[INFO_SYMBOLS]; s++) begin
      first  = symbols[s][31:16];
      length = symbols[s][15:0];
      nonzero = 1'b0;
      for (int t = first; t < first + length; t++) if (expected_at(t, 1'b0) != '0) nonzero = 1'b1;
      if (!nonzero) continue;
      found = -1;
      for (int lag = 0; lag <= 24 && found < 0; lag++) begin
        match = 1'b1;
        for (int t = first; t < first + length && match; t++)
          if (seen[t + 2 + lag] !== expected_at(t, 1'b0)) match = 1'b0;
        if (match) found = lag;
      end
      if (found < 0) begin
        fail($sformatf("symbol %0d (cycle %0d) found at no latency up to 24 cycles", s, first));
      end else begin
        if (found < lowest) lowest = found;
        if (found > highest) highest = found;
      end
    end
    latency = highest;
    spread  = highest - lowest;
  endtask

  task automatic run_workload();
    real idle_from;
    real idle_to;
    int  outcome;
    int  latency;
    int  spread;

    apply_registers("setup.hex");
    load_frame(0);

    #(1000.0);
    idle_from = $realtime;
    #(2000.0);
    idle_to = $realtime;

    reg_write(REG_CAPTURE, 3);
    start_frame();
    finish_frame("workload frame", outcome);

    print_window("idle", idle_from, idle_to);
    print_window("data", edge_time(2 + info[INFO_DATA] + 10), edge_time(2 + info[INFO_DATA] + 256 * info[INFO_MODEM_WORDS] - 2));
    print_window("full", edge_time(2 + info[INFO_STS] + 10), edge_time(2 + info[INFO_STS] + 8 + 510));

    measure_latency(latency, spread);
    $display("FIGURE samples_per_cycle %0.3f", active_cycles == 0 ? 0.0 : real'(lane_matches) / real'(active_cycles));
    $display("FIGURE symbol_latency_cycles %0d", latency);
    $display("FIGURE symbol_latency_spread_cycles %0d", spread);
    if (latency != 8 || spread != 0)
      fail($sformatf("symbol latency %0d with spread %0d, the specification gives 8 and 0", latency, spread));

    expect_status(32'h1FFF, 32'h1 << ST_CAPTURE_VALID, "after the workload frame");
    check_capture("capture0.hex", 12, "workload capture");
  endtask

  // ------------------------------------------------------------
  // Run: pass
  // ------------------------------------------------------------

  // A pass loads W from the active tables, so W entries written
  // before it must not reach its result.
  task automatic unsettle_working_table();
    logic [31:0] data;
    for (int a = 0; a < 16 * taps; a++) begin
      reg_read(REG_G + 16'(a), data);
      reg_write(REG_W + 16'(a), ~data & 32'hFF_FFFF);
    end
  endtask

  task automatic run_pass_test();
    apply_registers("setup.hex");
    for (int index = 0; index < 2; index++) begin
      capture_frame(index, 32'h0004_0003, $sformatf("pass frame %0d", index));
      check_capture($sformatf("capture%0d.hex", index), 6, $sformatf("capture %0d", index));
      unsettle_working_table();
      run_pass(3, index - 2, $sformatf("pass %0d", index + 1));
      check_table(REG_W, $sformatf("table%0d.hex", index + 1), $sformatf("W after pass %0d", index + 1));
      check_table(REG_G, $sformatf("table%0d.hex", index + 1), $sformatf("G after pass %0d", index + 1));
    end
    check_store(2, "store2.hex", 0, "set saved by pass 2");
  endtask

  // ------------------------------------------------------------
  // Run: delay
  // ------------------------------------------------------------

  task automatic run_delay();
    apply_registers("setup.hex");
    capture_frame(0, 32'h0028_0001, "delay frame 0");
    run_pass(0, 0, "pass at d = 0");
    check_table(REG_W, "table1.hex", "W after the pass at d = 0");
    check_table(REG_G, "table1.hex", "G after the pass at d = 0");

    apply_registers("regs1.hex");
    capture_frame(1, 32'h0000_0002, "delay frame 1");
    run_pass(255, 1, "pass at d = 255");
    check_table(REG_W, "table2.hex", "W after the pass at d = 255");
    check_table(REG_G, "table2.hex", "G after the pass at d = 255");
  endtask

  // ------------------------------------------------------------
  // Run: collisions
  // ------------------------------------------------------------

  // Issues a request that must be refused, and checks that it was.
  task automatic refused_write(input logic [15:0] address, input logic [31:0] data, input string what);
    reg_write(address, data);
    expect_refused(what);
  endtask

  task automatic refused_read(input logic [15:0] address, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== 32'h0) fail($sformatf("%s: refused read returned %h, not 0", what, data));
    expect_refused(what);
  endtask

  task automatic run_collisions();
    logic [31:0] sweep [0:2];
    logic [23:0] trained [0:79];
    logic [31:0] data;
    int          outcome;
    int          counts [0:1];
    longint      first;
    int          id;
    int          status;
    real         delta;
    real         strobe_ns;
    real         last_byte_ns;
    string       what;

    apply_registers("setup.hex");

    // no capture yet
    command(COMMAND_PASS, 0);
    expect_refused("pass with no valid capture");

    // count_ready set and cleared at one edge
    for (int offset = 11; offset <= 12; offset++) begin
      what = $sformatf("count_ready cleared %0d edges after the busy fall", offset);
      clear_ready_at_fall(offset - 11, offset, what);
      expect_count_ready(what);
    end

    // armed capture
    reg_write(REG_CAPTURE, 3);
    refused_write(REG_CAPTURE, 3, "capture arm while armed");
    command(COMMAND_PASS, 0);
    expect_refused("pass while a capture is armed");
    refused_read(REG_CAP_DATA, "CAP_DATA while a capture is armed");

    // writing capture
    load_frame(0);
    start_frame();
    while (cycle < frame_start + 10 + info[INFO_STS]) @(negedge clk);
    command(COMMAND_PASS, 0);
    reg_write(REG_CAPTURE, 3);
    reg_read(REG_CAP_DATA, data);
    if (data !== 32'h0) fail($sformatf("CAP_DATA while writing returned %h", data));
    finish_frame("frame with the capture", outcome);
    expect_status(32'h1 << ST_REFUSED, 32'h1 << ST_REFUSED, "pass, arm and read while the capture writes");
    reg_write(REG_STATUS, 32'h1 << ST_REFUSED);
    expect_status(32'h11E, 32'h1 << ST_CAPTURE_VALID, "capture after refused requests");

    // pass holds W and the banks
    reg_write(REG_W + 5, 32'h0012_3456);
    expect_read(REG_W + 5, 32'h0012_3456, "W write while free");
    command(COMMAND_PASS, 0);
    expect_status((32'h1 << ST_PASS_RUNNING) | (32'h1 << ST_REFUSED), 32'h1 << ST_PASS_RUNNING, "pass accepted");
    refused_write(REG_W + 7, 32'h0055_0AA0, "W write during a pass");
    command(COMMAND_COMMIT, 0);
    expect_refused("commit during a pass");
    command(COMMAND_LOAD, 1);
    expect_refused("load during a pass");
    command(COMMAND_SAVE, 1);
    expect_refused("save during a pass");
    refused_write(REG_CAPTURE, 3, "capture arm during a pass");
    command(COMMAND_PASS, 0);
    expect_refused("pass start during a pass");
    refused_read(REG_CAP_DATA, "CAP_DATA during a pass");
    refused_read(REG_STORE_DATA_LO, "STORE_DATA_LO during a pass");
    reg_read(REG_W + 7, data);
    expect_read(REG_G + 0, IDENTITY_ENTRY, "G during a pass");
    expect_read(REG_G + 16, 32'h0, "G during a pass");
    expect_not_refused("W and G reads during a pass");

    // a frame may run during the pass
    run_frame(1, "frame during the pass");
    wait_pass(3, "pass with collisions");
    check_table(REG_W, "table1.hex", "W after the pass with refused requests");
    check_table(REG_G, "table1.hex", "G after the pass with refused requests");

    // commit waiting for the end of a frame
    $readmemh(case_file("sweep.hex"), sweep);
    $readmemh(case_file("table1.hex"), trained);
    apply_registers("regs3.hex");
    apply_registers("regs2.hex");
    load_frame(2);
    start_frame();
    while (cycle < frame_start + 4) @(negedge clk);
    command(COMMAND_COMMIT, 0);
    expect_status((32'h1 << ST_COMMIT_WAITING) | (32'h1 << ST_REFUSED), 32'h1 << ST_COMMIT_WAITING,
                  "commit during a frame waits");
    refused_write(REG_W + 3, 32'h0000_0777, "W write while a commit waits");
    command(COMMAND_LOAD, 2);
    expect_refused("load while a commit waits");
    command(COMMAND_SAVE, 2);
    expect_refused("save while a commit waits");
    command(COMMAND_COMMIT, 0);
    expect_refused("second commit while one waits");
    refused_read(REG_STORE_DATA_LO, "STORE_DATA_LO while a commit waits");
    expect_read(REG_G + 16'(sweep[0]), {8'h0, trained[sweep[0]]}, "G before the waiting commit");
    finish_frame("frame against a waiting commit", outcome);
    wait_status(ST_COMMIT_WAITING, 1'b0, 5.0, "commit after the frame");
    expect_read(REG_G + 16'(sweep[0]), sweep[2], "G after the waiting commit");

    // commit against frame start, swept across the start edge
    apply_registers("regs1.hex");
    load_alternatives(3, "x", "y");
    counts[0] = 0;
    counts[1] = 0;
    for (int step = 0; step < 24; step++) begin
      logic [31:0] value;
      value = step % 2 == 0 ? sweep[1] : sweep[2];
      reg_write(REG_W + 16'(sweep[0]), value);
      first = next_packet_edge();
      ring_schedule(NODE, 8'h01, REG_COMMAND, COMMAND_COMMIT, first, 8, id);
      while (ring_cycle < first + 2) @(negedge ring_clk);
      last_byte_ns = ring_edge_ns + 5.0 * ring_period;
      delta = -150.0 + 25.0 * real'(step);
      #(last_byte_ns + delta - clk_period - $realtime);
      fork
        start_frame();
        ring_collect(id, first, 8'h01, COMMAND_COMMIT, status, data);
      join
      strobe_ns = frame_start_ns;
      if (status != DONE) fail($sformatf("commit packet of sweep step %0d status %0d", step, status));
      finish_frame($sformatf("commit sweep step %0d", step), outcome);
      if (outcome >= 0) begin
        // outcome 0 is the x table and 1 the y table
        bit new_table;
        new_table = (outcome == 0) == (step % 2 == 0);
        counts[new_table]++;
        if (strobe_ns < last_byte_ns && new_table)
          fail($sformatf("sweep step %0d: start before the commit arrived used the new table", step));
        if (strobe_ns > last_byte_ns + 5.0 * ring_period && !new_table)
          fail($sformatf("sweep step %0d: start after the commit used the old table", step));
      end
      wait_status(ST_COMMIT_WAITING, 1'b0, 5.0, "commit after a sweep frame");
      expect_status((32'h1 << ST_TRANSFER_RUNNING) | (32'h1 << ST_REFUSED), 32'h0, "sweep step");
    end
    $display("NOTE commit sweep: %0d frames with the old table, %0d with the new", counts[0], counts[1]);
    if (counts[0] == 0 || counts[1] == 0) fail("commit sweep did not cross the start edge");
    check_table(REG_W, "table_final.hex", "W after the collisions");
    check_table(REG_G, "table_final.hex", "G after the collisions");

    check_commit_timing(sweep);
  endtask

  // ------------------------------------------------------------
  // Commit timing
  // ------------------------------------------------------------

  // The sweep entry of W and G and its two values, for which frame 3
  // gives the x and the y DAC words.
  int          sweep_entry;
  logic [31:0] sweep_x;
  logic [31:0] sweep_y;
  logic [31:0] active_value;

  // Writes the other value into W for a commit to copy, and loads frame 3
  // with the DAC words of the active table first.
  task automatic prepare_commit(output logic [31:0] next);
    next = active_value == sweep_x ? sweep_y : sweep_x;
    reg_write(REG_W + 16'(sweep_entry), next);
    if (active_value == sweep_x) load_alternatives(3, "x", "y");
    else load_alternatives(3, "y", "x");
  endtask

  task automatic commit_made(input logic [31:0] next, input string what);
    wait_status(ST_COMMIT_WAITING, 1'b0, 5.0, what);
    expect_status((32'h1 << ST_TRANSFER_RUNNING) | (32'h1 << ST_REFUSED), 32'h0, what);
    expect_read(REG_G + 16'(sweep_entry), next, what);
    active_value = next;
  endtask

  // A commit by COMMAND performed at edge P with no frame running, and a
  // start sampled at P + offset. A start at P or before runs on the old
  // table and keeps the commit waiting to the end of its frame.
  task automatic commit_against_start(input int offset);
    logic [31:0] next;
    logic [31:0] data;
    longint      first;
    longint      performed;
    longint      strobe;
    int          id;
    int          status;
    int          outcome;
    bit          waits;
    string       what;
    if (offset < 0) what = $sformatf("start sampled at P-%0d of a commit by COMMAND", -offset);
    else what = $sformatf("start sampled at P+%0d of a commit by COMMAND", offset);
    waits = offset <= 0;
    prepare_commit(next);
    wait_clear_pulse(0.0);
    first = next_packet_edge() + 20;
    if (edge_distance(request_time(first), clk_edge_ns, clk_period) < 1.0) first++;
    performed = perform_edge(first);
    strobe    = performed + offset;
    if (strobe < cycle + 4) fail($sformatf("%s: packet too early for its frame", what));
    ring_schedule(NODE, 8'h01, REG_COMMAND, COMMAND_COMMIT, first, 8, id);
    while (cycle < strobe - 2) @(negedge clk);
    start_frame();
    if (frame_start != strobe) fail($sformatf("%s: frame started at %0d, not %0d", what, frame_start, strobe));
    ring_collect(id, first, 8'h01, COMMAND_COMMIT, status, data);
    if (status != DONE) fail($sformatf("%s: commit status %0d", what, status));
    reg_read(REG_STATUS, data);
    if (cycle >= frame_start + info[INFO_BUSY_FALL]) fail($sformatf("%s: STATUS read after the frame", what));
    if (data[ST_COMMIT_WAITING] !== waits || data[ST_TRANSFER_RUNNING] !== waits)
      fail($sformatf("%s: STATUS %h during the frame, commit_waiting and transfer_running should be %b", what, data, waits));
    finish_frame(what, outcome);
    if (outcome >= 0 && outcome != !waits)
      fail($sformatf("%s: frame ran on the %s table", what, outcome == 0 ? "old" : "new"));
    commit_made(next, what);
  endtask

  // A commit by COMMAND made during a frame waits for the pipeline to
  // empty and is made at F+10. G or STATUS is read at F + offset. The
  // read at F+10 sees the cycle in which the commit is made, which no
  // longer counts as waiting but still as a transfer.
  task automatic read_after_waiting_commit(input int offset, input bit read_status);
    logic [31:0] next;
    logic [31:0] data;
    logic [15:0] address;
    longint      commit_first;
    longint      read_first;
    longint      commit_edge;
    longint      read_edge;
    longint      strobe;
    int          commit_id;
    int          read_id;
    int          status;
    int          outcome;
    bit          waits;
    bit          made;
    string       what;
    if (read_status) what = $sformatf("STATUS read at F+%0d after a commit during the frame", offset);
    else what = $sformatf("G read at F+%0d after a commit during the frame", offset);
    address = read_status ? REG_STATUS : REG_G + 16'(sweep_entry);
    waits   = offset <= 9;
    made    = offset >= 11;
    prepare_commit(next);
    wait_clear_pulse(0.0);
    commit_first = next_packet_edge() + 20;
    read_first   = commit_first + PACKET_SPACING;
    if (edge_distance(request_time(read_first), clk_edge_ns, clk_period) < 1.0) read_first++;
    read_edge   = perform_edge(read_first);
    commit_edge = perform_edge(commit_first);
    strobe      = read_edge - offset - info[INFO_BUSY_FALL];
    if (strobe < cycle + 4) fail($sformatf("%s: packets too early for their frame", what));
    if (commit_edge < strobe + 4 || commit_edge > strobe + info[INFO_BUSY_FALL] - 4)
      fail($sformatf("%s: commit not performed during the frame", what));
    ring_schedule(NODE, 8'h01, REG_COMMAND, COMMAND_COMMIT, commit_first, 8, commit_id);
    ring_schedule(NODE, 8'h02, address, 32'hFFFF_FFFF, read_first, 8, read_id);
    while (cycle < strobe - 2) @(negedge clk);
    start_frame();
    if (frame_start != strobe) fail($sformatf("%s: frame started at %0d, not %0d", what, frame_start, strobe));
    ring_collect(commit_id, commit_first, 8'h01, COMMAND_COMMIT, status, data);
    if (status != DONE) fail($sformatf("%s: commit status %0d", what, status));
    ring_collect(read_id, read_first, 8'h02, 32'hFFFF_FFFF, status, data);
    if (status != DONE) fail($sformatf("%s: read status %0d", what, status));
    finish_frame(what, outcome);
    if (outcome == 1) fail($sformatf("%s: the frame ran on the table of a commit made during it", what));
    if (read_status) begin
      if (data[ST_COMMIT_WAITING] !== waits || data[ST_TRANSFER_RUNNING] !== !made)
        fail($sformatf("%s: STATUS %h, expected commit_waiting %b and transfer_running %b", what, data, waits, !made));
    end else if (data !== (made ? next : active_value)) begin
      fail($sformatf("%s: G entry %0d reads %h, expected the %s value %h",
                     what, sweep_entry, data, made ? "new" : "old", made ? next : active_value));
    end
    commit_made(next, what);
  endtask

  // A commit by COMMAND waits during one frame, and a second frame starts
  // at F + offset of the first. Both frames are judged as one, with the
  // second on the old table (outcome 0) or on the new (outcome 1).
  task automatic commit_across_next_start(input int offset);
    logic [31:0] next;
    logic [31:0] data;
    longint      first;
    longint      strobe;
    int          words;
    int          fall;
    int          gap;
    int          id;
    int          status;
    int          outcome;
    string       what;
    what = $sformatf("start sampled at F+%0d behind a waiting commit", offset);
    prepare_commit(next);
    words = info[INFO_DAC_WORDS];
    fall  = info[INFO_BUSY_FALL];
    gap   = fall + offset;
    if (gap <= words || gap + words > MAX_CYCLES) fail($sformatf("%s: frames do not fit one after the other", what));
    for (int i = 0; i < words; i++) begin
      expected_a[gap + i] = expected_a[i];
      expected_b[gap + i] = expected_b[i];
      expected_b[i]       = expected_a[i];
    end
    info[INFO_DAC_WORDS] = gap + words;
    info[INFO_BUSY_FALL] = gap + fall;
    chain_frames   = 2;
    chain_start[0] = 0;
    chain_fall[0]  = fall;
    chain_start[1] = gap;
    chain_fall[1]  = gap + fall;

    wait_clear_pulse(0.0);
    first  = next_packet_edge() + 30;
    strobe = perform_edge(first) - fall / 2;
    if (strobe < cycle + 4) fail($sformatf("%s: packet too early for its frame", what));
    ring_schedule(NODE, 8'h01, REG_COMMAND, COMMAND_COMMIT, first, 8, id);
    while (cycle < strobe - 2) @(negedge clk);
    start_frame();
    if (frame_start != strobe) fail($sformatf("%s: frame started at %0d, not %0d", what, frame_start, strobe));
    while (cycle < frame_start + gap - 1) @(negedge clk);
    modem_start = 1'b1;
    @(negedge clk);
    modem_start = 1'b0;
    ring_collect(id, first, 8'h01, COMMAND_COMMIT, status, data);
    if (status != DONE) fail($sformatf("%s: commit status %0d", what, status));
    finish_frame(what, outcome);
    chain_frames = 0;
    if (outcome >= 0 && outcome != (offset >= 10))
      fail($sformatf("%s: second frame ran on the %s table", what, outcome == 0 ? "old" : "new"));
    commit_made(next, what);
  endtask

  task automatic check_commit_timing(input logic [31:0] sweep [0:2]);
    sweep_entry = sweep[0];
    sweep_x     = sweep[1];
    sweep_y     = sweep[2];
    reg_read(REG_G + 16'(sweep_entry), active_value);
    if (active_value !== sweep_x && active_value !== sweep_y)
      fail($sformatf("G entry %0d reads %h, neither sweep value", sweep_entry, active_value));

    for (int offset = -1; offset <= 2; offset++) commit_against_start(offset);
    for (int offset = 7; offset <= 14; offset++) begin
      read_after_waiting_commit(offset, 1'b0);
      read_after_waiting_commit(offset, 1'b1);
    end
    for (int offset = 8; offset <= 11; offset++) commit_across_next_start(offset);
  endtask

  // ------------------------------------------------------------
  // Run: main reset
  // ------------------------------------------------------------

  task automatic check_reset_values(input string what);
    logic [47:0] values [0:63];
    for (int i = 0; i < 64; i++) values[i] = '1;
    $readmemh(case_file("reset.hex"), values);
    for (int i = 0; i < 64 && values[i][47:32] != 16'hFFFF; i++)
      expect_read(values[i][47:32], values[i][31:0], what);
    expect_read(REG_W + 3, IDENTITY_ENTRY, what);
    expect_read(REG_W + 16 * taps - 1, 32'h0, what);
    expect_read(REG_G + 9, IDENTITY_ENTRY, what);
    expect_read(REG_G + 17, 32'h0, what);
  endtask

  // Packets back to back, one every eight ring cycles.
  logic [15:0] train_address [0:15];
  logic [31:0] train_data    [0:15];
  int          train_status  [0:15];
  longint      train_first   [0:15];

  task automatic ring_train(input int count, input longint first);
    int          ids [0:15];
    logic [31:0] ignored;
    for (int i = 0; i < count; i++) begin
      train_first[i] = first + 8 * i;
      ring_schedule(NODE, 8'h01, train_address[i], train_data[i], train_first[i], 8, ids[i]);
    end
    for (int i = 0; i < count; i++)
      ring_collect(ids[i], train_first[i], 8'h01, train_data[i], train_status[i], ignored);
  endtask

  task automatic run_reset_main();
    logic [47:0] fill [0:127];
    logic [31:0] data;
    longint      first;
    longint      strobe_edge;
    longint      ready_cycle;
    longint      read_edge;
    int          id;
    int          status;
    int          outcome;

    // Sources that hold back their words leave both ready outputs
    // requesting, which the reset must drop from its second edge on.
    // The mapper lowers modem_ready for a cycle after each cycle that
    // brought no word, so the pin falls in a cycle with both high.
    apply_registers("setup.hex");
    load_frame(0);
    start_frame();
    modem_given = 0;
    sts_given   = 0;
    while (cycle < frame_start + 100) @(negedge clk);
    while ((modem_ready !== 1'b1 || sec_ready !== 1'b1) && cycle < frame_start + 104) @(negedge clk);
    if (modem_ready !== 1'b1 || sec_ready !== 1'b1)
      fail($sformatf("modem_ready %b sec_ready %b in a preamble with no word given", modem_ready, sec_ready));
    ready_cycle = cycle;
    main_reset_pulse(400.0);
    if (main_fall_cycle != ready_cycle) fail("the reset pin did not fall in the cycle with both ready outputs high");
    wait_main_ready();

    // reset in mid-frame, then a start and an access at the first chance
    apply_registers("setup.hex");
    load_frame(0);
    start_frame();
    while (cycle < frame_start + 600) @(negedge clk);
    fork
      main_reset_then_access(400.0, 8'h01, REG_PRE_LEN, 32'h0000_0123, status, data);
      begin
        wait (rst_n === 1'b0);
        load_frame(1);
        wait (rst_n === 1'b1);
        strobe_edge = first_start_edge();
        while (cycle < strobe_edge - 2) @(negedge clk);
        start_frame();
        if (frame_start != strobe_edge) fail("missed the first start edge after the reset");
        finish_frame("frame at the first start after the reset", outcome);
      end
    join
    if (status != DONE) fail($sformatf("first access after the main reset: status %0d", status));
    expect_read(REG_PRE_LEN, 32'h123, "write at the first access after the reset");
    expect_status(32'h1FFF, 32'h0, "STATUS after the frame following a reset");
    apply_registers("setup.hex");
    run_frame(2, "clean frame after the reset");

    // STATUS read at the first chance after a reset in mid-frame
    clear_count_ready("before a reset in mid-frame");
    load_frame(2);
    start_frame();
    while (cycle < frame_start + 600) @(negedge clk);
    main_reset_then_access(400.0, 8'h02, REG_STATUS, 32'hFFFF_FFFF, status, data);
    if (status != DONE || data !== (32'h1 << ST_COUNT_READY))
      fail($sformatf("first STATUS read after a main reset in mid-frame: status %0d data %h, expected %h",
                     status, data, 32'h1 << ST_COUNT_READY));
    wait_main_ready();
    expect_read(REG_CLIP_COUNT, 32'h0, "CLIP_COUNT after a main reset, read after STATUS");
    apply_registers("setup.hex");

    // STATUS read performed before the drain's load. clk is held low
    // from the edge after the busy fall until the ring edge before the
    // request rises, so the read is performed before F+11 and must see
    // the reset value of count_ready.
    main_reset_pulse(400.0);
    while (cycle < main_release_edge + 2) @(negedge clk);
    clk_paused = 1'b1;
    first = next_packet_edge();
    if (edge_distance(request_time(first), clk_edge_ns, clk_period) < 1.0) first++;
    ring_schedule(NODE, 8'h02, REG_STATUS, 32'hFFFF_FFFF, first, 8, id);
    while (ring_cycle < first + 8) @(negedge ring_clk);
    clk_paused = 1'b0;
    @(negedge clk);
    read_edge = perform_edge(first);
    if (read_edge >= count_load_edge) fail("STATUS read with clk held after a main reset: performed after the load");
    ring_collect(id, first, 8'h02, 32'hFFFF_FFFF, status, data);
    if (status != DONE) fail($sformatf("STATUS read with clk held after a main reset: status %0d", status));
    check_ready_at(data, read_edge, "STATUS read with clk held after a main reset");
    wait_main_ready();
    expect_count_ready("count_ready after the drain's load, clk held after a main reset");
    apply_registers("setup.hex");

    // reset in mid-pass
    apply_registers("regs1.hex");
    capture_frame(3, 32'h0, "frame for the cut pass");
    command(COMMAND_PASS, 0);
    #(20000.0);
    expect_status(32'h1 << ST_PASS_RUNNING, 32'h1 << ST_PASS_RUNNING, "pass before the reset");
    main_reset_pulse(400.0);
    wait_main_ready();
    expect_status(32'h1FFF, 32'h0, "STATUS after a reset in mid-pass");
    check_reset_values("registers after a reset in mid-pass");

    // reset in mid-access, write and read
    for (int kind = 0; kind < 2; kind++) begin
      logic [7:0] op;
      op    = kind == 0 ? 8'h01 : 8'h02;
      first = next_packet_edge();
      ring_schedule(NODE, op, REG_W + 9, 32'h00AB_CDEF, first, 8, id);
      while (ring_cycle < first + 8) @(negedge ring_clk);
      fork
        main_reset_pulse(400.0);
        ring_collect(id, first, op, 32'h00AB_CDEF, status, data);
      join
      if (status != FAILED) fail($sformatf("access cut by a main reset: status %0d, expected failed", status));
      wait_main_ready();
      expect_read(REG_W + 9, IDENTITY_ENTRY, "W entry after an access cut by a reset");
    end

    // back-to-back writes during a reset, and across its release
    for (int i = 0; i < 6; i++) begin
      train_address[i] = REG_TAP0 + 16'(i);
      train_data[i]    = 32'h100 + i;
    end
    wait_clear_pulse(0.0);
    set_main_reset(1'b0);
    #(400.0);
    ring_train(6, next_packet_edge());
    for (int i = 0; i < 6; i++)
      if (train_status[i] != REFUSED)
        fail($sformatf("write %0d of a train during a reset: status %0d, expected refused", i, train_status[i]));
    wait_clear_pulse(0.0);
    set_main_reset(1'b1);
    wait_main_ready();
    for (int i = 0; i < 6; i++) expect_read(REG_TAP0 + 16'(i), 32'h0, "tap after refused writes");

    // The release falls after the last byte of the third packet.
    for (int i = 0; i < 6; i++) train_data[i] = 32'h200 + i;
    wait_clear_pulse(0.0);
    set_main_reset(1'b0);
    #(400.0);
    first = next_packet_edge();
    fork
      ring_train(6, first);
      begin
        while (ring_cycle < first + 8 * 2 + 7) @(negedge ring_clk);
        wait_clear_pulse(0.0);
        set_main_reset(1'b1);
      end
    join
    wait_main_ready();
    if (train_status[3] != DONE) fail($sformatf("first write after the release: status %0d", train_status[3]));
    for (int i = 0; i < 6; i++) begin
      logic [31:0] want;
      want = train_status[i] == DONE ? train_data[i] : 32'h0;
      if (i < 3 && train_status[i] != REFUSED)
        fail($sformatf("write %0d of a train before the release: status %0d", i, train_status[i]));
      if (train_status[i] == LOST) fail($sformatf("write %0d of a train was lost", i));
      expect_read(REG_TAP0 + 16'(i), want, $sformatf("tap %0d after a train with status %0d", i, train_status[i]));
    end

    // reset during a store save: the other sets keep their words
    $readmemh(case_file("fill.hex"), fill);
    for (int i = 0; i < 64; i++) begin
      reg_write(REG_W + 16'(fill[i][39:24]), fill[i][23:0]);
      if (i % 4 == 3) command(COMMAND_SAVE, fill[i][47:40]);
    end
    reg_write(REG_W + 1, 32'h0077_7777);
    first = next_packet_edge();
    ring_schedule(NODE, 8'h01, REG_COMMAND, COMMAND_SAVE | (9 << 8), first, 8, id);
    while (ring_cycle < first + 7) @(negedge ring_clk);
    #(3.0 * ring_period);
    fork
      main_reset_pulse(400.0);
      ring_collect(id, first, 8'h01, COMMAND_SAVE | (9 << 8), status, data);
    join
    wait_main_ready();
    for (int s = 0; s < 16; s++)
      if (s != 9) check_store(s, "store_all.hex", 6 * taps * s, $sformatf("set %0d after a reset during a save", s));
    report_cut_save();
  endtask

  // Tells how far the cut save went, from the old and new words of its set.
  task automatic report_cut_save();
    logic [63:0] old_words [0:511];
    logic [63:0] new_words [0:23];
    logic [63:0] word;
    int          counts [0:2];
    $readmemh(case_file("store_all.hex"), old_words);
    $readmemh(case_file("store_cut.hex"), new_words);
    counts = '{0, 0, 0};
    for (int w = 0; w < 6 * taps; w++) begin
      read_store_word(32 * 9 + w, word);
      if (word === new_words[w]) counts[1]++;
      else if (word === old_words[6 * taps * 9 + w]) counts[0]++;
      else counts[2]++;
    end
    $display("NOTE save cut by a reset: %0d words new, %0d old, %0d other", counts[1], counts[0], counts[2]);
    if (counts[0] == 6 * taps || counts[1] == 6 * taps) fail("the reset did not fall during the save");
  endtask

  // ------------------------------------------------------------
  // Run: ring reset
  // ------------------------------------------------------------

  // Every read carries the complement of the register in its data
  // bytes, after a write of another register, and must write nothing.
  task automatic check_register_reads();
    logic [47:0] fields   [0:63];
    logic [31:0] patterns [0:63];
    logic [31:0] values   [0:63];
    logic [31:0] data;
    logic [63:0] store_old;
    logic [63:0] store_new;
    logic [15:0] address;
    logic [31:0] mask;
    int          count;

    for (int i = 0; i < 64; i++) fields[i] = '1;
    $readmemh(case_file("registers.hex"), fields);
    $readmemh(case_file("patterns.hex"), patterns);
    count = 0;
    while (count < 64 && fields[count][47:32] != 16'hFFFF) count++;

    // RW registers, each bit both ways
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < count; i++) begin
        values[i] = round == 0 ? patterns[i] : ~patterns[i];
        reg_write(fields[i][47:32], values[i]);
      end
      for (int i = 0; i < count; i++) begin
        address = fields[i][47:32];
        mask    = fields[i][31:0];
        reg_write(fields[(i + 1) % count][47:32], values[(i + 1) % count]);
        for (int k = 0; k < 2; k++) begin
          reg_read(address, data, ~values[i]);
          if (data !== (values[i] & mask))
            fail($sformatf("register %h reads %h at read %0d, written %h under mask %h",
                           address, data, k, values[i], mask));
        end
      end
    end

    // working-table entries
    for (int i = 0; i < 3; i++) begin
      address = REG_W + 16'(i == 0 ? 0 : i == 1 ? 17 : 16 * taps - 1);
      reg_write(address, patterns[i] & 32'hFF_FFFF);
      for (int k = 0; k < 2; k++) begin
        reg_read(address, data, ~patterns[i]);
        if (data !== (patterns[i] & 32'hFF_FFFF))
          fail($sformatf("W entry %h reads %h at read %0d, written %h", address, data, k, patterns[i] & 32'hFF_FFFF));
      end
    end

    // command registers, read with a command in their data bytes
    reg_read(REG_CAPTURE, data, 32'h0000_0003);
    if (data !== 32'h0) fail($sformatf("CAPTURE reads %h, not 0", data));
    reg_read(REG_COMMAND, data, COMMAND_PASS);
    if (data !== 32'h0) fail($sformatf("COMMAND reads %h, not 0", data));
    reg_read(REG_COMMAND, data, COMMAND_COMMIT);
    expect_read(REG_G + 0, IDENTITY_ENTRY, "G entry after a read of COMMAND holding a commit");
    reg_read(REG_COMMAND, data, COMMAND_LOAD | (5 << 8));
    expect_read(REG_W + 0, patterns[0] & 32'hFF_FFFF, "W entry after a read of COMMAND holding a load");
    read_store_word(32 * 5, store_old);
    reg_read(REG_COMMAND, data, COMMAND_SAVE | (5 << 8));
    read_store_word(32 * 5, store_new);
    if (store_new !== store_old) fail("store word changed by a read of COMMAND holding a save");
    expect_status(32'h1FFF, 32'h0, "STATUS after reads of the command registers");

    main_reset_pulse(400.0);
    wait_main_ready();
  endtask

  task automatic run_reset_ring();
    logic [31:0] data;
    logic [31:0] previous;
    longint      first;
    int          id;
    int          status;
    int          performed;
    int          written;
    longint      read_first;
    int          read_id;

    check_register_reads();

    // packets that are only forwarded
    begin
      int ids [0:5];
      longint firsts [0:5];
      firsts[0] = next_packet_edge();
      ring_schedule(8'h11, 8'h01, REG_W + 3, 32'h00AA_AAAA, firsts[0], 8, ids[0]);
      firsts[1] = firsts[0] + 10;
      ring_schedule(NODE, 8'h05, REG_W + 3, 32'h00BB_BBBB, firsts[1], 8, ids[1]);
      firsts[2] = firsts[1] + 10;
      ring_schedule(NODE, 8'h00, REG_W + 3, 32'h00CC_CCCC, firsts[2], 8, ids[2]);
      firsts[3] = firsts[2] + 10;
      ring_schedule(NODE, 8'hF3, REG_W + 3, 32'h00DD_DDDD, firsts[3], 8, ids[3]);
      firsts[4] = firsts[3] + 10;
      ring_schedule(NODE, 8'h09, REG_W + 3, 32'h00EE_EEEE, firsts[4], 5, ids[4]);
      while (ring_cycle < firsts[4] + 30) @(negedge ring_clk);
      last_packet = firsts[4] + 8;
      expect_read(REG_W + 3, IDENTITY_ENTRY, "W entry after packets that must only be forwarded");
    end

    // back-to-back writes, each answered done or busy and resent if busy
    for (int i = 0; i < 4; i++) begin
      train_address[i] = REG_TAP0 + 16'(8 + i);
      train_data[i]    = 32'h150 + i;
    end
    ring_train(4, next_packet_edge());
    for (int i = 0; i < 4; i++) begin
      if (train_status[i] != DONE && train_status[i] != BUSY)
        fail($sformatf("write %0d of a back-to-back train: status %0d", i, train_status[i]));
      expect_read(REG_TAP0 + 16'(8 + i), train_status[i] == DONE ? train_data[i] : 32'h0,
                  $sformatf("tap %0d after a train with status %0d", 8 + i, train_status[i]));
      if (train_status[i] == BUSY) begin
        reg_write(train_address[i], train_data[i]);
        expect_read(train_address[i], train_data[i], "tap written again after busy");
      end
    end
    $display("NOTE back-to-back writes: statuses %0d %0d %0d %0d",
             train_status[0], train_status[1], train_status[2], train_status[3]);

    // With clk stopped no access completes: the first packet fails and
    // the next, back to back, finds the handshake busy.
    @(negedge clk);
    clk_paused = 1'b1;
    train_address[0] = REG_W + 10;
    train_data[0]    = 32'h0066_0010;
    train_address[1] = REG_W + 11;
    train_data[1]    = 32'h0066_0011;
    ring_train(2, next_packet_edge());
    clk_paused = 1'b0;
    if (train_status[0] != FAILED) fail($sformatf("write with clk stopped: status %0d, expected failed", train_status[0]));
    if (train_status[1] != BUSY) fail($sformatf("write behind it: status %0d, expected busy", train_status[1]));
    #(2000.0);
    expect_read(REG_W + 11, IDENTITY_ENTRY, "W entry of a write answered busy");
    expect_read(REG_W + 10, IDENTITY_ENTRY, "W entry of a write answered failed");

    // ring reset swept across a write, then a read at the first chance
    previous = IDENTITY_ENTRY;
    for (int offset = -3; offset <= 12; offset++) begin
      logic [31:0] value;
      value = 32'h0030_0000 + offset + 3;
      first = next_packet_edge();
      ring_schedule(NODE, 8'h01, REG_W + 7, value, first, 8, id);
      while (ring_cycle < first + 7 + offset - 1) @(negedge ring_clk);
      set_ring_reset(1'b0);
      #(7.0 * ring_period);
      @(negedge ring_clk);
      set_ring_reset(1'b1);
      read_first = ring_release_edge + 1;
      ring_schedule(NODE, 8'h02, REG_W + 7, 32'h0, read_first, 8, read_id);
      ring_collect(id, first, 8'h01, value, status, data);
      written = status;
      ring_collect(read_id, read_first, 8'h02, 32'h0, status, data);
      if (status != DONE) fail($sformatf("read at the first cycle after a ring reset: status %0d", status));
      if (written == DONE && data !== value) fail($sformatf("write answered done at offset %0d was not performed", offset));
      if (data !== value && data !== previous)
        fail($sformatf("ring reset at offset %0d: W reads %h, neither the write %h nor the old %h",
                       offset, data, value, previous));
      if (offset <= -1 && data === value) fail($sformatf("write cut short at offset %0d was performed", offset));
      if (offset >= 4 && data !== value) fail($sformatf("write complete before the ring reset at offset %0d was lost", offset));
      performed = data === value;
      $display("NOTE ring reset at offset %0d: write %0s", offset, performed ? "performed" : "not performed");
      previous = data;
    end

    // ring reset swept across a capture arm, which must act at most once
    for (int offset = -3; offset <= 12; offset++) begin
      // count_ready is cleared at even offsets, so both values meet a ring reset
      if (offset % 2 == 0) clear_count_ready($sformatf("before ring reset offset %0d", offset));
      first = next_packet_edge();
      ring_schedule(NODE, 8'h01, REG_CAPTURE, 32'h3, first, 8, id);
      while (ring_cycle < first + 7 + offset - 1) @(negedge ring_clk);
      set_ring_reset(1'b0);
      #(7.0 * ring_period);
      @(negedge ring_clk);
      set_ring_reset(1'b1);
      read_first = ring_release_edge + 1;
      ring_schedule(NODE, 8'h02, REG_STATUS, 32'h0, read_first, 8, read_id);
      ring_collect(id, first, 8'h01, 32'h3, status, data);
      written = status;
      ring_collect(read_id, read_first, 8'h02, 32'h0, status, data);
      if (status != DONE) fail($sformatf("STATUS read at the first cycle after a ring reset: status %0d", status));
      if (data[ST_COUNT_READY] !== count_ready)
        fail($sformatf("ring reset at offset %0d: STATUS %h, count_ready should have stayed %b", offset, data, count_ready));
      if (written == DONE && !data[ST_CAPTURE_ARMED])
        fail($sformatf("arm answered done at offset %0d was not performed", offset));
      if (data[ST_REFUSED]) fail($sformatf("capture arm at ring reset offset %0d acted twice", offset));
      if (offset <= -1 && data[ST_CAPTURE_ARMED]) fail($sformatf("arm cut short at offset %0d was performed", offset));
      if (offset >= 4 && !data[ST_CAPTURE_ARMED]) fail($sformatf("arm before the ring reset at offset %0d was lost", offset));
      main_reset_pulse(400.0);
      wait_main_ready();
    end
  endtask

  // ------------------------------------------------------------
  // Run: both resets
  // ------------------------------------------------------------

  task automatic run_reset_both();
    logic [31:0] data;
    longint      first;
    int          id;
    int          status;

    check_reset_values("registers after both resets from a random start");
    expect_status(32'h1FFF, 32'h0, "STATUS after both resets from a random start");

    // the first frame after a reset from a random start
    apply_registers("setup.hex");
    apply_registers("gains.hex");
    command(COMMAND_COMMIT, 0);
    wait_status(ST_TRANSFER_RUNNING, 1'b0, 5.0, "commit of the gains");
    run_frame(0, "first frame from a random start");
    main_reset_pulse(400.0);
    wait_main_ready();

    // each reset alone and both together, at the minimum length
    reg_write(REG_W + 4, 32'h0012_0034);
    main_reset_then_access(320.0, 8'h02, REG_W + 4, 32'h0, status, data);
    if (status != DONE || data !== IDENTITY_ENTRY)
      fail($sformatf("first read after a 320 ns main reset: status %0d data %h", status, data));

    reg_write(REG_W + 4, 32'h0012_0034);
    ring_reset_pulse(320.0);
    first = ring_release_edge + 1;
    ring_schedule(NODE, 8'h02, REG_W + 4, 32'h0, first, 8, id);
    ring_collect(id, first, 8'h02, 32'h0, status, data);
    if (status != DONE || data !== 32'h0012_0034)
      fail($sformatf("first read after a 320 ns ring reset: status %0d data %h", status, data));

    both_reset_pulse(320.0);
    first = ring_release_edge + 1;
    ring_schedule(NODE, 8'h02, REG_W + 4, 32'h0, first, 8, id);
    ring_collect(id, first, 8'h02, 32'h0, status, data);
    if (status != DONE || data !== IDENTITY_ENTRY)
      fail($sformatf("first read after both 320 ns resets: status %0d data %h", status, data));
    wait_main_ready();
    check_reset_values("registers after both 320 ns resets");

    // both resets swept across a write, one ring cycle a step
    for (int offset = -3; offset <= 12; offset++) begin
      logic [31:0] value;
      value = 32'h0044_0000 + offset + 3;
      first = next_packet_edge();
      ring_schedule(NODE, 8'h01, REG_W + 6, value, first, 8, id);
      while (ring_cycle < first + 6 + offset) @(negedge ring_clk);
      both_reset_pulse(320.0);
      ring_collect(id, first, 8'h01, value, status, data);
      if (status == BUSY) fail($sformatf("write with both resets at offset %0d came back busy", offset));
      wait_main_ready();
      while (ring_cycle < ring_release_edge) @(negedge ring_clk);
      expect_read(REG_W + 6, IDENTITY_ENTRY, $sformatf("W entry after both resets at offset %0d", offset));
    end

    // main reset swept across a write, two clk cycles a step
    for (int step = 0; step < 32; step++) begin
      logic [31:0] value;
      real         delay_ns;
      value = 32'h0055_0000 + step;
      first = next_packet_edge();
      ring_schedule(NODE, 8'h01, REG_W + 8, value, first, 8, id);
      while (ring_cycle < first + 5) @(negedge ring_clk);
      delay_ns = 2.0 * clk_period * real'(step);
      #(delay_ns);
      fork
        main_reset_pulse(320.0);
        ring_collect(id, first, 8'h01, value, status, data);
      join
      if (status == BUSY || status == LOST)
        fail($sformatf("write with a main reset %0.1f ns after its sixth byte: status %0d", delay_ns, status));
      wait_main_ready();
      expect_read(REG_W + 8, IDENTITY_ENTRY, $sformatf("W entry after a main reset in step %0d", step));
    end
  endtask

  // ------------------------------------------------------------
  // Run: underrun
  // ------------------------------------------------------------

  task automatic run_underrun();
    int outcome;
    logic [31:0] data;
    string       what;
    apply_registers("setup.hex");

    apply_registers("regs0.hex");
    run_frame(0, "modem underrun");
    if (modem_error !== 1'b1) fail("modem_error low after a modem underrun");
    if (sts_withdrawn == 0) fail("no STS word was pending at the modem underrun");
    expect_status(32'h17FF, 32'h1 << ST_MODEM_UNDERRUN, "after a modem underrun");

    apply_registers("regs1.hex");
    run_frame(1, "STS underrun");
    if (modem_error !== 1'b1) fail("modem_error low after an STS underrun");
    expect_status(32'h17FF, (32'h1 << ST_MODEM_UNDERRUN) | (32'h1 << ST_STS_UNDERRUN), "after an STS underrun");
    if (modem_withdrawn == 0) fail("no modem word was pending at the STS underrun");

    // a pass with no valid capture adds the refused flag
    command(COMMAND_PASS, 0);
    check_sticky((32'h1 << ST_REFUSED) | (32'h1 << ST_MODEM_UNDERRUN) | (32'h1 << ST_STS_UNDERRUN),
                 "underrun and refused flags");
    expect_status(32'h17FF, 32'h0, "underrun flags cleared");

    // clean frame, with a strobe during it that must be ignored
    apply_registers("regs2.hex");
    load_frame(2);
    start_frame();
    while (cycle < frame_start + 300) @(negedge clk);
    modem_start = 1'b1;
    @(negedge clk);
    modem_start = 1'b0;
    finish_frame("clean frame after underruns", outcome);
    expect_status(32'h17FF, 32'h0, "after a clean frame");

    apply_registers("regs3.hex");
    run_frame(3, "modem underrun at the first word");
    expect_status(32'h17FF, 32'h1 << ST_MODEM_UNDERRUN, "after an underrun at the first word");
    reg_write(REG_STATUS, 32'h1 << ST_MODEM_UNDERRUN);

    apply_registers("regs4.hex");
    run_frame(4, "clean frame after an underrun at the first word");
    expect_status(32'h17FF, 32'h0, "after the last clean frame");

    // count_ready at the load of a frame cut off by an underrun
    for (int offset = 11; offset <= 12; offset++) begin
      what = $sformatf("STATUS read %0d edges after the busy fall of an STS underrun", offset);
      apply_registers("regs1.hex");
      clear_count_ready(what);
      read_at_fall(1, REG_STATUS, offset, what, data);
      check_ready_at(data, frame_start + info[INFO_BUSY_FALL] + offset, what);
      reg_write(REG_STATUS, (32'h1 << ST_MODEM_UNDERRUN) | (32'h1 << ST_STS_UNDERRUN));
    end
  endtask

  // ------------------------------------------------------------
  // Run: saturation
  // ------------------------------------------------------------

  task automatic run_saturation();
    apply_registers("setup.hex");
    run_frame(0, "shaper saturation");
    apply_registers("gains.hex");
    command(COMMAND_COMMIT, 0);
    wait_status(ST_TRANSFER_RUNNING, 1'b0, 5.0, "commit of extreme gains");
    capture_frame(1, 32'h3, "lane saturation");
    run_pass(0, 2, "saturating pass");
    check_table(REG_W, "table1.hex", "W after a saturating pass");
    check_table(REG_G, "table1.hex", "G after a saturating pass");

    // every SFD code at every position
    for (int index = 2; index < 6; index++) begin
      apply_registers($sformatf("regs%0d.hex", index));
      run_frame(index, $sformatf("SFD codes, frame %0d", index));
    end

    // negative samples at the odd bin edges in every lane
    apply_registers("gains2.hex");
    command(COMMAND_COMMIT, 0);
    wait_status(ST_TRANSFER_RUNNING, 1'b0, 5.0, "commit of the bin-edge gains");
    for (int index = 6; index < 8; index++) begin
      apply_registers($sformatf("regs%0d.hex", index));
      run_frame(index, $sformatf("bin edges, frame %0d", index));
    end

    // samples in two lanes at a time, the others zero
    for (int index = 8; index < 12; index++) begin
      apply_registers($sformatf("regs%0d.hex", index));
      run_frame(index, $sformatf("two lanes, frame %0d", index));
    end
  endtask

  // ------------------------------------------------------------
  // Run: store
  // ------------------------------------------------------------

  task automatic run_store();
    logic [63:0] untouched [0:1];
    logic [63:0] word;
    logic [31:0] data;
    logic [23:0] second [0:79];

    apply_registers("setup.hex");
    read_store_word(32 * 5 + 6 * taps, untouched[0]);
    read_store_word(32 * 5 + 31, untouched[1]);
    apply_registers("table_a.hex");
    command(COMMAND_SAVE, 5);
    expect_not_refused("save of set 5");
    check_store(5, "store5.hex", 0, "set 5");
    read_store_word(32 * 5 + 6 * taps, word);
    if (word !== untouched[0]) fail("save wrote beyond the 6*TAPS words of its set");
    read_store_word(32 * 5 + 31, word);
    if (word !== untouched[1]) fail("save wrote the last word of its region");

    apply_registers("table_b.hex");
    command(COMMAND_SAVE, 6);
    check_store(6, "store6.hex", 0, "set 6");

    command(COMMAND_LOAD, 5);
    check_table(REG_W, "table5.hex", "W after loading set 5");
    command(COMMAND_COMMIT, 0);
    check_table(REG_G, "table5.hex", "G after committing set 5");
    run_frame(0, "frame with the committed set");

    command(COMMAND_LOAD, 6);
    command(COMMAND_COMMIT, 0);
    check_table(REG_G, "table6.hex", "G after committing set 6");

    // the high half follows the last low read
    reg_write(REG_STORE_ADDR, 32 * 6 + 2);
    reg_read(REG_STORE_DATA_LO, data);
    reg_write(REG_STORE_ADDR, 32 * 5 + 3);
    reg_read(REG_STORE_DATA_HI, data);
    begin
      logic [63:0] set6 [0:23];
      $readmemh(case_file("store6.hex"), set6);
      if (data !== set6[2][63:32]) fail($sformatf("STORE_DATA_HI %h does not follow the last low read", data));
      reg_read(REG_STORE_DATA_HI, data);
      if (data !== set6[2][63:32]) fail("a second STORE_DATA_HI read changed");
    end
    expect_not_refused("store reads");

    check_w_reads();
  endtask

  // ------------------------------------------------------------
  // Accesses with clk held
  // ------------------------------------------------------------

  // Gives clk a number of edges and holds it low after the last.
  task automatic step_clk(input longint edges);
    longint target;
    target     = cycle + edges;
    clk_paused = 1'b0;
    while (cycle < target) @(negedge clk);
    clk_paused = 1'b1;
  endtask

  // With clk held low, sends an access and gives clk three edges once
  // its request is up, so that the access is performed at the third. The
  // request is down again on return, and the acknowledge drops within the
  // next three edges of clk.
  task automatic held_access(input logic [1:0] op, input logic [15:0] address, input logic [31:0] data,
                             output longint performed, output int id, output longint first);
    first = next_packet_edge();
    ring_schedule(NODE, {6'b0, op}, address, data, first, 8, id);
    while (ring_cycle < first + 11) @(negedge ring_clk);
    step_clk(3);
    performed = cycle;
    while (ring_cycle < first + 14) @(negedge ring_clk);
  endtask

  // Reads held_address[i] at edge held_edge[i], with clk held between the
  // reads, and lets clk run again. Reads must be six edges apart, which
  // is the shortest handshake.
  task automatic held_reads(input int count, input string what);
    int     ids    [0:HELD_READS-1];
    longint firsts [0:HELD_READS-1];
    longint performed;
    int     status;
    for (int i = 0; i < count; i++) begin
      if (held_edge[i] < cycle + 6)
        fail($sformatf("%s: read %0d at edge %0d comes within six edges of the access before it", what, i, held_edge[i]));
      step_clk(held_edge[i] - 3 - cycle);
      held_access(2'd2, held_address[i], 32'hFFFF_FFFF, performed, ids[i], firsts[i]);
      if (performed != held_edge[i])
        fail($sformatf("%s: read %0d performed at edge %0d, not %0d", what, i, performed, held_edge[i]));
    end
    step_clk(3);
    clk_paused = 1'b0;
    for (int i = 0; i < count; i++) begin
      ring_collect(ids[i], firsts[i], 8'h02, 32'hFFFF_FFFF, status, held_data[i]);
      if (status != DONE) fail($sformatf("%s: read %0d status %0d", what, i, status));
    end
  endtask

  // A command performed at edge P with clk held, then the reads of
  // held_reads at P + held_edge[i].
  task automatic command_then_reads(input logic [31:0] code, input int count, input string what);
    logic [31:0] data;
    longint      performed;
    longint      first;
    int          id;
    int          status;
    step_clk(0);
    held_access(2'd1, REG_COMMAND, code, performed, id, first);
    for (int i = 0; i < count; i++) held_edge[i] += performed;
    held_reads(count, what);
    ring_collect(id, first, 8'h01, code, status, data);
    if (status != DONE) fail($sformatf("%s: command status %0d", what, status));
  endtask

  // ------------------------------------------------------------
  // W reads during transfers
  // ------------------------------------------------------------

  localparam int SET_A    = 11;
  localparam int SET_B    = 12;
  localparam int SET_PASS = 13;

  // Every entry of both tables differs from every other in its low byte.
  function automatic logic [23:0] w_value(input int entry, input int variant);
    logic [31:0] mixed;
    mixed = 32'(entry + 1) * 32'h9E37_79B1 + 32'(variant) * 32'h7F4A_7C15;
    return {mixed[31:16], variant[0], entry[6:0]};
  endfunction

  function automatic logic [63:0] stream_word(input int variant, input int word);
    logic [63:0] value;
    logic [23:0] entry_value;
    int          position;
    for (int b = 0; b < 64; b++) begin
      position    = 64 * word + b;
      entry_value = w_value(position / 24, variant);
      value[b]    = entry_value[position % 24];
    end
    return value;
  endfunction

  task automatic write_w_table(input int variant);
    for (int a = 0; a < 16 * taps; a++) reg_write(REG_W + 16'(a), {8'h0, w_value(a, variant)});
  endtask

  task automatic check_w_table(input int variant, input string what);
    int wrong;
    logic [31:0] data;
    wrong = 0;
    for (int a = 0; a < 16 * taps; a++) begin
      reg_read(REG_W + 16'(a), data);
      if (data !== {8'h0, w_value(a, variant)}) begin
        wrong++;
        if (wrong <= 4) fail($sformatf("%s: W entry %0d reads %h, expected %h", what, a, data, w_value(a, variant)));
      end
    end
    if (wrong > 4) fail($sformatf("%s: %0d entries differ", what, wrong));
  endtask

  task automatic check_stream(input int store_set, input int variant, input string what);
    logic [63:0] word;
    int          wrong;
    wrong = 0;
    for (int w = 0; w < 6 * taps; w++) begin
      read_store_word(32 * store_set + w, word);
      if (word !== stream_word(variant, w)) begin
        wrong++;
        if (wrong <= 3)
          fail($sformatf("%s: store word %0d of set %0d reads %h, expected %h", what, w, store_set, word, stream_word(variant, w)));
      end
    end
  endtask

  // The SFD and eight STS units with every shaper tap 0, so that the
  // DAC words are 0 whatever the tables hold and no case file is needed.
  task automatic run_silent_frame(input string what);
    int outcome;
    for (int t = 0; t < 16; t++) reg_write(REG_TAP0 + 16'(t), 32'h0);
    reg_write(REG_PRE_LEN, 32'h0);
    reg_write(REG_DATA_LEN, 32'h0);
    reg_write(REG_STS_CFG, 32'h8);
    for (int i = 0; i < 32; i++) info[i] = '0;
    for (int i = 0; i < MAX_CYCLES; i++) begin
      expected_a[i]  = '0;
      expected_b[i]  = '0;
      observation[i] = '0;
      modem_words[i] = '0;
      sts_words[i]   = '0;
      symbols[i]     = '0;
    end
    info[INFO_BUSY_FALL]  = 31 * 8 + 128 * 8 + 2;
    info[INFO_ERROR_RISE] = NONE;
    info[INFO_STS_GIVEN]  = 128 * 8;
    frame_alternate       = 1'b0;
    start_frame();
    finish_frame(what, outcome);
  endtask

  function automatic string end_offset(input longint offset);
    if (offset < 0) return $sformatf("X-%0d", -offset);
    return $sformatf("X+%0d", offset);
  endfunction

  // Reads of one kind of transfer, and those that were wrong.
  int w_reads_done;
  int w_reads_wrong;

  task automatic w_read_wrong(input string message);
    w_reads_wrong++;
    if (w_reads_wrong <= 4) fail(message);
  endtask

  task automatic w_reads_summary(input string what);
    $display("NOTE %s: %0d reads, %0d wrong", what, w_reads_done, w_reads_wrong);
    if (w_reads_wrong > 4) fail($sformatf("%s: %0d of %0d reads wrong", what, w_reads_wrong, w_reads_done));
    w_reads_done  = 0;
    w_reads_wrong = 0;
  endtask

  // The reads after a command start six edges after it, the shortest
  // handshake, and each command is repeated with the reads one edge later.
  task automatic w_reads_in_saves();
    string what;
    int    count;
    int    entry;
    for (int offset = 0; offset < 6; offset++) begin
      what  = $sformatf("save by COMMAND, reads from edge P+%0d", 6 + offset);
      count = 0;
      for (int e = 6 + offset; e <= 6 * taps + 6; e += 6) begin
        held_edge[count]    = e;
        held_address[count] = REG_W + 16'((e * 29 + 11) % (16 * taps));
        count++;
      end
      command_then_reads(COMMAND_SAVE | (SET_A << 8), count, what);
      for (int i = 0; i < count; i++) begin
        entry = held_address[i] - REG_W;
        w_reads_done++;
        if (held_data[i] !== {8'h0, w_value(entry, 0)})
          w_read_wrong($sformatf("%s: W entry %0d reads %h at edge P+%0d, expected %h",
                                 what, entry, held_data[i], 6 + offset + 6 * i, w_value(entry, 0)));
      end
    end
    w_reads_summary("W reads during saves by COMMAND");
    check_stream(SET_A, 0, "set saved by COMMAND with W reads");
  endtask

  // Loads alternate between two sets. A read returns the old or the new
  // value of the entry.
  task automatic w_reads_in_loads();
    string what;
    int    count;
    int    entry;
    int    variant;
    int    target;
    write_w_table(1);
    command(COMMAND_SAVE, SET_B);
    variant = 1;
    for (int offset = 0; offset < 6; offset++) begin
      what   = $sformatf("load by COMMAND, reads from edge P+%0d", 6 + offset);
      target = variant == 1 ? SET_A : SET_B;
      count  = 0;
      for (int e = 6 + offset; e <= 6 * taps + 8; e += 6) begin
        held_edge[count]    = e;
        held_address[count] = REG_W + 16'((e * 37 + 5) % (16 * taps));
        count++;
      end
      command_then_reads(COMMAND_LOAD | (target << 8), count, what);
      for (int i = 0; i < count; i++) begin
        entry = held_address[i] - REG_W;
        w_reads_done++;
        if (held_data[i] !== {8'h0, w_value(entry, variant)} && held_data[i] !== {8'h0, w_value(entry, 1 - variant)})
          w_read_wrong($sformatf("%s: W entry %0d reads %h at edge P+%0d, neither the old %h nor the new %h",
                                 what, entry, held_data[i], 6 + offset + 6 * i,
                                 w_value(entry, variant), w_value(entry, 1 - variant)));
      end
      variant = 1 - variant;
    end
    w_reads_summary("W reads during loads by COMMAND");
    check_w_table(variant, "W after the loads with reads");
  endtask

  // W reads from 6*TAPS+6 edges before the pass's end X to X, one pass
  // for each edge of six. The capture is of a silent frame, so the error
  // and every increment are 0 and W keeps the active table, table A,
  // through every pass.
  task automatic w_reads_in_passes();
    int          count;
    int          entry;
    int          delay;
    longint      pass_end;
    longint      edge_offset;
    logic [31:0] cycles;
    string       what;

    reg_write(REG_CAPTURE, 3);
    run_silent_frame("silent frame with a capture");
    wait_status(ST_CAPTURE_VALID, 1'b1, 10.0, "capture of the silent frame");

    for (int p = 0; p < 6; p++) begin
      delay    = taps - 1 + p;
      what     = $sformatf("pass at d = %0d with W reads", delay);
      pass_end = 1 + pass_cycles(delay);
      count    = 0;
      for (int e = p - (6 * taps + 6); e <= 0; e += 6) begin
        held_edge[count]    = pass_end + e;
        held_address[count] = REG_W + 16'(((e + 1024) * 29 + p) % (16 * taps));
        count++;
      end
      reg_write(REG_UPDATE_CFG, 2 | (delay << 8) | (SET_PASS << 16));
      command_then_reads(COMMAND_PASS, count, what);
      for (int i = 0; i < count; i++) begin
        edge_offset = p - (6 * taps + 6) + 6 * i;
        entry       = held_address[i] - REG_W;
        w_reads_done++;
        if (held_data[i] !== {8'h0, w_value(entry, 0)})
          w_read_wrong($sformatf("%s: W entry %0d reads %h at %s, expected %h",
                                 what, entry, held_data[i], end_offset(edge_offset), w_value(entry, 0)));
      end
      expect_status((32'h1 << ST_PASS_RUNNING) | (32'h1 << ST_TRANSFER_RUNNING) | (32'h1 << ST_COMMIT_WAITING)
                    | (32'h1 << ST_PASS_DONE), 32'h1 << ST_PASS_DONE, what);
      reg_read(REG_PASS_CYCLES, cycles);
      if (cycles != pass_cycles(delay))
        fail($sformatf("%s: PASS_CYCLES %0d, the specification gives %0d", what, cycles, pass_cycles(delay)));
      reg_write(REG_STATUS, 32'h1 << ST_PASS_DONE);
    end
    w_reads_summary("W reads during the saves of passes");
    check_w_table(0, "W after the passes with reads");
  endtask

  // A read of W returns the entry's whole value at every edge of a save
  // or load by COMMAND and of a pass's save.
  task automatic check_w_reads();
    $display("NOTE W reads at TAPS = %0d", taps);
    write_w_table(0);
    command(COMMAND_COMMIT, 0);
    wait_status(ST_TRANSFER_RUNNING, 1'b0, 5.0, "commit of table A");
    w_reads_in_saves();
    w_reads_in_loads();
    w_reads_in_passes();
  endtask

  // Runs at any TAPS, since it needs no case files.
  task automatic run_w_reads();
    check_w_reads();
  endtask

  // ------------------------------------------------------------
  // Run: clip count
  // ------------------------------------------------------------

  // The node loads the held access of a packet at ring edge first + 8
  // and raises its request at first + 9. The regs synchronize it in two
  // clk edges and perform the access at the third, where a read loads
  // the read-data register.
  function automatic real request_time(input longint first);
    return ring_edge_ns + real'(first + 9 - ring_cycle) * ring_period;
  endfunction

  function automatic longint perform_edge(input longint first);
    return cycle + longint'($floor((request_time(first) - clk_edge_ns) / clk_period)) + 3;
  endfunction

  // Reads a register at the edge offset edges after the busy fall of a
  // frame, which is started to suit the packet.
  task automatic read_at_fall(input int index, input logic [15:0] address, input int offset,
                              input string what, output logic [31:0] data);
    longint first;
    longint strobe;
    int     id;
    int     status;
    int     outcome;
    load_frame(index);
    wait_clear_pulse(0.0);
    first = next_packet_edge() + 60;
    if (edge_distance(request_time(first), clk_edge_ns, clk_period) < 1.0) first++;
    strobe = perform_edge(first) - offset - info[INFO_BUSY_FALL];
    if (strobe < cycle + 4) fail($sformatf("%s: packet too early for its frame", what));
    ring_schedule(NODE, 8'h02, address, 32'hFFFF_FFFF, first, 8, id);
    while (cycle < strobe - 2) @(negedge clk);
    start_frame();
    if (frame_start != strobe) fail($sformatf("%s: frame started at %0d, not %0d", what, frame_start, strobe));
    ring_collect(id, first, 8'h02, 32'hFFFF_FFFF, status, data);
    if (status != DONE) fail($sformatf("%s: read status %0d", what, status));
    finish_frame(what, outcome);
  endtask

  // Writes 1 to count_ready at the edge offset edges after the busy fall
  // of a frame, timed as read_at_fall times its read. The packet goes as
  // far ahead as the frame needs, which the 256 ring slots limit.
  task automatic clear_ready_at_fall(input int index, input int offset, input string what);
    logic [31:0] data;
    longint      first;
    longint      strobe;
    int          id;
    int          status;
    int          outcome;
    load_frame(index);
    wait_clear_pulse(0.0);
    first = next_packet_edge() + 8 + longint'(real'(info[INFO_BUSY_FALL] + offset) * clk_period / ring_period);
    if (edge_distance(request_time(first), clk_edge_ns, clk_period) < 1.0) first++;
    if (first > ring_cycle + 220) fail($sformatf("%s: frame too long for the ring slots", what));
    strobe = perform_edge(first) - offset - info[INFO_BUSY_FALL];
    if (strobe < cycle + 4) fail($sformatf("%s: packet too early for its frame", what));
    count_clear_edge = perform_edge(first);
    ring_schedule(NODE, 8'h01, REG_STATUS, 32'h1 << ST_COUNT_READY, first, 8, id);
    while (cycle < strobe - 2) @(negedge clk);
    start_frame();
    if (frame_start != strobe) fail($sformatf("%s: frame started at %0d, not %0d", what, frame_start, strobe));
    ring_collect(id, first, 8'h01, 32'h1 << ST_COUNT_READY, status, data);
    if (status != DONE) fail($sformatf("%s: write status %0d", what, status));
    finish_frame(what, outcome);
  endtask

  task automatic run_clip_count();
    logic [31:0] data;
    logic [31:0] previous;
    string       what;

    apply_registers("setup.hex");
    run_frame(0, "shaper limits under identity gains");

    // count_ready at the load of a count of 0
    for (int offset = 11; offset <= 12; offset++) begin
      what = $sformatf("STATUS read %0d edges after the busy fall of a frame with no clip", offset);
      clear_count_ready(what);
      read_at_fall(0, REG_STATUS, offset, what, data);
      check_ready_at(data, frame_start + info[INFO_BUSY_FALL] + offset, what);
    end

    apply_registers("gains.hex");
    command(COMMAND_COMMIT, 0);
    wait_status(ST_TRANSFER_RUNNING, 1'b0, 5.0, "commit of the clipping gains");
    apply_registers("regs1.hex");
    run_frame(1, "clips from the first word to the drain tail");
    apply_registers("regs2.hex");
    run_frame(2, "STS underrun with clips after the cut");
    expect_status(32'h17FF, 32'h1 << ST_STS_UNDERRUN, "after the clipping STS underrun");
    reg_write(REG_STATUS, 32'h1 << ST_STS_UNDERRUN);

    // The STATUS reads at the busy fall confirm the access timing that
    // places the CLIP_COUNT reads at the load edge and the one after.
    apply_registers("regs3.hex");
    clear_count_ready("before the STATUS read at the busy fall");
    read_at_fall(3, REG_STATUS, 0, "STATUS read at the busy fall", data);
    if (data[0] !== 1'b1) fail($sformatf("STATUS %h read at the busy fall edge, frame_active should be 1", data));
    check_ready_at(data, frame_start + info[INFO_BUSY_FALL], "STATUS read at the busy fall");
    apply_registers("regs4.hex");
    clear_count_ready("before the STATUS read after the busy fall");
    read_at_fall(4, REG_STATUS, 1, "STATUS read after the busy fall", data);
    if (data[0] !== 1'b0) fail($sformatf("STATUS %h read an edge after the busy fall, frame_active should be 0", data));
    check_ready_at(data, frame_start + info[INFO_BUSY_FALL] + 1, "STATUS read after the busy fall");

    previous = info[INFO_CLIP_COUNT];
    apply_registers("regs5.hex");
    read_at_fall(5, REG_CLIP_COUNT, 11, "CLIP_COUNT read at its load edge", data);
    if (data !== previous)
      fail($sformatf("CLIP_COUNT read at its load edge: %0d, the count before the load is %0d", data, previous));
    apply_registers("regs6.hex");
    read_at_fall(6, REG_CLIP_COUNT, 12, "CLIP_COUNT read an edge after its load", data);
    if (data !== info[INFO_CLIP_COUNT])
      fail($sformatf("CLIP_COUNT read an edge after its load: %0d, the new count is %0d", data, info[INFO_CLIP_COUNT]));

    // count_ready read at its load edge and the edges either side
    for (int offset = 10; offset <= 12; offset++) begin
      what = $sformatf("STATUS read %0d edges after the busy fall", offset);
      apply_registers($sformatf("regs%0d.hex", offset - 7));
      clear_count_ready(what);
      read_at_fall(offset - 7, REG_STATUS, offset, what, data);
      check_ready_at(data, frame_start + info[INFO_BUSY_FALL] + offset, what);
    end
  endtask

  // ------------------------------------------------------------
  // Run: clip sequence
  // ------------------------------------------------------------

  task automatic run_clip_sequence();
    logic [95:0] chain [0:7];
    logic [31:0] data;
    logic [31:0] previous;
    int          outcome;
    logic [31:0] ready_data;
    longint      ready_first;
    longint      ready_edge;
    longint      strobe;
    int          ready_id;
    int          ready_status;

    apply_registers("setup.hex");
    apply_registers("gains.hex");
    command(COMMAND_COMMIT, 0);
    wait_status(ST_TRANSFER_RUNNING, 1'b0, 5.0, "commit of the clipping gains");

    // Each count is read during the next frame, whose registers are
    // written during the frame before it.
    apply_registers("regs0.hex");
    for (int i = 0; i < 8; i++) chain[i] = '1;
    $readmemh(case_file("chain.hex"), chain);
    chain_frames = 0;
    while (chain_frames < 8 && chain[chain_frames] !== '1) begin
      chain_start[chain_frames] = chain[chain_frames][95:64];
      chain_fall[chain_frames]  = chain[chain_frames][63:32];
      chain_frames++;
    end

    // The first start suits a STATUS read at F+12 of the first frame,
    // whose F is the start edge of the second.
    clear_count_ready("before frames back to back");
    wait_clear_pulse(0.0);
    ready_first = next_packet_edge() + 100;
    if (edge_distance(request_time(ready_first), clk_edge_ns, clk_period) < 1.0) ready_first++;
    ready_edge = perform_edge(ready_first);
    strobe     = ready_edge - 12 - chain_fall[0];
    if (strobe < cycle + 4) fail("STATUS read in the sequence: packet too early for the first start");
    while (cycle < strobe - 2) @(negedge clk);
    load_frame(0);
    start_frame();
    if (frame_start != strobe) fail($sformatf("sequence started at %0d, not %0d", frame_start, strobe));
    fork
      for (int i = 1; i < chain_frames; i++) begin
        while (cycle < frame_start + chain_start[i] - 1) @(negedge clk);
        modem_start = 1'b1;
        @(negedge clk);
        modem_start = 1'b0;
      end
      for (int i = 0; i < chain_frames; i++) begin
        if (i > 0) begin
          while (cycle < frame_start + chain_fall[i - 1] + 12) @(negedge clk);
          reg_read(REG_CLIP_COUNT, data);
          if (data !== chain[i - 1][31:0])
            fail($sformatf("CLIP_COUNT of frame %0d of the sequence: %0d, model %0d", i - 1, data, chain[i - 1][31:0]));
          if (cycle >= frame_start + chain_fall[i] + 11)
            fail($sformatf("count of frame %0d was not read during the next frame", i - 1));
          if (i == chain_frames - 1) begin
            clear_count_ready("during the last frame of the sequence");
            expect_count_ready("during the last frame of the sequence");
            if (cycle >= frame_start + chain_fall[i] + 11) fail("count_ready was not read before the last load");
          end
        end
        if (i < chain_frames - 1) begin
          apply_registers($sformatf("next%0d.hex", i + 1));
          if (cycle >= frame_start + chain_start[i + 1])
            fail($sformatf("registers of frame %0d of the sequence written after its start", i + 1));
        end
      end
      begin
        while (ring_cycle < ready_first - 3) @(negedge ring_clk);
        if (ready_first < next_packet_edge()) fail("STATUS read in the sequence meets another packet");
        ring_schedule(NODE, 8'h02, REG_STATUS, 32'hFFFF_FFFF, ready_first, 8, ready_id);
        ring_collect(ready_id, ready_first, 8'h02, 32'hFFFF_FFFF, ready_status, ready_data);
        if (ready_status != DONE) fail($sformatf("STATUS read at F+12 of the first frame of the sequence: status %0d", ready_status));
        check_ready_at(ready_data, ready_edge, "STATUS read at F+12 of the first frame of the sequence");
      end
    join
    finish_frame("frames back to back", outcome);
    expect_count_ready("after frames back to back");
    chain_frames = 0;

    // ring reset alone in mid-frame
    previous = info[INFO_CLIP_COUNT];
    apply_registers("regs1.hex");
    load_frame(1);
    start_frame();
    while (cycle < frame_start + 60) @(negedge clk);
    ring_reset_pulse(400.0);
    while (ring_cycle <= ring_release_edge + 2) @(negedge ring_clk);
    reg_read(REG_CLIP_COUNT, data);
    if (data !== previous)
      fail($sformatf("CLIP_COUNT %0d after a ring reset in mid-frame, the last count is %0d", data, previous));
    if (cycle >= frame_start + info[INFO_BUSY_FALL] + 11) fail("read after the ring reset came after the load");
    expect_count_ready("count_ready after a ring reset in mid-frame");
    if (cycle >= frame_start + info[INFO_BUSY_FALL] + 11) fail("STATUS read after the ring reset came after the load");
    finish_frame("frame across a ring reset", outcome);

    // main reset in mid-frame
    previous = info[INFO_CLIP_COUNT];
    apply_registers("regs2.hex");
    load_frame(2);
    start_frame();
    while (cycle < frame_start + 200) @(negedge clk);
    expect_read(REG_CLIP_COUNT, previous, "CLIP_COUNT in mid-frame before a main reset");
    clear_count_ready("in mid-frame before a main reset");
    main_reset_pulse(400.0);
    wait_main_ready();
    expect_read(REG_STATUS, 32'h1 << ST_COUNT_READY, "first read after a main reset in mid-frame");
    expect_read(REG_CLIP_COUNT, 32'h0, "CLIP_COUNT after a main reset in mid-frame");
    #(2000.0);
    expect_read(REG_CLIP_COUNT, 32'h0, "CLIP_COUNT 2 us after a main reset in mid-frame");
  endtask

  // ------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------

  task automatic check_id();
    logic [31:0] id_value;
    logic [31:0] case_taps [0:0];
    reg_read(REG_ID, id_value);
    taps = id_value[11:8];
    if (id_value !== (32'h4450_0003 | (taps << 8)))
      fail($sformatf("ID reads %h", id_value));
    // The w_reads run needs no case files, so it runs at any TAPS.
    if (run == "w_reads") return;
    $readmemh({cases_root, "/params.hex"}, case_taps);
    if (taps != case_taps[0]) begin
      $display("ERROR the design has TAPS = %0d but tests/cases were made for TAPS = %0d;", taps, case_taps[0]);
      $display("ERROR regenerate them with model/make_cases.py for this value");
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  function automatic real watchdog_us(input string name);
    case (name)
      "workload":   return 200.0;
      "pass":       return 3000.0;
      "delay":      return 3000.0;
      "collisions": return 4000.0;
      "reset_main": return 5000.0;
      "saturation": return 2500.0;
      "store":      return 8000.0;
      "w_reads":    return 8000.0;
      default:      return 1500.0;
    endcase
  endfunction

  initial begin
    real initial_reset_ns;
    if (!$value$plusargs("test=%s", run)) run = "workload";
    if (!$value$plusargs("cases=%s", cases_root)) cases_root = "tests/cases";
    case_dir = {cases_root, "/", run};
    initial_reset_ns = run == "reset_both" ? 320.0 : 400.0;

    fork
      begin
        #(watchdog_us(run) * 1000.0);
        $display("ERROR %s: watchdog after %0.1f us", run, watchdog_us(run));
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    // The pins start high so that both internal resets see a falling
    // edge, which a two-state start would not give them. The main
    // checks start with the fall, since each one waits for the
    // internal reset to act, and the ring checks after the release.
    #(160.0);
    wait_clear_pulse(initial_reset_ns);
    set_main_reset(1'b0);
    set_ring_reset(1'b0);
    main_checks_on   = 1'b1;
    dac_checks_on    = 1'b1;
    #(initial_reset_ns);
    set_main_reset(1'b1);
    set_ring_reset(1'b1);
    ring_checks_on   = 1'b1;
    while (ring_cycle <= ring_release_edge) @(negedge ring_clk);
    wait_main_ready();
    check_id();

    case (run)
      "workload":   run_workload();
      "pass":       run_pass_test();
      "delay":      run_delay();
      "collisions": run_collisions();
      "reset_main": run_reset_main();
      "reset_ring": run_reset_ring();
      "reset_both": run_reset_both();
      "underrun":   run_underrun();
      "saturation": run_saturation();
      "store":      run_store();
      "clip_count":    run_clip_count();
      "clip_sequence": run_clip_sequence();
      "w_reads":       run_w_reads();
      default:      fail({"unknown run ", run});
    endcase

    #(200.0);
    $display("NOTE %s: %0d ring accesses, %0d clk cycles, %0.1f us", run, ring_accesses, cycle, $realtime / 1000.0);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
