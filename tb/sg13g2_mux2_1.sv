// ============================================================================
// sg13g2_mux2_1.sv: simulation model of the kit multiplexer
// ============================================================================

// Only the simulator's own runs use this model, because the kit's cell
// models need primitives that it cannot read. Sign-off brings its own.
module sg13g2_mux2_1 (
  output logic X,
  input  logic A0,
  input  logic A1,
  input  logic S
);

  assign X = S ? A1 : A0;

endmodule
