# ============================================================================
# gce_func.sdc: functional mode constraints
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk -period 7.5 [get_ports clk]

# The control clock gate passes every second clk pulse, so ctl_clk is a
# generated clock on its output with edges 1, 2 and 5 of clk.
create_generated_clock -name ctl_clk -source [get_ports clk] -edges {1 2 5} \
  [get_pins u_ctl_gate.u_cell/GCLK]

set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional operation and scan capture run with scan off.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port electrical environment
# ----------------------------------------------------------------------------

set_load 0.020 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# clk: source stream, point stream, phase and core reset
# ----------------------------------------------------------------------------

set core_clock [at_mean_arrival clk]

set src_inputs  [get_ports {src_tdata[*] src_tvalid src_tlast}]
set src_outputs [get_ports src_tready]
set_input_delay  {*}$core_clock -max 3.75 $src_inputs
set_input_delay  {*}$core_clock -min 0.0  $src_inputs
set_output_delay {*}$core_clock -max 3.75 $src_outputs
set_output_delay {*}$core_clock -min 0.0  $src_outputs

set pt_inputs  [get_ports pt_tready]
set pt_outputs [get_ports {pt_tdata[*] pt_tvalid pt_tlast}]
set_input_delay  {*}$core_clock -max 3.4 $pt_inputs
set_input_delay  {*}$core_clock -min 0.0 $pt_inputs
set_output_delay {*}$core_clock -max 3.4 $pt_outputs
set_output_delay {*}$core_clock -min 0.0 $pt_outputs

set_input_delay {*}$core_clock -max 3.75 [get_ports ctl_phase]
set_input_delay {*}$core_clock -min 0.0  [get_ports ctl_phase]

# rst_n enters through the core reset synchronizer, as a clk input.
set_input_delay {*}$core_clock -max 3.75 [get_ports rst_n]
set_input_delay {*}$core_clock -min 0.0  [get_ports rst_n]

# Scan ports are timed as clk ports in this mode too. scan_in reaches only
# the scan inputs that scan_en deselects, and scan_out carries the last flop
# of each chain.
set_input_delay  {*}$core_clock -max 3.75 [get_ports {scan_in[*]}]
set_input_delay  {*}$core_clock -min 0.0  [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -max 3.75 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0.0  [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# ctl_clk: register interface, interrupt and control reset
# ----------------------------------------------------------------------------

set control_clock [at_mean_arrival ctl_clk]

set axil_inputs  [get_ports {axil_* ctl_rst_n} -filter "direction == input"]
set axil_outputs [get_ports {axil_* irq} -filter "direction == output"]
set_input_delay  {*}$control_clock -max 6.0 $axil_inputs
set_input_delay  {*}$control_clock -min 0.0 $axil_inputs
set_output_delay {*}$control_clock -max 6.0 $axil_outputs
set_output_delay {*}$control_clock -min 0.0 $axil_outputs

# ----------------------------------------------------------------------------
# Two-cycle macro reads
# ----------------------------------------------------------------------------

# Vertex buffer read data (clock to output about 6.5 ns at the slow corner) is
# captured on the second edge after the read. Reads alternate with writes, so
# no read follows a read (assertion read_spacing in gce_sram_512x64), and the
# macro holds its output through the write with A_REN low in between.
set_multicycle_path 2 -setup -from [get_pins u_vbuf_unit.u_vbuf.u_macro/A_CLK]
set_multicycle_path 1 -hold  -from [get_pins u_vbuf_unit.u_vbuf.u_macro/A_CLK]

# Reorder window read data, captured two edges after the read for the same
# reason (assertions read_spacing and read_capture in gce_rob, read_spacing in
# gce_sram_512x64).
set_multicycle_path 2 -setup -from [get_pins u_rob_unit.u_rob.u_macro/A_CLK]
set_multicycle_path 1 -hold  -from [get_pins u_rob_unit.u_rob.u_macro/A_CLK]
