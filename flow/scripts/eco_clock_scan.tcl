# Clock trim on the routed database, in functional mode at the slow corner with extracted parasitics
# and without the OCV derate, as the clock report reads it: the SRAM read-clock leads and the output
# clock tree's leaf buffers. Writes the clock edits for the ECO session that applies them
# (eco_hold_apply.tcl).
#
# SRAM read clocks: the tree step sets each lead on the placement estimate (CLOCK_SRAM_LEAD within
# CLOCK_BALANCE_TOLERANCE), and routed, the leads came out 0.13 ns above or below it, which moved
# the SRAM read setup and the core skew from one build to the next. The window's floor keeps the
# read setup, its ceiling the core skew. A macro below the floor loses one delay cell of its chain,
# and one above the ceiling gains one, where the lead that this predicts lands inside the window.
#
# The window alone lets a macro whose own read registers come out early run ahead of the domain's
# latest register by more than the skew limit. So no macro may end earlier than that register less
# the skew limit and ECO_SKEW_MARGIN, which covers the difference between this extraction and the
# clock report's and the error of the predicted step. A macro that starts below this bound gains a
# delay cell whatever its lead, and a cell is removed only where the predicted arrival stays above
# it.
#
# The same script on the ECO's output reports the figures again; its edits are not applied.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_SCRIPTS)/clock_skew.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
read_sdc $::env(FLOW_SDC_DIR)/func.sdc
set_propagated_clock [all_clocks]

