# ------------------------------------------------------------------
# eco_swap.tcl
# Threshold swaps chosen by eco.tcl, on route.odb
# ------------------------------------------------------------------

source flow/config.tcl
set start_time [clock seconds]

read_db $route_dir/route.odb

set block [ord::get_db_block]
set db    [ord::get_db]

# Lines of eco.tcl: instance, old master, arrow, new master. The
# database keeps the brackets of bus bits escaped in instance names.
set stream [open $route_dir/eco_swaps.txt]
set count 0
foreach line [split [string trim [read $stream]] "\n"] {
  if {[llength $line] != 4 || [lindex $line 2] ne "->"} {
    close $stream
    error "eco_swap: cannot read '$line'"
  }
  lassign $line name old arrow new
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $name]
  }
  if {$inst eq "NULL"} {
    close $stream
    error "eco_swap: no instance $name"
  }
  if {[[$inst getMaster] getName] ne $old} {
    close $stream
    error "eco_swap: $name is a [[$inst getMaster] getName], not a $old"
  }
  set master [$db findMaster $new]
  if {$master eq "NULL" || [$master getWidth] != [[$inst getMaster] getWidth] || ![$inst swapMaster $master]} {
    close $stream
    error "eco_swap: $name cannot become a $new"
  }
  incr count
}
close $stream

if {$count == 0} {
  error "eco_swap: no swap in $route_dir/eco_swaps.txt"
}

write_db $route_dir/eco.odb
puts "eco_swap: $count cells swapped, no wire changed"
puts "eco_swap: runtime [expr {[clock seconds] - $start_time}] s"
