// ============================================================
// update_miter.sv  Frozen and mutated update engine compared
// ============================================================
module update_miter (
  input logic          clk,
  input logic          rst_n,
  input logic          test_enable,
  input logic          pass_start,
  input logic          commit_request,
  input logic          load_request,
  input logic          save_request,
  input logic [3:0]    command_set,
  input logic [3:0]    cfg_set,
  input logic [3:0]    cfg_k,
  input logic [7:0]    cfg_d,
  input logic [11:0]   cfg_scale_i,
  input logic [11:0]   cfg_scale_q,
  input logic          pipeline_empty,
  input logic [1535:0] g_table,
  input logic          host_read_valid,
  input logic [191:0]  capture_out_row,
  input logic [191:0]  capture_obs_row,
  input logic          store_read_valid,
  input logic [63:0]   store_read_data,
  input logic          w_write,
  input logic [6:0]    w_address,
  input logic [23:0]   w_write_data
);

  // Reset in the first cycle
  logic started;

  initial started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  always @* begin
    if (!started) assume (!rst_n);
  end

  // Functional mode only. With scan_en high every gate opens and out_pick
  // reaches out_sample in any cycle, but the layout's scan chains then
  // overwrite every register anyway.
  always @* begin
    assume (!test_enable);
  end

  // Capture read returns
  // The capture banks return a read three cycles after its request. The
  // register interface serves one access at a time and refuses capture
  // reads during a pass, so a host read never returns while pass_running
  // is high.
  logic [1:0] gold_request_held;
  logic       gold_request_valid;
  logic       capture_read_valid;
  logic       gold_capture_read_request, mutant_capture_read_request;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gold_request_held  <= '0;
      gold_request_valid <= 1'b0;
    end else begin
      gold_request_held  <= {gold_request_held[0], gold_capture_read_request};
      gold_request_valid <= gold_request_held[1];
    end
  end

  logic gold_pass_running, mutant_pass_running;

  assign capture_read_valid = gold_request_valid | (host_read_valid & !gold_pass_running);

  logic [8:0]    gold_capture_read_row, mutant_capture_read_row;
  logic          gold_store_request, mutant_store_request;
  logic          gold_store_write, mutant_store_write;
  logic [8:0]    gold_store_address, mutant_store_address;
  logic [63:0]   gold_store_write_data, mutant_store_write_data;
  logic [23:0]   gold_w_read_data, mutant_w_read_data;
  logic          gold_commit, mutant_commit;
  logic [1535:0] gold_w_table, mutant_w_table;
  logic          gold_transfer_running, mutant_transfer_running;
  logic          gold_commit_waiting, mutant_commit_waiting;
  logic          gold_w_held, mutant_w_held;
  logic          gold_pass_done, mutant_pass_done;
  logic [31:0]   gold_pass_cycles, mutant_pass_cycles;

