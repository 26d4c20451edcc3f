// ============================================================================
// sg13g2_slgcp_1.sv: simulation model of the kit clock gate
// ============================================================================

// Only the simulator's own runs use this model, because the kit's cell
// models need primitives that it cannot read. Sign-off brings its own.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic CLK,
  input  logic GATE,
  input  logic SCE
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
