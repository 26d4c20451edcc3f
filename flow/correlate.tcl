# ============================================================================
# correlate.tcl: every endpoint's worst setup and hold slack of a routed
# stage at one corner, to hold the flow's timing against sign-off's
# ============================================================================

# One corner is loaded, as sign-off loads one. The settings by environment:
#   CORR_STAGE   routed stage (default 11_eco)
#   CORR_CORNER  slow or fast
#   CORR_LIB     kit: the kit's standard-cell Liberty, which the flow reads
#                platform: the flow platform's copy, which sign-off reads
#   CORR_SPEF    the SPEF to read (default the stage's own at the corner)
#   CORR_OUT     the table to write: side, endpoint, slack (ns), startpoint
# Hold is timed with scan_en held at 0, as sign-off's functional mode holds
# it.

source [file join [file dirname [info script]] settings.tcl]

set stage  [expr {[info exists ::env(CORR_STAGE)] ? $::env(CORR_STAGE) : "11_eco"}]
set corner $::env(CORR_CORNER)
set lib    $::env(CORR_LIB)
set spef   [expr {[info exists ::env(CORR_SPEF)] ? $::env(CORR_SPEF) : "$build_dir/${stage}_$corner.spef"}]
set table  $::env(CORR_OUT)

foreach lef [lef_files] {
  read_lef $lef
}
lassign [dict get $corner_views $corner] cells macros
switch $lib {
  kit      { read_liberty $kit_dir/sg13g2_stdcell/lib/$cells.lib }
  platform { read_liberty $platform_dir/lib/$cells.lib }
  default  { error "correlate: CORR_LIB is kit or platform, not $lib" }
}
foreach macro $macro_masters {
  read_liberty $kit_dir/sg13g2_sram/lib/${macro}_$macros.lib
}
read_db $build_dir/$stage.odb
set ::clock_tree_built 1
read_rc
if {![file exists $spef]} { error "correlate: no SPEF $spef" }
read_spef $spef
read_sdc $func_sdc
set_propagated_clock [all_clocks]

set out [open $table w]
puts $out "side\tendpoint\tslack_ns\tstart"
foreach side {max min} {
  set count 0
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
    puts $out "$side\t[get_full_name [$path_end pin]]\t[format %.6f [expr {[$path_end slack] * 1e9}]]\t[get_full_name [$path_end startpoint]]"
    incr count
  }
  puts "correlate: $side, $count endpoints"
}
close $out
