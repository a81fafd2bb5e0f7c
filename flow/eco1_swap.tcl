# ------------------------------------------------------------------
# eco1_swap.tcl
# Threshold swaps made on the routed ECO
# ------------------------------------------------------------------

source flow/config.tcl
source flow/eco1_config.tcl
set start_time [clock seconds]

read_db $eco_route_dir/eco_routed.odb

set block [ord::get_db_block]
set db    [ord::get_db]

# Lines of eco1_timing.tcl: instance, old master, arrow, new master. The
# database keeps the brackets of bus bits escaped in instance names.
set stream [open $eco_dir/vt_swaps.txt]
set count 0
foreach line [split [string trim [read $stream]] "\n"] {
  if {$line eq ""} continue
  if {[llength $line] != 4 || [lindex $line 2] ne "->"} {
    close $stream
    error "eco1_swap: cannot read '$line'"
  }
  lassign $line name old arrow new
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    close $stream
    error "eco1_swap: no instance $name"
  }
  if {[[$inst getMaster] getName] ne $old} {
    close $stream
    error "eco1_swap: $name is a [[$inst getMaster] getName], not a $old"
  }
  set master [$db findMaster $new]
  if {$master eq "NULL" || ![$inst swapMaster $master]} {
    close $stream
    error "eco1_swap: $name cannot become a $new"
  }
  incr count
}
close $stream

write_db $eco_route_dir/eco.odb
puts "eco1_swap: $count cells swapped to SLVT"
puts "eco1_swap: runtime [expr {[clock seconds] - $start_time}] s"
