// ============================================================================
// gce_regs.sv: AXI4-Lite registers, coefficient sets and grid port
// ============================================================================

module gce_regs
  import gce_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic              clk,
  input  logic              ctl_clk,
  input  logic              rst_n,
  input  logic              block,
  input  logic              ctl_rst_n,
  input  logic              ctl_block,
  input  logic              ctl_block_next,
  input  logic              ctl_clearing,

  input  logic [11:0]       axil_awaddr,
  input  logic              axil_awvalid,
  output logic              axil_awready,
  input  logic [31:0]       axil_wdata,
  input  logic [3:0]        axil_wstrb,
  input  logic              axil_wvalid,
  output logic              axil_wready,
  output logic [1:0]        axil_bresp,
  output logic              axil_bvalid,
  input  logic              axil_bready,
  input  logic [11:0]       axil_araddr,
  input  logic              axil_arvalid,
  output logic              axil_arready,
  output logic [31:0]       axil_rdata,
  output logic [1:0]        axil_rresp,
  output logic              axil_rvalid,
  input  logic              axil_rready,
  output logic              irq,

  output logic [COEF_W-1:0] coef0,
  output logic [COEF_W-1:0] coef1,
  output logic              newest_set,
  output logic              commit_pending,
  output logic              window_req,
  input  logic [1:0]        set_in_use,
  input  logic              drained,

  output logic              gw_valid,
  output logic [11:0]       gw_index,
  output logic [31:0]       gw_data,
  input  logic              gw_ready,

  input  logic              frame_done,
  input  logic              denom_fault,
  input  logic              issue_pulse,
  input  logic              idle,
  input  logic              vbuf_empty,
  input  logic              rob_empty
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [9:0] REG_ID          = 10'h000;
  localparam logic [9:0] REG_CTRL        = 10'h001;
  localparam logic [9:0] REG_STATUS      = 10'h002;
  localparam logic [9:0] REG_IRQ_STATUS  = 10'h003;
  localparam logic [9:0] REG_IRQ_ENABLE  = 10'h004;
  localparam logic [9:0] REG_COMMIT      = 10'h005;
  localparam logic [9:0] REG_GRID_INDEX  = 10'h006;
  localparam logic [9:0] REG_GRID_DATA   = 10'h007;
  localparam logic [9:0] REG_FRAME_COUNT = 10'h008;
  localparam logic [9:0] REG_CORR_COUNT  = 10'h009;
  localparam logic [9:0] REG_LANES       = 10'h00A;
  localparam logic [9:0] REG_STAGE_FIRST = 10'h010;
  localparam logic [9:0] REG_STAGE_LAST  = 10'h01D;

  localparam logic [31:0] ID_VALUE       = 32'h4743_4501;
  localparam int          STAGE_N        = 14;

  localparam logic [1:0]  RESP_OKAY      = 2'b00;
  localparam logic [1:0]  RESP_SLVERR    = 2'b10;

  // Staging field layout, in register order
  function automatic int stage_lsb(input int field);
    case (field)
      0:       return A00_LSB;
      1:       return A01_LSB;
      2:       return A02_LSB;
      3:       return A10_LSB;
      4:       return A11_LSB;
      5:       return A12_LSB;
      6:       return A20_LSB;
      7:       return A21_LSB;
      8:       return A22_LSB;
      9:       return CX_LSB;
      10:      return CY_LSB;
      11:      return K1_LSB;
      12:      return K2_LSB;
      default: return TOL_LSB;
    endcase
  endfunction

  function automatic int stage_width(input int field);
    if (field < 9) begin
      return MATRIX_W;
    end
    if (field < 13) begin
      return RADIAL_W;
    end
    return TOL_W;
  endfunction

  function automatic logic [31:0] byte_mask(input logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  // --------------------------------------------------------------------------
  // Crossing nets
  // --------------------------------------------------------------------------

  // Control domain state read by the core
  logic              ctrl_window_q;
  logic              commit_toggle_q;
  logic              grid_toggle_q;
  logic [31:0]       grid_word_q;
  logic [11:0]       grid_word_index_q;
  logic [COEF_W-1:0] stage_q;

  // Core state read by the control domain
  logic              commit_ack_q;
  logic              commit_held_q;
  logic              grid_ack_q;
  logic              hold_valid_q;
  logic              window_open_q;
  logic              idle_q;
  logic [31:0]       frame_count_q;
  logic [31:0]       correction_count_q;
  logic [3:0]        event_held;

  // ==========================================================================
  // Control domain
  // ==========================================================================

  logic        awready_q;
  logic        wready_q;
  logic        write_addr_full_q;
  logic [9:0]  write_addr_q;
  logic        write_data_full_q;
  logic [31:0] write_data_q;
  logic [3:0]  write_strobe_q;
  logic        bvalid_q;
  logic [1:0]  bresp_q;

  logic        arready_q;
  logic        read_pending_q;
  logic [9:0]  read_addr_q;
  logic        rvalid_q;
  logic [31:0] rdata_q;
  logic [1:0]  rresp_q;

  logic [3:0]  irq_status_q;
  logic [3:0]  irq_enable_q;
  logic [11:0] grid_index_q;
  logic        irq_q;

  // Ready outputs
  // The block flop is ANDed in so that the ports refuse transfers from the
  // first blocked cycle, one cycle before the clear reaches the ready flops.
  assign axil_awready = awready_q;
  assign axil_wready  = wready_q;
  assign axil_arready = arready_q;

  assign axil_bvalid  = bvalid_q;
  assign axil_bresp   = bresp_q;
  assign axil_rvalid  = rvalid_q;
  assign axil_rdata   = rdata_q;
  assign axil_rresp   = rresp_q;
  assign irq          = irq_q;

  // Status seen from the control domain
  logic commit_outstanding;
  logic grid_busy;

  assign commit_outstanding = (commit_toggle_q != commit_ack_q) | commit_held_q;
  assign grid_busy          = (grid_toggle_q != grid_ack_q) | hold_valid_q;

  // --------------------------------------------------------------------------
  // Write channel
  // --------------------------------------------------------------------------

  logic aw_take;
  logic w_take;
  logic b_take;

  assign aw_take = axil_awvalid & axil_awready;
  assign w_take  = axil_wvalid & axil_wready;
  assign b_take  = bvalid_q & axil_bready;

  always_ff @(posedge ctl_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      write_addr_full_q <= 1'b0;
      write_addr_q      <= '0;
    end else if (aw_take) begin
      write_addr_full_q <= 1'b1;
      write_addr_q      <= axil_awaddr[11:2];
    end else if (b_take) begin
      write_addr_full_q <= 1'b0;
    end
  end

  always_ff @(posedge ctl_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      write_data_full_q <= 1'b0;
      write_data_q      <= '0;
      write_strobe_q    <= '0;
    end else if (w_take) begin
      write_data_full_q <= 1'b1;
      write_data_q      <= axil_wdata;
      write_strobe_q    <= axil_wstrb;
    end else if (b_take) begin
      write_data_full_q <= 1'b0;
    end
  end

  // Each channel reopens when the response is taken
  always_ff @(posedge ctl_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      awready_q <= 1'b0;
      wready_q  <= 1'b0;
    end else begin
      awready_q <= !ctl_block_next & !(write_addr_full_q & !b_take) & !aw_take;
      wready_q  <= !ctl_block_next & !(write_data_full_q & !b_take) & !w_take;
    end
  end

  // Write decode
  logic        write_ready;
  logic        is_ctrl;
  logic        is_irq_status;
  logic        is_irq_enable;
  logic        is_commit;
  logic        is_grid_index;
  logic        is_grid_data;
  logic        is_stage;
  logic        is_read_only;
  logic        write_wait;
  logic        write_error;
  logic        write_done;
  logic        write_effect;
  logic [31:0] write_mask;

  assign write_ready   = write_addr_full_q & write_data_full_q & !bvalid_q & !ctl_block;
  assign write_mask    = byte_mask(write_strobe_q);

  assign is_ctrl       = write_addr_q == REG_CTRL;
  assign is_irq_status = write_addr_q == REG_IRQ_STATUS;
  assign is_irq_enable = write_addr_q == REG_IRQ_ENABLE;
  assign is_commit     = write_addr_q == REG_COMMIT;
  assign is_grid_index = write_addr_q == REG_GRID_INDEX;
  assign is_grid_data  = write_addr_q == REG_GRID_DATA;
  assign is_stage      = (write_addr_q >= REG_STAGE_FIRST) & (write_addr_q <= REG_STAGE_LAST);
  assign is_read_only  = (write_addr_q == REG_ID) | (write_addr_q == REG_STATUS) |
                         (write_addr_q == REG_FRAME_COUNT) | (write_addr_q == REG_CORR_COUNT) |
                         (write_addr_q == REG_LANES);

  // Wait and error rules
  // A core reset outranks a waiting commit, so a COMMIT that waits on an
  // outstanding copy gets SLVERR once the core is blocked.
  always_comb begin
    write_wait  = 1'b0;
    write_error = 1'b0;
    if (is_ctrl) begin
      write_error = block;
    end else if (is_commit) begin
      write_error = block;
      write_wait  = !block & commit_outstanding;
    end else if (is_grid_data) begin
      write_error = block | !window_open_q | !ctrl_window_q;
      write_wait  = !write_error & grid_busy;
    end else if (is_stage) begin
      write_wait  = commit_outstanding;
    end else if (!(is_irq_status | is_irq_enable | is_grid_index | is_read_only)) begin
      write_error = 1'b1;
    end
  end

  assign write_done   = write_ready & !write_wait;
  assign write_effect = write_done & !write_error;

  always_ff @(posedge ctl_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      bvalid_q <= 1'b0;
      bresp_q  <= RESP_OKAY;
    end else if (write_done) begin
      bvalid_q <= 1'b1;
      bresp_q  <= write_error ? RESP_SLVERR : RESP_OKAY;
    end else if (b_take) begin
      bvalid_q <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Control registers
  // --------------------------------------------------------------------------

  always_ff @(posedge ctl_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      ctrl_window_q <= 1'b0;
    end else if (write_effect & is_ctrl & write_strobe_q[0]) begin
      ctrl_window_q <= write_data_q[0];
    end
  end

  always_ff @(posedge ctl_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      irq_enable_q <= '0;
    end else if (write_effect & is_irq_enable & write_strobe_q[0]) begin
      irq_enable_q <= write_data_q[3:0];
    end
  end

  // Interrupt status
  // A core event in the clearing cycle is ORed in after the clear, so it wins.
  logic [3:0] irq_clear;
  logic [3:0] irq_status_next;
  logic [3:0] irq_enable_next;

  assign irq_clear       = (write_effect & is_irq_status & write_strobe_q[0]) ? write_data_q[3:0] : 4'b0;
  assign irq_status_next = (irq_status_q & ~irq_clear) | event_held;
  assign irq_enable_next = (write_effect & is_irq_enable & write_strobe_q[0]) ? write_data_q[3:0] : irq_enable_q;

  always_ff @(posedge ctl_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      irq_status_q <= '0;
      irq_q        <= 1'b0;
    end else begin
      irq_status_q <= irq_status_next;
      irq_q        <= |(irq_status_next & irq_enable_next);
    end
  end

  // Commit request
  // While the core is blocked the request is returned to zero, the value the
  // core's clear gives its acknowledge, so a commit caught by a core reset is
  // dropped with the committed sets rather than left outstanding.
  always_ff @(posedge ctl_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      commit_toggle_q <= 1'b0;
    end else if (block) begin
      commit_toggle_q <= 1'b0;
    end else if (write_effect & is_commit) begin
      commit_toggle_q <= !commit_toggle_q;
    end
  end

  // Grid words
  logic grid_send;

  assign grid_send = write_effect & is_grid_data;

  always_ff @(posedge ctl_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      grid_index_q <= '0;
    end else if (grid_send) begin
      grid_index_q <= grid_index_q + 12'd1;
    end else if (write_effect & is_grid_index) begin
      grid_index_q <= (grid_index_q & ~write_mask[11:0]) | (write_data_q[11:0] & write_mask[11:0]);
    end
  end

  always_ff @(posedge ctl_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      grid_word_q       <= '0;
      grid_word_index_q <= '0;
    end else if (grid_send) begin
      grid_word_q       <= (grid_word_q & ~write_mask) | (write_data_q & write_mask);
      grid_word_index_q <= grid_index_q;
    end
  end

  // Same rule as the commit request
  always_ff @(posedge ctl_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      grid_toggle_q <= 1'b0;
    end else if (block) begin
      grid_toggle_q <= 1'b0;
    end else if (grid_send) begin
      grid_toggle_q <= !grid_toggle_q;
    end
  end

  // Staging set
  logic [31:0] stage_value [STAGE_N];

  for (genvar field = 0; field < STAGE_N; field++) begin : g_stage
    localparam int LSB   = stage_lsb(field);
    localparam int WIDTH = stage_width(field);

    logic field_write;

    assign stage_value[field] = 32'(stage_q[LSB +: WIDTH]);
    assign field_write = write_effect & (write_addr_q == REG_STAGE_FIRST + 10'(field));

    always_ff @(posedge ctl_clk or negedge ctl_rst_n) begin
      if (!ctl_rst_n) begin
        stage_q[LSB +: WIDTH] <= COEF_RESET[LSB +: WIDTH];
      end else if (field_write) begin
        stage_q[LSB +: WIDTH] <= (stage_q[LSB +: WIDTH] & ~write_mask[WIDTH-1:0]) |
                                 (write_data_q[WIDTH-1:0] & write_mask[WIDTH-1:0]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read channel
  // --------------------------------------------------------------------------

  logic ar_take;
  logic r_take;

  assign ar_take = axil_arvalid & axil_arready;
  assign r_take  = rvalid_q & axil_rready;

  always_ff @(posedge ctl_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      read_pending_q <= 1'b0;
      read_addr_q    <= '0;
    end else if (ar_take) begin
      read_pending_q <= 1'b1;
      read_addr_q    <= axil_araddr[11:2];
    end else begin
      read_pending_q <= 1'b0;
    end
  end

  always_ff @(posedge ctl_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      arready_q <= 1'b0;
    end else if (ar_take) begin
      arready_q <= 1'b0;
    end else begin
      arready_q <= !ctl_block_next & !read_pending_q & (!rvalid_q | r_take);
    end
  end

  // Read mux
  logic [31:0] read_value;
  logic        read_error;
  logic [31:0] status_value;

  assign status_value = {27'd0, grid_busy, idle_q, block, commit_outstanding, window_open_q};

  always_comb begin
    read_value = 32'd0;
    read_error = 1'b0;
    case (read_addr_q)
      REG_ID:          read_value = ID_VALUE;
      REG_CTRL:        read_value = {31'd0, ctrl_window_q};
      REG_STATUS:      read_value = status_value;
      REG_IRQ_STATUS:  read_value = {28'd0, irq_status_q};
      REG_IRQ_ENABLE:  read_value = {28'd0, irq_enable_q};
      REG_COMMIT:      read_value = 32'd0;
      REG_GRID_INDEX:  read_value = {20'd0, grid_index_q};
      REG_GRID_DATA:   read_value = 32'd0;
      REG_FRAME_COUNT: read_value = frame_count_q;
      REG_CORR_COUNT:  read_value = correction_count_q;
      REG_LANES:       read_value = 32'(LANES);
      default: begin
        read_error = 1'b1;
        for (int field = 0; field < STAGE_N; field++) begin
          if (read_addr_q == REG_STAGE_FIRST + 10'(field)) begin
            read_error = 1'b0;
            read_value = stage_value[field];
          end
        end
      end
    endcase
  end

  always_ff @(posedge ctl_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      rvalid_q <= 1'b0;
      rdata_q  <= '0;
      rresp_q  <= RESP_OKAY;
    end else if (read_pending_q & !ctl_block) begin
      rvalid_q <= 1'b1;
      rdata_q  <= read_value;
      rresp_q  <= read_error ? RESP_SLVERR : RESP_OKAY;
    end else if (r_take) begin
      rvalid_q <= 1'b0;
    end
  end

  // ==========================================================================
  // Core domain
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Commit
  // --------------------------------------------------------------------------

  logic              commit_take;
  logic              commit_request;
  logic              commit_armed_q;
  logic              commit_pending_q;
  logic [COEF_W-1:0] commit_set_q;
  logic              newest_q;
  logic              other_set;
  logic              copy_target;
  logic              copy_possible;
  logic              copy_now;
  logic              commit_done_q;
  logic [COEF_W-1:0] coef0_q;
  logic [COEF_W-1:0] coef1_q;

  // Commit take
  // A sent commit is taken with its staging set until the control clear
  // begins, so a COMMIT answered OKAY just before a control reset, or one
  // that waits for a free set, outlives the clear of the staging set.
  assign commit_take    = (commit_toggle_q != commit_ack_q) & !block & !ctl_clearing;
  assign commit_request = commit_take | (commit_held_q & !block);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_ack_q <= 1'b0;
    end else if (ctl_block | commit_take) begin
      commit_ack_q <= commit_toggle_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_held_q <= 1'b0;
    end else if (commit_take) begin
      commit_held_q <= 1'b1;
    end else if (copy_now) begin
      commit_held_q <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_set_q <= COEF_RESET;
    end else if (commit_take) begin
      commit_set_q <= stage_q;
    end
  end

  // Copy target
  // The set that is not newest is preferred. The copy waits until the request
  // has been shown to the subdivision unit for two cycles, so a first
  // correction issued just before it is visible in set_in_use.
  assign other_set     = !newest_q;
  assign copy_target   = set_in_use[other_set] ? newest_q : other_set;
  assign copy_possible = !(set_in_use[0] & set_in_use[1]);
  assign copy_now      = commit_held_q & commit_armed_q & copy_possible & !block;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_pending_q <= 1'b0;
      commit_armed_q   <= 1'b0;
      commit_done_q    <= 1'b0;
    end else begin
      commit_pending_q <= commit_request & !copy_now;
      commit_armed_q   <= commit_request & commit_pending_q & !copy_now;
      commit_done_q    <= copy_now;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      newest_q <= 1'b0;
    end else if (copy_now) begin
      newest_q <= copy_target;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef0_q <= COEF_RESET;
    end else if (copy_now & !copy_target) begin
      coef0_q <= commit_set_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef1_q <= COEF_RESET;
    end else if (copy_now & copy_target) begin
      coef1_q <= commit_set_q;
    end
  end

  assign coef0          = coef0_q;
  assign coef1          = coef1_q;
  assign newest_set     = newest_q;
  assign commit_pending = commit_pending_q;

  // --------------------------------------------------------------------------
  // Grid holding register
  // --------------------------------------------------------------------------

  logic        grid_seen;
  logic        hold_load;
  logic [11:0] hold_index_q;
  logic [31:0] hold_data_q;

  // The control side sends a word only once the holding register is empty.
  // As with a commit, a word sent before the control clear is still taken.
  assign grid_seen = (grid_toggle_q != grid_ack_q) & !block & !ctl_clearing;
  assign hold_load = grid_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grid_ack_q <= 1'b0;
    end else if (ctl_block | hold_load) begin
      grid_ack_q <= grid_toggle_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid_q <= 1'b0;
    end else if (hold_load) begin
      hold_valid_q <= 1'b1;
    end else if (gw_ready) begin
      hold_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_index_q <= '0;
      hold_data_q  <= '0;
    end else if (hold_load) begin
      hold_index_q <= grid_word_index_q;
      hold_data_q  <= grid_word_q;
    end
  end

  assign gw_valid = hold_valid_q;
  assign gw_index = hold_index_q;
  assign gw_data  = hold_data_q;

  // --------------------------------------------------------------------------
  // Load window
  // --------------------------------------------------------------------------

  // Issue stays held while a grid word is on its way, so the last word of a
  // window reaches its bank before the next frame reads the grid.
  logic window_wanted;
  logic window_req_q;
  logic window_req_delay_q;
  logic window_opened_q;

  assign window_wanted = ctrl_window_q & !ctl_block;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_req_q       <= 1'b0;
      window_req_delay_q <= 1'b0;
    end else begin
      window_req_q       <= window_wanted | (grid_toggle_q != grid_ack_q) | hold_valid_q;
      window_req_delay_q <= window_req_q;
    end
  end

  // Drained is trusted only once the request has been held for two cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_open_q   <= 1'b0;
      window_opened_q <= 1'b0;
    end else begin
      window_open_q   <= window_wanted & (window_open_q |
                         (window_req_q & window_req_delay_q & drained & !block));
      window_opened_q <= window_wanted & !window_open_q & window_req_q &
                         window_req_delay_q & drained & !block;
    end
  end

  assign window_req = window_req_q;

  // --------------------------------------------------------------------------
  // Events, counters and idle
  // --------------------------------------------------------------------------

  // Two-cycle hold so that one control clock edge samples each event
  // The control domain reads the pulse flops and their delayed copy with no
  // register between. The copy has no reset, so that an event raised up to
  // the block edge outlives the core's clear by one cycle; it samples the
  // cleared pulse flops on the next edge.
  logic [3:0] event_pulse;
  logic [3:0] event_delay_q;

  assign event_pulse = {denom_fault, commit_done_q, window_opened_q, frame_done};
  assign event_held  = event_pulse | event_delay_q;

  always_ff @(posedge clk) begin
    event_delay_q <= event_pulse;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count_q <= '0;
    end else if (frame_done) begin
      frame_count_q <= frame_count_q + 32'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      correction_count_q <= '0;
    end else if (issue_pulse) begin
      correction_count_q <= correction_count_q + 32'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_q <= 1'b1;
    end else begin
      idle_q <= idle & vbuf_empty & rob_empty;
    end
  end

endmodule
