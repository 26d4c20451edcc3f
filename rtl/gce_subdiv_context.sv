// ============================================================================
// gce_subdiv_context.sv: one segment context with its entry list
// ============================================================================

module gce_subdiv_context
  import gce_pkg::*;
#(
  parameter int FRAME_W = 6
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Open
  input  logic                 alloc,
  input  logic [2*SRC_W-1:0]   alloc_source_start,
  input  logic [2*SRC_W+1:0]   alloc_source_diff,
  input  logic                 alloc_first,
  input  logic                 alloc_last,
  input  logic                 alloc_draw,
  input  logic [FRAME_W-1:0]   alloc_frame,
  input  logic                 alloc_started,
  input  logic                 alloc_set,
  input  logic                 alloc_start_valid,
  input  logic [2*CODE_W-1:0]  alloc_start_point,
  input  logic [CTX_W-1:0]     alloc_pred,

  // Issue and emission strobes
  input  logic                 pick,
  input  logic                 pop,

  // Registered decision broadcast
  input  logic                 dec_hit,
  input  logic                 dec_vertex,
  input  logic [CTX_W-1:0]     dec_ctx,
  input  logic                 dec_test,
  input  logic                 dec_fail,
  input  logic [POS_W-1:0]     dec_mid_pos,
  input  logic [POS_W-1:0]     dec_right_pos,
  input  logic                 dec_half,
  input  logic [2*CODE_W-1:0]  dec_point,

  // Frame start broadcast
  input  logic                 frame_start,
  input  logic [FRAME_W-1:0]   frame_start_id,
  input  logic                 frame_start_set,

  // State for the pick and the emission
  output logic                 open,
  output logic                 ready,
  output logic                 work_second,
  output logic                 work_vertex,
  output logic                 touched,
  output logic                 head_accepted,
  output logic                 second_accepted,
  output logic                 head_vertex,

  // Frame
  output logic [FRAME_W-1:0]   frame,
  output logic                 started,
  output logic                 set,
  output logic                 first,
  output logic                 last,
  output logic                 draw,

  // Context read
  output logic [2*SRC_W-1:0]   source_start,
  output logic [2*SRC_W+1:0]   source_diff,
  output logic [POS_W-1:0]     start_pos,
  output logic [2*CODE_W-1:0]  start_point,
  output logic [POS_W-1:0]     head_pos,
  output logic [POS_W-1:0]     second_pos,
  output logic [2*CODE_W-1:0]  head_point,
  output logic [2*CODE_W-1:0]  second_point
);

  localparam int LIST_N = 10;
  localparam int SLOT_W = 4;

  // Entry states
  localparam logic [1:0] WAIT = 2'd0;
  localparam logic [1:0] PEND = 2'd1;
  localparam logic [1:0] FLY  = 2'd2;
  localparam logic [1:0] ACC  = 2'd3;

  // ==========================================================================
  // Storage
  // ==========================================================================

  // The list holds positions, states and slot numbers only. Corrected points
  // stay in fixed slots: slot 0 belongs to the vertex, slots 1 to 9 to
  // midpoints.
  logic [LIST_N-1:0]    valid_q;
  logic [1:0]           state_q [LIST_N];
  logic [POS_W-1:0]     pos_q   [LIST_N];
  logic [SLOT_W-1:0]    slot_q  [LIST_N];
  logic [2*CODE_W-1:0]  point_q [LIST_N];
  logic [2*CODE_W-1:0]  head_point_q;
  logic [LIST_N-1:1]    free_q;

  logic                 open_q;
  logic                 first_q;
  logic                 last_q;
  logic                 draw_q;
  logic [FRAME_W-1:0]   frame_q;
  logic [CTX_W-1:0]     pred_q;
  logic [2*SRC_W-1:0]   source_start_q;
  logic [2*SRC_W+1:0]   source_diff_q;
  logic                 start_valid_q;
  logic [2*CODE_W-1:0]  start_point_q;
  logic [POS_W-1:0]     start_pos_q;
  logic                 started_q;
  logic                 set_q;
  logic                 ready_q;
  logic                 work_second_q;
  logic                 work_vertex_q;
  logic                 touched_q;

  // ==========================================================================
  // Decision
  // ==========================================================================

  logic                 forward;
  logic                 split;
  logic                 pass;
  logic                 store;
  logic [LIST_N-1:0]    match;
  logic [LIST_N-1:0]    after_match;
  logic [LIST_N-1:0]    far_match;
  logic [LIST_N-1:0]    match_right;
  logic [1:0]           half_state;
  logic [1:0]           dec_state;

  assign forward    = open_q & dec_vertex & !start_valid_q & (dec_ctx == pred_q);
  assign split      = dec_hit & dec_test & dec_fail;
  assign pass       = dec_hit & dec_test & !dec_fail;
  assign store      = dec_hit & !dec_test;
  assign half_state = dec_half ? ACC : PEND;
  assign dec_state  = split ? half_state : (draw_q ? PEND : ACC);

  always_comb begin
    for (int i = 0; i < LIST_N; i++) begin
      match[i] = valid_q[i] & (pos_q[i] == dec_right_pos);
    end
  end

  always_comb begin
    for (int i = 0; i < LIST_N; i++) begin
      after_match[i] = 1'b0;
      far_match[i]   = 1'b0;
      for (int j = 0; j < i; j++) begin
        after_match[i] = after_match[i] | match[j];
      end
      for (int j = i + 2; j < LIST_N; j++) begin
        far_match[i] = far_match[i] | match[j];
      end
      match_right[i] = (i < LIST_N - 1) ? match[(i + 1) % LIST_N] : 1'b0;
    end
  end

  // Free midpoint slot, lowest first
  logic [LIST_N-1:1]    new_slot;
  logic [SLOT_W-1:0]    new_slot_index;

  always_comb begin
    new_slot       = '0;
    new_slot_index = '0;
    for (int s = LIST_N - 1; s >= 1; s--) begin
      if (free_q[s]) begin
        new_slot       = '0;
        new_slot[s]    = 1'b1;
        new_slot_index = SLOT_W'(s);
      end
    end
  end

  // ==========================================================================
  // List moves
  // ==========================================================================

  // An entry takes the decision, its left or right neighbour, or holds. A pop
  // and a split can meet in one cycle, and the midpoint then lands one place
  // further left.
  logic [LIST_N-1:0]    take_new;
  logic [LIST_N-1:0]    take_dec;
  logic [LIST_N-1:0]    take_left;
  logic [LIST_N-1:0]    take_right;
  logic [LIST_N-1:0]    take_hold;
  logic [LIST_N-1:0]    move;
  logic [1:0]           state_mod [LIST_N];
  logic [LIST_N-1:0]    valid_d;
  logic [1:0]           state_d   [LIST_N];

  always_comb begin
    for (int i = 0; i < LIST_N; i++) begin
      if (split && match[i]) begin
        state_mod[i] = half_state;
      end else if (pass && match[i]) begin
        state_mod[i] = ACC;
      end else if (pick && (int'(work_second_q) == i)) begin
        state_mod[i] = FLY;
      end else begin
        state_mod[i] = state_q[i];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < LIST_N; i++) begin
      take_new[i]   = split & (pop ? match_right[i] : match[i]);
      take_dec[i]   = (store & match[i]) | take_new[i];
      take_left[i]  = split & !pop & after_match[i];
      take_right[i] = pop & (!split | far_match[i]);
      take_hold[i]  = !(take_dec[i] | take_left[i] | take_right[i]);
      move[i]       = take_new[i] | take_left[i] | take_right[i];
    end
  end

  always_comb begin
    for (int i = 0; i < LIST_N; i++) begin
      valid_d[i] = take_dec[i]
                 | (take_hold[i] & valid_q[i])
                 | (take_left[i] & ((i > 0) ? valid_q[(i + LIST_N - 1) % LIST_N] : 1'b0))
                 | (take_right[i] & ((i < LIST_N - 1) ? valid_q[(i + 1) % LIST_N] : 1'b0));
      state_d[i] = ({2{take_dec[i]}} & dec_state)
                 | ({2{take_hold[i]}} & state_mod[i])
                 | ({2{take_left[i] && i > 0}} & state_mod[(i + LIST_N - 1) % LIST_N])
                 | ({2{take_right[i] && i < LIST_N - 1}} & state_mod[(i + 1) % LIST_N]);
    end
  end

  // ==========================================================================
  // Registers on the context clock
  // ==========================================================================

  logic write_enable;
  logic context_clk;
  logic open_clk;
  logic start_clk;
  logic head_clk;
  logic head_enable;

  assign write_enable = alloc | pick | pop | dec_hit;

  gce_clock_gate u_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (context_clk)
  );

  // Segment fields change only when the context opens, so they get a gate of
  // their own and need no hold path.
  gce_clock_gate u_open_gate (
    .clk         (clk),
    .enable      (alloc),
    .test_enable (scan_en),
    .gated_clk   (open_clk)
  );

  always_ff @(posedge open_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_q        <= 1'b0;
      last_q         <= 1'b0;
      draw_q         <= 1'b0;
      frame_q        <= '0;
      pred_q         <= '0;
      source_start_q <= '0;
      source_diff_q  <= '0;
    end else begin
      first_q        <= alloc_first;
      last_q         <= alloc_last;
      draw_q         <= alloc_draw;
      frame_q        <= alloc_frame;
      pred_q         <= alloc_pred;
      source_start_q <= alloc_source_start;
      source_diff_q  <= alloc_source_diff;
    end
  end

  always_ff @(posedge context_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
      free_q  <= '1;
      for (int i = 0; i < LIST_N; i++) begin
        state_q[i] <= WAIT;
      end
    end else if (alloc) begin
      valid_q <= LIST_N'(1);
      free_q  <= '1;
      for (int i = 0; i < LIST_N; i++) begin
        state_q[i] <= WAIT;
      end
    end else begin
      valid_q <= valid_d;
      free_q  <= (free_q & ~(split ? new_slot : '0))
               | ((pop && slot_q[0] != '0) ? (LIST_N - 1)'(1 << (slot_q[0] - 1)) : '0);
      for (int i = 0; i < LIST_N; i++) begin
        state_q[i] <= state_d[i];
      end
    end
  end

  // Positions and slot numbers, one gate per list place so that they need no
  // hold path
  for (genvar i = 0; i < LIST_N; i++) begin : g_place
    logic              place_clk;
    logic              place_enable;
    logic [POS_W-1:0]  place_pos_q;
    logic [SLOT_W-1:0] place_slot_q;

    assign place_enable = ((i == 0) & alloc) | move[i];

    gce_clock_gate u_place_gate (
      .clk         (clk),
      .enable      (place_enable),
      .test_enable (scan_en),
      .gated_clk   (place_clk)
    );

    always_ff @(posedge place_clk or negedge rst_n) begin
      if (!rst_n) begin
        place_pos_q  <= '0;
        place_slot_q <= '0;
      end else begin
        place_pos_q  <= ({POS_W{take_new[i]}} & dec_mid_pos)
                      | ({POS_W{take_left[i] && i > 0}} & pos_q[(i + LIST_N - 1) % LIST_N])
                      | ({POS_W{take_right[i] && i < LIST_N - 1}} & pos_q[(i + 1) % LIST_N])
                      | ({POS_W{alloc && i == 0}} & POS_W'(256));
        place_slot_q <= ({SLOT_W{take_new[i]}} & new_slot_index)
                      | ({SLOT_W{take_left[i] && i > 0}} & slot_q[(i + LIST_N - 1) % LIST_N])
                      | ({SLOT_W{take_right[i] && i < LIST_N - 1}} & slot_q[(i + 1) % LIST_N]);
      end
    end

    assign pos_q[i]  = place_pos_q;
    assign slot_q[i] = place_slot_q;
  end

  // Point slots, written once straight from the decision bus
  for (genvar s = 0; s < LIST_N; s++) begin : g_slot
    logic                slot_clk;
    logic                slot_enable;
    logic [2*CODE_W-1:0] slot_point_q;

    if (s == 0) begin : g_vertex
      assign slot_enable = store;
    end else begin : g_mid
      assign slot_enable = split & new_slot[s];
    end

    gce_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_enable),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_point_q <= '0;
      end else begin
        slot_point_q <= dec_point;
      end
    end

    assign point_q[s] = slot_point_q;
  end

  // Head point copy, so that the head needs no slot read
  assign head_enable = store | take_new[0] | pop;

  gce_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_enable),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_point_q <= '0;
    end else if (pop && !take_new[0]) begin
      head_point_q <= second_point;
    end else begin
      head_point_q <= dec_point;
    end
  end

  // Start point
  gce_clock_gate u_start_gate (
    .clk         (clk),
    .enable      (alloc | forward | pop),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_point_q <= '0;
    end else if (alloc) begin
      start_point_q <= alloc_start_point;
    end else if (pop) begin
      start_point_q <= head_point_q;
    end else begin
      start_point_q <= dec_point;
    end
  end

  always_ff @(posedge context_clk or negedge rst_n) begin
    if (!rst_n) begin
      open_q      <= 1'b0;
      start_pos_q <= '0;
    end else if (alloc) begin
      open_q      <= 1'b1;
      start_pos_q <= '0;
    end else if (pop) begin
      start_pos_q <= pos_q[0];
      if (pos_q[0][POS_W-1]) begin
        open_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_valid_q <= 1'b0;
    end else if (alloc) begin
      start_valid_q <= alloc_start_valid;
    end else if (forward) begin
      start_valid_q <= 1'b1;
    end
  end

  // ==========================================================================
  // Frame set
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started_q <= 1'b0;
      set_q     <= 1'b0;
    end else if (alloc) begin
      started_q <= alloc_started;
      set_q     <= alloc_set;
    end else if (frame_start && open_q && !started_q && (frame_q == frame_start_id)) begin
      started_q <= 1'b1;
      set_q     <= frame_start_set;
    end
  end

  // ==========================================================================
  // Ready
  // ==========================================================================

  // The flag is computed from registered state alone. Any write to the list
  // sets touched, which masks the flag for one cycle until it has been
  // recomputed.
  logic [3:0]       list_count;
  logic [3:0]       fly_count;
  logic [4:0]       room;
  logic [POS_W-1:0] head_span;
  logic [3:0]       head_term;
  logic             vertex_work;
  logic             head_test;
  logic             second_test;

  always_comb begin
    list_count = '0;
    fly_count  = '0;
    for (int i = 0; i < LIST_N; i++) begin
      list_count = list_count + 4'(valid_q[i]);
      fly_count  = fly_count + 4'(valid_q[i] & (state_q[i] == FLY));
    end
  end

  assign room      = 5'(list_count) + 5'(fly_count) + 5'd1;
  assign head_span = pos_q[0] - start_pos_q;

  always_comb begin
    head_term = '0;
    for (int b = 0; b < POS_W; b++) begin
      if (head_span[b]) begin
        head_term = 4'(b);
      end
    end
    if (state_q[0] == ACC) begin
      head_term = '0;
    end
  end

  assign vertex_work = valid_q[0] & (state_q[0] == WAIT);
  assign head_test   = valid_q[0] & (state_q[0] == PEND) & start_valid_q & (room <= 5'd10);
  assign second_test = valid_q[1] & (state_q[1] == PEND) & ((room + 5'(head_term)) <= 5'd10);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q       <= 1'b0;
      work_second_q <= 1'b0;
      work_vertex_q <= 1'b0;
      touched_q     <= 1'b0;
    end else begin
      ready_q       <= open_q & (vertex_work | head_test | second_test);
      work_second_q <= !(vertex_work | head_test);
      work_vertex_q <= vertex_work;
      touched_q     <= write_enable;
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  always_comb begin
    second_point = '0;
    for (int s = 0; s < LIST_N; s++) begin
      second_point = second_point | ({(2*CODE_W){slot_q[1] == SLOT_W'(s)}} & point_q[s]);
    end
  end

  assign head_point = head_point_q;

  assign open            = open_q;
  assign ready           = ready_q;
  assign work_second     = work_second_q;
  assign work_vertex     = work_vertex_q;
  assign touched         = touched_q;
  assign head_accepted   = open_q & valid_q[0] & (state_q[0] == ACC);
  assign second_accepted = valid_q[1] & (state_q[1] == ACC);
  assign head_vertex     = pos_q[0][POS_W-1];

  assign frame        = frame_q;
  assign started      = started_q;
  assign set          = set_q;
  assign first        = first_q;
  assign last         = last_q;
  assign draw         = draw_q;
  assign source_start = source_start_q;
  assign source_diff  = source_diff_q;
  assign start_pos    = start_pos_q;
  assign start_point  = start_point_q;
  assign head_pos     = pos_q[0];
  assign second_pos   = pos_q[1];

  // ==========================================================================
  // Checks
  // ==========================================================================

  list_room : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    split |-> !valid_q[LIST_N-1])
    else $error("gce_subdiv_context: split of a full list");

  decision_found : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    dec_hit |-> (match != '0))
    else $error("gce_subdiv_context: decision for a missing entry");

  slot_found : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    split |-> (free_q != '0))
    else $error("gce_subdiv_context: no free point slot");

endmodule
