// ============================================================
// dpd_regs.sv  Control and status registers, refusal rules
// ============================================================
module dpd_regs #(
  parameter int TAPS = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_enable,

  input  logic                     access_request,
  input  logic                     access_write,
  input  logic [15:0]              access_address,
  input  logic [31:0]              access_write_data,
  output logic                     access_acknowledge,
  output logic [31:0]              access_read_data,

  output logic [11:0]              cfg_pre_len,
  output logic [30:0]              cfg_pre_code_pos,
  output logic [30:0]              cfg_pre_code_neg,
  output logic [15:0]              cfg_sfd,
  output logic [11:0]              cfg_data_len,
  output logic [14:0]              cfg_seed,
  output logic [7:0]               cfg_sts_len,
  output logic                     cfg_sts_position,
  output logic [159:0]             taps,

  output logic                     arm,
  output logic [1:0]               arm_trigger,
  output logic [15:0]              arm_offset,

  output logic                     pass_start,
  output logic                     commit_request,
  output logic                     load_request,
  output logic                     save_request,
  output logic [3:0]               command_set,
  output logic [3:0]               cfg_set,
  output logic [3:0]               cfg_k,
  output logic [7:0]               cfg_d,
  output logic [11:0]              cfg_scale_i,
  output logic [11:0]              cfg_scale_q,

  output logic                     w_write,
  output logic [6:0]               w_address,
  output logic [23:0]              w_write_data,
  input  logic [23:0]              w_read_data,

  output logic                     capture_read_request,
  output logic [8:0]               capture_read_row,
  input  logic                     capture_read_valid,
  input  logic [191:0]             capture_out_row,
  input  logic [191:0]             capture_obs_row,

  output logic                     store_request,
  output logic [8:0]               store_address,
  input  logic                     store_read_valid,
  input  logic [63:0]              store_read_data,

  input  logic                     modem_busy,
  input  logic                     modem_underrun,
  input  logic                     sts_underrun,
  input  logic                     capture_armed,
  input  logic                     capture_writing,
  input  logic                     capture_valid,
  input  logic                     pass_running,
  input  logic                     transfer_running,
  input  logic                     commit_waiting,
  input  logic                     w_held,
  input  logic                     pass_done,
  input  logic [31:0]              pass_cycles,
  input  logic [23:0]              clip_count,
  input  logic                     count_loaded,
  input  logic [TAPS*16*24-1:0]    g_table
);

  localparam int ENTRIES = TAPS * 16;

  localparam logic [15:0] ADDRESS_ID             = 16'h0000;
  localparam logic [15:0] ADDRESS_PRE_LEN        = 16'h0010;
  localparam logic [15:0] ADDRESS_PRE_CODE_POS   = 16'h0011;
  localparam logic [15:0] ADDRESS_PRE_CODE_NEG   = 16'h0012;
  localparam logic [15:0] ADDRESS_SFD_CFG        = 16'h0013;
  localparam logic [15:0] ADDRESS_DATA_LEN       = 16'h0014;
  localparam logic [15:0] ADDRESS_SCRAMBLER_SEED = 16'h0015;
  localparam logic [15:0] ADDRESS_STS_CFG        = 16'h0016;
  localparam logic [11:0] PAGE_TAP               = 12'h002;
  localparam logic [15:0] ADDRESS_CAPTURE        = 16'h0030;
  localparam logic [15:0] ADDRESS_UPDATE_CFG     = 16'h0031;
  localparam logic [15:0] ADDRESS_UPDATE_SCALE   = 16'h0032;
  localparam logic [15:0] ADDRESS_COMMAND        = 16'h0033;
  localparam logic [15:0] ADDRESS_STATUS         = 16'h0034;
  localparam logic [15:0] ADDRESS_PASS_CYCLES    = 16'h0035;
  localparam logic [15:0] ADDRESS_CLIP_COUNT     = 16'h0036;
  localparam logic [15:0] ADDRESS_CAP_ADDR       = 16'h0038;
  localparam logic [15:0] ADDRESS_CAP_DATA       = 16'h0039;
  localparam logic [15:0] ADDRESS_STORE_ADDR     = 16'h003A;
  localparam logic [15:0] ADDRESS_STORE_DATA_LO  = 16'h003B;
  localparam logic [15:0] ADDRESS_STORE_DATA_HI  = 16'h003C;
  localparam logic [3:0]  PAGE_W                 = 4'h1;
  localparam logic [3:0]  PAGE_G                 = 4'h2;

  localparam logic [3:0] COMMAND_PASS   = 4'd1;
  localparam logic [3:0] COMMAND_COMMIT = 4'd2;
  localparam logic [3:0] COMMAND_LOAD   = 4'd3;
  localparam logic [3:0] COMMAND_SAVE   = 4'd4;

  // ID[31:8] is fixed by the block and TAPS; ID[7:0] is the revision,
  // read from the tie pairs of u_revision so that a metal-only fix can
  // change it at the pairs alone.
  localparam logic [7:0]  REVISION    = 8'h03;
  localparam logic [23:0] ID_PREFIX   = 24'h445000 | 24'(TAPS);

  logic [7:0]  revision;
  logic [31:0] id_value;

  dpd_revision #(
    .REVISION (REVISION)
  ) u_revision (
    .revision (revision)
  );

  assign id_value = {ID_PREFIX, revision};

  // ------------------------------------------------------------
  // Handshake
  // ------------------------------------------------------------

  logic request_synced;
  logic access_waiting;
  logic waiting_for_store;
  logic perform;

  dpd_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (access_request),
    .q     (request_synced)
  );

  // The access is performed in the one cycle in which the
  // synchronized request first meets an idle handshake.
  assign perform = request_synced & ~access_waiting & ~access_acknowledge;

  // ------------------------------------------------------------
  // Address decode
  // ------------------------------------------------------------

  logic       table_in_range;
  logic       select_w;
  logic       select_g;
  logic       select_tap;
  logic       select_command;
  logic       select_capture;
  logic       select_status;
  logic       select_cap_data;
  logic       select_store_low;
  logic [3:0] command_op;

  assign table_in_range   = access_address[11:0] < 12'(ENTRIES);
  assign select_w         = access_address[15:12] == PAGE_W & table_in_range;
  assign select_g         = access_address[15:12] == PAGE_G & table_in_range;
  assign select_tap       = access_address[15:4] == PAGE_TAP;
  assign select_command   = access_address == ADDRESS_COMMAND;
  assign select_capture   = access_address == ADDRESS_CAPTURE;
  assign select_status    = access_address == ADDRESS_STATUS;
  assign select_cap_data  = access_address == ADDRESS_CAP_DATA;
  assign select_store_low = access_address == ADDRESS_STORE_DATA_LO;
  assign command_op       = access_write_data[3:0];

  // ------------------------------------------------------------
  // Refusal rules
  // ------------------------------------------------------------

  logic capture_held;
  logic refuse_pass;
  logic refuse_transfer;
  logic refuse_w_write;
  logic refuse_arm;
  logic refuse_cap_data;
  logic refuse_store_low;
  logic refuse;
  logic command_pass;
  logic command_transfer;

  assign capture_held     = capture_armed | capture_writing;
  assign command_pass     = access_write & select_command & command_op == COMMAND_PASS;
  assign command_transfer = access_write & select_command & (command_op == COMMAND_COMMIT | command_op == COMMAND_LOAD | command_op == COMMAND_SAVE);
  assign refuse_pass      = command_pass & (w_held | capture_held | ~capture_valid);
  assign refuse_transfer  = command_transfer & w_held;
  assign refuse_w_write   = access_write & select_w & w_held;
  assign refuse_arm       = access_write & select_capture & (pass_running | capture_held);
  assign refuse_cap_data  = ~access_write & select_cap_data & (pass_running | capture_held);
  assign refuse_store_low = ~access_write & select_store_low & w_held;
  assign refuse           = refuse_pass | refuse_transfer | refuse_w_write | refuse_arm | refuse_cap_data | refuse_store_low;

  // ------------------------------------------------------------
  // Write strobes
  // ------------------------------------------------------------

  logic write_access;
  logic write_pre_len;
  logic write_pre_code_pos;
  logic write_pre_code_neg;
  logic write_sfd;
  logic write_data_len;
  logic write_seed;
  logic write_sts_cfg;
  logic write_update_cfg;
  logic write_update_scale;
  logic write_status;
  logic write_cap_address;
  logic write_store_address;

  assign write_access        = perform & access_write;
  assign write_pre_len       = write_access & access_address == ADDRESS_PRE_LEN;
  assign write_pre_code_pos  = write_access & access_address == ADDRESS_PRE_CODE_POS;
  assign write_pre_code_neg  = write_access & access_address == ADDRESS_PRE_CODE_NEG;
  assign write_sfd           = write_access & access_address == ADDRESS_SFD_CFG;
  assign write_data_len      = write_access & access_address == ADDRESS_DATA_LEN;
  assign write_seed          = write_access & access_address == ADDRESS_SCRAMBLER_SEED;
  assign write_sts_cfg       = write_access & access_address == ADDRESS_STS_CFG;
  assign write_update_cfg    = write_access & access_address == ADDRESS_UPDATE_CFG;
  assign write_update_scale  = write_access & access_address == ADDRESS_UPDATE_SCALE;
  assign write_status        = write_access & select_status;
  assign write_cap_address   = write_access & access_address == ADDRESS_CAP_ADDR;
  assign write_store_address = write_access & access_address == ADDRESS_STORE_ADDR;

  // ------------------------------------------------------------
  // Frame configuration
  // ------------------------------------------------------------

  logic pre_len_clk;
  logic pre_code_pos_clk;
  logic pre_code_neg_clk;
  logic sfd_clk;
  logic data_len_clk;
  logic seed_clk;
  logic sts_cfg_clk;

  dpd_clock_gate u_pre_len_gate      (.clk(clk), .enable(write_pre_len),      .test_enable(test_enable), .gated_clk(pre_len_clk));
  dpd_clock_gate u_pre_code_pos_gate (.clk(clk), .enable(write_pre_code_pos), .test_enable(test_enable), .gated_clk(pre_code_pos_clk));
  dpd_clock_gate u_pre_code_neg_gate (.clk(clk), .enable(write_pre_code_neg), .test_enable(test_enable), .gated_clk(pre_code_neg_clk));
  dpd_clock_gate u_sfd_gate          (.clk(clk), .enable(write_sfd),          .test_enable(test_enable), .gated_clk(sfd_clk));
  dpd_clock_gate u_data_len_gate     (.clk(clk), .enable(write_data_len),     .test_enable(test_enable), .gated_clk(data_len_clk));
  dpd_clock_gate u_seed_gate         (.clk(clk), .enable(write_seed),         .test_enable(test_enable), .gated_clk(seed_clk));
  dpd_clock_gate u_sts_cfg_gate      (.clk(clk), .enable(write_sts_cfg),      .test_enable(test_enable), .gated_clk(sts_cfg_clk));

  always_ff @(posedge pre_len_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_pre_len <= 12'h040;
    end else begin
      cfg_pre_len <= access_write_data[11:0];
    end
  end

  always_ff @(posedge pre_code_pos_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_pre_code_pos <= '0;
    end else begin
      cfg_pre_code_pos <= access_write_data[30:0];
    end
  end

  always_ff @(posedge pre_code_neg_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_pre_code_neg <= '0;
    end else begin
      cfg_pre_code_neg <= access_write_data[30:0];
    end
  end

  always_ff @(posedge sfd_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_sfd <= '0;
    end else begin
      cfg_sfd <= access_write_data[15:0];
    end
  end

  always_ff @(posedge data_len_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_data_len <= '0;
    end else begin
      cfg_data_len <= access_write_data[11:0];
    end
  end

  always_ff @(posedge seed_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_seed <= 15'h0001;
    end else begin
      cfg_seed <= access_write_data[14:0];
    end
  end

  always_ff @(posedge sts_cfg_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_sts_len      <= '0;
      cfg_sts_position <= 1'b0;
    end else begin
      cfg_sts_len      <= access_write_data[7:0];
      cfg_sts_position <= access_write_data[8];
    end
  end

  // ------------------------------------------------------------
  // Shaper taps
  // ------------------------------------------------------------

  for (genvar tap = 0; tap < 16; tap++) begin : u_tap
    logic       tap_clk;
    logic [9:0] value;

    dpd_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_access & select_tap & access_address[3:0] == 4'(tap)),
      .test_enable (test_enable),
      .gated_clk   (tap_clk)
    );

    always_ff @(posedge tap_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= access_write_data[9:0];
      end
    end

    assign taps[10*tap+9:10*tap] = value;
  end

  // ------------------------------------------------------------
  // Update configuration
  // ------------------------------------------------------------

  logic update_cfg_clk;
  logic update_scale_clk;

  dpd_clock_gate u_update_cfg_gate   (.clk(clk), .enable(write_update_cfg),   .test_enable(test_enable), .gated_clk(update_cfg_clk));
  dpd_clock_gate u_update_scale_gate (.clk(clk), .enable(write_update_scale), .test_enable(test_enable), .gated_clk(update_scale_clk));

  always_ff @(posedge update_cfg_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_k   <= '0;
      cfg_d   <= '0;
      cfg_set <= '0;
    end else begin
      cfg_k   <= access_write_data[3:0];
      cfg_d   <= access_write_data[15:8];
      cfg_set <= access_write_data[19:16];
    end
  end

  always_ff @(posedge update_scale_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_scale_i <= 12'h400;
      cfg_scale_q <= '0;
    end else begin
      cfg_scale_i <= access_write_data[11:0];
      cfg_scale_q <= access_write_data[27:16];
    end
  end

  // ------------------------------------------------------------
  // Commands
  // ------------------------------------------------------------

  // The command operands stay on the held write data until the next
  // access, so the units take them straight from there with the pulse.
  assign command_set  = access_write_data[11:8];
  assign arm_trigger  = access_write_data[1:0];
  assign arm_offset   = access_write_data[31:16];
  assign w_address    = access_address[6:0];
  assign w_write_data = access_write_data[23:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_start     <= 1'b0;
      commit_request <= 1'b0;
      load_request   <= 1'b0;
      save_request   <= 1'b0;
      arm            <= 1'b0;
      w_write        <= 1'b0;
    end else begin
      pass_start     <= write_access & command_pass & ~refuse_pass;
      commit_request <= write_access & command_transfer & command_op == COMMAND_COMMIT & ~w_held;
      load_request   <= write_access & command_transfer & command_op == COMMAND_LOAD & ~w_held;
      save_request   <= write_access & command_transfer & command_op == COMMAND_SAVE & ~w_held;
      arm            <= write_access & select_capture & ~refuse_arm;
      w_write        <= write_access & select_w & ~w_held;
    end
  end

  // ------------------------------------------------------------
  // Memory read addresses
  // ------------------------------------------------------------

  logic        cap_address_clk;
  logic        store_address_clk;
  logic [12:0] cap_address;

  dpd_clock_gate u_cap_address_gate   (.clk(clk), .enable(write_cap_address),   .test_enable(test_enable), .gated_clk(cap_address_clk));
  dpd_clock_gate u_store_address_gate (.clk(clk), .enable(write_store_address), .test_enable(test_enable), .gated_clk(store_address_clk));

  always_ff @(posedge cap_address_clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_address <= '0;
    end else begin
      cap_address <= access_write_data[12:0];
    end
  end

  always_ff @(posedge store_address_clk or negedge rst_n) begin
    if (!rst_n) begin
      store_address <= '0;
    end else begin
      store_address <= access_write_data[8:0];
    end
  end

  assign capture_read_row = cap_address[11:3];

  // ------------------------------------------------------------
  // Memory reads
  // ------------------------------------------------------------

  logic start_capture_read;
  logic start_store_read;

  assign start_capture_read = perform & ~access_write & select_cap_data & ~refuse_cap_data;
  assign start_store_read   = perform & ~access_write & select_store_low & ~refuse_store_low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_read_request <= 1'b0;
      store_request        <= 1'b0;
    end else begin
      capture_read_request <= start_capture_read;
      store_request        <= start_store_read;
    end
  end

  logic memory_returned;

  assign memory_returned = access_waiting & (waiting_for_store ? store_read_valid : capture_read_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_waiting     <= 1'b0;
      waiting_for_store  <= 1'b0;
      access_acknowledge <= 1'b0;
    end else begin
      if (start_capture_read | start_store_read) begin
        access_waiting    <= 1'b1;
        waiting_for_store <= start_store_read;
      end else if (memory_returned) begin
        access_waiting <= 1'b0;
      end
      if ((perform & ~start_capture_read & ~start_store_read) | memory_returned) begin
        access_acknowledge <= 1'b1;
      end else if (~request_synced) begin
        access_acknowledge <= 1'b0;
      end
    end
  end

  // Upper half of the last store word read
  logic        store_high_clk;
  logic [31:0] store_high;

  dpd_clock_gate u_store_high_gate (
    .clk         (clk),
    .enable      (memory_returned & waiting_for_store),
    .test_enable (test_enable),
    .gated_clk   (store_high_clk)
  );

  always_ff @(posedge store_high_clk or negedge rst_n) begin
    if (!rst_n) begin
      store_high <= '0;
    end else begin
      store_high <= store_read_data[63:32];
    end
  end

  // ------------------------------------------------------------
  // Status
  // ------------------------------------------------------------

  logic       status_clk;
  logic [3:0] sticky;
  logic [3:0] sticky_set;
  logic [3:0] sticky_clear;
  logic       count_ready;

  assign sticky_set   = {pass_done, sts_underrun, modem_underrun, perform & refuse};
  assign sticky_clear = write_status ? access_write_data[11:8] : 4'd0;

  dpd_clock_gate u_status_gate (
    .clk         (clk),
    .enable      (|sticky_set | write_status),
    .test_enable (test_enable),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky <= '0;
    end else begin
      sticky <= sticky_set | (sticky & ~sticky_clear);
    end
  end

  // The fifth sticky flag is held on the free-running clock rather than
  // behind the status gate, where the equivalence proof against the
  // spare-cell form of release 1.6 found no answer. A set and a clear at
  // one edge leave it set.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_ready <= 1'b0;
    end else begin
      count_ready <= count_loaded | (count_ready & ~(write_status & access_write_data[12]));
    end
  end

  // ------------------------------------------------------------
  // Read data
  // ------------------------------------------------------------

  logic [23:0] g_entries [ENTRIES];
  logic [23:0] g_entry;
  logic [31:0] register_value;
  logic [191:0] captured_row;
  logic [23:0] captured_sample;
  logic [31:0] returned_value;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : u_g_entry
    assign g_entries[entry] = g_table[24*entry+23:24*entry];
  end

  assign g_entry = g_entries[access_address[$clog2(ENTRIES)-1:0]];

  always_comb begin
    register_value = '0;
    if (select_w) begin
      register_value[23:0] = w_read_data;
    end else if (select_g) begin
      register_value[23:0] = g_entry;
    end else if (select_tap) begin
      register_value[9:0] = taps[10*access_address[3:0] +: 10];
    end else begin
      case (access_address)
        ADDRESS_ID:             register_value = id_value;
        ADDRESS_PRE_LEN:        register_value[11:0] = cfg_pre_len;
        ADDRESS_PRE_CODE_POS:   register_value[30:0] = cfg_pre_code_pos;
        ADDRESS_PRE_CODE_NEG:   register_value[30:0] = cfg_pre_code_neg;
        ADDRESS_SFD_CFG:        register_value[15:0] = cfg_sfd;
        ADDRESS_DATA_LEN:       register_value[11:0] = cfg_data_len;
        ADDRESS_SCRAMBLER_SEED: register_value[14:0] = cfg_seed;
        ADDRESS_STS_CFG:        register_value[8:0] = {cfg_sts_position, cfg_sts_len};
        ADDRESS_UPDATE_CFG:     register_value[19:0] = {cfg_set, cfg_d, 4'd0, cfg_k};
        ADDRESS_UPDATE_SCALE:   register_value[27:0] = {cfg_scale_q, 4'd0, cfg_scale_i};
        ADDRESS_STATUS:         register_value[12:0] = {count_ready, sticky, 1'b0, commit_waiting, transfer_running, pass_running, capture_valid, capture_writing, capture_armed, modem_busy};
        ADDRESS_PASS_CYCLES:    register_value = pass_cycles;
        ADDRESS_CLIP_COUNT:     register_value[23:0] = clip_count;
        ADDRESS_CAP_ADDR:       register_value[12:0] = cap_address;
        ADDRESS_STORE_ADDR:     register_value[8:0] = store_address;
        ADDRESS_STORE_DATA_HI:  register_value = store_high;
        default:                register_value = '0;
      endcase
    end
  end

  assign captured_row    = cap_address[12] ? capture_obs_row : capture_out_row;
  assign captured_sample = captured_row[24*cap_address[2:0] +: 24];
  assign returned_value  = waiting_for_store ? store_read_data[31:0] : {8'd0, captured_sample};

  // No reset: loaded only while an access is in flight.
  logic read_data_clk;
  logic load_register_value;

  assign load_register_value = perform & ~access_write & ~start_capture_read & ~start_store_read;

  dpd_clock_gate u_read_data_gate (
    .clk         (clk),
    .enable      (load_register_value | memory_returned),
    .test_enable (test_enable),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    access_read_data <= memory_returned ? returned_value : register_value;
  end

endmodule
