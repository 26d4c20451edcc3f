// ============================================================================
// gce_vbuf.sv: vertex FIFO in one 512x64 macro
// ============================================================================

module gce_vbuf
  import gce_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              block,
  input  logic              scan_en,

  // From the source slice
  input  logic              vtx_valid,
  input  logic [VTX_W-1:0]  vtx_data,
  output logic              vtx_ready,

  // To the contexts
  output logic              vert_valid,
  output logic [VTX_W-1:0]  vert_data,
  input  logic              vert_ready,

  output logic              empty
);

  localparam int WORD_N  = 512;
  localparam int WORD_W  = 9;
  localparam int COUNT_W = 10;
  localparam int QUEUE_N = 3;

  // ==========================================================================
  // Pointers and phase
  // ==========================================================================

  logic               read_phase_q;
  logic [WORD_W-1:0]  write_ptr_q;
  logic [WORD_W-1:0]  read_ptr_q;
  logic [COUNT_W-1:0] stored_q;
  logic               read_d1_q;
  logic               read_d2_q;
  logic               write_now;
  logic               read_now;
  logic [2:0]         pending;
  logic [1:0]         queue_count_q;
  logic [63:0]        macro_rdata;

  assign vtx_ready = !read_phase_q & !block & (stored_q < COUNT_W'(WORD_N));
  assign write_now = vtx_valid & vtx_ready;

  // Reads wait until the queue can hold every read in flight.
  assign pending  = 3'(queue_count_q) + 3'(vert_valid) + 3'(read_d1_q) + 3'(read_d2_q);
  assign read_now = read_phase_q & !block & (stored_q != '0) & (pending < 3'(QUEUE_N + 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_phase_q <= 1'b0;
      write_ptr_q  <= '0;
      read_ptr_q   <= '0;
      stored_q     <= '0;
      read_d1_q    <= 1'b0;
      read_d2_q    <= 1'b0;
    end else begin
      read_phase_q <= !read_phase_q;
      read_d1_q    <= read_now;
      read_d2_q    <= read_d1_q;
      if (write_now) begin
        write_ptr_q <= write_ptr_q + WORD_W'(1);
        stored_q    <= stored_q + COUNT_W'(1);
      end
      if (read_now) begin
        read_ptr_q <= read_ptr_q + WORD_W'(1);
        stored_q   <= stored_q - COUNT_W'(1);
      end
    end
  end

  gce_sram_512x64 u_vbuf (
    .clk     (clk),
    .scan_en (scan_en),
    .block   (block),
    .enable  (write_now | read_now),
    .write   (write_now),
    .read    (read_now),
    .addr    (write_now ? write_ptr_q : read_ptr_q),
    .wdata   (64'(vtx_data)),
    .rdata   (macro_rdata)
  );

  // ==========================================================================
  // Read queue and output register
  // ==========================================================================

  logic [VTX_W-1:0]  queue_q [QUEUE_N];
  logic [1:0]        queue_head_q;
  logic [1:0]        queue_tail_q;
  logic              queue_push;
  logic              queue_pop;
  logic              out_free;
  logic [VTX_W-1:0]  queue_head_data;

  // Macro data is taken on the second edge after its read (two-cycle path).
  assign queue_push = read_d2_q;
  assign out_free   = !vert_valid | vert_ready;
  assign queue_pop  = out_free & (queue_count_q != '0);

  // Under a long stall all three entries fill behind the output register, so
  // the queue keeps three. Its head wraps at 2, and the read is built as a
  // three-way select so that no index passes the end.
  assign queue_head_data = (queue_head_q == 2'd2) ? queue_q[2] : queue_q[queue_head_q[0]];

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
        queue_q[queue_tail_q] <= macro_rdata[VTX_W-1:0];
        queue_tail_q          <= (queue_tail_q == 2'(QUEUE_N - 1)) ? '0 : queue_tail_q + 2'd1;
      end
      if (queue_pop) begin
        queue_head_q <= (queue_head_q == 2'(QUEUE_N - 1)) ? '0 : queue_head_q + 2'd1;
      end
      queue_count_q <= queue_count_q + 2'(queue_push) - 2'(queue_pop);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vert_valid <= 1'b0;
      vert_data  <= '0;
    end else if (out_free) begin
      vert_valid <= queue_count_q != '0;
      if (queue_count_q != '0) begin
        vert_data <= queue_head_data;
      end
    end
  end

  assign empty = (stored_q == '0) & !read_d1_q & !read_d2_q & (queue_count_q == '0) & !vert_valid;

  // ==========================================================================
  // Checks
  // ==========================================================================

  read_spacing : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    read_now |=> !read_now)
    else $error("gce_vbuf: read in two consecutive cycles");

  read_capture : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    queue_push == $past(read_now, 2))
    else $error("gce_vbuf: read data not captured two cycles after its read");

  queue_room : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    queue_push |-> (queue_count_q < 2'(QUEUE_N)) | queue_pop)
    else $error("gce_vbuf: read queue overflow");

endmodule
