// ============================================================================
// gce_reset_sync.sv: reset synchronizer with block and clear
// ============================================================================

module gce_reset_sync (
  input  logic clk,
  input  logic reset_n_port,
  input  logic scan_mode,
  output logic block,
  output logic clear_n
);

  logic [1:0] sync_q;
  logic       hold;
  logic       block_q;
  logic       clear_q;

  // Port synchronizer
  always_ff @(posedge clk) begin
    sync_q <= {sync_q[0], reset_n_port};
  end

  assign hold = !sync_q[1];

  // Block before clear, clear released before block
  // These flops have no reset of their own because they generate it.
  always_ff @(posedge clk) begin
    block_q <= hold | clear_q;
    clear_q <= hold & block_q;
  end

  // Scan bypass
  assign clear_n = scan_mode ? reset_n_port : !clear_q;
  assign block   = scan_mode ? !reset_n_port : block_q;

endmodule
