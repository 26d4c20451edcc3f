// ============================================================================
// gce_bicubic_lane.sv: one interpolator row lane, both axes
// ============================================================================

module gce_bicubic_lane (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic [2:0]         enable,
  input  logic [3:0][31:0]   row,
  input  logic [3:0][13:0]   column_weight,
  input  logic [13:0]        row_weight,

  output logic signed [32:0] vertical_x,
  output logic signed [32:0] vertical_y
);

  logic [2:0] stage_clk;

  for (genvar s = 0; s < 3; s++) begin : g_gate
    gce_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable[s]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[s])
    );
  end

  // --------------------------------------------------------------------------
  // Column products
  // --------------------------------------------------------------------------

  // Replicated weights stay within +-4,398 and their absolute sum within
  // 5,120, so a product fits 29 bits, a row sum 29 and a lane result 33
  logic signed [28:0] product_x [4];
  logic signed [28:0] product_y [4];
  logic [13:0]        row_weight_p;

  always_ff @(posedge stage_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < 4; j++) begin
        product_x[j] <= '0;
        product_y[j] <= '0;
      end
      row_weight_p <= '0;
    end else begin
      for (int j = 0; j < 4; j++) begin
        product_x[j] <= $signed(column_weight[j]) * $signed(row[j][15:0]);
        product_y[j] <= $signed(column_weight[j]) * $signed(row[j][31:16]);
      end
      row_weight_p <= row_weight;
    end
  end

  // --------------------------------------------------------------------------
  // Horizontal sum
  // --------------------------------------------------------------------------

  logic signed [28:0] sum_x;
  logic signed [28:0] sum_y;
  logic signed [20:0] horizontal_x;
  logic signed [20:0] horizontal_y;
  logic [13:0]        row_weight_h;

  assign sum_x = product_x[0] + product_x[1] + product_x[2] + product_x[3];
  assign sum_y = product_y[0] + product_y[1] + product_y[2] + product_y[3];

  always_ff @(posedge stage_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      horizontal_x <= '0;
      horizontal_y <= '0;
      row_weight_h <= '0;
    end else begin
      horizontal_x <= sum_x[28:8];
      horizontal_y <= sum_y[28:8];
      row_weight_h <= row_weight_p;
    end
  end

  // --------------------------------------------------------------------------
  // Vertical weight
  // --------------------------------------------------------------------------

  always_ff @(posedge stage_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      vertical_x <= '0;
      vertical_y <= '0;
    end else begin
      vertical_x <= $signed(row_weight_h) * horizontal_x;
      vertical_y <= $signed(row_weight_h) * horizontal_y;
    end
  end

endmodule
