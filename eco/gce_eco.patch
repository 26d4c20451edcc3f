diff --git a/rtl/gce.sv b/rtl/gce.sv
index fbcdd0d..bf302c2 100644
--- a/rtl/gce.sv
+++ b/rtl/gce.sv
@@ -175,6 +175,8 @@ module gce
   logic [11:0]        gw_index;
   logic [31:0]        gw_data;
   logic               gw_ready;
+  logic               write_pending;
+  logic               stall;
 
   // --------------------------------------------------------------------------
   // Source side
@@ -219,6 +221,8 @@ module gce
     .clk            (clk),
     .rst_n          (core_clear_n),
     .scan_en        (scan_en),
+    .write_pending  (write_pending),
+    .stall          (stall),
     .vert_valid     (vert_valid),
     .vert_data      (vert_data),
     .vert_ready     (vert_ready),
@@ -258,6 +262,7 @@ module gce
     .clk         (clk),
     .rst_n       (core_clear_n),
     .scan_en     (scan_en),
+    .stall       (stall),
     .in_valid    (iss_valid),
     .in_x        (iss_x),
     .in_y        (iss_y),
@@ -279,6 +284,7 @@ module gce
     .clk       (clk),
     .rst_n     (core_clear_n),
     .scan_en   (scan_en),
+    .stall     (stall),
     .in_valid  (key_valid),
     .in_u      (key_u),
     .in_v      (key_v),
@@ -314,7 +320,9 @@ module gce
     .gw_valid  (gw_valid),
     .gw_index  (gw_index),
     .gw_data   (gw_data),
-    .gw_ready  (gw_ready)
+    .gw_ready  (gw_ready),
+    .write_pending (write_pending),
+    .stall     (stall)
   );
 
   gce_chord #(
diff --git a/rtl/gce_bicubic.sv b/rtl/gce_bicubic.sv
index 65760fa..36a03aa 100644
--- a/rtl/gce_bicubic.sv
+++ b/rtl/gce_bicubic.sv
@@ -28,7 +28,10 @@ module gce_bicubic
   input  logic              gw_valid,
   input  logic [11:0]       gw_index,
   input  logic [31:0]       gw_data,
-  output logic              gw_ready
+  output logic              gw_ready,
+
+  output logic              write_pending,
+  output logic              stall
 );
 
   localparam int PASSES  = 4 / LANES;
@@ -57,8 +60,10 @@ module gce_bicubic
 
   assign pass_last = pass_select[PASSES-1];
 
-  assign enable[ST_ADDRESS] = in_valid;
-  assign enable[ST_WEIGHT]  = valid[ST_ADDRESS];
+  logic bank_read;
+
+  assign enable[ST_ADDRESS] = in_valid && !stall;
+  assign enable[ST_WEIGHT]  = bank_read;
   assign enable[ST_READ]    = valid[ST_WEIGHT];
   for (genvar s = ST_READ + 1; s <= ST_SUM; s++) begin : g_enable
     assign enable[s] = valid[s-1];
@@ -71,8 +76,8 @@ module gce_bicubic
     if (!rst_n) begin
       valid <= '0;
     end else begin
-      valid[ST_ADDRESS] <= in_valid;
-      valid[ST_WEIGHT]  <= valid[ST_ADDRESS];
+      valid[ST_ADDRESS] <= stall ? valid[ST_ADDRESS] : in_valid;
+      valid[ST_WEIGHT]  <= bank_read;
       valid[ST_READ]    <= valid[ST_WEIGHT] || (valid[ST_READ] && !pass_last);
       for (int s = ST_READ + 1; s <= ST_SUM; s++) begin
         valid[s] <= valid[s-1];
@@ -201,18 +206,43 @@ module gce_bicubic
   // --------------------------------------------------------------------------
 
   // Grid words are written only in cycles without a window read
-  logic              bank_read;
   logic              grid_write;
   logic [3:0]        write_bank;
   logic [7:0]        write_word;
   logic [15:0][31:0] bank_data;
 
-  assign bank_read  = valid[ST_ADDRESS];
+  assign bank_read  = valid[ST_ADDRESS] && !stall;
   assign gw_ready   = !bank_read && !block;
   assign grid_write = gw_valid && gw_ready;
   assign write_bank = {gw_index[7:6], gw_index[1:0]};
   assign write_word = {gw_index[11:8], gw_index[5:2]};
 
+  // Write scheduler
+  // A word refused by a read sets write_pending, which holds the pick back,
+  // so the issue register is empty in every stalled cycle and no context is
+  // read a cycle late. If the word is refused again and a point would take
+  // the banks next, the front stages hold for one cycle and the word takes
+  // that cycle. Both flops are on the free-running clock, since they must
+  // capture while the stage clocks are off.
+  logic refused;
+  logic write_pending_q;
+  logic stall_q;
+
+  assign refused = gw_valid && bank_read && !block;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      write_pending_q <= 1'b0;
+      stall_q         <= 1'b0;
+    end else begin
+      write_pending_q <= refused;
+      stall_q         <= write_pending_q && refused && in_valid;
+    end
+  end
+
+  assign write_pending = write_pending_q;
+  assign stall         = stall_q;
+
   logic [15:0]      bank_enable;
   logic [15:0]      bank_write;
   logic [15:0][7:0] bank_address;
