# Latency balance between the gated trees, the SRAM clocks and the phase counter
#
# CTS builds the tree below each clock gate on its own, so the trees end at different latencies.
# Delay cells go in front of each early branch until its median latency meets the latest one.
# The SRAM clocks then lead the registers of their clock by CLOCK_SRAM_LEAD, and the phase
# counter, which sits on the trunk root, is brought within CLOCK_ROOT_LEAD of the rest.

source $::env(FLOW_SCRIPTS)/clock_skew.tcl

proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc loads_of {net} {
  return [get_pins -quiet -of_objects $net -filter "direction == input"]
}

proc output_net {cell} {
  return [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
}

proc is_buffer {cell} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [get_property $cell ref_name]]
}

proc is_register {cell} {
  return [regexp {^sg13g2_s?df} [get_property $cell ref_name]]
}

# Register clock pins below a load pin, through buffers only
proc registers_below {pin} {
  set cell [get_cells -of_objects $pin]
  if {![is_buffer $cell]} {
    return [expr {[is_register $cell] ? [list $pin] : {}}]
  }
  set found {}
  foreach load [loads_of [output_net $cell]] {
    lappend found {*}[registers_below $load]
  }
  return $found
}

proc median_arrival {pins} {
  set values [lsort -real [lmap pin $pins {arrival $pin}]]
  return [lindex $values [expr {[llength $values] / 2}]]
}

# Delay the clock of some load pins of one net by about the given amount: a buffer drives them,
# and delay cells go in front of it until the shortfall is under half a step
proc delay_branch {loads amount} {
  set probe [lindex $loads 0]
  set before [arrival $probe]
  set head $loads
  set cell $::env(CLOCK_LEAF_BUFFER)
  set gained 0.0
  set cells 0
  while {1} {
    insert_buffer -load_pins $head -buffer_cell $cell -buffer_name clock_delay -net_name clock_delay_net
    incr cells
    set step [expr {[arrival $probe] - $before - $gained}]
    set gained [expr {[arrival $probe] - $before}]
    if {$amount - $gained < 0.5 * $step} {
      break
    }
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $head 0]] \
      -filter "direction == output"]]
    set head [get_pins -of_objects $driver -filter "direction == input"]
    set cell $::env(CLOCK_DELAY_CELL)
  }
  return [list $cells $gained]
}

# A strong buffer beside each gate and mux that CTS built a tree below, since sg13g2_slgcp_1
# drives the wire to the top of a tree with a slow edge. It stands 6 um off, because a buffer
# that abuts its gate leaves a net with no wire, which extraction skips.
set tree_roots {}
foreach cell [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1 || ref_name == sg13g2_mux2_2"] {
  set tree 0
  foreach load [loads_of [output_net $cell]] {
    incr tree [string match clkbuf* [get_full_name [get_cells -of_objects $load]]]
  }
  if {$tree} {
    set box [[sta::sta_to_db_inst $cell] getBBox]
    insert_buffer -net [get_full_name [output_net $cell]] -buffer_cell $::env(CLOCK_ROOT_BUFFER) \
      -buffer_name clock_root -net_name clock_root_net \
      -location [list [expr {[ord::dbu_to_microns [$box xMax]] + 6.0}] [ord::dbu_to_microns [$box yMin]]]
    lappend tree_roots [list $cell [output_net [get_cells -of_objects [lindex [loads_of [output_net $cell]] 0]]]]
  }
}

# A register that CTS hung on an upper net of a tree, far from that net's driver, gets a leaf
# buffer of its own. One such register, 555 um from its driver, saw 200 ps of clock slew at the
# typical corner against sign-off's 150 ps, and one at 432 um stayed under it.
foreach net [[ord::get_db_block] getNets] {
  if {![string match clknet_* [$net getName]] || [string match clknet_leaf* [$net getName]]} {
    continue
  }
  set driver NULL
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[[$iterm getInst] getMaster] isSequential]} {
      lappend sinks $iterm
    }
  }
  if {$driver eq "NULL"} {
    continue
  }
  lassign [$driver getLocation] driver_x driver_y
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > [ord::microns_to_dbu 250.0]} {
      insert_buffer -load_pins [get_pins "[[$sink getInst] getName]/[[$sink getMTerm] getName]"] \
        -buffer_cell $::env(CLOCK_LEAF_BUFFER) -buffer_name clock_leaf -net_name clock_leaf_net \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      utl::info FLW 966 "[[$sink getInst] getName]: leaf buffer of its own, [ord::dbu_to_microns \
        [expr {abs($x - $driver_x) + abs($y - $driver_y)}]] um from its tree driver."
    }
  }
}

