# ------------------------------------------------------------------
# tenaya_dls_capture.sdc
# Scan capture mode constraints
# ------------------------------------------------------------------

source [file join [file dirname [info script]] tenaya_dls_common.tcl]

# ==================================================================
# Clocks
# ==================================================================

# The tester drives tck in phase with clk
create_clock -name clk -period 10000 -waveform {0 5000} [get_ports clk]
create_clock -name tck -period 10000 -waveform {0 5000} [get_ports tck]

set_clock_uncertainty -setup 27 [get_clocks {clk tck}]
set_clock_uncertainty -hold  8  [get_clocks {clk tck}]

# ==================================================================
# Mode
# ==================================================================

# Scan on, shift enable low. The collar select is left free.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# ==================================================================
# Ports
# ==================================================================

scan_port_budgets

# ==================================================================
# Crossings and resets
# ==================================================================

# A capture pulse may leave either the old or the new tck value in the
# two clk-side receivers whose hold is released, so the patterns treat
# what they capture as unknown
scan_clock_crossings

scan_reset_budgets
