# ------------------------------------------------------------------
# views_readback.tcl
# Stand-alone constraints timed on the hand-off netlist
# ------------------------------------------------------------------

source flow/config.tcl
set start_time [clock seconds]

set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
set corner    $::env(VIEW_CORNER)
set modes     {func bist shift capture}
if {$corner ni {SS TT FF}} {
  error "readback: no corner $corner"
}
file mkdir $views_dir/readback

# ==================================================================
# Libraries and netlist
# ==================================================================

# The kit's timing groups on output ports, as the platform silences them
suppress_msg 1212

# As the stand-alone constraints were derived
set libs {}
foreach flavour [dict values $flavour_names] {
  foreach pattern $lib_patterns {
    set name [string map [list % $flavour _SS_ _${corner}_] $pattern]
    if {[string match *_SEQ_* $name]} {
      lappend libs $views_dir/liberty/$name
    } else {
      lappend libs $lib_dir/$name
    }
  }
}
lappend libs {*}$macro_libs
foreach lib $libs {
  read_liberty $lib
}

read_verilog $views_dir/$design_name.v
link_design $design_name

# ==================================================================
# Parasitics, scenes and constraints
# ==================================================================

read_spef -name $corner $views_dir/$design_name.spef

# A name that matches nothing only warns, and its constraint is lost, so
# every warning while the files are read fails the read-back.
set sdc_warnings {}
rename ::sta::sta_warn ::sta::sta_warn_reported
proc ::sta::sta_warn {id message} {
  lappend ::sdc_warnings "$id $message"
  ::sta::sta_warn_reported $id $message
}

# Each file once, into a mode and scene of its own. SDC commands go to
# the mode of the command scene, which neither set_mode nor read_sdc
# -mode moves, so the scene is defined and made current first. It must
# exist before its file is read in any case, since OpenSTA drops the
# port loads of a file read ahead of its scene.
foreach mode $modes {
  set_mode $mode
  define_scene $mode -mode $mode -liberty $libs -spef $corner
  sta::set_cmd_scene [sta::find_scene $mode]
  read_sdc -mode $mode $views_dir/${design_name}_${mode}_$corner.sdc
}

rename ::sta::sta_warn {}
rename ::sta::sta_warn_reported ::sta::sta_warn
if {[llength $sdc_warnings]} {
  error "readback: [llength $sdc_warnings] warnings while reading the constraints, first: [lindex $sdc_warnings 0]"
}

# Recovery, removal and clock gating checks, as sign-off times the block
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled      1

# ==================================================================
# Worst slack by mode
# ==================================================================

proc worst_slack {scene side} {
  set ends [find_timing_paths -scenes $scene -path_delay $side -group_path_count 1 \
    -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    error "readback: no $side path in $scene"
  }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

set lines {}
lappend lines "Stand-alone constraints on $design_name.v and $design_name.spef at $corner (ps)" ""
lappend lines [format "%-8s %-6s %10s %10s" mode corner setup hold]
foreach mode $modes {
  set setup [worst_slack $mode max]
  set hold  [worst_slack $mode min]
  lappend lines [format "%-8s %-6s %10.3f %10.3f" $mode $corner $setup $hold]
  puts "readback: $mode $corner setup [format %.3f $setup] hold [format %.3f $hold]"
}

# ==================================================================
# Port groups
# ==================================================================

# Extremes of each port group in the functional mode, against which the
# timing models are judged
source flow/views_ports.tcl

sta::set_cmd_scene [sta::find_scene func]
zero_port_budgets
set extremes [path_extremes -scenes func]

set stream [open $views_dir/readback/groups_flat_$corner.txt w]
dict for {group figures} $extremes {
  dict for {figure value} $figures {
    puts $stream [join [list $group $figure [format %.3f $value]] "\t"]
  }
}
close $stream

lappend lines "" "Port groups in the functional mode, port delays and uncertainty at zero" ""
lappend lines [format "%-6s %-20s %10s" group figure flat]
dict for {group figures} $extremes {
  dict for {figure value} $figures {
    lappend lines [format "%-6s %-20s %10.3f" $group $figure $value]
  }
}

set stream [open $views_dir/readback/flat_$corner.txt w]
puts $stream "[join $lines "\n"]\n"
close $stream

puts "readback: runtime [expr {[clock seconds] - $start_time}] s"
