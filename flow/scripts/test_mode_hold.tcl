# Hold at the pins in a test mode, on the database of the clock tree
#
# The flow repairs against the functional constraints alone. In shift and capture the tester's
# timing is fixed by the specification's port budgets (inputs from 5% of the period, outputs held
# for 8% of it), and the registers behind the pins see the test clock through the whole tree. So
# the asynchronous inputs miss hold at their synchronizers and every output misses its 4 ns hold
# at the fast corner. Each run takes one mode at one corner, since with two corners loaded a
# generated clock mixes their latencies. Delay cells go in front of each short output pad and each
# short register behind an input, one cell per pin and round.
#
# The margins come from the routed figures. Routed group clocks reach the input synchronizers up
# to 0.4 ns later than the placement estimate, so inputs keep 0.5 ns, and so do the link outputs,
# which routed up to 0.36 ns short of their estimate. On the SPI outputs the estimate came within
# 0.05 ns of sign-off, and every cell there also counts against the functional bound at the slow
# corner, so they keep 0.15 ns. The cells are marked dont_touch, since the repairs at global route
# took three of them out of each SPI output chain to gain functional setup.
#
# tx_link is timed against tx_clk in functional mode with about 0.4 ns of setup slack and 5.7 ns
# of hold slack, so tx_clk then gets one delay cell more than the longest chain on a link output.
# Data and forwarded clock move together, and the clock edge moves a little toward the middle of
# the data eye.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
read_sdc $::env(FLOW_SDC_DIR)/$::env(TEST_MODE).sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_SCRIPTS)/corner_rc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set hold_cell sg13g2_dlygate4sd3_1
set margin $::env(TEST_HOLD_MARGIN)
set output_margin $::env(TEST_HOLD_OUTPUT_MARGIN)

# The input pin of the pad that drives an output port. The port's net also reaches the bond pad.
proc pad_input {port_name} {
  set net [[[ord::get_db_block] findBTerm $port_name] getNet]
  foreach iterm [$net getITerms] {
    set input [[$iterm getInst] findITerm c2p]
    if {$input ne "NULL"} {
      return [get_pins "[[$iterm getInst] getName]/c2p"]
    }
  }
  utl::error FLW 980 "No pad drives $port_name."
}

# Load pins to delay: the pad of each short output, and each short register behind an input.
# The path ends are read out before any cell goes in.
proc short_pins {margin output_margin} {
  set found {}
  foreach path [find_timing_paths -path_delay min -slack_max [expr {max($margin, $output_margin)}] \
      -group_path_count 100000 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set slack [get_property $path slack]
    if {[sta::Pin_is_top_level_port $end]} {
      if {$slack < ([string match tx_link* [get_full_name $end]] ? $margin : $output_margin)} {
        lappend found [list output [get_full_name $end]]
      }
    } elseif {[sta::Pin_is_top_level_port $start] && $slack < $margin} {
      lappend found [list input $end]
    }
  }
  return $found
}

set inserted 0
for {set round 0} {$round < 12} {incr round} {
  set short [short_pins $margin $output_margin]
  if {![llength $short]} {
    break
  }
  foreach item $short {
    lassign $item kind name
    if {$kind eq "output"} {
      insert_buffer -load_pins [pad_input $name] -buffer_cell $::hold_cell -buffer_name output_hold \
        -net_name output_hold_net
    } else {
      insert_buffer -load_pins $name -buffer_cell $::hold_cell -buffer_name input_hold \
        -net_name input_hold_net
    }
    incr inserted
  }
  estimate_parasitics -placement
}
set left [short_pins 0.0 0.0]
utl::info FLW 981 "$::env(TEST_MODE) at $::env(CORNERS): $inserted delay cells in $round rounds,\
  [llength $left] pins still short of hold."

