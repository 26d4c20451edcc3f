// ============================================================================
// gce_tb.sv: self-checking top-level testbench of gce
// ============================================================================

`timescale 1ns/1ps

module gce_tb;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] ID_ADDR         = 12'h000;
  localparam logic [11:0] CTRL_ADDR       = 12'h004;
  localparam logic [11:0] STATUS_ADDR     = 12'h008;
  localparam logic [11:0] IRQ_STATUS_ADDR = 12'h00C;
  localparam logic [11:0] IRQ_ENABLE_ADDR = 12'h010;
  localparam logic [11:0] COMMIT_ADDR     = 12'h014;
  localparam logic [11:0] GRID_INDEX_ADDR = 12'h018;
  localparam logic [11:0] GRID_DATA_ADDR  = 12'h01C;
  localparam logic [11:0] FRAME_COUNT_ADDR = 12'h020;
  localparam logic [11:0] CORR_COUNT_ADDR = 12'h024;
  localparam logic [11:0] LANES_ADDR      = 12'h028;
  localparam logic [11:0] STAGE_ADDR      = 12'h040;

  localparam logic [31:0] ID_VALUE        = 32'h4743_4501;

  localparam logic [1:0] OKAY   = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  localparam int WINDOW_OPEN    = 0;
  localparam int COMMIT_PENDING = 1;
  localparam int CORE_RESET     = 2;
  localparam int IDLE           = 3;

  localparam int FRAME_DONE     = 0;
  localparam int WINDOW_OPENED  = 1;
  localparam int COMMIT_DONE    = 2;
  localparam int DENOM_FAULT    = 3;

  localparam int STAGE_COUNT = 14;
  localparam logic [31:0] STAGE_RESET [STAGE_COUNT] = '{
    32'h100, 32'h0, 32'h0, 32'h0, 32'h100, 32'h0, 32'h0, 32'h0, 32'h10000,
    32'h0, 32'h0, 32'h0, 32'h0, 32'h10};

  localparam int WATCHDOG_CYCLES = 600000;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        clk = 1'b0;
  logic        ctl_phase = 1'b0;
  logic        rst_n = 1'b0;
  logic        ctl_rst_n = 1'b0;
  logic [63:0] src_tdata = '0;
  logic        src_tvalid = 1'b0;
  logic        src_tlast = 1'b0;
  logic        src_tready;
  logic [63:0] pt_tdata;
  logic        pt_tvalid;
  logic        pt_tlast;
  logic        pt_tready = 1'b0;
  logic [11:0] axil_awaddr = '0;
  logic        axil_awvalid = 1'b0;
  logic        axil_awready;
  logic [31:0] axil_wdata = '0;
  logic [3:0]  axil_wstrb = '0;
  logic        axil_wvalid = 1'b0;
  logic        axil_wready;
  logic [1:0]  axil_bresp;
  logic        axil_bvalid;
  logic        axil_bready = 1'b0;
  logic [11:0] axil_araddr = '0;
  logic        axil_arvalid = 1'b0;
  logic        axil_arready;
  logic [31:0] axil_rdata;
  logic [1:0]  axil_rresp;
  logic        axil_rvalid;
  logic        axil_rready = 1'b0;
  logic        irq;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  gce dut (
    .clk          (clk),
    .ctl_phase    (ctl_phase),
    .rst_n        (rst_n),
    .ctl_rst_n    (ctl_rst_n),
    .src_tdata    (src_tdata),
    .src_tvalid   (src_tvalid),
    .src_tlast    (src_tlast),
    .src_tready   (src_tready),
    .pt_tdata     (pt_tdata),
    .pt_tvalid    (pt_tvalid),
    .pt_tlast     (pt_tlast),
    .pt_tready    (pt_tready),
    .axil_awaddr  (axil_awaddr),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_bresp   (axil_bresp),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_araddr  (axil_araddr),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .irq          (irq),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Case data
  // ==========================================================================

  logic [31:0] info_mem  [0:7];
  logic [31:0] frame_mem [0:511];
  logic [64:0] src_mem   [0:4095];
  logic [64:0] pt_mem    [0:16383];
  logic [31:0] pose_mem  [0:511];
  logic [31:0] grid_mem  [0:16383];
  logic [31:0] load_mem  [0:1023];

  string test_name = "frames";
  bit trace = 1'b0;
  int unsigned seed = 1;
  real period_ns = 7.5;

  function automatic int f_src_first(int k);  return int'(frame_mem[k*8 + 0]); endfunction
  function automatic int f_src_count(int k);  return int'(frame_mem[k*8 + 1]); endfunction
  function automatic int f_pt_first(int k);   return int'(frame_mem[k*8 + 2]); endfunction
  function automatic int f_pt_count(int k);   return int'(frame_mem[k*8 + 3]); endfunction
  function automatic int f_corr(int k);       return int'(frame_mem[k*8 + 4]); endfunction
  function automatic int f_pose(int k);       return int'(frame_mem[k*8 + 5]); endfunction
  function automatic int f_fault(int k);      return int'(frame_mem[k*8 + 7]); endfunction

  // ==========================================================================
  // Random numbers, the same in every simulator
  // ==========================================================================

  logic [31:0] rng_state = 32'h1234_5678;

  function automatic logic [31:0] rnd();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic bit chance(int percent);
    return (rnd() % 100) < percent;
  endfunction

  // ==========================================================================
  // Failures
  // ==========================================================================

  int errors = 0;
  longint cycle = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %s cycle %0d (%0t): %s", test_name, cycle, $time, message);
    if (errors >= 12) finish_run();
  endtask


  // ==========================================================================
  // Clock, control phase and edge bookkeeping
  // ==========================================================================
  // Every input changes at a falling clk edge, after the tick event; outputs
  // are read there too, half a period away from any rising edge. ctl_phase
  // set at a tick makes the next rising edge a control edge.

  event tick;
  int rst_low_edges = 0;
  int rst_high_edges = 0;
  int rst_last_low = 0;
  int ctl_low_edges = 0;
  int ctl_high_edges = 0;
  int ctl_last_low = 0;
  longint ctl_cycle = 0;
  longint tick_count = 0;

  initial begin
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      #(period_ns / 2.0);
      cycle++;
      if (!rst_n) begin
        rst_low_edges++;
        rst_high_edges = 0;
      end else begin
        if (rst_high_edges == 0) rst_last_low = rst_low_edges;
        rst_low_edges = 0;
        rst_high_edges++;
      end
      if (ctl_phase) begin
        ctl_cycle++;
        if (!ctl_rst_n) begin
          ctl_low_edges++;
          ctl_high_edges = 0;
        end else begin
          if (ctl_high_edges == 0) ctl_last_low = ctl_low_edges;
          ctl_low_edges = 0;
          ctl_high_edges++;
        end
      end
      clk = 1'b0;
      ctl_phase = !ctl_phase;
      tick_count++;
      ->tick;
    end
  end

  task automatic ticks(input int count);
    repeat (count) @(tick);
  endtask

  // Drive tick: the rising edge just passed was a control edge
  task automatic drive_tick();
    do @(tick); while (ctl_phase);
  endtask

  // Sample tick: the next rising edge is a control edge
  task automatic sample_tick();
    do @(tick); while (!ctl_phase);
  endtask

  initial begin
    longint limit;
    limit = longint'(WATCHDOG_CYCLES);
    void'($value$plusargs("watchdog=%d", limit));
    wait (cycle >= limit);
    fail("watchdog: run did not finish");
    finish_run();
  end

  // ==========================================================================
  // Output checks in every cycle
  // ==========================================================================

  bit started = 1'b0;
  logic [41:0] ctl_outputs_seen;

  wire [41:0] ctl_outputs = {axil_awready, axil_wready, axil_bresp, axil_bvalid,
                             axil_arready, axil_rdata, axil_rresp, axil_rvalid, irq};

  initial begin
    forever begin
      @(tick);
      if (started) begin
        if ($isunknown({src_tready, pt_tdata, pt_tvalid, pt_tlast, ctl_outputs}))
          fail($sformatf("X on an output: src_tready %b pt_tvalid %b pt_tlast %b pt_tdata %h ctl %h",
                         src_tready, pt_tvalid, pt_tlast, pt_tdata, ctl_outputs));

        // control outputs move only at control edges
        if (ctl_phase && ctl_outputs !== ctl_outputs_seen)
          fail($sformatf("control outputs changed between control edges: %h to %h",
                         ctl_outputs_seen, ctl_outputs));

        // core reset blocks both streams
        if (rst_low_edges >= 5 || (rst_high_edges >= 1 && rst_high_edges <= 2 && rst_last_low >= 5)) begin
          if (src_tready) fail("src_tready high while the core is blocked");
          if (pt_tvalid) fail("pt_tvalid high while the core is blocked");
        end

        // control reset blocks the AXI4-Lite ports and irq
        if (ctl_low_edges >= 5 || (ctl_high_edges >= 1 && ctl_high_edges <= 2 && ctl_last_low >= 5)) begin
          if (axil_awready || axil_wready || axil_arready)
            fail("AXI4-Lite ready high in control reset");
          if (irq) fail("irq high in control reset");
        end
      end
      ctl_outputs_seen = ctl_outputs;
    end
  end

  // Edge marks for latency checks
  // The control domain is blocked from the third control edge that samples
  // ctl_rst_n low: two synchronizer stages, then the block.
  longint write_response_cycle = 0;
  longint ctl_block_cycle = 0;
  bit point_marked = 1'b0;
  longint first_point_cycle_after_mark = -1;
  bit bvalid_before = 1'b0;
  bit ctl_block_seen = 1'b0;

  initial begin
    forever begin
      @(tick);
      if (axil_bvalid && !bvalid_before) write_response_cycle = cycle;
      bvalid_before = axil_bvalid;
      if (ctl_low_edges == 0) begin
        ctl_block_seen = 1'b0;
      end else if (ctl_low_edges >= 3 && !ctl_block_seen) begin
        ctl_block_seen = 1'b1;
        ctl_block_cycle = cycle;
      end
      if (point_marked && first_point_cycle_after_mark < 0 && pt_tvalid)
        first_point_cycle_after_mark = cycle;
    end
  end

  task automatic mark_points();
    point_marked = 1'b1;
    first_point_cycle_after_mark = -1;
  endtask

  // AXI4-Lite protocol, at the sample ticks
  int aw_count = 0;
  int w_count = 0;
  int b_count = 0;
  int ar_count = 0;
  int r_count = 0;
  bit b_stall = 1'b0;
  bit r_stall = 1'b0;
  logic [1:0] b_stall_resp;
  logic [33:0] r_stall_data;

  initial begin
    forever begin
      sample_tick();
      if (ctl_low_edges > 0 || ctl_high_edges <= 2) begin
        aw_count = 0;
        w_count = 0;
        b_count = 0;
        ar_count = 0;
        r_count = 0;
        b_stall = 1'b0;
        r_stall = 1'b0;
      end else if (started) begin
        if (b_stall && (!axil_bvalid || axil_bresp !== b_stall_resp))
          fail("write response withdrawn or changed before bready");
        if (r_stall && (!axil_rvalid || {axil_rresp, axil_rdata} !== r_stall_data))
          fail("read data withdrawn or changed before rready");
        if (axil_bvalid && (aw_count <= b_count || w_count <= b_count))
          fail("write response without an accepted write");
        if (axil_rvalid && ar_count <= r_count)
          fail("read data without an accepted read");
        if (axil_awvalid && axil_awready) aw_count++;
        if (axil_wvalid && axil_wready) w_count++;
        if (axil_bvalid && axil_bready) b_count++;
        if (trace && axil_bvalid && axil_bready) $display("cycle %0d bresp %0d", cycle, axil_bresp);
        if (trace && axil_rvalid && axil_rready)
          $display("cycle %0d rdata %h rresp %0d", cycle, axil_rdata, axil_rresp);
        if (trace && irq !== ctl_outputs_seen[0]) $display("cycle %0d irq %b", cycle, irq);
        if (axil_arvalid && axil_arready) ar_count++;
        if (axil_rvalid && axil_rready) r_count++;
        if (aw_count > b_count + 1 || w_count > b_count + 1)
          fail("second write accepted before the first one's response");
        if (ar_count > r_count + 1)
          fail("second read accepted before the first one's data");
        b_stall = axil_bvalid && !axil_bready;
        b_stall_resp = axil_bresp;
        r_stall = axil_rvalid && !axil_rready;
        r_stall_data = {axil_rresp, axil_rdata};
      end
    end
  end

  // ==========================================================================
  // Source stream
  // ==========================================================================

  int src_queue[$];
  bit src_active = 1'b0;
  int src_index = 0;
  int src_end = 0;
  int src_gap_percent = 0;
  int src_pause = 0;
  int src_pause_left = 0;
  int src_stop_at = -1;
  int beats_taken = 0;
  bit src_taking = 1'b0;
  int src_blocked = 0;

  initial begin
    forever begin
      @(tick);

      // with every frame done the vertex buffer is empty, so the port stays
      // open apart from the cycle after a beat
      if (started && frames_idle() && !src_taking && rst_low_edges == 0 && rst_high_edges > 20 &&
          src_tready !== 1'b1)
        fail("src_tready low with the engine idle");

      if (src_pause_left > 0) src_pause_left--;
      if (src_taking) begin
        src_index++;
        beats_taken++;
        src_pause_left = src_pause;
        if (src_index == src_end) src_active = 1'b0;
      end
      if (rst_low_edges > 0) begin
        src_queue.delete();
        src_active = 1'b0;
      end
      if (!src_active && src_queue.size() > 0) begin
        int k;
        k = src_queue.pop_front();
        src_index = f_src_first(k);
        src_end = src_index + f_src_count(k);
        src_active = 1'b1;
      end
      // hold a presented beat; otherwise an optional gap
      if (src_active && (src_tvalid && !src_taking ||
                         !chance(src_gap_percent) && src_pause_left == 0 && src_index != src_stop_at)) begin
        src_tvalid = 1'b1;
        src_tdata = src_mem[src_index][63:0];
        src_tlast = src_mem[src_index][64];
      end else begin
        src_tvalid = 1'b0;
        src_tdata = {rnd(), rnd()};
        src_tlast = rnd() % 2 == 1;
      end
      if (started && src_taking && src_tvalid && src_tready)
        fail("source beats accepted in two consecutive cycles");
      src_taking = src_tvalid && src_tready;
      if (trace && src_taking) $display("cycle %0d source %h last %b", cycle, src_tdata, src_tlast);
      if (src_tvalid && !src_tready) src_blocked++;
    end
  end

  // ==========================================================================
  // Point stream
  // ==========================================================================
  // Each expected entry lists up to four frames whose point lists are
  // acceptable; the first one that matches every beat is taken.

  typedef enum int {READY_ON, READY_RANDOM, READY_OFF, READY_STRETCH, READY_SWEEP} ready_mode_t;

  logic [35:0] expect_queue[$];
  bit current_valid = 1'b0;
  logic [35:0] current;
  logic [3:0] alive;
  int point_index = 0;
  int frames_done = 0;
  int points_done = 0;
  int last_match = -1;
  ready_mode_t ready_mode = READY_ON;
  int ready_override = -1;
  int ready_percent = 100;
  int stretch_left = 0;
  bit stretch_high = 1'b1;
  int sweep_hold = 0;
  int sweep_left = 0;
  int sweep_longest = 12;
  bit stall_seen = 1'b0;
  logic [64:0] stall_beat;
  longint first_point_cycle = -1;
  longint last_point_cycle = 0;
  longint vertex_point_cycle = 0;
  longint last_segment_cycles = 0;
  int watch_point = -1;
  int watch_beats = 0;
  longint watch_cycle = -1;

  function automatic int alt_frame(logic [35:0] entry, int a);
    return int'(entry[a*8 +: 8]);
  endfunction

  function automatic int alt_count(logic [35:0] entry);
    return int'(entry[35:32]);
  endfunction

  bit skipping = 1'b0;

  task automatic take_point(input logic [64:0] beat);
    logic [3:0] still;
    int first_alive;
    // after a mismatch, the rest of that frame is skipped
    if (skipping) begin
      if (beat[64]) begin
        skipping = 1'b0;
        frames_done++;
      end
      return;
    end
    if (!current_valid) begin
      if (expect_queue.size() == 0) begin
        fail($sformatf("unexpected point %h (last %b)", beat[63:0], beat[64]));
        return;
      end
      current = expect_queue.pop_front();
      current_valid = 1'b1;
      alive = 4'b0;
      for (int a = 0; a < alt_count(current); a++) alive[a] = 1'b1;
      point_index = 0;
    end
    still = 4'b0;
    first_alive = -1;
    for (int a = 0; a < 4; a++) begin
      if (alive[a]) begin
        int k;
        k = alt_frame(current, a);
        if (first_alive < 0) first_alive = k;
        if (point_index < f_pt_count(k) && pt_mem[f_pt_first(k) + point_index] === beat)
          still[a] = 1'b1;
      end
    end
    if (still == 4'b0) begin
      logic [64:0] expected;
      expected = point_index < f_pt_count(first_alive) ?
                 pt_mem[f_pt_first(first_alive) + point_index] : 65'h0;
      fail($sformatf("frame %0d point %0d: expected %h last %b, got %h last %b",
                     first_alive, point_index, expected[63:0], expected[64],
                     beat[63:0], beat[64]));
      current_valid = 1'b0;
      skipping = !beat[64];
      if (beat[64]) frames_done++;
      return;
    end
    alive = still;
    point_index++;
    points_done++;
    if (beat[64]) begin
      for (int a = 3; a >= 0; a--)
        if (alive[a]) last_match = alt_frame(current, a);
      current_valid = 1'b0;
      frames_done++;
    end
  endtask

  initial begin
    forever begin
      @(tick);

      // flush what a core reset lost
      if (rst_high_edges == 1 && rst_last_low > 0) begin
        expect_queue.delete();
        current_valid = 1'b0;
        skipping = 1'b0;
      end

      // ready for the coming edge
      case (ready_mode)
        READY_ON:     pt_tready = 1'b1;
        READY_RANDOM: pt_tready = chance(ready_override >= 0 ? ready_override : ready_percent);
        READY_OFF:    pt_tready = 1'b0;
        READY_STRETCH: begin
          // A low stretch outlasts the few hundred cycles that the engine
          // needs to refill the words that one high stretch frees, so the
          // window is full in most of them; longer ones add only idle cycles.
          if (stretch_left == 0) begin
            stretch_high = !stretch_high;
            stretch_left = stretch_high ? 20 + int'(rnd() % 300) : 300 + int'(rnd() % 600);
          end
          stretch_left--;
          pt_tready = stretch_high;
        end
        READY_SWEEP: begin
          // one ready cycle after each hold, the hold one cycle longer each
          // time up to sweep_longest
          if (sweep_left == 0) begin
            pt_tready = 1'b1;
            sweep_hold = sweep_hold % sweep_longest + 1;
            sweep_left = sweep_hold;
          end else begin
            pt_tready = 1'b0;
            sweep_left--;
          end
        end
      endcase

      if (started && stall_seen && rst_low_edges == 0 && rst_high_edges > 3 &&
          (!pt_tvalid || {pt_tlast, pt_tdata} !== stall_beat))
        fail($sformatf("point changed while stalled: %h last %b to %h last %b valid %b",
                       stall_beat[63:0], stall_beat[64], pt_tdata, pt_tlast, pt_tvalid));
      stall_seen = pt_tvalid && !pt_tready;
      stall_beat = {pt_tlast, pt_tdata};

      if (started && pt_tvalid && pt_tready) begin
        if (first_point_cycle < 0) first_point_cycle = cycle;
        last_point_cycle = cycle;
        if (pt_tlast) last_segment_cycles = cycle - vertex_point_cycle;
        if (pt_tdata[33]) vertex_point_cycle = cycle;
        if (trace) $display("cycle %0d point %h last %b", cycle, pt_tdata, pt_tlast);
        if (current_valid && point_index == watch_point && watch_cycle < 0) begin
          watch_cycle = cycle;
          watch_beats = beats_taken;
        end
        take_point({pt_tlast, pt_tdata});
      end
    end
  end

  // ==========================================================================
  // Frames
  // ==========================================================================

  int correction_sum = 0;
  int correction_before[0:63];
  int frames_sent = 0;

  task automatic send_frame_alts(input int k0, input int k1, input int k2, input int count);
    logic [35:0] entry;
    entry = {4'(count), 8'd0, 8'(k2), 8'(k1), 8'(k0)};
    correction_before[k0] = correction_sum;
    correction_sum += f_corr(k0);
    frames_sent++;
    expect_queue.push_back(entry);
    src_queue.push_back(k0);
  endtask

  task automatic send_frame(input int k);
    send_frame_alts(k, 0, 0, 1);
  endtask

  function automatic bit frames_idle();
    return expect_queue.size() == 0 && !current_valid && src_queue.size() == 0 && !src_active;
  endfunction

  task automatic wait_frames(input int limit = 200000);
    int waited;
    waited = 0;
    while (!frames_idle()) begin
      @(tick);
      waited++;
      if (waited > limit) begin
        fail($sformatf("frames did not finish: %0d expected entries left, frame point %0d",
                       expect_queue.size() + int'(current_valid), point_index));
        return;
      end
    end
  endtask

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  int bready_percent = 100;
  int rready_percent = 100;
  longint write_accept_cycle = 0;
  longint read_accept_cycle = 0;
  event write_accepted;

  // One process per channel runs the protocol; the tasks below post a
  // request to it. This keeps the code that each call site adds small.
  logic [11:0] write_addr;
  logic [31:0] write_data;
  logic [3:0]  write_strb;
  logic [1:0]  write_resp;
  int          write_limit;
  bit          write_request = 1'b0;
  bit          write_done;
  bit          write_busy = 1'b0;
  logic [11:0] read_addr;
  logic [31:0] read_data;
  logic [1:0]  read_resp;
  int          read_limit;
  bit          read_request = 1'b0;
  bit          read_done;
  bit          read_busy = 1'b0;

  initial begin
    bit aw_done;
    bit w_done;
    bit b_take;
    bit aborted;
    longint end_tick;
    end_tick = -1;
    forever begin
      wait (write_request);
      write_done = 1'b0;
      write_resp = 2'bxx;
      aborted = 1'b0;
      // back-to-back requests start in the drive tick that ended the last one
      if (tick_count != end_tick || ctl_phase) drive_tick();
      axil_awaddr = write_addr;
      axil_awvalid = 1'b1;
      axil_wdata = write_data;
      axil_wstrb = write_strb;
      axil_wvalid = 1'b1;
      axil_bready = chance(bready_percent);
      aw_done = 1'b0;
      w_done = 1'b0;
      for (int guard = 0; guard < write_limit && !write_done && !aborted; guard++) begin
        sample_tick();
        if (!ctl_rst_n || ctl_low_edges > 0) begin
          axil_awvalid = 1'b0;
          axil_wvalid = 1'b0;
          aborted = 1'b1;
        end else begin
          b_take = axil_bvalid && axil_bready && aw_done && w_done;
          if (b_take) write_resp = axil_bresp;
          if (axil_awvalid && axil_awready) aw_done = 1'b1;
          if (axil_wvalid && axil_wready) w_done = 1'b1;
          if (aw_done && w_done && (axil_awvalid || axil_wvalid)) begin
            write_accept_cycle = ctl_cycle;
            ->write_accepted;
          end
          drive_tick();
          if (aw_done) begin
            axil_awvalid = 1'b0;
            axil_awaddr = 12'(rnd());
          end
          if (w_done) begin
            axil_wvalid = 1'b0;
            axil_wdata = rnd();
          end
          axil_bready = chance(bready_percent);
          write_done = b_take;
        end
      end
      if (!write_done && !aborted)
        fail($sformatf("write to %h got no response", write_addr));
      end_tick = tick_count;
      write_request = 1'b0;
    end
  end

  initial begin
    bit ar_done;
    bit r_take;
    bit aborted;
    longint end_tick;
    end_tick = -1;
    forever begin
      wait (read_request);
      read_done = 1'b0;
      read_data = 'x;
      read_resp = 2'bxx;
      aborted = 1'b0;
      if (tick_count != end_tick || ctl_phase) drive_tick();
      axil_araddr = read_addr;
      axil_arvalid = 1'b1;
      axil_rready = chance(rready_percent);
      ar_done = 1'b0;
      for (int guard = 0; guard < read_limit && !read_done && !aborted; guard++) begin
        sample_tick();
        if (!ctl_rst_n || ctl_low_edges > 0) begin
          axil_arvalid = 1'b0;
          aborted = 1'b1;
        end else begin
          r_take = axil_rvalid && axil_rready && ar_done;
          if (r_take) begin
            read_data = axil_rdata;
            read_resp = axil_rresp;
          end
          if (axil_arvalid && axil_arready) begin
            ar_done = 1'b1;
            read_accept_cycle = ctl_cycle;
          end
          drive_tick();
          if (ar_done) begin
            axil_arvalid = 1'b0;
            axil_araddr = 12'(rnd());
          end
          axil_rready = chance(rready_percent);
          read_done = r_take;
        end
      end
      if (!read_done && !aborted)
        fail($sformatf("read of %h got no data", read_addr));
      end_tick = tick_count;
      read_request = 1'b0;
    end
  end

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data,
                           input logic [3:0] strb, output logic [1:0] resp,
                           output bit done, input int limit = 40000);
    wait (!write_busy);
    write_busy = 1'b1;
    write_addr = addr;
    write_data = data;
    write_strb = strb;
    write_limit = limit;
    write_request = 1'b1;
    wait (!write_request);
    resp = write_resp;
    done = write_done;
    write_busy = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data,
                          output logic [1:0] resp, output bit done, input int limit = 40000);
    wait (!read_busy);
    read_busy = 1'b1;
    read_addr = addr;
    read_limit = limit;
    read_request = 1'b1;
    wait (!read_request);
    data = read_data;
    resp = read_resp;
    done = read_done;
    read_busy = 1'b0;
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data,
                           input logic [1:0] expected = OKAY, input logic [3:0] strb = 4'hF);
    logic [1:0] resp;
    bit done;
    axi_write(addr, data, strb, resp, done);
    if (done && resp !== expected)
      fail($sformatf("write %h to %h: response %0d, expected %0d", data, addr, resp, expected));
  endtask

  task automatic read_reg(input logic [11:0] addr, output logic [31:0] data,
                          input logic [1:0] expected = OKAY);
    logic [1:0] resp;
    bit done;
    axi_read(addr, data, resp, done);
    if (done && resp !== expected)
      fail($sformatf("read of %h: response %0d, expected %0d", addr, resp, expected));
  endtask

  task automatic check_reg(input logic [11:0] addr, input logic [31:0] expected,
                           input logic [31:0] mask = 32'hFFFF_FFFF,
                           input logic [1:0] expected_resp = OKAY);
    logic [31:0] data;
    read_reg(addr, data, expected_resp);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register %h reads %h, expected %h (mask %h)", addr, data, expected, mask));
  endtask

  task automatic poll_reg(input logic [11:0] addr, input logic [31:0] mask,
                          input logic [31:0] value, input string what, input int limit = 20000);
    logic [31:0] data;
    longint begin_cycle;
    begin_cycle = cycle;
    forever begin
      read_reg(addr, data);
      if ((data & mask) === (value & mask)) return;
      if (cycle - begin_cycle > longint'(limit)) begin
        fail($sformatf("timeout waiting for %s: register %h is %h", what, addr, data));
        return;
      end
      ticks(8);
    end
  endtask

  task automatic check_irq(input bit expected);
    ticks(6);
    if (irq !== expected) fail($sformatf("irq is %b, expected %b", irq, expected));
  endtask

  // ==========================================================================
  // Register procedures
  // ==========================================================================

  int committed_pose = -1;
  logic [31:0] correction_base = 0;
  logic [31:0] frame_base = 0;

  // With stage_tracked set, only the staging registers whose value changes
  // are written; a control reset must then set staged back to STAGE_RESET.
  bit stage_tracked = 1'b0;
  logic [31:0] staged [STAGE_COUNT];

  task automatic stage_pose(input int p);
    for (int i = 0; i < STAGE_COUNT; i++) begin
      if (!stage_tracked || staged[i] !== pose_mem[p*16 + i])
        write_reg(STAGE_ADDR + 12'(4 * i), pose_mem[p*16 + i]);
      staged[i] = pose_mem[p*16 + i];
    end
  endtask

  task automatic commit_pose(input int p);
    stage_pose(p);
    write_reg(COMMIT_ADDR, rnd());
    committed_pose = p;
  endtask

  task automatic commit_and_wait(input int p);
    write_reg(IRQ_STATUS_ADDR, 32'h4);
    commit_pose(p);
    poll_reg(IRQ_STATUS_ADDR, 32'h4, 32'h4, "commit done");
  endtask

  task automatic read_counts(output logic [31:0] frames, output logic [31:0] corrections);
    read_reg(FRAME_COUNT_ADDR, frames);
    read_reg(CORR_COUNT_ADDR, corrections);
  endtask

  // The frame's first correction has issued once the count passes every
  // correction of the frames sent before it.
  task automatic wait_started(input int k, input int limit = 60000);
    logic [31:0] count;
    longint begin_cycle;
    begin_cycle = cycle;
    forever begin
      read_reg(CORR_COUNT_ADDR, count);
      if (count - correction_base > 32'(correction_before[k])) return;
      if (cycle - begin_cycle > longint'(limit)) begin
        fail($sformatf("frame %0d never issued a correction (count %0d, before it %0d)",
                       k, count - correction_base, correction_before[k]));
        return;
      end
    end
  endtask

  // The grid is write-only, so a node that no correction of the run reads
  // checks nothing. Each run writes only the runs of nodes that its frames
  // read (the case's load plan, from the reference model), which saves most
  // of the 24,600 cycles of a full load. Every plan ends at node 4095, where
  // GRID_INDEX must wrap to 0.
  task automatic write_grid(input int g);
    int runs;
    int first;
    int count;
    int written;
    runs = 0;
    written = 0;
    for (int r = 0; r < int'(info_mem[6]); r++) begin
      if (int'(load_mem[r][31:28]) != g) continue;
      first = int'(load_mem[r][27:16]);
      count = int'(load_mem[r][12:0]);
      write_reg(GRID_INDEX_ADDR, 32'(first));
      for (int i = 0; i < count; i++) begin
        write_reg(GRID_DATA_ADDR, grid_mem[g*4096 + first + i]);
        written++;
        if (written == 7) check_reg(GRID_INDEX_ADDR, 32'((first + i + 1) % 4096));
      end
      runs++;
    end
    if (runs == 0) fail($sformatf("no load plan for grid %0d", g));
    check_reg(GRID_INDEX_ADDR, 32'h0);
  endtask

  task automatic load_grid(input int g);
    poll_reg(STATUS_ADDR, 32'h1, 32'h0, "window closed");
    write_reg(CTRL_ADDR, 32'h1);
    poll_reg(STATUS_ADDR, 32'h1, 32'h1, "window open");
    write_grid(g);
    write_reg(CTRL_ADDR, 32'h0);
    check_reg(CTRL_ADDR, 32'h0);
  endtask

  // Commits before a frame whose set differs from the newest one, after the
  // frame before it has issued its first correction.
  task automatic run_plan(input int first, input int last);
    for (int k = first; k <= last; k++) begin
      if (f_pose(k) != committed_pose) begin
        if (k > first) wait_started(k - 1);
        commit_pose(f_pose(k));
      end
      send_frame(k);
    end
  endtask

  task automatic check_counts();
    logic [31:0] frames;
    logic [31:0] corrections;
    read_counts(frames, corrections);
    if (frames - frame_base !== 32'(frames_done))
      fail($sformatf("FRAME_COUNT %0d, expected %0d", frames - frame_base, frames_done));
    if (corrections - correction_base !== 32'(correction_sum))
      fail($sformatf("CORRECTION_COUNT %0d, expected %0d", corrections - correction_base,
                     correction_sum));
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic core_reset(input int length);
    rst_n = 1'b0;
    ticks(length);
    rst_n = 1'b1;
  endtask

  task automatic ctl_reset(input int ctl_length);
    drive_tick();
    ctl_rst_n = 1'b0;
    ticks(2 * ctl_length);
    ctl_rst_n = 1'b1;
  endtask

  task automatic wait_core_ready();
    ticks(12);
    poll_reg(STATUS_ADDR, 32'h4, 32'h0, "core out of reset");
  endtask

  task automatic start_up();
    rst_n = 1'b0;
    ctl_rst_n = 1'b0;

    // Power-up clear
    // Clock gates start closed from a random state, so scan_en opens them
    // while the clear is asserted and every gated flop sees an edge.
    ticks(10);
    scan_en = 1'b1;
    ticks(8);
    scan_en = 1'b0;
    ticks(4);
    drive_tick();
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    ticks(10);
    started = 1'b1;
    ticks(10);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic finish_run();
    $display("frames done %0d, points %0d, source beats %0d, entries waiting %0d, frame point %0d",
             frames_done, points_done, beats_taken, expect_queue.size(), point_index);
    if (errors == 0) begin
      $display("%s: %0d cycles", test_name, cycle);
      $display("BENCH PASS");
    end else begin
      $display("%s: %0d errors in %0d cycles", test_name, errors, cycle);
      $display("BENCH FAIL");
      $error("%s failed", test_name);
    end
    $finish;
  endtask

  task automatic test_frames();
    logic [31:0] data;
    logic [31:0] old_value;
    logic [1:0] resp;
    bit done;
    bit done_read;
    logic [31:0] read_value;
    logic [1:0] read_resp;
    int same_cycle;

    // reset values
    check_reg(ID_ADDR, ID_VALUE);
    check_reg(ID_ADDR | 12'h3, ID_VALUE);
    check_reg(CTRL_ADDR, 0);
    check_reg(STATUS_ADDR, 32'h8);
    check_reg(IRQ_STATUS_ADDR, 0);
    check_reg(IRQ_ENABLE_ADDR, 0);
    check_reg(COMMIT_ADDR, 0);
    check_reg(GRID_INDEX_ADDR, 0);
    check_reg(GRID_DATA_ADDR, 0);
    check_reg(FRAME_COUNT_ADDR, 0);
    check_reg(CORR_COUNT_ADDR, 0);
    begin
      logic [31:0] lanes_value;
      read_reg(LANES_ADDR, lanes_value);
      if (!(lanes_value inside {32'd1, 32'd2, 32'd4}))
        fail($sformatf("LANES reads %0d, expected 1, 2 or 4", lanes_value));
    end
    for (int i = 0; i < STAGE_COUNT; i++)
      check_reg(STAGE_ADDR + 12'(4 * i), STAGE_RESET[i]);
    if (irq !== 1'b0) fail("irq high after reset");

    // unmapped addresses
    check_reg(12'h02C, 0, 32'hFFFF_FFFF, SLVERR);
    check_reg(12'h03C, 0, 32'hFFFF_FFFF, SLVERR);
    check_reg(12'h078, 0, 32'hFFFF_FFFF, SLVERR);
    check_reg(12'hFFC, 0, 32'hFFFF_FFFF, SLVERR);
    write_reg(12'h030, 32'hFFFF_FFFF, SLVERR);
    write_reg(12'h800, 32'hFFFF_FFFF, SLVERR);
    write_reg(ID_ADDR, 32'h0);
    check_reg(ID_ADDR, ID_VALUE);

    // unused bits and byte strobes
    write_reg(STAGE_ADDR + 12'h04, 32'hFFFF_FFFF);
    check_reg(STAGE_ADDR + 12'h04, 32'h00FF_FFFF);
    write_reg(STAGE_ADDR + 12'h04, 32'h0000_0000, OKAY, 4'b0101);
    check_reg(STAGE_ADDR + 12'h04, 32'h0000_FF00);
    write_reg(STAGE_ADDR + 12'h04, 32'h1234_5678, OKAY, 4'b0010);
    check_reg(STAGE_ADDR + 12'h04, 32'h0000_5600);
    write_reg(STAGE_ADDR + 12'h04, 32'h1234_5678, OKAY, 4'b1100);
    check_reg(STAGE_ADDR + 12'h04, 32'h0034_5600);
    write_reg(STAGE_ADDR + 12'h34, 32'hFFFF_F123, OKAY, 4'b0001);
    check_reg(STAGE_ADDR + 12'h34, 32'h0000_0023);
    write_reg(STAGE_ADDR + 12'h30, 32'hFFFF_FFFF);
    check_reg(STAGE_ADDR + 12'h30, 32'h0003_FFFF);
    write_reg(GRID_INDEX_ADDR, 32'hFFFF_FFFF);
    check_reg(GRID_INDEX_ADDR, 32'h0000_0FFF);
    write_reg(IRQ_ENABLE_ADDR, 32'hFFFF_FFF5);
    check_reg(IRQ_ENABLE_ADDR, 32'h5);

    // read and write of one register in one cycle: the read sees the old value
    same_cycle = 0;
    for (int trial = 0; trial < 3; trial++) begin
      read_reg(STAGE_ADDR + 12'h2C, old_value);
      data = rnd() & 32'h3_FFFF;
      drive_tick();
      fork
        axi_write(STAGE_ADDR + 12'h2C, data, 4'hF, resp, done);
        axi_read(STAGE_ADDR + 12'h2C, read_value, read_resp, done_read);
      join
      if (write_accept_cycle == read_accept_cycle) begin
        same_cycle++;
        if (read_value !== old_value)
          fail($sformatf("read beside a write returned %h, expected the old %h", read_value, old_value));
      end else if (read_value !== old_value && read_value !== data) begin
        fail($sformatf("read beside a write returned %h", read_value));
      end
      check_reg(STAGE_ADDR + 12'h2C, data);
    end
    if (same_cycle == 0) fail("no read and write were accepted in one cycle");
    write_reg(IRQ_ENABLE_ADDR, 32'hF);
    check_irq(1'b0);

    // grid, window interrupt
    load_grid(0);
    check_reg(IRQ_STATUS_ADDR, 32'h2);
    check_irq(1'b1);
    write_reg(IRQ_STATUS_ADDR, 32'hD);
    check_reg(IRQ_STATUS_ADDR, 32'h2);
    write_reg(IRQ_STATUS_ADDR, 32'h2);
    check_reg(IRQ_STATUS_ADDR, 32'h0);
    check_irq(1'b0);

    // frames 0..8, then the fault frame 9 alone
    ready_mode = READY_RANDOM;
    ready_percent = 85;
    src_gap_percent = 20;
    run_plan(0, 8);
    wait_frames();
    check_reg(IRQ_STATUS_ADDR, 32'h5);
    check_irq(1'b1);
    write_reg(IRQ_ENABLE_ADDR, 32'h8);
    check_irq(1'b0);
    write_reg(IRQ_STATUS_ADDR, 32'h5);
    check_counts();
    check_reg(STATUS_ADDR, 32'h8, 32'h1F);
    run_plan(9, 9);
    ticks(30);
    check_reg(STATUS_ADDR, 32'h0, 32'h8);
    wait_frames();
    check_reg(IRQ_STATUS_ADDR, 32'hD);
    check_irq(1'b1);
    write_reg(IRQ_STATUS_ADDR, 32'h8);
    check_irq(1'b0);
    check_reg(IRQ_STATUS_ADDR, 32'h5);
    run_plan(10, 10);
    wait_frames();
    check_counts();
    check_reg(STATUS_ADDR, 32'h8, 32'h1F);

    // denominator exponent and radial scale sweeps, without a fault
    write_reg(IRQ_STATUS_ADDR, 32'hF);
    run_plan(11, int'(info_mem[0]) - 1);
    wait_frames();
    check_counts();
    check_reg(IRQ_STATUS_ADDR, 32'h1, 32'h9);
  endtask

  task automatic test_plain(input int ready, input int gaps);
    write_reg(IRQ_ENABLE_ADDR, 32'h1);
    load_grid(0);
    ready_mode = ready < 100 ? READY_RANDOM : READY_ON;
    ready_percent = ready;
    src_gap_percent = gaps;
    run_plan(0, int'(info_mem[0]) - 1);
    wait_frames();
    check_counts();
    check_reg(IRQ_STATUS_ADDR, 32'h1, 32'h9);
    check_irq(1'b1);
    check_reg(STATUS_ADDR, 32'h8, 32'h1F);
  endtask

  task automatic test_deep();
    longint segment_cycles;
    write_reg(IRQ_ENABLE_ADDR, 32'h0);
    load_grid(0);
    ready_mode = READY_ON;
    run_plan(0, 1);
    check_reg(STATUS_ADDR, 32'h0, 32'h8);
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    run_plan(2, 3);
    wait_frames();
    check_counts();

    // every context busy with a deep list at once
    ready_mode = READY_ON;
    src_gap_percent = 25;
    run_plan(4, 4);
    wait_frames();
    check_counts();

    // Deep chains behind a full window bring every context into use. The
    // second waits long enough between vertices for the older contexts to
    // stall, so each context opens after its predecessor's correction is back.
    ready_mode = READY_OFF;
    src_gap_percent = 0;
    src_pause = 60;
    run_plan(5, 5);
    ticks(3500);
    check_reg(STATUS_ADDR, 32'h0, 32'h8);
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    wait_frames();
    check_counts();

    ready_mode = READY_OFF;
    src_pause = 420;
    run_plan(6, 6);
    ticks(32 * 430);
    check_reg(STATUS_ADDR, 32'h0, 32'h8);
    src_pause = 0;
    ready_mode = READY_RANDOM;
    wait_frames();
    check_counts();
    check_reg(STATUS_ADDR, 32'h8, 32'h1F);

    // The issue rules are the same in every context, so one segment alone
    // in the engine takes the same number of cycles in each of them.
    ready_mode = READY_ON;
    src_gap_percent = 0;
    for (int k = 7; k <= 8; k++) begin
      run_plan(k, k);
      wait_frames();
      if (k == 7) begin
        segment_cycles = last_segment_cycles;
      end else if (last_segment_cycles != segment_cycles) begin
        fail($sformatf("frame %0d: last segment took %0d cycles, %0d in frame 7",
                       k, last_segment_cycles, segment_cycles));
      end
    end
    $display("last segment of frames 7 and 8: %0d cycles", segment_cycles);
    check_counts();

    // A segment that splits down to depth 8, alone and then among deep
    // segments, must finish well before the watchdog. The bounds are about
    // twice the cycles that each frame takes.
    for (int k = 9; k <= 10; k++) begin
      longint begin_cycle;
      int limit;
      limit = k == 9 ? 6000 : 15000;
      begin_cycle = cycle;
      run_plan(k, k);
      wait_frames(limit);
      if (!frames_idle())
        fail($sformatf("frame %0d with the depth-8 segment did not finish in %0d cycles", k, limit));
      $display("frame %0d with the depth-8 segment: %0d cycles", k, cycle - begin_cycle);
    end
    check_counts();

    // Frames 11 and 12 reopen context 19 with itself as predecessor. The
    // first deep segment is held until the move before it has closed, so the
    // deep segments take contexts 0 to 18 and the move of frame 12 takes
    // context 19. The move closes about 400 cycles after its beat, and the
    // first deep segment some 1,700 cycles after the move. The drawn segment
    // is held for 1,000 cycles after the move's beat, so it opens in context
    // 19 between the two. Its start point is the move's point, which its own
    // end vertex must not overwrite.
    load_grid(1);
    src_stop_at = f_src_first(11) + 1;
    run_plan(11, 12);
    ticks(200);
    src_stop_at = f_src_first(12) + 1;
    while (src_index != src_stop_at) @(tick);
    ticks(1000);
    src_stop_at = -1;
    wait_frames();
    check_counts();
  endtask

  // head, stored words, other contexts, vertex buffer with read registers
  // and source slice
  localparam int FULL_WINDOW_BEATS = 2 + 480 + 31 + 516 + 2;

  task automatic test_window_full();
    load_grid(0);
    ready_mode = READY_STRETCH;
    stretch_high = 1'b1;
    stretch_left = 0;
    src_gap_percent = 30;
    run_plan(0, 2);
    ticks(3000);
    check_reg(STATUS_ADDR, 32'h0, 32'h8);
    wait_frames(400000);
    ready_mode = READY_ON;
    check_counts();
    if (src_blocked == 0) fail("the source stream was never held back");
    $display("source beats held back in %0d cycles", src_blocked);

    // Frame 3: the one-point segments after each deep segment arrive one
    // every 21 cycles, so several close behind it while it is oldest.
    src_gap_percent = 0;
    src_pause = 20;
    run_plan(3, 3);
    wait_frames(40000);
    src_pause = 0;
    check_counts();

    // Frame 4: a deep head, then one-point segments at full rate. The
    // younger segments cannot release a point before the head's end vertex
    // leaves, so the beats taken by then, less what the other 31 contexts,
    // the vertex buffer and the slices can hold, were stored in the window.
    // At least 480 stored words show that the head was still splitting with
    // every context open and the window full.
    watch_point = 1;
    while (!pt_mem[f_pt_first(4) + watch_point][33]) watch_point++;
    watch_cycle = -1;
    begin
      int beats_before;
      beats_before = beats_taken;
      run_plan(4, 4);
      wait_frames(60000);
      watch_beats -= beats_before;
    end
    $display("head of frame 4: %0d points, last one at %0d source beats",
             watch_point, watch_beats);
    if (watch_cycle < 0)
      fail("end vertex of the head of frame 4 not seen");
    else if (watch_beats < FULL_WINDOW_BEATS)
      fail($sformatf("head of frame 4 ended after %0d source beats, before the window was full (%0d)",
                     watch_beats, FULL_WINDOW_BEATS));
    watch_point = -1;
    check_counts();
  endtask

  // The window is filled while the points are held. Each ready cycle then
  // frees about one word, which the oldest context takes for its next
  // point, so its emissions fall at sweeping distances from its decisions.
  task automatic test_collision();
    write_reg(IRQ_ENABLE_ADDR, 32'h0);
    load_grid(0);
    src_gap_percent = 0;
    watch_point = 1;
    while (!pt_mem[f_pt_first(0) + watch_point][33]) watch_point++;
    watch_cycle = -1;
    ready_mode = READY_OFF;
    run_plan(0, 0);
    while (src_active || src_queue.size() > 0) @(tick);
    ticks(2000);
    sweep_longest = 41;
    ready_mode = READY_SWEEP;
    for (int waited = 0; watch_cycle < 0 && waited < 20000; waited++) @(tick);
    if (watch_cycle < 0) fail("the head's end vertex did not leave in 20,000 cycles of sweep");
    ready_mode = READY_ON;
    watch_point = -1;
    wait_frames();
    check_counts();
  endtask

  task automatic test_backpressure();
    logic [31:0] value;
    logic [31:0] enable;
    logic [31:0] index;
    write_reg(IRQ_ENABLE_ADDR, 32'h0);
    load_grid(0);
    commit_pose(0);
    bready_percent = 40;
    rready_percent = 40;
    ready_mode = READY_RANDOM;
    ready_percent = 45;
    src_gap_percent = 40;
    for (int k = 0; k < int'(info_mem[0]); k++) send_frame(k);
    enable = 0;
    index = 0;
    for (int i = 0; i < 60; i++) begin
      case (rnd() % 6)
        0: begin
          enable = rnd() & 32'h6;
          write_reg(IRQ_ENABLE_ADDR, enable);
        end
        1: check_reg(IRQ_ENABLE_ADDR, enable);
        2: begin
          index = rnd() & 32'hFFF;
          write_reg(GRID_INDEX_ADDR, index);
          check_reg(GRID_INDEX_ADDR, index);
        end
        3: check_reg(ID_ADDR, ID_VALUE);
        4: check_reg(12'h100 + 12'(4 * (rnd() % 64)), 0, 32'hFFFF_FFFF, SLVERR);
        default: check_reg(STAGE_ADDR + 12'h34, pose_mem[13]);
      endcase
    end
    wait_frames();
    bready_percent = 100;
    rready_percent = 100;
    check_counts();
    write_reg(IRQ_ENABLE_ADDR, 32'h0);
    check_irq(1'b0);
  endtask

  task automatic wait_count_steady(output logic [31:0] steady);
    logic [31:0] count;
    longint since;
    read_reg(CORR_COUNT_ADDR, steady);
    since = cycle;
    while (cycle - since < 400) begin
      ticks(40);
      read_reg(CORR_COUNT_ADDR, count);
      if (count != steady) begin
        steady = count;
        since = cycle;
      end
    end
  endtask

  task automatic test_commits();
    logic [31:0] steady;
    logic [31:0] status;
    logic [1:0] resp;
    bit done;
    bit write_waiting;
    int pending_seen;

    write_reg(IRQ_ENABLE_ADDR, 32'h4);
    load_grid(0);
    ready_mode = READY_RANDOM;
    ready_percent = 90;

    // short frames, a commit before each
    pending_seen = 0;
    for (int k = 0; k < 8; k++) begin
      commit_pose(k);
      read_reg(STATUS_ADDR, status);
      if (status[COMMIT_PENDING]) pending_seen++;
      send_frame(k);
      wait_started(k);
    end
    wait_frames();
    $display("commits waiting on a busy set: %0d of 8", pending_seen);
    check_reg(IRQ_STATUS_ADDR, 32'h4, 32'h4);
    check_irq(1'b1);
    write_reg(IRQ_STATUS_ADDR, 32'hF);
    check_irq(1'b0);
    check_counts();

    // A and B hold both sets while the points are held back
    ready_mode = READY_OFF;
    commit_pose(8);
    send_frame(8);
    wait_started(8);
    wait_count_steady(steady);
    if (steady - correction_base >= 32'(correction_sum))
      fail("frame A finished its corrections with the point stream held");
    write_reg(IRQ_STATUS_ADDR, 32'hF);
    commit_pose(9);
    poll_reg(IRQ_STATUS_ADDR, 32'h4, 32'h4, "commit of B's set");
    write_reg(IRQ_STATUS_ADDR, 32'h4);
    send_frame(9);
    begin
      logic [31:0] count;
      longint begin_cycle;
      begin_cycle = cycle;
      do begin
        read_reg(CORR_COUNT_ADDR, count);
        if (cycle - begin_cycle > 20000) begin
          fail("frame B issued nothing while A is held");
          break;
        end
      end while (count == steady);
    end

    // C: its commit waits for a set
    commit_pose(10);
    check_reg(STATUS_ADDR, 32'h2, 32'h2);
    check_reg(IRQ_STATUS_ADDR, 32'h0, 32'h4);
    send_frame(10);

    // a staging write waits for the copy
    write_waiting = 1'b1;
    fork
      begin
        axi_write(STAGE_ADDR, pose_mem[11*16], 4'hF, resp, done);
        if (done && resp !== OKAY) fail("staging write during a waiting commit failed");
        write_waiting = 1'b0;
      end
      begin
        ticks(800);
        if (!write_waiting) fail("staging write completed while the commit waits");
        check_reg(STATUS_ADDR, 32'h2, 32'h2);
        ready_mode = READY_RANDOM;
        ready_percent = 80;
      end
    join
    check_reg(IRQ_STATUS_ADDR, 32'h4, 32'h4);
    check_reg(STATUS_ADDR, 32'h0, 32'h2);
    check_reg(STAGE_ADDR, pose_mem[11*16]);

    // D
    wait_started(10);
    commit_pose(11);
    send_frame(11);
    wait_frames();
    check_counts();
    check_reg(STATUS_ADDR, 32'h8, 32'h1F);
  endtask

  localparam int DROP_NODE = 30 * 64 + 33;

  task automatic test_grid_window();
    logic [31:0] count;
    write_reg(IRQ_ENABLE_ADDR, 32'h2);
    load_grid(0);
    write_reg(IRQ_STATUS_ADDR, 32'hF);
    commit_pose(0);
    ready_mode = READY_ON;

    // A and B start on grid 0
    send_frame(0);
    send_frame(1);
    wait_started(1);
    ready_mode = READY_OFF;
    write_reg(CTRL_ADDR, 32'h1);
    check_reg(STATUS_ADDR, 32'h0, 32'h1);

    // C arrives after the request
    send_frame(2);
    ticks(400);
    check_reg(STATUS_ADDR, 32'h0, 32'h1);
    write_reg(GRID_INDEX_ADDR, 32'd5);
    write_reg(GRID_DATA_ADDR, 32'h7FFF_8000, SLVERR);
    check_irq(1'b0);

    // release; the window opens after A and B
    ready_mode = READY_RANDOM;
    ready_percent = 75;
    poll_reg(STATUS_ADDR, 32'h1, 32'h1, "window open", 60000);
    check_reg(IRQ_STATUS_ADDR, 32'h2, 32'h2);
    check_irq(1'b1);
    read_reg(CORR_COUNT_ADDR, count);
    if (count - correction_base !== 32'(f_corr(0) + f_corr(1)))
      fail($sformatf("frame C issued before the window closed: count %0d, A and B %0d",
                     count - correction_base, f_corr(0) + f_corr(1)));
    write_reg(IRQ_STATUS_ADDR, 32'h2);
    check_irq(1'b0);

    // grid 1, then close the window
    write_grid(1);
    if (frames_done != 2) fail($sformatf("%0d frames done before the window closed, expected 2", frames_done));
    write_reg(CTRL_ADDR, 32'h0);
    poll_reg(STATUS_ADDR, 32'h1, 32'h0, "window closed");
    wait_frames();

    // D: a word outside the window is dropped
    write_reg(GRID_INDEX_ADDR, 32'(DROP_NODE));
    write_reg(GRID_DATA_ADDR, grid_mem[2*4096 + DROP_NODE], SLVERR);
    send_frame(4);
    wait_frames();
    check_counts();

    // E pauses after its first vertex with every context closed. The window
    // must stay shut until its last vertex has arrived.
    ready_mode = READY_ON;
    src_stop_at = f_src_first(6) + 1;
    send_frame(6);
    ticks(1000);
    write_reg(CTRL_ADDR, 32'h1);
    ticks(100);
    check_reg(STATUS_ADDR, 32'h0, 32'h1);
    write_reg(GRID_INDEX_ADDR, 32'd9);
    write_reg(GRID_DATA_ADDR, 32'h1234_5678, SLVERR);
    src_stop_at = -1;
    poll_reg(STATUS_ADDR, 32'h1, 32'h1, "window open after E", 60000);
    write_reg(CTRL_ADDR, 32'h0);
    poll_reg(STATUS_ADDR, 32'h1, 32'h0, "window closed");
    wait_frames();
    check_counts();
  endtask

  localparam int BOTH_NODE = 27 * 64 + 36;

  task automatic test_reset_core();
    logic [31:0] frames0;
    logic [31:0] corrections0;
    logic [31:0] frames1;
    logic [31:0] corrections1;
    logic [31:0] data;
    logic [1:0] resp;
    bit done;
    bit done_read;
    logic [31:0] read_value;
    logic [1:0] read_resp;

    write_reg(IRQ_ENABLE_ADDR, 32'h0);
    load_grid(0);
    commit_pose(0);
    ready_mode = READY_RANDOM;
    ready_percent = 90;

    // short reset while frame 1 streams
    send_frame(0);
    send_frame(1);
    while (!(frames_done >= 1 && current_valid && point_index > 20)) @(tick);

    // hold the points until every vertex of frame 1 is in, so the reset
    // meets open contexts, the frame's last one among them
    ready_mode = READY_OFF;
    while (src_active || src_queue.size() > 0) @(tick);
    ticks(300);
    core_reset(6);
    wait_core_ready();
    if (!frames_idle()) fail("frames left after the core reset");
    check_reg(FRAME_COUNT_ADDR, 32'h0);
    check_reg(CORR_COUNT_ADDR, 32'h0);

    // the committed sets are back at their reset values; frame 6 then
    // opens every context while the points are held
    correction_sum = 0;
    read_counts(frame_base, correction_base);
    frames_done = 0;
    send_frame(6);
    ticks(4000);
    ready_mode = READY_RANDOM;
    wait_frames();
    send_frame(2);
    wait_frames();
    commit_pose(1);
    send_frame(3);
    wait_frames();
    check_counts();

    // long reset with register and grid traffic; the window stays requested
    write_reg(CTRL_ADDR, 32'h1);
    poll_reg(STATUS_ADDR, 32'h1, 32'h1, "window open");
    stage_pose(2);
    write_reg(GRID_INDEX_ADDR, 32'(BOTH_NODE));
    rst_n = 1'b0;
    ticks(10);
    check_reg(STATUS_ADDR, 32'h4, 32'h4);
    write_reg(CTRL_ADDR, 32'h0, SLVERR);
    write_reg(COMMIT_ADDR, 32'h1, SLVERR);
    write_reg(GRID_DATA_ADDR, 32'h1234_4321, SLVERR);
    write_reg(STAGE_ADDR + 12'h34, pose_mem[2*16 + 13]);
    check_reg(STAGE_ADDR, pose_mem[2*16]);
    check_reg(ID_ADDR, ID_VALUE);
    check_reg(CTRL_ADDR, 32'h1);
    ticks(20);

    // an access in the first control cycle after the release
    drive_tick();
    ticks(1);
    rst_n = 1'b1;
    fork
      axi_write(STAGE_ADDR + 12'h34, pose_mem[2*16 + 13], 4'hF, resp, done);
      axi_read(ID_ADDR, read_value, read_resp, done_read);
    join
    if (resp !== OKAY) fail("staging write just after the core reset failed");
    if (read_resp !== OKAY || read_value !== ID_VALUE) fail("ID read just after the core reset failed");
    wait_core_ready();
    check_reg(FRAME_COUNT_ADDR, 32'h0);
    check_reg(CORR_COUNT_ADDR, 32'h0);
    check_reg(CTRL_ADDR, 32'h1);
    poll_reg(STATUS_ADDR, 32'h1, 32'h1, "window open after the reset");
    write_reg(CTRL_ADDR, 32'h0);
    poll_reg(STATUS_ADDR, 32'h1, 32'h0, "window closed");

    // frames 4 (reset set, grid unchanged) and 5 (the set staged in reset)
    read_counts(frames0, corrections0);
    send_frame(4);
    wait_frames();
    commit_pose(2);
    send_frame(5);
    wait_frames();
    read_counts(frames1, corrections1);
    if (frames1 - frames0 !== 32'd2) fail($sformatf("FRAME_COUNT moved by %0d, expected 2", frames1 - frames0));
    if (corrections1 - corrections0 !== 32'(f_corr(4) + f_corr(5)))
      fail($sformatf("CORRECTION_COUNT moved by %0d, expected %0d", corrections1 - corrections0,
                     f_corr(4) + f_corr(5)));
  endtask

  task automatic test_reset_ctl();
    logic [31:0] count0;
    logic [31:0] count1;
    bit taken;
    longint write_latency;
    longint reset_latency;

    write_reg(IRQ_ENABLE_ADDR, 32'hF);
    load_grid(0);
    commit_pose(0);
    poll_reg(IRQ_STATUS_ADDR, 32'h4, 32'h4, "commit done");
    check_irq(1'b1);
    write_reg(IRQ_STATUS_ADDR, 32'hB);
    check_reg(IRQ_STATUS_ADDR, 32'h4);
    write_reg(CTRL_ADDR, 32'h0);
    ready_mode = READY_RANDOM;
    ready_percent = 80;

    // control reset while frame 0 streams; AXI accepts nothing meanwhile
    send_frame(0);
    while (!(current_valid && point_index > 100)) @(tick);
    // requests from the fourth control edge of the reset to its end
    drive_tick();
    ctl_rst_n = 1'b0;
    ticks(8);
    axil_arvalid = 1'b1;
    axil_araddr = ID_ADDR;
    axil_awvalid = 1'b1;
    axil_awaddr = CTRL_ADDR;
    axil_wvalid = 1'b1;
    axil_wdata = 32'h1;
    axil_wstrb = 4'hF;
    axil_rready = 1'b1;
    axil_bready = 1'b1;
    taken = 1'b0;
    for (int i = 0; i < 4; i++) begin
      @(tick);
      if (ctl_phase && (axil_arready || axil_awready || axil_wready)) taken = 1'b1;
    end
    ctl_rst_n = 1'b1;
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_arvalid = 1'b0;
    if (taken) fail("an AXI4-Lite transfer was accepted in control reset");

    // first access after the release
    check_reg(ID_ADDR, ID_VALUE);
    check_reg(IRQ_ENABLE_ADDR, 0);
    check_reg(IRQ_STATUS_ADDR, 0);
    check_reg(CTRL_ADDR, 0);
    check_reg(GRID_INDEX_ADDR, 0);
    for (int i = 0; i < STAGE_COUNT; i++)
      check_reg(STAGE_ADDR + 12'(4 * i), STAGE_RESET[i]);
    if (irq !== 1'b0) fail("irq high after the control reset");
    wait_frames();

    // the committed set survives; the frame waits for a window that a CTRL
    // write withdraws
    write_reg(CTRL_ADDR, 32'h1);
    poll_reg(STATUS_ADDR, 32'h1, 32'h1, "window open");
    send_frame(1);
    ticks(200);
    mark_points();
    write_reg(CTRL_ADDR, 32'h0);
    wait_frames();
    write_latency = first_point_cycle_after_mark - write_response_cycle;

    // a window request is withdrawn by the control reset
    write_reg(CTRL_ADDR, 32'h1);
    poll_reg(STATUS_ADDR, 32'h1, 32'h1, "window open");
    read_reg(CORR_COUNT_ADDR, count0);
    send_frame(2);
    ticks(600);
    read_reg(CORR_COUNT_ADDR, count1);
    if (count1 != count0) fail("a frame issued while the window is open");
    if (!current_valid && expect_queue.size() == 0) fail("a frame finished while the window is open");
    mark_points();
    ctl_reset(6);
    check_reg(STATUS_ADDR, 32'h0, 32'h1);
    write_reg(GRID_DATA_ADDR, 32'h1234_5678, SLVERR);
    wait_frames();
    check_reg(CTRL_ADDR, 0);
    check_reg(STATUS_ADDR, 32'h0, 32'h1);
    write_reg(GRID_DATA_ADDR, 32'h1234_5678, SLVERR);

    // The block withdraws the request at the edge where a CTRL write would,
    // so the first point follows it by the same number of cycles.
    reset_latency = first_point_cycle_after_mark - ctl_block_cycle;
    $display("first point %0d cycles after the CTRL write, %0d after the block",
             write_latency, reset_latency);
    if (reset_latency != write_latency)
      fail($sformatf("window withdrawn by the control reset: first point %0d cycles after the block, expected %0d",
                     reset_latency, write_latency));

    // the cleared staging set, committed
    write_reg(COMMIT_ADDR, 32'h0);
    committed_pose = 1;
    send_frame(3);
    wait_frames();
    check_counts();
  endtask

  longint core_reset_cycle = 0;

  // One operation with a reset at a given distance from its acceptance.
  // kind 0: core, 1: control, 2: both.
  task automatic reset_after_write(input logic [11:0] addr, input logic [31:0] data,
                                   input int kind, input int distance,
                                   output logic [1:0] resp, output bit done);
    fork
      axi_write(addr, data, 4'hF, resp, done);
      begin
        @(write_accepted);
        ticks(distance);
        if (kind != 1) begin
          rst_n = 1'b0;
          core_reset_cycle = cycle;
        end
        if (kind != 0) ctl_rst_n = 1'b0;
        ticks(kind == 0 ? 6 : 12);
        rst_n = 1'b1;
        ctl_rst_n = 1'b1;
      end
    join
    if (kind != 0) staged = STAGE_RESET;
    wait_core_ready();
    if (kind != 1) begin
      check_reg(FRAME_COUNT_ADDR, 32'h0);
      check_reg(CORR_COUNT_ADDR, 32'h0);
    end
  endtask

  task automatic test_reset_both();
    logic [1:0] resp;
    bit done;
    string kinds [3] = '{"core", "control", "both"};
    string outcome;
    bit sent_late;

    write_reg(IRQ_ENABLE_ADDR, 32'h0);
    load_grid(0);
    stage_tracked = 1'b1;
    staged = STAGE_RESET;
    commit_pose(0);
    ready_mode = READY_RANDOM;
    ready_percent = 85;

    // both resets at the control minimum while frame 0 streams
    send_frame(0);
    while (!(current_valid && point_index > 50)) @(tick);
    drive_tick();
    rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    ticks(12);
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    staged = STAGE_RESET;
    ticks(20);
    wait_core_ready();
    check_reg(FRAME_COUNT_ADDR, 32'h0);
    check_reg(CORR_COUNT_ADDR, 32'h0);
    check_reg(STAGE_ADDR, STAGE_RESET[0]);
    send_frame(1);
    wait_frames();

    // a commit cut by a reset in each cycle of its transfer
    for (int kind = 0; kind < 3; kind++) begin
      outcome = "";
      for (int distance = 0; distance < 14; distance++) begin
        commit_and_wait(1);
        stage_pose(2);
        reset_after_write(COMMIT_ADDR, 32'h1, kind, distance, resp, done);
        send_frame_alts(2, 3, 4, 3);
        wait_frames();
        if (!(kind == 1 && (last_match == 2 || last_match == 3)) &&
            !(kind != 1 && (last_match == 3 || last_match == 4)))
          fail($sformatf("%s reset %0d cycles after a commit: frame used set %0d",
                         kinds[kind], distance, last_match - 1));
        if (done && resp === SLVERR && last_match == 3)
          fail($sformatf("%s reset %0d cycles after a commit: SLVERR, but the commit took effect",
                         kinds[kind], distance));
        outcome = {outcome, !done ? "-" : resp === SLVERR ? "E" : "",
                   last_match == 2 ? "o" : last_match == 3 ? "n" : "r", " "};
      end
      $display("%s reset after a commit, by distance: %s", kinds[kind], outcome);
    end

    // a grid word cut by a reset in each cycle of its transfer
    for (int kind = 0; kind < 3; kind++) begin
      outcome = "";
      for (int distance = 0; distance < 14; distance++) begin
        write_reg(CTRL_ADDR, 32'h1);
        poll_reg(STATUS_ADDR, 32'h1, 32'h1, "window open");
        write_reg(GRID_INDEX_ADDR, 32'(BOTH_NODE));
        write_reg(GRID_DATA_ADDR, grid_mem[BOTH_NODE]);
        write_reg(GRID_INDEX_ADDR, 32'(BOTH_NODE));
        reset_after_write(GRID_DATA_ADDR, grid_mem[4096 + BOTH_NODE], kind, distance, resp, done);

        // A word sent after the first edge that samples rst_n low would reach
        // the core no earlier than its block cycle, so it must be dropped.
        sent_late = kind != 1 && done && write_response_cycle >= core_reset_cycle + 2;
        write_reg(CTRL_ADDR, 32'h0);
        poll_reg(STATUS_ADDR, 32'h1, 32'h0, "window closed");
        commit_and_wait(1);
        send_frame_alts(5, 6, 0, 2);
        wait_frames();
        if (done && resp === SLVERR && last_match == 6)
          fail($sformatf("%s reset %0d cycles after a grid word: SLVERR, but the word was written",
                         kinds[kind], distance));
        if (sent_late && last_match != 5)
          fail($sformatf("%s reset %0d cycles after a grid word: sent after the reset, but written",
                         kinds[kind], distance));
        outcome = {outcome, !done ? "-" : resp === SLVERR ? "E" : "",
                   last_match == 5 ? "o" : "n", " "};

        // the first clean grid word after the reset must land
        write_reg(CTRL_ADDR, 32'h1);
        poll_reg(STATUS_ADDR, 32'h1, 32'h1, "window open");
        write_reg(GRID_INDEX_ADDR, 32'(BOTH_NODE));
        write_reg(GRID_DATA_ADDR, grid_mem[4096 + BOTH_NODE]);
        check_reg(GRID_INDEX_ADDR, 32'(BOTH_NODE + 1));
        write_reg(CTRL_ADDR, 32'h0);
        poll_reg(STATUS_ADDR, 32'h1, 32'h0, "window closed");
        send_frame(6);
        wait_frames();
      end
      $display("%s reset after a grid word, by distance: %s", kinds[kind], outcome);
    end
  endtask

  task automatic test_workload();
    logic [31:0] count;
    logic [31:0] count0;
    logic [31:0] count1;
    logic [31:0] lanes;
    longint cycle0;
    longint cycle1;
    int total;
    longint per_kcycle;

    read_reg(LANES_ADDR, lanes);
    if (!(lanes inside {32'd1, 32'd2, 32'd4})) fail($sformatf("LANES reads %0d, expected 1, 2 or 4", lanes));
    write_reg(IRQ_ENABLE_ADDR, 32'h1);
    load_grid(0);
    commit_pose(0);
    ready_mode = READY_ON;
    src_gap_percent = 0;
    total = int'(info_mem[5]);
    for (int k = 0; k < int'(info_mem[0]); k++) send_frame(k);

    // Steady part: from a tenth to nine tenths of the corrections, about
    // 25,000 cycles at one lane. That is six times the 4,000 cycles of work
    // that the reorder window holds behind one long segment, and it spans
    // both frame boundaries and some twenty segments that descend to depth
    // 8, so neither the fill at the start nor one slow segment sets the figure.
    do read_reg(CORR_COUNT_ADDR, count0); while (count0 < 32'(total / 10));
    cycle0 = cycle;
    do read_reg(CORR_COUNT_ADDR, count1); while (count1 < 32'(total * 9 / 10));
    cycle1 = cycle;
    per_kcycle = longint'(count1 - count0) * 64'd1000 / (cycle1 - cycle0);
    wait_frames();
    check_counts();
    $display("FIGURE corrected_points_per_kcycle %0d", per_kcycle);
    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE cycles %0d", last_point_cycle - first_point_cycle);
    $display("source beats held back in %0d cycles", src_blocked);
    $display("points %0d, corrections %0d, points per kcycle %0d", points_done, total,
             longint'(points_done) * 1000 / (last_point_cycle - first_point_cycle));
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    string prefix;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("ready=%d", ready_override));
    trace = $test$plusargs("trace");
    void'($value$plusargs("period_ns=%f", period_ns));
    rng_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    if (rng_state == 0) rng_state = 1;
    prefix = {"tests/cases/", test_name};
    $readmemh({prefix, "_info.hex"}, info_mem);
    $readmemh({prefix, "_frame.hex"}, frame_mem);
    $readmemh({prefix, "_src.hex"}, src_mem);
    $readmemh({prefix, "_pt.hex"}, pt_mem);
    $readmemh({prefix, "_pose.hex"}, pose_mem);
    $readmemh({prefix, "_grid.hex"}, grid_mem);
    $readmemh({prefix, "_load.hex"}, load_mem);
    $display("run %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    if ($isunknown(info_mem[0]) || info_mem[0] == 0 || $isunknown(info_mem[6]) || info_mem[6] == 0) begin
      fail("no case data for this run");
      finish_run();
    end
    start_up();
    case (test_name)
      "reset_ctl_writes", "reset_core_beats", "reset_events", "lane_rate": test_reset_or_rate();
      "frames":       test_frames();
      "grid_edges":   test_plain(80, 10);
      "deep":         test_deep();
      "window_full":  test_window_full();
      "backpressure": test_backpressure();
      "commits":      test_commits();
      "grid_window":  test_grid_window();
      "reset_core":   test_reset_core();
      "reset_ctl":    test_reset_ctl();
      "reset_both":   test_reset_both();
      "workload":     test_workload();
      "collision":    test_collision();
      default:        fail($sformatf("unknown run %s", test_name));
    endcase
    ticks(20);
    if (!frames_idle()) fail("frames left at the end");
    finish_run();
  end

  // ==========================================================================
  // Reset races and lane rate
  // ==========================================================================

  // Lane count of the sim_lanes runs
`ifdef GCE_TB_LANES
  defparam dut.LANES = `GCE_TB_LANES;
`endif

  task automatic test_reset_or_rate();
    case (test_name)
      "reset_ctl_writes": test_reset_ctl_writes();
      "reset_core_beats": test_reset_core_beats();
      "reset_events":     test_reset_events();
      default:            test_lane_rate();
    endcase
  endtask

  // --------------------------------------------------------------------------
  // Control reset beside a write
  // --------------------------------------------------------------------------

  localparam int RACE_NODE   = 25 * 64 + 37;
  localparam int RACE_LEAD   = 6;
  localparam int RACE_LENGTH = 8;

  // The master is not reset with the control domain, so it keeps AW and W
  // on offer through the reset and BREADY high. It withdraws a transfer not
  // taken by the release, since GRID_INDEX and the staging set are back at
  // their reset values then. The write is presented RACE_LEAD ticks after a
  // control edge, and ctl_rst_n falls offset ticks from that moment.
  task automatic race_write(input logic [11:0] addr, input logic [31:0] data,
                            input int offset, output bit answered, output logic [1:0] resp);
    bit aw_done;
    bit w_done;
    bit released;
    wait (!write_busy && !read_busy);
    answered = 1'b0;
    resp = 2'bxx;
    released = 1'b0;
    drive_tick();
    fork
      begin
        ticks(RACE_LEAD + offset);
        ctl_rst_n = 1'b0;
        ticks(2 * RACE_LENGTH);
        ctl_rst_n = 1'b1;
        released = 1'b1;
      end
      begin
        ticks(RACE_LEAD);
        axil_awaddr = addr;
        axil_awvalid = 1'b1;
        axil_wdata = data;
        axil_wstrb = 4'hF;
        axil_wvalid = 1'b1;
        axil_bready = 1'b1;
        aw_done = 1'b0;
        w_done = 1'b0;
        for (int edge_count = 0; edge_count < RACE_LENGTH + 12; edge_count++) begin
          sample_tick();
          if (axil_awvalid && axil_awready) aw_done = 1'b1;
          if (axil_wvalid && axil_wready) w_done = 1'b1;
          if (axil_bvalid && aw_done && w_done && !answered) begin
            answered = 1'b1;
            resp = axil_bresp;
          end
          drive_tick();
          if (aw_done || released) axil_awvalid = 1'b0;
          if (w_done || released) axil_wvalid = 1'b0;
        end
      end
    join
    staged = STAGE_RESET;
    check_reg(ID_ADDR, ID_VALUE);
  endtask

  function automatic string race_mark(input bit answered, input logic [1:0] resp, input bit taken);
    return {!answered ? "-" : resp === OKAY ? "K" : "E", taken ? "n" : "o"};
  endfunction

  task automatic test_reset_ctl_writes();
    logic [1:0] resp;
    bit answered;
    int lost;
    string outcome;
    longint begin_cycle;
    int delays [7] = '{0, 6, 13, 20, 27, 34, 40};

    write_reg(IRQ_ENABLE_ADDR, 32'h0);
    load_grid(0);
    stage_tracked = 1'b1;
    staged = STAGE_RESET;
    commit_and_wait(0);
    ready_mode = READY_ON;
    src_gap_percent = 0;

    // grid word, the old word put back before each trial
    lost = 0;
    outcome = "";
    for (int offset = -4; offset <= 4; offset++) begin
      write_reg(CTRL_ADDR, 32'h1);
      poll_reg(STATUS_ADDR, 32'h1, 32'h1, "window open");
      write_reg(GRID_INDEX_ADDR, 32'(RACE_NODE));
      write_reg(GRID_DATA_ADDR, grid_mem[RACE_NODE]);
      write_reg(GRID_INDEX_ADDR, 32'(RACE_NODE));
      race_write(GRID_DATA_ADDR, grid_mem[4096 + RACE_NODE], offset, answered, resp);
      write_reg(CTRL_ADDR, 32'h0);
      poll_reg(STATUS_ADDR, 32'h1, 32'h0, "window closed");
      send_frame_alts(0, 1, 0, 2);
      wait_frames();
      if (answered && resp === OKAY && last_match != 1) begin
        lost++;
        $display("grid word with ctl_rst_n falling %0d cycles from the write: answered OKAY, old word read",
                 offset);
      end
      if (answered && resp === SLVERR && last_match == 1)
        fail($sformatf("grid word with ctl_rst_n falling %0d cycles from the write: SLVERR, but written", offset));
      outcome = {outcome, race_mark(answered, resp, last_match == 1), " "};
    end
    $display("grid word beside a control reset, offsets -4 to 4: %s", outcome);
    if (lost > 0) fail($sformatf("%0d grid words answered OKAY were not written", lost));

    // commit, from the old set to the staged new one
    lost = 0;
    outcome = "";
    for (int offset = -4; offset <= 4; offset++) begin
      commit_and_wait(1);
      stage_pose(2);
      race_write(COMMIT_ADDR, rnd(), offset, answered, resp);
      send_frame_alts(2, 3, 0, 2);
      wait_frames();
      if (answered && resp === OKAY && last_match != 3) begin
        lost++;
        $display("commit with ctl_rst_n falling %0d cycles from the write: answered OKAY, old set used",
                 offset);
      end
      if (answered && resp === SLVERR && last_match == 3)
        fail($sformatf("commit with ctl_rst_n falling %0d cycles from the write: SLVERR, but made", offset));
      outcome = {outcome, race_mark(answered, resp, last_match == 3), " "};
    end
    $display("commit beside a control reset, offsets -4 to 4: %s", outcome);
    if (lost > 0) fail($sformatf("%0d commits answered OKAY were not made", lost));

    // A commit that waits while A and B hold both sets, cut by a control
    // reset. Frame C is sent after the reset and must use the set.
    lost = 0;
    outcome = "";
    foreach (delays[trial]) begin
      int length;
      bit done_seen;
      logic [31:0] status;
      length = 6 + trial % 4;
      commit_and_wait(3);
      send_frame(4);
      wait_started(4);
      commit_and_wait(4);
      send_frame(5);
      wait_started(5);
      stage_pose(5);
      begin_cycle = cycle;
      write_reg(COMMIT_ADDR, rnd());
      if (cycle - begin_cycle > 20)
        fail($sformatf("COMMIT with both sets in use answered after %0d cycles", cycle - begin_cycle));
      check_reg(STATUS_ADDR, 32'h2, 32'h2);
      ticks(delays[trial]);
      ctl_reset(length);
      staged = STAGE_RESET;
      send_frame_alts(6, 7, 8, 3);
      wait_frames();
      read_reg(IRQ_STATUS_ADDR, status);
      done_seen = status[COMMIT_DONE];
      if (last_match != 6 || !done_seen) begin
        lost++;
        $display("waiting commit, control reset of %0d cycles %0d cycles after it: frame C used set %s, COMMIT_DONE %0d",
                 length, delays[trial], last_match == 6 ? "C" : last_match == 7 ? "B" : "A", done_seen);
      end
      outcome = {outcome, last_match == 6 ? "C" : last_match == 7 ? "B" : "A", done_seen ? "d" : "-", " "};
    end
    $display("waiting commit beside a control reset, by trial: %s", outcome);
    if (lost > 0) fail($sformatf("%0d waiting commits lost in a control reset", lost));
    check_counts();
  endtask

  // --------------------------------------------------------------------------
  // Core reset with a source beat on offer
  // --------------------------------------------------------------------------

  localparam int BEAT_RESETS = 48;

  // E0 is the first edge that samples rst_n low and F0 the first that
  // samples it high again. A beat may be taken up to E2, where the block
  // starts, but not from E3 on, nor at F0 to F3, before the block has ended.
  function automatic bit core_blocked_next();
    return rst_low_edges >= 3 || (rst_n && rst_low_edges == 0 && rst_last_low >= 3 &&
                                  rst_high_edges >= 1 && rst_high_edges <= 3);
  endfunction

  task automatic test_reset_core_beats();
    int taken;
    int failed;
    string outcome;

    write_reg(IRQ_ENABLE_ADDR, 32'h0);
    load_grid(0);
    ready_mode = READY_ON;
    src_gap_percent = 0;

    failed = 0;
    outcome = "";
    for (int reset = 0; reset < BEAT_RESETS; reset++) begin
      send_frame(0);
      while (src_index < f_src_first(0) + 3 + reset / 4 || !src_active) @(tick);
      ticks(reset % 4);

      // The source process drops its frame from E0 on, so a quarter period
      // after each tick the beat is put back on offer here.
      taken = 0;
      fork
        begin
          rst_n = 1'b0;
          ticks(6 + reset % 4);
          rst_n = 1'b1;
        end
        begin
          while (!rst_n || rst_high_edges < 4) begin
            #(period_ns / 4.0);
            if (!src_active) begin
              src_tvalid = 1'b1;
              src_tdata = src_mem[f_src_first(0) + 1][63:0];
              src_tlast = 1'b0;
            end
            if (src_tvalid && src_tready && core_blocked_next()) begin
              taken++;
              $display("core reset %0d: beat taken at %s%0d", reset, rst_low_edges > 0 ? "E" : "F",
                       rst_low_edges > 0 ? rst_low_edges : rst_high_edges);
            end
            @(tick);
          end
        end
      join
      if (taken > 0) failed++;
      outcome = {outcome, taken > 0 ? "x" : "."};

      // nothing of the cut frame is left
      wait_core_ready();
      check_reg(FRAME_COUNT_ADDR, 32'h0);
      check_reg(CORR_COUNT_ADDR, 32'h0);
      correction_sum = 0;
      read_counts(frame_base, correction_base);
      frames_done = 0;
      send_frame(1 + reset % 3);
      wait_frames();
      check_counts();
    end
    $display("core resets with a beat on offer, x where one was taken while blocked: %s", outcome);
    if (failed > 0) fail($sformatf("%0d of %0d core resets took a source beat while blocked", failed, BEAT_RESETS));
  endtask

  // --------------------------------------------------------------------------
  // Core reset beside the transfer of a frame's last point
  // --------------------------------------------------------------------------

  localparam int EVENT_LEAD  = 4;
  localparam int EVENT_RESET = 6;
  localparam int EVENT_WAIT  = 12;

  // Edges at which pt_tready was high and at which the last point of a
  // frame was taken, counted from reset_edge_base (E0 = 0)
  longint reset_edge_base = 0;
  int ready_edges = 0;
  int ready_edge = 0;
  int last_edges = 0;
  int last_edge = 0;

  // Sampled at the rising edge itself, ahead of the registers' update
  initial begin
    forever begin
      @(posedge clk);
      if (pt_tready === 1'b1) begin
        ready_edges++;
        ready_edge = int'(cycle - reset_edge_base);
      end
      if (pt_tvalid === 1'b1 && pt_tready === 1'b1 && pt_tlast === 1'b1) begin
        last_edges++;
        last_edge = int'(cycle - reset_edge_base);
      end
    end
  end

  function automatic string edge_name(input int offset);
    return offset == 0 ? "E" : offset < 0 ? $sformatf("E%0d", offset) : $sformatf("E+%0d", offset);
  endfunction

  // Phase 0 puts the control edges at E1 and E3, phase 1 at E0, E2 and E4.
  // A last point taken at any edge must set FRAME_DONE. At E2 and E3 the
  // port may refuse it with pt_tvalid low instead, and the frame is then
  // lost with the reset.
  task automatic test_reset_events();
    logic [31:0] status;
    bit irq_seen;
    int missed;
    int irq_low;
    int refused;
    int placed_wrong;
    int cases;
    string outcome;
    string summary;

    load_grid(0);
    src_gap_percent = 0;
    missed = 0;
    irq_low = 0;
    refused = 0;
    placed_wrong = 0;
    cases = 0;
    summary = "";

    for (int phase = 0; phase < 2; phase++) begin
      summary = {summary, phase == 0 ? " at E+1,E+3" : ", at E,E+2,E+4"};
      for (int offset = -3; offset <= 3; offset++) begin
        cases++;

        // frame with its last point held at the port
        ready_mode = READY_OFF;
        commit_and_wait(0);
        write_reg(IRQ_ENABLE_ADDR, 32'h1);
        send_frame(0);
        for (int waited = 0; !(pt_tvalid === 1'b1 && pt_tlast === 1'b1); waited++) begin
          if (waited > 20000) begin
            fail("last point never held at the port");
            break;
          end
          @(tick);
        end
        write_reg(IRQ_STATUS_ADDR, 32'hF);
        check_reg(IRQ_STATUS_ADDR, 32'h0);

        // rst_n falls EVENT_LEAD ticks after a tick of the chosen phase, and
        // pt_tready is high for the one edge E0 + offset
        if (phase == 0) drive_tick();
        else sample_tick();
        ready_edges = 0;
        last_edges = 0;
        reset_edge_base = cycle + longint'(EVENT_LEAD);
        fork
          begin
            ticks(EVENT_LEAD);
            rst_n = 1'b0;
            ticks(EVENT_RESET);
            rst_n = 1'b1;
          end
          begin
            // The point process sets pt_tready from ready_mode at each tick,
            // so the mode is changed a quarter period after a tick.
            ticks(EVENT_LEAD + offset - 1);
            #(period_ns / 4.0);
            ready_mode = READY_ON;
            @(tick);
            #(period_ns / 4.0);
            ready_mode = READY_OFF;
          end
        join

        // FRAME_DONE and irq after the release
        ticks(EVENT_WAIT);
        irq_seen = irq;
        read_reg(IRQ_STATUS_ADDR, status);

        if (ready_edges != 1 || ready_edge != offset) begin
          placed_wrong++;
          outcome = $sformatf("pt_tready placed wrong (%0d edges, last %s)", ready_edges,
                              edge_name(ready_edge));
        end else if (last_edges == 0 && offset < 2) begin
          placed_wrong++;
          outcome = "no transfer, point not on offer before the block";
        end else if (last_edges == 0) begin
          refused++;
          outcome = "no transfer (pt_tvalid low)";
          if (status[FRAME_DONE]) fail($sformatf("FRAME_DONE without a transfer at %s", edge_name(offset)));
        end else if (last_edges != 1 || last_edge != offset) begin
          placed_wrong++;
          outcome = $sformatf("transfer placed wrong (%0d, last %s)", last_edges, edge_name(last_edge));
        end else begin
          outcome = $sformatf("transfer at %s", edge_name(last_edge));
          if (!status[FRAME_DONE]) missed++;
          else if (irq_seen !== 1'b1) irq_low++;
        end
        $display("reset event: control edges at %s, d %0d: %s, FRAME_DONE %0d, irq %b",
                 phase == 0 ? "E+1,E+3" : "E,E+2,E+4", offset, outcome, status[FRAME_DONE], irq_seen);
        summary = {summary, " ", last_edges == 0 ? "-" : status[FRAME_DONE] && irq_seen === 1'b1 ? "d" : "x"};

        // clean state for the next case
        wait_core_ready();
        write_reg(IRQ_STATUS_ADDR, 32'hF);
        check_reg(FRAME_COUNT_ADDR, 32'h0);
        correction_sum = 0;
        read_counts(frame_base, correction_base);
        frames_done = 0;
      end
    end

    $display("reset events by d from -3 to 3 (d FRAME_DONE, x none, - no transfer), control edges%s", summary);
    $display("reset events: %0d cases, %0d transfers without FRAME_DONE, %0d with irq low, %0d refused in the block, %0d placed wrong",
             cases, missed, irq_low, refused, placed_wrong);
    if (placed_wrong > 0) fail($sformatf("%0d of %0d cases not placed at their edge", placed_wrong, cases));
    if (missed > 0) fail($sformatf("%0d of %0d transfers of a last point got no FRAME_DONE", missed, cases - refused));
    if (irq_low > 0) fail($sformatf("irq low after %0d transfers with FRAME_DONE", irq_low));
  endtask

  // --------------------------------------------------------------------------
  // Sustained rate at the build's lane count
  // --------------------------------------------------------------------------

  localparam int RATE_WARM_UP = 3000;
  localparam int RATE_SPAN    = 30000;
  localparam int RATE_CLASSES = 4;
  localparam int MIX_DRAWS    = 3;
  localparam int MIX_FRAMES   = 4;

  // Sends frames first to first + count - 1 in turn until a full-rate engine
  // has work past the end of the span, and measures the span.
  task automatic rate_span(input string label, input int first, input int count,
                           input logic [31:0] lanes, inout int slow);
    logic [31:0] count0;
    logic [31:0] count1;
    longint cycle0;
    longint cycle1;
    longint needed;
    longint queued;
    longint tenths;

    needed = longint'(RATE_WARM_UP + RATE_SPAN + 4000) * lanes / 4;
    queued = 0;
    for (int k = 0; queued < needed; k++) begin
      send_frame(first + k % count);
      queued += f_corr(first + k % count);
    end

    ticks(RATE_WARM_UP);
    read_reg(CORR_COUNT_ADDR, count0);
    cycle0 = cycle;
    ticks(RATE_SPAN);
    read_reg(CORR_COUNT_ADDR, count1);
    cycle1 = cycle;

    tenths = longint'(count1 - count0) * 10000 / (cycle1 - cycle0);
    $display("%s: %0d.%0d corrections per 1,000 cycles at %0d lanes, %0d.%0d required",
             label, tenths / 10, tenths % 10, lanes, lanes * 950 / 4, lanes * 9500 / 4 % 10);
    if (longint'(count1 - count0) * 400 < 95 * longint'(lanes) * (cycle1 - cycle0)) slow++;
    wait_frames();
    check_counts();
  endtask

  // Frames 2c and 2c + 1 on pose c form class c. Draw d of the class of 3
  // and 5 tests has frames 8 + 4d to 11 + 4d, pose 4 + d and grid 1 + d.
  task automatic test_lane_rate();
    logic [31:0] lanes;
    int slow;
    string classes [RATE_CLASSES] = '{"1 test", "2 to 6 tests", "7 to 15 tests", "16 to 30 tests"};

    read_reg(LANES_ADDR, lanes);
    if (!(lanes inside {32'd1, 32'd2, 32'd4})) fail($sformatf("LANES reads %0d, expected 1, 2 or 4", lanes));
    write_reg(IRQ_ENABLE_ADDR, 32'h0);
    load_grid(0);
    stage_tracked = 1'b1;
    staged = STAGE_RESET;
    ready_mode = READY_ON;
    src_gap_percent = 0;
    slow = 0;

    for (int c = 0; c < RATE_CLASSES; c++) begin
      commit_and_wait(c);
      rate_span($sformatf("class %0d (%s)", c + 1, classes[c]), 2 * c, 2, lanes, slow);
    end

    for (int d = 0; d < MIX_DRAWS; d++) begin
      load_grid(1 + d);
      commit_and_wait(RATE_CLASSES + d);
      rate_span($sformatf("class %0d (3 and 5 tests), draw %0d", RATE_CLASSES + 1, d + 1),
                2 * RATE_CLASSES + MIX_FRAMES * d, MIX_FRAMES, lanes, slow);
    end

    if (slow > 0)
      fail($sformatf("%0d of %0d measurements below 0.95 x LANES / 4 corrections per cycle",
                     slow, RATE_CLASSES + MIX_DRAWS));
  endtask

endmodule
