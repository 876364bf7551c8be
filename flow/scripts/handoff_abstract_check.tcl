# Hand-off LEF abstract and timing models read back, with their pins compared

set out $::env(HANDOFF_DIR)

read_lef $::env(TECH_LEF)
read_lef $out/conduit_dps.lef
set master [[ord::get_db] findMaster conduit_dps]
if {$master eq "NULL"} {
  puts "READBACK FAIL: no conduit_dps in the LEF abstract"
  exit 1
}
set lef_pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
set microns [[ord::get_db_tech] getDbUnitsPerMicron]
puts "LEF: [llength $lef_pins] pins, [expr {[$master getWidth] / $microns}] um by [expr {[$master getHeight] / $microns}] um"

set status 0
foreach corner {slow typ fast} {
  read_liberty $out/conduit_dps_$corner.lib
  set cell [get_lib_cells -quiet conduit_dps_$corner/conduit_dps]
  if {$cell eq ""} {
    puts "READBACK FAIL: no conduit_dps in library conduit_dps_$corner"
    set status 1
    continue
  }
  set lib_pins {}
  foreach pin [get_lib_pins -quiet conduit_dps_$corner/conduit_dps/*] {
    set name [get_property $pin name]
    if {[llength [get_lib_pins -quiet conduit_dps_$corner/conduit_dps/$name\[*\]]] == 0} {
      lappend lib_pins $name
    }
  }
  set lib_pins [lsort $lib_pins]
  if {$lib_pins ne $lef_pins} {
    set model_only {}
    foreach pin $lib_pins {
      if {$pin ni $lef_pins} {
        lappend model_only $pin
      }
    }
    set lef_only {}
    foreach pin $lef_pins {
      if {$pin ni $lib_pins} {
        lappend lef_only $pin
      }
    }
    puts "READBACK FAIL: the $corner model and the LEF differ in pins (model only: $model_only; LEF only: $lef_only)"
    set status 1
  } else {
    puts "$corner model: [llength $lib_pins] pins, as in the LEF"
  }
}

puts "READBACK END"
exit $status
