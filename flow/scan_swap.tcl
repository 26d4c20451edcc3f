# ============================================================================
# scan_swap.tcl: replace every flop by its scan twin
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_stage 1_floorplan

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_swap: port scan_en has no net"
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# The twins have two more pins (SCD, SCE), so each flop is rebuilt under its
# own name with its connections. SCE goes to scan_en now; SCD is left open
# until the chains are stitched.
set flops {}
foreach inst [$block getInsts] {
  if {[dict exists $scan_twins [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

set swapped 0
foreach inst $flops {
  set name  [$inst getName]
  set twin  [$db findMaster [dict get $scan_twins [[$inst getMaster] getName]]]
  set pins  {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $pins {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  if {[dict exists $scan_twins [[$inst getMaster] getName]]} { incr left }
}
puts "scan_swap: $swapped flops swapped, $left plain flops left"
if {$left} {
  error "scan_swap: plain flops remain"
}

write_db $build_dir/2_scan_swap.odb
