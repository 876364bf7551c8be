# Clock spread of a domain, taken as the clock report takes it: every edge-triggered clock pin that
# the domain's clocks reach, SRAM clock pins included, without the clock-generating registers of
# u_core.u_clocking, at the latest rising arrival. The core and output leaves count as one domain
# too, since clk_out is the core clock divided. The clock edits of the tree step and of the ECO hold
# their results to CLOCK_SKEW_LIMIT with it.

proc domain_sinks {clocks} {
  set sinks {}
  foreach clock $clocks {
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered] {
      if {[string match u_core.u_clocking.* [get_full_name [get_cells -of_objects $pin]]]} {
        continue
      }
      foreach arriving [get_property $pin clocks] {
        if {[get_name $arriving] eq $clock} {
          lappend sinks $pin
          break
        }
      }
    }
  }
  return [lsort -unique $sinks]
}

proc is_sram_pin {pin} {
  return [string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]
}

# Earliest and latest arrival over every sink, and the latest over the registers alone
proc domain_spread {clocks} {
  set sinks {}
  set register_latest ""
  foreach pin [domain_sinks $clocks] {
    set arrival [get_property $pin arrival_max_rise]
    lappend sinks [list $arrival [get_full_name $pin]]
    if {![is_sram_pin $pin] && ($register_latest eq "" || $arrival > $register_latest)} {
      set register_latest $arrival
    }
  }
  if {$register_latest eq ""} {
    utl::error FLW 1042 "No register on clock $clocks."
  }
  set sinks [lsort -real -index 0 $sinks]
  return [dict create register_latest $register_latest \
    earliest [lindex $sinks 0 0] earliest_pin [lindex $sinks 0 1] \
    latest [lindex $sinks end 0] latest_pin [lindex $sinks end 1]]
}

# Each domain is a list of clocks, for example {clk_core clk_out}
proc report_skew {stage domains} {
  foreach clocks $domains {
    set spread [domain_spread $clocks]
    set skew [expr {[dict get $spread latest] - [dict get $spread earliest]}]
    utl::info FLW 1043 [format "%s: %s skew %.3f ns, latest %.3f ns at %s, earliest %.3f ns at %s." \
      $stage [join $clocks +] $skew [dict get $spread latest] [dict get $spread latest_pin] [dict get $spread earliest] \
      [dict get $spread earliest_pin]]
    if {$skew > $::env(CLOCK_SKEW_LIMIT)} {
      utl::warn FLW 1044 [format "%s: %s skew %.3f ns over %.2f ns." $stage [join $clocks +] $skew $::env(CLOCK_SKEW_LIMIT)]
    }
  }
}
