# ------------------------------------------------------------------
# eco1_route.tcl
# Detailed route of the nets that the ECO touched
# ------------------------------------------------------------------

source flow/config.tcl
source flow/eco1_config.tcl
set_thread_count $thread_count
set start_time [clock seconds]

read_db $eco_route_dir/eco1_patched.odb

set block [ord::get_db_block]

# ==================================================================
# Guides
# ==================================================================

# The database keeps the global route's guides of every net, and track
# assignment lays wires for every net that has guides, over the wires
# that routed nets keep. Only the nets without wires keep their guides.
set kept 0
set cleared 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[$net getWire] eq "NULL"} {
    incr kept
    continue
  }
  if {[llength [$net getGuides]] > 0} {
    $net clearGuides
    incr cleared
  }
}
puts "eco1_route: guides kept on $kept unrouted nets, cleared on $cleared routed nets"

# ==================================================================
# Detailed route
# ==================================================================

set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route \
  -output_drc $eco_route_dir/eco1_drc.rpt \
  -drc_report_iter_step 1 \
  -verbose 1

set violations [drt::detailed_route_num_drvs]
puts "eco1_route: $violations violations after detailed routing"
if {$violations > 0} {
  write_db $eco_route_dir/eco1_failed.odb
  error "eco1_route: $violations violations left, eco1_failed.odb kept for a look"
}
write_db $eco_route_dir/eco.odb

puts "eco1_route: runtime [expr {[clock seconds] - $start_time}] s"
