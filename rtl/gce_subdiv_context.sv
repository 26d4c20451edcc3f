// ============================================================================
// gce_subdiv_context.sv: one segment context with its entry list
// ============================================================================

module gce_subdiv_context
  import gce_pkg::*;
#(
  parameter logic [CTX_W-1:0] INDEX   = '0,
  parameter int               FRAME_W = 6
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Open
  input  logic                 alloc,
  input  logic [2*SRC_W-1:0]   alloc_source_start,
  input  logic [2*SRC_W-1:0]   alloc_source_end,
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

  // Decision broadcast
  input  logic                 dec_valid,
  input  logic [CTX_W-1:0]     dec_ctx,
  input  logic [POS_W-1:0]     dec_pos,
  input  logic                 dec_test,
  input  logic                 dec_fail,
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
  output logic                 head_split,

  // Frame
  output logic [FRAME_W-1:0]   frame,
  output logic                 started,
  output logic                 set,
  output logic                 first,
  output logic                 last,
  output logic                 draw,

  // Context read
  output logic [2*SRC_W-1:0]   source_start,
  output logic [2*SRC_W-1:0]   source_end,
  output logic [POS_W-1:0]     start_pos,
  output logic [2*CODE_W-1:0]  start_point,
  output logic [POS_W-1:0]     entry_pos   [3],
  output logic [2*CODE_W-1:0]  entry_point [3]
);

  localparam int LIST_N = 10;

  // Entry states
  localparam logic [1:0] WAIT = 2'd0;
  localparam logic [1:0] PEND = 2'd1;
  localparam logic [1:0] FLY  = 2'd2;
  localparam logic [1:0] ACC  = 2'd3;

  typedef struct packed {
    logic                valid;
    logic [1:0]          state;
    logic [POS_W-1:0]    pos;
    logic [2*CODE_W-1:0] point;
  } entry_t;

  // ==========================================================================
  // Storage
  // ==========================================================================

  entry_t               list_q [LIST_N];
  logic                 open_q;
  logic                 first_q;
  logic                 last_q;
  logic                 draw_q;
  logic [FRAME_W-1:0]   frame_q;
  logic [CTX_W-1:0]     pred_q;
  logic [2*SRC_W-1:0]   source_start_q;
  logic [2*SRC_W-1:0]   source_end_q;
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

  logic                 hit;
  logic                 forward;
  logic [LIST_N-1:0]    match;
  logic [LIST_N-1:0]    after_match;
  logic                 split;
  logic [POS_W-1:0]     left_pos;
  logic [POS_W:0]       pos_sum;
  logic [POS_W-1:0]     mid_pos;
  logic                 half_unit;
  logic [1:0]           half_state;

  assign hit     = open_q & dec_valid & (dec_ctx == INDEX);
  assign forward = open_q & dec_valid & !dec_test & !start_valid_q & (dec_ctx == pred_q);
  assign split   = hit & dec_test & dec_fail;

  always_comb begin
    for (int i = 0; i < LIST_N; i++) begin
      match[i] = list_q[i].valid & (list_q[i].pos == dec_pos);
    end
  end

  always_comb begin
    for (int i = 0; i < LIST_N; i++) begin
      after_match[i] = 1'b0;
      for (int j = 0; j < i; j++) begin
        after_match[i] = after_match[i] | match[j];
      end
    end
  end

  // Left end of the split sub-segment
  always_comb begin
    left_pos = match[0] ? start_pos_q : '0;
    for (int i = 1; i < LIST_N; i++) begin
      if (match[i]) begin
        left_pos = list_q[i-1].pos;
      end
    end
  end

  assign pos_sum    = {1'b0, left_pos} + {1'b0, dec_pos};
  assign mid_pos    = pos_sum[POS_W:1];
  assign half_unit  = (dec_pos - mid_pos) == POS_W'(1);
  assign half_state = half_unit ? ACC : PEND;

  // ==========================================================================
  // Entry sources
  // ==========================================================================

  // Every entry takes one of four sources: itself, a neighbour or the
  // decision. A pop and a split can meet in one cycle, and the midpoint then
  // lands one place further left.
  logic                 pass;
  logic                 store;
  logic [LIST_N-1:0]    match_right;
  logic [LIST_N-1:0]    far_match;
  logic [LIST_N-1:0]    take_dec;
  logic [LIST_N-1:0]    take_left;
  logic [LIST_N-1:0]    take_right;
  logic [LIST_N-1:0]    take_hold;
  logic [1:0]           state_mod   [LIST_N];
  logic [1:0]           state_left  [LIST_N];
  logic [1:0]           state_right [LIST_N];
  entry_t               list_left   [LIST_N];
  entry_t               list_right  [LIST_N];
  logic [1:0]           dec_state;
  logic [POS_W-1:0]     dec_entry_pos;
  logic                 mark_index;
  entry_t               list_d [LIST_N];

  assign pass          = hit & dec_test & !dec_fail;
  assign store         = hit & !dec_test;
  assign head_split    = split & match[0];
  assign mark_index    = work_second_q;
  assign dec_state     = split ? half_state : (draw_q ? PEND : ACC);
  assign dec_entry_pos = split ? mid_pos : POS_W'(256);

  always_comb begin
    for (int i = 0; i < LIST_N; i++) begin
      far_match[i] = 1'b0;
      for (int j = i + 2; j < LIST_N; j++) begin
        far_match[i] = far_match[i] | match[j];
      end
    end
  end

  // States in place, by their index before this cycle
  always_comb begin
    for (int i = 0; i < LIST_N; i++) begin
      if (split && match[i]) begin
        state_mod[i] = half_state;
      end else if (pass && match[i]) begin
        state_mod[i] = ACC;
      end else if (pick && (int'(mark_index) == i)) begin
        state_mod[i] = FLY;
      end else begin
        state_mod[i] = list_q[i].state;
      end
    end
  end

  always_comb begin
    list_left[0]       = '0;
    state_left[0]      = WAIT;
    list_right[LIST_N-1]  = '0;
    state_right[LIST_N-1] = WAIT;
    match_right[LIST_N-1] = 1'b0;
    for (int i = 1; i < LIST_N; i++) begin
      list_left[i]      = list_q[i-1];
      state_left[i]     = state_mod[i-1];
      list_right[i-1]   = list_q[i];
      state_right[i-1]  = state_mod[i];
      match_right[i-1]  = match[i];
    end
  end

  always_comb begin
    for (int i = 0; i < LIST_N; i++) begin
      take_dec[i]   = (store & match[i]) | (split & (pop ? match_right[i] : match[i]));
      take_left[i]  = split & !pop & after_match[i];
      take_right[i] = pop & (!split | far_match[i]);
      take_hold[i]  = !(take_dec[i] | take_left[i] | take_right[i]);
    end
  end

  always_comb begin
    for (int i = 0; i < LIST_N; i++) begin
      list_d[i].valid = take_dec[i]
                      | (take_left[i]  & list_left[i].valid)
                      | (take_right[i] & list_right[i].valid)
                      | (take_hold[i]  & list_q[i].valid);
      list_d[i].state = ({2{take_dec[i]}}   & dec_state)
                      | ({2{take_left[i]}}  & state_left[i])
                      | ({2{take_right[i]}} & state_right[i])
                      | ({2{take_hold[i]}}  & state_mod[i]);
      list_d[i].pos   = ({POS_W{take_dec[i]}}   & dec_entry_pos)
                      | ({POS_W{take_left[i]}}  & list_left[i].pos)
                      | ({POS_W{take_right[i]}} & list_right[i].pos)
                      | ({POS_W{take_hold[i]}}  & list_q[i].pos);
      list_d[i].point = ({(2*CODE_W){take_dec[i]}}   & dec_point)
                      | ({(2*CODE_W){take_left[i]}}  & list_left[i].point)
                      | ({(2*CODE_W){take_right[i]}} & list_right[i].point)
                      | ({(2*CODE_W){take_hold[i]}}  & list_q[i].point);
    end
  end

  // ==========================================================================
  // Registers on the context clock
  // ==========================================================================

  logic write_enable;
  logic context_clk;
  logic open_clk;

  assign write_enable = alloc | pick | pop | hit | forward;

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
      source_end_q   <= '0;
    end else begin
      first_q        <= alloc_first;
      last_q         <= alloc_last;
      draw_q         <= alloc_draw;
      frame_q        <= alloc_frame;
      pred_q         <= alloc_pred;
      source_start_q <= alloc_source_start;
      source_end_q   <= alloc_source_end;
    end
  end

  // Point fields need no clearing on open: only valid entries are read.
  always_ff @(posedge context_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < LIST_N; i++) begin
        list_q[i] <= '0;
      end
    end else begin
      for (int i = 0; i < LIST_N; i++) begin
        list_q[i].point <= list_d[i].point;
        if (alloc) begin
          list_q[i].valid <= (i == 0);
          list_q[i].state <= WAIT;
          list_q[i].pos   <= POS_W'(256);
        end else begin
          list_q[i].valid <= list_d[i].valid;
          list_q[i].state <= list_d[i].state;
          list_q[i].pos   <= list_d[i].pos;
        end
      end
    end
  end

  always_ff @(posedge context_clk or negedge rst_n) begin
    if (!rst_n) begin
      open_q        <= 1'b0;
      start_valid_q <= 1'b0;
      start_point_q <= '0;
      start_pos_q   <= '0;
    end else if (alloc) begin
      open_q        <= 1'b1;
      start_valid_q <= alloc_start_valid;
      start_point_q <= alloc_start_point;
      start_pos_q   <= '0;
    end else begin
      if (forward) begin
        start_valid_q <= 1'b1;
        start_point_q <= dec_point;
      end
      if (pop) begin
        start_point_q <= list_q[0].point;
        start_pos_q   <= list_q[0].pos;
        if (list_q[0].pos == POS_W'(256)) begin
          open_q <= 1'b0;
        end
      end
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

  // The flag is computed from the list after this cycle's decision. A pick,
  // pop or open in the same cycle sets touched instead, which masks the
  // flag for one cycle until it has been recomputed.
  logic [3:0]  list_count;
  logic [3:0]  fly_count;
  logic [4:0]  room;
  logic [POS_W-1:0] head_span;
  logic [3:0]  head_term;
  logic        start_valid_dec;
  logic        vertex_work;
  logic        head_test;
  logic        second_test;

  assign start_valid_dec = start_valid_q | forward;

  logic [1:0]       head_state_dec;
  logic [POS_W-1:0] head_pos_dec;
  logic             second_valid_dec;
  logic [1:0]       second_state_dec;

  // List counts before the decision, then corrected for it
  always_comb begin
    list_count = '0;
    fly_count  = '0;
    for (int i = 0; i < LIST_N; i++) begin
      list_count = list_count + 4'(list_q[i].valid);
      fly_count  = fly_count + 4'(list_q[i].valid & (list_q[i].state == FLY));
    end
  end

  // The first two entries as the decision leaves them
  always_comb begin
    head_state_dec   = list_q[0].state;
    head_pos_dec     = list_q[0].pos;
    second_valid_dec = list_q[1].valid;
    second_state_dec = list_q[1].state;
    if (match[0]) begin
      head_state_dec = store ? dec_state : (split ? half_state : (pass ? ACC : list_q[0].state));
    end
    if (split && match[0]) begin
      head_pos_dec     = mid_pos;
      second_valid_dec = 1'b1;
      second_state_dec = half_state;
    end else if (match[1]) begin
      second_state_dec = split ? half_state : (pass ? ACC : list_q[1].state);
    end
  end

  assign room      = 5'(list_count) + 5'(split) + 5'(fly_count) - 5'(hit) + 5'd1;
  assign head_span = head_pos_dec - start_pos_q;

  always_comb begin
    head_term = '0;
    for (int b = 0; b < POS_W; b++) begin
      if (head_span[b]) begin
        head_term = 4'(b);
      end
    end
    if (head_state_dec == ACC) begin
      head_term = '0;
    end
  end

  assign vertex_work = list_q[0].valid & (head_state_dec == WAIT);
  assign head_test   = list_q[0].valid & (head_state_dec == PEND) & start_valid_dec
                     & (room <= 5'd10);
  assign second_test = second_valid_dec & (second_state_dec == PEND)
                     & ((room + 5'(head_term)) <= 5'd10);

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
      touched_q     <= alloc | pick | pop;
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign open            = open_q;
  assign ready           = ready_q;
  assign work_second     = work_second_q;
  assign work_vertex     = work_vertex_q;
  assign touched         = touched_q;
  assign head_accepted   = open_q & list_q[0].valid & (list_q[0].state == ACC);
  assign second_accepted = list_q[1].valid & (list_q[1].state == ACC);
  assign head_vertex     = list_q[0].pos == POS_W'(256);

  assign frame        = frame_q;
  assign started      = started_q;
  assign set          = set_q;
  assign first        = first_q;
  assign last         = last_q;
  assign draw         = draw_q;
  assign source_start = source_start_q;
  assign source_end   = source_end_q;
  assign start_pos    = start_pos_q;
  assign start_point  = start_point_q;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      entry_pos[i]   = list_q[i].pos;
      entry_point[i] = list_q[i].point;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  list_room : assert property (@(posedge clk) disable iff (!rst_n)
    split |-> !list_q[LIST_N-1].valid)
    else $error("gce_subdiv_context: split of a full list");

  decision_found : assert property (@(posedge clk) disable iff (!rst_n)
    hit |-> (match != '0))
    else $error("gce_subdiv_context: decision for a missing entry");

endmodule
