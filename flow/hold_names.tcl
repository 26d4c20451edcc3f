# ============================================================================
# hold_names.tcl: names of the hold buffers in a stage's database, one a line
# ============================================================================

# NAMES_STAGE names the stage (7_cts, 8_global_route, ...), NAMES_FILE the
# list to write. flow/hold_account.tcl reads these lists to tell which
# stage added each buffer.

source [file join [file dirname [info script]] settings.tcl]

read_db $build_dir/$::env(NAMES_STAGE).odb
set out [open $::env(NAMES_FILE) w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match "hold*" [$inst getName]]} {
    puts $out [$inst getName]
    incr count
  }
}
close $out
puts "hold_names: $count hold buffers in $::env(NAMES_STAGE)"
