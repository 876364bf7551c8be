# Static IR drop fed from the core supply pads, on a table of instance power

set supply 1.2
set run [expr {[info exists ::env(RUN_NAME)] ? $::env(RUN_NAME) : "shift_ir"}]
set scale [expr {[info exists ::env(POWER_SCALE)] ? $::env(POWER_SCALE) : 1.0}]
set omitted [expr {[info exists ::env(OMIT_PADS)] ? $::env(OMIT_PADS) : {}}]

read_db $::env(ODB)
set block [ord::get_db_block]

# Instances by name as the power reports print them, without the escapes of the database
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] $inst
}

# Power per instance from a table with the total in watts in its last column. Every instance of
# the database must be in it, so that a table of another netlist fails here. This session reads no
# Liberty, because with one loaded the solver adds each instance's power from timing to the power
# it is given here.
set watts [dict create]
set file [open $::env(POWER_TABLE)]
gets $file
while {[gets $file line] >= 0} {
  set fields [split $line \t]
  set name [lindex $fields 0]
  set total [lindex $fields end]
  if {![dict exists $instances $name] || ![string is double -strict $total]} {
    puts "SHIFT IR FAIL: $::env(POWER_TABLE) line names no instance or no power: $line"
    exit 1
  }
  dict set watts $name $total
}
close $file
set missing [expr {[dict size $instances] - [dict size $watts]}]
if {$missing != 0} {
  puts "SHIFT IR FAIL: $missing instances of the database are not in $::env(POWER_TABLE)"
  exit 1
}
puts [format "power from %s on %d instances" $::env(POWER_TABLE) [dict size $watts]]

# Instance power into the solver. The pads' own supply current is left out, as in the functional
# analysis.
set core_watts 0.0
dict for {name inst} $instances {
  set power 0.0
  if {![[$inst getMaster] isPad] && [dict exists $watts $name]} {
    set power [expr {$scale * [dict get $watts $name]}]
  }
  psm::set_inst_power $inst [sta::cmd_scene] $power
  set core_watts [expr {$core_watts + $power}]
}
puts [format "core power %.2f mW, %.2f times the workload's" [expr {1000 * $core_watts}] $scale]

# Grid resistances from the kit's technology LEF. The flow's set_layer_rc leaves its signal-wire
# fits in the database (Metal1 at ten times the kit's sheet resistance, vias at a tenth), which
# the solver would otherwise take.
set tech [ord::get_db_tech]
set kit_ohms [dict create]
set layer ""
set file [open $::env(TECH_LEF)]
while {[gets $file line] >= 0} {
  if {[regexp {^LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
  } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
    set layer ""
  } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> ohms]} {
    dict set kit_ohms $layer $ohms
  }
}
close $file
foreach layer [$tech getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} {
    continue
  }
  if {![dict exists $kit_ohms [$layer getName]]} {
    puts "SHIFT IR FAIL: no resistance for [$layer getName] in $::env(TECH_LEF)"
    exit 1
  }
  $layer setResistance [dict get $kit_ohms [$layer getName]]
}

# One source per core supply pad: its bond pad, whose TopMetal2 nodes the solver holds at the
# supply. The pad cell's own metal between the bond pad and the core ring stays in the grid.
proc pad_sources {pattern voltage omitted path} {
  set block [ord::get_db_block]
  set file [open $path w]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]] || [$inst getName] in $omitted} {
      continue
    }
    set bond [$block findInst IO_BOND_[$inst getName]]
    if {$bond eq "NULL"} {
      continue
    }
    set box [$bond getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set line [format "%.3f,%.3f,%.3f" [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [ord::dbu_to_microns [$box getDX]]]
    puts $file "$line,$voltage"
    puts "source [$inst getName] at $line"
    incr count
  }
  close $file
  return $count
}

# A pad left out must be a core supply pad
foreach name $omitted {
  if {![string match {u_pad_v[ds][ds]_*} $name] || [$block findInst $name] eq "NULL"} {
    puts "SHIFT IR FAIL: $name in OMIT_PADS is not a core supply pad"
    exit 1
  }
}

# The limit is 2% at 1.25 times the workload's power, so it scales with the power analysed. A run
# with a pad left out or a feed probe is a what-if, which only reports, and so is any run under
# REPORT_ONLY.
set limit_pct [expr {1.6 * $scale}]
set probes [expr {[info exists ::env(FEED_PROBE)] ? $::env(FEED_PROBE) : {}}]
set what_if [expr {[llength $omitted] > 0 || [llength $probes] > 0 || [info exists ::env(REPORT_ONLY)]}]
set failures {}
foreach {net pattern} {VDD u_pad_vdd_* VSS u_pad_vss_*} {
  set voltage [expr {$net eq "VDD" ? $supply : 0.0}]
  set sources [file join $::env(REPORT_DIR) ${run}_$net.vsrc]
  set pads [pad_sources $pattern $voltage $omitted $sources]
  set expected [expr {4 - [llength [lsearch -all -inline $omitted $pattern]]}]
  if {$pads != $expected} {
    lappend failures "$net has $pads supply pads with a bond pad, expected $expected"
    continue
  }

  # Feed probe: 1 mW drawn at one instance alone, so that each pad's current is its share in
  # feeding that spot
  if {[dict exists $probes $net]} {
    set probe [dict get $probes $net]
    if {![dict exists $instances $probe]} {
      puts "SHIFT IR FAIL: feed probe $probe is not an instance"
      exit 1
    }
    dict for {name inst} $instances {
      psm::set_inst_power $inst [sta::cmd_scene] 0.0
    }
    psm::set_inst_power [dict get $instances $probe] [sta::cmd_scene] 1e-3
    puts "$net feed probe 1.00 mW at $probe"
  }
  set_pdnsim_net_voltage -net $net -voltage $voltage
  set voltages [file join $::env(REPORT_DIR) ${run}_$net.csv]
  set currents [file join $::env(REPORT_DIR) ${run}_$net.current.csv]
  analyze_power_grid -net $net -vsrc $sources -voltage_file $voltages -enable_em -em_outfile $currents

  # Worst terminal of a standard cell or macro: lowest on VDD, highest on VSS
  set worst $voltage
  set worst_at ""
  set file [open $voltages]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line ,] instance terminal layer x y level
    if {[[[$block findInst $instance] getMaster] getType] ni {CORE BLOCK}} {
      continue
    }
    if {($net eq "VDD" && $level < $worst) || ($net eq "VSS" && $level > $worst)} {
      set worst $level
      set worst_at "$instance/$terminal ($x, $y)"
    }
  }
  close $file
  set drop [expr {$net eq "VDD" ? $supply - $worst : $worst}]
  set drop_pct [expr {100.0 * $drop / $supply}]
  puts [format "%s worst drop %.3f mV (%.3f%% of %.2f V) at %s" $net [expr {1000 * $drop}] $drop_pct $supply $worst_at]
  if {!$what_if && $drop_pct > $limit_pct} {
    lappend failures [format "%s %.2f%% over %.1f%%" $net $drop_pct $limit_pct]
  }
}

if {[llength $failures] > 0} {
  puts "SHIFT IR FAIL: [join $failures {; }]"
  exit 1
} elseif {$what_if} {
  puts "IR REPORT ONLY: [expr {[llength $omitted] ? "left out $omitted" : "every core supply pad bonded"}]"
} else {
  puts "SHIFT IR PASS: both rails within $limit_pct% at $scale times the shift workload's power"
}
