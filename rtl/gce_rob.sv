// ============================================================================
// gce_rob.sv: path-ordered reorder window with word links
// ============================================================================

module gce_rob
  import gce_pkg::*;
#(
  parameter int LANES = 1,
  parameter int CTX_N = context_count(LANES),
  parameter int CTX_W = $clog2(CTX_N)
) (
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

  // Above one lane a stored point waits in a write queue for a cycle without
  // a macro read, so that neither a read nor a close's link steps hold the
  // emission back. A word is not read while its write is queued. Closes
  // take fewer join cycles there too.
  localparam bit WRITE_QUEUE = LANES > 1;
  localparam bit FAST_CLOSE  = LANES > 1;
  localparam int WRITE_N     = 4;
  localparam int WRITE_W     = $clog2(WRITE_N);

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
  chain_t              own_chain [CTX_N];
  chain_t              ext_chain [CTX_N];
  logic [CTX_W-1:0]    oldest_q;
  logic [CTX_W-1:0]    newest_q;
  logic                read_phase_q;
  logic                read_d1_q;
  logic                read_d2_q;

  // Released words stay linked in front of the release chain as the free
  // list, so one chain runs from the oldest free word to the newest stored one.
  logic [WORD_W-1:0]   chain_head_q;
  logic [WORD_W-1:0]   chain_tail_q;
  logic [WORD_W-1:0]   release_head_q;
  logic                release_filled_q;
  logic [COUNT_W-1:0]  free_count_q;
  logic [COUNT_W-1:0]  fresh_q;
  logic [COUNT_W-1:0]  used_q;

  // Input buffer
  logic                buffer_valid_q;
  logic [CTX_W-1:0]    buffer_ctx_q;
  logic [POINT_W-1:0]  buffer_point_q;
  logic                buffer_close_q;
  logic                point_done_q;
  logic                captured_q;

  // Close in progress
  logic                close_oldest_q;
  logic [CTX_W-1:0]    close_prev_q;
  logic [CTX_W-1:0]    close_next_q;
  chain_t              gather_q;
  chain_t              trail_q;
  logic                step_trail_q;
  logic                step_final_q;

  logic [2:0]          queue_count_q;

  // ==========================================================================
  // Emission handling
  // ==========================================================================

  logic                capture;
  logic                is_oldest;
  logic                point_pending;
  logic                bypass_ok;
  logic                room;
  logic                bypass;
  logic                store;
  logic                point_now;
  logic                do_trail;
  logic                do_final;
  logic                finish;
  logic                take;
  logic                merge;
  logic                write_room;
  logic                release_queued;

  // A close is captured in its first cycle in the buffer, before the
  // context can be opened again.
  assign capture       = buffer_valid_q & buffer_close_q & !captured_q;
  assign is_oldest     = captured_q ? close_oldest_q : (buffer_ctx_q == oldest_q);
  assign point_pending = buffer_valid_q & !point_done_q;

  // Nothing older may wait in the macro or be on its way out of it.
  assign bypass_ok = is_oldest & !release_filled_q & !read_d1_q & !read_d2_q
                   & (queue_count_q < 3'(QUEUE_N));

  // Younger segments leave the last words to the oldest one.
  assign room = is_oldest ? (used_q < COUNT_W'(WORD_N))
                          : (used_q < COUNT_W'(WORD_N - RESERVE));

  assign bypass    = point_pending & bypass_ok;
  assign store     = point_pending & !bypass_ok & !block & room
                   & (WRITE_QUEUE ? write_room : !read_phase_q);
  assign point_now = bypass | store;

  // Joins of a close, one link write each
  assign do_trail = buffer_valid_q & point_done_q & step_trail_q;
  assign do_final = buffer_valid_q & point_done_q & !step_trail_q & step_final_q;

  assign finish = buffer_close_q ? ((point_done_q & !(step_trail_q & step_final_q)) | merge)
                                 : point_now;

  // A younger segment's point is taken only if it can be stored behind the
  // buffered one, so it never holds up the oldest segment.
  assign emit_ready = !block & (!buffer_valid_q | finish)
                    & ((emit_ctx == oldest_q) | (used_q < COUNT_W'(WORD_N - RESERVE - 1)));
  assign take       = emit_valid & emit_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_valid_q <= 1'b0;
      buffer_ctx_q   <= '0;
      buffer_close_q <= 1'b0;
      point_done_q   <= 1'b0;
      captured_q     <= 1'b0;
    end else begin
      if (take) begin
        buffer_valid_q <= 1'b1;
        buffer_ctx_q   <= emit_ctx;
        buffer_close_q <= emit_close;
        point_done_q   <= 1'b0;
        captured_q     <= 1'b0;
      end else if (finish) begin
        buffer_valid_q <= 1'b0;
      end else begin
        if (point_now) begin
          point_done_q <= 1'b1;
        end
        if (capture) begin
          captured_q <= 1'b1;
        end
      end
    end
  end

  logic                buffer_clk;

  gce_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_point_q <= '0;
    end else begin
      buffer_point_q <= emit_point;
    end
  end

  // ==========================================================================
  // Context chain reads
  // ==========================================================================

  logic [CTX_W-1:0]    own_index;
  logic [CTX_W-1:0]    ext_index;
  chain_t              own_read;
  chain_t              ext_read;
  logic [CTX_W-1:0]    older_ctx;
  logic [CTX_W-1:0]    younger_ctx;
  logic                is_newest;

  assign own_index   = (captured_q & close_oldest_q) ? close_next_q : buffer_ctx_q;
  assign ext_index   = captured_q ? close_prev_q : buffer_ctx_q;
  assign own_read    = own_chain[own_index];
  assign ext_read    = ext_chain[ext_index];
  assign older_ctx   = prev_q[buffer_ctx_q];
  assign younger_ctx = next_q[buffer_ctx_q];
  assign is_newest   = buffer_ctx_q == newest_q;

  // ==========================================================================
  // Free words and the release chain
  // ==========================================================================

  logic                read_now;
  logic                chain_alloc;
  logic [WORD_W-1:0]   word;
  logic                chain_filled;
  logic                chain_left;
  logic                release_last;
  logic [WORD_W-1:0]   link_read;
  logic [2:0]          queue_pending;
  logic                release_append;
  chain_t              release_source;
  chain_t              point_chain;

  assign queue_pending = queue_count_q + 3'(read_d1_q) + 3'(read_d2_q);
  assign read_now      = (WRITE_QUEUE ? (!read_d1_q & !release_queued) : read_phase_q)
                       & !block & release_filled_q & (queue_pending < 3'(QUEUE_N));

  // Words never used come from a counter, since the links clear to zero.
  assign chain_alloc  = store & (free_count_q != '0);
  assign word         = (free_count_q != '0) ? chain_head_q : fresh_q[WORD_W-1:0];
  assign chain_filled = release_filled_q | (free_count_q != '0);
  assign chain_left   = chain_filled & !(chain_alloc & (chain_head_q == chain_tail_q));
  assign release_last = release_head_q == chain_tail_q;

  // At one lane one link read port serves both chain ends: the release
  // chain moves only in read cycles and free words are taken only in cycles
  // without a read.
  logic [WORD_W-1:0]   read_addr;
  logic                write_pending_q;
  logic [WORD_W-1:0]   write_addr_q;
  logic [WORD_W-1:0]   write_data_q;
  logic                second_pending_q;
  logic [WORD_W-1:0]   second_addr_q;
  logic [WORD_W-1:0]   second_data_q;

  assign read_addr = read_phase_q ? release_head_q : chain_head_q;

  // A link written in the previous cycle is still in a write register.
  assign link_read = (write_pending_q && write_addr_q == read_addr) ? write_data_q
                   : (second_pending_q && second_addr_q == read_addr) ? second_data_q
                   : link_q[read_addr];

  // Above one lane a free word may be taken in a read cycle, through a
  // second link read port.
  logic [WORD_W-1:0]   alloc_link;
  logic [WORD_W-1:0]   release_link;

  if (WRITE_QUEUE) begin : g_two_links
    assign alloc_link   = (write_pending_q && write_addr_q == chain_head_q) ? write_data_q
                        : (second_pending_q && second_addr_q == chain_head_q) ? second_data_q
                        : link_q[chain_head_q];
    assign release_link = (write_pending_q && write_addr_q == release_head_q) ? write_data_q
                        : (second_pending_q && second_addr_q == release_head_q) ? second_data_q
                        : link_q[release_head_q];
  end else begin : g_one_link
    assign alloc_link   = link_read;
    assign release_link = link_read;
  end

  always_comb begin
    point_chain.filled = 1'b1;
    point_chain.head   = word;
    point_chain.tail   = word;
  end

  assign release_append = (store & is_oldest) | ((do_trail | do_final) & close_oldest_q);

  always_comb begin
    if (store) begin
      release_source = point_chain;
    end else if (do_trail) begin
      release_source = trail_q;
    end else begin
      release_source = own_read;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_head_q     <= '0;
      chain_tail_q     <= '0;
      release_head_q   <= '0;
      release_filled_q <= 1'b0;
    end else begin
      if (chain_alloc) begin
        chain_head_q <= alloc_link;
      end
      if (read_now && !release_last) begin
        release_head_q <= release_link;
      end
      if (release_append && release_source.filled) begin
        chain_tail_q     <= release_source.tail;
        release_filled_q <= 1'b1;
        if (!chain_left) begin
          chain_head_q <= release_source.head;
        end
        if (!release_filled_q || (read_now && release_last)) begin
          release_head_q <= release_source.head;
        end
      end else if (read_now && release_last) begin
        release_filled_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_count_q <= '0;
      fresh_q      <= '0;
      used_q       <= '0;
    end else begin
      if (store && !chain_alloc) begin
        fresh_q <= fresh_q + COUNT_W'(1);
      end
      if (chain_alloc && !(WRITE_QUEUE && read_now)) begin
        free_count_q <= free_count_q - COUNT_W'(1);
      end else if (read_now && !(WRITE_QUEUE && chain_alloc)) begin
        free_count_q <= free_count_q + COUNT_W'(1);
      end
      if (store && !(WRITE_QUEUE && read_now)) begin
        used_q <= used_q + COUNT_W'(1);
      end else if (read_now && !(WRITE_QUEUE && store)) begin
        used_q <= used_q - COUNT_W'(1);
      end
    end
  end

  // ==========================================================================
  // Link writes
  // ==========================================================================

  chain_t              point_target;
  chain_t              join_target;
  chain_t              join_source;
  chain_t              joined;
  logic                link_write;
  logic [WORD_W-1:0]   link_addr;
  logic [WORD_W-1:0]   link_data;

  assign point_target = captured_q ? gather_q : own_read;

  // Exactly one chain append per cycle
  always_comb begin
    join_target = '0;
    join_source = '0;
    if (store) begin
      join_source = point_chain;
      if (is_oldest) begin
        join_target.filled = chain_left;
        join_target.tail   = chain_tail_q;
      end else begin
        join_target = point_target;
      end
    end else if (do_trail) begin
      join_source = trail_q;
      if (close_oldest_q) begin
        join_target.filled = chain_filled;
        join_target.tail   = chain_tail_q;
      end else begin
        join_target = gather_q;
      end
    end else if (do_final) begin
      if (close_oldest_q) begin
        join_source        = own_read;
        join_target.filled = chain_filled;
        join_target.tail   = chain_tail_q;
      end else begin
        join_source = gather_q;
        join_target = ext_read;
      end
    end
  end

  always_comb begin
    if (join_target.filled) begin
      joined.filled = 1'b1;
      joined.head   = join_target.head;
      joined.tail   = join_source.filled ? join_source.tail : join_target.tail;
    end else begin
      joined = join_source;
    end
  end

  assign link_write = join_target.filled & join_source.filled;
  assign link_addr  = join_target.tail;
  assign link_data  = join_source.head;

  // The link write is registered so that the chain selection and the word
  // decode fall into separate cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending_q <= 1'b0;
      write_addr_q    <= '0;
      write_data_q    <= '0;
    end else begin
      write_pending_q <= link_write;
      if (link_write) begin
        write_addr_q <= link_addr;
        write_data_q <= link_data;
      end
    end
  end

  // Each word has its own clock gate, since a hold multiplexer on every
  // link bit would double the size of the array.
  for (genvar w = 0; w < WORD_N; w++) begin : g_word
    logic word_clk;
    logic second_hit;

    assign second_hit = second_pending_q && second_addr_q == WORD_W'(w);

    gce_clock_gate u_gate (
      .clk         (clk),
      .enable      ((write_pending_q && write_addr_q == WORD_W'(w)) || second_hit),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    logic [WORD_W-1:0] value_q;

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n) begin
        value_q <= '0;
      end else begin
        value_q <= second_hit ? second_data_q : write_data_q;
      end
    end

    assign link_q[w] = value_q;
  end

  // ==========================================================================
  // Close in one cycle
  // ==========================================================================

  // Above one lane a younger segment's close with nothing to trail stores
  // its point and joins its chain to the older segment's extension in the
  // same cycle, through a second link write. A close takes one cycle then,
  // where the joins would otherwise spend a store slot.
  logic [CTX_W-1:0]    prev_index;
  logic [CTX_W-1:0]    ext_target;
  chain_t              prev_read;
  chain_t              merged;
  chain_t              ext_joined;
  logic                no_trail;

  assign prev_index = captured_q ? close_prev_q : older_ctx;
  assign prev_read  = ext_chain[prev_index];
  assign no_trail   = captured_q ? !step_trail_q : !ext_read.filled;
  assign merge      = FAST_CLOSE & store & buffer_close_q & !is_oldest & no_trail;

  always_comb begin
    merged = joined;
    if (prev_read.filled) begin
      merged.head = prev_read.head;
    end
  end

  assign ext_target = merge ? prev_index : close_prev_q;
  assign ext_joined = merge ? merged : joined;

  if (FAST_CLOSE) begin : g_second_write
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        second_pending_q <= 1'b0;
        second_addr_q    <= '0;
        second_data_q    <= '0;
      end else begin
        second_pending_q <= merge & prev_read.filled;
        if (merge && prev_read.filled) begin
          second_addr_q <= prev_read.tail;
          second_data_q <= joined.head;
        end
      end
    end
  end else begin : g_one_write
    assign second_pending_q = 1'b0;
    assign second_addr_q    = '0;
    assign second_data_q    = '0;
  end

  // ==========================================================================
  // Close state
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_oldest_q <= 1'b0;
      close_prev_q   <= '0;
      close_next_q   <= '0;
      gather_q       <= '0;
      trail_q        <= '0;
      step_trail_q   <= 1'b0;
      step_final_q   <= 1'b0;
    end else begin
      if (capture) begin
        close_oldest_q <= is_oldest;
        close_prev_q   <= older_ctx;
        close_next_q   <= younger_ctx;
        trail_q        <= ext_read;
        step_trail_q   <= ext_read.filled;
        // Above one lane an oldest segment skips the final join when the
        // next segment has stored nothing yet.
        step_final_q   <= !is_oldest | (!is_newest & (!FAST_CLOSE | own_chain[younger_ctx].filled));
      end else if (do_trail) begin
        step_trail_q <= 1'b0;
      end else if (do_final) begin
        step_final_q <= 1'b0;
      end
      if (store && !is_oldest && buffer_close_q) begin
        gather_q <= joined;
      end else if (capture) begin
        gather_q <= own_read;
      end else if (do_trail && !close_oldest_q) begin
        gather_q <= joined;
      end
    end
  end

  // ==========================================================================
  // Context chains
  // ==========================================================================

  // Each context's own and extension chains sit behind their own clock gates.
  // Both take the joined chain, and an open clears only the filled flag.
  logic                own_write;
  logic                ext_write;

  assign own_write = store & !is_oldest & !buffer_close_q;
  assign ext_write = (do_final & !close_oldest_q) | merge;

  for (genvar c = 0; c < CTX_N; c++) begin : g_ctx
    logic   opened;
    logic   own_enable;
    logic   ext_enable;
    logic   own_clk;
    logic   ext_clk;
    chain_t own_value_q;
    chain_t ext_value_q;

    assign opened     = alloc_valid & (alloc_ctx == CTX_W'(c));
    assign own_enable = opened | (own_write & (buffer_ctx_q == CTX_W'(c)));
    assign ext_enable = opened | (ext_write & (ext_target == CTX_W'(c)));

    gce_clock_gate u_own_gate (
      .clk         (clk),
      .enable      (own_enable),
      .test_enable (scan_en),
      .gated_clk   (own_clk)
    );

    gce_clock_gate u_ext_gate (
      .clk         (clk),
      .enable      (ext_enable),
      .test_enable (scan_en),
      .gated_clk   (ext_clk)
    );

    always_ff @(posedge own_clk or negedge rst_n) begin
      if (!rst_n) begin
        own_value_q <= '0;
      end else begin
        own_value_q.filled <= !opened;
        own_value_q.head   <= joined.head;
        own_value_q.tail   <= joined.tail;
      end
    end

    always_ff @(posedge ext_clk or negedge rst_n) begin
      if (!rst_n) begin
        ext_value_q <= '0;
      end else begin
        ext_value_q.filled <= !opened;
        ext_value_q.head   <= ext_joined.head;
        ext_value_q.tail   <= ext_joined.tail;
      end
    end

    assign own_chain[c] = own_value_q;
    assign ext_chain[c] = ext_value_q;
  end

  // ==========================================================================
  // Path order of open segments
  // ==========================================================================

  logic                removed_any;
  logic [CTX_W-1:0]    removed_newest;
  logic                alloc_first;

  // State after the close, before the open
  assign removed_any    = |(open_q & ~(capture ? (CTX_N'(1) << buffer_ctx_q) : '0));
  assign removed_newest = (capture && is_newest) ? older_ctx : newest_q;
  assign alloc_first    = !removed_any;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_q   <= '0;
      oldest_q <= '0;
      newest_q <= '0;
      for (int c = 0; c < CTX_N; c++) begin
        prev_q[c] <= '0;
        next_q[c] <= '0;
      end
    end else begin
      if (capture) begin
        open_q[buffer_ctx_q] <= 1'b0;
        if (is_oldest) begin
          oldest_q <= younger_ctx;
        end else begin
          next_q[older_ctx] <= younger_ctx;
        end
        if (!is_newest) begin
          prev_q[younger_ctx] <= older_ctx;
        end
        if (is_newest) begin
          newest_q <= older_ctx;
        end
      end
      if (alloc_valid) begin
        open_q[alloc_ctx] <= 1'b1;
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
  // Macro access
  // ==========================================================================

  logic [63:0]         macro_rdata;
  logic                macro_write;
  logic [WORD_W-1:0]   macro_word;
  logic [POINT_W-1:0]  macro_point;

  if (WRITE_QUEUE) begin : g_write_queue
    logic [WORD_W-1:0]  word_q [WRITE_N];
    logic [POINT_W-1:0] point_q [WRITE_N];
    logic [WRITE_N-1:0] valid_q;
    logic [WRITE_W-1:0] head_q;
    logic [WRITE_W-1:0] tail_q;
    logic [WRITE_N-1:0] match;

    assign macro_write = valid_q[head_q] & !read_now & !block;
    assign macro_word  = word_q[head_q];
    assign macro_point = point_q[head_q];
    assign write_room  = !valid_q[tail_q];

    for (genvar i = 0; i < WRITE_N; i++) begin : g_entry
      logic               entry_clk;
      logic [WORD_W-1:0]  entry_word_q;
      logic [POINT_W-1:0] entry_point_q;

      gce_clock_gate u_gate (
        .clk         (clk),
        .enable      (store && tail_q == WRITE_W'(i)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
          entry_word_q  <= '0;
          entry_point_q <= '0;
        end else begin
          entry_word_q  <= word;
          entry_point_q <= buffer_point_q;
        end
      end

      assign word_q[i]  = entry_word_q;
      assign point_q[i] = entry_point_q;
      assign match[i]   = valid_q[i] & (entry_word_q == release_head_q);
    end

    assign release_queued = |match;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q <= '0;
        head_q  <= '0;
        tail_q  <= '0;
      end else begin
        if (macro_write) begin
          valid_q[head_q] <= 1'b0;
          head_q          <= head_q + WRITE_W'(1);
        end
        if (store) begin
          valid_q[tail_q] <= 1'b1;
          tail_q          <= tail_q + WRITE_W'(1);
        end
      end
    end
  end else begin : g_direct_write
    assign macro_write    = store;
    assign macro_word     = word;
    assign macro_point    = buffer_point_q;
    assign write_room     = 1'b1;
    assign release_queued = 1'b0;
  end

  gce_sram_512x64 u_rob (
    .clk     (clk),
    .scan_en (scan_en),
    .block   (block),
    .enable  (macro_write | read_now),
    .write   (macro_write),
    .read    (read_now),
    .addr    (macro_write ? macro_word : release_head_q),
    .wdata   (64'(macro_point)),
    .rdata   (macro_rdata)
  );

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
  assign queue_in   = read_d2_q ? macro_rdata[POINT_W-1:0] : buffer_point_q;
  assign queue_pop  = rel_valid & rel_ready;

  for (genvar i = 0; i < QUEUE_N; i++) begin : g_queue
    logic               entry_clk;
    logic [POINT_W-1:0] entry_q;

    gce_clock_gate u_gate (
      .clk         (clk),
      .enable      (queue_push && queue_tail_q == 2'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_q <= '0;
      end else begin
        entry_q <= queue_in;
      end
    end

    assign queue_q[i] = entry_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head_q  <= '0;
      queue_tail_q  <= '0;
      queue_count_q <= '0;
    end else begin
      if (queue_push) begin
        queue_tail_q <= queue_tail_q + 2'd1;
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
  assign empty     = (used_q == '0) & (queue_count_q == '0) & !read_d1_q & !read_d2_q
                   & !buffer_valid_q;

  // ==========================================================================
  // Checks
  // ==========================================================================

  read_spacing : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    read_now |=> !read_now)
    else $error("gce_rob: read in two consecutive cycles");

  read_capture : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (read_d2_q & queue_push) == $past(read_now, 2))
    else $error("gce_rob: read data not captured two cycles after its read");

  push_single : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(bypass & read_d2_q))
    else $error("gce_rob: bypass and macro data in one cycle");

  emit_open : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    emit_valid |-> open_q[emit_ctx])
    else $error("gce_rob: emission from a closed segment");

  queue_room : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    queue_push |-> (queue_count_q < 3'(QUEUE_N)) | queue_pop)
    else $error("gce_rob: output queue overflow");

  word_count : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    used_q == fresh_q - free_count_q)
    else $error("gce_rob: free and used words disagree");

endmodule
