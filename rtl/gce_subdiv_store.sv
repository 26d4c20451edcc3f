// ============================================================================
// gce_subdiv_store.sv: shared store of pending midpoints
// ============================================================================

module gce_subdiv_store
  import gce_pkg::*;
#(
  parameter int STORE_N = 64,
  parameter int ENTRY_W = $clog2(STORE_N)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Midpoint write
  input  logic                 fill,
  input  logic [ENTRY_W-1:0]   fill_index,
  input  logic [POS_W-2:0]     fill_pos,
  input  logic [2*CODE_W-1:0]  fill_point,
  input  logic                 fill_accept,
  input  logic [ENTRY_W-1:0]   fill_next,

  // Link write
  input  logic                 link,
  input  logic [ENTRY_W-1:0]   link_index,
  input  logic [ENTRY_W-1:0]   link_next,

  // Accepted bit write
  input  logic                 accept,
  input  logic [ENTRY_W-1:0]   accept_index,

  // Issue reads of the end points
  input  logic [ENTRY_W-1:0]   left_index,
  output logic [2*CODE_W-1:0]  left_point,
  input  logic [ENTRY_W-1:0]   right_index,
  output logic [2*CODE_W-1:0]  right_point,

  // Emission reads
  input  logic [ENTRY_W-1:0]   emit_index,
  output logic [2*CODE_W-1:0]  emit_point,
  input  logic [ENTRY_W-1:0]   follow_index,
  output logic [ENTRY_W-1:0]   follow_next,

  // Refill read
  input  logic [ENTRY_W-1:0]   refill_index,
  output logic [POS_W-2:0]     refill_pos,
  output logic                 refill_accept,

  // Decision reads
  input  logic [ENTRY_W-1:0]   right_pos_index,
  output logic [POS_W-2:0]     right_pos,
  input  logic [ENTRY_W-1:0]   check_index,
  output logic [ENTRY_W-1:0]   check_next
);

  logic [POS_W-2:0]     pos_q    [STORE_N];
  logic [2*CODE_W-1:0]  point_q  [STORE_N];
  logic [ENTRY_W-1:0]   next_q   [STORE_N];
  logic [STORE_N-1:0]   accept_q;

  logic [STORE_N-1:0]   fill_hit;
  logic [STORE_N-1:0]   link_hit;
  logic [STORE_N-1:0]   accept_hit;

  always_comb begin
    for (int i = 0; i < STORE_N; i++) begin
      fill_hit[i]   = fill & (fill_index == ENTRY_W'(i));
      link_hit[i]   = link & (link_index == ENTRY_W'(i));
      accept_hit[i] = accept & (accept_index == ENTRY_W'(i));
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================

  for (genvar i = 0; i < STORE_N; i++) begin : g_entry
    logic                data_clk;
    logic                link_clk;
    logic [POS_W-2:0]    entry_pos_q;
    logic [2*CODE_W-1:0] entry_point_q;
    logic [ENTRY_W-1:0]  entry_next_q;
    logic                entry_accept_q;

    gce_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (fill_hit[i]),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_pos_q   <= '0;
        entry_point_q <= '0;
      end else begin
        entry_pos_q   <= fill_pos;
        entry_point_q <= fill_point;
      end
    end

    gce_clock_gate u_link_gate (
      .clk         (clk),
      .enable      (fill_hit[i] | link_hit[i] | accept_hit[i]),
      .test_enable (scan_en),
      .gated_clk   (link_clk)
    );

    always_ff @(posedge link_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_next_q   <= '0;
        entry_accept_q <= 1'b0;
      end else if (fill_hit[i]) begin
        entry_next_q   <= fill_next;
        entry_accept_q <= fill_accept;
      end else if (link_hit[i]) begin
        entry_next_q   <= link_next;
      end else begin
        entry_accept_q <= 1'b1;
      end
    end

    assign pos_q[i]    = entry_pos_q;
    assign point_q[i]  = entry_point_q;
    assign next_q[i]   = entry_next_q;
    assign accept_q[i] = entry_accept_q;
  end

  // ==========================================================================
  // Reads
  // ==========================================================================

  assign left_point    = point_q[left_index];
  assign right_point   = point_q[right_index];
  assign emit_point    = point_q[emit_index];
  assign follow_next   = next_q[follow_index];
  assign refill_pos    = pos_q[refill_index];
  assign refill_accept = accept_q[refill_index];
  assign right_pos     = pos_q[right_pos_index];
  assign check_next    = next_q[check_index];

  // ==========================================================================
  // Checks
  // ==========================================================================

  one_write : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    ((fill_hit & link_hit) | (fill_hit & accept_hit) | (link_hit & accept_hit)) == '0)
    else $error("gce_subdiv_store: entry written twice in one cycle");

endmodule
