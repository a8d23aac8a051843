// ============================================================
// dpd_lane.sv  LUT memory-polynomial predistorter lane
// ============================================================
module dpd_lane #(
  parameter int TAPS = 4,
  parameter int LANE = 0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,
  // A lane reads only the samples and row slices of its own taps.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [95:0]          samples,
  input  logic [8*TAPS*24-1:0] rows,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]           bin,
  output logic                 row_enable,
  output logic [11:0]          dac_i,
  output logic [11:0]          dac_q,
  output logic                 clipped
);

  // Smallest magnitude of each bin, ceil(512 * sqrt(b)), so that
  // bin = min(15, x*x >> 18) needs no squarer.
  localparam logic [11:0] BIN_EDGE [16] = '{
    12'd0,    12'd512,  12'd725,  12'd887,
    12'd1024, 12'd1145, 12'd1255, 12'd1355,
    12'd1449, 12'd1536, 12'd1620, 12'd1699,
    12'd1774, 12'd1847, 12'd1916, 12'd1983
  };

  logic signed [23:0] product_i     [TAPS];
  logic signed [23:0] product_q     [TAPS];
  logic [TAPS-1:0]    product_valid;

  // ------------------------------------------------------------
  // Taps
  // ------------------------------------------------------------

  // Tap m multiplies sample LANE-m. Where that index is negative
  // the sample and its row slice belong to the previous cycle and
  // pass one extra register.
  for (genvar m = 0; m < TAPS; m++) begin : tap
    localparam int  SOURCE = (LANE - m + 8) % 8;
    localparam bit  WRAP   = LANE < m;

    logic [11:0] source_sample;
    logic        source_nonzero;

    assign source_sample  = samples[12*SOURCE +: 12];
    assign source_nonzero = |source_sample;

    // C+3 sample delay line
    logic        delay1_clk;
    logic [11:0] delay1_sample;
    logic        delay1_nonzero;

    dpd_clock_gate u_delay1_gate (
      .clk         (clk),
      .enable      (source_nonzero | delay1_nonzero),
      .test_enable (test_enable),
      .gated_clk   (delay1_clk)
    );

    always_ff @(posedge delay1_clk or negedge rst_n) begin
      if (!rst_n) begin
        delay1_sample  <= '0;
        delay1_nonzero <= 1'b0;
      end else begin
        delay1_sample  <= source_sample;
        delay1_nonzero <= source_nonzero;
      end
    end

    // Bin of the lane's own sample
    if (m == 0) begin : own
      logic [11:0] magnitude;
      logic [3:0]  bin_next;
      logic [3:0]  sample_bin;

      assign magnitude = source_sample[11] ? -source_sample : source_sample;

      always_comb begin
        bin_next = '0;
        for (int b = 1; b < 16; b++) begin
          if (magnitude >= BIN_EDGE[b]) begin
            bin_next = 4'(b);
          end
        end
      end

      always_ff @(posedge delay1_clk or negedge rst_n) begin
        if (!rst_n) begin
          sample_bin <= '0;
        end else begin
          sample_bin <= bin_next;
        end
      end

      assign bin        = sample_bin;
      assign row_enable = delay1_nonzero;
    end

    // C+4 sample delay line, aligned with the row read
    logic        delay2_clk;
    logic [11:0] delay2_sample;
    logic        delay2_nonzero;

    dpd_clock_gate u_delay2_gate (
      .clk         (clk),
      .enable      (delay1_nonzero | delay2_nonzero),
      .test_enable (test_enable),
      .gated_clk   (delay2_clk)
    );

    always_ff @(posedge delay2_clk or negedge rst_n) begin
      if (!rst_n) begin
        delay2_sample  <= '0;
        delay2_nonzero <= 1'b0;
      end else begin
        delay2_sample  <= delay1_sample;
        delay2_nonzero <= delay1_nonzero;
      end
    end

    // Operand source
    logic [11:0] operand_sample_next;
    logic [23:0] operand_gain_next;
    logic        operand_nonzero_next;

    if (WRAP) begin : previous
      logic        carry_clk;
      logic [11:0] carry_sample;
      logic [23:0] carry_gain;
      logic        carry_nonzero;

      dpd_clock_gate u_carry_gate (
        .clk         (clk),
        .enable      (delay2_nonzero | carry_nonzero),
        .test_enable (test_enable),
        .gated_clk   (carry_clk)
      );

      always_ff @(posedge carry_clk or negedge rst_n) begin
        if (!rst_n) begin
          carry_sample  <= '0;
          carry_gain    <= '0;
          carry_nonzero <= 1'b0;
        end else begin
          carry_sample  <= delay2_sample;
          carry_gain    <= rows[(SOURCE*TAPS+m)*24 +: 24];
          carry_nonzero <= delay2_nonzero;
        end
      end

      assign operand_sample_next  = carry_sample;
      assign operand_gain_next    = carry_gain;
      assign operand_nonzero_next = carry_nonzero;
    end else begin : current
      assign operand_sample_next  = delay2_sample;
      assign operand_gain_next    = rows[(SOURCE*TAPS+m)*24 +: 24];
      assign operand_nonzero_next = delay2_nonzero;
    end

    // C+5 operands, held while the sample is zero
    logic               operand_clk;
    logic signed [11:0] operand_sample;
    logic signed [11:0] operand_gain_i;
    logic signed [11:0] operand_gain_q;

    dpd_clock_gate u_operand_gate (
      .clk         (clk),
      .enable      (operand_nonzero_next),
      .test_enable (test_enable),
      .gated_clk   (operand_clk)
    );

    always_ff @(posedge operand_clk or negedge rst_n) begin
      if (!rst_n) begin
        operand_sample <= '0;
        operand_gain_i <= '0;
        operand_gain_q <= '0;
      end else begin
        operand_sample <= operand_sample_next;
        operand_gain_i <= operand_gain_next[11:0];
        operand_gain_q <= operand_gain_next[23:12];
      end
    end

    // C+5 operand flag, set while the operands hold a non-zero sample.
    // Its gate stays open one cycle after the last one, so it clears.
    logic valid_clk;
    logic operand_valid;

    dpd_clock_gate u_valid_gate (
      .clk         (clk),
      .enable      (operand_nonzero_next | operand_valid),
      .test_enable (test_enable),
      .gated_clk   (valid_clk)
    );

    always_ff @(posedge valid_clk or negedge rst_n) begin
      if (!rst_n) begin
        operand_valid <= 1'b0;
      end else begin
        operand_valid <= operand_nonzero_next;
      end
    end

    // Products of the gain's high six bits (signed) and low six bits
    // (unsigned), as in release 1.2, zero while the operands are not
    // valid, since they then hold an earlier sample.
    logic signed [17:0] high_i;
    logic signed [17:0] low_i;
    logic signed [17:0] high_q;
    logic signed [17:0] low_q;

    assign high_i = operand_sample * $signed(operand_gain_i[11:6]);
    assign low_i  = operand_sample * $signed({1'b0, operand_gain_i[5:0]});
    assign high_q = operand_sample * $signed(operand_gain_q[11:6]);
    assign low_q  = operand_sample * $signed({1'b0, operand_gain_q[5:0]});

    assign product_i[m]     = operand_valid ? $signed({high_i, 6'b0}) + 24'(low_i) : '0;
    assign product_q[m]     = operand_valid ? $signed({high_q, 6'b0}) + 24'(low_q) : '0;
    assign product_valid[m] = operand_valid;
  end

  // ------------------------------------------------------------
  // C+6 rounded sums
  // ------------------------------------------------------------

  // The low ten bits of each sum only carry into the kept bits.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [25:0] sum_i;
  logic signed [25:0] sum_q;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    sum_i = 26'sd512;
    sum_q = 26'sd512;
    for (int m = 0; m < TAPS; m++) begin
      sum_i += 26'(product_i[m]);
      sum_q += 26'(product_q[m]);
    end
  end

  logic               sum_clk;
  logic               sum_valid;
  logic signed [15:0] rounded_i;
  logic signed [15:0] rounded_q;

  // The gate stays open one cycle after the last valid operand, so the
  // rounded sums load zero.
  dpd_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (|product_valid | sum_valid),
    .test_enable (test_enable),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      rounded_i <= '0;
      rounded_q <= '0;
    end else begin
      sum_valid <= |product_valid;
      rounded_i <= sum_i[25:10];
      rounded_q <= sum_q[25:10];
    end
  end

  // ------------------------------------------------------------
  // C+7 saturation
  // ------------------------------------------------------------

  function automatic logic [11:0] saturate(input logic signed [15:0] value);
    if (value[15:11] == '0 || value[15:11] == '1) begin
      return value[11:0];
    end
    return value[15] ? 12'h800 : 12'h7ff;
  endfunction

  // The flag is taken from the sums, because a DAC word of 2047 or
  // -2048 can also be an exact result.
  logic saturated_i;
  logic saturated_q;

  assign saturated_i = rounded_i[15:11] != '0 && rounded_i[15:11] != '1;
  assign saturated_q = rounded_q[15:11] != '0 && rounded_q[15:11] != '1;

  logic        result_clk;
  logic        result_valid;
  logic [11:0] result_i;
  logic [11:0] result_q;
  logic        result_clipped;

  dpd_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (sum_valid | result_valid),
    .test_enable (test_enable),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid   <= 1'b0;
      result_i       <= '0;
      result_q       <= '0;
      result_clipped <= 1'b0;
    end else begin
      result_valid   <= sum_valid;
      result_i       <= saturate(rounded_i);
      result_q       <= saturate(rounded_q);
      result_clipped <= saturated_i | saturated_q;
    end
  end

  // ------------------------------------------------------------
  // C+8 converter word
  // ------------------------------------------------------------

  logic dac_clk;
  logic dac_active;

  dpd_clock_gate u_dac_gate (
    .clk         (clk),
    .enable      (result_valid | dac_active),
    .test_enable (test_enable),
    .gated_clk   (dac_clk)
  );

  always_ff @(posedge dac_clk or negedge rst_n) begin
    if (!rst_n) begin
      dac_active <= 1'b0;
      dac_i      <= '0;
      dac_q      <= '0;
      clipped    <= 1'b0;
    end else begin
      dac_active <= result_valid;
      dac_i      <= result_i;
      dac_q      <= result_q;
      clipped    <= result_clipped;
    end
  end

endmodule
