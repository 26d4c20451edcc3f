// ============================================================================
// gce_keystone.sv: projective transform with reciprocal
// ============================================================================

module gce_keystone
  import gce_pkg::*;
(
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

  function automatic logic [128*17-1:0] seed_table();
    logic [128*17-1:0] table_bits;
    for (int i = 0; i < 128; i++) begin
      table_bits[i*17 +: 17] = 17'((33'd1 << 25) / 33'(257 + 2 * i));
    end
    return table_bits;
  endfunction

  localparam logic [128*17-1:0] SEED = seed_table();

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
  // Stage 1: matrix products
  // --------------------------------------------------------------------------

  logic [COEF_W-1:0]  coef_s1;
  logic signed [47:0] p00;
  logic signed [47:0] p01;
  logic signed [47:0] p10;
  logic signed [47:0] p11;
  logic signed [47:0] p20;
  logic signed [47:0] p21;

  assign coef_s1 = in_set ? coef1 : coef0;

  always_ff @(posedge stage_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      set_s1  <= 1'b0;
      side_s1 <= '0;
      p00     <= '0;
      p01     <= '0;
      p10     <= '0;
      p11     <= '0;
      p20     <= '0;
      p21     <= '0;
    end else begin
      set_s1  <= in_set;
      side_s1 <= in_side;
      p00     <= $signed(coef_s1[A00_LSB +: 24]) * $signed(in_x);
      p01     <= $signed(coef_s1[A01_LSB +: 24]) * $signed(in_y);
      p10     <= $signed(coef_s1[A10_LSB +: 24]) * $signed(in_x);
      p11     <= $signed(coef_s1[A11_LSB +: 24]) * $signed(in_y);
      p20     <= $signed(coef_s1[A20_LSB +: 24]) * $signed(in_x);
      p21     <= $signed(coef_s1[A21_LSB +: 24]) * $signed(in_y);
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: row sums and shift
  // --------------------------------------------------------------------------

  logic [COEF_W-1:0]  coef_s2;
  logic signed [49:0] sum_x;
  logic signed [49:0] sum_y;
  logic signed [49:0] sum_w;
  logic signed [40:0] nx_s2;
  logic signed [40:0] ny_s2;
  logic signed [40:0] w_s2;

  assign coef_s2 = set_s1 ? coef1 : coef0;

  always_comb begin
    sum_x = 50'(p00) + 50'(p01) + (50'($signed(coef_s2[A02_LSB +: 24])) <<< 16);
    sum_y = 50'(p10) + 50'(p11) + (50'($signed(coef_s2[A12_LSB +: 24])) <<< 16);
    sum_w = 50'(p20) + 50'(p21) + (50'($signed(coef_s2[A22_LSB +: 24])) <<< 16);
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
      nx_s2   <= sum_x[48:8];
      ny_s2   <= sum_y[48:8];
      w_s2    <= sum_w[48:8];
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
  // Stage 4: normalization and seed
  // --------------------------------------------------------------------------

  logic [39:0]        normalized;
  logic [6:0]         seed_index;
  logic               fault_s4;
  logic [16:0]        mantissa_s4;
  logic [16:0]        seed_s4;
  logic [5:0]         exponent_s4;
  logic signed [40:0] nx_s4;
  logic signed [40:0] ny_s4;

  assign normalized = wc_s3 << (6'd39 - exponent_s3);
  assign seed_index = normalized[38:32];

  always_ff @(posedge stage_clk[4] or negedge rst_n) begin
    if (!rst_n) begin
      set_s4      <= 1'b0;
      side_s4     <= '0;
      fault_s4    <= 1'b0;
      mantissa_s4 <= '0;
      seed_s4     <= '0;
      exponent_s4 <= '0;
      nx_s4       <= '0;
      ny_s4       <= '0;
    end else begin
      set_s4      <= set_s3;
      side_s4     <= side_s3;
      fault_s4    <= fault_s3;
      mantissa_s4 <= normalized[39:23];
      seed_s4     <= SEED[seed_index*17 +: 17];
      exponent_s4 <= exponent_s3;
      nx_s4       <= nx_s3;
      ny_s4       <= ny_s3;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 5: Newton residual
  // --------------------------------------------------------------------------

  // 2^18 - ((m * r0) >> 16) is taken as a ceiling of the negated product,
  // so the subtraction sits inside the multiplier tree
  logic [34:0]        residual_full;
  logic               fault_s5;
  logic [17:0]        residual_s5;
  logic [16:0]        seed_s5;
  logic [5:0]         exponent_s5;
  logic signed [40:0] nx_s5;
  logic signed [40:0] ny_s5;

  assign residual_full = 35'h4_0000_ffff - 35'(mantissa_s4) * 35'(seed_s4);

  always_ff @(posedge stage_clk[5] or negedge rst_n) begin
    if (!rst_n) begin
      set_s5      <= 1'b0;
      side_s5     <= '0;
      fault_s5    <= 1'b0;
      residual_s5 <= '0;
      seed_s5     <= '0;
      exponent_s5 <= '0;
      nx_s5       <= '0;
      ny_s5       <= '0;
    end else begin
      set_s5      <= set_s4;
      side_s5     <= side_s4;
      fault_s5    <= fault_s4;
      residual_s5 <= residual_full[33:16];
      seed_s5     <= seed_s4;
      exponent_s5 <= exponent_s4;
      nx_s5       <= nx_s4;
      ny_s5       <= ny_s4;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 6: Newton step
  // --------------------------------------------------------------------------

  logic [34:0]        reciprocal_full;
  logic               fault_s6;
  logic [16:0]        reciprocal_s6;
  logic [5:0]         exponent_s6;
  logic signed [40:0] nx_s6;
  logic signed [40:0] ny_s6;

  assign reciprocal_full = 35'(seed_s5) * 35'(residual_s5);

  always_ff @(posedge stage_clk[6] or negedge rst_n) begin
    if (!rst_n) begin
      set_s6        <= 1'b0;
      side_s6       <= '0;
      fault_s6      <= 1'b0;
      reciprocal_s6 <= '0;
      exponent_s6   <= '0;
      nx_s6         <= '0;
      ny_s6         <= '0;
    end else begin
      set_s6        <= set_s5;
      side_s6       <= side_s5;
      fault_s6      <= fault_s5;
      reciprocal_s6 <= reciprocal_full[33:17];
      exponent_s6   <= exponent_s5;
      nx_s6         <= nx_s5;
      ny_s6         <= ny_s5;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 7: scale partial products
  // --------------------------------------------------------------------------

  logic               fault_s7;
  logic [5:0]         exponent_s7;
  logic [34:0]        px_low;
  logic [34:0]        py_low;
  logic signed [39:0] px_high;
  logic signed [39:0] py_high;

  always_ff @(posedge stage_clk[7] or negedge rst_n) begin
    if (!rst_n) begin
      set_s7      <= 1'b0;
      side_s7     <= '0;
      fault_s7    <= 1'b0;
      exponent_s7 <= '0;
      px_low      <= '0;
      py_low      <= '0;
      px_high     <= '0;
      py_high     <= '0;
    end else begin
      set_s7      <= set_s6;
      side_s7     <= side_s6;
      fault_s7    <= fault_s6;
      exponent_s7 <= exponent_s6;
      px_low      <= 35'(nx_s6[17:0]) * 35'(reciprocal_s6);
      py_low      <= 35'(ny_s6[17:0]) * 35'(reciprocal_s6);
      px_high     <= $signed(nx_s6[40:18]) * $signed({1'b0, reciprocal_s6});
      py_high     <= $signed(ny_s6[40:18]) * $signed({1'b0, reciprocal_s6});
    end
  end

  // --------------------------------------------------------------------------
  // Stage 8: scale sums
  // --------------------------------------------------------------------------

  logic               fault_s8;
  logic [5:0]         exponent_s8;
  logic signed [57:0] px_s8;
  logic signed [57:0] py_s8;

  always_ff @(posedge stage_clk[8] or negedge rst_n) begin
    if (!rst_n) begin
      set_s8      <= 1'b0;
      side_s8     <= '0;
      fault_s8    <= 1'b0;
      exponent_s8 <= '0;
      px_s8       <= '0;
      py_s8       <= '0;
    end else begin
      set_s8      <= set_s7;
      side_s8     <= side_s7;
      fault_s8    <= fault_s7;
      exponent_s8 <= exponent_s7;
      px_s8       <= (58'(px_high) <<< 18) + 58'(px_low);
      py_s8       <= (58'(py_high) <<< 18) + 58'(py_low);
    end
  end

  // --------------------------------------------------------------------------
  // Stage 9: exponent shift
  // --------------------------------------------------------------------------

  logic [5:0]         shift;
  logic               fault_s9;
  logic signed [56:0] shifted_u;
  logic signed [56:0] shifted_v;

  assign shift = exponent_s8 + 6'd1;

  always_ff @(posedge stage_clk[9] or negedge rst_n) begin
    if (!rst_n) begin
      set_s9    <= 1'b0;
      side_s9   <= '0;
      fault_s9  <= 1'b0;
      shifted_u <= '0;
      shifted_v <= '0;
    end else begin
      set_s9    <= set_s8;
      side_s9   <= side_s8;
      fault_s9  <= fault_s8;
      shifted_u <= 57'(px_s8 >>> shift);
      shifted_v <= 57'(py_s8 >>> shift);
    end
  end

  // --------------------------------------------------------------------------
  // Stage 10: saturation
  // --------------------------------------------------------------------------

  function automatic logic [17:0] sat18(logic signed [56:0] value);
    if (value > 57'sd131071) begin
      return 18'h1ffff;
    end
    if (value < -57'sd131072) begin
      return 18'h20000;
    end
    return value[17:0];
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
      out_u    <= sat18(shifted_u);
      out_v    <= sat18(shifted_v);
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
