# ============================================================================
# picture.tcl: picture of the routed layout
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

foreach lef [lef_files] {
  read_lef $lef
}
read_def $build_dir/10_repair.def

# Cells and the lower metals are too fine to draw at this scale, so the
# picture shows the macros, the power straps and the wiring on Metal4 and
# Metal5, which carry the long nets and the clock trunks.
set options {}
foreach layer {Metal1 Metal2 Metal3 TopMetal2} {
  lappend options -display_option [list "Layers/$layer" false]
}
lappend options -display_option [list "Instances/StdCells" false]
save_image -width $picture_width {*}$options $::env(PICTURE_FILE)
