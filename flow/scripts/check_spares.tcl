# Spare cells by island and kind, held to the spare plan

foreach name {DATABASE SPARE_LIST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "SPARE CHECK FAIL: $name is not set"
    exit 1
  }
}
set database $::env(DATABASE)
if {![file isfile $database]} {
  puts "SPARE CHECK FAIL: no database $database"
  exit 1
}
set require_dont_touch [expr {[info exists ::env(REQUIRE_DONT_TOUCH)] ? $::env(REQUIRE_DONT_TOUCH) : 1}]
if {$require_dont_touch ni {0 1}} {
  puts "SPARE CHECK FAIL: REQUIRE_DONT_TOUCH is $require_dont_touch, not 0 or 1"
  exit 1
}

read_db $database
set block [ord::get_db_block]
source [file join [file dirname [file normalize [info script]]] spare_plan.tcl]

# Islands of the plan, with the cut units in their parts as the spare script makes them
set islands [spare_island_names $spare_islands]
set kinds [dict keys $spare_mix]

proc plain {object} {
  return [string map {\\ {}} [$object getName]]
}

# Drivers of a net as pairs of kind and object: output pins (iterm) and input ports (port)
proc drivers_of {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers iterm $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      lappend drivers port $bterm
    }
  }
  return $drivers
}

proc tie_driven {net} {
  set drivers [drivers_of $net]
  if {![llength $drivers]} {
    return 0
  }
  foreach {kind driver} $drivers {
    if {$kind ne "iterm" || [[[$driver getInst] getMaster] getName] ni {sg13g2_tielo sg13g2_tiehi}} {
      return 0
    }
  }
  return 1
}

# Spares and their ties
set spares {}
set problems {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[string match *_tie $name] && $master in {sg13g2_tielo sg13g2_tiehi}} {
    continue
  }
  if {![regexp {^spare_(.+)_[0-9]{2}_[a-z].*$} $name -> island] || $island ni $islands} {
    lappend problems "$name ($master) is in no island of the plan"
    continue
  }
  dict set spares $name [list $island $master $inst]
}

# Scan nets: each scan flip-flop's SCD and Q, every pin of the scan-in and scan-out cells, and
# the scan_en tree from its pad through buffers and delay cells
set scan_nets [dict create]
set scan_cells 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    foreach pin {SCD Q} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        dict set scan_nets [$iterm getNet] 1
      }
    }
  } elseif {[regexp {\.u_scan_(in|out)\.u_buf$} [plain $inst]]} {
    incr scan_cells
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
        dict set scan_nets [$iterm getNet] 1
      }
    }
  }
}
set pad [$block findInst u_pad_scan_en]
if {$pad eq "NULL" || [[$pad findITerm p2c] getNet] eq "NULL" || $scan_cells == 0} {
  puts "SPARE CHECK FAIL: $database has no scan_en pad or no scan-in and scan-out cells"
  exit 1
}
set pending [list [[$pad findITerm p2c] getNet]]
set traced [dict create]
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {[dict exists $traced $net]} {
    continue
  }
  dict set traced $net 1
  dict set scan_nets $net 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
}

# Clock nets: every net of SigType CLOCK, and every net that reaches a clock pin through
# buffers, inverters, clock gates and clock muxes. A net driven by a tie cell is no clock.
set clock_nets [dict create]
set pending {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set clock_nets $net 1
  }
}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
}
set traced [dict create]
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {[dict exists $traced $net]} {
    continue
  }
  dict set traced $net 1
  if {[tie_driven $net]} {
    continue
  }
  dict set clock_nets $net 1
  foreach {kind driver} [drivers_of $net] {
    if {$kind ne "iterm"} {
      continue
    }
    set inst [$driver getInst]
    switch -regexp -- [[$inst getMaster] getName] {
      {^sg13g2_(buf|inv|dlygate)} { set inputs {A} }
      {^sg13g2_slgcp}             { set inputs {CLK} }
      {^sg13g2_mux2}              { set inputs {A0 A1} }
      default                     { set inputs {} }
    }
    foreach pin $inputs {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
  }
}

