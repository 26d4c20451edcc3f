# ============================================================================
# pdn.tcl: power grid with macro straps
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_stage 2_scan_swap

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $strap_m5_width \
  -pitch $strap_m5_pitch -offset $strap_m5_offset
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_top_width \
  -pitch $strap_top_pitch -offset $strap_top_offset

# Rails and Metal5 straps both run east-west, so each joins the TopMetal1
# straps on its own.
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

# The SRAM supply pins run upright on Metal4, so Metal5 straps cross them
# over every macro and join the TopMetal1 straps above.
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
  -orient {R0 MX}

add_pdn_stripe -grid macros -layer Metal5 -width $macro_m5_width \
  -pitch $macro_m5_pitch -offset $macro_m5_offset

add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

pdngen

write_db $build_dir/3_pdn.odb
