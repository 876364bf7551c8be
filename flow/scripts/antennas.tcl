# Antenna repair on the global routes, with margin for the detours of detailed routing. Diodes must
# go in here, while the rows still have room: the decaps fill it before detailed routing. With a
# margin of 20% one net ended 29% over the limit after detailed routing, and repair after routing
# did not clear it.

# The checks that repair left out are back before the stage writes its constraints
restore_repair

# Slew and capacitance once more, since the stage's timing repair resizes drivers after its own
# repair_design. One buffer it left driving four BIST collars read 334 fF against 300 extracted,
# where the global routes gave it under 225 fF, so capacitance keeps half its limit in hand here.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 25 -cap_margin 50
detailed_placement
global_route -end_incremental

repair_antennas -iterations 5 -ratio_margin 40
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log

# A diode beside each register of the output clock. Its leaf nets follow the output registers along
# the east edge, where detailed routing keeps them on Metal2 and Metal3, and in two runs one of
# them broke the Metal2 ratio (220 against 200) at a register that had no room left for a diode.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
global_route -start_incremental
foreach pin [get_pins -of_objects [all_registers -clock [get_clocks clk_out]] -filter "name == CLK"] {
  set iterm [sta::sta_to_db_pin $pin]
  set register [[$iterm getInst] getBBox]
  set inst [odb::dbInst_create $block $diode clock_diode_$diodes]
  $inst setLocation [$register xMax] [$register yMin]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect [$iterm getNet]
  incr diodes
}
global_connect
detailed_placement
global_route -end_incremental
utl::info FLW 987 "$diodes diodes beside the output clock registers."
check_placement -verbose
