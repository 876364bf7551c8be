# Slack at the inputs of the clock-generating registers, on sign-off's parasitics of one corner

set corner $::env(CORNER)

foreach liberty $::env(LIBERTY) {
  read_liberty $liberty
}
read_db $::env(ODB)

# Timed as sign-off times: the func SDC with its 5% derate, propagated clocks, OCV. One corner per
# session, because with two corners loaded a generated clock's latency mixes them.
read_sdc $::env(SDC_DIR)/func.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# Sign-off extracts a routed database only
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed} {
  puts "CLOCK REGISTERS $corner FAIL: $::env(ODB) is not routed, so sign-off has no parasitics of it"
  exit 1
}
if {![file exists $::env(SPEF)]} {
  puts "CLOCK REGISTERS $corner FAIL: no sign-off parasitics $::env(SPEF)"
  exit 1
}
read_spef $::env(SPEF)

# A routed net without parasitics means the SPEF was extracted from another database. The report
# escapes brackets in instance names, which the database keeps escaped only in some of them.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set block [ord::get_db_block]
set bare {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  if {[string first / $name] < 0} {
    set term [$block findBTerm [string map {\\ {}} $name]]
    if {$term eq "NULL"} {
      puts "CLOCK REGISTERS $corner FAIL: cannot read the annotation line '$line'"
      exit 1
    }
  } else {
    set instance [string range $name 0 [string last / $name]-1]
    set inst [$block findInst $instance]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $instance]]
    }
    if {$inst eq "NULL"} {
      puts "CLOCK REGISTERS $corner FAIL: cannot read the annotation line '$line'"
      exit 1
    }
    set term [$inst findITerm [string range $name [string last / $name]+1 end]]
  }
  if {$term ne "NULL" && [$term getNet] ne "NULL" && [[$term getNet] getWire] ne "NULL"} {
    lappend bare [[$term getNet] getName]
  }
}
if {[llength $bare]} {
  puts "CLOCK REGISTERS $corner FAIL: [llength $bare] routed nets have no parasitics in $::env(SPEF),\
    for example [lindex $bare 0]"
  exit 1
}

# Clock-generating registers: the flip-flops of the clock root
set registers {}
foreach cell [all_registers -cells -edge_triggered] {
  if {[string match u_core.u_clocking.* [get_full_name $cell]]} {
    lappend registers $cell
  }
}
if {[llength $registers] == 0} {
  puts "CLOCK REGISTERS $corner FAIL: no register in u_core.u_clocking"
  exit 1
}

set table [open $::env(SLACK_TABLE) w]
puts $table "corner\t$corner\t$::env(SPEF)"
foreach cell $registers {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      continue
    }
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    puts [format "%-50s %10s %10s" [get_full_name $pin] $setup $hold]
    if {[get_name $pin] eq "D"} {
      puts $table "[get_full_name $cell]\t$setup\t$hold"
    }
    report_checks -to $pin -path_delay max -format full_clock_expanded -digits 3
    report_checks -to $pin -path_delay min -format full_clock_expanded -digits 3
  }
}
close $table
puts "CLOCK REGISTERS $corner DONE"
