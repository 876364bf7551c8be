# Hold in one test mode at one corner on the routed database, with extracted parasitics. Writes
# each output port and each register pin that is short of its margin, with the delay cells that it
# needs.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
read_sdc $::env(FLOW_SDC_DIR)/$::env(TEST_MODE).sdc
set_propagated_clock [all_clocks]

# Extraction with the kit's rules and cut resistances. Annotated straight from the extractor, the
# coupling capacitance is left out, and the pad wires then came out at a third of their load.
# Sign-off takes the wires 12% lighter at the fast corner (and 12% heavier at the slow one), so
# the SPEF's capacitance unit is scaled alike. With both, the hold slack at the SPI outputs came
# out equal to sign-off's to the picosecond.
dict for {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
set spef [file rootname $::env(ECO_PINS)].spef
write_spef $spef
exec sed -i "s/^\\*C_UNIT 1 PF/*C_UNIT $::env(ECO_CAP_SCALE) PF/" $spef
read_spef $spef

# In functional mode at the slow corner the scan only reports the setup slack that the chains
# leave at the output bounds and against tx_clk
if {$::env(TEST_MODE) eq "func"} {
  foreach path [find_timing_paths -path_delay max -to [all_outputs] -endpoint_path_count 1 \
      -group_path_count 100 -slack_max 1.0] {
    utl::info FLW 996 [format "%s: setup slack %.3f ns in func at %s" \
      [get_full_name [get_property $path endpoint]] [get_property $path slack] $::env(CORNERS)]
  }
  exit
}

# A delay cell adds about 0.24 ns at the fast corner in front of a pad; 0.22 keeps the count on the
# safe side. In front of a register the smallest delay cell adds about 0.09 ns; 0.08 is counted.
set margin $::env(ECO_HOLD_MARGIN)
set internal_margin $::env(ECO_INTERNAL_MARGIN)
set cell_delay 0.22
set internal_delay 0.08
set report [open $::env(ECO_PINS) w]
set short 0
foreach path [find_timing_paths -path_delay min -to [all_outputs] -slack_max $margin \
    -group_path_count 1000 -endpoint_path_count 1] {
  set port [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  set cells [expr {int(ceil(($margin - $slack) / $cell_delay))}]
  puts $report "output $port $cells [format %.3f $slack]"
  utl::info FLW 990 [format "%s: hold slack %.3f ns in %s, %d delay cells" $port $slack $::env(TEST_MODE) $cells]
  incr short
}
set worst [get_property [lindex [find_timing_paths -path_delay min -to [all_outputs] -sort_by_slack] 0] slack]
utl::info FLW 991 [format "%s at %s: %d outputs short of %.2f ns, worst output hold slack %.3f ns" \
  $::env(TEST_MODE) $::env(CORNERS) $short $margin $worst]

# Register pins between two registers, in front of which the test-mode step at the tree put cells on
# the estimate. Pins on a macro are reported and left alone.
set registers 0
foreach path [find_timing_paths -path_delay min -slack_max $internal_margin -group_path_count 100000 \
    -endpoint_path_count 1] {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  if {[sta::Pin_is_top_level_port $start] || [sta::Pin_is_top_level_port $end]} {
    continue
  }
  set slack [get_property $path slack]
  if {[[[[sta::sta_to_db_pin $end] getInst] getMaster] isBlock]} {
    utl::warn FLW 988 [format "%s: hold slack %.3f ns at a macro pin in %s, left alone" [get_full_name $end] \
      $slack $::env(TEST_MODE)]
    continue
  }
  set cells [expr {int(ceil(($internal_margin - $slack) / $internal_delay))}]
  # The database's name, with its escaped brackets, finds the pin again in the ECO session
  puts $report "pin [[sta::sta_to_db_pin $end] getName /] $cells [format %.3f $slack]"
  utl::info FLW 987 [format "%s: hold slack %.3f ns in %s, %d delay cells" [get_full_name $end] $slack \
    $::env(TEST_MODE) $cells]
  incr registers
}
close $report
set worst [get_property [lindex [find_timing_paths -path_delay min -sort_by_slack] 0] slack]
utl::info FLW 986 [format "%s at %s: %d register pins short of %.2f ns, worst hold slack %.3f ns" \
  $::env(TEST_MODE) $::env(CORNERS) $registers $internal_margin $worst]
