# Before the clock tree: ties, SRAM read registers and SRAM clock gates beside their pins, the
# gaps between back-to-back SRAMs cleared and the placement legalized, then the trunk
source $::env(FLOW_SCRIPTS)/tie_cells.tcl
source $::env(FLOW_SCRIPTS)/sram_pin_cells.tcl
source $::env(FLOW_SCRIPTS)/macro_gaps.tcl
source $::env(FLOW_SCRIPTS)/clock_trunk.tcl
