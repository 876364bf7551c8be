# Scan enable in capture mode at one corner: its tree, its insertion delay and spread over the scan
# enable pins, the slack of its paths, and when the scan-out pads settle after the capture edge

set corner $::env(CORNER)
set label "SCAN ENABLE $corner"

# Test procedure, Capture: the tester moves scan_en 6.25 ns after the edge and strobes the first
# scan output 40 ns after the capture edge
set tester_change 6.25
set first_strobe 40.0

foreach liberty $::env(LIBERTY) {
  read_liberty $liberty
}
read_db $::env(ODB)
read_sdc $::env(SDC_DIR)/capture.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# Sign-off's parasitics on a routed database, the placement estimate before routing
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  if {![file exists $::env(SPEF)]} {
    puts "$label FAIL: no sign-off parasitics $::env(SPEF)"
    exit 1
  }
  read_spef $::env(SPEF)
  set parasitics "sign-off's extraction"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# The tree, walked from the pad through buffers
set block [ord::get_db_block]
set pad [$block findInst u_pad_scan_en]
set nets [list [list [[$pad findITerm p2c] getNet] 0]]
set buffers 0
set depth 0
set enable_pins {}
set other_pins {}
while {[llength $nets]} {
  set nets [lassign $nets item]
  lassign $item net level
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      incr buffers
      lappend nets [list [[$inst findITerm X] getNet] [expr {$level + 1}]]
    } elseif {[[$iterm getMTerm] getName] eq "SCE"} {
      lappend enable_pins [sta::find_pin [$iterm getName /]]
      set depth [expr {max($depth, $level)}]
    } else {
      lappend other_pins [$iterm getName /]
    }
  }
}
if {![llength $enable_pins] || "NULL" in $enable_pins || "" in $enable_pins} {
  puts "$label FAIL: the scan_en pad reaches no scan enable pin through buffers, or one is not found by the timer"
  exit 1
}

# Slack as sign-off times it, with the 5% derate
proc worst {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return ""
  }
  return [get_property [lindex $ends 0] slack]
}
set enable_pin_objects $enable_pins
set scan_outputs [get_ports {tx_link*[0] tx_link*[1]}]
set setup_pins [worst -from [get_ports scan_en] -to $enable_pin_objects -path_delay max]
set hold_pins [worst -from [get_ports scan_en] -to $enable_pin_objects -path_delay min]
set setup_out [worst -from [get_ports scan_en] -to $scan_outputs -path_delay max]
set hold_out [worst -from [get_ports scan_en] -to $scan_outputs -path_delay min]
set setup_all [worst -from [get_ports scan_en] -path_delay max]
set hold_all [worst -from [get_ports scan_en] -path_delay min]
foreach name {setup_pins hold_pins setup_out hold_out setup_all hold_all} {
  if {[set $name] eq ""} {
    puts "$label FAIL: no timed path for $name"
    exit 1
  }
}
report_checks -from [get_ports scan_en] -to $scan_outputs -path_delay max -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3
report_checks -from [get_ports scan_en] -to $enable_pin_objects -path_delay max -digits 3
report_checks -from [get_ports scan_en] -to $enable_pin_objects -path_delay min -digits 3

# Insertion delay from the pin, without the derate, with the input delay taken off
unset_timing_derate
set input_max 10.0
set input_min 2.5
set late {}
set early {}
foreach pin $enable_pin_objects {
  lappend late [expr {[get_property $pin arrival_max_rise] - $input_max}]
  lappend early [expr {[get_property $pin arrival_min_rise] - $input_min}]
}
set insertion_max [tcl::mathfunc::max {*}$late]
set insertion_min [tcl::mathfunc::min {*}$early]
set settle 0.0
foreach port $scan_outputs {
  foreach end [find_timing_paths -from [get_ports scan_en] -to $port -path_delay max -group_path_count 1] {
    set arrival [get_property [lindex [get_property $end points] end] arrival]
    set settle [expr {max($settle, $arrival - $input_max + $tester_change)}]
  }
}
if {$settle == 0.0} {
  puts "$label FAIL: no path from scan_en to the scan-out pads"
  exit 1
}

puts [format "%s: %s, tree of %d buffers, %d levels to %d scan enable pins (%d other pins)" \
  $label $parasitics $buffers $depth [llength $enable_pins] [llength $other_pins]]
puts [format "%s: insertion %.3f to %.3f ns from the pin, spread %.3f ns" \
  $label $insertion_min $insertion_max [expr {$insertion_max - $insertion_min}]]
puts [format "%s: scan enable pins setup %.3f hold %.3f, scan-out pads setup %.3f hold %.3f, all paths setup %.3f hold %.3f ns" \
  $label $setup_pins $hold_pins $setup_out $hold_out $setup_all $hold_all]
puts [format "%s: scan-out pads settle %.3f ns after the capture edge, first strobe at %.1f ns, %.3f ns before it" \
  $label $settle $first_strobe [expr {$first_strobe - $settle}]]
# A fanout of 8 needs five buffer levels for some 5,900 pins; one more is allowed for a repair buffer
if {min($setup_all, $hold_all) < 0 || $settle >= $first_strobe || $depth > 6} {
  puts "$label FAIL"
  exit 1
}
puts "$label PASS"
