# ------------------------------------------------------------------
# chain_crossings.tcl
# Hold slack of chain links between clk and tck
# ------------------------------------------------------------------

set mode    $::env(CHAIN_MODE)
set corner  $::env(CHAIN_CORNER)
set signoff $::env(CHAIN_SIGNOFF)
set netlist [expr {[info exists ::env(CHAIN_NETLIST)] ? $::env(CHAIN_NETLIST) : "build/route/final.v"}]
set chains  [expr {[info exists ::env(CHAIN_FILE)] ? $::env(CHAIN_FILE) : "build/pnr/scan_chains.txt"}]
if {$mode ni {shift capture} || $corner ni {SS TT FF}} {
  error "chain_crossings: no mode $mode or corner $corner"
}

# ==================================================================
# Libraries, netlist and parasitics
# ==================================================================

# The Liberty and SPEF of the sign-off run's own session for this mode
# and corner, so that the figures are timed as sign-off times them
set session_script $signoff/timing/$mode/$corner/sta.tcl
set stream [open $session_script]
set session [read $stream]
close $stream
if {![regexp {set ::so::libs \[list ([^\]]+)\]} $session - libs]
    || ![regexp {set ::so::spef "([^"]+)"} $session - spef]} {
  error "chain_crossings: no Liberty or SPEF in $session_script"
}

suppress_msg 1212
foreach lib [string map {\" {}} $libs] {
  read_liberty $lib
}
read_verilog $netlist
link_design tenaya_dls
read_spef $spef

# ==================================================================
# Constraints
# ==================================================================

set ::clock_tree_built 1
source constraints/tenaya_dls_$mode.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The budgets asked for arrivals before every load was set
read_spef $spef

# ==================================================================
# Crossings from the chain file
# ==================================================================

# Each lockup latch sits where its chain changes clock root or edge, and
# takes the clock of the flop ahead of it
proc clock_domain {key} {
  return [expr {[string match tck/* $key] ? "tck" : "clk"}]
}

set crossings {}
set stream [open $chains]
set chain ""
set previous ""
foreach line [split [read $stream] "\n"] {
  if {[regexp {^chain (\d+) length} $line - chain]} {
    set previous ""
    set lockup 0
    continue
  }
  if {![regexp {^\s+(\S+)\s+(\S+)$} $line - flop key] || $chain eq ""} {
    continue
  }
  if {$previous ne "" && $key ne [lindex $previous 1]} {
    set latch scan_lockup_${chain}_$lockup
    if {[clock_domain $key] ne [clock_domain [lindex $previous 1]]} {
      lappend crossings [list $chain [lindex $previous 0] $latch $flop]
    }
    incr lockup
  }
  set previous [list $flop $key]
}
close $stream

if {![llength $crossings]} {
  error "chain_crossings: no chain in $chains passes between clk and tck"
}

# ==================================================================
# Hold slack
# ==================================================================

# Worst hold path of a link, as {slack launch capture}, or empty
proc hold_path {from through to} {
  set arguments [list -path_delay min -from $from -to $to -group_path_count 1 -endpoint_path_count 1]
  if {$through ne ""} {
    lappend arguments -through $through
  }
  set ends [find_timing_paths {*}$arguments]
  if {![llength $ends]} {
    return {}
  }
  set end [lindex $ends 0]
  set launch  [get_name [get_property $end startpoint_clock]]
  set capture [get_name [get_property $end endpoint_clock]]
  return [list [get_property $end slack] $launch $capture]
}

proc link_text {path} {
  if {![llength $path]} {
    return "not timed"
  }
  lassign $path slack launch capture
  return [format "%9.3f ps  %s to %s" $slack $launch $capture]
}

# The latch's own input is a link inside one clock. The link out of it
# is the crossing, and in shift it must be timed.
set failed 0
foreach crossing $crossings {
  lassign $crossing chain start latch end
  set into [hold_path [get_cells $start] "" [get_pins $latch/D]]
  set out  [hold_path [get_pins $latch/CLK] [get_pins $latch/Q] [get_cells $end]]
  puts "chain_crossings: $mode $corner chain $chain $start -> $latch -> $end"
  puts "chain_crossings:   into latch [link_text $into]"
  puts "chain_crossings:   out of latch [link_text $out]"
  foreach path [list $into $out] {
    if {[llength $path] && [lindex $path 0] < 0} {
      set failed 1
    }
  }
  if {$mode eq "shift" && (![llength $into] || ![llength $out])} {
    set failed 1
  }
}

puts "chain_crossings: $mode $corner worst hold [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
if {$failed} {
  puts "chain_crossings: FAIL a link misses hold or is not timed in shift"
  exit 1
}
puts "chain_crossings: pass"
exit 0
