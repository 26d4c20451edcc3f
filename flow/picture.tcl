# ============================================================================
# picture.tcl: image of the placed layout
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macro_masters {
  read_lef $kit_dir/sg13g2_sram/lef/$macro.lef
}
read_def $build_dir/6_detail_place.def

# Supply straps hide the cells at this scale, so the upper layers and the
# supply nets are left out.
set hidden {}
foreach layer {Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  lappend hidden -display_option [list "Layers/$layer" false]
}
save_image -width 2400 {*}$hidden $build_dir/6_detail_place.png
