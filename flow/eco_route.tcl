# ------------------------------------------------------------------
# eco_route.tcl
# Detailed route of the nets that the ECO repair touched
# ------------------------------------------------------------------

source flow/config.tcl
set_thread_count $thread_count
set start_time [clock seconds]

read_db $route_dir/eco_repaired.odb

set block [ord::get_db_block]

# ==================================================================
# Wires to route again
# ==================================================================

# ECO_WIRES=touched routes the nets listed by eco.tcl, and the nets of
# any pins named in ECO_PINS, which the router found without access
# after an earlier try. ECO_WIRES=all routes every signal net again on
# the guides that it has.
set mode [expr {[info exists ::env(ECO_WIRES)] ? $::env(ECO_WIRES) : "touched"}]

set names {}
if {$mode eq "all"} {
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net isSpecial]} continue
    lappend names [$net getName]
  }
} elseif {$mode eq "touched"} {
  set stream [open $route_dir/eco_nets.txt]
  set names [split [string trim [read $stream]] "\n"]
  close $stream
  # Nets of any pins that an earlier try left without an access point
  set pins_file $route_dir/eco_pins.txt
  if {[file exists $pins_file]} {
    set stream [open $pins_file]
    foreach pin [split [string trim [read $stream]] "\n"] {
      if {![regexp {^(.+)/([^/]+)$} $pin - inst_name term_name]} {
        error "eco_route: cannot read pin '$pin' in $pins_file"
      }
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        error "eco_route: no instance $inst_name in the repaired database"
      }
      set net [[$inst findITerm $term_name] getNet]
      if {$net ne "NULL"} {
        lappend names [$net getName]
      }
    }
    close $stream
  }
} else {
  error "eco_route: ECO_WIRES must be touched or all, not $mode"
}

set destroyed 0
foreach name [lsort -unique $names] {
  if {$name eq ""} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_route: no net $name in the repaired database"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco_route: $mode, wires of $destroyed nets removed"

# ==================================================================
# Detailed route
# ==================================================================

set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route \
  -output_drc $route_dir/eco_drc.rpt \
  -verbose 1

set violations [drt::detailed_route_num_drvs]
puts "eco_route: $violations violations after detailed routing"
if {$violations > 0} {
  write_db $route_dir/eco_failed.odb
  error "eco_route: $violations violations left, eco_failed.odb kept for a look"
}
write_db $route_dir/eco.odb

puts "eco_route: runtime [expr {[clock seconds] - $start_time}] s"
