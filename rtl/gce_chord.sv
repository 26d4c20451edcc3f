// ============================================================================
// gce_chord.sv: midpoint distance from chord against tolerance
// ============================================================================

module gce_chord
  import gce_pkg::*;
#(
  parameter int SIDE_W = side_width(1)
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              in_valid,
  input  logic [15:0]       in_x,
  input  logic [15:0]       in_y,
  input  logic              in_set,
  input  logic [SIDE_W-1:0] in_side,

  input  logic [COEF_W-1:0] coef0,
  input  logic [COEF_W-1:0] coef1,

  output logic              dec_valid,
  output logic [SIDE_W-1:0] dec_side,
  output logic              dec_fail,
  output logic [15:0]       dec_x,
  output logic [15:0]       dec_y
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

  // Point, side band, set and tolerance squared
  logic [SIDE_W-1:0] side_s1;
  logic [15:0]       x_s1;
  logic [15:0]       y_s1;
  logic [SIDE_W-1:0] side_s2;
  logic [15:0]       x_s2;
  logic [15:0]       y_s2;
  logic [SIDE_W-1:0] side_s3;
  logic [15:0]       x_s3;
  logic [15:0]       y_s3;
  logic [SIDE_W-1:0] side_s4;
  logic [15:0]       x_s4;
  logic [15:0]       y_s4;
  logic [SIDE_W-1:0] side_s5;
  logic [15:0]       x_s5;
  logic [15:0]       y_s5;
  logic [SIDE_W-1:0] side_s6;
  logic [15:0]       x_s6;
  logic [15:0]       y_s6;
  logic              set_s1;
  logic              set_s2;
  logic [23:0]       tol_sq_s3;

  // --------------------------------------------------------------------------
  // Stage 1: differences
  // --------------------------------------------------------------------------

  logic signed [16:0] chord_x;
  logic signed [16:0] chord_y;
  logic signed [16:0] mid_x;
  logic signed [16:0] mid_y;
  logic               chord_zero_s1;
  logic               chord_zero;
  logic signed [16:0] chord_x_next;
  logic signed [16:0] chord_y_next;
  logic signed [16:0] mid_x_next;
  logic signed [16:0] mid_y_next;

  assign chord_x_next = 17'(in_side[SIDE_RX_LSB +: 16]) - 17'(in_side[SIDE_LX_LSB +: 16]);
  assign chord_y_next = 17'(in_side[SIDE_RY_LSB +: 16]) - 17'(in_side[SIDE_LY_LSB +: 16]);
  assign mid_x_next   = 17'(in_x) - 17'(in_side[SIDE_LX_LSB +: 16]);
  assign mid_y_next   = 17'(in_y) - 17'(in_side[SIDE_LY_LSB +: 16]);
  assign chord_zero   = (in_side[SIDE_RX_LSB +: 16] == in_side[SIDE_LX_LSB +: 16])
                     && (in_side[SIDE_RY_LSB +: 16] == in_side[SIDE_LY_LSB +: 16]);

  always_ff @(posedge stage_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      side_s1       <= '0;
      x_s1          <= '0;
      y_s1          <= '0;
      chord_x       <= '0;
      chord_y       <= '0;
      mid_x         <= '0;
      mid_y         <= '0;
      chord_zero_s1 <= 1'b0;
      set_s1        <= 1'b0;
    end else begin
      side_s1       <= in_side;
      x_s1          <= in_x;
      y_s1          <= in_y;
      chord_x       <= chord_x_next;
      chord_y       <= chord_y_next;
      mid_x         <= mid_x_next;
      mid_y         <= mid_y_next;
      chord_zero_s1 <= chord_zero;
      set_s1        <= in_set;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: products
  // --------------------------------------------------------------------------

  // Both products stay within +-(2^16 - 1)^2
  logic signed [32:0] cross_a;
  logic signed [32:0] cross_b;
  logic signed [16:0] length_x;
  logic signed [16:0] length_y;
  logic [31:0]        length_xx;
  logic [31:0]        length_yy;
  logic               chord_zero_s2;

  // A chord of zero length squares the midpoint offset in the same multipliers
  assign length_x = chord_zero_s1 ? mid_x : chord_x;
  assign length_y = chord_zero_s1 ? mid_y : chord_y;

  always_ff @(posedge stage_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      side_s2       <= '0;
      x_s2          <= '0;
      y_s2          <= '0;
      set_s2        <= 1'b0;
      cross_a       <= '0;
      cross_b       <= '0;
      length_xx     <= '0;
      length_yy     <= '0;
      chord_zero_s2 <= 1'b0;
    end else begin
      side_s2       <= side_s1;
      x_s2          <= x_s1;
      y_s2          <= y_s1;
      set_s2        <= set_s1;
      cross_a       <= chord_x * mid_y;
      cross_b       <= chord_y * mid_x;
      length_xx     <= length_x * length_x;
      length_yy     <= length_y * length_y;
      chord_zero_s2 <= chord_zero_s1;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3: cross product magnitude, squared length and tolerance
  // --------------------------------------------------------------------------

  // The cross product is twice the area of a triangle inside the code
  // square, so its magnitude is at most (2^16 - 1)^2. The bound tol^2 * n
  // stays below 2^57, so a magnitude of 2^29 or more always fails and only
  // the low 29 bits are squared.
  logic [31:0]       cross_diff;
  logic [28:0]       cross_abs;
  logic              cross_big;
  logic [32:0]       length_sq;
  logic              chord_zero_s3;
  logic [COEF_W-1:0] coef_s3;
  logic [11:0]       tolerance;

  assign coef_s3    = set_s2 ? coef1 : coef0;
  assign cross_diff = (cross_a >= cross_b) ? 32'(cross_a - cross_b) : 32'(cross_b - cross_a);
  assign tolerance = coef_s3[TOL_LSB +: TOL_W];

  always_ff @(posedge stage_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      side_s3       <= '0;
      x_s3          <= '0;
      y_s3          <= '0;
      tol_sq_s3     <= '0;
      cross_abs     <= '0;
      cross_big     <= 1'b0;
      length_sq     <= '0;
      chord_zero_s3 <= 1'b0;
    end else begin
      side_s3       <= side_s2;
      x_s3          <= x_s2;
      y_s3          <= y_s2;
      tol_sq_s3     <= 24'(tolerance) * 24'(tolerance);
      cross_abs     <= cross_diff[28:0];
      cross_big     <= cross_diff[31:29] != 3'd0;
      length_sq     <= 33'(length_xx) + 33'(length_yy);
      chord_zero_s3 <= chord_zero_s2;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 4: partial products of both sides
  // --------------------------------------------------------------------------

  logic [23:0] cross_hh;
  logic [28:0] cross_hl;
  logic [33:0] cross_ll;
  logic        cross_big_s4;
  logic [39:0] bound_h;
  logic [40:0] bound_l;
  logic        mid_fail;
  logic        chord_zero_s4;

  always_ff @(posedge stage_clk[4] or negedge rst_n) begin
    if (!rst_n) begin
      side_s4       <= '0;
      x_s4          <= '0;
      y_s4          <= '0;
      cross_hh      <= '0;
      cross_hl      <= '0;
      cross_ll      <= '0;
      cross_big_s4  <= 1'b0;
      bound_h       <= '0;
      bound_l       <= '0;
      mid_fail      <= 1'b0;
      chord_zero_s4 <= 1'b0;
    end else begin
      side_s4       <= side_s3;
      x_s4          <= x_s3;
      y_s4          <= y_s3;
      cross_hh      <= 24'(cross_abs[28:17]) * 24'(cross_abs[28:17]);
      cross_hl      <= 29'(cross_abs[28:17]) * 29'(cross_abs[16:0]);
      cross_ll      <= 34'(cross_abs[16:0]) * 34'(cross_abs[16:0]);
      cross_big_s4  <= cross_big;
      bound_h       <= 40'(tol_sq_s3) * 40'(length_sq[32:17]);
      bound_l       <= 41'(tol_sq_s3) * 41'(length_sq[16:0]);
      mid_fail      <= length_sq > 33'(tol_sq_s3);
      chord_zero_s4 <= chord_zero_s3;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 5: decision
  // --------------------------------------------------------------------------

  // The squared cross product is compared with the bound as one signed sum of
  // the partial products, so only the sign is built
  logic signed [58:0] margin;
  logic               fail_next;
  logic               fail_s5;

  assign margin = (59'(bound_h) << 17) + 59'(bound_l)
                - (59'(cross_hh) << 34) - (59'(cross_hl) << 18) - 59'(cross_ll);

  always_comb begin
    if (!side_s4[SIDE_TEST]) begin
      fail_next = 1'b0;
    end else if (chord_zero_s4) begin
      fail_next = mid_fail;
    end else begin
      fail_next = cross_big_s4 || margin < 0;
    end
  end

  always_ff @(posedge stage_clk[5] or negedge rst_n) begin
    if (!rst_n) begin
      side_s5 <= '0;
      x_s5    <= '0;
      y_s5    <= '0;
      fail_s5 <= 1'b0;
    end else begin
      side_s5 <= side_s4;
      x_s5    <= x_s4;
      y_s5    <= y_s4;
      fail_s5 <= fail_next;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 6: output
  // --------------------------------------------------------------------------

  always_ff @(posedge stage_clk[6] or negedge rst_n) begin
    if (!rst_n) begin
      side_s6  <= '0;
      x_s6     <= '0;
      y_s6     <= '0;
      dec_fail <= 1'b0;
    end else begin
      side_s6  <= side_s5;
      x_s6     <= x_s5;
      y_s6     <= y_s5;
      dec_fail <= fail_s5;
    end
  end

  assign dec_valid = valid[STAGES];
  assign dec_side  = side_s6;
  assign dec_x     = x_s6;
  assign dec_y     = y_s6;

endmodule
