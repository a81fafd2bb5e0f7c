# ------------------------------------------------------------------
# eco1_config.tcl
# Settings of the clipped-count ECO
# ------------------------------------------------------------------

# ==================================================================
# Folders
# ==================================================================

# The frozen build's final database is the start, and every file of
# the ECO goes under its own folder
set eco_dir        [expr {[info exists ::env(ECO_DIR)] ? $::env(ECO_DIR) : "build/eco1"}]
set eco_route_dir  $eco_dir/route
set eco_start_odb  $route_dir/final.odb
set eco_chains_in  $build_dir/scan_chains.txt
set eco_patch_file $eco_dir/patch.tcl

# ==================================================================
# Names
# ==================================================================

# New cells and nets carry the ECO's prefix; new flops keep their RTL
# names, which the equivalence check matches
set eco_prefix      eco1_
set eco_fill_prefix ECO1_FILL_

# ==================================================================
# Repair
# ==================================================================

# New nets carry no parasitics before they are routed, so repair buffers
# them by length. A lockup latch drove 155 um of scan link at 536 ps of
# slew in run E1.
set eco_wire_length 50

# Setup margin of the patch's repair, in ps, on placement estimates of
# the new nets
set eco1_setup_margin 15

# Threshold swaps after the route: the setup margin at SS, in ps, and
# the most rounds
set eco_vt_margin 10
set eco_vt_rounds 6

# ==================================================================
# Route
# ==================================================================

# Passes of the held-net route in each round, and the most rounds. A
# round that ends with markers on start wires routes those nets again in
# the next. In run E3 the first eight passes took the markers from 2,717
# to 37, and twelve more, three of them over the whole die at 8 min
# each, only to 35. Its rounds routed 25, then 3 more start nets and
# closed in the third.
set eco_held_end_iteration 8
set eco_held_rounds        4

# Held start nets with a shape within this distance, in um, of the
# guides of the nets to route keep their wires as FIXED, so that the
# router checks corner spacing against them; the rest are held as
# special nets. Two global-route cells (0.57 um each).
set eco_held_guard 1.14
