# ============================================================================
# picture.tcl: picture of the routed layout
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

foreach lef [lef_files] {
  read_lef $lef
}
read_def $build_dir/11_eco.def

# Wires and cells are too fine to draw at this scale, so the picture shows
# the macros and the cell density of the routed layout on the windows of the
# local density check, with the metal layers left out.
gui::set_heatmap Placement GridX $local_window
gui::set_heatmap Placement GridY $local_window
gui::set_heatmap Placement rebuild

set options [list -display_option [list "Heat Maps/Placement Density" true]]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  lappend options -display_option [list "Layers/$layer" false]
}
save_image -width $picture_width {*}$options $::env(PICTURE_FILE)
