# Clock insertion delay and skew per domain and shift group, the clock-generating registers and the
# SRAM clock lead

set mode $::env(MODE)
set insertion_limit 3.5
set skew_limit 0.6

read_db $::env(ODB)
foreach liberty $::env(LIBERTY) {
  read_liberty $liberty
}
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc $::env(SDC_DIR)/$mode.sdc

# Parasitics: extracted once routed, estimated from placement before
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file join $::env(REPORT_DIR) clocks_$mode.spef]
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# Insertion and skew are read without the OCV derate, which timing sign-off applies itself
unset_timing_derate
set_propagated_clock [all_clocks]

# In shift mode the test clock would also reach every register through the open group gates
# alongside its group clock, so it is stopped there and each sink sees its group clock alone.
if {$mode eq "shift"} {
  for {set group 0} {$group < 4} {incr group} {
    set_sense -type clock -stop_propagation -clocks [get_clocks clk_test] \
      [get_pins "u_core.u_clocking.g_group\\\[$group\\\].u_group_gate.u_gate/GCLK"]
  }
  set domains {group0 shift_clk0 group1 shift_clk1 group2 shift_clk2 group3 shift_clk3}
} else {
  set domains {core clk_core rxa rxa_clk rxb rxb_clk out clk_out}
}

# Generated clocks get their edges at the first timing update
report_checks -group_path_count 1 > /dev/null

proc is_macro {pin} {
  return [string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]
}

# A macro is listed under every clock of its own, so each of its pins is kept only where that
# clock arrives
proc reached_by {pin clock} {
  foreach arriving [get_property $pin clocks] {
    if {[get_name $arriving] eq $clock} {
      return 1
    }
  }
  return 0
}

