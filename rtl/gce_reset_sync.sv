// ============================================================================
// gce_reset_sync.sv: reset synchronizer with block and clear
// ============================================================================

module gce_reset_sync (
  input  logic clk,
  input  logic reset_n_port,
  input  logic scan_mode,
  output logic block,
  output logic block_next,
  output logic clearing,
  output logic clear_n
);

  logic [1:0] sync_q;
  logic       hold;
  logic       block_q;
  logic       clear_q;
  logic       clear_n_sync;
  logic       reset_port;

  // Port synchronizer
  always_ff @(posedge clk) begin
    sync_q <= {sync_q[0], reset_n_port};
  end

  assign hold = !sync_q[1];

  // Block before clear, clear released before block
  // These flops have no reset of their own because they generate it.
  assign block_next = hold | clear_q;
  assign clearing   = clear_q;

  always_ff @(posedge clk) begin
    block_q <= block_next;
    clear_q <= hold & block_q;
  end

  // Scan bypass
  // Kit multiplexers keep the bypass a separate cell, so that case analysis
  // on scan_mode cuts the port from the functional reset in timing.
  assign clear_n_sync = !clear_q;
  assign reset_port   = !reset_n_port;

  sg13g2_mux2_1 u_clear_bypass (
    .A0 (clear_n_sync),
    .A1 (reset_n_port),
    .S  (scan_mode),
    .X  (clear_n)
  );

  sg13g2_mux2_1 u_block_bypass (
    .A0 (block_q),
    .A1 (reset_port),
    .S  (scan_mode),
    .X  (block)
  );

endmodule
