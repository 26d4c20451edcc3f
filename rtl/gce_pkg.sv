// ============================================================================
// gce_pkg.sv: shared widths and coefficient field layout
// ============================================================================

package gce_pkg;

  // Coefficient set, packed with a00 in the low bits
  localparam int COEF_W      = 300;
  localparam int A00_LSB     = 0;
  localparam int A01_LSB     = 24;
  localparam int A02_LSB     = 48;
  localparam int A10_LSB     = 72;
  localparam int A11_LSB     = 96;
  localparam int A12_LSB     = 120;
  localparam int A20_LSB     = 144;
  localparam int A21_LSB     = 168;
  localparam int A22_LSB     = 192;
  localparam int CX_LSB      = 216;
  localparam int CY_LSB      = 234;
  localparam int K1_LSB      = 252;
  localparam int K2_LSB      = 270;
  localparam int TOL_LSB     = 288;

  localparam int MATRIX_W    = 24;
  localparam int RADIAL_W    = 18;
  localparam int TOL_W       = 12;

  // Reset value of the staging and committed sets
  localparam logic [COEF_W-1:0] COEF_RESET =
    (COEF_W'(12'h010) << TOL_LSB) |
    (COEF_W'(24'h010000) << A22_LSB) |
    (COEF_W'(24'h000100) << A11_LSB) |
    (COEF_W'(24'h000100) << A00_LSB);

  // Point and tag widths
  localparam int SRC_W       = 24;
  localparam int NORM_W      = 18;
  localparam int CODE_W      = 16;
  localparam int POS_W       = 9;
  localparam int VTX_W       = 50;
  localparam int POINT_W     = 36;

  // Side band carried from issue to decision, the test tag at the top
  localparam int SIDE_LY_LSB  = 0;
  localparam int SIDE_LX_LSB  = 16;
  localparam int SIDE_RY_LSB  = 32;
  localparam int SIDE_RX_LSB  = 48;
  localparam int SIDE_TEST    = 64;
  localparam int SIDE_TAG_LSB = 65;

  // ==========================================================================
  // Sizes by lane count
  // ==========================================================================

  // Segment contexts. At four lanes a one-test segment lives for two loops,
  // which 32 contexts do not cover at one correction per cycle.
  function automatic int context_count(int lanes);
    return (lanes == 4) ? 64 : 32;
  endfunction

  // Entries of the shared midpoint store
  function automatic int entry_count(int lanes);
    return (lanes == 1) ? 64 : 128;
  endfunction

  // Test tag: context, tested entry, its predecessor, the entry reserved
  // for the midpoint and the half span exponent
  function automatic int tag_width(int lanes);
    return $clog2(context_count(lanes)) + 3 * $clog2(entry_count(lanes)) + 3;
  endfunction

  function automatic int side_width(int lanes);
    return SIDE_TAG_LSB + tag_width(lanes);
  endfunction

endpackage
