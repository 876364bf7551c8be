# Core clock root at the centre of the core, fed by a trunk of placed repeaters from the clk_core pad

set block [ord::get_db_block]
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]

# Root cells
set root_cells [get_cells {u_core.u_clocking.g_group*.u_group_gate.u_gate u_core.u_clocking.shift_phase*
  u_core.u_clocking.divider_q* u_core.u_clocking.u_clk_out_source.u_buf u_core.u_clocking.u_out_mux.u_mux}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set column 0
foreach cell $root_cells {
  [sta::sta_to_db_inst $cell] setLocation [expr {$centre_x + ($column % 4 - 2) * [ord::microns_to_dbu 8.0]}] \
    [expr {$centre_y + ($column / 4) * $row_height}]
  incr column
}
utl::info FLW 951 "[llength $root_cells] clock root cells at the core centre."

# A repeater inside a macro or its halo moves to the nearest edge of that keep-out
proc clear_of_macros {x y halo} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x_min [expr {[$box xMin] - $halo}]
    set x_max [expr {[$box xMax] + $halo}]
    set y_min [expr {[$box yMin] - $halo}]
    set y_max [expr {[$box yMax] + $halo}]
    if {$x <= $x_min || $x >= $x_max || $y <= $y_min || $y >= $y_max} {
      continue
    }
    set moves [list [list [expr {$x - $x_min}] $x_min $y] [list [expr {$x_max - $x}] $x_max $y] \
      [list [expr {$y - $y_min}] $x $y_min] [list [expr {$y_max - $y}] $x $y_max]]
    lassign [lindex [lsort -real -index 0 $moves] 0] -> x y
  }
  return [list [expr {round($x)}] [expr {round($y)}]]
}

# Trunk. The repeaters are spread evenly on the line from the pad pin to the root and inserted
# from the pad on, since insert_buffer puts each new buffer next to the loads. Nets and cells get
# different names, because a SPEF with a net and an instance of one name is read wrongly.
set pad_pin [[$block findInst u_pad_clk_core] findITerm p2c]
set root_net [$pad_pin getNet]
set pad_box [$pad_pin getBBox]
set pad_x [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]
set pad_y [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]
set spacing [ord::microns_to_dbu $::env(CLOCK_TRUNK_SPACING)]
set length [expr {abs($centre_x - $pad_x) + abs($centre_y - $pad_y)}]
set repeaters [expr {int(ceil(double($length) / $spacing))}]
for {set index 1} {$index <= $repeaters} {incr index} {
  set fraction [expr {double($index) / $repeaters}]
  lassign [clear_of_macros [expr {$pad_x + $fraction * ($centre_x - $pad_x)}] \
    [expr {$pad_y + $fraction * ($centre_y - $pad_y)}] [ord::microns_to_dbu 4.0]] x y
  insert_buffer -net [$root_net getName] -buffer_cell $::env(CLOCK_TRUNK_BUFFER) \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name clock_trunk_$index -net_name clock_trunk_net_$index
}

# Double width and spacing on the trunk nets. Global routing keeps them on Metal4 and Metal5 with
# the rest of the clock tree above the leaves.
create_ndr -name clock_trunk -width {Metal4:Metal5 0.4} -spacing {Metal4:Metal5 0.42}
foreach net [$block getNets] {
  if {[string match clock_trunk_net_* [$net getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}
utl::info FLW 952 "Clock trunk of $repeaters repeaters over [format %.0f [ord::dbu_to_microns $length]] um."

# Tree roots below the trunk: each group gate and functional clock gate with more than a leaf
# cluster of sinks, and the test muxes of the receive and output trees
set tree_nets {}
foreach cell [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] {
  set net [[[sta::sta_to_db_inst $cell] findITerm GCLK] getNet]
  if {[llength [$net getITerms]] > $::env(CTS_CLUSTER_SIZE) + 1} {
    lappend tree_nets [$net getName]
  }
}
foreach cell [get_cells {u_core.u_clocking.u_rxa_mux.u_mux u_core.u_clocking.u_rxb_mux.u_mux
  u_core.u_clocking.u_out_mux.u_mux}] {
  lappend tree_nets [[[[sta::sta_to_db_inst $cell] findITerm X] getNet] getName]
}

detailed_placement
foreach inst [$block getInsts] {
  if {[string match clock_trunk_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
foreach cell $root_cells {
  [sta::sta_to_db_inst $cell] setPlacementStatus LOCKED
}

# The names are known only here, so the tree settings of the flow are passed on in CTS_ARGS.
# CTS takes the names as one string split at spaces, not as a Tcl list.
set ::env(CTS_ARGS) [list -clk_nets [join $tree_nets] -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -apply_ndr none]
utl::info FLW 953 "Clock trees below [llength $tree_nets] nets."