# The receive test muxes take their group clock at the top of the group tree, not from a leaf,
# because the receive tree below them would otherwise make their shift group late
foreach mux [get_cells {u_core.u_clocking.u_rxa_mux.u_mux u_core.u_clocking.u_rxb_mux.u_mux}] {
  set test_input [[sta::sta_to_db_inst $mux] findITerm A1]
  set net [$test_input getNet]
  while {1} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {[string match clock_root* [$driver getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  $test_input disconnect
  $test_input connect $net
}

# Latencies are compared without the OCV derate, as the skew targets are. The parasitics of
# inserted cells are kept up to date by the resizer, so one estimate serves the whole script.
unset_timing_derate
estimate_parasitics -placement

# Register branches of the core clock: each top of a gated tree that reaches registers through
# buffers alone
set branches {}
foreach root $tree_roots {
  lassign $root cell net
  if {[get_property $cell ref_name] ne "sg13g2_slgcp_1"} {
    continue
  }
  foreach load [loads_of $net] {
    set registers [registers_below $load]
    if {[llength $registers]} {
      lappend branches [list $load $registers]
    }
  }
}
set target [tcl::mathfunc::max {*}[lmap branch $branches {median_arrival [lindex $branch 1]}]]
utl::info FLW 961 [format "%d gated register branches, latest median %.3f ns." [llength $branches] $target]

foreach branch $branches {
  lassign $branch load registers
  set amount [expr {$target - [median_arrival $registers]}]
  if {$amount > $::env(CLOCK_BALANCE_TOLERANCE)} {
    lassign [delay_branch [list $load] $amount] cells gained
    utl::info FLW 962 [format "%s: %d cells, %.3f of %.3f ns." [get_full_name $load] $cells $gained $amount]
  }
}

# Output clock tree, below the output clock mux. Its registers take data from core registers, and
# routed, its leaves ended 0.47 ns before the core median where the estimate had 0.1 ns, so its
# top is delayed to the core target as well.
foreach root $tree_roots {
  lassign $root cell net
  if {[get_full_name $cell] ne "u_core.u_clocking.u_out_mux.u_mux"} {
    continue
  }
  set loads [loads_of $net]
  set registers {}
  foreach load $loads {
    lappend registers {*}[registers_below $load]
  }
  set amount [expr {$target - [median_arrival $registers]}]
  if {$amount > $::env(CLOCK_BALANCE_TOLERANCE)} {
    lassign [delay_branch $loads $amount] cells gained
    utl::info FLW 965 [format "Output clock tree: %d cells, %.3f of %.3f ns." $cells $gained $amount]
  }
}

# SRAM clocks, each a gate output that drives macro pins alone. A macro leads the median of the
# registers of its own clock, but never by so much that it ends more than the skew limit, less
# the tolerance, before the latest register of its domain.
foreach gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] {
  set loads [loads_of [output_net $gate]]
  set macro_pins 0
  foreach load $loads {
    incr macro_pins [string match RM_* [get_property [get_cells -of_objects $load] ref_name]]
  }
  if {[llength $loads] == 0 || $macro_pins != [llength $loads]} {
    continue
  }
  set clock [get_name [lindex [get_property [lindex $loads 0] clocks] 0]]
  if {$clock eq "clk_core"} {
    set domain_median $target
  } else {
    set domain_median [median_arrival [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered]]
  }
  set domain [expr {$clock eq "clk_core" ? {clk_core clk_out} : $clock}]
  set skew_floor [expr {[dict get [domain_spread $domain] register_latest] - $::env(CLOCK_SKEW_LIMIT) + \
    $::env(CLOCK_BALANCE_TOLERANCE)}]
  set amount [expr {max($domain_median - $::env(CLOCK_SRAM_LEAD), $skew_floor) - [arrival [lindex $loads 0]]}]
  if {$amount > $::env(CLOCK_BALANCE_TOLERANCE)} {
    lassign [delay_branch $loads $amount] cells gained
    utl::info FLW 963 [format "%s: %d cells, %.3f of %.3f ns." [get_full_name $gate] $cells $gained $amount]
  }
}

# Phase counter on the trunk root. The divider stays there without delay: clk_out then reaches the
# output registers together with the core leaves, so the crossings into clk_out need no hold
# padding and its insertion delay stays well inside the limit. Delayed by 0.7 ns, it left the
# two-corner hold repair stuck on those crossings after nine buffers.
set phase_registers [get_pins -of_objects [get_cells u_core.u_clocking.shift_phase*] -filter "name == CLK"]
set amount [expr {$target - $::env(CLOCK_ROOT_LEAD) - [median_arrival $phase_registers]}]
lassign [delay_branch $phase_registers $amount] cells gained
utl::info FLW 964 [format "Phase counter: %d cells, %.3f of %.3f ns." $cells $gained $amount]

report_skew "Tree balance" {clk_core clk_out {clk_core clk_out} rxa_clk rxb_clk}
