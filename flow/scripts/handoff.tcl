# Hand-off views of the final layout at one corner

set corner $::env(CORNER)
set out $::env(HANDOFF_DIR)

# Only this corner's libraries. A session with several corners loaded gives every timing view the
# slow corner's clock-to-output.
foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
read_db $::env(DATABASE)

# The timing model counts a port's driving cell into every arc from it, the clock port's too, which
# would make hold at the board look about 25 ps better than the chip is. The model is written
# without the board's driving cells; the integrator's own drive applies on top.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

# The final netlist carries its clock trees
set_propagated_clock [all_clocks]

# Parasitics from the flow's extraction rules, which give sign-off's typical SPEF apart from the
# date line. Sign-off times the slow corner with 12% more wire capacitance and the fast corner with
# 12% less, and each corner's file carries that scale in its capacitance unit.
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/conduit_dps_$corner.spef
set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
exec sed -i "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $out/conduit_dps_$corner.spef
if {[exec grep -c "^\\*C_UNIT $scale PF" $out/conduit_dps_$corner.spef] != 1} {
  utl::error FLW 970 "The SPEF of the $corner corner has no capacitance unit of $scale pF."
}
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
