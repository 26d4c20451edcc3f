# ============================================================================
# gce_shift.sdc: scan shift mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

# With scan_en high the control clock gate is open, so every scan flop shifts
# on clk and no generated clock is needed.
create_clock -name clk -period 40.0 [get_ports clk]

set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# The chains shift with scan_en high, which also opens every clock gate, and
# scan_mode high, which routes the reset ports to the flop clears.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# Both resets are held inactive while the chains shift. In scan mode they reach
# the flop clears directly, bypassing the synchronizers.
set_case_analysis 1 [get_ports rst_n]
# The control reset is held inactive for the same reason.
set_case_analysis 1 [get_ports ctl_rst_n]

# ----------------------------------------------------------------------------
# Port electrical environment
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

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
# Scan ports
# ----------------------------------------------------------------------------

set shift_clock [at_mean_arrival clk]

set_input_delay  {*}$shift_clock -max 10.0 [get_ports {scan_in[*]}]
set_input_delay  {*}$shift_clock -min 0.0  [get_ports {scan_in[*]}]
set_output_delay {*}$shift_clock -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$shift_clock -min 0.0  [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Functional ports
# ----------------------------------------------------------------------------

# Functional ports carry no data while the chains shift. They keep the scan
# ports' budget so that every port is timed in this mode too.
set data_inputs  [get_ports {src_* pt_* axil_* ctl_phase} -filter "direction == input"]
set data_outputs [get_ports {src_* pt_* axil_* irq} -filter "direction == output"]
set_input_delay  {*}$shift_clock -max 10.0 $data_inputs
set_input_delay  {*}$shift_clock -min 0.0  $data_inputs
set_output_delay {*}$shift_clock -max 10.0 $data_outputs
set_output_delay {*}$shift_clock -min 0.0  $data_outputs
