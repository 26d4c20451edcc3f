# ============================================================================
# gce_top_control.sdc: gce control bus timed at the top
# ============================================================================

# Instance of gce in the top
set gce_inst u_gce

# ----------------------------------------------------------------------------
# ctl_clk ports: register interface, interrupt and control reset
# ----------------------------------------------------------------------------

# The models of gce have one clock pin, so these ports are timed against every
# clk edge. Inside the block they reach only ctl_clk registers, which take the
# second rising edges of clk that ctl_phase selects, so a transfer has two clk
# cycles and hold stays on the launch edge. This holds in functional mode only,
# and only while the top's control bus launches and captures on those edges.
set gce_control_inputs [get_pins -filter "direction == input" \
  [list $gce_inst/axil_* $gce_inst/ctl_rst_n]]
set gce_control_outputs [get_pins -filter "direction == output" \
  [list $gce_inst/axil_* $gce_inst/irq]]

# Inputs are taken with -through, because axil_awaddr[1:0] and axil_araddr[1:0]
# have no arcs and so are no endpoints. Outputs are no startpoints, so their
# paths are taken from the clk pin. That also keeps OpenSTA from merging the
# two setup exceptions, which would apply one -start or -end to both.
set_multicycle_path 2 -setup -end -through $gce_control_inputs
set_multicycle_path 1 -hold  -end -through $gce_control_inputs

set_multicycle_path 2 -setup -start -from [get_pins $gce_inst/clk] -through $gce_control_outputs
set_multicycle_path 1 -hold  -start -from [get_pins $gce_inst/clk] -through $gce_control_outputs