diff --git a/rtl/gce_keystone.sv b/rtl/gce_keystone.sv
index ca9d907..f1c1245 100644
--- a/rtl/gce_keystone.sv
+++ b/rtl/gce_keystone.sv
@@ -11,6 +11,7 @@ module gce_keystone
   input  logic              rst_n,
   input  logic              scan_en,
 
+  input  logic              stall,
   input  logic              in_valid,
   input  logic [23:0]       in_x,
   input  logic [23:0]       in_y,
@@ -60,14 +61,14 @@ module gce_keystone
     if (!rst_n) begin
       valid[STAGES:1] <= '0;
     end else begin
-      valid[STAGES:1] <= valid[STAGES-1:0];
+      valid[STAGES:1] <= stall ? valid[STAGES:1] : valid[STAGES-1:0];
     end
   end
 
   for (genvar s = 1; s <= STAGES; s++) begin : g_gate
     gce_clock_gate u_gate (
       .clk         (clk),
-      .enable      (valid[s-1]),
+      .enable      (valid[s-1] && !stall),
       .test_enable (scan_en),
       .gated_clk   (stage_clk[s])
     );
@@ -469,7 +470,7 @@ module gce_keystone
     if (!rst_n) begin
       denom_fault <= 1'b0;
     end else begin
-      denom_fault <= valid[STAGES-1] && fault_s9;
+      denom_fault <= valid[STAGES-1] && fault_s9 && !stall;
     end
   end
 
diff --git a/rtl/gce_radial.sv b/rtl/gce_radial.sv
index 49848c7..5a0254e 100644
--- a/rtl/gce_radial.sv
+++ b/rtl/gce_radial.sv
@@ -11,6 +11,7 @@ module gce_radial
   input  logic              rst_n,
   input  logic              scan_en,
 
+  input  logic              stall,
   input  logic              in_valid,
   input  logic [17:0]       in_u,
   input  logic [17:0]       in_v,
@@ -42,14 +43,14 @@ module gce_radial
     if (!rst_n) begin
       valid[STAGES:1] <= '0;
     end else begin
-      valid[STAGES:1] <= valid[STAGES-1:0];
+      valid[STAGES:1] <= stall ? valid[STAGES:1] : valid[STAGES-1:0];
     end
   end
 
   for (genvar s = 1; s <= STAGES; s++) begin : g_gate
     gce_clock_gate u_gate (
       .clk         (clk),
-      .enable      (valid[s-1]),
+      .enable      (valid[s-1] && !stall),
       .test_enable (scan_en),
       .gated_clk   (stage_clk[s])
     );
diff --git a/rtl/gce_regs.sv b/rtl/gce_regs.sv
index fe9b295..7fb91a2 100644
--- a/rtl/gce_regs.sv
+++ b/rtl/gce_regs.sv
@@ -275,7 +275,7 @@ module gce_regs
       write_error = block;
       write_wait  = !block & commit_outstanding;
     end else if (is_grid_data) begin
-      write_error = block | !window_open_q | !ctrl_window_q;
+      write_error = block;
       write_wait  = !write_error & grid_busy;
     end else if (is_stage) begin
       write_wait  = commit_outstanding;
diff --git a/rtl/gce_subdiv.sv b/rtl/gce_subdiv.sv
index e9f04ca..80a0219 100644
--- a/rtl/gce_subdiv.sv
+++ b/rtl/gce_subdiv.sv
@@ -14,6 +14,8 @@ module gce_subdiv
   input  logic                clk,
   input  logic                rst_n,
   input  logic                scan_en,
+  input  logic                write_pending,
+  input  logic                stall,
 
   // Vertices
   input  logic                vert_valid,
@@ -784,7 +786,7 @@ module gce_subdiv
 
   // Every side effect of a pick hangs on the stage enable, so holding that
   // net for a cycle withdraws the pick as a whole.
-  assign issue_enable = pick_valid;
+  assign issue_enable = pick_valid && !write_pending;
   assign ctx_pick     = {CTX_N{issue_enable}} & grant;
   assign reserve      = issue_enable & pick_test;
 
@@ -970,7 +972,7 @@ module gce_subdiv
 
   gce_clock_gate u_s2_gate (
     .clk         (clk),
-    .enable      (s1_valid),
+    .enable      (s1_valid && !stall),
     .test_enable (scan_en),
     .gated_clk   (s2_clk)
   );
@@ -979,7 +981,7 @@ module gce_subdiv
     if (!rst_n) begin
       s2_valid <= 1'b0;
     end else begin
