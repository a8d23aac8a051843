// ============================================================
// dpd_gain_table.sv  Active gain tables and row-read ports
// ============================================================
module dpd_gain_table #(
  parameter int TAPS = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,
  input  logic [31:0]            sample_bins,
  input  logic [7:0]             row_enable,
  input  logic                   commit,
  input  logic [TAPS*16*24-1:0]  w_table,
  output logic [8*TAPS*24-1:0]   rows,
  output logic [TAPS*16*24-1:0]  g_table
);

  // Entry 0x400 + 0j is a gain of 1.0 in Q2.10
  localparam logic [16*24-1:0] IDENTITY = {16{24'h000400}};

  // ------------------------------------------------------------
  // Active tables, one gate a tap
  // ------------------------------------------------------------

  for (genvar m = 0; m < TAPS; m++) begin : tap
    logic              table_clk;
    logic [16*24-1:0]  entries;

    dpd_clock_gate u_gate (
      .clk         (clk),
      .enable      (commit),
      .test_enable (test_enable),
      .gated_clk   (table_clk)
    );

    always_ff @(posedge table_clk or negedge rst_n) begin
      if (!rst_n) begin
        entries <= (m == 0) ? IDENTITY : '0;
      end else begin
        entries <= w_table[m*16*24 +: 16*24];
      end
    end

    assign g_table[m*16*24 +: 16*24] = entries;
  end

  // ------------------------------------------------------------
  // C+4 row reads, one gate a sample
  // ------------------------------------------------------------

  for (genvar j = 0; j < 8; j++) begin : sample
    logic                 row_clk;
    logic [3:0]           bin;
    logic [TAPS*24-1:0]   row_next;
    logic [TAPS*24-1:0]   row;

    assign bin = sample_bins[4*j +: 4];

    always_comb begin
      for (int m = 0; m < TAPS; m++) begin
        row_next[24*m +: 24] = g_table[(16*m + int'(bin))*24 +: 24];
      end
    end

    dpd_clock_gate u_gate (
      .clk         (clk),
      .enable      (row_enable[j]),
      .test_enable (test_enable),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk or negedge rst_n) begin
      if (!rst_n) begin
        row <= '0;
      end else begin
        row <= row_next;
      end
    end

    assign rows[j*TAPS*24 +: TAPS*24] = row;
  end

endmodule
