// ============================================================================
// gce_keystone.sv: projective transform with reciprocal
// ============================================================================

module gce_keystone
  import gce_pkg::*;
#(
  parameter int SIDE_W = side_width(1)
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              in_valid,
  input  logic [23:0]       in_x,
  input  logic [23:0]       in_y,
  input  logic              in_set,
  input  logic [SIDE_W-1:0] in_side,

  input  logic [COEF_W-1:0] coef0,
  input  logic [COEF_W-1:0] coef1,

  output logic              out_valid,
  output logic [17:0]       out_u,
  output logic [17:0]       out_v,
  output logic              out_set,
  output logic [SIDE_W-1:0] out_side,
  output logic              denom_fault
);

  localparam int STAGES = 10;

  // --------------------------------------------------------------------------
  // Reciprocal seed table
  // --------------------------------------------------------------------------

  // Every seed lies in [2^16, 2^17), so its top bit is left out
  function automatic logic [128*16-1:0] seed_table();
    logic [128*16-1:0] table_bits;
    logic [32:0]       seed;
    for (int i = 0; i < 128; i++) begin
      seed = (33'd1 << 25) / 33'(257 + 2 * i);
      table_bits[i*16 +: 16] = seed[15:0];
    end
    return table_bits;
  endfunction

  localparam logic [128*16-1:0] SEED = seed_table();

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

  // Set and side band
  logic              set_s1;
  logic [SIDE_W-1:0] side_s1;
  logic              set_s2;
  logic [SIDE_W-1:0] side_s2;
  logic              set_s3;
  logic [SIDE_W-1:0] side_s3;
  logic              set_s4;
  logic [SIDE_W-1:0] side_s4;
  logic              set_s5;
  logic [SIDE_W-1:0] side_s5;
  logic              set_s6;
  logic [SIDE_W-1:0] side_s6;
  logic              set_s7;
  logic [SIDE_W-1:0] side_s7;
  logic              set_s8;
  logic [SIDE_W-1:0] side_s8;
  logic              set_s9;
  logic [SIDE_W-1:0] side_s9;
  logic              set_s10;
  logic [SIDE_W-1:0] side_s10;

  // --------------------------------------------------------------------------
  // Stage 1: matrix products in halves
  // --------------------------------------------------------------------------

  // Each 24x24 product is split at bit 12 of the point coordinate, so the set
  // selection in front of the multipliers still fits the stage
  localparam int PRODUCTS = 6;
  localparam int PRODUCT_LSB [PRODUCTS] = '{A00_LSB, A01_LSB, A10_LSB, A11_LSB, A20_LSB, A21_LSB};
  localparam int OFFSET_LSB [3] = '{A02_LSB, A12_LSB, A22_LSB};

  logic [COEF_W-1:0]  coef_s1;
  logic [23:0]        operand [2];
  logic signed [35:0] product_low [PRODUCTS];
  logic signed [35:0] product_high [PRODUCTS];

  assign coef_s1    = in_set ? coef1 : coef0;
  assign operand[0] = in_x;
  assign operand[1] = in_y;

  always_ff @(posedge stage_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      set_s1  <= 1'b0;
      side_s1 <= '0;
      for (int k = 0; k < PRODUCTS; k++) begin
        product_low[k]  <= '0;
        product_high[k] <= '0;
      end
    end else begin
      set_s1  <= in_set;
      side_s1 <= in_side;
      for (int k = 0; k < PRODUCTS; k++) begin
        product_low[k]  <= $signed(coef_s1[PRODUCT_LSB[k] +: 24]) * $signed({1'b0, operand[k%2][11:0]});
        product_high[k] <= $signed(coef_s1[PRODUCT_LSB[k] +: 24]) * $signed(operand[k%2][23:12]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: row sums and shift
  // --------------------------------------------------------------------------

  logic [COEF_W-1:0]  coef_s2;
  logic signed [49:0] row_sum [3];
  logic signed [40:0] nx_s2;
  logic signed [40:0] ny_s2;
  logic signed [40:0] w_s2;

  assign coef_s2 = set_s1 ? coef1 : coef0;

  always_comb begin
    for (int r = 0; r < 3; r++) begin
      row_sum[r] = (50'(product_high[2*r]) <<< 12) + 50'(product_low[2*r])
                 + (50'(product_high[2*r+1]) <<< 12) + 50'(product_low[2*r+1])
                 + (50'($signed(coef_s2[OFFSET_LSB[r] +: 24])) <<< 16);
    end
  end

  always_ff @(posedge stage_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      set_s2  <= 1'b0;
      side_s2 <= '0;
      nx_s2   <= '0;
      ny_s2   <= '0;
      w_s2    <= '0;
    end else begin
      set_s2  <= set_s1;
      side_s2 <= side_s1;
      nx_s2   <= row_sum[0][48:8];
      ny_s2   <= row_sum[1][48:8];
      w_s2    <= row_sum[2][48:8];
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3: clamp and leading one
  // --------------------------------------------------------------------------

  // w never exceeds 2^40 - 1 at these widths, so only the lower clamp is built
  logic               fault_s3_next;
  logic [39:0]        wc_next;
  logic [5:0]         exponent_next;
  logic               fault_s3;
  logic [39:0]        wc_s3;
  logic [5:0]         exponent_s3;
  logic signed [40:0] nx_s3;
  logic signed [40:0] ny_s3;

  always_comb begin
    fault_s3_next = w_s2[40] || (w_s2 == '0);
    wc_next       = fault_s3_next ? 40'd1 : w_s2[39:0];
    exponent_next      = '0;
    for (int b = 0; b < 40; b++) begin
      if (wc_next[b]) begin
        exponent_next = 6'(b);
      end
    end
  end

  always_ff @(posedge stage_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      set_s3      <= 1'b0;
      side_s3     <= '0;
      fault_s3    <= 1'b0;
      wc_s3       <= '0;
      exponent_s3 <= '0;
      nx_s3       <= '0;
      ny_s3       <= '0;
    end else begin
      set_s3      <= set_s2;
      side_s3     <= side_s2;
      fault_s3    <= fault_s3_next;
      wc_s3       <= wc_next;
      exponent_s3 <= exponent_next;
      nx_s3       <= nx_s2;
      ny_s3       <= ny_s2;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 4: normalization, seed and numerator scale
  // --------------------------------------------------------------------------

  // The mantissa and seed both lie in [2^16, 2^17), so their constant top
  // bits are not registered
  logic [39:0]        normalized;
  logic [6:0]         seed_index;
  logic signed [62:0] nx_wide;
  logic signed [62:0] ny_wide;
  logic               fault_s4;
  logic [15:0]        mantissa_s4;
  logic [15:0]        seed_s4;
  logic signed [24:0] nx_s4;
  logic signed [24:0] ny_s4;

  assign normalized = wc_s3 << (6'd39 - exponent_s3);
  assign seed_index = normalized[38:32];

  // nx * 2^(22 - e) limited to 25 bits. Beyond that limit u saturates
  // either way, so the limit changes no result.
  assign nx_wide = $signed({nx_s3, 22'd0}) >>> exponent_s3;
  assign ny_wide = $signed({ny_s3, 22'd0}) >>> exponent_s3;

  function automatic logic [24:0] clamp25(logic signed [62:0] value);
    if (value > 63'sd16777215) begin
      return 25'h0ffffff;
    end
    if (value < -63'sd16777216) begin
      return 25'h1000000;
    end
    return value[24:0];
  endfunction

  always_ff @(posedge stage_clk[4] or negedge rst_n) begin
    if (!rst_n) begin
      set_s4      <= 1'b0;
      side_s4     <= '0;
      fault_s4    <= 1'b0;
      mantissa_s4 <= '0;
      seed_s4     <= '0;
      nx_s4       <= '0;
      ny_s4       <= '0;
    end else begin
      set_s4      <= set_s3;
      side_s4     <= side_s3;
      fault_s4    <= fault_s3;
      mantissa_s4 <= normalized[38:23];
      seed_s4     <= SEED[seed_index*16 +: 16];
      nx_s4       <= clamp25(nx_wide);
      ny_s4       <= clamp25(ny_wide);
    end
  end

  // --------------------------------------------------------------------------
  // Stage 5: Newton residual
  // --------------------------------------------------------------------------

  // 2^18 - ((m * r0) >> 16) is taken as a ceiling of the negated product,
  // so the subtraction sits inside the multiplier tree. The residual always
  // lies within 2^17 - 507 and 2^17 + 511, so only its offset from 2^17 is
  // kept, as 10 signed bits, and the product is built modulo 2^26.
  logic [25:0]        residual_full;
  logic               fault_s5;
  logic signed [9:0]  residual_s5;
  logic [15:0]        seed_s5;
  logic signed [24:0] nx_s5;
  logic signed [24:0] ny_s5;

  assign residual_full = 26'hffff - 26'({1'b1, mantissa_s4}) * 26'({1'b1, seed_s4});

  always_ff @(posedge stage_clk[5] or negedge rst_n) begin
    if (!rst_n) begin
      set_s5      <= 1'b0;
      side_s5     <= '0;
      fault_s5    <= 1'b0;
      residual_s5 <= '0;
      seed_s5     <= '0;
      nx_s5       <= '0;
      ny_s5       <= '0;
    end else begin
      set_s5      <= set_s4;
      side_s5     <= side_s4;
      fault_s5    <= fault_s4;
      residual_s5 <= residual_full[25:16];
      seed_s5     <= seed_s4;
      nx_s5       <= nx_s4;
      ny_s5       <= ny_s4;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 6: Newton step
  // --------------------------------------------------------------------------

  // r0 * (2^17 + d) >> 17 is r0 + ((r0 * d) >> 17). The result lies in
  // [2^16, 2^17), so its top bit is not registered.
  logic signed [27:0] correction_full;
  logic [15:0]        reciprocal_next;
  logic               fault_s6;
  logic [15:0]        reciprocal_s6;
  logic signed [24:0] nx_s6;
  logic signed [24:0] ny_s6;

  assign correction_full = $signed({1'b0, 1'b1, seed_s5}) * residual_s5;
  assign reciprocal_next = seed_s5 + 16'(correction_full >>> 17);

  always_ff @(posedge stage_clk[6] or negedge rst_n) begin
    if (!rst_n) begin
      set_s6        <= 1'b0;
      side_s6       <= '0;
      fault_s6      <= 1'b0;
      reciprocal_s6 <= '0;
      nx_s6         <= '0;
      ny_s6         <= '0;
    end else begin
      set_s6        <= set_s5;
      side_s6       <= side_s5;
      fault_s6      <= fault_s5;
      reciprocal_s6 <= reciprocal_next;
      nx_s6         <= nx_s5;
      ny_s6         <= ny_s5;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 7: scale by the low reciprocal bits
  // --------------------------------------------------------------------------

  // The 25x17 scale products are split at reciprocal bit 9, and the upper part
  // is added into the lower one in the next stage
  logic               fault_s7;
  logic [6:0]         reciprocal_high;
  logic signed [33:0] px_low;
  logic signed [33:0] py_low;
  logic signed [24:0] nx_s7;
  logic signed [24:0] ny_s7;

  always_ff @(posedge stage_clk[7] or negedge rst_n) begin
    if (!rst_n) begin
      set_s7          <= 1'b0;
      side_s7         <= '0;
      fault_s7        <= 1'b0;
      reciprocal_high <= '0;
      px_low          <= '0;
      py_low          <= '0;
      nx_s7           <= '0;
      ny_s7           <= '0;
    end else begin
      set_s7          <= set_s6;
      side_s7         <= side_s6;
      fault_s7        <= fault_s6;
      reciprocal_high <= reciprocal_s6[15:9];
      px_low          <= nx_s6 * $signed({1'b0, reciprocal_s6[8:0]});
      py_low          <= ny_s6 * $signed({1'b0, reciprocal_s6[8:0]});
      nx_s7           <= nx_s6;
      ny_s7           <= ny_s6;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 8: scale by the high reciprocal bits
  // --------------------------------------------------------------------------

  logic               fault_s8;
  logic signed [41:0] px_s8;
  logic signed [41:0] py_s8;

  always_ff @(posedge stage_clk[8] or negedge rst_n) begin
    if (!rst_n) begin
      set_s8   <= 1'b0;
      side_s8  <= '0;
      fault_s8 <= 1'b0;
      px_s8    <= '0;
      py_s8    <= '0;
    end else begin
      set_s8   <= set_s7;
      side_s8  <= side_s7;
      fault_s8 <= fault_s7;
      px_s8    <= ((42'(nx_s7) * $signed({2'b01, reciprocal_high})) <<< 9) + 42'(px_low);
      py_s8    <= ((42'(ny_s7) * $signed({2'b01, reciprocal_high})) <<< 9) + 42'(py_low);
    end
  end

  // --------------------------------------------------------------------------
  // Stage 9: scale shift and range check
  // --------------------------------------------------------------------------

  // Only the low 18 bits and the saturation flags are kept
  logic signed [41:0] shifted_u;
  logic signed [41:0] shifted_v;
  logic               fault_s9;
  logic [17:0]        low_u;
  logic [17:0]        low_v;
  logic [1:0]         clip_u;
  logic [1:0]         clip_v;

  assign shifted_u = px_s8 >>> 23;
  assign shifted_v = py_s8 >>> 23;

  function automatic logic [1:0] clip(logic signed [41:0] value);
    return {value > 42'sd131071, value < -42'sd131072};
  endfunction

  always_ff @(posedge stage_clk[9] or negedge rst_n) begin
    if (!rst_n) begin
      set_s9   <= 1'b0;
      side_s9  <= '0;
      fault_s9 <= 1'b0;
      low_u    <= '0;
      low_v    <= '0;
      clip_u   <= '0;
      clip_v   <= '0;
    end else begin
      set_s9   <= set_s8;
      side_s9  <= side_s8;
      fault_s9 <= fault_s8;
      low_u    <= shifted_u[17:0];
      low_v    <= shifted_v[17:0];
      clip_u   <= clip(shifted_u);
      clip_v   <= clip(shifted_v);
    end
  end

  // --------------------------------------------------------------------------
  // Stage 10: saturation
  // --------------------------------------------------------------------------

  function automatic logic [17:0] sat18(logic [17:0] low, logic [1:0] clip_flags);
    if (clip_flags[1]) begin
      return 18'h1ffff;
    end
    if (clip_flags[0]) begin
      return 18'h20000;
    end
    return low;
  endfunction

  always_ff @(posedge stage_clk[10] or negedge rst_n) begin
    if (!rst_n) begin
      set_s10  <= 1'b0;
      side_s10 <= '0;
      out_u    <= '0;
      out_v    <= '0;
    end else begin
      set_s10  <= set_s9;
      side_s10 <= side_s9;
      out_u    <= sat18(low_u, clip_u);
      out_v    <= sat18(low_v, clip_v);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      denom_fault <= 1'b0;
    end else begin
      denom_fault <= valid[STAGES-1] && fault_s9;
    end
  end

  assign out_valid = valid[STAGES];
  assign out_set   = set_s10;
  assign out_side  = side_s10;

endmodule