-      s2_valid <= s1_valid;
+      s2_valid <= stall ? s2_valid : s1_valid;
     end
   end
 
@@ -1056,7 +1058,7 @@ module gce_subdiv
 
   gce_clock_gate u_s3_gate (
     .clk         (clk),
-    .enable      (s2_valid),
+    .enable      (s2_valid && !stall),
     .test_enable (scan_en),
     .gated_clk   (s3_clk)
   );
@@ -1065,7 +1067,7 @@ module gce_subdiv
     if (!rst_n) begin
       iss_valid <= 1'b0;
     end else begin
-      iss_valid <= s2_valid;
+      iss_valid <= stall ? iss_valid : s2_valid;
     end
   end
 
@@ -1221,7 +1223,7 @@ module gce_subdiv
   assign set_in_use[0] = |(started_open & ~ctx_set) | (current_busy & !current_set_q);
   assign set_in_use[1] = |(started_open & ctx_set) | (current_busy & current_set_q);
   assign drained       = !(|started_open) & !current_busy;
-  assign issue_pulse   = iss_valid;
+  assign issue_pulse   = iss_valid && !stall;
   assign idle          = !(|ctx_open) & !s1_valid & !s2_valid & !iss_valid;
 
   // ==========================================================================
@@ -1250,4 +1252,8 @@ module gce_subdiv
     (link && !dec_right_vertex_q) |-> (left_next == dec_right_q) && !store_free_q[dec_left_q])
     else $error("gce_subdiv: predecessor does not lead to the tested entry");
 
+  stall_after_idle_pick : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+    stall |-> !s1_valid && !issue_enable)
+    else $error("gce_subdiv: front stall with a pick in the issue register");
+
 endmodule
diff --git a/tb/gce_tb.sv b/tb/gce_tb.sv
index 6ea7a43..6efb6ce 100644
--- a/tb/gce_tb.sv
+++ b/tb/gce_tb.sv
@@ -84,7 +84,14 @@ module gce_tb;
   logic [15:0] scan_in = '0;
   logic [15:0] scan_out;
 
