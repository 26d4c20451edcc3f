// ============================================================================
// gce_bicubic.sv: bicubic offset grid, banks and lanes
// ============================================================================

module gce_bicubic
  import gce_pkg::*;
#(
  parameter int LANES  = 4,
  parameter int SIDE_W = side_width(LANES)
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              block,
  input  logic              scan_en,

  input  logic              in_valid,
  input  logic [17:0]       in_u,
  input  logic [17:0]       in_v,
  input  logic              in_set,
  input  logic [SIDE_W-1:0] in_side,

  output logic              out_valid,
  output logic [15:0]       out_x,
  output logic [15:0]       out_y,
  output logic              out_set,
  output logic [SIDE_W-1:0] out_side,

  input  logic              gw_valid,
  input  logic [11:0]       gw_index,
  input  logic [31:0]       gw_data,
  output logic              gw_ready
);

  localparam int PASSES  = 4 / LANES;
  localparam int SELECTS = (PASSES > 1) ? 1 : 0;

  // --------------------------------------------------------------------------
  // Stage clocks
  // --------------------------------------------------------------------------

  // Stage indices. The select stage exists only below four lanes.
  localparam int ST_ADDRESS = 0;
  localparam int ST_WEIGHT  = 1;
  localparam int ST_READ    = 2;
  localparam int ST_SELECT  = 3;
  localparam int ST_LANE1   = ST_READ + 1 + SELECTS;
  localparam int ST_LANE4   = ST_LANE1 + 3;
  localparam int ST_SUM     = ST_LANE4 + 1;
  localparam int ST_CODE    = ST_SUM + 1;

  logic [ST_CODE:0]  valid;
  logic [ST_CODE:0]  enable;
  logic [ST_CODE:0]  stage_clk;
  logic              last_s;
  logic [PASSES-1:0] pass_select;
  logic              pass_last;

  assign pass_last = pass_select[PASSES-1];

  assign enable[ST_ADDRESS] = in_valid;
  assign enable[ST_WEIGHT]  = valid[ST_ADDRESS];
  assign enable[ST_READ]    = valid[ST_WEIGHT];
  for (genvar s = ST_READ + 1; s <= ST_SUM; s++) begin : g_enable
    assign enable[s] = valid[s-1];
  end
  assign enable[ST_CODE] = valid[ST_SUM] && last_s;

  // The read stage stays valid for one cycle per pass, and the issue spacing
  // upstream keeps the next point out of it meanwhile
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid[ST_ADDRESS] <= in_valid;
      valid[ST_WEIGHT]  <= valid[ST_ADDRESS];
      valid[ST_READ]    <= valid[ST_WEIGHT] || (valid[ST_READ] && !pass_last);
      for (int s = ST_READ + 1; s <= ST_SUM; s++) begin
        valid[s] <= valid[s-1];
      end
      valid[ST_CODE] <= enable[ST_CODE];
    end
  end

  // Pass select, one-hot. Bit p picks the rows of pass p, and each bit only
  // reaches the channels of its own rows.
  if (PASSES > 1) begin : g_pass
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pass_select <= PASSES'(1);
      end else if (valid[ST_WEIGHT]) begin
        pass_select <= PASSES'(1);
      end else if (valid[ST_READ] && !pass_last) begin
        pass_select <= pass_select << 1;
      end
    end
  end else begin : g_one_pass
    assign pass_select = 1'b1;
  end

  for (genvar s = 0; s <= ST_CODE; s++) begin : g_gate
    gce_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable[s]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[s])
    );
  end

  // --------------------------------------------------------------------------
  // Address stage: grid coordinate, cell, origin, bank addresses
  // --------------------------------------------------------------------------

  function automatic logic [13:0] grid_coordinate(logic [17:0] position);
    logic signed [18:0] offset;
    logic signed [24:0] scaled;
    logic signed [15:0] coordinate;
    offset     = 19'($signed(position)) + 19'sd65536;
    scaled     = (25'(offset) <<< 6) - 25'(offset);
    coordinate = scaled[24:9];
    if (coordinate < 0) begin
      return '0;
    end
    if (coordinate > 16'sd16128) begin
      return 14'd16128;
    end
    return coordinate[13:0];
  endfunction

  function automatic logic [5:0] window_origin(logic [5:0] cell_index);
    if (cell_index == 6'd0) begin
      return 6'd0;
    end
    if (cell_index > 6'd60) begin
      return 6'd60;
    end
    return cell_index - 6'd1;
  endfunction

  // Word of the window line that falls in bank phase p
  function automatic logic [3:0] bank_word(logic [5:0] origin, logic [1:0] phase);
    return origin[5:2] + 4'(phase < origin[1:0]);
  endfunction

  logic [13:0] grid_col;
  logic [13:0] grid_row;
  logic [5:0]  origin_col;
  logic [5:0]  origin_row;

  assign grid_col   = grid_coordinate(in_u);
  assign grid_row   = grid_coordinate(in_v);
  assign origin_col = window_origin(grid_col[13:8]);
  assign origin_row = window_origin(grid_row[13:8]);

  logic [5:0]        cell_col_a;
  logic [5:0]        cell_row_a;
  logic [7:0]        fraction_col_a;
  logic [7:0]        fraction_row_a;
  logic [1:0]        phase_col_a;
  logic [1:0]        phase_row_a;
  logic [3:0][3:0]   word_col;
  logic [3:0][3:0]   word_row;
  logic [17:0]       base_x_a;
  logic [17:0]       base_y_a;
  logic              set_a;
  logic [SIDE_W-1:0] side_a;

  always_ff @(posedge stage_clk[ST_ADDRESS] or negedge rst_n) begin
    if (!rst_n) begin
      cell_col_a     <= '0;
      cell_row_a     <= '0;
      fraction_col_a <= '0;
      fraction_row_a <= '0;
      phase_col_a    <= '0;
      phase_row_a    <= '0;
      word_col       <= '0;
      word_row       <= '0;
      base_x_a       <= '0;
      base_y_a       <= '0;
      set_a          <= 1'b0;
      side_a         <= '0;
    end else begin
      cell_col_a     <= grid_col[13:8];
      cell_row_a     <= grid_row[13:8];
      fraction_col_a <= grid_col[7:0];
      fraction_row_a <= grid_row[7:0];
      phase_col_a    <= origin_col[1:0];
      phase_row_a    <= origin_row[1:0];
      for (int p = 0; p < 4; p++) begin
        word_col[p] <= bank_word(origin_col, 2'(p));
        word_row[p] <= bank_word(origin_row, 2'(p));
      end
      base_x_a <= 18'((19'($signed(in_u)) + 19'sd65536) >>> 1);
      base_y_a <= 18'((19'($signed(in_v)) + 19'sd65536) >>> 1);
      set_a    <= in_set;
      side_a   <= in_side;
    end
  end

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  // Grid words are written only in cycles without a window read
  logic              bank_read;
  logic              grid_write;
  logic [3:0]        write_bank;
  logic [7:0]        write_word;
  logic [15:0][31:0] bank_data;

  assign bank_read  = valid[ST_ADDRESS];
  assign gw_ready   = !bank_read && !block;
  assign grid_write = gw_valid && gw_ready;
  assign write_bank = {gw_index[7:6], gw_index[1:0]};
  assign write_word = {gw_index[11:8], gw_index[5:2]};

  logic [15:0]      bank_enable;
  logic [15:0]      bank_write;
  logic [15:0][7:0] bank_address;

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      bank_write[b]   = grid_write && (write_bank == 4'(b));
      bank_enable[b]  = (bank_read || bank_write[b]) && !block;
      bank_address[b] = bank_read ? {word_row[b/4], word_col[b%4]} : write_word;
    end
  end

  gce_sram_256x32 u_bank_0 (
    .clk     (clk),
    .scan_en (scan_en),
    .block   (block),
    .enable  (bank_enable[0]),
    .write   (bank_write[0]),
    .read    (bank_read),
    .addr    (bank_address[0]),
    .wdata   (gw_data),
    .rdata   (bank_data[0])
  );

  gce_sram_256x32 u_bank_1 (
    .clk     (clk),
    .scan_en (scan_en),
    .block   (block),
    .enable  (bank_enable[1]),
    .write   (bank_write[1]),
    .read    (bank_read),
    .addr    (bank_address[1]),
    .wdata   (gw_data),
    .rdata   (bank_data[1])
  );

  gce_sram_256x32 u_bank_2 (
    .clk     (clk),
    .scan_en (scan_en),
    .block   (block),
    .enable  (bank_enable[2]),
    .write   (bank_write[2]),
    .read    (bank_read),
    .addr    (bank_address[2]),
    .wdata   (gw_data),
    .rdata   (bank_data[2])
  );

  gce_sram_256x32 u_bank_3 (
    .clk     (clk),
    .scan_en (scan_en),
    .block   (block),
    .enable  (bank_enable[3]),
    .write   (bank_write[3]),
    .read    (bank_read),
    .addr    (bank_address[3]),
    .wdata   (gw_data),
    .rdata   (bank_data[3])
  );

  gce_sram_256x32 u_bank_4 (
    .clk     (clk),
    .scan_en (scan_en),
    .block   (block),
    .enable  (bank_enable[4]),
    .write   (bank_write[4]),
    .read    (bank_read),
    .addr    (bank_address[4]),
    .wdata   (gw_data),
    .rdata   (bank_data[4])
  );

  gce_sram_256x32 u_bank_5 (
    .clk     (clk),
    .scan_en (scan_en),
    .block   (block),
    .enable  (bank_enable[5]),
    .write   (bank_write[5]),
    .read    (bank_read),
    .addr    (bank_address[5]),
    .wdata   (gw_data),
    .rdata   (bank_data[5])
  );

  gce_sram_256x32 u_bank_6 (
    .clk     (clk),
    .scan_en (scan_en),
    .block   (block),
    .enable  (bank_enable[6]),
    .write   (bank_write[6]),
    .read    (bank_read),
    .addr    (bank_address[6]),
    .wdata   (gw_data),
    .rdata   (bank_data[6])
  );

  gce_sram_256x32 u_bank_7 (
    .clk     (clk),
    .scan_en (scan_en),
    .block   (block),
    .enable  (bank_enable[7]),
    .write   (bank_write[7]),
    .read    (bank_read),
    .addr    (bank_address[7]),
    .wdata   (gw_data),
    .rdata   (bank_data[7])
  );

  gce_sram_256x32 u_bank_8 (
    .clk     (clk),
    .scan_en (scan_en),
    .block   (block),
    .enable  (bank_enable[8]),
    .write   (bank_write[8]),
    .read    (bank_read),
    .addr    (bank_address[8]),
    .wdata   (gw_data),
    .rdata   (bank_data[8])
  );

  gce_sram_256x32 u_bank_9 (
    .clk     (clk),
    .scan_en (scan_en),
    .block   (block),
    .enable  (bank_enable[9]),
    .write   (bank_write[9]),
    .read    (bank_read),
    .addr    (bank_address[9]),
    .wdata   (gw_data),
    .rdata   (bank_data[9])
  );

  gce_sram_256x32 u_bank_10 (
    .clk     (clk),
    .scan_en (scan_en),
    .block   (block),
    .enable  (bank_enable[10]),
    .write   (bank_write[10]),
    .read    (bank_read),
    .addr    (bank_address[10]),
    .wdata   (gw_data),
    .rdata   (bank_data[10])
  );

  gce_sram_256x32 u_bank_11 (
    .clk     (clk),
    .scan_en (scan_en),
    .block   (block),
    .enable  (bank_enable[11]),
    .write   (bank_write[11]),
    .read    (bank_read),
    .addr    (bank_address[11]),
    .wdata   (gw_data),
    .rdata   (bank_data[11])
  );

  gce_sram_256x32 u_bank_12 (
    .clk     (clk),
    .scan_en (scan_en),
    .block   (block),
    .enable  (bank_enable[12]),
    .write   (bank_write[12]),
    .read    (bank_read),
    .addr    (bank_address[12]),
    .wdata   (gw_data),
    .rdata   (bank_data[12])
  );

  gce_sram_256x32 u_bank_13 (
    .clk     (clk),
    .scan_en (scan_en),
    .block   (block),
    .enable  (bank_enable[13]),
    .write   (bank_write[13]),
    .read    (bank_read),
    .addr    (bank_address[13]),
    .wdata   (gw_data),
    .rdata   (bank_data[13])
  );

  gce_sram_256x32 u_bank_14 (
    .clk     (clk),
    .scan_en (scan_en),
    .block   (block),
    .enable  (bank_enable[14]),
    .write   (bank_write[14]),
    .read    (bank_read),
    .addr    (bank_address[14]),
    .wdata   (gw_data),
    .rdata   (bank_data[14])
  );

  gce_sram_256x32 u_bank_15 (
    .clk     (clk),
    .scan_en (scan_en),
    .block   (block),
    .enable  (bank_enable[15]),
    .write   (bank_write[15]),
    .read    (bank_read),
    .addr    (bank_address[15]),
    .wdata   (gw_data),
    .rdata   (bank_data[15])
  );

  // --------------------------------------------------------------------------
  // Weight stage
  // --------------------------------------------------------------------------

  logic [3:0][13:0] weight_col;
  logic [3:0][13:0] weight_row;

  gce_bicubic_weights u_weights_col (
    .cell_index (cell_col_a),
    .fraction   (fraction_col_a),
    .weight     (weight_col)
  );

  gce_bicubic_weights u_weights_row (
    .cell_index (cell_row_a),
    .fraction   (fraction_row_a),
    .weight     (weight_row)
  );

  logic [3:0][13:0]  weight_col_w;
  logic [3:0][13:0]  weight_row_w;
  logic [1:0]        phase_col_w;
  logic [1:0]        phase_row_w;
  logic [17:0]       base_x_w;
  logic [17:0]       base_y_w;
  logic              set_w;
  logic [SIDE_W-1:0] side_w;

  always_ff @(posedge stage_clk[ST_WEIGHT] or negedge rst_n) begin
    if (!rst_n) begin
      weight_col_w <= '0;
      weight_row_w <= '0;
      phase_col_w  <= '0;
      phase_row_w  <= '0;
      base_x_w     <= '0;
      base_y_w     <= '0;
      set_w        <= 1'b0;
      side_w       <= '0;
    end else begin
      weight_col_w <= weight_col;
      weight_row_w <= weight_row;
      phase_col_w  <= phase_col_a;
      phase_row_w  <= phase_row_a;
      base_x_w     <= base_x_a;
      base_y_w     <= base_y_a;
      set_w        <= set_a;
      side_w       <= side_a;
    end
  end

  // --------------------------------------------------------------------------
  // Read stage: bank data and rotated weights
  // --------------------------------------------------------------------------

  // Bank phase p holds window column (p - origin) mod 4, and likewise rows.
  // The read registers load once per point and hold for its passes. With
  // fewer lanes a pass multiplexer picks the rows, because moving rows
  // between registers joined the bank channels, and their entries could not
  // carry those wires (global route of the first placement of commit
  // 9af0cfe: 782 nets through one channel entry of 553 tracks).
  logic              row_load;
  logic              row_enable;
  logic              row_clk;
  logic [15:0][31:0] read_data;
  logic [3:0][13:0]  row_weight;
  logic [3:0][13:0]  column_weight;
  logic [17:0]       base_x_r;
  logic [17:0]       base_y_r;
  logic              set_r;
  logic [SIDE_W-1:0] side_r;

  assign row_load   = valid[ST_WEIGHT];
  assign row_enable = row_load;

  gce_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (row_enable),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data  <= '0;
      row_weight <= '0;
    end else begin
      read_data <= bank_data;
      for (int r = 0; r < 4; r++) begin
        row_weight[r] <= weight_row_w[2'(r) - phase_row_w];
      end
    end
  end

  always_ff @(posedge stage_clk[ST_READ] or negedge rst_n) begin
    if (!rst_n) begin
      column_weight   <= '0;
      base_x_r        <= '0;
      base_y_r        <= '0;
      set_r           <= 1'b0;
      side_r          <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        column_weight[p] <= weight_col_w[2'(p) - phase_col_w];
      end
      base_x_r <= base_x_w;
      base_y_r <= base_y_w;
      set_r    <= set_w;
      side_r   <= side_w;
    end
  end

  // --------------------------------------------------------------------------
  // Pass select
  // --------------------------------------------------------------------------

  // Pass flags, base codes and side band beside the lanes
  typedef struct packed {
    logic              first;
    logic              last;
    logic [17:0]       base_x;
    logic [17:0]       base_y;
    logic              set;
    logic [SIDE_W-1:0] side;
  } lane_meta_t;

  lane_meta_t                  meta_read;
  lane_meta_t                  meta_lane;
  logic [LANES-1:0][3:0][31:0] lane_row;
  logic [LANES-1:0][13:0]      lane_row_weight;
  logic [3:0][13:0]            lane_column_weight;

  assign meta_read = '{
    first:  pass_select[0],
    last:   pass_last,
    base_x: base_x_r,
    base_y: base_y_r,
    set:    set_r,
    side:   side_r
  };

  // Below four lanes the selected rows are registered beside the lanes,
  // together with every value that must stay aligned with them. The wires
  // from the far channels and the multiplexer then take a cycle of their
  // own instead of preceding the multipliers. This costs one cycle of loop.
  if (PASSES > 1) begin : g_select
    logic [LANES-1:0][3:0][31:0] row_pick;
    logic [LANES-1:0][13:0]      row_weight_pick;

    always_comb begin
      row_pick        = '0;
      row_weight_pick = '0;
      for (int l = 0; l < LANES; l++) begin
        for (int p = 0; p < PASSES; p++) begin
          row_pick[l]        |= read_data[4*(l + LANES*p) +: 4] & {128{pass_select[p]}};
          row_weight_pick[l] |= row_weight[l + LANES*p] & {14{pass_select[p]}};
        end
      end
    end

    always_ff @(posedge stage_clk[ST_SELECT] or negedge rst_n) begin
      if (!rst_n) begin
        lane_row           <= '0;
        lane_row_weight    <= '0;
        lane_column_weight <= '0;
        meta_lane          <= '0;
      end else begin
        lane_row           <= row_pick;
        lane_row_weight    <= row_weight_pick;
        lane_column_weight <= column_weight;
        meta_lane          <= meta_read;
      end
    end
  end else begin : g_direct
    for (genvar l = 0; l < LANES; l++) begin : g_row
      assign lane_row[l]        = read_data[4*l +: 4];
      assign lane_row_weight[l] = row_weight[l];
    end
    assign lane_column_weight = column_weight;
    assign meta_lane          = meta_read;
  end

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  logic signed [32:0] vertical_x [LANES];
  logic signed [32:0] vertical_y [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    gce_bicubic_lane u_lane (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .enable          (enable[ST_LANE1+2:ST_LANE1]),
      .row             (lane_row[l]),
      .column_weight   (lane_column_weight),
      .row_weight      (lane_row_weight[l]),
      .vertical_x      (vertical_x[l]),
      .vertical_y      (vertical_y[l])
    );
  end

  lane_meta_t meta_l1;
  lane_meta_t meta_l2;
  lane_meta_t meta_l3;
  lane_meta_t meta_l4;

  always_ff @(posedge stage_clk[ST_LANE1] or negedge rst_n) begin
    if (!rst_n) begin
      meta_l1 <= '0;
    end else begin
      meta_l1 <= meta_lane;
    end
  end

  always_ff @(posedge stage_clk[ST_LANE1 + 1] or negedge rst_n) begin
    if (!rst_n) begin
      meta_l2 <= '0;
    end else begin
      meta_l2 <= meta_l1;
    end
  end

  always_ff @(posedge stage_clk[ST_LANE1 + 2] or negedge rst_n) begin
    if (!rst_n) begin
      meta_l3 <= '0;
    end else begin
      meta_l3 <= meta_l2;
    end
  end

  always_ff @(posedge stage_clk[ST_LANE4] or negedge rst_n) begin
    if (!rst_n) begin
      meta_l4 <= '0;
    end else begin
      meta_l4 <= meta_l3;
    end
  end

  // --------------------------------------------------------------------------
  // Lane sum
  // --------------------------------------------------------------------------

  // Every partial sum of the four rows stays below 2^32 in magnitude
  logic signed [32:0] lane_sum_x;
  logic signed [32:0] lane_sum_y;
  logic signed [32:0] pass_x;
  logic signed [32:0] pass_y;

  always_comb begin
    lane_sum_x = '0;
    lane_sum_y = '0;
    for (int l = 0; l < LANES; l++) begin
      lane_sum_x = lane_sum_x + vertical_x[l];
      lane_sum_y = lane_sum_y + vertical_y[l];
    end
  end

  always_ff @(posedge stage_clk[ST_LANE4] or negedge rst_n) begin
    if (!rst_n) begin
      pass_x <= '0;
      pass_y <= '0;
    end else begin
      pass_x <= lane_sum_x;
      pass_y <= lane_sum_y;
    end
  end

  // --------------------------------------------------------------------------
  // Pass accumulation
  // --------------------------------------------------------------------------

  logic signed [32:0] total_x;
  logic signed [32:0] total_y;
  logic [17:0]        base_x_s;
  logic [17:0]        base_y_s;
  logic               set_s;
  logic [SIDE_W-1:0]  side_s;

  always_ff @(posedge stage_clk[ST_SUM] or negedge rst_n) begin
    if (!rst_n) begin
      total_x  <= '0;
      total_y  <= '0;
      last_s   <= 1'b0;
      base_x_s <= '0;
      base_y_s <= '0;
      set_s    <= 1'b0;
      side_s   <= '0;
    end else begin
      total_x  <= (meta_l4.first ? 33'sd0 : total_x) + pass_x;
      total_y  <= (meta_l4.first ? 33'sd0 : total_y) + pass_y;
      last_s   <= meta_l4.last;
      base_x_s <= meta_l4.base_x;
      base_y_s <= meta_l4.base_y;
      set_s    <= meta_l4.set;
      side_s   <= meta_l4.side;
    end
  end

  // --------------------------------------------------------------------------
  // Galvo code
  // --------------------------------------------------------------------------

  function automatic logic [15:0] galvo_code(logic [17:0] base, logic signed [32:0] total);
    logic signed [19:0] code;
    code = 20'($signed(base)) + 20'($signed(total[32:18]));
    if (code < 0) begin
      return '0;
    end
    if (code > 20'sd65535) begin
      return 16'hffff;
    end
    return code[15:0];
  endfunction

  always_ff @(posedge stage_clk[ST_CODE] or negedge rst_n) begin
    if (!rst_n) begin
      out_x    <= '0;
      out_y    <= '0;
      out_set  <= 1'b0;
      out_side <= '0;
    end else begin
      out_x    <= galvo_code(base_x_s, total_x);
      out_y    <= galvo_code(base_y_s, total_y);
      out_set  <= set_s;
      out_side <= side_s;
    end
  end

  assign out_valid = valid[ST_CODE];

endmodule
