# Hand-off views of the final layout at one corner

set corner $::env(CORNER)
set out $::env(HANDOFF_DIR)

# Only this corner's libraries. A session with several corners loaded gives every timing view the
# slow corner's clock-to-output.
foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
read_db $::env(DATABASE)
read_sdc $::env(SDC)

# The final netlist carries its clock trees
set_propagated_clock [all_clocks]

# Parasitics from the flow's extraction rules
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/conduit_dps_$corner.spef
read_spef $out/conduit_dps_$corner.spef

# Timing model of the functional mode. The model writer turns tx_clk, a generated clock on an
# output port, into an arc from tx_clk to itself, which a Liberty reader rejects as a timing group
# on an output, so the clock is removed for the model alone. The tx_link outputs get no arc either
# way, because their clock clk_out starts inside the chip.
delete_generated_clock [get_clocks tx_clk]
write_timing_model -library_name conduit_dps_$corner $out/conduit_dps_$corner.lib

# Abstract, and the netlist without physical-only cells
if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $out/conduit_dps.lef
  write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler* sg13g2_fill_* sg13g2_decap_*} \
    $out/conduit_dps.v
}
