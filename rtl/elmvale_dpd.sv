// ============================================================
// elmvale_dpd.sv  UWB pulse shaper and LUT predistorter top
// ============================================================
module elmvale_dpd #(
  parameter int         TAPS      = 4,
  parameter logic [7:0] RING_NODE = 8'h10
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        modem_start,
  input  logic        modem_valid,
  output logic        modem_ready,
  input  logic [15:0] modem_data,
  output logic        modem_busy,
  output logic        modem_error,
  input  logic        sec_valid,
  output logic        sec_ready,
  input  logic [3:0]  sec_data,

  output logic [95:0] dac_i,
  output logic [95:0] dac_q,
  input  logic [95:0] obs_i,
  input  logic [95:0] obs_q,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  localparam int TABLE_BITS = TAPS * 16 * 24;
  localparam int ROW_BITS   = 8 * TAPS * 24;

  // ------------------------------------------------------------
  // Resets and test
  // ------------------------------------------------------------

  logic main_reset_n;
  logic ring_reset_n;
  logic test_enable;

  assign test_enable = scan_en;

  // The chains are stitched in the layout, which drives scan_out and
  // reads scan_in.
  assign scan_out = '0;

  dpd_reset_sync u_reset_sync_main (
    .clk         (clk),
    .reset_pin_n (rst_n),
    .test_mode   (test_mode),
    .reset_n     (main_reset_n)
  );

  dpd_reset_sync u_reset_sync_ring (
    .clk         (ring_clk),
    .reset_pin_n (ring_rst_n),
    .test_mode   (test_mode),
    .reset_n     (ring_reset_n)
  );

  // ------------------------------------------------------------
  // Register ring
  // ------------------------------------------------------------

  logic        access_request;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_write_data;
  logic        access_acknowledge;
  logic [31:0] access_read_data;

  dpd_ring_node #(
    .RING_NODE (RING_NODE)
  ) u_ring_node (
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_reset_n),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .main_reset_pin_n   (rst_n),
    .access_acknowledge (access_acknowledge),
    .access_read_data   (access_read_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .access_request     (access_request),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_write_data  (access_write_data)
  );

  // ------------------------------------------------------------
  // Registers
  // ------------------------------------------------------------

  logic [11:0]           cfg_pre_len;
  logic [30:0]           cfg_pre_code_pos;
  logic [30:0]           cfg_pre_code_neg;
  logic [15:0]           cfg_sfd;
  logic [11:0]           cfg_data_len;
  logic [14:0]           cfg_seed;
  logic [7:0]            cfg_sts_len;
  logic                  cfg_sts_position;
  logic [159:0]          taps;
  logic                  arm;
  logic [1:0]            arm_trigger;
  logic [15:0]           arm_offset;
  logic                  pass_start;
  logic                  commit_request;
  logic                  load_request;
  logic                  save_request;
  logic [3:0]            command_set;
  logic [3:0]            cfg_set;
  logic [3:0]            cfg_k;
  logic [7:0]            cfg_d;
  logic [11:0]           cfg_scale_i;
  logic [11:0]           cfg_scale_q;
  logic                  w_write;
  logic [6:0]            w_address;
  logic [23:0]           w_write_data;
  logic [23:0]           w_read_data;
  logic                  host_capture_request;
  logic [8:0]            host_capture_row;
  logic                  host_store_request;
  logic [8:0]            host_store_address;
  logic                  modem_underrun;
  logic                  sts_underrun;
  logic                  capture_armed;
  logic                  capture_writing;
  logic                  capture_valid;
  logic                  capture_read_valid;
  logic [191:0]          capture_out_row;
  logic [191:0]          capture_obs_row;
  logic                  store_read_valid;
  logic [63:0]           store_read_data;
  logic                  pass_running;
  logic                  transfer_running;
  logic                  commit_waiting;
  logic                  w_held;
  logic                  pass_done;
  logic [31:0]           pass_cycles;
  logic [23:0]           clip_count;
  logic                  count_loaded;
  logic [TABLE_BITS-1:0] g_table;
  logic [TABLE_BITS-1:0] w_table;

  dpd_regs #(
    .TAPS (TAPS)
  ) u_regs (
    .clk                  (clk),
    .rst_n                (main_reset_n),
    .test_enable          (test_enable),
    .access_request       (access_request),
    .access_write         (access_write),
    .access_address       (access_address),
    .access_write_data    (access_write_data),
    .access_acknowledge   (access_acknowledge),
    .access_read_data     (access_read_data),
    .cfg_pre_len          (cfg_pre_len),
    .cfg_pre_code_pos     (cfg_pre_code_pos),
    .cfg_pre_code_neg     (cfg_pre_code_neg),
    .cfg_sfd              (cfg_sfd),
    .cfg_data_len         (cfg_data_len),
    .cfg_seed             (cfg_seed),
    .cfg_sts_len          (cfg_sts_len),
    .cfg_sts_position     (cfg_sts_position),
    .taps                 (taps),
    .arm                  (arm),
    .arm_trigger          (arm_trigger),
    .arm_offset           (arm_offset),
    .pass_start           (pass_start),
    .commit_request       (commit_request),
    .load_request         (load_request),
    .save_request         (save_request),
    .command_set          (command_set),
    .cfg_set              (cfg_set),
    .cfg_k                (cfg_k),
    .cfg_d                (cfg_d),
    .cfg_scale_i          (cfg_scale_i),
    .cfg_scale_q          (cfg_scale_q),
    .w_write              (w_write),
    .w_address            (w_address),
    .w_write_data         (w_write_data),
    .w_read_data          (w_read_data),
    .capture_read_request (host_capture_request),
    .capture_read_row     (host_capture_row),
    .capture_read_valid   (capture_read_valid),
    .capture_out_row      (capture_out_row),
    .capture_obs_row      (capture_obs_row),
    .store_request        (host_store_request),
    .store_address        (host_store_address),
    .store_read_valid     (store_read_valid),
    .store_read_data      (store_read_data),
    .modem_busy           (modem_busy),
    .modem_underrun       (modem_underrun),
    .sts_underrun         (sts_underrun),
    .capture_armed        (capture_armed),
    .capture_writing      (capture_writing),
    .capture_valid        (capture_valid),
    .pass_running         (pass_running),
    .transfer_running     (transfer_running),
    .commit_waiting       (commit_waiting),
    .w_held               (w_held),
    .pass_done            (pass_done),
    .pass_cycles          (pass_cycles),
    .clip_count           (clip_count),
    .count_loaded         (count_loaded),
    .g_table              (g_table)
  );

  // ------------------------------------------------------------
  // Chip mapper and pulse shaper
  // ------------------------------------------------------------

  logic [7:0]  chips;
  logic        chip_active;
  logic        pipeline_empty;
  logic        event_frame;
  logic        event_sfd;
  logic        event_data;
  logic        event_sts;
  logic [95:0] samples;

  dpd_chip_mapper u_chip_mapper (
    .clk              (clk),
    .rst_n            (main_reset_n),
    .test_enable      (test_enable),
    .modem_start      (modem_start),
    .modem_valid      (modem_valid),
    .modem_data       (modem_data),
    .sec_valid        (sec_valid),
    .sec_data         (sec_data),
    .cfg_pre_len      (cfg_pre_len),
    .cfg_pre_code_pos (cfg_pre_code_pos),
    .cfg_pre_code_neg (cfg_pre_code_neg),
    .cfg_sfd          (cfg_sfd),
    .cfg_data_len     (cfg_data_len),
    .cfg_seed         (cfg_seed),
    .cfg_sts_len      (cfg_sts_len),
    .cfg_sts_position (cfg_sts_position),
    .modem_ready      (modem_ready),
    .modem_busy       (modem_busy),
    .modem_error      (modem_error),
    .sec_ready        (sec_ready),
    .chips            (chips),
    .chip_active      (chip_active),
    .pipeline_empty   (pipeline_empty),
    .event_frame      (event_frame),
    .event_sfd        (event_sfd),
    .event_data       (event_data),
    .event_sts        (event_sts),
    .modem_underrun   (modem_underrun),
    .sts_underrun     (sts_underrun)
  );

  dpd_pulse_shaper u_pulse_shaper (
    .clk         (clk),
    .rst_n       (main_reset_n),
    .test_enable (test_enable),
    .chips       (chips),
    .chip_active (chip_active),
    .taps        (taps),
    .samples     (samples)
  );

  // ------------------------------------------------------------
  // Predistorter
  // ------------------------------------------------------------

  logic [31:0]         sample_bins;
  logic [7:0]          row_enable;
  logic [ROW_BITS-1:0] rows;
  logic                commit;
  logic [7:0]          clipped;

  for (genvar j = 0; j < 8; j++) begin : u_lane
    dpd_lane #(
      .TAPS (TAPS),
      .LANE (j)
    ) u_unit (
      .clk         (clk),
      .rst_n       (main_reset_n),
      .test_enable (test_enable),
      .samples     (samples),
      .rows        (rows),
      .bin         (sample_bins[4*j+3:4*j]),
      .row_enable  (row_enable[j]),
      .dac_i       (dac_i[12*j+11:12*j]),
      .dac_q       (dac_q[12*j+11:12*j]),
      .clipped     (clipped[j])
    );
  end

  dpd_gain_table #(
    .TAPS (TAPS)
  ) u_gain_table (
    .clk         (clk),
    .rst_n       (main_reset_n),
    .test_enable (test_enable),
    .sample_bins (sample_bins),
    .row_enable  (row_enable),
    .commit      (commit),
    .w_table     (w_table),
    .rows        (rows),
    .g_table     (g_table)
  );

  dpd_clip_counter u_clip_counter (
    .clk          (clk),
    .rst_n        (main_reset_n),
    .test_enable  (test_enable),
    .clipped      (clipped),
    .modem_busy   (modem_busy),
    .clip_count   (clip_count),
    .count_loaded (count_loaded)
  );

  // ------------------------------------------------------------
  // Capture
  // ------------------------------------------------------------

  logic         update_capture_request;
  logic [8:0]   update_capture_row;

  dpd_capture u_capture (
    .clk                 (clk),
    .rst_n               (main_reset_n),
    .test_enable         (test_enable),
    .obs_i               (obs_i),
    .obs_q               (obs_q),
    .dac_i               (dac_i),
    .dac_q               (dac_q),
    .arm                 (arm),
    .arm_trigger         (arm_trigger),
    .arm_offset          (arm_offset),
    .event_frame         (event_frame),
    .event_sfd           (event_sfd),
    .event_data          (event_data),
    .event_sts           (event_sts),
    .update_read_request (update_capture_request),
    .update_read_row     (update_capture_row),
    .host_read_request   (host_capture_request),
    .host_read_row       (host_capture_row),
    .read_valid          (capture_read_valid),
    .read_out_row        (capture_out_row),
    .read_obs_row        (capture_obs_row),
    .armed               (capture_armed),
    .writing             (capture_writing),
    .capture_valid       (capture_valid)
  );

  // ------------------------------------------------------------
  // Update engine and coefficient store
  // ------------------------------------------------------------

  logic        update_store_request;
  logic        update_store_write;
  logic [8:0]  update_store_address;
  logic [63:0] update_store_data;

  dpd_update #(
    .TAPS (TAPS)
  ) u_update (
    .clk                  (clk),
    .rst_n                (main_reset_n),
    .test_enable          (test_enable),
    .pass_start           (pass_start),
    .commit_request       (commit_request),
    .load_request         (load_request),
    .save_request         (save_request),
    .command_set          (command_set),
    .cfg_set              (cfg_set),
    .cfg_k                (cfg_k),
    .cfg_d                (cfg_d),
    .cfg_scale_i          (cfg_scale_i),
    .cfg_scale_q          (cfg_scale_q),
    .pipeline_empty       (pipeline_empty),
    .g_table              (g_table),
    .capture_read_request (update_capture_request),
    .capture_read_row     (update_capture_row),
    .capture_read_valid   (capture_read_valid),
    .capture_out_row      (capture_out_row),
    .capture_obs_row      (capture_obs_row),
    .store_request        (update_store_request),
    .store_write          (update_store_write),
    .store_address        (update_store_address),
    .store_write_data     (update_store_data),
    .store_read_valid     (store_read_valid),
    .store_read_data      (store_read_data),
    .w_write              (w_write),
    .w_address            (w_address),
    .w_write_data         (w_write_data),
    .w_read_data          (w_read_data),
    .commit               (commit),
    .w_table              (w_table),
    .pass_running         (pass_running),
    .transfer_running     (transfer_running),
    .commit_waiting       (commit_waiting),
    .w_held               (w_held),
    .pass_done            (pass_done),
    .pass_cycles          (pass_cycles)
  );

  dpd_coef_store u_coef_store (
    .clk               (clk),
    .rst_n             (main_reset_n),
    .test_enable       (test_enable),
    .update_request    (update_store_request),
    .update_write      (update_store_write),
    .update_address    (update_store_address),
    .update_write_data (update_store_data),
    .host_request      (host_store_request),
    .host_address      (host_store_address),
    .read_valid        (store_read_valid),
    .read_data         (store_read_data)
  );

endmodule
