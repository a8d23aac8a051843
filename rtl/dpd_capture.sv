// ============================================================
// dpd_capture.sv  Output and feedback capture banks
// ============================================================
module dpd_capture (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic [95:0]  obs_i,
  input  logic [95:0]  obs_q,
  input  logic [95:0]  dac_i,
  input  logic [95:0]  dac_q,
  input  logic         arm,
  input  logic [1:0]   arm_trigger,
  input  logic [15:0]  arm_offset,
  input  logic         event_frame,
  input  logic         event_sfd,
  input  logic         event_data,
  input  logic         event_sts,
  input  logic         update_read_request,
  input  logic [8:0]   update_read_row,
  input  logic         host_read_request,
  input  logic [8:0]   host_read_row,
  output logic         read_valid,
  output logic [191:0] read_out_row,
  output logic [191:0] read_obs_row,
  output logic         armed,
  output logic         writing,
  output logic         capture_valid
);

  // ------------------------------------------------------------
  // Capture sequence
  // ------------------------------------------------------------

  // Row r is written from the edge K + r, with K = C_t + 8 + offset.
  // The trigger event is seen in the cycle after C_t, so the delay
  // counter starts at offset + 6 and row 0 is written in cycle K.
  logic        waiting;
  logic [1:0]  trigger;
  logic        counting;
  logic [16:0] delay;
  logic        rows_writing;
  logic [8:0]  row;
  logic        obs_write_held;
  logic        out_write_held;
  logic        read_launched;
  logic        read_done;
  logic        read_request;
  logic [8:0]  read_row;
  logic        triggered;
  logic        rows_writing_next;

  assign read_request = update_read_request | host_read_request;
  assign read_row     = update_read_request ? update_read_row : host_read_row;

  always_comb begin
    case (trigger)
      2'd0:    triggered = event_frame;
      2'd1:    triggered = event_sfd;
      2'd2:    triggered = event_data;
      default: triggered = event_sts;
    endcase
  end

  assign rows_writing_next = (counting && delay == '0) || (rows_writing && row != 9'd511);

  logic control_clk;

  dpd_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (arm | waiting | counting | rows_writing | obs_write_held | out_write_held
                  | read_request | read_launched | read_done | read_valid),
    .test_enable (test_enable),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting        <= 1'b0;
      trigger        <= '0;
      counting       <= 1'b0;
      delay          <= '0;
      rows_writing   <= 1'b0;
      row            <= '0;
      obs_write_held <= 1'b0;
      out_write_held <= 1'b0;
      capture_valid  <= 1'b0;
      read_launched  <= 1'b0;
      read_done      <= 1'b0;
      read_valid     <= 1'b0;
    end else begin
      if (arm) begin
        waiting <= 1'b1;
        trigger <= arm_trigger;
        delay   <= 17'(arm_offset) + 17'd6;
      end else if (waiting && triggered) begin
        waiting  <= 1'b0;
        counting <= 1'b1;
      end else if (counting) begin
        delay    <= delay - 17'd1;
        counting <= delay != '0;
      end
      rows_writing   <= rows_writing_next;
      row            <= rows_writing ? row + 9'd1 : 9'd0;
      obs_write_held <= rows_writing;
      out_write_held <= obs_write_held;
      if (arm) begin
        capture_valid <= 1'b0;
      end else if (out_write_held && !obs_write_held) begin
        capture_valid <= 1'b1;
      end
      read_launched <= read_request;
      read_done     <= read_launched;
      read_valid    <= read_done;
    end
  end

  assign armed   = waiting;
  assign writing = counting | rows_writing | obs_write_held | out_write_held;

  // ------------------------------------------------------------
  // Row words
  // ------------------------------------------------------------

  // Feedback is sampled at K + r by the port register, the DAC word
  // presented from K + r is registered at K + r + 1. The feedback
  // bank therefore writes each row one edge before the output bank.
  logic         obs_clk;
  logic [191:0] obs_row;
  logic         dac_clk;
  logic [191:0] dac_row;
  logic [191:0] obs_row_next;
  logic [191:0] dac_row_next;

  for (genvar i = 0; i < 8; i++) begin : sample
    assign obs_row_next[24*i +: 24] = {obs_q[12*i +: 12], obs_i[12*i +: 12]};
    assign dac_row_next[24*i +: 24] = {dac_q[12*i +: 12], dac_i[12*i +: 12]};
  end

  dpd_clock_gate u_obs_gate (
    .clk         (clk),
    .enable      (rows_writing_next),
    .test_enable (test_enable),
    .gated_clk   (obs_clk)
  );

  always_ff @(posedge obs_clk or negedge rst_n) begin
    if (!rst_n) begin
      obs_row <= '0;
    end else begin
      obs_row <= obs_row_next;
    end
  end

  dpd_clock_gate u_dac_gate (
    .clk         (clk),
    .enable      (rows_writing),
    .test_enable (test_enable),
    .gated_clk   (dac_clk)
  );

  always_ff @(posedge dac_clk or negedge rst_n) begin
    if (!rst_n) begin
      dac_row <= '0;
    end else begin
      dac_row <= dac_row_next;
    end
  end

  // ------------------------------------------------------------
  // Banks
  // ------------------------------------------------------------

  // Each SRAM has its own input registers, without reset, and one
  // gate for its clock pin and read register. That gate opens only
  // while the input registers hold a request loaded after reset, or
  // for the read register's capture one edge after a read.
  logic [8:0] obs_address;

  for (genvar k = 0; k < 3; k++) begin : u_obs_bank
    logic        input_clk;
    logic        macro_clk;
    logic        enable;
    logic        write;
    logic [8:0]  address;
    logic [63:0] write_data;
    logic [63:0] read_data;
    logic [63:0] read_held;

    dpd_clock_gate u_input_gate (
      .clk         (clk),
      .enable      (rows_writing | read_request | obs_write_held | read_launched),
      .test_enable (test_enable),
      .gated_clk   (input_clk)
    );

    always_ff @(posedge input_clk) begin
      enable     <= rows_writing | read_request;
      write      <= rows_writing;
      address    <= rows_writing ? row : read_row;
      write_data <= obs_row[64*k +: 64];
    end

    dpd_clock_gate u_macro_gate (
      .clk         (clk),
      .enable      (obs_write_held | read_launched | read_done),
      .test_enable (test_enable),
      .gated_clk   (macro_clk)
    );

    dpd_sram_512x64 u_sram (
      .clk        (macro_clk),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (write_data),
      .read_data  (read_data)
    );

    always_ff @(posedge macro_clk or negedge rst_n) begin
      if (!rst_n) begin
        read_held <= '0;
      end else begin
        read_held <= read_data;
      end
    end

    assign read_obs_row[64*k +: 64] = read_held;
  end

  assign obs_address = u_obs_bank[0].address;

  for (genvar k = 0; k < 3; k++) begin : u_out_bank
    logic        input_clk;
    logic        macro_clk;
    logic        enable;
    logic        write;
    logic [8:0]  address;
    logic [63:0] write_data;
    logic [63:0] read_data;
    logic [63:0] read_held;

    dpd_clock_gate u_input_gate (
      .clk         (clk),
      .enable      (obs_write_held | read_request | out_write_held | read_launched),
      .test_enable (test_enable),
      .gated_clk   (input_clk)
    );

    always_ff @(posedge input_clk) begin
      enable     <= obs_write_held | read_request;
      write      <= obs_write_held;
      address    <= obs_write_held ? obs_address : read_row;
      write_data <= dac_row[64*k +: 64];
    end

    dpd_clock_gate u_macro_gate (
      .clk         (clk),
      .enable      (out_write_held | read_launched | read_done),
      .test_enable (test_enable),
      .gated_clk   (macro_clk)
    );

    dpd_sram_512x64 u_sram (
      .clk        (macro_clk),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (write_data),
      .read_data  (read_data)
    );

    always_ff @(posedge macro_clk or negedge rst_n) begin
      if (!rst_n) begin
        read_held <= '0;
      end else begin
        read_held <= read_data;
      end
    end

    assign read_out_row[64*k +: 64] = read_held;
  end

endmodule
