// ============================================================================
// gce.sv: Narberth-GCE geometric correction engine top level
// ============================================================================

module gce
  import gce_pkg::*;
#(
  parameter int LANES = 1
) (
  input  logic        clk,
  input  logic        ctl_phase,
  input  logic        rst_n,
  input  logic        ctl_rst_n,

  input  logic [63:0] src_tdata,
  input  logic        src_tvalid,
  input  logic        src_tlast,
  output logic        src_tready,

  output logic [63:0] pt_tdata,
  output logic        pt_tvalid,
  output logic        pt_tlast,
  input  logic        pt_tready,

  input  logic [11:0] axil_awaddr,
  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  output logic [1:0]  axil_bresp,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  input  logic [11:0] axil_araddr,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic        irq,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  logic ctl_clk;
  logic core_block;
  logic core_clear_n;
  logic ctl_block;
  logic ctl_block_next;
  logic ctl_clearing;
  logic core_block_next;
  logic ctl_clear_n;

  gce_clock_gate u_ctl_gate (
    .clk         (clk),
    .enable      (ctl_phase),
    .test_enable (scan_en),
    .gated_clk   (ctl_clk)
  );

  gce_reset_sync u_core_reset (
    .clk          (clk),
    .reset_n_port (rst_n),
    .scan_mode    (scan_mode),
    .block        (core_block),
    .block_next   (core_block_next),
    .clearing     (),
    .clear_n      (core_clear_n)
  );

  gce_reset_sync u_ctl_reset (
    .clk          (ctl_clk),
    .reset_n_port (ctl_rst_n),
    .scan_mode    (scan_mode),
    .block        (ctl_block),
    .block_next   (ctl_block_next),
    .clearing     (ctl_clearing),
    .clear_n      (ctl_clear_n)
  );

  // Chains are stitched after placement
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Nets between units
  // --------------------------------------------------------------------------

  localparam int SIDE_W = side_width(LANES);
  localparam int CTX_W  = $clog2(context_count(LANES));

  // Vertices
  logic               vtx_valid;
  logic [VTX_W-1:0]   vtx_data;
  logic               vtx_ready;
  logic               vert_valid;
  logic [VTX_W-1:0]   vert_data;
  logic               vert_ready;
  logic               vbuf_empty;

  // Issue
  logic               iss_valid;
  logic [SRC_W-1:0]   iss_x;
  logic [SRC_W-1:0]   iss_y;
  logic               iss_set;
  logic [SIDE_W-1:0]  iss_side;

  // Keystone to radial
  logic               key_valid;
  logic [NORM_W-1:0]  key_u;
  logic [NORM_W-1:0]  key_v;
  logic               key_set;
  logic [SIDE_W-1:0]  key_side;
  logic               denom_fault;

  // Radial to bicubic
  logic               rad_valid;
  logic [NORM_W-1:0]  rad_u;
  logic [NORM_W-1:0]  rad_v;
  logic               rad_set;
  logic [SIDE_W-1:0]  rad_side;

  // Bicubic to chord
  logic               code_valid;
  logic [CODE_W-1:0]  code_x;
  logic [CODE_W-1:0]  code_y;
  logic               code_set;
  logic [SIDE_W-1:0]  code_side;

  // Decision
  logic               dec_valid;
  logic [SIDE_W-1:0]  dec_side;
  logic               dec_fail;
  logic [CODE_W-1:0]  dec_x;
  logic [CODE_W-1:0]  dec_y;

  // Emission
  logic               alloc_valid;
  logic [CTX_W-1:0]   alloc_ctx;
  logic               emit_valid;
  logic [CTX_W-1:0]   emit_ctx;
  logic [POINT_W-1:0] emit_point;
  logic               emit_close;
  logic               emit_ready;

  // Release
  logic               rel_valid;
  logic [63:0]        rel_data;
  logic               rel_last;
  logic               rel_ready;
  logic               rob_empty;
  logic               frame_done;

  // Frame control and coefficients
  logic [COEF_W-1:0]  coef0;
  logic [COEF_W-1:0]  coef1;
  logic               newest_set;
  logic               commit_pending;
  logic               window_req;
  logic [1:0]         set_in_use;
  logic               drained;
  logic               issue_pulse;
  logic               idle;

  // Grid words
  logic               gw_valid;
  logic [11:0]        gw_index;
  logic [31:0]        gw_data;
  logic               gw_ready;

  // --------------------------------------------------------------------------
  // Source side
  // --------------------------------------------------------------------------

  // The ready flop takes the block a cycle early, so that no beat is accepted
  // at the clear's edge. The block output keeps the scan bypass.
  gce_src_in u_src_in (
    .clk        (clk),
    .rst_n      (core_clear_n),
    .block      (core_block | core_block_next),
    .src_tdata  (src_tdata),
    .src_tvalid (src_tvalid),
    .src_tlast  (src_tlast),
    .src_tready (src_tready),
    .vtx_valid  (vtx_valid),
    .vtx_data   (vtx_data),
    .vtx_ready  (vtx_ready)
  );

  gce_vbuf u_vbuf_unit (
    .clk        (clk),
    .rst_n      (core_clear_n),
    .block      (core_block),
    .scan_en    (scan_en),
    .vtx_valid  (vtx_valid),
    .vtx_data   (vtx_data),
    .vtx_ready  (vtx_ready),
    .vert_valid (vert_valid),
    .vert_data  (vert_data),
    .vert_ready (vert_ready),
    .empty      (vbuf_empty)
  );

  // --------------------------------------------------------------------------
  // Subdivision
  // --------------------------------------------------------------------------

  gce_subdiv #(
    .LANES (LANES)
  ) u_subdiv (
    .clk            (clk),
    .rst_n          (core_clear_n),
    .scan_en        (scan_en),
    .vert_valid     (vert_valid),
    .vert_data      (vert_data),
    .vert_ready     (vert_ready),
    .iss_valid      (iss_valid),
    .iss_x          (iss_x),
    .iss_y          (iss_y),
    .iss_set        (iss_set),
    .iss_side       (iss_side),
    .dec_valid      (dec_valid),
    .dec_side       (dec_side),
    .dec_fail       (dec_fail),
    .dec_x          (dec_x),
    .dec_y          (dec_y),
    .alloc_valid    (alloc_valid),
    .alloc_ctx      (alloc_ctx),
    .emit_valid     (emit_valid),
    .emit_ctx       (emit_ctx),
    .emit_point     (emit_point),
    .emit_close     (emit_close),
    .emit_ready     (emit_ready),
    .newest_set     (newest_set),
    .commit_pending (commit_pending),
    .window_req     (window_req),
    .set_in_use     (set_in_use),
    .drained        (drained),
    .issue_pulse    (issue_pulse),
    .idle           (idle)
  );

  // --------------------------------------------------------------------------
  // Correction datapath
  // --------------------------------------------------------------------------

  gce_keystone #(
    .SIDE_W (SIDE_W)
  ) u_keystone (
    .clk         (clk),
    .rst_n       (core_clear_n),
    .scan_en     (scan_en),
    .in_valid    (iss_valid),
    .in_x        (iss_x),
    .in_y        (iss_y),
    .in_set      (iss_set),
    .in_side     (iss_side),
    .coef0       (coef0),
    .coef1       (coef1),
    .out_valid   (key_valid),
    .out_u       (key_u),
    .out_v       (key_v),
    .out_set     (key_set),
    .out_side    (key_side),
    .denom_fault (denom_fault)
  );

  gce_radial #(
    .SIDE_W (SIDE_W)
  ) u_radial (
    .clk       (clk),
    .rst_n     (core_clear_n),
    .scan_en   (scan_en),
    .in_valid  (key_valid),
    .in_u      (key_u),
    .in_v      (key_v),
    .in_set    (key_set),
    .in_side   (key_side),
    .coef0     (coef0),
    .coef1     (coef1),
    .out_valid (rad_valid),
    .out_u     (rad_u),
    .out_v     (rad_v),
    .out_set   (rad_set),
    .out_side  (rad_side)
  );

  gce_bicubic #(
    .LANES  (LANES),
    .SIDE_W (SIDE_W)
  ) u_bicubic (
    .clk       (clk),
    .rst_n     (core_clear_n),
    .block     (core_block),
    .scan_en   (scan_en),
    .in_valid  (rad_valid),
    .in_u      (rad_u),
    .in_v      (rad_v),
    .in_set    (rad_set),
    .in_side   (rad_side),
    .out_valid (code_valid),
    .out_x     (code_x),
    .out_y     (code_y),
    .out_set   (code_set),
    .out_side  (code_side),
    .gw_valid  (gw_valid),
    .gw_index  (gw_index),
    .gw_data   (gw_data),
    .gw_ready  (gw_ready)
  );

  gce_chord #(
    .SIDE_W (SIDE_W)
  ) u_chord (
    .clk       (clk),
    .rst_n     (core_clear_n),
    .scan_en   (scan_en),
    .in_valid  (code_valid),
    .in_x      (code_x),
    .in_y      (code_y),
    .in_set    (code_set),
    .in_side   (code_side),
    .coef0     (coef0),
    .coef1     (coef1),
    .dec_valid (dec_valid),
    .dec_side  (dec_side),
    .dec_fail  (dec_fail),
    .dec_x     (dec_x),
    .dec_y     (dec_y)
  );

  // --------------------------------------------------------------------------
  // Reorder and output
  // --------------------------------------------------------------------------

  gce_rob #(
    .LANES (LANES)
  ) u_rob_unit (
    .clk         (clk),
    .rst_n       (core_clear_n),
    .block       (core_block),
    .scan_en     (scan_en),
    .alloc_valid (alloc_valid),
    .alloc_ctx   (alloc_ctx),
    .emit_valid  (emit_valid),
    .emit_ctx    (emit_ctx),
    .emit_point  (emit_point),
    .emit_close  (emit_close),
    .emit_ready  (emit_ready),
    .rel_valid   (rel_valid),
    .rel_data    (rel_data),
    .rel_last    (rel_last),
    .rel_ready   (rel_ready),
    .empty       (rob_empty)
  );

  // The valid flop takes the block a cycle early, so that no point leaves
  // in the block cycle or at the clear's edge.
  gce_pt_out u_pt_out (
    .clk        (clk),
    .rst_n      (core_clear_n),
    .block      (core_block | core_block_next),
    .rel_valid  (rel_valid),
    .rel_data   (rel_data),
    .rel_last   (rel_last),
    .rel_ready  (rel_ready),
    .pt_tdata   (pt_tdata),
    .pt_tvalid  (pt_tvalid),
    .pt_tlast   (pt_tlast),
    .pt_tready  (pt_tready),
    .frame_done (frame_done)
  );

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  gce_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk            (clk),
    .ctl_clk        (ctl_clk),
    .rst_n          (core_clear_n),
    .block          (core_block),
    .ctl_rst_n      (ctl_clear_n),
    .ctl_block      (ctl_block),
    .ctl_block_next (ctl_block_next),
    .ctl_clearing   (ctl_clearing),
    .axil_awaddr    (axil_awaddr),
    .axil_awvalid   (axil_awvalid),
    .axil_awready   (axil_awready),
    .axil_wdata     (axil_wdata),
    .axil_wstrb     (axil_wstrb),
    .axil_wvalid    (axil_wvalid),
    .axil_wready    (axil_wready),
    .axil_bresp     (axil_bresp),
    .axil_bvalid    (axil_bvalid),
    .axil_bready    (axil_bready),
    .axil_araddr    (axil_araddr),
    .axil_arvalid   (axil_arvalid),
    .axil_arready   (axil_arready),
    .axil_rdata     (axil_rdata),
    .axil_rresp     (axil_rresp),
    .axil_rvalid    (axil_rvalid),
    .axil_rready    (axil_rready),
    .irq            (irq),
    .coef0          (coef0),
    .coef1          (coef1),
    .newest_set     (newest_set),
    .commit_pending (commit_pending),
    .window_req     (window_req),
    .set_in_use     (set_in_use),
    .drained        (drained),
    .gw_valid       (gw_valid),
    .gw_index       (gw_index),
    .gw_data        (gw_data),
    .gw_ready       (gw_ready),
    .frame_done     (frame_done),
    .denom_fault    (denom_fault),
    .issue_pulse    (issue_pulse),
    .idle           (idle),
    .vbuf_empty     (vbuf_empty),
    .rob_empty      (rob_empty)
  );

endmodule
