// ============================================================
// dpd_clip_counter.sv  Clipped DAC samples of the last frame
// ============================================================
module dpd_clip_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic [7:0]  clipped,
  input  logic        modem_busy,
  output logic [23:0] clip_count,
  output logic        count_loaded
);

  // ------------------------------------------------------------
  // Frame end
  // ------------------------------------------------------------

  logic       tail_clk;
  logic       busy_seen;
  logic [3:0] tail;
  logic       frame_end;
  logic       load;

  // The last DAC word of a frame is loaded 10 edges after modem_busy
  // falls. The count is taken at the edge after, while the lanes still
  // show that word's flags.
  assign frame_end    = busy_seen & ~modem_busy;
  assign load         = tail == 4'd10;
  assign count_loaded = load;

  dpd_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (busy_seen != modem_busy || tail != 4'd0),
    .test_enable (test_enable),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge tail_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_seen <= 1'b0;
      tail      <= '0;
    end else begin
      busy_seen <= modem_busy;
      if (frame_end) begin
        tail <= 4'd1;
      end else if (load) begin
        tail <= '0;
      end else if (tail != 4'd0) begin
        tail <= tail + 4'd1;
      end
    end
  end

  // ------------------------------------------------------------
  // Count
  // ------------------------------------------------------------

  logic        total_clk;
  logic [3:0]  clipped_lanes;
  logic [23:0] clip_total;
  logic [23:0] total_next;

  always_comb begin
    clipped_lanes = '0;
    for (int j = 0; j < 8; j++) begin
      clipped_lanes += 4'(clipped[j]);
    end
  end

  // The total needs no stop at all ones. The longest frame that the
  // configuration allows has 9,665,248 samples, below 2^24.
  assign total_next = clip_total + 24'(clipped_lanes);

  dpd_clock_gate u_total_gate (
    .clk         (clk),
    .enable      (load | |clipped),
    .test_enable (test_enable),
    .gated_clk   (total_clk)
  );

  always_ff @(posedge total_clk or negedge rst_n) begin
    if (!rst_n) begin
      clip_total <= '0;
    end else begin
      clip_total <= load ? '0 : total_next;
    end
  end

  // The count loads through an enable on the free-running clock. Behind
  // a clock gate of its own, synthesis built every lane's tap products in
  // a larger form, about 8,300 cells in all.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clip_count <= '0;
    end else if (load) begin
      clip_count <= total_next;
    end
  end

endmodule