# Hold between registers in the test mode. Functional mode repairs hold only where both ends share
# a clock, so a path that crosses from one functional clock domain to another (a scan path from
# the selector into a link buffer, a write pointer into its synchronizer) is repaired by no step,
# while in shift and capture both ends run on the test clock through different branches of the
# tree. The release candidate before this step left 0.017 ns at the fast corner on such a scan
# path, with 71 register pins under 0.1 ns, each of them a scan input or the first stage of a
# synchronizer. Each such pin short of the margin gets a delay cell in front of it, one a round.
# Any other data pin is on a path of one functional clock, which the functional hold repair keeps
# with its own margin, and a cell there would cost functional setup; a pin on a macro is left to
# the functional repair and only reported. The ECO stage on the routed database takes every
# register pin that is still short.
proc short_registers {margin} {
  set found {}
  foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 \
      -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    if {[sta::Pin_is_top_level_port $end] || [sta::Pin_is_top_level_port $start]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $end]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      utl::warn FLW 984 [format "%s: hold slack %.3f ns at a macro pin in %s, left to the functional repair." \
        [get_full_name $end] [get_property $path slack] $::env(TEST_MODE)]
      continue
    }
    set pin_name [[$iterm getMTerm] getName]
    if {$pin_name eq "SCD" || ($pin_name eq "D" && [string match {*sync*stage1*} [[$iterm getInst] getName]])} {
      lappend found [list $end [get_property $path slack]]
    }
  }
  return $found
}

# A register pin that is still short after a round gets its next cell at the head of its chain, so
# that the cells stand in a row from the driver side and no load pin is given twice. The cell follows
# the shortfall: about 0.09 ns at the fast corner for the smallest delay cell, 0.24 for the largest.
proc chain_head {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  while {1} {
    set driver NULL
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "NULL" || ![string match scan_hold* [$driver getName]]} {
      return [sta::find_pin [$iterm getName /]]
    }
    set iterm [$driver findITerm A]
  }
}

set internal_margin $::env(TEST_HOLD_INTERNAL_MARGIN)
set internal 0
for {set internal_round 0} {$internal_round < 4} {incr internal_round} {
  set short [short_registers $internal_margin]
  if {![llength $short]} {
    break
  }
  foreach item $short {
    lassign $item pin slack
    set cell [expr {$internal_margin - $slack < 0.08 ? "sg13g2_dlygate4sd1_1" : "sg13g2_dlygate4sd3_1"}]
    insert_buffer -load_pins [chain_head $pin] -buffer_cell $cell -buffer_name scan_hold -net_name scan_hold_net
    incr internal
  }
  estimate_parasitics -placement
}
# A path end lives only until the next search, so the slack is read first
set worst [get_property [lindex [find_timing_paths -path_delay min -sort_by_slack] 0] slack]
set left [llength [short_registers $internal_margin]]
utl::info FLW 983 [format "%s at %s: %d delay cells at register pins in %d rounds, %d pins still short of\
  %.2f ns, worst hold slack %.3f ns." $::env(TEST_MODE) $::env(CORNERS) $internal $internal_round \
  $left $internal_margin $worst]

# Length of the chain of delay cells right in front of a pad
proc chain_length {pin} {
  set length 0
  set iterm [sta::sta_to_db_pin $pin]
  while {1} {
    set driver NULL
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "NULL" || [[$driver getMaster] getName] ne $::hold_cell} {
      return $length
    }
    incr length
    set iterm [$driver findITerm A]
  }
}

# Forwarded clock one cell behind the longest link output chain
set longest 0
foreach port [get_ports tx_link*] {
  set longest [expr {max($longest, [chain_length [pad_input [get_full_name $port]]])}]
}
set clock_pin [pad_input tx_clk]
set added 0
while {$longest && [chain_length $clock_pin] < $longest + 1} {
  insert_buffer -load_pins $clock_pin -buffer_cell $::hold_cell -buffer_name tx_clk_delay \
    -net_name tx_clk_delay_net
  incr added
}
utl::info FLW 982 "tx_clk: $added delay cells, [chain_length $clock_pin] in front of its pad."

# Later repairs work on the functional constraints alone and would take these cells out again.
# global_connect skips a dont_touch cell, so the supplies go on first.
global_connect
foreach inst [$block getInsts] {
  if {[string match {output_hold*} [$inst getName]] || [string match {input_hold*} [$inst getName]] ||
      [string match {scan_hold*} [$inst getName]] || [string match {tx_clk_delay*} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

detailed_placement
check_placement -verbose
write_db $::env(RESULTS_DIR)/4_cts.odb
