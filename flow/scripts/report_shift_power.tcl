# Power of each instance on the scan shift workload, for the shift IR drop

read_db $::env(ODB)
set block [ord::get_db_block]

foreach liberty $::env(LIBERTY) {
  read_liberty $liberty
}
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc $::env(SDC_DIR)/shift.sdc
set_propagated_clock [all_clocks]

# Generated clocks get their periods at the first timing update, which read_vcd compares against
report_checks -group_path_count 1 > /dev/null

# Parasitics: extracted once routed, estimated from placement before
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file join [file dirname $::env(POWER_TABLE)] shift_power.spef]
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# Activity of the random-load shift from the scan flush bench. A dump from another netlist would
# leave most pins at the default activity, so 95% of them must come from the dump.
read_vcd -scope $::env(ACTIVITY_SCOPE) $::env(ACTIVITY)
report_activity_annotation
set pins [get_pins -hierarchical *]
set from_dump 0
foreach pin $pins {
  if {[lindex [get_property $pin activity] 2] eq "vcd"} {
    incr from_dump
  }
}
set annotated_pct [expr {100.0 * $from_dump / max(1, [llength $pins])}]
puts [format "activity from the dump on %d of %d pins (%.1f%%)" $from_dump [llength $pins] $annotated_pct]
if {$annotated_pct < 95.0} {
  puts [format "SHIFT IR FAIL: %.1f%% of the pins annotated from %s" $annotated_pct $::env(ACTIVITY)]
  exit 1
}
report_power

# Power of each instance, in the layout of the sign-off's power table
set table [open $::env(POWER_TABLE) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  puts $table [join [list $name [get_property $inst ref_name] {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table

# Registers that toggle on each 12.5 ns edge of the test clock
set registers 0
set toggles 0.0
foreach inst [sta::network_leaf_instances] {
  if {[string match sg13g2_sdf* [get_property $inst ref_name]]} {
    foreach pin [get_pins -of_objects $inst] {
      if {[get_property $pin lib_pin_name] eq "Q"} {
        incr registers
        set toggles [expr {$toggles + [lindex [get_property $pin activity] 0]}]
      }
    }
  }
}
set period [get_property [get_clocks clk_test] period]
puts [format "registers toggling per %.1f ns test clock edge: %.1f%% of %d" $period \
  [expr {100.0 * $toggles * $period * 1e-9 / max(1, $registers)}] $registers]
puts "instance power written to $::env(POWER_TABLE)"
