# Timing repair once the clock tree is built

set_propagated_clock [all_clocks]
source $::env(FLOW_SCRIPTS)/corner_rc.tcl

# Spare flip-flops take dont_touch now that the tree is built
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

source $::env(FLOW_SCRIPTS)/clock_fanout.tcl
source $::env(FLOW_SCRIPTS)/clock_balance.tcl

# Port budgets and generated clocks are taken again from the constraints, now that the tree
# gives the clocks their real latency
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Repair never buffers a net that the constraints hold constant, and test_mode alone reaches 354
# pins, so the case analysis is lifted while repair_design runs
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_pins {u_core.*bist_enable*$_*/Q}]
repair_design
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

source $::env(FLOW_SCRIPTS)/repair_scope.tcl
estimate_parasitics -placement
narrow_repair
repair_timing_helper
source $::env(FLOW_SCRIPTS)/sram_hold.tcl
restore_repair
detailed_placement
check_placement -verbose

report_clock_min_period
report_worst_slack -max
report_worst_slack -min
report_tns
