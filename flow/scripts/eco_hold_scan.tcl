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
# leave at the output bounds and against tx_clk, and writes it for every output where ECO_SETUP
# names a table
if {$::env(TEST_MODE) eq "func"} {
  set table [expr {[info exists ::env(ECO_SETUP)] ? [open $::env(ECO_SETUP) w] : ""}]
  foreach path [find_timing_paths -path_delay max -to [all_outputs] -endpoint_path_count 1 \
      -group_path_count 100] {
    set port [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {$table ne ""} {
      puts $table "$port [format %.4f $slack]"
    }
    if {$slack < 1.0} {
      utl::info FLW 996 [format "%s: setup slack %.3f ns in func at %s" $port $slack $::env(CORNERS)]
    }
  }
  if {$table ne ""} {
    close $table
  }
  exit
}

# Functional setup of each output at the slow corner, from the func scan of the same database
set output_setup [dict create]
set file [open $::env(ECO_SETUP)]
foreach line [split [string trim [read $file]] "\n"] {
  if {[llength $line] != 2 || ![string is double [lindex $line 1]]} {
    utl::error FLW 1038 "Unparsed line in $::env(ECO_SETUP): $line"
  }
  dict set output_setup {*}$line
}
close $file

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
  set kind output
  # Short by less than a delay cell's step: small buffers at the head of the chain, each counted at
  # 0.04 ns. Each costs about 0.13 ns of the output's functional setup at the slow corner (0.135
  # counted), not 0.5 as a delay cell does, and the setup stays above ECO_SETUP_FLOOR: an output
  # gets no more buffers than that allows. Both figures are what two such buffers did to spi_miso
  # in the release 1.1 run: +0.092 ns of hold in shift at the fast corner and -0.265 ns of
  # functional setup at the slow one (the figures counted before that run, 0.02 and 0.065, were
  # half of what the buffers do). The links stay with whole cells, since tx_clk follows them.
  if {$margin - $slack <= $::env(ECO_SMALL_LIMIT) && ![string match tx_* $port]} {
    set kind output_small
    set cells [expr {int(ceil(($margin - $slack) / 0.04))}]
    if {![dict exists $output_setup $port]} {
      utl::error FLW 1038 "$port has no functional setup slack in $::env(ECO_SETUP)."
    }
    set setup [dict get $output_setup $port]
    set allowed [expr {max(0, int(floor(($setup - $::env(ECO_SETUP_FLOOR)) / 0.135)))}]
    if {$allowed < $cells} {
      utl::warn FLW 1039 [format "%s: %d small buffers wanted for hold, %d allowed by its setup slack %.3f ns" \
        $port $cells $allowed $setup]
      set cells $allowed
    }
  }
  if {$cells > 0} {
    puts $report "$kind $port $cells [format %.3f $slack]"
  }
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
