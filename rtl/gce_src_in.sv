// ============================================================================
// gce_src_in.sv: source stream register slice and beat decode
// ============================================================================

module gce_src_in
  import gce_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              block,

  // Source stream
  input  logic [63:0]       src_tdata,
  input  logic              src_tvalid,
  input  logic              src_tlast,
  output logic              src_tready,

  // Vertices
  output logic              vtx_valid,
  output logic [VTX_W-1:0]  vtx_data,
  input  logic              vtx_ready
);

  // ==========================================================================
  // Output register and skid register
  // ==========================================================================

  logic [VTX_W-1:0]  skid_data_q;
  logic              skid_valid_q;
  logic              accept;
  logic              deliver;
  logic              out_free;
  logic [1:0]        count_next;
  logic [VTX_W-1:0]  beat;

  assign beat     = {src_tlast, src_tdata[2*SRC_W], src_tdata[2*SRC_W-1:0]};
  assign accept   = src_tvalid & src_tready;
  assign deliver  = vtx_valid & vtx_ready;
  assign out_free = !vtx_valid | deliver;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vtx_valid    <= 1'b0;
      vtx_data     <= '0;
      skid_valid_q <= 1'b0;
      skid_data_q  <= '0;
    end else if (out_free) begin
      if (skid_valid_q) begin
        vtx_valid    <= 1'b1;
        vtx_data     <= skid_data_q;
        skid_valid_q <= accept;
        if (accept) begin
          skid_data_q <= beat;
        end
      end else begin
        vtx_valid <= accept;
        if (accept) begin
          vtx_data <= beat;
        end
      end
    end else if (accept) begin
      skid_valid_q <= 1'b1;
      skid_data_q  <= beat;
    end
  end

  assign count_next = 2'(vtx_valid) + 2'(skid_valid_q) + 2'(accept) - 2'(deliver);

  // At most one beat in two cycles, and none while blocked
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      src_tready <= 1'b0;
    end else begin
      src_tready <= !block & !accept & (count_next < 2'd2);
    end
  end

endmodule
