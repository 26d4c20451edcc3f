// ============================================================================
// gce_subdiv.sv: segment contexts, issue, decision and emission
// ============================================================================

module gce_subdiv
  import gce_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // Vertices
  input  logic                vert_valid,
  input  logic [VTX_W-1:0]    vert_data,
  output logic                vert_ready,

  // Issue
  output logic                iss_valid,
  output logic [SRC_W-1:0]    iss_x,
  output logic [SRC_W-1:0]    iss_y,
  output logic                iss_set,
  output logic [SIDE_W-1:0]   iss_side,

  // Decision
  input  logic                dec_valid,
  input  logic [SIDE_W-1:0]   dec_side,
  input  logic                dec_fail,
  input  logic [CODE_W-1:0]   dec_x,
  input  logic [CODE_W-1:0]   dec_y,

  // Emission
  output logic                alloc_valid,
  output logic [CTX_W-1:0]    alloc_ctx,
  output logic                emit_valid,
  output logic [CTX_W-1:0]    emit_ctx,
  output logic [POINT_W-1:0]  emit_point,
  output logic                emit_close,
  input  logic                emit_ready,

  // Frame control
  input  logic                newest_set,
  input  logic                commit_pending,
  input  logic                window_req,
  output logic [1:0]          set_in_use,
  output logic                drained,
  output logic                issue_pulse,
  output logic                idle
);

  localparam int FRAME_W   = 6;
  localparam int ISSUE_GAP = (4 / LANES) - 1;
  localparam int AGE_N     = CTX_N * (CTX_N - 1) / 2;

  // ==========================================================================
  // Context array
  // ==========================================================================

  logic [CTX_N-1:0]    ctx_alloc;
  logic [CTX_N-1:0]    ctx_pick;
  logic [CTX_N-1:0]    ctx_pop;
  logic [CTX_N-1:0]    ctx_open;
  logic [CTX_N-1:0]    ctx_ready;
  logic [CTX_N-1:0]    ctx_work_second;
  logic [CTX_N-1:0]    ctx_work_vertex;
  logic [CTX_N-1:0]    ctx_touched;
  logic [CTX_N-1:0]    ctx_head_accepted;
  logic [CTX_N-1:0]    ctx_second_accepted;
  logic [CTX_N-1:0]    ctx_head_vertex;
  logic [CTX_N-1:0]    ctx_started;
  logic [CTX_N-1:0]    ctx_set;
  logic [CTX_N-1:0]    ctx_first;
  logic [CTX_N-1:0]    ctx_last;
  logic [CTX_N-1:0]    ctx_draw;
  logic [FRAME_W-1:0]  ctx_frame        [CTX_N];
  logic [2*SRC_W-1:0]  ctx_source_start [CTX_N];
  logic [2*SRC_W+1:0]  ctx_source_diff  [CTX_N];
  logic [POS_W-1:0]    ctx_start_pos    [CTX_N];
  logic [2*CODE_W-1:0] ctx_start_point  [CTX_N];
  logic [POS_W-1:0]    ctx_head_pos     [CTX_N];
  logic [POS_W-1:0]    ctx_second_pos   [CTX_N];
  logic [2*CODE_W-1:0] ctx_head_point   [CTX_N];
  logic [2*CODE_W-1:0] ctx_second_point [CTX_N];

  // Allocation data
  logic [2*SRC_W-1:0]  alloc_source_start;
  logic [2*SRC_W+1:0]  alloc_source_diff;
  logic                alloc_first;
  logic                alloc_last;
  logic                alloc_draw;
  logic [FRAME_W-1:0]  alloc_frame;
  logic                alloc_started;
  logic                alloc_set;
  logic                alloc_start_valid;
  logic [2*CODE_W-1:0] alloc_start_point;
  logic [CTX_W-1:0]    alloc_pred;

  // ==========================================================================
  // Decision register
  // ==========================================================================

  // The decision is registered before any context sees it. A test's tag
  // holds its midpoint position, whose lowest set bit gives the half span,
  // so the right end is found here once for every context.
  logic [POS_W-1:0]    dec_tag_pos;
  logic [POS_W-1:0]    dec_low_bit;
  logic                dec_clk;
  logic                dec_vertex_q;
  logic [CTX_N-1:0]    dec_hit_q;
  logic [CTX_W-1:0]    dec_ctx_q;
  logic                dec_test_q;
  logic                dec_fail_q;
  logic [POS_W-1:0]    dec_mid_pos_q;
  logic [POS_W-1:0]    dec_right_pos_q;
  logic [2*CODE_W-1:0] dec_point_q;

  assign dec_tag_pos = dec_side[SIDE_TAG_LSB +: POS_W];
  assign dec_low_bit = dec_tag_pos & (~dec_tag_pos + POS_W'(1));

  gce_clock_gate u_dec_gate (
    .clk         (clk),
    .enable      (dec_valid),
    .test_enable (scan_en),
    .gated_clk   (dec_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_vertex_q <= 1'b0;
      dec_hit_q    <= '0;
    end else begin
      dec_vertex_q <= dec_valid & !dec_side[SIDE_TEST];
      for (int c = 0; c < CTX_N; c++) begin
        dec_hit_q[c] <= dec_valid & (dec_side[SIDE_TAG_LSB + POS_W +: CTX_W] == CTX_W'(c));
      end
    end
  end

  always_ff @(posedge dec_clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_ctx_q       <= '0;
      dec_test_q      <= 1'b0;
      dec_fail_q      <= 1'b0;
      dec_mid_pos_q   <= '0;
      dec_right_pos_q <= '0;
      dec_point_q     <= '0;
    end else begin
      dec_ctx_q       <= dec_side[SIDE_TAG_LSB + POS_W +: CTX_W];
      dec_test_q      <= dec_side[SIDE_TEST];
      dec_fail_q      <= dec_fail;
      dec_mid_pos_q   <= dec_tag_pos;
      dec_right_pos_q <= dec_side[SIDE_TEST] ? dec_tag_pos + dec_low_bit : POS_W'(256);
      dec_point_q     <= {dec_y, dec_x};
    end
  end

  // Frame start
  logic                frame_start;
  logic [FRAME_W-1:0]  next_start_q;

  for (genvar c = 0; c < CTX_N; c++) begin : g_ctx
    gce_subdiv_context #(
      .FRAME_W (FRAME_W)
    ) u_context (
      .clk                (clk),
      .rst_n              (rst_n),
      .scan_en            (scan_en),
      .alloc              (ctx_alloc[c]),
      .alloc_source_start (alloc_source_start),
      .alloc_source_diff  (alloc_source_diff),
      .alloc_first        (alloc_first),
      .alloc_last         (alloc_last),
      .alloc_draw         (alloc_draw),
      .alloc_frame        (alloc_frame),
      .alloc_started      (alloc_started),
      .alloc_set          (alloc_set),
      .alloc_start_valid  (alloc_start_valid),
      .alloc_start_point  (alloc_start_point),
      .alloc_pred         (alloc_pred),
      .pick               (ctx_pick[c]),
      .pop                (ctx_pop[c]),
      .dec_hit            (dec_hit_q[c]),
      .dec_vertex         (dec_vertex_q),
      .dec_ctx            (dec_ctx_q),
      .dec_test           (dec_test_q),
      .dec_fail           (dec_fail_q),
      .dec_mid_pos        (dec_mid_pos_q),
      .dec_right_pos      (dec_right_pos_q),
      .dec_half           (dec_mid_pos_q[0]),
      .dec_point          (dec_point_q),
      .frame_start        (frame_start),
      .frame_start_id     (next_start_q),
      .frame_start_set    (newest_set),
      .open               (ctx_open[c]),
      .ready              (ctx_ready[c]),
      .work_second        (ctx_work_second[c]),
      .work_vertex        (ctx_work_vertex[c]),
      .touched            (ctx_touched[c]),
      .head_accepted      (ctx_head_accepted[c]),
      .second_accepted    (ctx_second_accepted[c]),
      .head_vertex        (ctx_head_vertex[c]),
      .frame              (ctx_frame[c]),
      .started            (ctx_started[c]),
      .set                (ctx_set[c]),
      .first              (ctx_first[c]),
      .last               (ctx_last[c]),
      .draw               (ctx_draw[c]),
      .source_start       (ctx_source_start[c]),
      .source_diff        (ctx_source_diff[c]),
      .start_pos          (ctx_start_pos[c]),
      .start_point        (ctx_start_point[c]),
      .head_pos           (ctx_head_pos[c]),
      .second_pos         (ctx_second_pos[c]),
      .head_point         (ctx_head_point[c]),
      .second_point       (ctx_second_point[c])
    );
  end

  // ==========================================================================
  // Age matrix
  // ==========================================================================

  // Only pairs i < j are stored (bit set: i is older than j).
  function automatic int age_index(int i, int j);
    return i * CTX_N - (i * (i + 1)) / 2 + (j - i - 1);
  endfunction

  logic [AGE_N-1:0]    age_q;
  logic [CTX_N-1:0]    older [CTX_N];
  logic                age_clk;
  logic                alloc_now;
  logic [CTX_W-1:0]    alloc_index;

  // older[i][j]: context j is older than context i
  always_comb begin
    for (int i = 0; i < CTX_N; i++) begin
      for (int j = 0; j < CTX_N; j++) begin
        if (j < i) begin
          older[i][j] = age_q[age_index(j, i)];
        end else if (j > i) begin
          older[i][j] = !age_q[age_index(i, j)];
        end else begin
          older[i][j] = 1'b0;
        end
      end
    end
  end

  gce_clock_gate u_age_gate (
    .clk         (clk),
    .enable      (alloc_now),
    .test_enable (scan_en),
    .gated_clk   (age_clk)
  );

  always_ff @(posedge age_clk or negedge rst_n) begin
    if (!rst_n) begin
      age_q <= '0;
    end else begin
      for (int i = 0; i < CTX_N; i++) begin
        for (int j = i + 1; j < CTX_N; j++) begin
          if (CTX_W'(j) == alloc_index) begin
            age_q[age_index(i, j)] <= 1'b1;
          end else if (CTX_W'(i) == alloc_index) begin
            age_q[age_index(i, j)] <= 1'b0;
          end
        end
      end
    end
  end

  function automatic logic [CTX_N-1:0] oldest_of(logic [CTX_N-1:0] candidates,
                                                 logic [CTX_N-1:0] older_rows [CTX_N]);
    logic [CTX_N-1:0] grant;
    for (int i = 0; i < CTX_N; i++) begin
      grant[i] = candidates[i] & !(|(candidates & older_rows[i]));
    end
    return grant;
  endfunction

  function automatic logic [CTX_W-1:0] encode(logic [CTX_N-1:0] onehot);
    logic [CTX_W-1:0] index;
    index = '0;
    for (int i = 0; i < CTX_N; i++) begin
      index = index | (onehot[i] ? CTX_W'(i) : '0);
    end
    return index;
  endfunction

  // ==========================================================================
  // Allocation
  // ==========================================================================

  logic                in_frame_q;
  logic [FRAME_W-1:0]  current_frame_q;
  logic                current_started_q;
  logic                current_set_q;
  logic [2*SRC_W-1:0]  previous_vertex_q;
  logic [CTX_W-1:0]    previous_ctx_q;
  logic                previous_done_q;
  logic [2*CODE_W-1:0] previous_point_q;
  logic                previous_done_now;
  logic                current_start_now;
  logic                vert_last;
  logic                vert_draw;
  logic [2*SRC_W-1:0]  vert_point;

  assign vert_point = vert_data[2*SRC_W-1:0];
  assign vert_draw  = vert_data[2*SRC_W];
  assign vert_last  = vert_data[2*SRC_W+1];

  assign vert_ready = !(&ctx_open);
  assign alloc_now  = vert_valid & vert_ready;

  always_comb begin
    alloc_index = '0;
    for (int i = CTX_N - 1; i >= 0; i--) begin
      if (!ctx_open[i]) begin
        alloc_index = CTX_W'(i);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < CTX_N; i++) begin
      ctx_alloc[i] = alloc_now & (alloc_index == CTX_W'(i));
    end
  end

  // The previous vertex may be corrected in this very cycle.
  assign previous_done_now = dec_vertex_q & (dec_ctx_q == previous_ctx_q);
  assign current_start_now = frame_start & (next_start_q == current_frame_q);

  assign alloc_first        = !in_frame_q;
  assign alloc_last         = vert_last;
  assign alloc_draw         = vert_draw & in_frame_q;
  assign alloc_frame        = current_frame_q;
  assign alloc_started      = current_started_q | current_start_now;
  assign alloc_set          = current_started_q ? current_set_q : newest_set;
  assign alloc_source_start = in_frame_q ? previous_vertex_q : vert_point;

  // The segment is kept as its start and its difference, which the midpoint
  // product takes directly.
  assign alloc_source_diff[SRC_W:0]
    = {vert_point[SRC_W-1], vert_point[SRC_W-1:0]}
    - {alloc_source_start[SRC_W-1], alloc_source_start[SRC_W-1:0]};
  assign alloc_source_diff[2*SRC_W+1:SRC_W+1]
    = {vert_point[2*SRC_W-1], vert_point[2*SRC_W-1:SRC_W]}
    - {alloc_source_start[2*SRC_W-1], alloc_source_start[2*SRC_W-1:SRC_W]};
  assign alloc_start_valid  = !in_frame_q | previous_done_q | previous_done_now;
  assign alloc_start_point  = previous_done_q ? previous_point_q : dec_point_q;
  assign alloc_pred         = previous_ctx_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame_q    <= 1'b0;
      current_frame_q   <= '0;
      current_started_q <= 1'b0;
      current_set_q     <= 1'b0;
      previous_vertex_q <= '0;
      previous_ctx_q    <= '0;
      previous_done_q   <= 1'b0;
      previous_point_q  <= '0;
      alloc_valid   <= 1'b0;
      alloc_ctx     <= '0;
    end else begin
      alloc_valid <= alloc_now;
      if (alloc_now) begin
        alloc_ctx     <= alloc_index;
        previous_vertex_q <= vert_point;
        previous_ctx_q    <= alloc_index;
        previous_done_q   <= 1'b0;
        in_frame_q    <= !vert_last;
      end else if (previous_done_now) begin
        previous_done_q  <= 1'b1;
        previous_point_q <= dec_point_q;
      end
      if (alloc_now && vert_last) begin
        current_frame_q   <= current_frame_q + FRAME_W'(1);
        current_started_q <= 1'b0;
      end else if (current_start_now) begin
        current_started_q <= 1'b1;
        current_set_q     <= newest_set;
      end
    end
  end

  // ==========================================================================
  // Stage 1: issue pick
  // ==========================================================================

  logic [CTX_N-1:0]    eligible;
  logic [CTX_N-1:0]    grant;
  logic                pick_valid;
  logic [CTX_W-1:0]    pick_index;
  logic                start_allowed;
  logic                slot_free;
  logic                pick_second;
  logic                pick_pop;
  logic                pick_entry;

  assign start_allowed = !commit_pending & !window_req;

  always_comb begin
    for (int i = 0; i < CTX_N; i++) begin
      eligible[i] = ctx_ready[i] & !ctx_touched[i] & !dec_hit_q[i] & slot_free
                  & (ctx_started[i] | (start_allowed & (ctx_frame[i] == next_start_q)));
    end
  end

  assign grant      = oldest_of(eligible, older);
  assign pick_valid = |eligible;
  assign pick_index = encode(grant);
  assign ctx_pick   = grant;

  // A frame starts with its first issued correction.
  assign frame_start = pick_valid & !(|(grant & ctx_started));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_start_q <= '0;
    end else if (frame_start) begin
      next_start_q <= next_start_q + FRAME_W'(1);
    end
  end

  // Issue spacing below four lanes
  if (ISSUE_GAP > 0) begin : g_gap
    logic [1:0] gap_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        gap_q <= '0;
      end else if (pick_valid) begin
        gap_q <= 2'(ISSUE_GAP);
      end else if (gap_q != '0) begin
        gap_q <= gap_q - 2'd1;
      end
    end

    assign slot_free = gap_q == '0;
  end else begin : g_no_gap
    assign slot_free = 1'b1;
  end

  // Entry index as seen after this cycle's pop. A context that takes a
  // decision in this cycle is not picked, so no split moves the entry.
  assign pick_second = |(grant & ctx_work_second);
  assign pick_pop    = |(grant & ctx_pop);
  assign pick_entry  = pick_second & !pick_pop;

  logic                s1_valid;
  logic [CTX_W-1:0]    s1_ctx;
  logic [CTX_N-1:0]    s1_grant;
  logic                s1_entry;
  logic                s1_vertex;
  logic                s1_clk;

  gce_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (pick_valid),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= pick_valid;
    end
  end

  always_ff @(posedge s1_clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_ctx    <= '0;
      s1_grant  <= '0;
      s1_entry  <= 1'b0;
      s1_vertex <= 1'b0;
    end else begin
      s1_ctx    <= pick_index;
      s1_grant  <= grant;
      s1_entry  <= pick_entry;
      s1_vertex <= |(grant & ctx_work_vertex);
    end
  end

  // ==========================================================================
  // Stage 2: context read
  // ==========================================================================

  logic [2*SRC_W-1:0]  read_source_start;
  logic [2*SRC_W+1:0]  read_source_diff;
  logic [POS_W-1:0]    read_left_pos;
  logic [POS_W-1:0]    read_right_pos;
  logic [2*CODE_W-1:0] read_left_point;
  logic [2*CODE_W-1:0] read_right_point;
  logic [POS_W:0]      read_pos_sum;
  logic [POS_W-1:0]    read_mid_pos;
  logic [SRC_W:0]      read_diff_x;
  logic [SRC_W:0]      read_diff_y;
  logic [SIDE_W-1:0]   read_side;

  logic [2*CODE_W-1:0] read_start_point;
  logic [2*CODE_W-1:0] read_head_point;
  logic [2*CODE_W-1:0] read_second_point;
  logic [POS_W-1:0]    read_start_pos;
  logic [POS_W-1:0]    read_head_pos;
  logic [POS_W-1:0]    read_second_pos;
  logic                read_set;

  // One-hot context select
  always_comb begin
    read_source_start = '0;
    read_source_diff  = '0;
    read_start_point  = '0;
    read_head_point   = '0;
    read_second_point = '0;
    read_start_pos    = '0;
    read_head_pos     = '0;
    read_second_pos   = '0;
    read_set          = 1'b0;
    for (int c = 0; c < CTX_N; c++) begin
      read_source_start = read_source_start | ({(2*SRC_W){s1_grant[c]}} & ctx_source_start[c]);
      read_source_diff  = read_source_diff  | ({(2*SRC_W+2){s1_grant[c]}} & ctx_source_diff[c]);
      read_start_point  = read_start_point  | ({(2*CODE_W){s1_grant[c]}} & ctx_start_point[c]);
      read_head_point   = read_head_point   | ({(2*CODE_W){s1_grant[c]}} & ctx_head_point[c]);
      read_second_point = read_second_point | ({(2*CODE_W){s1_grant[c]}} & ctx_second_point[c]);
      read_start_pos    = read_start_pos    | ({POS_W{s1_grant[c]}} & ctx_start_pos[c]);
      read_head_pos     = read_head_pos     | ({POS_W{s1_grant[c]}} & ctx_head_pos[c]);
      read_second_pos   = read_second_pos   | ({POS_W{s1_grant[c]}} & ctx_second_pos[c]);
      read_set          = read_set          | (s1_grant[c] & ctx_set[c]);
    end
  end

  assign read_left_pos    = s1_entry ? read_head_pos     : read_start_pos;
  assign read_left_point  = s1_entry ? read_head_point   : read_start_point;
  assign read_right_pos   = s1_entry ? read_second_pos   : read_head_pos;
  assign read_right_point = s1_entry ? read_second_point : read_head_point;

  assign read_pos_sum = {1'b0, read_left_pos} + {1'b0, read_right_pos};
  assign read_mid_pos = s1_vertex ? POS_W'(256) : read_pos_sum[POS_W:1];

  assign read_diff_x = read_source_diff[SRC_W:0];
  assign read_diff_y = read_source_diff[2*SRC_W+1:SRC_W+1];

  always_comb begin
    read_side = '0;
    read_side[SIDE_TAG_LSB +: POS_W]          = read_mid_pos;
    read_side[SIDE_TAG_LSB + POS_W +: CTX_W]  = s1_ctx;
    read_side[SIDE_TEST]                      = !s1_vertex;
    if (!s1_vertex) begin
      read_side[SIDE_LX_LSB +: CODE_W] = read_left_point[CODE_W-1:0];
      read_side[SIDE_LY_LSB +: CODE_W] = read_left_point[2*CODE_W-1:CODE_W];
      read_side[SIDE_RX_LSB +: CODE_W] = read_right_point[CODE_W-1:0];
      read_side[SIDE_RY_LSB +: CODE_W] = read_right_point[2*CODE_W-1:CODE_W];
    end
  end

  logic                s2_valid;
  logic [SRC_W-1:0]    s2_start_x;
  logic [SRC_W-1:0]    s2_start_y;
  logic [SRC_W:0]      s2_diff_x;
  logic [SRC_W:0]      s2_diff_y;
  logic [POS_W-1:0]    s2_pos;
  logic                s2_set;
  logic [SIDE_W-1:0]   s2_side;
  logic                s2_clk;

  gce_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s1_valid),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge s2_clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_start_x <= '0;
      s2_start_y <= '0;
      s2_diff_x  <= '0;
      s2_diff_y  <= '0;
      s2_pos     <= '0;
      s2_set     <= 1'b0;
      s2_side    <= '0;
    end else begin
      s2_start_x <= read_source_start[SRC_W-1:0];
      s2_start_y <= read_source_start[2*SRC_W-1:SRC_W];
      s2_diff_x  <= read_diff_x;
      s2_diff_y  <= read_diff_y;
      s2_pos     <= read_mid_pos;
      s2_set     <= read_set;
      s2_side    <= read_side;
    end
  end

  // ==========================================================================
  // Stage 3: midpoint source coordinate
  // ==========================================================================

  // S(p) = S0 + (((S1 - S0) * p) >> 8), with S0 folded into the product sum
  localparam int MID_W = SRC_W + POS_W + 4;

  logic signed [MID_W-1:0] mid_sum_x;
  logic signed [MID_W-1:0] mid_sum_y;

  assign mid_sum_x = (MID_W'($signed(s2_start_x)) <<< 8) + $signed(s2_diff_x) * $signed({1'b0, s2_pos});
  assign mid_sum_y = (MID_W'($signed(s2_start_y)) <<< 8) + $signed(s2_diff_y) * $signed({1'b0, s2_pos});

  logic                s3_clk;

  gce_clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (s2_valid),
    .test_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      iss_valid <= 1'b0;
    end else begin
      iss_valid <= s2_valid;
    end
  end

  always_ff @(posedge s3_clk or negedge rst_n) begin
    if (!rst_n) begin
      iss_x    <= '0;
      iss_y    <= '0;
      iss_set  <= 1'b0;
      iss_side <= '0;
    end else begin
      iss_x    <= mid_sum_x[SRC_W+7:8];
      iss_y    <= mid_sum_y[SRC_W+7:8];
      iss_set  <= s2_set;
      iss_side <= s2_side;
    end
  end

  // ==========================================================================
  // Emission
  // ==========================================================================

  // The candidate for the next cycle is chosen twice, once as if the current
  // offer is taken and once as if it is not, so that emit_ready only selects
  // between the two at the end of the cycle.
  logic                candidate_valid_q;
  logic [CTX_W-1:0]    candidate_q;
  logic [CTX_N-1:0]    candidate_onehot;
  logic [CTX_N-1:0]    flags_kept;
  logic [CTX_N-1:0]    flags_taken;
  logic [CTX_N-1:0]    grant_kept;
  logic [CTX_N-1:0]    grant_taken;
  logic                taken;


  assign flags_kept  = ctx_head_accepted;
  assign flags_taken = (ctx_head_accepted & ~candidate_onehot) | (ctx_second_accepted & candidate_onehot);
  assign grant_kept  = oldest_of(flags_kept, older);
  assign grant_taken = oldest_of(flags_taken, older);
  assign taken       = candidate_valid_q & emit_ready;
  assign ctx_pop     = taken ? candidate_onehot : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid_q <= 1'b0;
      candidate_q       <= '0;
      candidate_onehot  <= '0;
    end else if (taken) begin
      candidate_valid_q <= |flags_taken;
      candidate_q       <= encode(grant_taken);
      candidate_onehot  <= grant_taken;
    end else begin
      candidate_valid_q <= |flags_kept;
      candidate_q       <= encode(grant_kept);
      candidate_onehot  <= grant_kept;
    end
  end

  logic                emit_vertex;
  logic                emit_first;
  logic                emit_last;
  logic                emit_draw;
  logic [2*CODE_W-1:0] emit_xy;

  always_comb begin
    emit_vertex = 1'b0;
    emit_first  = 1'b0;
    emit_last   = 1'b0;
    emit_draw   = 1'b0;
    emit_xy     = '0;
    for (int c = 0; c < CTX_N; c++) begin
      emit_vertex = emit_vertex | (candidate_onehot[c] & ctx_head_vertex[c]);
      emit_first  = emit_first  | (candidate_onehot[c] & ctx_first[c]);
      emit_last   = emit_last   | (candidate_onehot[c] & ctx_last[c]);
      emit_draw   = emit_draw   | (candidate_onehot[c] & ctx_draw[c]);
      emit_xy     = emit_xy     | ({(2*CODE_W){candidate_onehot[c]}} & ctx_head_point[c]);
    end
  end

  assign emit_valid = candidate_valid_q;
  assign emit_ctx   = candidate_q;
  assign emit_close = emit_vertex;
  assign emit_point = {emit_last & emit_vertex,
                       emit_first & emit_vertex,
                       emit_vertex,
                       emit_draw,
                       emit_xy};

  // ==========================================================================
  // Frame status
  // ==========================================================================

  logic [CTX_N-1:0]    started_open;
  logic                current_busy;

  assign started_open = ctx_open & ctx_started;
  assign current_busy     = in_frame_q & current_started_q;

  assign set_in_use[0] = |(started_open & ~ctx_set) | (current_busy & !current_set_q);
  assign set_in_use[1] = |(started_open & ctx_set) | (current_busy & current_set_q);
  assign drained       = !(|started_open) & !current_busy;
  assign issue_pulse   = iss_valid;
  assign idle          = !(|ctx_open) & !s1_valid & !s2_valid & !iss_valid;

  // ==========================================================================
  // Checks
  // ==========================================================================

  emit_head_ready : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    emit_valid |-> ctx_head_accepted[emit_ctx])
    else $error("gce_subdiv: emission offered without an accepted head");

endmodule
