// ============================================================================
// scan_shift_tb.sv: scan chain shift through the gce netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam real PERIOD_NS = 40.0;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  // Shift mode with both resets inactive. ctl_phase stays low, so the
  // control clock gate can only be opened by scan_en.
  logic        clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  gce u_dut (
    .clk          (clk),
    .ctl_phase    (1'b0),
    .rst_n        (1'b1),
    .ctl_rst_n    (1'b1),
    .src_tdata    (64'd0),
    .src_tvalid   (1'b0),
    .src_tlast    (1'b0),
    .src_tready   (),
    .pt_tdata     (),
    .pt_tvalid    (),
    .pt_tlast     (),
    .pt_tready    (1'b0),
    .axil_awaddr  (12'd0),
    .axil_awvalid (1'b0),
    .axil_awready (),
    .axil_wdata   (32'd0),
    .axil_wstrb   (4'd0),
    .axil_wvalid  (1'b0),
    .axil_wready  (),
    .axil_bresp   (),
    .axil_bvalid  (),
    .axil_bready  (1'b0),
    .axil_araddr  (12'd0),
    .axil_arvalid (1'b0),
    .axil_arready (),
    .axil_rdata   (),
    .axil_rresp   (),
    .axil_rvalid  (),
    .axil_rready  (1'b0),
    .irq          (),
    .scan_en      (1'b1),
    .scan_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Shift
  // ==========================================================================

  // One stimulus word a line, bit N for chain N. In each cycle scan_out is
  // printed a quarter period before the rising edge, then the cycle's word
  // is driven, so the word of cycle C is due at scan_out in cycle C + length.
  logic [15:0] stimulus [$];

  initial begin
    string path;
    int    file;
    int    count;
    logic [15:0] word;

    if (!$value$plusargs("stimulus=%s", path)) begin
      $fatal(1, "SHIFT ERROR no +stimulus=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "SHIFT ERROR cannot open %s", path);
    end
    while (!$feof(file)) begin
      count = $fscanf(file, "%h\n", word);
      if (count == 1) stimulus.push_back(word);
    end
    $fclose(file);
    if (stimulus.size() == 0) begin
      $fatal(1, "SHIFT ERROR %s holds no words", path);
    end

    for (int cycle = 0; cycle < stimulus.size(); cycle++) begin
      #(PERIOD_NS / 4.0);
      $display("SHIFT %0d %b %b", cycle, stimulus[cycle], scan_out);
      scan_in = stimulus[cycle];
      #(PERIOD_NS / 4.0);
      clk = 1'b1;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
    end
    $display("SHIFT DONE %0d", stimulus.size());
    $finish;
  end

endmodule
