// ============================================================================
// gce_bicubic_weights.sv: Catmull-Rom weights with edge replication
// ============================================================================

module gce_bicubic_weights (
  input  logic [5:0]        cell_index,
  input  logic [7:0]        fraction,
  output logic [3:0][13:0]  weight
);

  // --------------------------------------------------------------------------
  // Weight table, four 14-bit weights per fraction
  // --------------------------------------------------------------------------

  function automatic logic [256*56-1:0] weight_table();
    logic [256*56-1:0] table_bits;
    longint            f;
    longint            w [4];
    for (int i = 0; i < 256; i++) begin
      f    = longint'(i);
      w[0] = (-f * f * f + 512 * f * f - 65536 * f) >>> 13;
      w[1] = (3 * f * f * f - 1280 * f * f + (longint'(1) << 25)) >>> 13;
      w[2] = (-3 * f * f * f + 1024 * f * f + 65536 * f) >>> 13;
      w[3] = (f * f * f - 256 * f * f) >>> 13;
      for (int k = 0; k < 4; k++) begin
        table_bits[i*56 + k*14 +: 14] = w[k][13:0];
      end
    end
    return table_bits;
  endfunction

  localparam logic [256*56-1:0] WEIGHTS = weight_table();

  logic signed [13:0] base [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      base[k] = WEIGHTS[fraction*56 + k*14 +: 14];
    end
  end

  // --------------------------------------------------------------------------
  // Edge replication
  // --------------------------------------------------------------------------

  // The window origin is clamped to 0 for cell_index 0 and to 60 for cells 62 and
  // 63, so the weights shift by the clamp and fold onto the edge node
  always_comb begin
    if (cell_index == 6'd0) begin
      weight[0] = base[0] + base[1];
      weight[1] = base[2];
      weight[2] = base[3];
      weight[3] = '0;
    end else if (cell_index == 6'd62) begin
      weight[0] = '0;
      weight[1] = base[0];
      weight[2] = base[1];
      weight[3] = base[2] + base[3];
    end else if (cell_index == 6'd63) begin
      weight[0] = '0;
      weight[1] = '0;
      weight[2] = base[0];
      weight[3] = base[1] + base[2] + base[3];
    end else begin
      weight[0] = base[0];
      weight[1] = base[1];
      weight[2] = base[2];
      weight[3] = base[3];
    end
  end

endmodule
