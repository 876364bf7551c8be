# Constraints of one mode, written from the final database

foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
read_db $::env(DATABASE)
read_sdc $::env(SDC_DIR)/$::env(MODE).sdc

# The final netlist carries its clock trees
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $::env(HANDOFF_DIR)/conduit_dps_$::env(MODE).sdc