+  // Runs at another lane count set GCE_TB_LANES; sign-off runs the default.
+`ifdef GCE_TB_LANES
+  gce #(
+    .LANES (`GCE_TB_LANES)
+  ) dut (
+`else
   gce dut (
+`endif
     .clk          (clk),
     .ctl_phase    (ctl_phase),
     .rst_n        (rst_n),
@@ -130,7 +137,7 @@ module gce_tb;
   logic [64:0] src_mem   [0:4095];
   logic [64:0] pt_mem    [0:16383];
   logic [31:0] pose_mem  [0:511];
-  logic [31:0] grid_mem  [0:16383];
+  logic [31:0] grid_mem  [0:65535];
   logic [31:0] load_mem  [0:1023];
 
   string test_name = "frames";
@@ -388,6 +395,14 @@ module gce_tb;
   bit src_taking = 1'b0;
   int src_blocked = 0;
 
+  // Step entries: source beats taken before the frame, and for each word
+  // written during it the first frame vertex accepted after its response
+  int step_low = 0;
+  int step_frame = -1;
+  bit step_started = 1'b0;
+  int step_base = 0;
+  int step_after[$];
+
   initial begin
     forever begin
       @(tick);
@@ -412,6 +427,10 @@ module gce_tb;
       if (!src_active && src_queue.size() > 0) begin
         int k;
         k = src_queue.pop_front();
+        if (k == step_frame && !step_started) begin
+          step_base = beats_taken;
+          step_started = 1'b1;
+        end
         src_index = f_src_first(k);
         src_end = src_index + f_src_count(k);
         src_active = 1'b1;
@@ -439,13 +458,18 @@ module gce_tb;
   // Point stream
   // ==========================================================================
   // Each expected entry lists up to four frames whose point lists are
-  // acceptable; the first one that matches every beat is taken.
+  // acceptable; the first one that matches every beat is taken. A step
+  // entry (bit 36) instead names frames k0 to k0 + count - 1, the same
+  // source under the grid after 0, 1, ... of the words written during it.
+  // Each point may match any of them, but never an earlier one than the
+  // point before it, nor one before every word whose response came ahead
+  // of the point's source beat.
 
   typedef enum int {READY_ON, READY_RANDOM, READY_OFF, READY_STRETCH, READY_SWEEP} ready_mode_t;
 
-  logic [35:0] expect_queue[$];
+  logic [36:0] expect_queue[$];
   bit current_valid = 1'b0;
-  logic [35:0] current;
+  logic [36:0] current;
   logic [3:0] alive;
   int point_index = 0;
   int frames_done = 0;
@@ -469,16 +493,52 @@ module gce_tb;
   int watch_beats = 0;
   longint watch_cycle = -1;
 
-  function automatic int alt_frame(logic [35:0] entry, int a);
+  function automatic int alt_frame(logic [36:0] entry, int a);
     return int'(entry[a*8 +: 8]);
   endfunction
 
-  function automatic int alt_count(logic [35:0] entry);
+  function automatic int alt_count(logic [36:0] entry);
     return int'(entry[35:32]);
   endfunction
 
   bit skipping = 1'b0;
 
+  function automatic int steps_required(int vertex);
+    int required;
+    required = 0;
+    foreach (step_after[j])
+      if (vertex >= step_after[j]) required = j + 1;
+    return required;
+  endfunction
+
+  task automatic take_step_point(input logic [64:0] beat);
+    int k0;
+    int from;
+    int found;
+    k0 = alt_frame(current, 0);
+    from = steps_required(point_index);
+    if (from < step_low) from = step_low;
+    found = -1;
+    for (int a = from; a < alt_count(current) && found < 0; a++)
+      if (pt_mem[f_pt_first(k0 + a) + point_index] === beat) found = a;
+    if (found < 0) begin
+      fail($sformatf("frame %0d point %0d: %h last %b matches no grid from step %0d on",
+                     k0, point_index, beat[63:0], beat[64], from));
+      current_valid = 1'b0;
+      skipping = !beat[64];
+      if (beat[64]) frames_done++;
+      return;
+    end
+    step_low = found;
+    point_index++;
+    points_done++;
+    if (beat[64]) begin
+      last_match = k0 + found;
+      current_valid = 1'b0;
+      frames_done++;
+    end
+  endtask
+
   task automatic take_point(input logic [64:0] beat);
     logic [3:0] still;
     int first_alive;
@@ -500,6 +560,11 @@ module gce_tb;
       alive = 4'b0;
       for (int a = 0; a < alt_count(current); a++) alive[a] = 1'b1;
       point_index = 0;
+      step_low = 0;
+    end
+    if (current[36]) begin
+      take_step_point(beat);
+      return;
     end
     still = 4'b0;
     first_alive = -1;
@@ -607,8 +672,8 @@ module gce_tb;
   int frames_sent = 0;
 
   task automatic send_frame_alts(input int k0, input int k1, input int k2, input int count);
-    logic [35:0] entry;
-    entry = {4'(count), 8'd0, 8'(k2), 8'(k1), 8'(k0)};
+    logic [36:0] entry;
+    entry = {1'b0, 4'(count), 8'd0, 8'(k2), 8'(k1), 8'(k0)};
     correction_before[k0] = correction_sum;
     correction_sum += f_corr(k0);
     frames_sent++;
@@ -620,6 +685,26 @@ module gce_tb;
     send_frame_alts(k, 0, 0, 1);
   endtask
 
+  // The source process notes the beats taken before a step frame when it
+  // starts to send it.
+  task automatic send_frame_steps(input int k0, input int count);
+    step_frame = k0;
+    step_started = 1'b0;
+    step_after.delete();
+    correction_before[k0] = correction_sum;
+    correction_sum += f_corr(k0);
+    frames_sent++;
+    expect_queue.push_back({1'b1, 4'(count), 24'd0, 8'(k0)});
+    src_queue.push_back(k0);
+  endtask
+
+  // Called once the write response of a grid word has been taken. A beat
+  // accepted at the response edge may not be counted yet, so one more is
+  // left out.
+  task automatic note_step_word();
+    step_after.push_back(beats_taken + 1 - step_base);
+  endtask
+
   function automatic bit frames_idle();
     return expect_queue.size() == 0 && !current_valid && src_queue.size() == 0 && !src_active;
   endfunction
@@ -1512,7 +1597,8 @@ module gce_tb;
     ticks(400);
     check_reg(STATUS_ADDR, 32'h0, 32'h1);
     write_reg(GRID_INDEX_ADDR, 32'd5);
-    write_reg(GRID_DATA_ADDR, 32'h7FFF_8000, SLVERR);
+    write_reg(GRID_DATA_ADDR, grid_mem[5]);
+    check_reg(GRID_INDEX_ADDR, 32'd6);
     check_irq(1'b0);
 
     // release; the window opens after A and B
@@ -1535,11 +1621,13 @@ module gce_tb;
     poll_reg(STATUS_ADDR, 32'h1, 32'h0, "window closed");
     wait_frames();
 
-    // D: a word outside the window is dropped
+    // D: a word outside the window is written, then put back
     write_reg(GRID_INDEX_ADDR, 32'(DROP_NODE));
-    write_reg(GRID_DATA_ADDR, grid_mem[2*4096 + DROP_NODE], SLVERR);
-    send_frame(4);
+    write_reg(GRID_DATA_ADDR, grid_mem[2*4096 + DROP_NODE]);
+    send_frame(5);
     wait_frames();
+    write_reg(GRID_INDEX_ADDR, 32'(DROP_NODE));
+    write_reg(GRID_DATA_ADDR, grid_mem[4096 + DROP_NODE]);
     check_counts();
 
     // E pauses after its first vertex with every context closed. The window
@@ -1552,7 +1640,7 @@ module gce_tb;
     ticks(100);
     check_reg(STATUS_ADDR, 32'h0, 32'h1);
     write_reg(GRID_INDEX_ADDR, 32'd9);
-    write_reg(GRID_DATA_ADDR, 32'h1234_5678, SLVERR);
+    write_reg(GRID_DATA_ADDR, grid_mem[4096 + 9]);
     src_stop_at = -1;
     poll_reg(STATUS_ADDR, 32'h1, 32'h1, "window open after E", 60000);
     write_reg(CTRL_ADDR, 32'h0);
@@ -1741,11 +1829,12 @@ module gce_tb;
     mark_points();
     ctl_reset(6);
     check_reg(STATUS_ADDR, 32'h0, 32'h1);
-    write_reg(GRID_DATA_ADDR, 32'h1234_5678, SLVERR);
+    write_reg(GRID_DATA_ADDR, grid_mem[0]);
     wait_frames();
     check_reg(CTRL_ADDR, 0);
     check_reg(STATUS_ADDR, 32'h0, 32'h1);
-    write_reg(GRID_DATA_ADDR, 32'h1234_5678, SLVERR);
+    write_reg(GRID_DATA_ADDR, grid_mem[1]);
+    check_reg(GRID_INDEX_ADDR, 32'd2);
 
     // The block withdraws the request at the edge where a CTRL write would,
     // so the first point follows it by the same number of cycles.
@@ -1892,6 +1981,133 @@ module gce_tb;
     end
   endtask
 
+  // --------------------------------------------------------------------------
+  // Grid words during frames
+  // --------------------------------------------------------------------------
+
+  localparam int ECO_FIRST_NODE = 21 * 64 + 24;
+  localparam int ECO_NODE       = 40 * 64 + 20;
+  localparam int ECO_NEW_GRID   = 5;
+  localparam int ECO_PROBE_GRID = 11;
+
+  // Four words from ECO_FIRST_NODE while the word frame streams, toggled
+  // between grid 0 and the new grid in turn. Some rounds add a commit or a
+  // window request beside the words, or slow the responses.
+  task automatic test_eco_words();
+    int round_count;
+    write_reg(IRQ_ENABLE_ADDR, 32'h0);
+    load_grid(0);
+    stage_tracked = 1'b1;
+    staged = STAGE_RESET;
+    ready_mode = READY_ON;
+    src_gap_percent = 0;
+    round_count = 40;
+    for (int round = 0; round < round_count; round++) begin
+      bit back;
+      int source_grid;
+      back = round % 2 == 1;
+      source_grid = back ? 0 : ECO_NEW_GRID;
+      write_reg(GRID_INDEX_ADDR, 32'(ECO_FIRST_NODE));
+      src_gap_percent = round % 3 == 2 ? 30 : 0;
+      bready_percent = round % 4 == 3 ? 50 : 100;
+      commit_pose(2);
+      send_frame(12);
+      wait_started(12);
+      commit_pose(0);
+      send_frame_steps(back ? 5 : 0, 5);
+      while (!step_started || beats_taken - step_base < 1 + round % 6) @(tick);
+      ticks(round % 7);
+      if (round >= 8 && round < 12) write_reg(COMMIT_ADDR, rnd());
+      if (round >= 12 && round < 16) write_reg(CTRL_ADDR, 32'h1);
+      for (int i = 0; i < 4; i++) begin
+        write_reg(GRID_DATA_ADDR, grid_mem[source_grid * 4096 + ECO_FIRST_NODE + i]);
+        note_step_word();
+      end
+      if (round >= 12 && round < 16) begin
+        poll_reg(STATUS_ADDR, 32'h1, 32'h1, "window open after the started frames", 400000);
+        write_reg(CTRL_ADDR, 32'h0);
+        poll_reg(STATUS_ADDR, 32'h1, 32'h0, "window closed");
+      end
+      wait_frames();
+      check_reg(GRID_INDEX_ADDR, 32'(ECO_FIRST_NODE + 4));
+      if (last_match != (back ? 9 : 4))
+        fail($sformatf("round %0d: the frame's last point saw step %0d, not every word",
+                       round, last_match - (back ? 5 : 0)));
+    end
+    bready_percent = 100;
+    src_gap_percent = 0;
+    check_counts();
+  endtask
+
+  // A word at ECO_NODE while the probe frame streams, cut by a core, a
+  // control or both resets at each distance from its acceptance. A word
+  // answered SLVERR must not be written, and the first word after the
+  // reset must be.
+  task automatic test_eco_resets();
+    logic [1:0] resp;
+    bit done;
+    string kinds [3] = '{"core", "control", "both"};
+    string outcome;
+    write_reg(IRQ_ENABLE_ADDR, 32'h0);
+    load_grid(0);
+    stage_tracked = 1'b1;
+    staged = STAGE_RESET;
+    commit_pose(1);
+    ready_mode = READY_ON;
+    for (int kind = 0; kind < 3; kind++) begin
+      outcome = "";
+      for (int distance = 0; distance < 14; distance++) begin
+        write_reg(GRID_INDEX_ADDR, 32'(ECO_NODE));
+        write_reg(GRID_DATA_ADDR, grid_mem[ECO_NODE]);
+        write_reg(GRID_INDEX_ADDR, 32'(ECO_NODE));
+        send_frame_steps(10, 2);
+        while (!step_started || beats_taken - step_base < 3 + distance % 5) @(tick);
+        reset_after_write(GRID_DATA_ADDR, grid_mem[ECO_PROBE_GRID * 4096 + ECO_NODE], kind,
+                          distance, resp, done);
+        if (done && resp === OKAY && kind == 1) note_step_word();
+        wait_frames();
+        if (kind != 1) begin
+          correction_sum = 0;
+          read_counts(frame_base, correction_base);
+          frames_done = 0;
+        end
+        send_frame_alts(10, 11, 0, 2);
+        wait_frames();
+        if (done && resp === SLVERR && last_match == 11)
+          fail($sformatf("%s reset %0d cycles after a grid word: SLVERR, but the word was written",
+                         kinds[kind], distance));
+        outcome = {outcome, !done ? "-" : resp === SLVERR ? "E" : "",
+                   last_match == 10 ? "o" : "n", " "};
+        write_reg(GRID_INDEX_ADDR, 32'(ECO_NODE));
+        write_reg(GRID_DATA_ADDR, grid_mem[ECO_PROBE_GRID * 4096 + ECO_NODE]);
+        send_frame(11);
+        wait_frames();
+      end
+      $display("%s reset after a grid word in a frame, by distance: %s", kinds[kind], outcome);
+    end
+
+    // words while the core is held in reset during a frame: SLVERR, no
+    // effect and GRID_INDEX unchanged
+    write_reg(GRID_INDEX_ADDR, 32'(ECO_NODE));
+    write_reg(GRID_DATA_ADDR, grid_mem[ECO_NODE]);
+    write_reg(GRID_INDEX_ADDR, 32'(ECO_NODE));
+    send_frame_steps(10, 2);
+    while (!step_started || beats_taken - step_base < 6) @(tick);
+    rst_n = 1'b0;
+    ticks(10);
+    write_reg(GRID_DATA_ADDR, grid_mem[ECO_PROBE_GRID * 4096 + ECO_NODE], SLVERR);
+    write_reg(GRID_DATA_ADDR, grid_mem[ECO_PROBE_GRID * 4096 + ECO_NODE], SLVERR);
+    check_reg(GRID_INDEX_ADDR, 32'(ECO_NODE));
+    rst_n = 1'b1;
+    wait_core_ready();
+    correction_sum = 0;
+    read_counts(frame_base, correction_base);
+    frames_done = 0;
+    send_frame(10);
+    wait_frames();
+    check_counts();
+  endtask
+
   task automatic test_workload();
     logic [31:0] count;
     logic [31:0] count0;
@@ -1945,7 +2161,13 @@ module gce_tb;
     void'($value$plusargs("period_ns=%f", period_ns));
     rng_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
     if (rng_state == 0) rng_state = 1;
+    // Sign-off runs the changed revision from the project's root, where its
+    // cases lie under the patched copy.
+`ifdef GCE_TB_ECO_CASES
+    prefix = {"build/eco/src/tests/cases/", test_name};
+`else
     prefix = {"tests/cases/", test_name};
+`endif
     $readmemh({prefix, "_info.hex"}, info_mem);
     $readmemh({prefix, "_frame.hex"}, frame_mem);
     $readmemh({prefix, "_src.hex"}, src_mem);
@@ -1973,6 +2195,8 @@ module gce_tb;
       "reset_both":   test_reset_both();
       "workload":     test_workload();
       "collision":    test_collision();
+      "eco_words":    test_eco_words();
+      "eco_resets":   test_eco_resets();
       default:        fail($sformatf("unknown run %s", test_name));
     endcase
     ticks(20);
diff --git a/tb/gce_tb_eco.sv b/tb/gce_tb_eco.sv
new file mode 100644
index 0000000..026d53c
--- /dev/null
+++ b/tb/gce_tb_eco.sv
@@ -0,0 +1,126 @@
+// ============================================================================
+// gce_tb_eco.sv: grid write probes of the changed revision's runs
+// ============================================================================
+
+// Bound into the top level like the entry store checks, so that the
+// testbench itself does not reach inside the design.
+module gce_tb_eco #(
+  parameter int LANES    = 1,
+  parameter int CONTEXTS = 32
+) (
+  input logic                clk,
+  input logic                core_clear_n,
+  input logic                stall,
+  input logic                write_pending,
+  input logic                bank_read,
+  input logic                grid_write,
+  input logic                address_valid,
+  input logic [3:0]          write_bank,
+  input logic [7:0]          write_word,
+  input logic [3:0][3:0]     word_row,
+  input logic [3:0][3:0]     word_col,
+  input logic [CONTEXTS-1:0] ctx_ready,
+  input logic                bvalid,
+  input logic [1:0]          bresp,
+  input logic                grid_response
+);
+
+  localparam int WORD_CYCLES = 4;
+
+  int stall_cycles = 0;
+  int pending_cycles = 0;
+  int read_cycles = 0;
+  int ready_meets = 0;
+  int address_meets = 0;
+  int word_latency = 0;
+  int word_edges = -1;
+  bit bvalid_before = 1'b0;
+  logic [CONTEXTS-1:0] ready_before = '0;
+
+  // Counts
+  // A word meets a context turning ready where the pick is held back in the
+  // cycle in which that context's ready flag rises (R17), and meets a read of
+  // its own bank word where it is written while the address stage holds a
+  // point that reads that word.
+  always @(posedge clk) begin
+    if (core_clear_n === 1'b1) begin
+      if (word_edges >= 0) word_edges++;
+      if (bvalid && !bvalid_before && grid_response && bresp == 2'd0) word_edges = 1;
+      if (grid_write && word_edges >= 0) begin
+        if (word_edges > word_latency) word_latency = word_edges;
+        word_edges = -1;
+      end
+      if (stall) stall_cycles++;
+      if (write_pending) pending_cycles++;
+      if (bank_read) read_cycles++;
+      if (write_pending && |(ctx_ready & ~ready_before)) ready_meets++;
+      if (grid_write && address_valid &&
+          {word_row[write_bank / 4], word_col[write_bank % 4]} == write_word)
+        address_meets++;
+    end else begin
+      word_edges = -1;
+    end
+    ready_before = ctx_ready;
+    bvalid_before = bvalid;
+  end
+
+  // End of run
+  // Every run bounds the time from a word's response to its bank write. The
+  // word run at four lanes must also have stalled, held a pick while a
+  // context turned ready and written a word that the held point reads.
+  final begin
+    string test_name;
+    int errors;
+    errors = 0;
+    if (!$value$plusargs("test=%s", test_name)) test_name = "frames";
+    if (word_latency > WORD_CYCLES) begin
+      $display("ERROR %s: a grid word took %0d cycles from BVALID to its bank", test_name, word_latency);
+      errors++;
+    end
+    if (test_name == "eco_words" && LANES == 4) begin
+      if (stall_cycles == 0) begin
+        $display("ERROR %s: no grid word stalled the front stages", test_name);
+        errors++;
+      end
+      if (ready_meets == 0) begin
+        $display("ERROR %s: no grid word met a context turning ready", test_name);
+        errors++;
+      end
+      if (address_meets == 0) begin
+        $display("ERROR %s: no grid word met a read of its own bank word", test_name);
+        errors++;
+      end
+    end
+    // The verdict line must stay last, so the counts are printed only on a
+    // failure or when asked for
+    if (errors > 0 || $test$plusargs("word_counts"))
+      $display("grid words: %0d read cycles, %0d held picks, %0d stalls, longest %0d cycles from BVALID, %0d beside a context turning ready, %0d to the held point's bank word",
+               read_cycles, pending_cycles, stall_cycles, word_latency, ready_meets, address_meets);
+    if (errors > 0) begin
+      $error("%s: grid write probe failed", test_name);
+      $display("BENCH FAIL");
+    end
+  end
+
+endmodule
+
+bind gce gce_tb_eco #(
+  .LANES    (LANES),
+  .CONTEXTS (gce_pkg::context_count(LANES))
+) u_eco_check (
+  .clk           (clk),
+  .core_clear_n  (core_clear_n),
+  .stall         (u_bicubic.stall_q),
+  .write_pending (u_bicubic.write_pending_q),
+  .bank_read     (u_bicubic.bank_read),
+  .grid_write    (u_bicubic.grid_write),
+  .address_valid (u_bicubic.valid[0]),
+  .write_bank    (u_bicubic.write_bank),
+  .write_word    (u_bicubic.write_word),
+  .word_row      (u_bicubic.word_row),
+  .word_col      (u_bicubic.word_col),
+  .ctx_ready     (u_subdiv.ctx_ready),
+  .bvalid        (u_regs.bvalid_q),
+  .bresp         (u_regs.bresp_q),
+  .grid_response (u_regs.is_grid_data)
+);
diff --git a/tests/make_cases.py b/tests/make_cases.py
index ae0d211..774f95a 100644
--- a/tests/make_cases.py
+++ b/tests/make_cases.py
@@ -861,12 +861,95 @@ def case_workload():
     return case
 
 
+ECO_ROW = 21
+ECO_COLUMN = 24
+ECO_NODE = 40 * 64 + 20
+
+
+def eco_grid(base, replaced, count, value):
+    """Grid base with the first count of the four words from ECO_ROW,
+    ECO_COLUMN taken from value."""
+    words = list(base)
+    for offset in range(count):
+        node = ECO_ROW * 64 + ECO_COLUMN + offset
+        words[node] = value[node] if replaced else grid_word(-9000 + 5000 * offset, 8000 - 4000 * offset)
+    return words
+
+
+def case_eco_words(name="eco_words"):
+    # frames 0..4: the word source under grids 1..5, the four words from
+    # ECO_ROW, ECO_COLUMN replaced one by one; frames 5..9 the same with the
+    # old words put back one by one. Drawn segments with the largest
+    # tolerance emit their vertices only, so every point checks alone.
+    # frames 10, 11: jump probe of ECO_NODE under grid 0 and with that node
+    # replaced, on the reset pose
+    case = Case(name, 1212)
+    rng = case.rng
+    case.grid(smooth_grid(rng))
+    pose = case.pose(dict(RESET_POSE, a00=1024, a11=1024, k1=-6000, tol=4095))
+    changed = eco_grid(case.grids[0], False, 4, None)
+    for count in range(5):
+        case.grid(eco_grid(case.grids[0], False, count, None))
+    fractions = (20, 90, 160, 230)
+    vertices = []
+    for index in range(32):
+        column = ECO_COLUMN + (index % 4) - 1
+        row = ECO_ROW + (index // 4) % 3 - 1
+        x, y, _ = node_vertex(case, pose, row * 64 + column, fractions[(index * 3) % 4])
+        vertices.append((x, y, int(index % 5 != 0)))
+    first = case.frame(vertices, pose, 1)
+    for count in range(1, 5):
+        case.alternative(first, pose, 1 + count)
+    for count in range(5):
+        case.grids.append(eco_grid(changed, True, count, case.grids[0]))
+        case.alternative(first, pose, len(case.grids) - 1)
+    for frame in case.frames:
+        assert frame[3] == len(vertices), ("a drawn segment emitted a midpoint", frame)
+    for a in range(5):
+        for b in range(a + 1, 5):
+            pa, pb = case.frames[a][2], case.frames[b][2]
+            assert case.pt[pa:pa + frame[3]] != case.pt[pb:pb + frame[3]]
+
+    reset_pose = case.pose(RESET_POSE)
+    probe = [node_vertex(case, reset_pose, ECO_NODE, f) for f in (0, 70, 140, 210)]
+    probe += [(rng.randint(-SPAN, SPAN), rng.randint(-SPAN, SPAN), 0) for _ in range(12)]
+    probe += [node_vertex(case, reset_pose, ECO_NODE, f) for f in (35, 105, 175, 245)]
+    case.frame(probe, reset_pose, 0)
+    node_changed = list(case.grids[0])
+    node_changed[ECO_NODE] = grid_word(-30000, 30000)
+    case.grid(node_changed)
+    case.alternative(len(case.frames) - 1, reset_pose, len(case.grids) - 1)
+    pa, pb = case.frames[-2][2], case.frames[-1][2]
+    assert case.pt[pa:pa + 4] != case.pt[pb:pb + 4]
+
+    # frame 12: deep zero-tolerance segments whose windows miss every
+    # replaced node, run ahead of the word frame so that its tests crowd the
+    # pick and the bank reads fall in either clock phase
+    zero_pose = case.pose(dict(RESET_POSE, a00=760, a11=760, k1=-30000, k2=8000, tol=0))
+    while True:
+        busy = deep_chain(case, rng, zero_pose, 5, tests=(30, 60))
+        beats = [model.run_frame(busy, case.poses[zero_pose], grid)[0] for grid in case.grids]
+        if all(b == beats[0] for b in beats):
+            break
+    case.frame(busy, zero_pose, 0)
+    case.loads = {0: list(range(len(case.grids)))}
+    return case
+
+
+def case_eco_resets():
+    return case_eco_words("eco_resets")
+
+
 def main():
     os.makedirs(OUT, exist_ok=True)
-    for build in (case_frames, case_grid_edges, case_deep, case_window_full,
-                  case_backpressure, case_commits, case_grid_window, case_reset_core,
-                  case_reset_ctl, case_reset_both, case_workload, case_collision):
-        build().write()
+    builds = (case_frames, case_grid_edges, case_deep, case_window_full,
+              case_backpressure, case_commits, case_grid_window, case_reset_core,
+              case_reset_ctl, case_reset_both, case_workload, case_collision,
+              case_eco_words, case_eco_resets)
+    wanted = sys.argv[1:]
+    for build in builds:
+        if not wanted or build.__name__[len("case_"):] in wanted:
+            build().write()
 
 
 if __name__ == "__main__":
