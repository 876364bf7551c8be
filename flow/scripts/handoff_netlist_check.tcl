# Hand-off netlist read back with the parasitics of one corner or the constraints of one mode

set out $::env(HANDOFF_DIR)

foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
read_verilog $out/conduit_dps.v
link_design conduit_dps

if {[info exists ::env(CORNER)]} {
  read_spef $out/conduit_dps_$::env(CORNER).spef
  report_parasitic_annotation
}

if {[info exists ::env(MODE)]} {
  read_sdc $out/conduit_dps_$::env(MODE).sdc
  puts "clocks: [lmap clock [all_clocks] {get_name $clock}]"
}

puts "READBACK END"
