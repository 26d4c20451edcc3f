// ============================================================================
// gce_rob.sv: path-ordered reorder window with word links
// ============================================================================

module gce_rob
  import gce_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                block,
  input  logic                scan_en,

  // Emission from the contexts
  input  logic                alloc_valid,
  input  logic [CTX_W-1:0]    alloc_ctx,
  input  logic                emit_valid,
  input  logic [CTX_W-1:0]    emit_ctx,
  input  logic [POINT_W-1:0]  emit_point,
  input  logic                emit_close,
  output logic                emit_ready,

  // Release to the point slice
  output logic                rel_valid,
  output logic [63:0]         rel_data,
  output logic                rel_last,
  input  logic                rel_ready,

  output logic                empty
);

  localparam int WORD_N   = 512;
  localparam int WORD_W   = 9;
  localparam int COUNT_W  = 10;
  localparam int RESERVE  = 4;
  localparam int QUEUE_N  = 4;
  localparam int PIECE_N  = 4;

  typedef struct packed {
    logic              filled;
    logic [WORD_W-1:0] head;
    logic [WORD_W-1:0] tail;
  } chain_t;

  // ==========================================================================
  // State
  // ==========================================================================

  logic [WORD_W-1:0]   link_q [WORD_N];
  logic [CTX_N-1:0]    open_q;
  logic [CTX_W-1:0]    prev_q [CTX_N];
  logic [CTX_W-1:0]    next_q [CTX_N];
  chain_t              own_q  [CTX_N];
  chain_t              ext_q  [CTX_N];
  logic [CTX_W-1:0]    oldest_q;
  logic [CTX_W-1:0]    newest_q;
  chain_t              release_q;
  logic [WORD_W-1:0]   stack_top_q;
  logic [COUNT_W-1:0]  fresh_q;
  logic [COUNT_W-1:0]  used_q;
  logic                read_phase_q;
  logic                read_d1_q;
  logic                read_d2_q;

  // ==========================================================================
  // Acceptance
  // ==========================================================================

  logic                is_oldest;
  logic                is_newest;
  logic                bypass_ok;
  logic                store_ok;
  logic                take;
  logic                bypass;
  logic                store;
  logic                close;
  logic [WORD_W-1:0]   new_word;
  logic                stack_ne;
  logic [2:0]          queue_count_q;
  logic [2:0]          queue_pending;

  assign is_oldest     = emit_ctx == oldest_q;
  assign is_newest     = emit_ctx == newest_q;
  assign stack_ne      = fresh_q != used_q;
  assign new_word      = stack_ne ? stack_top_q : fresh_q[WORD_W-1:0];
  assign queue_pending = queue_count_q + 3'(read_d1_q) + 3'(read_d2_q);

  // Nothing older may wait in the macro or be on its way out of it.
  assign bypass_ok = is_oldest & !release_q.filled & !read_d1_q & !read_d2_q
                   & (queue_count_q < 3'(QUEUE_N));

  // Younger segments leave the last words to the oldest one.
  assign store_ok = !read_phase_q
                  & (is_oldest ? (used_q < COUNT_W'(WORD_N))
                               : (used_q < COUNT_W'(WORD_N - RESERVE)));

  assign emit_ready = !block & (bypass_ok | store_ok);
  assign take       = emit_valid & emit_ready;
  assign bypass     = take & bypass_ok;
  assign store      = take & !bypass_ok;
  assign close      = take & emit_close;

  // ==========================================================================
  // Chain joins
  // ==========================================================================

  // Up to four chains are joined in path order, one link write between each
  // neighbouring pair, so a close needs no extra cycles.
  chain_t              point_chain;
  chain_t              piece  [PIECE_N];
  chain_t              joined;
  logic [PIECE_N-2:0]  join_write;
  logic [WORD_W-1:0]   join_addr [PIECE_N-1];
  logic [WORD_W-1:0]   join_data [PIECE_N-1];
  logic [CTX_W-1:0]    older_ctx;
  logic [CTX_W-1:0]    younger_ctx;
  logic                has_younger;

  assign older_ctx   = prev_q[emit_ctx];
  assign younger_ctx = next_q[emit_ctx];
  assign has_younger = !is_newest;

  always_comb begin
    point_chain.filled   = store;
    point_chain.head = new_word;
    point_chain.tail = new_word;
  end

  always_comb begin
    for (int i = 0; i < PIECE_N; i++) begin
      piece[i] = '0;
    end
    if (is_oldest) begin
      piece[0] = release_q;
      piece[1] = point_chain;
      if (close) begin
        piece[2] = ext_q[emit_ctx];
        if (has_younger) begin
          piece[3] = own_q[younger_ctx];
        end
      end
    end else if (close) begin
      piece[0] = ext_q[older_ctx];
      piece[1] = own_q[emit_ctx];
      piece[2] = point_chain;
      piece[3] = ext_q[emit_ctx];
    end else begin
      piece[0] = own_q[emit_ctx];
      piece[1] = point_chain;
    end
  end

  always_comb begin
    joined = '0;
    for (int i = PIECE_N - 1; i >= 0; i--) begin
      if (piece[i].filled) begin
        joined.filled   = 1'b1;
        joined.head = piece[i].head;
      end
    end
    for (int i = 0; i < PIECE_N; i++) begin
      if (piece[i].filled) begin
        joined.tail = piece[i].tail;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < PIECE_N - 1; i++) begin
      join_write[i] = 1'b0;
      join_addr[i]  = piece[i].tail;
      join_data[i]  = '0;
      for (int j = PIECE_N - 1; j > i; j--) begin
        if (piece[j].filled) begin
          join_write[i] = take & piece[i].filled;
          join_data[i]  = piece[j].head;
        end
      end
    end
  end

  // ==========================================================================
  // Macro access
  // ==========================================================================

  logic                read_now;
  logic [WORD_W-1:0]   link_read;
  logic [WORD_W-1:0]   release_next;
  logic [WORD_W-1:0]   stack_next;
  logic [63:0]         macro_rdata;

  assign read_now     = read_phase_q & !block & release_q.filled & (queue_pending < 3'(QUEUE_N));
  // One link read port: the release chain moves only in read cycles and the
  // free stack pops only in write cycles.
  assign link_read    = link_q[read_phase_q ? release_q.head : stack_top_q];
  assign release_next = link_read;
  assign stack_next   = link_read;

  gce_sram_512x64 u_rob (
    .clk     (clk),
    .scan_en (scan_en),
    .block   (block),
    .enable  (store | read_now),
    .write   (store),
    .read    (read_now),
    .addr    (store ? new_word : release_q.head),
    .wdata   (64'(emit_point)),
    .rdata   (macro_rdata)
  );

  // ==========================================================================
  // Links, free words and the release chain
  // ==========================================================================

  // The free push of a read cycle shares the first write port, since no
  // point is stored in a read cycle.
  logic                first_write;
  logic [WORD_W-1:0]   first_addr;
  logic [WORD_W-1:0]   first_data;

  assign first_write = read_now | join_write[0];
  assign first_addr  = read_now ? release_q.head : join_addr[0];
  assign first_data  = read_now ? stack_top_q : join_data[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int w = 0; w < WORD_N; w++) begin
        link_q[w] <= '0;
      end
    end else begin
      if (first_write) begin
        link_q[first_addr] <= first_data;
      end
      for (int i = 1; i < PIECE_N - 1; i++) begin
        if (join_write[i]) begin
          link_q[join_addr[i]] <= join_data[i];
        end
      end
    end
  end

  free_port : assert property (@(posedge clk) disable iff (!rst_n)
    !(read_now & (|join_write)))
    else $error("gce_rob: free push and chain join in one cycle");

  // Words never used come from a counter, since the links clear to zero.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stack_top_q <= '0;
      fresh_q     <= '0;
      used_q      <= '0;
    end else begin
      if (read_now) begin
        stack_top_q <= release_q.head;
      end else if (store && stack_ne) begin
        stack_top_q <= stack_next;
      end
      if (store && !stack_ne) begin
        fresh_q <= fresh_q + COUNT_W'(1);
      end
      if (store) begin
        used_q <= used_q + COUNT_W'(1);
      end else if (read_now) begin
        used_q <= used_q - COUNT_W'(1);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_q <= '0;
    end else if (take && is_oldest) begin
      release_q <= joined;
    end else if (read_now) begin
      release_q.head <= release_next;
      if (release_q.head == release_q.tail) begin
        release_q.filled <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Path order of open segments
  // ==========================================================================

  logic                removed_any;
  logic [CTX_W-1:0]    removed_newest;
  logic                alloc_first;

  // State after the close, before the open
  assign removed_any    = |(open_q & ~(close ? (CTX_N'(1) << emit_ctx) : '0));
  assign removed_newest = (close && is_newest) ? older_ctx : newest_q;
  assign alloc_first    = !removed_any;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_q   <= '0;
      oldest_q <= '0;
      newest_q <= '0;
      for (int c = 0; c < CTX_N; c++) begin
        prev_q[c] <= '0;
        next_q[c] <= '0;
        own_q[c]  <= '0;
        ext_q[c]  <= '0;
      end
    end else begin
      if (take && !is_oldest) begin
        if (close) begin
          ext_q[older_ctx] <= joined;
        end else begin
          own_q[emit_ctx] <= joined;
        end
      end
      if (close) begin
        open_q[emit_ctx] <= 1'b0;
        if (is_oldest) begin
          oldest_q <= younger_ctx;
          if (has_younger) begin
            own_q[younger_ctx] <= '0;
          end
        end else begin
          next_q[older_ctx] <= younger_ctx;
        end
        if (has_younger) begin
          prev_q[younger_ctx] <= older_ctx;
        end
        if (is_newest) begin
          newest_q <= older_ctx;
        end
      end
      if (alloc_valid) begin
        open_q[alloc_ctx] <= 1'b1;
        own_q[alloc_ctx]  <= '0;
        ext_q[alloc_ctx]  <= '0;
        prev_q[alloc_ctx] <= removed_newest;
        newest_q          <= alloc_ctx;
        if (alloc_first) begin
          oldest_q <= alloc_ctx;
        end else begin
          next_q[removed_newest] <= alloc_ctx;
        end
      end
    end
  end

  // ==========================================================================
  // Read pipeline and output queue
  // ==========================================================================

  logic [POINT_W-1:0]  queue_q [QUEUE_N];
  logic [1:0]          queue_head_q;
  logic [1:0]          queue_tail_q;
  logic                queue_push;
  logic                queue_pop;
  logic [POINT_W-1:0]  queue_in;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_phase_q <= 1'b0;
      read_d1_q    <= 1'b0;
      read_d2_q    <= 1'b0;
    end else begin
      read_phase_q <= !read_phase_q;
      read_d1_q    <= read_now;
      read_d2_q    <= read_d1_q;
    end
  end

  // Macro data is taken on the second edge after its read (two-cycle path).
  assign queue_push = bypass | read_d2_q;
  assign queue_in   = read_d2_q ? macro_rdata[POINT_W-1:0] : emit_point;
  assign queue_pop  = rel_valid & rel_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < QUEUE_N; i++) begin
        queue_q[i] <= '0;
      end
      queue_head_q  <= '0;
      queue_tail_q  <= '0;
      queue_count_q <= '0;
    end else begin
      if (queue_push) begin
        queue_q[queue_tail_q] <= queue_in;
        queue_tail_q          <= queue_tail_q + 2'd1;
      end
      if (queue_pop) begin
        queue_head_q <= queue_head_q + 2'd1;
      end
      queue_count_q <= queue_count_q + 3'(queue_push) - 3'(queue_pop);
    end
  end

  assign rel_valid = queue_count_q != '0;
  assign rel_data  = {29'd0, queue_q[queue_head_q][POINT_W-2:0]};
  assign rel_last  = queue_q[queue_head_q][POINT_W-1];
  assign empty     = (used_q == '0) & (queue_count_q == '0) & !read_d1_q & !read_d2_q;

  // ==========================================================================
  // Checks
  // ==========================================================================

  read_spacing : assert property (@(posedge clk) disable iff (!rst_n)
    read_now |=> !read_now)
    else $error("gce_rob: read in two consecutive cycles");

  read_capture : assert property (@(posedge clk) disable iff (!rst_n)
    (read_d2_q & queue_push) == $past(read_now, 2))
    else $error("gce_rob: read data not captured two cycles after its read");

  push_single : assert property (@(posedge clk) disable iff (!rst_n)
    !(bypass & read_d2_q))
    else $error("gce_rob: bypass and macro data in one cycle");

  emit_open : assert property (@(posedge clk) disable iff (!rst_n)
    emit_valid |-> open_q[emit_ctx])
    else $error("gce_rob: emission from a closed segment");

  queue_room : assert property (@(posedge clk) disable iff (!rst_n)
    queue_push |-> (queue_count_q < 3'(QUEUE_N)) | queue_pop)
    else $error("gce_rob: output queue overflow");

endmodule