# Registers that take a macro's read data, through the test bypass and any repair buffers
proc read_registers {macro} {
  set registers {}
  set nets {}
  foreach iterm [$macro getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  for {set level 0} {$level < 5 && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set inst [$load getInst]
        if {[string match sg13g2_*df* [[$inst getMaster] getName]]} {
          lappend registers [$inst getName]
        } elseif {$level < 4} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return [lsort -unique $registers]
}

# Clock arrival from the pad of the clock's source
set pad_pin [dict create clk_core u_pad_clk_core/pad rxa_clk u_pad_rxa_clk/pad rxb_clk u_pad_rxb_clk/pad]

proc delay_from_pad {pin clock} {
  global pad_pin
  set source_clock [expr {[dict exists $pad_pin $clock] ? $clock : "clk_core"}]
  set pad_arrival [get_property [get_pins [dict get $pad_pin $source_clock]] arrival_max_rise]
  set edge [expr {[lindex [[get_clocks $clock] waveform] 0] * 1e9}]
  return [expr {[get_property $pin arrival_max_rise] - $edge - $pad_arrival}]
}

# The output clock divider and the shift phase counter start the clk_out tree and open the group
# gates. They belong to the clock structure, so they are left out of the skew and reported apart
# with their offset from the leaves and the slack of their data inputs.
set generators {}
foreach cell [all_registers -cells -edge_triggered] {
  if {[string match u_core.u_clocking.* [get_full_name $cell]]} {
    lappend generators [get_full_name $cell]
  }
}
if {[llength $generators] == 0} {
  puts "CLOCKS $mode FAIL: no clock-generating register in u_core.u_clocking"
  exit 1
}

# Skew over the data sinks of each domain
puts [format "%-8s %-11s %6s %6s %8s %8s %8s" domain clock sinks macros latest earliest skew]
set failures {}
set leaves [dict create]
dict for {domain clock} $domains {
  set sinks {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered] {
    if {[reached_by $pin $clock] && [get_full_name [get_cells -of_objects $pin]] ni $generators} {
      lappend sinks $pin
    }
  }
  if {[llength $sinks] == 0} {
    lappend failures "$domain has no sinks"
    continue
  }

  set macros 0
  foreach pin $sinks {
    dict set leaves $domain [get_full_name $pin] [delay_from_pad $pin $clock]
    incr macros [is_macro $pin]
  }
  set order [lsort -real -stride 2 -index 1 [dict get $leaves $domain]]
  lassign [lrange $order 0 1] earliest_pin earliest
  lassign [lrange $order end-1 end] latest_pin latest
  set skew [expr {$latest - $earliest}]
  puts [format "%-8s %-11s %6d %6d %8.3f %8.3f %8.3f" $domain $clock [llength $sinks] $macros \
    $latest $earliest $skew]
  puts "         latest $latest_pin"
  puts "         earliest $earliest_pin"

  # The receive clocks come from their own pads, so only the core pad has an insertion cap
  if {$clock ni {rxa_clk rxb_clk} && $latest > $insertion_limit} {
    lappend failures [format "%s insertion %.3f ns over %.1f" $domain $latest $insertion_limit]
  }
  if {$skew > $skew_limit} {
    lappend failures [format "%s skew %.3f ns over %.1f" $domain $skew $skew_limit]
  }
}

# The formatter's byte registers (core) feed the nibble registers (clk_out), and clk_out is the core
# clock divided, so the skew limit also holds over both sets of leaves together
if {$mode eq "func" && [dict exists $leaves core] && [dict exists $leaves out]} {
  set order [lsort -real -stride 2 -index 1 [dict merge [dict get $leaves core] [dict get $leaves out]]]
  lassign [lrange $order 0 1] earliest_pin earliest
  lassign [lrange $order end-1 end] latest_pin latest
  set skew [expr {$latest - $earliest}]
  puts [format "%-8s %-11s %6d %6s %8.3f %8.3f %8.3f" core+out "" [expr {[llength $order] / 2}] "" \
    $latest $earliest $skew]
  puts "         latest $latest_pin"
  puts "         earliest $earliest_pin"
  if {$skew > $skew_limit} {
    lappend failures [format "core to clk_out leaf skew %.3f ns over %.1f" $skew $skew_limit]
  }
}

# Clock-generating registers: offset from the core leaves, and the slack at their data inputs that
# the per-corner sessions wrote beforehand from sign-off's parasitics
if {$mode eq "func" && [dict exists $leaves core]} {
  set slack [dict create]
  set corners {}
  foreach table $::env(SLACK_TABLES) {
    if {![file exists $table]} {
      lappend failures "no slack table $table"
      continue
    }
    set file [open $table]
    set lines [split [string trim [read $file]] \n]
    close $file
    lassign [split [lindex $lines 0] \t] label corner
    if {$label ne "corner"} {
      lappend failures "cannot read the slack table $table"
      continue
    }
    lappend corners $corner
    foreach line [lrange $lines 1 end] {
      if {[llength [split $line \t]] != 3} {
        lappend failures "cannot read '$line' in $table"
        continue
      }
      lassign [split $line \t] register setup hold
      dict set slack $corner $register [list $setup $hold]
    }
  }
  if {[llength $::env(SLACK_TABLES)] == 0} {
    lappend failures "no slack table given"
  }

  set core_times [lsort -real [dict values [dict get $leaves core]]]
  puts ""
  set heading [format "%-42s %8s %8s %8s" "clock-generating register" arrival "to first" "to last"]
  foreach corner $corners {
    append heading [format " %10s %10s" "[lindex [split $corner _] 0] setup" hold]
  }
  puts $heading
  foreach register $generators {
    set clock_pin [get_pins -of_objects [get_cells $register] -filter "is_clock"]
    set arrival [delay_from_pad $clock_pin clk_core]
    set line [format "%-42s %8.3f %8.3f %8.3f" $register $arrival [expr {$arrival - [lindex $core_times 0]}] \
      [expr {$arrival - [lindex $core_times end]}]]
    foreach corner $corners {
      if {![dict exists $slack $corner $register]} {
        lappend failures "$register missing from the $corner slack table"
        continue
      }
      foreach figure [dict get $slack $corner $register] check {setup hold} {
        if {![string is double -strict $figure]} {
          lappend failures "$register $check at $corner is $figure"
        } elseif {$figure < 0} {
          lappend failures [format "%s %s slack %.3f ns at %s" $register $check $figure $corner]
        }
        append line [format [expr {[string is double -strict $figure] ? " %10.3f" : " %10s"}] $figure]
      }
    }
    puts $line
  }
}

# SRAM read clock lead over the registers that take its read data. The range is the one that
# clock-to-DOUT and the register's setup and hold allow, derived in the specification.
if {$mode eq "func"} {
  set lead_min -0.56
  set lead_max 1.68
  puts ""
  puts [format "%-44s %6s %9s %8s %8s %8s" macro clock registers least mean most]
  foreach macro [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
    set name [get_full_name $macro]
    set read_clock [expr {[string match *2P* [get_property $macro ref_name]] ? "B_CLK" : "A_CLK"}]
    set clock_pin [get_pins -of_objects $macro -filter "name == $read_clock"]
    set macro_arrival [get_property $clock_pin arrival_max_rise]
    set leads {}
    foreach register [read_registers [sta::sta_to_db_inst $macro]] {
      set register_clock [get_pins -of_objects [get_cells $register] -filter "is_clock"]
      lappend leads [expr {[get_property $register_clock arrival_max_rise] - $macro_arrival}]
    }
    if {[llength $leads] == 0} {
      lappend failures "$name drives no register"
      continue
    }
    set leads [lsort -real $leads]
    set mean [expr {[tcl::mathop::+ {*}$leads] / [llength $leads]}]
    puts [format "%-44s %6s %9d %8.3f %8.3f %8.3f" $name $read_clock [llength $leads] [lindex $leads 0] $mean \
      [lindex $leads end]]
    if {[lindex $leads 0] < $lead_min || [lindex $leads end] > $lead_max} {
      lappend failures [format "%s lead %.3f to %.3f ns outside %.2f to %.2f" $name [lindex $leads 0] \
        [lindex $leads end] $lead_min $lead_max]
    }
  }
}

puts ""
if {[llength $failures] == 0} {
  if {$mode eq "func"} {
    puts "CLOCKS $mode PASS: insertion within $insertion_limit ns of the clk_core pad, skew within $skew_limit ns\
      in every domain and from core to clk_out, clock-generating registers met at [join $corners { and }],\
      SRAM lead within $lead_min to $lead_max ns"
  } else {
    puts "CLOCKS $mode PASS: insertion within $insertion_limit ns of the clk_core pad and skew within $skew_limit ns\
      in every shift group"
  }
} else {
  puts "CLOCKS $mode FAIL: [join $failures {; }]"
  exit 1
}
