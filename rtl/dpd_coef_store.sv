// ============================================================
// dpd_coef_store.sv  Coefficient-set SRAM with two users
// ============================================================
module dpd_coef_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        update_request,
  input  logic        update_write,
  input  logic [8:0]  update_address,
  input  logic [63:0] update_write_data,
  input  logic        host_request,
  input  logic [8:0]  host_address,
  output logic        read_valid,
  output logic [63:0] read_data
);

  // ------------------------------------------------------------
  // SRAM inputs
  // ------------------------------------------------------------

  // No reset: the SRAM pins change only at clock edges, so a main
  // reset never presents a partly cleared address or word.
  logic        input_clk;
  logic        sram_enable;
  logic        sram_write;
  logic [8:0]  sram_address;
  logic [63:0] sram_write_data;

  dpd_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (update_request | host_request | sram_enable),
    .test_enable (test_enable),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    sram_enable     <= update_request | host_request;
    sram_write      <= update_request & update_write;
    sram_address    <= update_request ? update_address : host_address;
    sram_write_data <= update_write_data;
  end

  // ------------------------------------------------------------
  // SRAM and read register
  // ------------------------------------------------------------

  logic        sram_clk;
  logic        read_pending;
  logic [63:0] sram_read_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_valid   <= 1'b0;
    end else begin
      read_pending <= sram_enable & ~sram_write;
      read_valid   <= read_pending;
    end
  end

  // The SRAM clock pin and its read register share one gate.
  dpd_clock_gate u_sram_gate (
    .clk         (clk),
    .enable      (sram_enable | read_pending),
    .test_enable (test_enable),
    .gated_clk   (sram_clk)
  );

  dpd_sram_512x64 u_sram (
    .clk        (sram_clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data),
    .read_data  (sram_read_data)
  );

  always_ff @(posedge sram_clk) begin
    read_data <= sram_read_data;
  end

endmodule
