// ============================================================================
// prf_bank.sv - snapshot bank with registered SRAM interface
// ============================================================================

module prf_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data
);

  // Macro input registers
  logic [7:0]  addr_q;
  logic [31:0] din_q;
  logic        men_q;
  logic        wen_q;
  logic        ren_q;

  // Address and write data load only with an access of this bank, so an
  // idle bank's macro pins keep their last values.
  logic access;
  logic addr_clk;
  logic din_clk;

  assign access = wr_en | rd_en;

  prf_clock_gate u_addr_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (test_enable),
    .gated_clk   (addr_clk)
  );

  prf_clock_gate u_din_gate (
    .clk         (clk),
    .enable      (wr_en),
    .test_enable (test_enable),
    .gated_clk   (din_clk)
  );

  always_ff @(posedge addr_clk) begin
    addr_q <= wr_en ? wr_addr : rd_addr;
  end

  always_ff @(posedge din_clk) begin
    din_q <= wr_data;
  end

  // A write wins over a read of the same bank, which the controllers never issue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men_q <= 1'b0;
      wen_q <= 1'b0;
      ren_q <= 1'b0;
    end else begin
      men_q <= wr_en | rd_en;
      wen_q <= wr_en;
      ren_q <= rd_en & ~wr_en;
    end
  end

  // Macro
  logic [31:0] dout;

  prf_sram_256x32 u_sram (
    .clk  (clk),
    .men  (men_q),
    .wen  (wen_q),
    .ren  (ren_q),
    .addr (addr_q),
    .din  (din_q),
    .dout (dout)
  );

  // Read data register
  logic read_pending_q;
  logic read_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending_q <= 1'b0;
    end else begin
      read_pending_q <= ren_q;
    end
  end

  // The register only clocks in the cycle after a read edge, so an idle
  // bank's read data register and its clock leaf stay quiet.
  prf_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_pending_q),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  logic [31:0] rd_data_q;

  always_ff @(posedge read_clk) begin
    rd_data_q <= dout;
  end

  assign rd_data = rd_data_q;

endmodule