`include "registers.vh"

  dpd_update_gold u_gold (
    .clk(clk), .rst_n(rst_n), .test_enable(test_enable), .pass_start(pass_start),
    .commit_request(commit_request), .load_request(load_request), .save_request(save_request),
    .command_set(command_set), .cfg_set(cfg_set), .cfg_k(cfg_k), .cfg_d(cfg_d),
    .cfg_scale_i(cfg_scale_i), .cfg_scale_q(cfg_scale_q), .pipeline_empty(pipeline_empty),
    .g_table(g_table), .capture_read_request(gold_capture_read_request),
    .capture_read_row(gold_capture_read_row), .capture_read_valid(capture_read_valid),
    .capture_out_row(capture_out_row), .capture_obs_row(capture_obs_row),
    .store_request(gold_store_request), .store_write(gold_store_write),
    .store_address(gold_store_address), .store_write_data(gold_store_write_data),
    .store_read_valid(store_read_valid), .store_read_data(store_read_data),
    .w_write(w_write), .w_address(w_address), .w_write_data(w_write_data),
    .w_read_data(gold_w_read_data), .commit(gold_commit), .w_table(gold_w_table),
    .pass_running(gold_pass_running), .transfer_running(gold_transfer_running),
    .commit_waiting(gold_commit_waiting), .w_held(gold_w_held), .pass_done(gold_pass_done),
    .pass_cycles(gold_pass_cycles)
`include "gold_ports.vh"
  );

  dpd_update_mutant u_mutant (
    .clk(clk), .rst_n(rst_n), .test_enable(test_enable), .pass_start(pass_start),
    .commit_request(commit_request), .load_request(load_request), .save_request(save_request),
    .command_set(command_set), .cfg_set(cfg_set), .cfg_k(cfg_k), .cfg_d(cfg_d),
    .cfg_scale_i(cfg_scale_i), .cfg_scale_q(cfg_scale_q), .pipeline_empty(pipeline_empty),
    .g_table(g_table), .capture_read_request(mutant_capture_read_request),
    .capture_read_row(mutant_capture_read_row), .capture_read_valid(capture_read_valid),
    .capture_out_row(capture_out_row), .capture_obs_row(capture_obs_row),
    .store_request(mutant_store_request), .store_write(mutant_store_write),
    .store_address(mutant_store_address), .store_write_data(mutant_store_write_data),
    .store_read_valid(store_read_valid), .store_read_data(store_read_data),
    .w_write(w_write), .w_address(w_address), .w_write_data(w_write_data),
    .w_read_data(mutant_w_read_data), .commit(mutant_commit), .w_table(mutant_w_table),
    .pass_running(mutant_pass_running), .transfer_running(mutant_transfer_running),
    .commit_waiting(mutant_commit_waiting), .w_held(mutant_w_held), .pass_done(mutant_pass_done),
    .pass_cycles(mutant_pass_cycles)
`include "mutant_ports.vh"
  );

  // Outputs
  // The capture takes the read row only with the read request.
  always @* begin
    assert (gold_capture_read_request == mutant_capture_read_request);
    if (gold_capture_read_request) assert (gold_capture_read_row == mutant_capture_read_row);
    assert (gold_store_request == mutant_store_request);
    assert (gold_store_write == mutant_store_write);
    assert (gold_store_address == mutant_store_address);
    assert (gold_store_write_data == mutant_store_write_data);
    assert (gold_w_read_data == mutant_w_read_data);
    assert (gold_commit == mutant_commit);
    assert (gold_w_table == mutant_w_table);
    assert (gold_pass_running == mutant_pass_running);
    assert (gold_transfer_running == mutant_transfer_running);
    assert (gold_commit_waiting == mutant_commit_waiting);
    assert (gold_w_held == mutant_w_held);
    assert (gold_pass_done == mutant_pass_done);
    assert (gold_pass_cycles == mutant_pass_cycles);
  end
  // Registers
`include "equal.vh"

  // Pass sequence
  // Requests leave in pass cycles 6 and 8 and return in 9 and 11, where
  // expect_obs picks the feedback and then the output sample. The mutant
  // loads out_pick from the same sample index in every other cycle of a
  // step, so it agrees with the frozen copy from cycle 8 to the end.
  logic       in_pass;
  logic [4:0] cycle;
  logic [2:0] pick;
  logic [8:0] row;

  assign in_pass = gold_r_state == 3'd1;
  assign cycle   = gold_r_cycle;
  assign {row, pick} = gold_r_sample + 12'd1;

  always @* begin
    assert (gold_r_state <= 3'd4);
    if (in_pass) begin
      assert (gold_r_pass_flag);
      assert (cycle <= 5'd15);
      assert (gold_r_expect_obs == !(cycle == 5'd10 || cycle == 5'd11));
    end
    assert (gold_capture_read_request == (in_pass && (cycle == 5'd6 || cycle == 5'd8)));
    assert (gold_request_held[0] == (in_pass && (cycle == 5'd7 || cycle == 5'd9)));
    assert (gold_request_held[1] == (in_pass && (cycle == 5'd8 || cycle == 5'd10)));
    assert (gold_request_valid == (in_pass && (cycle == 5'd9 || cycle == 5'd11)));
    if (in_pass && cycle >= 5'd8) begin
      assert (gold_r_out_pick == pick);
      assert (mutant_r_out_pick == pick);
    end
    if (in_pass && cycle == 5'd7) begin
      assert (mutant_r_out_pick == pick);
      assert (mutant_r_capture_read_row == row);
    end
  end

endmodule
