# Slew, capacitance and fanout on the nets that functional mode holds by case analysis, at one
# corner, on the parasitics that sign-off extracted

set corner $::env(CORNER)

foreach liberty $::env(LIBERTY) {
  read_liberty $liberty
}
read_db $::env(ODB)
set spef $::env(SPEF)
if {![file exists $spef]} {
  puts "HELD NETS FAIL: no parasitics $spef; sign-off writes them"
  exit 1
}
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
read_sdc $::env(SDC_DIR)/func.sdc

# A pin held constant gets no capacitance or fanout check, so the holds are lifted here
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
unset_case_analysis $bist_enable_registers

# Held sources: the test pins, the BIST enable registers and the shift group enables
set sources [list [get_ports test_mode] [get_ports scan_en]]
foreach pin [get_pins {u_core.*bist_enable*$_*/Q}] {
  lappend sources $pin
}
foreach pin [get_pins -quiet {u_core.u_clocking.g_group*.u_group_gate.u_gate/GATE}] {
  lappend sources $pin
}

set limits [dict create]
set failures {}

# Each held net and the tree of buffers, inverters and input pads below it
proc tree_nets {source} {
  set nets {}
  if {[string first / [get_full_name $source]] < 0} {
    set pending [list [get_nets [get_full_name $source]]]
  } else {
    set pending [list [get_nets -of_objects $source]]
  }
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if {[regexp {^sg13g2_(buf_|inv_|IOPadIn)} [get_property $cell ref_name]]} {
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          lappend pending [get_nets -of_objects $output]
        }
      }
    }
  }
  return $nets
}

# Slack of every pin that has a limit, from one report of each check
set checks {max_slew max_capacitance max_fanout}
foreach check $checks {
  sta::redirect_string_begin
  report_check_types -$check -verbose -digits 4 -max_count 1000000
  set text [sta::redirect_string_end]
  set pin ""
  foreach line [split $text "\n"] {
    if {[regexp {^Pin (\S+)} $line -> pin]} {
      continue
    }
    if {$pin ne "" && [regexp {^Slack\s+(-?[0-9.]+)} $line -> slack]} {
      if {![dict exists $limits $check $pin] || $slack < [dict get $limits $check $pin]} {
        dict set limits $check $pin $slack
      }
      set pin ""
    }
  }
  if {![dict exists $limits $check]} {
    lappend failures "the $check report lists no pin"
  }
}

puts [format "%-58s %6s %9s %9s %9s" net loads slew cap fanout]
set count 0
foreach source $sources {
  if {[llength $source] == 0} {
    lappend failures "a held source is missing"
    continue
  }
  foreach net [tree_nets $source] {
    set figures {}
    # Antenna diodes count as capacitance but not as fanout, as in sign-off's electrical check
    set diodes 0
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      if {[string match sg13g2_antenna* [get_property [get_cells -of_objects $load] ref_name]]} {
        incr diodes
      }
    }
    foreach check $checks {
      set worst ""
      foreach pin [get_pins -of_objects $net] {
        set name [get_full_name $pin]
        if {[dict exists $limits $check $name]} {
          set slack [dict get $limits $check $name]
          if {$check eq "max_fanout" && [get_property $pin direction] eq "output"} {
            set slack [expr {$slack + $diodes}]
          }
          if {$worst eq "" || $slack < $worst} {
            set worst $slack
          }
        }
      }
      if {$worst eq ""} {
        lappend figures none
      } else {
        lappend figures $worst
        if {$worst < 0} {
          lappend failures [format "%s %s slack %s" [get_full_name $net] $check $worst]
        }
      }
    }
    if {$figures eq {none none none}} {
      lappend failures "[get_full_name $net] has no limit at any pin"
    }
    set loads [expr {[llength [get_pins -of_objects $net -filter "direction == input"]] - $diodes}]
    puts [format "%-58s %6d %9s %9s %9s" [get_full_name $net] $loads {*}$figures]
    incr count
  }
}
puts "\nslack of each net's worst pin against Liberty's and the SDC's limits at $corner: slew ns, cap pF, fanout"
if {$count == 0} {
  lappend failures "no held net found"
}
if {[llength $failures]} {
  puts "HELD NETS $corner FAIL: [join $failures {; }]"
  exit 1
}
puts "HELD NETS $corner PASS: $count nets within their slew, capacitance and fanout limits"
