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
# DMA ports
# ==================================================================

source flow/views_dma.tcl

sta::set_cmd_scene [sta::find_scene func]

# Inputs that drive nothing and outputs that are tied off have no path
set unused {}
foreach port [get_ports dma_*] {
  set name [get_full_name $port]
  if {[get_property $port direction] eq "input"} {
    if {![llength [get_fanout -from $port -flat -endpoints_only -trace_arcs all]]} {
      lappend unused $name
    }
  } elseif {[sta::pin_sim_logic_value [sta::get_port_pin_error port $name]] in {0 1}} {
    lappend unused $name
  }
}

set figures [dma_figures $unused -scenes func]

set stream [open $views_dir/readback/dma_flat_$corner.txt w]
foreach line [dma_lines $figures] {
  puts $stream [join $line "\t"]
}
puts $stream [join [concat unused $unused] "\t"]
close $stream

lappend lines "" "DMA ports without a path (unused inputs, tied outputs): [llength $unused]" ""

set stream [open $views_dir/readback/flat_$corner.txt w]
puts $stream [join $lines "\n"]
close $stream

puts "readback: runtime [expr {[clock seconds] - $start_time}] s"
