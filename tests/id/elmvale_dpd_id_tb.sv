// ============================================================
// elmvale_dpd_id_tb.sv  ID register read over the ring
// ============================================================
`timescale 1ns/1ps

module elmvale_dpd_id_tb;

  localparam real        CLK_PERIOD_NS  = 8.0128;
  localparam real        RING_PERIOD_NS = 52.083;
  localparam real        RING_PHASE_NS  = 3.7171;
  localparam logic [7:0] NODE           = 8'h10;
  localparam logic [7:0] READ           = 8'h02;
  localparam int         TRIES          = 4;
  localparam int         WAIT_CYCLES    = 64;

  // ------------------------------------------------------------
  // Design under test in functional mode
  // ------------------------------------------------------------

  logic        clk           = 1'b0;
  logic        rst_n         = 1'b0;
  logic        ring_clk      = 1'b0;
  logic        ring_rst_n    = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data  = '0;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic        modem_ready;
  logic        modem_busy;
  logic        modem_error;
  logic        sec_ready;
  logic [95:0] dac_i;
  logic [95:0] dac_q;
  logic [15:0] scan_out;

  elmvale_dpd dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .modem_start    (1'b0),
    .modem_valid    (1'b0),
    .modem_ready    (modem_ready),
    .modem_data     (16'd0),
    .modem_busy     (modem_busy),
    .modem_error    (modem_error),
    .sec_valid      (1'b0),
    .sec_ready      (sec_ready),
    .sec_data       (4'd0),
    .dac_i          (dac_i),
    .dac_q          (dac_q),
    .obs_i          (96'd0),
    .obs_q          (96'd0),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #(RING_PHASE_NS);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // ------------------------------------------------------------
  // Packets
  // ------------------------------------------------------------

  // Inputs change and outputs are read at the falling ring edge.
  task automatic send_read(input logic [15:0] address);
    logic [7:0] bytes [0:7];
    bytes = '{NODE, READ, address[7:0], address[15:8], 8'hFF, 8'hFF, 8'hFF, 8'hFF};
    for (int b = 0; b < 8; b++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data  = bytes[b];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
  endtask

  task automatic collect(output logic [7:0] bytes [0:7], output bit complete);
    int received = 0;
    complete = 1'b0;
    for (int c = 0; c < WAIT_CYCLES && received < 8; c++) begin
      @(negedge ring_clk);
      if (ring_out_valid === 1'b1) begin
        bytes[received] = ring_out_data;
        received++;
      end
    end
    complete = received == 8;
  endtask

  // ------------------------------------------------------------
  // Read and verdict
  // ------------------------------------------------------------

  initial begin
    logic [31:0] expected;
    logic [31:0] value;
    logic [7:0]  bytes [0:7];
    bit          complete;
    int          status;
    int          tries;

    if (!$value$plusargs("expect=%h", expected)) begin
      $display("ID FAIL no expected value (+expect=HEX)");
      $finish;
    end

    // Both resets released well clear of either clock's edges.
    #(20 * RING_PERIOD_NS + 1.3);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    repeat (32) @(negedge ring_clk);

    status = -1;
    value  = 'x;
    for (tries = 1; tries <= TRIES; tries++) begin
      fork
        send_read(16'h0000);
        collect(bytes, complete);
      join
      if (!complete) begin
        $display("try %0d: the packet did not come back", tries);
        continue;
      end
      status = bytes[1][7:4];
      value  = {bytes[7], bytes[6], bytes[5], bytes[4]};
      $display("try %0d: node %h, command %h, status %0d, data %h", tries, bytes[0], bytes[1], status, value);
      if (bytes[1][2] === 1'b1 && status == 0) break;
      repeat (24) @(negedge ring_clk);
    end

    if (status != 0) $display("ID FAIL no done answer in %0d tries", TRIES);
    else if (value !== expected) $display("ID FAIL read 0x%h, expected 0x%h", value, expected);
    else $display("ID PASS read 0x%h", value);
    $finish;
  end

  initial begin
    #(400 * RING_PERIOD_NS);
    $display("ID FAIL time-out");
    $finish;
  end

endmodule
