// ============================================================================
// gce_radial.sv: radial pre-distortion about the optical centre
// ============================================================================

module gce_radial
  import gce_pkg::*;
#(
  parameter int SIDE_W = side_width(1)
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              in_valid,
  input  logic [17:0]       in_u,
  input  logic [17:0]       in_v,
  input  logic              in_set,
  input  logic [SIDE_W-1:0] in_side,

  input  logic [COEF_W-1:0] coef0,
  input  logic [COEF_W-1:0] coef1,

  output logic              out_valid,
  output logic [17:0]       out_u,
  output logic [17:0]       out_v,
  output logic              out_set,
  output logic [SIDE_W-1:0] out_side
);

  localparam int STAGES = 6;

  // --------------------------------------------------------------------------
  // Valid chain and stage clocks
  // --------------------------------------------------------------------------

  logic [STAGES:0] valid;
  logic [STAGES:1] stage_clk;

  assign valid[0] = in_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid[STAGES:1] <= '0;
    end else begin
      valid[STAGES:1] <= valid[STAGES-1:0];
    end
  end

  for (genvar s = 1; s <= STAGES; s++) begin : g_gate
    gce_clock_gate u_gate (
      .clk         (clk),
      .enable      (valid[s-1]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[s])
    );
  end

  // Set, side band and distance from the centre
  logic               set_s1;
  logic [SIDE_W-1:0]  side_s1;
  logic signed [18:0] dx_s1;
  logic signed [18:0] dy_s1;
  logic               set_s2;
  logic [SIDE_W-1:0]  side_s2;
  logic signed [18:0] dx_s2;
  logic signed [18:0] dy_s2;
  logic               set_s3;
  logic [SIDE_W-1:0]  side_s3;
  logic signed [18:0] dx_s3;
  logic signed [18:0] dy_s3;
  logic               set_s4;
  logic [SIDE_W-1:0]  side_s4;
  logic signed [18:0] dx_s4;
  logic signed [18:0] dy_s4;
  logic               set_s5;
  logic [SIDE_W-1:0]  side_s5;
  logic signed [18:0] dx_s5;
  logic signed [18:0] dy_s5;
  logic               set_s6;
  logic [SIDE_W-1:0]  side_s6;

  // --------------------------------------------------------------------------
  // Stage 1: offset from centre
  // --------------------------------------------------------------------------

  logic [COEF_W-1:0] coef_s1;

  assign coef_s1 = in_set ? coef1 : coef0;

  always_ff @(posedge stage_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      set_s1  <= 1'b0;
      side_s1 <= '0;
      dx_s1   <= '0;
      dy_s1   <= '0;
    end else begin
      set_s1  <= in_set;
      side_s1 <= in_side;
      dx_s1   <= 19'($signed(in_u)) - 19'($signed(coef_s1[CX_LSB +: 18]));
      dy_s1   <= 19'($signed(in_v)) - 19'($signed(coef_s1[CY_LSB +: 18]));
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: squares
  // --------------------------------------------------------------------------

  logic [35:0] square_x;
  logic [35:0] square_y;

  always_ff @(posedge stage_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      set_s2   <= 1'b0;
      side_s2  <= '0;
      dx_s2    <= '0;
      dy_s2    <= '0;
      square_x <= '0;
      square_y <= '0;
    end else begin
      set_s2   <= set_s1;
      side_s2  <= side_s1;
      dx_s2    <= dx_s1;
      dy_s2    <= dy_s1;
      square_x <= dx_s1 * dx_s1;
      square_y <= dy_s1 * dy_s1;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3: r squared
  // --------------------------------------------------------------------------

  logic [36:0] square_sum;
  logic [17:0] r2;

  assign square_sum = 37'(square_x) + 37'(square_y);

  always_ff @(posedge stage_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      set_s3  <= 1'b0;
      side_s3 <= '0;
      dx_s3   <= '0;
      dy_s3   <= '0;
      r2      <= '0;
    end else begin
      set_s3  <= set_s2;
      side_s3 <= side_s2;
      dx_s3   <= dx_s2;
      dy_s3   <= dy_s2;
      r2      <= (square_sum[36:34] != 3'd0) ? 18'h3ffff : square_sum[33:16];
    end
  end

  // --------------------------------------------------------------------------
  // Stage 4: r to the fourth and first-order term
  // --------------------------------------------------------------------------

  // k1 * r2 stays below 2^35 in magnitude, so term1 fits 20 bits
  logic [COEF_W-1:0]  coef_s4;
  logic [35:0]        r2_squared;
  logic signed [35:0] k1_r2;
  logic [19:0]        r4;
  logic signed [19:0] term1;

  assign coef_s4    = set_s3 ? coef1 : coef0;
  assign r2_squared = 36'(r2) * 36'(r2);
  assign k1_r2      = $signed(coef_s4[K1_LSB +: 18]) * $signed({1'b0, r2});

  always_ff @(posedge stage_clk[4] or negedge rst_n) begin
    if (!rst_n) begin
      set_s4  <= 1'b0;
      side_s4 <= '0;
      dx_s4   <= '0;
      dy_s4   <= '0;
      r4      <= '0;
      term1   <= '0;
    end else begin
      set_s4  <= set_s3;
      side_s4 <= side_s3;
      dx_s4   <= dx_s3;
      dy_s4   <= dy_s3;
      r4      <= r2_squared[35:16];
      term1   <= k1_r2[35:16];
    end
  end

  // --------------------------------------------------------------------------
  // Stage 5: scale factor
  // --------------------------------------------------------------------------

  // 2^16 + term1 enters the product as an addend, so the floor of the k2
  // product and the sum come out of one tree. The sum stays below 2^38 in
  // magnitude.
  logic [COEF_W-1:0]  coef_s5;
  logic signed [38:0] scale_full;
  logic signed [22:0] scale_sum;
  logic [17:0]        scale_next;
  logic [17:0]        scale;

  assign coef_s5    = set_s4 ? coef1 : coef0;
  assign scale_full = $signed(coef_s5[K2_LSB +: 18]) * $signed({1'b0, r4})
                    + ((39'(term1) + 39'sd65536) <<< 16);
  assign scale_sum = scale_full[38:16];

  always_comb begin
    if (scale_sum < 0) begin
      scale_next = '0;
    end else if (scale_sum > 23'sd262143) begin
      scale_next = 18'h3ffff;
    end else begin
      scale_next = scale_sum[17:0];
    end
  end

  always_ff @(posedge stage_clk[5] or negedge rst_n) begin
    if (!rst_n) begin
      set_s5  <= 1'b0;
      side_s5 <= '0;
      dx_s5   <= '0;
      dy_s5   <= '0;
      scale   <= '0;
    end else begin
      set_s5  <= set_s4;
      side_s5 <= side_s4;
      dx_s5   <= dx_s4;
      dy_s5   <= dy_s4;
      scale   <= scale_next;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 6: scaled offset and saturation
  // --------------------------------------------------------------------------

  logic [COEF_W-1:0]  coef_s6;
  logic signed [37:0] ux_full;
  logic signed [37:0] vy_full;
  logic signed [21:0] ux_sum;
  logic signed [21:0] vy_sum;

  function automatic logic [17:0] sat18(logic signed [21:0] value);
    if (value > 22'sd131071) begin
      return 18'h1ffff;
    end
    if (value < -22'sd131072) begin
      return 18'h20000;
    end
    return value[17:0];
  endfunction

  assign coef_s6 = set_s5 ? coef1 : coef0;
  assign ux_full = dx_s5 * $signed({1'b0, scale})
                 + (38'($signed(coef_s6[CX_LSB +: 18])) <<< 16);
  assign vy_full = dy_s5 * $signed({1'b0, scale})
                 + (38'($signed(coef_s6[CY_LSB +: 18])) <<< 16);
  assign ux_sum = ux_full[37:16];
  assign vy_sum = vy_full[37:16];

  always_ff @(posedge stage_clk[6] or negedge rst_n) begin
    if (!rst_n) begin
      set_s6  <= 1'b0;
      side_s6 <= '0;
      out_u   <= '0;
      out_v   <= '0;
    end else begin
      set_s6  <= set_s5;
      side_s6 <= side_s5;
      out_u   <= sat18(ux_sum);
      out_v   <= sat18(vy_sum);
    end
  end

  assign out_valid = valid[STAGES];
  assign out_set   = set_s6;
  assign out_side  = side_s6;

endmodule
