// ============================================================================
// gce_sram_512x64.sv: 512x64 single-port SRAM macro wrapper
// ============================================================================

module gce_sram_512x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        block,
  input  logic        enable,
  input  logic        write,
  input  logic        read,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic macro_enable;

  assign macro_enable = enable & !scan_en & !block;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_enable),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // Read spacing
  // The read data is captured on the second edge under a two-cycle path, so a
  // read in the following cycle would overwrite it too early.
  logic read_issued;

  assign read_issued = macro_enable & read;

  read_spacing : assert property (@(posedge clk) disable iff (block !== 1'b0) read_issued |=> !read_issued)
    else $error("gce_sram_512x64: read in two consecutive cycles");

endmodule