# Each spare: inputs on tie cells, outputs open, off the scan and clock nets
set ties [dict create]
set untouched_spares {}
dict for {name entry} $spares {
  lassign $entry island master inst
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      if {[$iterm isInputSignal]} {
        lappend problems "$name input $pin is unconnected"
      }
      continue
    }
    if {[$iterm isInputSignal]} {
      if {[tie_driven $net]} {
        foreach {kind driver} [drivers_of $net] {
          dict set ties [[$driver getInst] getName] [$driver getInst]
        }
      } else {
        set sources [lmap {kind driver} [drivers_of $net] {
          expr {$kind eq "iterm" ? "[plain [$driver getInst]] ([[[$driver getInst] getMaster] getName])" : "port [plain $driver]"}
        }]
        lappend problems "$name input $pin is on net [plain $net], driven by\
          [expr {[llength $sources] ? [join $sources {, }] : {nothing}}], not by a tie cell"
      }
    } elseif {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
      lappend problems "$name output $pin drives net [plain $net]\
        (other pins [expr {[llength [$net getITerms]] - 1}], ports [llength [$net getBTerms]])"
    }
    if {[dict exists $scan_nets $net]} {
      lappend problems "$name pin $pin is on scan net [plain $net]"
    }
    if {[dict exists $clock_nets $net]} {
      lappend problems "$name pin $pin is on clock net [plain $net]"
    }
  }
  if {![$inst isDoNotTouch]} {
    lappend untouched_spares $name
  }
}
set untouched_ties [lmap name [dict keys $ties] {
  expr {[[dict get $ties $name] isDoNotTouch] ? [continue] : $name}
}]
if {$require_dont_touch} {
  foreach name [concat $untouched_spares $untouched_ties] {
    lappend problems "$name has no dont_touch"
  }
}

# Count by island and kind
set counts [dict create]
dict for {name entry} $spares {
  lassign $entry island master
  dict incr counts [list $island $master]
}
foreach island $islands {
  set missing {}
  foreach {master wanted} $spare_mix {
    set found [expr {[dict exists $counts [list $island $master]] ? [dict get $counts [list $island $master]] : 0}]
    if {$found < $wanted} {
      lappend missing "$found of $wanted $master"
    }
  }
  if {[llength $missing] == [llength $kinds]} {
    lappend problems "island $island has no spare"
  } elseif {[llength $missing]} {
    # A metal-only change renames the spares it takes, so a used island keeps only part of its mix
    puts "SPARE CHECK NOTE: island $island holds part of its mix: [join $missing {, }]"
  }
}

# No spare or tie may sit over a macro, in the 20 um band along a macro edge that the plan keeps
# for the SRAM pin registers, or in a channel blockage
set band [ord::microns_to_dbu 20.0]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list "lies within 20 um of [$inst getName]" [expr {[$box xMin] - $band}] [expr {[$box yMin] - $band}] \
      [expr {[$box xMax] + $band}] [expr {[$box yMax] + $band}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list "lies in a channel blockage" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout where x_min y_min x_max y_max
    if {[$box xMax] > $x_min && [$box xMin] < $x_max && [$box yMax] > $y_min && [$box yMin] < $y_max} {
      lappend problems "[$inst getName] $where"
      break
    }
  }
}

# Table
set short [lmap master $kinds {string map {sg13g2_ {}} $master}]
set widths [lmap column $short {expr {max(7, [string length $column])}}]
set line [format "%-15s" island]
foreach column $short width $widths {
  append line [format " %*s" $width $column]
}
puts "$line [format %6s total]"
set column_totals [lmap master $kinds {expr 0}]
foreach island $islands {
  set line [format "%-15s" $island]
  set total 0
  set index 0
  foreach master $kinds width $widths {
    set found [expr {[dict exists $counts [list $island $master]] ? [dict get $counts [list $island $master]] : 0}]
    append line [format " %*d" $width $found]
    incr total $found
    lset column_totals $index [expr {[lindex $column_totals $index] + $found}]
    incr index
  }
  puts "$line [format %6d $total]"
}
set line [format "%-15s" all]
foreach found $column_totals width $widths {
  append line [format " %*d" $width $found]
}
puts "$line [format %6d [dict size $spares]]"

puts "scan nets [dict size $scan_nets], clock nets [dict size $clock_nets], tie cells of the spares [dict size $ties]"
puts [format "dont_touch %s: %d of %d spares and %d of %d ties have it" \
  [expr {$require_dont_touch ? "required" : "not required (REQUIRE_DONT_TOUCH=0)"}] \
  [expr {[dict size $spares] - [llength $untouched_spares]}] [dict size $spares] \
  [expr {[dict size $ties] - [llength $untouched_ties]}] [dict size $ties]]

# Spare list, in the order of the plan
file mkdir [file dirname $::env(SPARE_LIST)]
set list [open $::env(SPARE_LIST) w]
puts $list "# Spare cells of conduit_dps in [file normalize $database]"
puts $list "# island kind instance x_um y_um"
foreach island $islands {
  foreach name [lsort [dict keys $spares]] {
    lassign [dict get $spares $name] spare_island master inst
    if {$spare_island eq $island} {
      set box [$inst getBBox]
      puts $list [format "%s %s %s %.3f %.3f" $island $master $name \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    }
  }
}
close $list
utl::info FLW 1020 "Spare list written to $::env(SPARE_LIST)."

if {[llength $problems]} {
  foreach problem $problems {
    puts "SPARE CHECK FAIL: $problem"
  }
  exit 1
}
set used [llength [lsort -unique [lmap key [dict keys $counts] {lindex $key 0}]]]
puts "SPARE CHECK PASS: [dict size $spares] spares in $used islands"
