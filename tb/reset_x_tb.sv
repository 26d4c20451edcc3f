// ============================================================================
// reset_x_tb.sv: outputs of gce known after a minimum reset
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  localparam real PERIOD_NS  = 7.5;
  localparam int  RUN_CYCLES = 40;

  // Minimum reset lengths, in edges of each domain's own clock
  int core_reset_edges = 6;
  int ctl_reset_edges  = 6;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  // Inputs idle: no valids, zero data, every ready input high
  logic        clk = 1'b0;
  logic        ctl_phase = 1'b0;
  logic        rst_n = 1'b0;
  logic        ctl_rst_n = 1'b0;
  logic        src_tready;
  logic [63:0] pt_tdata;
  logic        pt_tvalid;
  logic        pt_tlast;
  logic        axil_awready;
  logic        axil_wready;
  logic [1:0]  axil_bresp;
  logic        axil_bvalid;
  logic        axil_arready;
  logic [31:0] axil_rdata;
  logic [1:0]  axil_rresp;
  logic        axil_rvalid;
  logic        irq;
  logic [15:0] scan_out;

  gce u_dut (
    .clk          (clk),
    .ctl_phase    (ctl_phase),
    .rst_n        (rst_n),
    .ctl_rst_n    (ctl_rst_n),
    .src_tdata    (64'd0),
    .src_tvalid   (1'b0),
    .src_tlast    (1'b0),
    .src_tready   (src_tready),
    .pt_tdata     (pt_tdata),
    .pt_tvalid    (pt_tvalid),
    .pt_tlast     (pt_tlast),
    .pt_tready    (1'b1),
    .axil_awaddr  (12'd0),
    .axil_awvalid (1'b0),
    .axil_awready (axil_awready),
    .axil_wdata   (32'd0),
    .axil_wstrb   (4'd0),
    .axil_wvalid  (1'b0),
    .axil_wready  (axil_wready),
    .axil_bresp   (axil_bresp),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (1'b1),
    .axil_araddr  (12'd0),
    .axil_arvalid (1'b0),
    .axil_arready (axil_arready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (1'b1),
    .irq          (irq),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (16'd0),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Output ports
  // ==========================================================================

  typedef enum int {CORE, CTL, BOTH} domain_t;

  localparam int PORTS = 16;

  string   port_name    [PORTS] = '{
    "src_tready", "pt_tvalid", "pt_tlast", "pt_tdata[34:32]", "axil_awready", "axil_wready",
    "axil_bvalid", "axil_bresp", "axil_arready", "axil_rvalid", "axil_rresp", "irq",
    "pt_tdata[31:0]", "pt_tdata[63:35]", "axil_rdata", "scan_out"};
  bit      port_control [PORTS] = '{
    1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1,
    1'b0, 1'b0, 1'b0, 1'b0};
  domain_t port_domain  [PORTS] = '{
    CORE, CORE, CORE, CORE, CTL, CTL, CTL, CTL, CTL, CTL, CTL, CTL,
    CORE, CORE, CTL, BOTH};

  function automatic logic [63:0] port_value(input int port);
    case (port)
      0:       return 64'(src_tready);
      1:       return 64'(pt_tvalid);
      2:       return 64'(pt_tlast);
      3:       return 64'(pt_tdata[34:32]);
      4:       return 64'(axil_awready);
      5:       return 64'(axil_wready);
      6:       return 64'(axil_bvalid);
      7:       return 64'(axil_bresp);
      8:       return 64'(axil_arready);
      9:       return 64'(axil_rvalid);
      10:      return 64'(axil_rresp);
      11:      return 64'(irq);
      12:      return 64'(pt_tdata[31:0]);
      13:      return 64'(pt_tdata[63:35]);
      14:      return 64'(axil_rdata);
      default: return 64'(scan_out);
    endcase
  endfunction

  // ==========================================================================
  // Clock, control phase and resets
  // ==========================================================================

  // Inputs change at the falling clk edge and outputs are read there, half a
  // period from any rising edge. ctl_phase toggles at every falling edge, so
  // every second rising edge is a control clock edge.
  int cycle = 0;
  int core_low_edges = 0;
  int ctl_low_edges = 0;
  int core_release = -1;
  int ctl_release = -1;
  int known_since [PORTS];
  int unknown_count [PORTS];
  int first_unknown [PORTS];
  bit unknown_at_start = 1'b0;
  int errors = 0;

  function automatic int release_of(input domain_t domain);
    case (domain)
      CORE:    return core_release;
      CTL:     return ctl_release;
      default: return (core_release < 0 || ctl_release < 0) ? -1
                      : (core_release > ctl_release ? core_release : ctl_release);
    endcase
  endfunction

  task automatic sample_outputs();
    for (int port = 0; port < PORTS; port++) begin
      logic [63:0] value;
      int          release_cycle;
      value = port_value(port);
      release_cycle = release_of(port_domain[port]);
      if ($isunknown(value)) begin
        known_since[port] = -1;
        if (cycle == 1) unknown_at_start = 1'b1;
        if (release_cycle >= 0) begin
          if (unknown_count[port] == 0) first_unknown[port] = cycle;
          unknown_count[port]++;
        end
      end else if (known_since[port] < 0) begin
        known_since[port] = cycle;
      end
    end
  endtask

  initial begin
    void'($value$plusargs("core_reset_edges=%d", core_reset_edges));
    void'($value$plusargs("ctl_reset_edges=%d", ctl_reset_edges));
    for (int port = 0; port < PORTS; port++) begin
      known_since[port] = -1;
      unknown_count[port] = 0;
      first_unknown[port] = -1;
    end

    while (ctl_release < 0 || core_release < 0 || cycle < release_of(BOTH) + RUN_CYCLES) begin
      #(PERIOD_NS / 2.0);
      clk = 1'b1;
      if (!rst_n) core_low_edges++;
      if (ctl_phase && !ctl_rst_n) ctl_low_edges++;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
      cycle++;
      sample_outputs();
      if (!rst_n && core_low_edges == core_reset_edges) begin
        rst_n = 1'b1;
        core_release = cycle;
      end
      if (!ctl_rst_n && ctl_low_edges == ctl_reset_edges) begin
        ctl_rst_n = 1'b1;
        ctl_release = cycle;
      end
      ctl_phase = !ctl_phase;
    end
    report();
    $finish;
  end

  // ==========================================================================
  // Report
  // ==========================================================================

  function automatic string padded(input string text, input int width);
    string result = text;
    while (result.len() < width) result = {result, " "};
    return result;
  endfunction

  task automatic report();
    int control_bad = 0;
    int data_bad = 0;

    $display("RESET_X rst_n low for %0d clk edges, released in cycle %0d", core_low_edges,
             core_release);
    $display("RESET_X ctl_rst_n low for %0d ctl_clk edges, released in cycle %0d", ctl_low_edges,
             ctl_release);
    $display("RESET_X %0d cycles run, outputs read at every falling clk edge", cycle);

    // Control ports first, then data ports
    for (int pass = 0; pass < 2; pass++) begin
      bit control;
      control = (pass == 0);
      for (int port = 0; port < PORTS; port++) begin
        string label;
        if (port_control[port] != control) continue;
        label = {padded(control ? "control" : "data", 8), padded(port_name[port], 17)};
        if (unknown_count[port] == 0) begin
          $display("RESET_X %s known from cycle %0d, release in cycle %0d", label,
                   known_since[port], release_of(port_domain[port]));
        end else begin
          $error("RESET_X %s unknown at %0d samples after its release in cycle %0d, the first in cycle %0d",
                 label, unknown_count[port], release_of(port_domain[port]), first_unknown[port]);
          if (control) control_bad++;
          else data_bad++;
        end
      end
    end

    // A design that is known before its reset did not start from X, so the
    // run proves nothing.
    if (!unknown_at_start) begin
      $error("RESET_X every output was known in cycle 1, so the run did not start from X");
      errors++;
    end

    $display("RESET_X control ports: %0d unknown after reset, data ports: %0d", control_bad,
             data_bad);
    if (control_bad + data_bad + errors == 0) $display("RESET_X PASS");
    else $display("RESET_X FAIL");
  endtask

endmodule
