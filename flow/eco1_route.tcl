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
# Wires to route
# ==================================================================

# ECO_WIRES=touched routes the nets that the patch left without wires.
# The database keeps the global route's guides of every net, and track
# assignment lays wires for every net that has guides, over the wires
# that routed nets keep, so only the nets without wires keep their
# guides. ECO_WIRES=all routes every signal net again on its guides,
# the fallback when the touched-net route does not close.
set mode [expr {[info exists ::env(ECO_WIRES)] ? $::env(ECO_WIRES) : "touched"}]
if {$mode ni {touched all}} {
  error "eco1_route: ECO_WIRES must be touched or all, not $mode"
}

set kept 0
set changed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    incr kept
  } elseif {$mode eq "all"} {
    odb::dbWire_destroy $wire
    incr changed
  } elseif {[llength [$net getGuides]] > 0} {
    $net clearGuides
    incr changed
  }
}
if {$mode eq "all"} {
  puts "eco1_route: all, wires of $changed routed nets removed, $kept nets without wires"
} else {
  puts "eco1_route: touched, guides kept on $kept unrouted nets, cleared on $changed routed nets"
}

# ==================================================================
# Detailed route
# ==================================================================

set_routing_layers -signal $signal_layers -clock $clock_layers
# The touched-net route stops after a few passes, so that a route that
# does not close leaves its markers in the report and the fallback runs
set end_iteration [expr {$mode eq "touched" ? $eco_touched_end_iteration : 64}]
detailed_route \
  -output_drc $eco_route_dir/eco1_drc_$mode.rpt \
  -droute_end_iter $end_iteration \
  -verbose 1

set violations [drt::detailed_route_num_drvs]
puts "eco1_route: $violations violations after detailed routing"
if {$violations > 0} {
  write_db $eco_route_dir/eco1_failed.odb
  error "eco1_route: $violations violations left, eco1_failed.odb kept for a look"
}
write_db $eco_route_dir/eco_routed.odb

puts "eco1_route: runtime [expr {[clock seconds] - $start_time}] s"
