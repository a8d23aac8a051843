// ============================================================
// dpd_update.sv  Working table, LMS pass and table transfers
// ============================================================
module dpd_update #(
  parameter int TAPS = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_enable,

  input  logic                     pass_start,
  input  logic                     commit_request,
  input  logic                     load_request,
  input  logic                     save_request,
  input  logic [3:0]               command_set,
  input  logic [3:0]               cfg_set,
  input  logic [3:0]               cfg_k,
  input  logic [7:0]               cfg_d,
  input  logic [11:0]              cfg_scale_i,
  input  logic [11:0]              cfg_scale_q,
  input  logic                     pipeline_empty,
  input  logic [TAPS*16*24-1:0]    g_table,

  output logic                     capture_read_request,
  output logic [8:0]               capture_read_row,
  input  logic                     capture_read_valid,
  input  logic [191:0]             capture_out_row,
  input  logic [191:0]             capture_obs_row,

  output logic                     store_request,
  output logic                     store_write,
  output logic [8:0]               store_address,
  output logic [63:0]              store_write_data,
  input  logic                     store_read_valid,
  input  logic [63:0]              store_read_data,

  input  logic                     w_write,
  input  logic [6:0]               w_address,
  input  logic [23:0]              w_write_data,
  output logic [23:0]              w_read_data,

  output logic                     commit,
  output logic [TAPS*16*24-1:0]    w_table,
  output logic                     pass_running,
  output logic                     transfer_running,
  output logic                     commit_waiting,
  output logic                     w_held,
  output logic                     pass_done,
  output logic [31:0]              pass_cycles
);

  localparam int ENTRIES    = TAPS * 16;
  localparam int WORDS      = 6 * TAPS;
  localparam int STEP       = 2 * TAPS + 8;
  localparam int WARMUP     = TAPS + 2;

  localparam int ADDRESS_BITS = $clog2(ENTRIES);
  localparam int TAP_BITS     = $clog2(TAPS);

  // Eight entries fill three store words, so transfers move the table
  // by whole blocks of eight.
  localparam int BLOCKS     = ENTRIES / 8;
  localparam int BLOCK_BITS = ADDRESS_BITS - 3;

  // Cycles of a step, by the register that the cycle loads
  localparam int CYCLE_SQUARE       = TAPS;
  localparam int CYCLE_SCALE        = TAPS + 1;
  localparam int CYCLE_FETCH_OBS    = TAPS + 1;
  localparam int CYCLE_ERROR        = TAPS + 3;
  localparam int CYCLE_FETCH_OUT    = TAPS + 3;
  localparam int CYCLE_UPDATE_FIRST = TAPS + 4;
  localparam int CYCLE_Y            = TAPS + 5;
  localparam int CYCLE_WRITE_FIRST  = TAPS + 8;
  localparam int CYCLE_LAST         = STEP - 1;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_PASS,
    STATE_SAVE,
    STATE_LOAD,
    STATE_COMMIT
  } state_t;

  state_t state;

  // ------------------------------------------------------------
  // Engine clock
  // ------------------------------------------------------------

  logic engine_clk;
  logic engine_enable;
  logic pass_flag;

  assign engine_enable = state != STATE_IDLE | pass_start | commit_request | load_request | save_request;

  dpd_clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (engine_enable),
    .test_enable (test_enable),
    .gated_clk   (engine_clk)
  );

  // ------------------------------------------------------------
  // Pass configuration
  // ------------------------------------------------------------

  logic              config_clk;
  logic [3:0]        pass_k;
  logic [7:0]        pass_d;
  logic [23:0]       pass_scale;
  logic [3:0]        transfer_set;

  dpd_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (pass_start | load_request | save_request),
    .test_enable (test_enable),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_k       <= '0;
      pass_d       <= '0;
      pass_scale   <= '0;
      transfer_set <= '0;
    end else begin
      pass_k       <= cfg_k;
      pass_d       <= cfg_d;
      pass_scale   <= {cfg_scale_q, cfg_scale_i};
      transfer_set <= pass_start ? cfg_set : command_set;
    end
  end

  // ------------------------------------------------------------
  // Sequencer
  // ------------------------------------------------------------

  logic [4:0]  cycle;
  logic [2:0]  warmup;
  logic [11:0] sample;
  logic [4:0]  word;
  logic [4:0]  returned;
  logic        step_end;
  logic        sample_active;
  logic        pass_end;
  logic        save_end;
  logic        load_issuing;
  logic        load_valid;
  logic        load_end;
  logic        move_word;
  logic        rotate;
  logic [1:0]  word_phase;
  logic [BLOCK_BITS-1:0] moved;
  logic [11:0] first_step;

  // Warm-up steps fill the sample history ahead of the first sample
  // n0 = max(0, TAPS-1-d), so the first step is n0 - TAPS - 2.
  assign first_step    = cfg_d >= 8'(TAPS - 1) ? -12'(WARMUP) : -(12'(cfg_d) + 12'd3);
  assign step_end      = cycle == 5'(CYCLE_LAST);
  assign sample_active = warmup == 3'd0;
  assign pass_end      = state == STATE_PASS & step_end & sample_active & sample == {4'hF, ~pass_d};
  assign save_end      = state == STATE_SAVE & word == 5'(WORDS - 1);
  assign load_issuing  = state == STATE_LOAD & word != 5'(WORDS);
  assign load_valid    = state == STATE_LOAD & store_read_valid;
  assign load_end      = load_valid & returned == 5'(WORDS - 1);
  assign move_word     = state == STATE_SAVE | load_valid;
  assign rotate        = move_word & word_phase == 2'd2;

  // The commit is the one cycle in which the engine finds the pipeline
  // empty, so the active tables load at the edge that ends the wait.
  assign commit        = state == STATE_COMMIT & pipeline_empty;

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= STATE_IDLE;
      pass_flag  <= 1'b0;
      cycle      <= '0;
      warmup     <= '0;
      sample     <= '0;
      word       <= '0;
      returned   <= '0;
      word_phase <= '0;
      moved      <= '0;
    end else begin
      if (move_word) begin
        word_phase <= rotate ? 2'd0 : word_phase + 2'd1;
      end
      if (rotate) begin
        moved <= moved == BLOCK_BITS'(BLOCKS - 1) ? '0 : moved + 1'b1;
      end
      if (commit) begin
        pass_flag <= 1'b0;
      end
      unique case (state)
        STATE_IDLE: begin
          cycle    <= '0;
          word     <= '0;
          returned <= '0;
          warmup   <= 3'(WARMUP);
          sample   <= first_step;
          if (pass_start) begin
            state     <= STATE_PASS;
            pass_flag <= 1'b1;
          end else if (commit_request) begin
            state <= STATE_COMMIT;
          end else if (load_request) begin
            state <= STATE_LOAD;
          end else if (save_request) begin
            state <= STATE_SAVE;
          end
        end
        STATE_PASS: begin
          if (step_end) begin
            cycle  <= '0;
            sample <= sample + 12'd1;
            if (!sample_active) begin
              warmup <= warmup - 3'd1;
            end
          end else begin
            cycle <= cycle + 5'd1;
          end
          if (pass_end) begin
            state <= STATE_SAVE;
          end
        end
        STATE_SAVE: begin
          word <= word + 5'd1;
          if (save_end) begin
            state <= pass_flag ? STATE_COMMIT : STATE_IDLE;
          end
        end
        STATE_LOAD: begin
          if (load_issuing) begin
            word <= word + 5'd1;
          end
          if (store_read_valid) begin
            returned <= returned + 5'd1;
          end
          if (load_end) begin
            state <= STATE_IDLE;
          end
        end
        STATE_COMMIT: begin
          if (commit) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  assign pass_running     = pass_flag;
  assign commit_waiting   = state == STATE_COMMIT & ~commit;
  assign transfer_running = state == STATE_SAVE | state == STATE_LOAD | state == STATE_COMMIT;
  assign w_held           = state != STATE_IDLE;
  assign pass_done        = commit & pass_flag;

  // ------------------------------------------------------------
  // Pass length
  // ------------------------------------------------------------

  logic pass_cycles_clk;

  dpd_clock_gate u_pass_cycles_gate (
    .clk         (clk),
    .enable      (pass_start | pass_flag),
    .test_enable (test_enable),
    .gated_clk   (pass_cycles_clk)
  );

  always_ff @(posedge pass_cycles_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_cycles <= '0;
    end else if (pass_start) begin
      pass_cycles <= '0;
    end else begin
      pass_cycles <= pass_cycles + 32'd1;
    end
  end

  // ------------------------------------------------------------
  // Store transfers
  // ------------------------------------------------------------

  assign store_request    = state == STATE_SAVE | load_issuing;
  assign store_write      = state == STATE_SAVE;
  assign store_address    = {transfer_set, word};

  always_comb begin
    case (word_phase)
      2'd1:    store_write_data = w_table[127:64];
      2'd2:    store_write_data = w_table[191:128];
      default: store_write_data = w_table[63:0];
    endcase
  end

  // ------------------------------------------------------------
  // Capture reads
  // ------------------------------------------------------------

  // Each step fetches the feedback sample and the output sample of
  // the next step. Returns alternate in the order of the requests.
  logic [11:0] obs_index;
  logic [11:0] out_index;
  logic        fetch_obs;
  logic        fetch_out;
  logic [2:0]  obs_pick;
  logic [2:0]  out_pick;
  logic        expect_obs;

  assign obs_index = sample + 12'd3 + 12'(pass_d);
  assign out_index = sample + 12'd1;
  assign fetch_obs = state == STATE_PASS & cycle == 5'(CYCLE_FETCH_OBS);
  assign fetch_out = state == STATE_PASS & cycle == 5'(CYCLE_FETCH_OUT);

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_read_request <= 1'b0;
      expect_obs           <= 1'b1;
    end else begin
      capture_read_request <= fetch_obs | fetch_out;
      if (state == STATE_IDLE) begin
        expect_obs <= 1'b1;
      end else if (capture_read_valid) begin
        expect_obs <= ~expect_obs;
      end
    end
  end

  always_ff @(posedge engine_clk) begin
    if (fetch_obs) begin
      capture_read_row <= obs_index[11:3];
      obs_pick         <= obs_index[2:0];
    end else if (fetch_out) begin
      capture_read_row <= out_index[11:3];
      out_pick         <= out_index[2:0];
    end
  end

  logic        obs_sample_clk;
  logic        out_sample_clk;
  logic [23:0] obs_sample;
  logic [23:0] out_sample;

  dpd_clock_gate u_obs_sample_gate (
    .clk         (clk),
    .enable      (state == STATE_PASS & capture_read_valid & expect_obs),
    .test_enable (test_enable),
    .gated_clk   (obs_sample_clk)
  );

  dpd_clock_gate u_out_sample_gate (
    .clk         (clk),
    .enable      (state == STATE_PASS & capture_read_valid & ~expect_obs),
    .test_enable (test_enable),
    .gated_clk   (out_sample_clk)
  );

  always_ff @(posedge obs_sample_clk) begin
    obs_sample <= capture_obs_row[24*obs_pick +: 24];
  end

  always_ff @(posedge out_sample_clk) begin
    out_sample <= capture_out_row[24*out_pick +: 24];
  end

  // ------------------------------------------------------------
  // Sample history
  // ------------------------------------------------------------

  // history[m] holds y[n-m] during the step of sample n, next_y holds
  // y[n+1] and later_y y[n+2] once it is rounded.
  logic        history_clk;
  logic        later_clk;
  logic        error_clk;
  logic [23:0] history [TAPS];
  logic [3:0]  history_bin [TAPS];
  logic [23:0] next_y;
  logic [3:0]  next_bin;
  logic [23:0] later_y;
  logic [23:0] error;

  dpd_clock_gate u_history_gate (
    .clk         (clk),
    .enable      (state == STATE_PASS & step_end),
    .test_enable (test_enable),
    .gated_clk   (history_clk)
  );

  dpd_clock_gate u_later_gate (
    .clk         (clk),
    .enable      (state == STATE_PASS & cycle == 5'(CYCLE_Y)),
    .test_enable (test_enable),
    .gated_clk   (later_clk)
  );

  dpd_clock_gate u_error_gate (
    .clk         (clk),
    .enable      (state == STATE_PASS & cycle == 5'(CYCLE_ERROR)),
    .test_enable (test_enable),
    .gated_clk   (error_clk)
  );

  // ------------------------------------------------------------
  // Working table
  // ------------------------------------------------------------

  logic [23:0]             entries [ENTRIES];
  logic [ADDRESS_BITS-1:0] table_address;
  logic [23:0]             table_entry;
  logic                    write_back;
  logic                    write_enable;
  logic [6:0]              write_address;
  logic [23:0]             write_value;
  logic [23:0]             updated_entry;
  logic [BLOCK_BITS:0]     read_sum;
  logic [BLOCK_BITS-1:0]   read_block;
  logic [ADDRESS_BITS-1:0] read_slot;
  logic                    placing;
  logic [15:0]             load_carry;
  logic [79:0]             load_window;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : u_w_flat
    assign w_table[24*entry+23:24*entry] = entries[entry];
  end

  assign table_entry = entries[table_address];

  // A save or load moves the table down a block at every third word,
  // whole entries at a time, so entry a sits in slot a - 8 * moved until
  // the transfer ends and moved is 0 again.
  assign read_sum   = {1'b0, w_address[ADDRESS_BITS-1:3]} + (BLOCK_BITS+1)'(BLOCKS) - {1'b0, moved};
  assign read_block = read_sum >= (BLOCK_BITS+1)'(BLOCKS) ? BLOCK_BITS'(read_sum - (BLOCK_BITS+1)'(BLOCKS)) : BLOCK_BITS'(read_sum);
  assign read_slot  = {read_block, w_address[2:0]};

  always_comb begin
    w_read_data = '0;
    if (w_address < 7'(ENTRIES)) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (read_slot == ADDRESS_BITS'(entry)) begin
          w_read_data = entries[entry];
        end
      end
    end
  end

  // Save turns the bottom block round to the top. Load writes each
  // entry of the bottom block whole, with the word that completes it,
  // and the third word's entries go straight to the top as the block
  // turns. An entry that starts in the word before takes its low bits
  // from that word's top 16 bits, held here.
  assign placing     = load_valid & word_phase != 2'd2;
  assign load_window = {store_read_data, load_carry};

  always_ff @(posedge engine_clk) begin
    if (load_valid) begin
      load_carry <= store_read_data[63:48];
    end
  end

  assign write_back    = state == STATE_PASS & sample_active & cycle >= 5'(CYCLE_WRITE_FIRST);
  assign write_enable  = write_back | w_write;
  assign write_address = w_write ? w_address : 7'(table_address);
  assign write_value   = w_write ? w_write_data : updated_entry;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : u_w_entry
    localparam int SLOT      = entry % 8;
    localparam int LAST_WORD = (24 * SLOT + 23) / 64;
    localparam int OFFSET    = 24 * SLOT - 64 * LAST_WORD + 16;

    logic        entry_clk;
    logic        entry_written;
    logic        entry_placed;
    logic [23:0] moved_in;
    logic [23:0] value;

    assign entry_written = write_enable & write_address == 7'(entry);

    if (entry < 8 && LAST_WORD < 2) begin : u_placed
      assign entry_placed = placing & word_phase == 2'(LAST_WORD);
      assign moved_in     = placing ? load_window[OFFSET +: 24] : entries[entry+8];
    end else if (entry < ENTRIES - 8) begin : u_below
      assign entry_placed = 1'b0;
      assign moved_in     = entries[entry+8];
    end else if (LAST_WORD == 2) begin : u_top_loaded
      assign entry_placed = 1'b0;
      assign moved_in     = state == STATE_LOAD ? load_window[OFFSET +: 24] : entries[SLOT];
    end else begin : u_top
      assign entry_placed = 1'b0;
      assign moved_in     = entries[SLOT];
    end

    dpd_clock_gate u_gate (
      .clk         (clk),
      .enable      (pass_start | rotate | entry_placed | entry_written),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= entry < 16 ? 24'h000400 : 24'h000000;
      end else if (entry_written) begin
        value <= write_value;
      end else if (pass_start) begin
        value <= g_table[24*entry+23:24*entry];
      end else begin
        value <= moved_in;
      end
    end

    assign entries[entry] = value;
  end

  // ------------------------------------------------------------
  // Table address
  // ------------------------------------------------------------

  // The table is read for the error at cycles 0 to TAPS-1 and for the
  // write-back at cycles TAPS+8 to 2*TAPS+7 of each step, both by tap.
  logic [4:0]          next_cycle;
  logic [TAP_BITS-1:0] next_tap;
  logic [3:0]          next_tap_bin;

  assign next_cycle = step_end ? 5'd0 : cycle + 5'd1;
  assign next_tap   = next_cycle < 5'(TAPS) ? TAP_BITS'(next_cycle) : TAP_BITS'(next_cycle - 5'(CYCLE_WRITE_FIRST));

  always_comb begin
    next_tap_bin = history_bin[0];
    for (int tap = 1; tap < TAPS; tap++) begin
      if (next_tap == TAP_BITS'(tap)) begin
        next_tap_bin = history_bin[tap];
      end
    end
    if (step_end) begin
      next_tap_bin = next_bin;
    end
  end

  always_ff @(posedge engine_clk) begin
    table_address <= ADDRESS_BITS'({next_tap, next_tap_bin});
  end

  // ------------------------------------------------------------
  // Operands
  // ------------------------------------------------------------

  logic [TAP_BITS-1:0] operand_tap;
  logic [23:0]         operand_history;
  logic [23:0]         operand_a;
  logic [24:0]         operand_b;
  logic                operand_accumulate;

  assign operand_tap = cycle < 5'(TAPS) ? TAP_BITS'(cycle) : TAP_BITS'(cycle - 5'(CYCLE_UPDATE_FIRST));

  always_comb begin
    operand_history = history[0];
    for (int tap = 1; tap < TAPS; tap++) begin
      if (operand_tap == TAP_BITS'(tap)) begin
        operand_history = history[tap];
      end
    end
  end

  // The second operand carries Q in 13 bits, so that its conjugate
  // holds -(-2048).
  function automatic logic [24:0] plain(input logic [23:0] value);
    return {value[23], value[23:12], value[11:0]};
  endfunction

  function automatic logic [24:0] conjugate(input logic [23:0] value);
    return {-{value[23], value[23:12]}, value[11:0]};
  endfunction

  always_ff @(posedge engine_clk) begin
    operand_accumulate <= 1'b0;
    if (cycle < 5'(TAPS)) begin
      operand_a          <= operand_history;
      operand_b          <= plain(table_entry);
      operand_accumulate <= cycle != 5'd0;
    end else if (cycle == 5'(CYCLE_SQUARE)) begin
      operand_a <= next_y;
      operand_b <= conjugate(next_y);
    end else if (cycle == 5'(CYCLE_SCALE)) begin
      operand_a <= pass_scale;
      operand_b <= plain(obs_sample);
    end else begin
      operand_a <= error;
      operand_b <= conjugate(operand_history);
    end
  end

  // ------------------------------------------------------------
  // Products
  // ------------------------------------------------------------

  logic signed [11:0] a_i;
  logic signed [11:0] a_q;
  logic signed [11:0] b_i;
  logic signed [12:0] b_q;
  logic signed [23:0] product_ii;
  logic signed [24:0] product_qq;
  logic signed [24:0] product_iq;
  logic signed [23:0] product_qi;
  logic               product_accumulate;

  assign a_i = operand_a[11:0];
  assign a_q = operand_a[23:12];
  assign b_i = operand_b[11:0];
  assign b_q = operand_b[24:12];

  always_ff @(posedge engine_clk) begin
    product_ii         <= a_i * b_i;
    product_qq         <= a_q * b_q;
    product_iq         <= a_i * b_q;
    product_qi         <= a_q * b_i;
    product_accumulate <= operand_accumulate;
  end

  // ------------------------------------------------------------
  // Sums
  // ------------------------------------------------------------

  // Complex product, added to the running sum of the error taps
  logic signed [26:0] sum_i;
  logic signed [26:0] sum_q;
  logic signed [26:0] base_i;
  logic signed [26:0] base_q;

  assign base_i = product_accumulate ? sum_i : 27'sd0;
  assign base_q = product_accumulate ? sum_q : 27'sd0;

  always_ff @(posedge engine_clk) begin
    sum_i <= base_i + 27'(product_ii) - 27'(product_qq);
    sum_q <= base_q + 27'(product_iq) + 27'(product_qi);
  end

  // ------------------------------------------------------------
  // Rounding
  // ------------------------------------------------------------

  function automatic logic [11:0] saturate(input logic signed [16:0] value);
    if (value > 17'sd2047) begin
      return 12'h7FF;
    end else if (value < -17'sd2048) begin
      return 12'h800;
    end else begin
      return value[11:0];
    end
  endfunction

  logic signed [16:0] scaled_i;
  logic signed [16:0] scaled_q;
  logic [23:0]        rounded;

  assign scaled_i = 17'((sum_i + 27'sd512) >>> 10);
  assign scaled_q = 17'((sum_q + 27'sd512) >>> 10);

  always_ff @(posedge engine_clk) begin
    rounded <= {saturate(scaled_q), saturate(scaled_i)};
  end

  // ------------------------------------------------------------
  // Error and history registers
  // ------------------------------------------------------------

  logic signed [16:0] difference_i;
  logic signed [16:0] difference_q;
  logic [3:0]         square_bin;

  assign difference_i = 17'($signed(out_sample[11:0])) - 17'($signed(rounded[11:0]));
  assign difference_q = 17'($signed(out_sample[23:12])) - 17'($signed(rounded[23:12]));
  assign square_bin   = |sum_i[26:22] ? 4'd15 : sum_i[21:18];

  always_ff @(posedge error_clk) begin
    error    <= {saturate(difference_q), saturate(difference_i)};
    next_bin <= square_bin;
  end

  always_ff @(posedge later_clk) begin
    later_y <= rounded;
  end

  always_ff @(posedge history_clk) begin
    history[0]     <= next_y;
    history_bin[0] <= next_bin;
    for (int tap = 1; tap < TAPS; tap++) begin
      history[tap]     <= history[tap-1];
      history_bin[tap] <= history_bin[tap-1];
    end
    next_y <= later_y;
  end

  // ------------------------------------------------------------
  // Increment
  // ------------------------------------------------------------

  // (g + 2^(11+k)) >> (12+k) equals ((g >> (11+k)) + 1) >> 1.
  logic signed [13:0] coarse_i;
  logic signed [13:0] coarse_q;
  logic signed [12:0] increment_i;
  logic signed [12:0] increment_q;

  assign coarse_i = 14'(sum_i >>> (5'd11 + 5'(pass_k)));
  assign coarse_q = 14'(sum_q >>> (5'd11 + 5'(pass_k)));

  always_ff @(posedge engine_clk) begin
    increment_i <= 13'((coarse_i + 14'sd1) >>> 1);
    increment_q <= 13'((coarse_q + 14'sd1) >>> 1);
  end

  // ------------------------------------------------------------
  // Write-back
  // ------------------------------------------------------------

  logic signed [16:0] total_i;
  logic signed [16:0] total_q;

  assign total_i       = 17'($signed(table_entry[11:0])) + 17'(increment_i);
  assign total_q       = 17'($signed(table_entry[23:12])) + 17'(increment_q);
  assign updated_entry = {saturate(total_q), saturate(total_i)};

endmodule
