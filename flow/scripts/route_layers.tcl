# Global routing layers and capacity

source $::env(FLOW_SCRIPTS)/corner_rc.tcl

# Clock nets above the leaves stay on Metal4 and Metal5, like the trunk
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5

# Metal2 carries most pin access, so global routing leaves it the most room, which also keeps
# detailed routing short
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# The stage's repair_design works on global routes, and keeps a quarter of the slew and
# capacitance limits in hand. With no margin, five SRAM pins ended 25% over their slew limit and
# one net 9% over its capacitance limit once extracted.
set ::env(SLEW_MARGIN) 25
set ::env(CAP_MARGIN) 25

# Timing repair in this stage runs without the checks that a two-corner session misjudges
source $::env(FLOW_SCRIPTS)/repair_scope.tcl
narrow_repair
