# ============================================================================
# place.tcl: port buffers and first global placement
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_stage 3_pdn
read_timing
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

buffer_ports -inputs -outputs

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -density $place_density -random_seed $place_seed

write_db $build_dir/4_place.odb
