// ============================================================================
// gce_pt_out.sv: point stream register slice
// ============================================================================

module gce_pt_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        block,

  // Release from the reorder window
  input  logic        rel_valid,
  input  logic [63:0] rel_data,
  input  logic        rel_last,
  output logic        rel_ready,

  // Point stream
  output logic [63:0] pt_tdata,
  output logic        pt_tvalid,
  output logic        pt_tlast,
  input  logic        pt_tready,

  output logic        frame_done
);

  logic load;
  logic transfer;

  // The ready input drives the load enable directly.
  assign load      = !pt_tvalid | pt_tready;
  assign rel_ready = load & !block;
  assign transfer  = pt_tvalid & pt_tready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pt_tvalid <= 1'b0;
    end else if (block) begin
      pt_tvalid <= 1'b0;
    end else if (load) begin
      pt_tvalid <= rel_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pt_tdata <= '0;
      pt_tlast <= 1'b0;
    end else if (rel_valid && rel_ready) begin
      pt_tdata <= rel_data;
      pt_tlast <= rel_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_done <= 1'b0;
    end else begin
      frame_done <= transfer & pt_tlast;
    end
  end

endmodule