# Extraction as in the hold scans: the kit's rules and cut resistances, and the capacitance scaled
# as sign-off scales it at this corner
dict for {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
set spef [file rootname $::env(ECO_CLOCK)].spef
write_spef $spef
exec sed -i "s/^\\*C_UNIT 1 PF/*C_UNIT $::env(ECO_CAP_SCALE) PF/" $spef
read_spef $spef
file delete $spef
unset_timing_derate

proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}
proc driver_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return $other
    }
  }
  return NULL
}
proc pin_of {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

report_checks -group_path_count 1 > /dev/null

set floor $::env(ECO_SRAM_LEAD_MIN)
set ceiling $::env(ECO_SRAM_LEAD_MAX)
set delay_cell $::env(CLOCK_DELAY_CELL)

# Every SRAM read clock is a core clock leaf, and the output leaves count with the core's
set domains {clk_core clk_out {clk_core clk_out} rxa_clk rxb_clk}
report_skew "ECO clock scan of $::env(ECO_INPUT)" $domains
set latest [dict get [domain_spread {clk_core clk_out}] register_latest]
set skew_floor [expr {$latest - $::env(CLOCK_SKEW_LIMIT) + $::env(ECO_SKEW_MARGIN)}]
utl::info FLW 1045 [format "Latest core or output register at %.3f ns, so no SRAM read clock before %.3f ns." \
  $latest $skew_floor]

# Registers that take a macro's read data, through the test bypass and any repair buffers (as the
# clock report finds them)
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
          lappend registers $inst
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

set report [open $::env(ECO_CLOCK) w]
set edits 0
set macros 0
foreach macro [[ord::get_db_block] getInsts] {
  if {![string match RM_IHPSG13_* [[$macro getMaster] getName]]} {
    continue
  }
  # The read clock: port B of a two-port macro, the only port of a single-port one
  set clock_iterm [$macro findITerm B_CLK]
  if {$clock_iterm eq "NULL"} {
    set clock_iterm [$macro findITerm A_CLK]
  }
  set registers [read_registers $macro]
  if {![llength $registers]} {
    utl::error FLW 1030 "[$macro getName]: no register takes its read data."
  }
  set macro_arrival [arrival [pin_of $clock_iterm]]
  set sum 0.0
  foreach register $registers {
    set sum [expr {$sum + [arrival [get_pins "[$register getName]/CLK"]]}]
  }
  set lead [expr {$sum / [llength $registers] - $macro_arrival}]
  incr macros

  # The delay chain between the clock gate and the macro: buffers, nearest the macro first
  set chain {}
  set driver [driver_of $clock_iterm]
  while {$driver ne "NULL" && [regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
    lappend chain [$driver getInst]
    set driver [driver_of [[$driver getInst] findITerm A]]
  }

  set action none
  set predicted $lead
  if {$macro_arrival < $skew_floor && [llength $chain]} {
    set head [lindex $chain end]
    set step [expr {[arrival [pin_of [$head findITerm X]]] - [arrival [pin_of [$head findITerm A]]]}]
    set predicted [expr {$lead - $step}]
    set action insert
    puts $report "clock_insert [$head getName]/A [format %.3f $lead] [format %.3f $predicted]"
  } elseif {$lead < $floor && [llength $chain] >= 2} {
    # The cell next to the gate goes, so that the chain's last and strongest cell still drives the
    # long wire to the macro
    set cell [lindex $chain end]
    set gain [expr {[arrival [pin_of [$cell findITerm X]]] - [arrival [pin_of [$cell findITerm A]]]}]
    set predicted [expr {$lead + $gain}]
    if {$predicted <= $ceiling && $macro_arrival - $gain >= $skew_floor} {
      set action remove
      puts $report "clock_remove [$cell getName] [format %.3f $lead] [format %.3f $predicted]"
    }
  } elseif {$lead > $ceiling && [llength $chain]} {
    # A delay cell goes in front of the chain's cell next to the gate, and adds about what that
    # cell adds, since it drives the same kind of load
    set head [lindex $chain end]
    set step [expr {[arrival [pin_of [$head findITerm X]]] - [arrival [pin_of [$head findITerm A]]]}]
    set predicted [expr {$lead - $step}]
    if {$predicted >= $floor} {
      set action insert
      puts $report "clock_insert [$head getName]/A [format %.3f $lead] [format %.3f $predicted]"
    }
  }
  if {$action ne "none"} {
    incr edits
  }
  utl::info FLW 1031 [format "%s: %s at %.3f ns, lead %.3f ns over %d read registers, %d chain cells, %s%s" \
    [$macro getName] [[$clock_iterm getMTerm] getName] $macro_arrival $lead [llength $registers] \
    [llength $chain] $action [expr {$action eq "none" ? "" : [format " (%.3f ns predicted)" $predicted]}]]
  if {$action eq "none" && $macro_arrival < $skew_floor} {
    utl::warn FLW 1046 [format "%s: at %.3f ns, before %.3f ns, and no chain cell to delay it" \
      [$macro getName] $macro_arrival $skew_floor]
  } elseif {$action eq "none" && ($lead < $floor || $lead > $ceiling)} {
    utl::warn FLW 1032 [format "%s: lead %.3f ns outside %.2f to %.2f ns, and no chain edit brings it in without leaving the skew bound" \
      [$macro getName] $lead $floor $ceiling]
  }
}
# Output clock tree: a register that the tree step gave a leaf buffer of its own (far from its
# tree driver) ended about 0.15 ns after the registers on the upper net, and these set the tree's
# skew. The leaf buffer drives one register beside it, so the smallest clock buffer serves, and it
# loads the long upper net half as much as the leaf buffer of the tree step.
set leaf_cell $::env(ECO_OUT_LEAF_CELL)
set leaves 0
foreach pin [all_registers -clock [get_clocks clk_out] -clock_pins -edge_triggered] {
  set driver [driver_of [sta::sta_to_db_pin $pin]]
  if {$driver eq "NULL" || ![string match clock_leaf* [[$driver getInst] getName]]} {
    continue
  }
  set master [[[$driver getInst] getMaster] getName]
  if {$master ne $leaf_cell} {
    puts $report "clock_resize [[$driver getInst] getName] $master $leaf_cell"
    utl::info FLW 1037 "[[$driver getInst] getName] ($master): leaf buffer of [get_full_name $pin], to $leaf_cell"
    incr leaves
  }
}
close $report
if {$macros == 0} {
  utl::error FLW 1033 "No SRAM macro in the database."
}
utl::info FLW 1034 [format "%d SRAM read clocks, %d edits to bring their lead within %.2f to %.2f ns; %d output clock leaf buffers to %s" \
  $macros $edits $floor $ceiling $leaves $leaf_cell]
