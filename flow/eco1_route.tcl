# ------------------------------------------------------------------
# eco1_route.tcl
# Fallback route of every signal wire on its guides
# ------------------------------------------------------------------

source flow/config.tcl
source flow/eco1_config.tcl
set_thread_count $thread_count
set start_time [clock seconds]

read_db $eco_route_dir/eco1_patched.odb

set block [ord::get_db_block]

# ==================================================================
# Wires to route
# ==================================================================

# When the held-net route does not close, every signal net is routed
# again on the guides that the database keeps
set changed 0
set kept 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    incr kept
  } else {
    odb::dbWire_destroy $wire
    incr changed
  }
}
puts "eco1_route: wires of $changed routed nets removed, $kept nets without wires"

# ==================================================================
# Detailed route
# ==================================================================

set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route \
  -output_drc $eco_route_dir/eco1_drc_all.rpt \
  -verbose 1

set violations [drt::detailed_route_num_drvs]
puts "eco1_route: $violations violations after detailed routing"
if {$violations > 0} {
  write_db $eco_route_dir/eco1_failed.odb
  error "eco1_route: $violations violations left, eco1_failed.odb kept for a look"
}
write_db $eco_route_dir/eco_routed.odb

puts "eco1_route: runtime [expr {[clock seconds] - $start_time}] s"
