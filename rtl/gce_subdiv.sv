// ============================================================================
// gce_subdiv.sv: context records, entry store, issue, decision and emission
// ============================================================================

module gce_subdiv
  import gce_pkg::*;
#(
  parameter int LANES   = 4,
  parameter int STORE_N = entry_count(LANES),
  parameter int CTX_N   = context_count(LANES),
  parameter int CTX_W   = $clog2(CTX_N),
  parameter int SIDE_W  = side_width(LANES)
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
  localparam int COUNT_W   = $clog2(STORE_N + 1);
  localparam int RESERVE   = 9;
  localparam int EPOS_W    = POS_W - 1;
  localparam int ENTRY_W   = $clog2(STORE_N);

  localparam int TAG_CTX_LSB   = 0;
  localparam int TAG_RIGHT_LSB = CTX_W;
  localparam int TAG_LEFT_LSB  = TAG_RIGHT_LSB + ENTRY_W;
  localparam int TAG_MID_LSB   = TAG_LEFT_LSB + ENTRY_W;
  localparam int TAG_HALF_LSB  = TAG_MID_LSB + ENTRY_W;

  if (STORE_N <= RESERVE || SIDE_W != SIDE_TAG_LSB + TAG_HALF_LSB + 3) begin : g_store_size
    $error("gce_subdiv: STORE_N must exceed RESERVE, and SIDE_W must hold the tag");
  end

  // ==========================================================================
  // Context records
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
  logic [CTX_N-1:0]    ctx_head_vertex;
  logic [CTX_N-1:0]    ctx_started;
  logic [CTX_N-1:0]    ctx_set;
  logic [CTX_N-1:0]    ctx_first;
  logic [CTX_N-1:0]    ctx_last;
  logic [CTX_N-1:0]    ctx_draw;
  logic [FRAME_W-1:0]  ctx_frame         [CTX_N];
  logic [2*SRC_W-1:0]  ctx_source_start  [CTX_N];
  logic [2*SRC_W+1:0]  ctx_source_diff   [CTX_N];
  logic [EPOS_W-1:0]   ctx_start_pos     [CTX_N];
  logic [2*CODE_W-1:0] ctx_start_point   [CTX_N];
  logic [2*CODE_W-1:0] ctx_vertex_point  [CTX_N];
  logic [CTX_N-1:0]    ctx_vertex_accept;
  logic [CTX_N-1:0]    ctx_vertex_test;
  logic [3:0]          ctx_length        [CTX_N];
  logic [3:0]          ctx_flight        [CTX_N];
  logic [ENTRY_W-1:0]  ctx_first_index   [CTX_N];
  logic [EPOS_W-1:0]   ctx_first_pos     [CTX_N];
  logic [CTX_N-1:0]    ctx_first_accept;
  logic [CTX_N-1:0]    ctx_first_test;
  logic [ENTRY_W-1:0]  ctx_second_index  [CTX_N];
  logic [EPOS_W-1:0]   ctx_second_pos    [CTX_N];
  logic [CTX_N-1:0]    ctx_second_accept;
  logic [CTX_N-1:0]    ctx_second_test;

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

  // Pick broadcast
  logic                pick_entry;

  // Refill broadcast, one cycle after an emission
  logic [CTX_N-1:0]    refill_q;
  logic [2*CODE_W-1:0] pop_point_q;
  logic [ENTRY_W-1:0]  refill_index_q;
  logic [EPOS_W-1:0]   refill_base_pos_q;
  logic [EPOS_W-1:0]   refill_pos;
  logic                refill_accept;
  logic                refill_test;

  // List after a test decision
  logic [3:0]          new_length;
  logic [3:0]          new_flight;
  logic [ENTRY_W-1:0]  new_first_index;
  logic [EPOS_W-1:0]   new_first_pos;
  logic                new_first_accept;
  logic                new_first_test;
  logic [ENTRY_W-1:0]  new_second_index;
  logic [EPOS_W-1:0]   new_second_pos;
  logic                new_second_accept;
  logic                new_second_test;
  logic                new_vertex_accept;
  logic                new_vertex_test;

  // Store ports
  logic                fill;
  logic                link;
  logic                accept;
  logic [ENTRY_W-1:0]  s2_left_index;
  logic [ENTRY_W-1:0]  s2_right_index;
  logic [2*CODE_W-1:0] issue_left_store;
  logic [2*CODE_W-1:0] issue_right_store;
  logic [ENTRY_W-1:0]  emit_head_index;
  logic [ENTRY_W-1:0]  emit_second_index;
  logic [2*CODE_W-1:0] emit_head_store;
  logic [ENTRY_W-1:0]  follow_next;
  logic                refill_store_accept;
  logic [EPOS_W-1:0]   tested_pos;
  logic [ENTRY_W-1:0]  left_next;

  // ==========================================================================
  // Decision register
  // ==========================================================================

  // The tag names the tested entry, its predecessor at issue, the entry
  // reserved for the midpoint and the half span exponent. A test of the end
  // vertex carries the reserved entry as its tested entry, which no listed
  // entry can equal. The tested entry's position gives the midpoint here,
  // once for every context.
  logic [CTX_W-1:0]    dec_tag_ctx;
  logic [ENTRY_W-1:0]  dec_tag_right;
  logic [ENTRY_W-1:0]  dec_tag_left;
  logic [ENTRY_W-1:0]  dec_tag_mid;
  logic [2:0]          dec_tag_half;
  logic                dec_tag_vertex;
  logic [POS_W-1:0]    dec_right_full;
  logic [POS_W-1:0]    dec_mid_full;
  logic                dec_clk;

  logic                dec_vertex_q;
  logic                dec_land_q;
  logic [CTX_N-1:0]    dec_hit_q;
  logic [CTX_W-1:0]    dec_ctx_q;
  logic                dec_test_q;
  logic                dec_fail_q;
  logic [ENTRY_W-1:0]  dec_right_q;
  logic                dec_right_vertex_q;
  logic [ENTRY_W-1:0]  dec_left_q;
  logic [ENTRY_W-1:0]  dec_mid_q;
  logic                dec_accept_q;
  logic [EPOS_W-1:0]   dec_mid_pos_q;
  logic [EPOS_W-1:0]   dec_right_pos_q;
  logic [2*CODE_W-1:0] dec_point_q;

  assign dec_tag_ctx    = dec_side[SIDE_TAG_LSB + TAG_CTX_LSB +: CTX_W];
  assign dec_tag_right  = dec_side[SIDE_TAG_LSB + TAG_RIGHT_LSB +: ENTRY_W];
  assign dec_tag_left   = dec_side[SIDE_TAG_LSB + TAG_LEFT_LSB +: ENTRY_W];
  assign dec_tag_mid    = dec_side[SIDE_TAG_LSB + TAG_MID_LSB +: ENTRY_W];
  assign dec_tag_half   = dec_side[SIDE_TAG_LSB + TAG_HALF_LSB +: 3];
  assign dec_tag_vertex = dec_tag_right == dec_tag_mid;
  assign dec_right_full = dec_tag_vertex ? POS_W'(256) : POS_W'(tested_pos);
  assign dec_mid_full   = dec_right_full - (POS_W'(1) << dec_tag_half);

  gce_clock_gate u_dec_gate (
    .clk         (clk),
    .enable      (dec_valid),
    .test_enable (scan_en),
    .gated_clk   (dec_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_vertex_q <= 1'b0;
      dec_land_q   <= 1'b0;
      dec_hit_q    <= '0;
    end else begin
      dec_vertex_q <= dec_valid & !dec_side[SIDE_TEST];
      dec_land_q   <= dec_valid & dec_side[SIDE_TEST];
      for (int c = 0; c < CTX_N; c++) begin
        dec_hit_q[c] <= dec_valid & (dec_tag_ctx == CTX_W'(c));
      end
    end
  end

  always_ff @(posedge dec_clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_ctx_q          <= '0;
      dec_test_q         <= 1'b0;
      dec_fail_q         <= 1'b0;
      dec_right_q        <= '0;
      dec_right_vertex_q <= 1'b0;
      dec_left_q         <= '0;
      dec_mid_q          <= '0;
      dec_accept_q       <= 1'b0;
      dec_mid_pos_q      <= '0;
      dec_right_pos_q    <= '0;
      dec_point_q        <= '0;
    end else begin
      dec_ctx_q          <= dec_tag_ctx;
      dec_test_q         <= dec_side[SIDE_TEST];
      dec_fail_q         <= dec_fail;
      dec_right_q        <= dec_tag_right;
      dec_right_vertex_q <= dec_tag_vertex;
      dec_left_q         <= dec_tag_left;
      dec_mid_q          <= dec_tag_mid;
      dec_accept_q       <= dec_tag_half == 3'd0;
      dec_mid_pos_q      <= dec_mid_full[EPOS_W-1:0];
      dec_right_pos_q    <= tested_pos;
      dec_point_q        <= {dec_y, dec_x};
    end
  end

  // Frame start
  logic                frame_start;
  logic [FRAME_W-1:0]  next_start_q;

  for (genvar c = 0; c < CTX_N; c++) begin : g_ctx
    gce_subdiv_record #(
      .FRAME_W (FRAME_W),
      .CTX_W   (CTX_W),
      .ENTRY_W (ENTRY_W)
    ) u_record (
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
      .pick_second        (pick_entry),
      .pop                (ctx_pop[c]),
      .refill             (refill_q[c]),
      .pop_point          (pop_point_q),
      .refill_index       (refill_index_q),
      .refill_pos         (refill_pos),
      .refill_accept      (refill_accept),
      .refill_test        (refill_test),
      .dec_hit            (dec_hit_q[c]),
      .dec_vertex         (dec_vertex_q),
      .dec_ctx            (dec_ctx_q),
      .dec_point          (dec_point_q),
      .new_length         (new_length),
      .new_flight         (new_flight),
      .new_first_index    (new_first_index),
      .new_first_pos      (new_first_pos),
      .new_first_accept   (new_first_accept),
      .new_first_test     (new_first_test),
      .new_second_index   (new_second_index),
      .new_second_pos     (new_second_pos),
      .new_second_accept  (new_second_accept),
      .new_second_test    (new_second_test),
      .new_vertex_accept  (new_vertex_accept),
      .new_vertex_test    (new_vertex_test),
      .frame_start        (frame_start),
      .frame_start_id     (next_start_q),
      .frame_start_set    (newest_set),
      .open               (ctx_open[c]),
      .ready              (ctx_ready[c]),
      .work_second        (ctx_work_second[c]),
      .work_vertex        (ctx_work_vertex[c]),
      .touched            (ctx_touched[c]),
      .head_accepted      (ctx_head_accepted[c]),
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
      .vertex_point       (ctx_vertex_point[c]),
      .vertex_accept      (ctx_vertex_accept[c]),
      .vertex_test        (ctx_vertex_test[c]),
      .length             (ctx_length[c]),
      .flight             (ctx_flight[c]),
      .first_index        (ctx_first_index[c]),
      .first_pos          (ctx_first_pos[c]),
      .first_accept       (ctx_first_accept[c]),
      .first_test         (ctx_first_test[c]),
      .second_index       (ctx_second_index[c]),
      .second_pos         (ctx_second_pos[c]),
      .second_accept      (ctx_second_accept[c]),
      .second_test        (ctx_second_test[c])
    );
  end

  // ==========================================================================
  // Entry store
  // ==========================================================================

  logic [STORE_N-1:0]  store_test_q;
  logic                split;
  logic                pass;
  logic                right_first;

  gce_subdiv_store #(
    .STORE_N (STORE_N),
    .ENTRY_W (ENTRY_W)
  ) u_store (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .fill               (fill),
    .fill_index         (dec_mid_q),
    .fill_pos           (dec_mid_pos_q),
    .fill_point         (dec_point_q),
    .fill_accept        (dec_accept_q),
    .fill_next          (dec_right_q),
    .link               (link),
    .link_index         (dec_left_q),
    .link_next          (dec_mid_q),
    .accept             (accept),
    .accept_index       (dec_right_q),
    .left_index         (s2_left_index),
    .left_point         (issue_left_store),
    .right_index        (s2_right_index),
    .right_point        (issue_right_store),
    .emit_index         (emit_head_index),
    .emit_point         (emit_head_store),
    .follow_index       (emit_second_index),
    .follow_next        (follow_next),
    .refill_index       (refill_index_q),
    .refill_pos         (refill_pos),
    .refill_accept      (refill_store_accept),
    .right_pos_index    (dec_tag_right),
    .right_pos          (tested_pos),
    .check_index        (dec_left_q),
    .check_next         (left_next)
  );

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
  // Decision update
  // ==========================================================================

  // A decision shares its cycle with no pick and no emission of its context.
  // That context is not picked, and its emission waits.
  logic [3:0]          dec_length;
  logic [3:0]          dec_flight;
  logic [ENTRY_W-1:0]  dec_first_index;
  logic [EPOS_W-1:0]   dec_first_pos;
  logic                dec_first_accept;
  logic                dec_first_test;
  logic [ENTRY_W-1:0]  dec_second_index;
  logic [EPOS_W-1:0]   dec_second_pos;
  logic                dec_second_accept;
  logic                dec_second_test;
  logic                dec_vertex_accept;
  logic                dec_vertex_test;
  logic                dec_test_now;
  logic                right_second;

  always_comb begin
    dec_length        = '0;
    dec_flight        = '0;
    dec_first_index   = '0;
    dec_first_pos     = '0;
    dec_first_accept  = 1'b0;
    dec_first_test    = 1'b0;
    dec_second_index  = '0;
    dec_second_pos    = '0;
    dec_second_accept = 1'b0;
    dec_second_test   = 1'b0;
    dec_vertex_accept = 1'b0;
    dec_vertex_test   = 1'b0;
    for (int c = 0; c < CTX_N; c++) begin
      dec_length        = dec_length        | ({4{dec_hit_q[c]}} & ctx_length[c]);
      dec_flight        = dec_flight        | ({4{dec_hit_q[c]}} & ctx_flight[c]);
      dec_first_index   = dec_first_index   | ({ENTRY_W{dec_hit_q[c]}} & ctx_first_index[c]);
      dec_first_pos     = dec_first_pos     | ({EPOS_W{dec_hit_q[c]}} & ctx_first_pos[c]);
      dec_first_accept  = dec_first_accept  | (dec_hit_q[c] & ctx_first_accept[c]);
      dec_first_test    = dec_first_test    | (dec_hit_q[c] & ctx_first_test[c]);
      dec_second_index  = dec_second_index  | ({ENTRY_W{dec_hit_q[c]}} & ctx_second_index[c]);
      dec_second_pos    = dec_second_pos    | ({EPOS_W{dec_hit_q[c]}} & ctx_second_pos[c]);
      dec_second_accept = dec_second_accept | (dec_hit_q[c] & ctx_second_accept[c]);
      dec_second_test   = dec_second_test   | (dec_hit_q[c] & ctx_second_test[c]);
      dec_vertex_accept = dec_vertex_accept | (dec_hit_q[c] & ctx_vertex_accept[c]);
      dec_vertex_test   = dec_vertex_test   | (dec_hit_q[c] & ctx_vertex_test[c]);
    end

    // The record of a context that emitted in the last cycle does not hold
    // its second entry yet, so a decision there takes it from the refill read.
    if ((dec_hit_q & refill_q) != '0) begin
      dec_second_index  = refill_index_q;
      dec_second_pos    = refill_pos;
      dec_second_accept = refill_accept;
      dec_second_test   = refill_test;
    end
  end

  // Place of the tested entry in its list now
  assign dec_test_now = dec_land_q;
  assign right_first  = dec_right_vertex_q ? (dec_length == 4'd1)
                      : ((dec_length != 4'd1) && (dec_first_index == dec_right_q));
  assign right_second = dec_right_vertex_q ? (dec_length == 4'd2)
                      : ((dec_length > 4'd2) && (dec_second_index == dec_right_q));
  assign split        = dec_test_now & dec_fail_q;
  assign pass         = dec_test_now & !dec_fail_q;

  // A failed test puts its midpoint before the tested entry. A failure at
  // depth 7 accepts the midpoint and, by position, the tested entry.
  always_comb begin
    new_length        = dec_length;
    new_flight        = dec_flight - 4'd1;
    new_first_index   = dec_first_index;
    new_first_pos     = dec_first_pos;
    new_first_accept  = dec_first_accept;
    new_first_test    = dec_first_test;
    new_second_index  = dec_second_index;
    new_second_pos    = dec_second_pos;
    new_second_accept = dec_second_accept;
    new_second_test   = dec_second_test;
    new_vertex_accept = dec_vertex_accept;
    new_vertex_test   = dec_vertex_test;
    if (dec_fail_q) begin
      new_length = dec_length + 4'd1;
      if (right_first) begin
        new_first_index   = dec_mid_q;
        new_first_pos     = dec_mid_pos_q;
        new_first_accept  = dec_accept_q;
        new_first_test    = 1'b0;
        new_second_index  = dec_right_q;
        new_second_pos    = dec_right_pos_q;
        new_second_accept = dec_accept_q;
        new_second_test   = 1'b0;
      end else if (right_second) begin
        new_second_index  = dec_mid_q;
        new_second_pos    = dec_mid_pos_q;
        new_second_accept = dec_accept_q;
        new_second_test   = 1'b0;
      end
      if (dec_right_vertex_q) begin
        new_vertex_accept = dec_accept_q;
        new_vertex_test   = 1'b0;
      end
    end else if (dec_right_vertex_q) begin
      new_vertex_accept = 1'b1;
      new_vertex_test   = 1'b0;
    end else begin
      if (right_first) begin
        new_first_accept = 1'b1;
        new_first_test   = 1'b0;
      end
      if (right_second) begin
        new_second_accept = 1'b1;
        new_second_test   = 1'b0;
      end
    end
  end

  // Store writes: the midpoint and one link on a failure, the accepted bit
  // on a pass. Failures in front of an entry in test can push it past the
  // second place, so unless it is first its link goes through the
  // predecessor named in the tag.
  assign fill   = split;
  assign link   = split & !right_first;
  assign accept = pass & !dec_right_vertex_q;

  // ==========================================================================
  // Free map and in-test map
  // ==========================================================================

  logic [STORE_N-1:0]  store_free_q;
  logic [COUNT_W-1:0]  free_count_q;
  logic [ENTRY_W-1:0]  free_index;
  logic                reserve;
  logic                pop_free;
  logic [STORE_N-1:0]  reserve_mask;
  logic [STORE_N-1:0]  return_mask;
  logic                test_mark;
  logic [ENTRY_W-1:0]  test_mark_index;
  logic [STORE_N-1:0]  test_set_mask;
  logic [STORE_N-1:0]  test_clear_mask;
  logic [STORE_N-1:0]  free_first;

  // First free entry. Above one lane a priority chain over the store misses
  // the clock, so the lowest free bit is isolated by a decrement and encoded
  // by an OR tree.
  assign free_first = store_free_q & ~(store_free_q - STORE_N'(1));

  always_comb begin
    free_index = '0;
    for (int i = STORE_N - 1; i >= 0; i--) begin
      if (LANES == 1) begin
        if (store_free_q[i]) begin
          free_index = ENTRY_W'(i);
        end
      end else begin
        free_index = free_index | (free_first[i] ? ENTRY_W'(i) : '0);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < STORE_N; i++) begin
      reserve_mask[i]    = reserve & ((LANES == 1) ? (free_index == ENTRY_W'(i)) : free_first[i]);
      return_mask[i]     = (pass & (dec_mid_q == ENTRY_W'(i)))
                         | (pop_free & (emit_head_index == ENTRY_W'(i)));
      test_set_mask[i]   = test_mark & (test_mark_index == ENTRY_W'(i));
      test_clear_mask[i] = dec_test_now & !dec_right_vertex_q & (dec_right_q == ENTRY_W'(i));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_free_q <= '1;
      free_count_q <= COUNT_W'(STORE_N);
      store_test_q <= '0;
    end else begin
      store_free_q <= (store_free_q & ~reserve_mask) | return_mask;
      free_count_q <= free_count_q - COUNT_W'(reserve) + COUNT_W'(pass) + COUNT_W'(pop_free);
      store_test_q <= (store_test_q & ~test_clear_mask) | test_set_mask;
    end
  end

  // ==========================================================================
  // Stage 1: issue pick
  // ==========================================================================

  logic [CTX_N-1:0]    eligible;
  logic [CTX_N-1:0]    grant;
  logic [CTX_N-1:0]    oldest_open_q;
  logic                pick_valid;
  logic                issue_enable;
  logic [CTX_W-1:0]    pick_index;
  logic                start_allowed;
  logic                slot_free;
  logic                store_room;
  logic                pick_test;
  logic                pick_second;
  logic                pick_pop;

  assign start_allowed = !commit_pending & !window_req;
  assign store_room    = free_count_q > COUNT_W'(RESERVE);

  // The oldest open context may be up to one cycle late, which only ever
  // withholds the store reserve from a context for that cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      oldest_open_q <= '0;
    end else begin
      oldest_open_q <= oldest_of(ctx_open, older);
    end
  end

  always_comb begin
    for (int i = 0; i < CTX_N; i++) begin
      eligible[i] = ctx_ready[i] & !ctx_touched[i] & !dec_hit_q[i] & slot_free
                  & (ctx_work_vertex[i] | store_room | oldest_open_q[i])
                  & (ctx_started[i] | (start_allowed & (ctx_frame[i] == next_start_q)));
    end
  end

  assign grant      = oldest_of(eligible, older);
  assign pick_valid = |eligible;
  assign pick_index = encode(grant);
  assign pick_test  = |(grant & ~ctx_work_vertex);

  // Every side effect of a pick hangs on the stage enable, so holding that
  // net for a cycle withdraws the pick as a whole.
  assign issue_enable = pick_valid;
  assign ctx_pick     = {CTX_N{issue_enable}} & grant;
  assign reserve      = issue_enable & pick_test;

  // A frame starts with its first issued correction.
  assign frame_start = issue_enable & !(|(grant & ctx_started));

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
      end else if (issue_enable) begin
        gap_q <= 2'(ISSUE_GAP);
      end else if (gap_q != '0) begin
        gap_q <= gap_q - 2'd1;
      end
    end

    assign slot_free = gap_q == '0;
  end else begin : g_no_gap
    assign slot_free = 1'b1;
  end

  // Entry as seen after this cycle's emission. A context that takes a
  // decision in this cycle is not picked, so no split moves the entry.
  assign pick_second = |(grant & ctx_work_second);
  assign pick_pop    = |(grant & ctx_pop);
  assign pick_entry  = pick_second & !pick_pop;

  logic                s1_valid;
  logic [CTX_W-1:0]    s1_ctx;
  logic [CTX_N-1:0]    s1_grant;
  logic                s1_entry;
  logic                s1_vertex;
  logic [ENTRY_W-1:0]  s1_mid;
  logic                s1_clk;

  gce_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (issue_enable),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= issue_enable;
    end
  end

  always_ff @(posedge s1_clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_ctx    <= '0;
      s1_grant  <= '0;
      s1_entry  <= 1'b0;
      s1_vertex <= 1'b0;
      s1_mid    <= '0;
    end else begin
      s1_ctx    <= pick_index;
      s1_grant  <= grant;
      s1_entry  <= pick_entry;
      s1_vertex <= |(grant & ctx_work_vertex);
      s1_mid    <= free_index;
    end
  end

  // ==========================================================================
  // Stage 2: record read
  // ==========================================================================

  // End points that lie in the store are read in stage 3, from the indices
  // registered here, because only the side band needs them.

  logic [2*SRC_W-1:0]  read_source_start;
  logic [2*SRC_W+1:0]  read_source_diff;
  logic [2*CODE_W-1:0] read_start_point;
  logic [2*CODE_W-1:0] read_vertex_point;
  logic [EPOS_W-1:0]   read_start_pos;
  logic [EPOS_W-1:0]   read_first_pos;
  logic [EPOS_W-1:0]   read_second_pos;
  logic [3:0]          read_length;
  logic [ENTRY_W-1:0]  read_head_index;
  logic [ENTRY_W-1:0]  read_second_index;
  logic                read_set;

  // One-hot record select
  always_comb begin
    read_source_start = '0;
    read_source_diff  = '0;
    read_start_point  = '0;
    read_vertex_point = '0;
    read_start_pos    = '0;
    read_first_pos    = '0;
    read_second_pos   = '0;
    read_length       = '0;
    read_head_index   = '0;
    read_second_index = '0;
    read_set          = 1'b0;
    for (int c = 0; c < CTX_N; c++) begin
      read_source_start = read_source_start | ({(2*SRC_W){s1_grant[c]}} & ctx_source_start[c]);
      read_source_diff  = read_source_diff  | ({(2*SRC_W+2){s1_grant[c]}} & ctx_source_diff[c]);
      read_start_point  = read_start_point  | ({(2*CODE_W){s1_grant[c]}} & ctx_start_point[c]);
      read_vertex_point = read_vertex_point | ({(2*CODE_W){s1_grant[c]}} & ctx_vertex_point[c]);
      read_start_pos    = read_start_pos    | ({EPOS_W{s1_grant[c]}} & ctx_start_pos[c]);
      read_first_pos    = read_first_pos    | ({EPOS_W{s1_grant[c]}} & ctx_first_pos[c]);
      read_second_pos   = read_second_pos   | ({EPOS_W{s1_grant[c]}} & ctx_second_pos[c]);
      read_length       = read_length       | ({4{s1_grant[c]}} & ctx_length[c]);
      read_head_index   = read_head_index   | ({ENTRY_W{s1_grant[c]}} & ctx_first_index[c]);
      read_second_index = read_second_index | ({ENTRY_W{s1_grant[c]}} & ctx_second_index[c]);
      read_set          = read_set          | (s1_grant[c] & ctx_set[c]);
    end
  end

  logic                read_right_vertex;
  logic [ENTRY_W-1:0]  read_right_index;
  logic [2*CODE_W-1:0] read_left_point;
  logic [POS_W-1:0]    read_left_pos;
  logic [POS_W-1:0]    read_right_pos;
  logic [POS_W:0]      read_pos_sum;
  logic [POS_W-1:0]    read_mid_pos;
  logic [SRC_W:0]      read_diff_x;
  logic [SRC_W:0]      read_diff_y;
  logic [SIDE_W-1:0]   read_side;

  assign read_right_vertex = s1_entry ? (read_length == 4'd2) : (read_length == 4'd1);
  assign read_right_index  = s1_entry ? read_second_index : read_head_index;

  // A context picked in its emission cycle refills in this cycle, and its
  // start point is still on the way to the record.
  assign read_left_point = ((s1_grant & refill_q) != '0) ? pop_point_q : read_start_point;
  assign read_left_pos   = POS_W'(s1_entry ? read_first_pos : read_start_pos);
  assign read_right_pos  = read_right_vertex ? POS_W'(256)
                         : POS_W'(s1_entry ? read_second_pos : read_first_pos);

  assign read_pos_sum = {1'b0, read_left_pos} + {1'b0, read_right_pos};
  assign read_mid_pos = s1_vertex ? POS_W'(256) : read_pos_sum[POS_W:1];

  assign read_diff_x = read_source_diff[SRC_W:0];
  assign read_diff_y = read_source_diff[2*SRC_W+1:SRC_W+1];

  always_comb begin
    read_side = '0;
    read_side[SIDE_TAG_LSB + TAG_CTX_LSB +: CTX_W] = s1_ctx;
    read_side[SIDE_TEST]                           = !s1_vertex;
    if (!s1_vertex) begin
      read_side[SIDE_TAG_LSB + TAG_RIGHT_LSB +: ENTRY_W] = read_right_vertex ? s1_mid : read_right_index;
      read_side[SIDE_TAG_LSB + TAG_LEFT_LSB +: ENTRY_W]  = read_head_index;
      read_side[SIDE_TAG_LSB + TAG_MID_LSB +: ENTRY_W]   = s1_mid;
      read_side[SIDE_LX_LSB +: CODE_W] = read_left_point[CODE_W-1:0];
      read_side[SIDE_LY_LSB +: CODE_W] = read_left_point[2*CODE_W-1:CODE_W];
      read_side[SIDE_RX_LSB +: CODE_W] = read_vertex_point[CODE_W-1:0];
      read_side[SIDE_RY_LSB +: CODE_W] = read_vertex_point[2*CODE_W-1:CODE_W];
    end
  end

  // The tested store entry is marked in test on its way into stage 2.
  assign test_mark       = s1_valid & !s1_vertex & !read_right_vertex;
  assign test_mark_index = read_right_index;

  logic                s2_valid;
  logic [SRC_W-1:0]    s2_start_x;
  logic [SRC_W-1:0]    s2_start_y;
  logic [SRC_W:0]      s2_diff_x;
  logic [SRC_W:0]      s2_diff_y;
  logic [POS_W-1:0]    s2_pos;
  logic                s2_set;
  logic [SIDE_W-1:0]   s2_side;
  logic                s2_left_entry;
  logic                s2_right_entry;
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
      s2_start_x     <= '0;
      s2_start_y     <= '0;
      s2_diff_x      <= '0;
      s2_diff_y      <= '0;
      s2_pos         <= '0;
      s2_set         <= 1'b0;
      s2_side        <= '0;
      s2_left_entry  <= 1'b0;
      s2_left_index  <= '0;
      s2_right_entry <= 1'b0;
      s2_right_index <= '0;
    end else begin
      s2_start_x     <= read_source_start[SRC_W-1:0];
      s2_start_y     <= read_source_start[2*SRC_W-1:SRC_W];
      s2_diff_x      <= read_diff_x;
      s2_diff_y      <= read_diff_y;
      s2_pos         <= read_mid_pos;
      s2_set         <= read_set;
      s2_side        <= read_side;
      s2_left_entry  <= !s1_vertex & s1_entry;
      s2_left_index  <= read_head_index;
      s2_right_entry <= !s1_vertex & !read_right_vertex;
      s2_right_index <= read_right_index;
    end
  end

  // ==========================================================================
  // Stage 3: midpoint source coordinate and store read
  // ==========================================================================

  // S(p) = S0 + (((S1 - S0) * p) >> 8), with S0 folded into the product sum
  localparam int MID_W = SRC_W + POS_W + 4;

  logic signed [MID_W-1:0] mid_sum_x;
  logic signed [MID_W-1:0] mid_sum_y;

  assign mid_sum_x = (MID_W'($signed(s2_start_x)) <<< 8) + $signed(s2_diff_x) * $signed({1'b0, s2_pos});
  assign mid_sum_y = (MID_W'($signed(s2_start_y)) <<< 8) + $signed(s2_diff_y) * $signed({1'b0, s2_pos});

  // The entries read here were listed in the last cycle. An entry emitted
  // since then may be reserved again, but only its own decision writes it.
  logic [2:0]          issue_half;
  logic [SIDE_W-1:0]   issue_side;

  // Half span, the lowest set bit of the midpoint
  always_comb begin
    issue_half = 3'd0;
    for (int b = EPOS_W - 1; b >= 0; b--) begin
      if (s2_pos[b]) begin
        issue_half = 3'(b);
      end
    end
  end

  always_comb begin
    issue_side = s2_side;
    issue_side[SIDE_TAG_LSB + TAG_HALF_LSB +: 3] = issue_half;
    if (s2_left_entry) begin
      issue_side[SIDE_LX_LSB +: CODE_W] = issue_left_store[CODE_W-1:0];
      issue_side[SIDE_LY_LSB +: CODE_W] = issue_left_store[2*CODE_W-1:CODE_W];
    end
    if (s2_right_entry) begin
      issue_side[SIDE_RX_LSB +: CODE_W] = issue_right_store[CODE_W-1:0];
      issue_side[SIDE_RY_LSB +: CODE_W] = issue_right_store[2*CODE_W-1:CODE_W];
    end
  end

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
      iss_side <= issue_side;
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
  logic                decision_meets_emission;
  logic                taken;

  // The offer is withdrawn for one cycle while a decision for its context
  // lands, so that the decision and the emission never update one list
  // together.
  assign decision_meets_emission = candidate_valid_q & |(candidate_onehot & dec_hit_q);

  // A context refills its second entry in the cycle after its emission, so
  // it is not offered again in that cycle.
  assign flags_kept  = ctx_head_accepted;
  assign flags_taken = ctx_head_accepted & ~candidate_onehot;
  assign grant_kept  = oldest_of(flags_kept, older);
  assign grant_taken = oldest_of(flags_taken, older);
  assign taken       = candidate_valid_q & !decision_meets_emission & emit_ready;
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
  logic [2*CODE_W-1:0] emit_vertex_point;
  logic [EPOS_W-1:0]   emit_second_pos;
  logic [2*CODE_W-1:0] emit_xy;

  always_comb begin
    emit_vertex       = 1'b0;
    emit_first        = 1'b0;
    emit_last         = 1'b0;
    emit_draw         = 1'b0;
    emit_vertex_point = '0;
    emit_second_pos   = '0;
    emit_head_index   = '0;
    emit_second_index = '0;
    for (int c = 0; c < CTX_N; c++) begin
      emit_vertex       = emit_vertex | (candidate_onehot[c] & ctx_head_vertex[c]);
      emit_first        = emit_first  | (candidate_onehot[c] & ctx_first[c]);
      emit_last         = emit_last   | (candidate_onehot[c] & ctx_last[c]);
      emit_draw         = emit_draw   | (candidate_onehot[c] & ctx_draw[c]);
      emit_vertex_point = emit_vertex_point | ({(2*CODE_W){candidate_onehot[c]}} & ctx_vertex_point[c]);
      emit_second_pos   = emit_second_pos   | ({EPOS_W{candidate_onehot[c]}} & ctx_second_pos[c]);
      emit_head_index   = emit_head_index   | ({ENTRY_W{candidate_onehot[c]}} & ctx_first_index[c]);
      emit_second_index = emit_second_index | ({ENTRY_W{candidate_onehot[c]}} & ctx_second_index[c]);
    end
  end

  assign emit_xy    = emit_vertex ? emit_vertex_point : emit_head_store;
  assign emit_valid = candidate_valid_q & !decision_meets_emission;
  assign emit_ctx   = candidate_q;
  assign emit_close = emit_vertex;
  assign emit_point = {emit_last & emit_vertex,
                       emit_first & emit_vertex,
                       emit_vertex,
                       emit_draw,
                       emit_xy};

  // The emitted entry returns to the free map and the second entry moves up.
  // The third entry's index is read through the second entry's link and
  // registered, and its fields reach the record in the next cycle together
  // with the new start point. It is accepted when its bit is set or its
  // sub-segment spans one position.
  logic                refill_clk;

  assign pop_free = taken & !emit_vertex;

  gce_clock_gate u_refill_gate (
    .clk         (clk),
    .enable      (pop_free),
    .test_enable (scan_en),
    .gated_clk   (refill_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refill_q <= '0;
    end else begin
      refill_q <= pop_free ? candidate_onehot : '0;
    end
  end

  always_ff @(posedge refill_clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_point_q       <= '0;
      refill_index_q    <= '0;
      refill_base_pos_q <= '0;
    end else begin
      pop_point_q       <= emit_head_store;
      refill_index_q    <= follow_next;
      refill_base_pos_q <= emit_second_pos;
    end
  end

  assign refill_accept = refill_store_accept | (refill_pos - refill_base_pos_q == EPOS_W'(1));
  assign refill_test   = store_test_q[refill_index_q];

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

  pick_held : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !issue_enable |-> (ctx_pick == '0) && (reserve_mask == '0) && !frame_start)
    else $error("gce_subdiv: pick side effect without the issue enable");

  reserve_found : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    reserve |-> store_free_q != '0)
    else $error("gce_subdiv: reservation with no free entry");

  tested_found : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    dec_test_now |-> (dec_flight != '0) && !store_free_q[dec_mid_q] && !store_test_q[dec_mid_q]
                     && (dec_right_vertex_q ? dec_vertex_test
                                            : (store_test_q[dec_right_q] && !store_free_q[dec_right_q])))
    else $error("gce_subdiv: decision without its tested entry");

  link_found : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (link && !dec_right_vertex_q) |-> (left_next == dec_right_q) && !store_free_q[dec_left_q])
    else $error("gce_subdiv: predecessor does not lead to the tested entry");

endmodule
