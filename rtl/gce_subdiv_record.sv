// ============================================================================
// gce_subdiv_record.sv: one segment context record
// ============================================================================

module gce_subdiv_record
  import gce_pkg::*;
#(
  parameter int FRAME_W = 6,
  parameter int CTX_W   = 5,
  parameter int ENTRY_W = 6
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

  // Pick, as seen after this cycle's emission
  input  logic                 pick,
  input  logic                 pick_second,

  // Emission, and the refill of the second entry one cycle later
  input  logic                 pop,
  input  logic                 refill,
  input  logic [2*CODE_W-1:0]  pop_point,
  input  logic [ENTRY_W-1:0]   refill_index,
  input  logic [POS_W-2:0]     refill_pos,
  input  logic                 refill_accept,
  input  logic                 refill_test,

  // Registered decision
  input  logic                 dec_hit,
  input  logic                 dec_vertex,
  input  logic [CTX_W-1:0]     dec_ctx,
  input  logic [2*CODE_W-1:0]  dec_point,

  // List after a test decision
  input  logic [3:0]           new_length,
  input  logic [3:0]           new_flight,
  input  logic [ENTRY_W-1:0]   new_first_index,
  input  logic [POS_W-2:0]     new_first_pos,
  input  logic                 new_first_accept,
  input  logic                 new_first_test,
  input  logic [ENTRY_W-1:0]   new_second_index,
  input  logic [POS_W-2:0]     new_second_pos,
  input  logic                 new_second_accept,
  input  logic                 new_second_test,
  input  logic                 new_vertex_accept,
  input  logic                 new_vertex_test,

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
  output logic                 head_vertex,

  // Frame
  output logic [FRAME_W-1:0]   frame,
  output logic                 started,
  output logic                 set,
  output logic                 first,
  output logic                 last,
  output logic                 draw,

  // Record read
  output logic [2*SRC_W-1:0]   source_start,
  output logic [2*SRC_W+1:0]   source_diff,
  output logic [POS_W-2:0]     start_pos,
  output logic [2*CODE_W-1:0]  start_point,
  output logic [2*CODE_W-1:0]  vertex_point,
  output logic                 vertex_accept,
  output logic                 vertex_test,
  output logic [3:0]           length,
  output logic [3:0]           flight,
  output logic [ENTRY_W-1:0]   first_index,
  output logic [POS_W-2:0]     first_pos,
  output logic                 first_accept,
  output logic                 first_test,
  output logic [ENTRY_W-1:0]   second_index,
  output logic [POS_W-2:0]     second_pos,
  output logic                 second_accept,
  output logic                 second_test
);

  // ==========================================================================
  // Storage
  // ==========================================================================

  // The first and second fields describe store entries. While the end vertex
  // is the first or second entry (length 1 or 2) the vertex fields stand in
  // for them.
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
  logic [POS_W-2:0]     start_pos_q;
  logic                 started_q;
  logic                 set_q;

  logic                 vertex_issued_q;
  logic                 vertex_done_q;
  logic                 vertex_accept_q;
  logic                 vertex_test_q;
  logic [2*CODE_W-1:0]  vertex_point_q;

  logic [3:0]           length_q;
  logic [3:0]           flight_q;
  logic [ENTRY_W-1:0]   first_index_q;
  logic [POS_W-2:0]     first_pos_q;
  logic                 first_accept_q;
  logic                 first_test_q;
  logic [ENTRY_W-1:0]   second_index_q;
  logic [POS_W-2:0]     second_pos_q;
  logic                 second_accept_q;
  logic                 second_test_q;

  logic                 ready_q;
  logic                 work_second_q;
  logic                 work_vertex_q;
  logic                 touched_q;

  logic                 forward;
  logic                 store_vertex;
  logic                 load_list;

  assign forward      = open_q & dec_vertex & !start_valid_q & (dec_ctx == pred_q);
  assign store_vertex = dec_hit & dec_vertex;
  assign load_list    = dec_hit & !dec_vertex;

  // ==========================================================================
  // Emission and pick
  // ==========================================================================

  logic [3:0]           length_pop;
  logic [ENTRY_W-1:0]   first_index_pop;
  logic [POS_W-2:0]     first_pos_pop;
  logic                 first_accept_pop;
  logic                 first_test_pop;
  logic                 mark_first;
  logic                 mark_second;
  logic                 mark_vertex;

  always_comb begin
    length_pop        = length_q;
    first_index_pop   = first_index_q;
    first_pos_pop     = first_pos_q;
    first_accept_pop  = first_accept_q;
    first_test_pop    = first_test_q;
    if (pop) begin
      length_pop        = length_q - 4'd1;
      first_index_pop   = second_index_q;
      first_pos_pop     = second_pos_q;
      first_accept_pop  = second_accept_q;
      first_test_pop    = second_test_q;
    end
  end

  // Every pick after the vertex correction is a test
  logic test_pick;

  assign test_pick   = pick & vertex_done_q;
  assign mark_vertex = test_pick & (pick_second ? (length_pop == 4'd2) : (length_pop == 4'd1));
  assign mark_first  = test_pick & !pick_second & !mark_vertex;
  assign mark_second = test_pick & pick_second & !mark_vertex;

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic write_enable;
  logic list_clk;
  logic open_clk;
  logic start_clk;
  logic vertex_clk;

  assign write_enable = alloc | pick | pop | refill | dec_hit;

  gce_clock_gate u_list_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (list_clk)
  );

  // Segment fields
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

  // List state
  always_ff @(posedge list_clk or negedge rst_n) begin
    if (!rst_n) begin
      open_q          <= 1'b0;
      start_pos_q     <= '0;
      vertex_issued_q <= 1'b0;
      vertex_done_q   <= 1'b0;
      vertex_accept_q <= 1'b0;
      vertex_test_q   <= 1'b0;
      length_q        <= '0;
      flight_q        <= '0;
      first_index_q   <= '0;
      first_pos_q     <= '0;
      first_accept_q  <= 1'b0;
      first_test_q    <= 1'b0;
      second_index_q  <= '0;
      second_pos_q    <= '0;
      second_accept_q <= 1'b0;
      second_test_q   <= 1'b0;
    end else if (alloc) begin
      open_q          <= 1'b1;
      start_pos_q     <= '0;
      vertex_issued_q <= 1'b0;
      vertex_done_q   <= 1'b0;
      vertex_accept_q <= 1'b0;
      vertex_test_q   <= 1'b0;
      length_q        <= 4'd1;
      flight_q        <= '0;
      first_accept_q  <= 1'b0;
      first_test_q    <= 1'b0;
      second_accept_q <= 1'b0;
      second_test_q   <= 1'b0;
    end else if (store_vertex) begin
      vertex_done_q   <= 1'b1;
      vertex_accept_q <= !draw_q;
    end else if (load_list) begin
      length_q        <= new_length;
      flight_q        <= new_flight;
      first_index_q   <= new_first_index;
      first_pos_q     <= new_first_pos;
      first_accept_q  <= new_first_accept;
      first_test_q    <= new_first_test;
      second_index_q  <= new_second_index;
      second_pos_q    <= new_second_pos;
      second_accept_q <= new_second_accept;
      second_test_q   <= new_second_test;
      vertex_accept_q <= new_vertex_accept;
      vertex_test_q   <= new_vertex_test;
    end else if (refill) begin
      second_index_q  <= refill_index;
      second_pos_q    <= refill_pos;
      second_accept_q <= refill_accept;
      second_test_q   <= refill_test;
    end else begin
      if (pop) begin
        start_pos_q <= first_pos_q;
        if (length_q == 4'd1) begin
          open_q <= 1'b0;
        end
      end
      if (pick && !vertex_done_q) begin
        vertex_issued_q <= 1'b1;
      end
      length_q        <= length_pop;
      flight_q        <= flight_q + 4'(test_pick);
      first_index_q   <= first_index_pop;
      first_pos_q     <= first_pos_pop;
      first_accept_q  <= first_accept_pop;
      first_test_q    <= first_test_pop | mark_first;
      second_test_q   <= second_test_q | mark_second;
      vertex_test_q   <= vertex_test_q | mark_vertex;
    end
  end

  // End vertex point
  gce_clock_gate u_vertex_gate (
    .clk         (clk),
    .enable      (store_vertex),
    .test_enable (scan_en),
    .gated_clk   (vertex_clk)
  );

  always_ff @(posedge vertex_clk or negedge rst_n) begin
    if (!rst_n) begin
      vertex_point_q <= '0;
    end else begin
      vertex_point_q <= dec_point;
    end
  end

  // Start point
  gce_clock_gate u_start_gate (
    .clk         (clk),
    .enable      (alloc | forward | refill),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_point_q <= '0;
    end else if (alloc) begin
      start_point_q <= alloc_start_point;
    end else if (refill) begin
      start_point_q <= pop_point;
    end else begin
      start_point_q <= dec_point;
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

  // The flag is computed from registered state alone. Any write to the
  // record sets touched, which masks the flag for one cycle until it has
  // been recomputed.
  logic             head_is_vertex;
  logic             second_is_vertex;
  logic             head_accept;
  logic             head_pending;
  logic             second_pending;
  logic [4:0]       room;
  logic [POS_W-1:0] head_span;
  logic [3:0]       head_term;
  logic             vertex_work;
  logic             head_work;
  logic             second_work;

  assign head_is_vertex   = length_q == 4'd1;
  assign second_is_vertex = length_q == 4'd2;
  assign head_accept      = head_is_vertex ? vertex_accept_q : first_accept_q;
  assign head_pending     = head_is_vertex
                          ? (vertex_done_q & !vertex_accept_q & !vertex_test_q)
                          : (!first_accept_q & !first_test_q);
  assign second_pending   = !head_is_vertex
                          & (second_is_vertex ? (!vertex_accept_q & !vertex_test_q)
                                              : (!second_accept_q & !second_test_q));

  assign room      = 5'(length_q) + 5'(flight_q) + 5'd1;
  assign head_span = (head_is_vertex ? POS_W'(256) : POS_W'(first_pos_q)) - POS_W'(start_pos_q);

  // The remaining descent of an accepted head counts as zero, as it will leave
  always_comb begin
    head_term = '0;
    for (int b = 0; b < POS_W; b++) begin
      if (head_span[b]) begin
        head_term = 4'(b);
      end
    end
    if (head_accept) begin
      head_term = '0;
    end
  end

  assign vertex_work = !vertex_issued_q;
  assign head_work   = head_pending & start_valid_q & (room <= 5'd10);
  assign second_work = second_pending & ((room + 5'(head_term)) <= 5'd10);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q       <= 1'b0;
      work_second_q <= 1'b0;
      work_vertex_q <= 1'b0;
      touched_q     <= 1'b0;
    end else begin
      ready_q       <= open_q & (vertex_work | head_work | second_work);
      work_second_q <= !(vertex_work | head_work);
      work_vertex_q <= vertex_work;
      touched_q     <= write_enable;
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign open          = open_q;
  assign ready         = ready_q;
  assign work_second   = work_second_q;
  assign work_vertex   = work_vertex_q;
  assign touched       = touched_q;
  assign head_accepted = open_q & head_accept;
  assign head_vertex   = head_is_vertex;

  assign frame         = frame_q;
  assign started       = started_q;
  assign set           = set_q;
  assign first         = first_q;
  assign last          = last_q;
  assign draw          = draw_q;
  assign source_start  = source_start_q;
  assign source_diff   = source_diff_q;
  assign start_pos     = start_pos_q;
  assign start_point   = start_point_q;
  assign vertex_point  = vertex_point_q;
  assign vertex_accept = vertex_accept_q;
  assign vertex_test   = vertex_test_q;
  assign length        = length_q;
  assign flight        = flight_q;
  assign first_index   = first_index_q;
  assign first_pos     = first_pos_q;
  assign first_accept  = first_accept_q;
  assign first_test    = first_test_q;
  assign second_index  = second_index_q;
  assign second_pos    = second_pos_q;
  assign second_accept = second_accept_q;
  assign second_test   = second_test_q;

  // ==========================================================================
  // Checks
  // ==========================================================================

  list_room : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    load_list |-> (new_length <= 4'd10))
    else $error("gce_subdiv_record: list longer than ten entries");

  one_event : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    dec_hit |-> !(pick | pop | alloc))
    else $error("gce_subdiv_record: decision meets a pick or an emission");

  refill_alone : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    refill |-> !(pick | pop | alloc | store_vertex) && open_q)
    else $error("gce_subdiv_record: refill meets another write");

endmodule
