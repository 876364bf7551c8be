# Floorplan and scan targets, checked on a placed database: openroad check_floorplan.tcl with
# DATABASE (the .odb), FLOW_CONFIG (flow/config.mk) and, after global placement only,
# PLACEMENT=global in the environment

read_db $::env(DATABASE)
set block [ord::get_db_block]
set failures 0

# A miss that stands in signoff/pending under the check's name is printed as open and fails nothing
set pending {}
set pending_file [file join [file dirname $::env(FLOW_CONFIG)] .. signoff pending]
if {[file exists $pending_file]} {
  set file [open $pending_file]
  foreach line [split [read $file] "\n"] {
    lappend pending [lindex $line 0]
  }
  close $file
}

proc result {name passed detail} {
  global failures pending
  set verdict [expr {$passed ? "ok" : ($name in $pending ? "open" : "FAIL")}]
  puts [format "%-4s %-15s %s" $verdict $name $detail]
  if {$verdict eq "FAIL"} {
    incr failures
  }
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc setting {name} {
  set file [open $::env(FLOW_CONFIG)]
  set text [read $file]
  close $file
  if {![regexp -line "^export\\s+$name\\s*=\\s*(.*\\S)\\s*$" $text -> value]} {
    return ""
  }
  return $value
}

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
lassign [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]] \
  core_x_min core_y_min core_x_max core_y_max
set die_box [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
result outline [expr {$die_box eq [lmap value [setting DIE_AREA] {expr {double($value)}}]}] \
  "die $die_box um, core ($core_x_min $core_y_min) ($core_x_max $core_y_max) um"

# Pads: every one on its side, abutting at 80 um on the full sides, the core clock in the
# south-west slot and an IO supply pair at each end of the south side
set side_of {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ni {PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER}} {
    continue
  }
  lassign [box_of $inst] x_min y_min x_max y_max
  set name [$inst getName]
  if {$y_max <= $core_y_min} {
    dict lappend side_of south [list $x_min $name]
  } elseif {$y_min >= $core_y_max} {
    dict lappend side_of north [list $x_min $name]
  } elseif {$x_max <= $core_x_min} {
    dict lappend side_of west [list $y_min $name]
  } else {
    dict lappend side_of east [list $y_min $name]
  }
}
set misplaced {}
dict for {side pads} $side_of {
  foreach pad $pads {
    set name [lindex $pad 1]
    switch -regexp -- $name {
      {rxa_}       { set wanted west }
      {rxb_}       { set wanted north }
      {tx_}        { set wanted east }
      {_(west|north|east|south)$} { regexp {_(west|north|east|south)$} $name -> wanted
                     if {[string match *iov* $name]} { set wanted south } }
      default      { set wanted south }
    }
    if {$wanted ne $side} {
      lappend misplaced "$name ($side)"
    }
  }
}
result pad_sides [expr {![llength $misplaced]}] \
  "[join [lmap side {west north east south} {format "%s %d" $side [llength [dict get $side_of $side]]}] {, }] [join $misplaced {, }]"

set gaps {}
foreach side {west north east} {
  set positions [lsort -real [lmap pad [dict get $side_of $side] {lindex $pad 0}]]
  for {set index 1} {$index < [llength $positions]} {incr index} {
    set pitch [expr {[lindex $positions $index] - [lindex $positions [expr {$index - 1}]]}]
    if {abs($pitch - 80.0) > 0.001} {
      lappend gaps "$side $pitch"
    }
  }
}
result pad_pitch [expr {![llength $gaps]}] "80 um on the west, north and east sides [join $gaps {, }]"

set south [lmap pad [lsort -real -index 0 [dict get $side_of south]] {lindex $pad 1}]
set ends_ok [expr {[string match *clk_core* [lindex $south 0]] && [string match *iov* [lindex $south 1]] \
  && [string match *iov* [lindex $south 2]] && [string match *iov* [lindex $south end]] \
  && [string match *iov* [lindex $south end-1]]}]
result south_order $ends_ok "first [lindex $south 0], last [lindex $south end]"

# SRAMs: plane A column upright in mirrored pairs near the west edge, plane B row turned under
# the north edge, the monitor mirrored on the south edge
set problems {}
set upright {}
set turned {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match RM_IHPSG13_* $master]} {
    continue
  }
  lassign [box_of $inst] x_min y_min x_max y_max
  set orient [$inst getOrient]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "[$inst getName] is not fixed"
  }
  if {$master eq "RM_IHPSG13_1P_64x64_c2_bm_bist"} {
    if {$orient ne "MX" || $y_min - $core_y_min > 5.0} {
      lappend problems "monitor $orient at y $y_min"
    }
    continue
  }
  regexp {g_link\\?\[(\d+)\\?\]} [$inst getName] -> link
  if {$link < 4} {
    if {$orient ni {R0 MX} || $x_min - $core_x_min > 150.0} {
      lappend problems "buffer $link $orient at x $x_min"
    }
    lappend upright [list $y_min $orient $y_min $y_max]
  } else {
    if {$orient ni {R90 R270} || $core_y_max - $y_max > 150.0} {
      lappend problems "buffer $link $orient at y $y_max"
    }
    lappend turned [list $x_min $orient $x_min $x_max]
  }
}
foreach {stack first second} [list $upright MX R0 $turned R90 R270] {
  set stack [lsort -real -index 0 $stack]
  for {set index 0} {$index < [llength $stack]} {incr index 2} {
    lassign [lindex $stack $index] - lower_orient - lower_high
    lassign [lindex $stack [expr {$index + 1}]] - upper_orient upper_low -
    set channel [expr {$upper_low - $lower_high}]
    if {$lower_orient ne $first || $upper_orient ne $second || abs($channel - 90.0) > 4.0} {
      lappend problems [format "pair %s over %s with a %.1f um channel" $upper_orient $lower_orient $channel]
    }
  }
}
result macros [expr {![llength $problems]}] \
  "[llength $upright] upright, [llength $turned] turned [join $problems {, }]"

# Keep-outs: a soft blockage over the middle of each of the four channels, no rows under an
# SRAM and no cell over one
set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend soft [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
}
set narrow [lmap box $soft {expr {min([lindex $box 2] - [lindex $box 0], [lindex $box 3] - [lindex $box 1])}}]
set channel_blocks [llength [lsearch -all -real -exact $narrow 50.0]]
set overlaps 0
set cell_area 0.0
set blocked_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros [box_of $inst]
    set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} {
    continue
  }
  lassign [box_of $inst] x_min y_min x_max y_max
  set area [expr {($x_max - $x_min) * ($y_max - $y_min)}]
  set cell_area [expr {$cell_area + $area}]
  set x [expr {($x_min + $x_max) / 2.0}]
  set y [expr {($y_min + $y_max) / 2.0}]
  foreach box $macros {
    if {$x > [lindex $box 0] && $x < [lindex $box 2] && $y > [lindex $box 1] && $y < [lindex $box 3]} {
      incr overlaps
    }
  }
  foreach box $soft {
    if {$x > [lindex $box 0] && $x < [lindex $box 2] && $y > [lindex $box 1] && $y < [lindex $box 3]} {
      set blocked_area [expr {$blocked_area + $area}]
    }
  }
}
# Global placement leaves cells over the SRAMs' edges for legalization to move
set legalized [expr {![info exists ::env(PLACEMENT)] || $::env(PLACEMENT) ne "global"}]
set blocked_share [expr {$cell_area > 0 ? 100.0 * $blocked_area / $cell_area : 0.0}]
result keepouts [expr {$channel_blocks == 4 && ($overlaps == 0 || !$legalized) && $blocked_share < 2.0}] \
  [format "%d channel blockages of 50 um, %d cells over an SRAM, %.2f%% of cell area in blockages" \
    $channel_blocks $overlaps $blocked_share]

# Supplies: every supply pin of every cell on a supply net
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result supplies [expr {![llength $loose]}] "[llength $loose] supply pins on no net [join [lrange $loose 0 4] {, }]"

# Utilization: cells over the core area left free by the SRAMs, against the flow's density
set core_area [expr {($core_x_max - $core_x_min) * ($core_y_max - $core_y_min)}]
set free_share [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
set density [expr {100.0 * [setting PLACE_DENSITY]}]
result utilization [expr {$free_share <= $density}] \
  [format "cells %.0f um2, %.1f%% of the free core (at most %.0f%%), %.1f%% of the core with SRAMs" \
    $cell_area $free_share $density [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# Routing layers: signals on Metal2 to Metal5 in the flow and in the sign-off limits, with the
# SRAMs blocking Metal1 to Metal4 so that only Metal5 crosses them
set layers "[setting MIN_ROUTING_LAYER] [setting MAX_ROUTING_LAYER]"
set limits [open [file join [file dirname $::env(FLOW_CONFIG)] .. signoff conduit_dps.limits.toml]]
set limit_text [read $limits]
close $limits
regexp {top_layer\s*=\s*"([^"]+)"} $limit_text -> top_layer
set unblocked {}
foreach master_name {RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  set blocked_layers {}
  foreach obstruction [[[ord::get_db] findMaster $master_name] getObstructions] {
    lappend blocked_layers [[$obstruction getTechLayer] getName]
  }
  foreach layer {Metal1 Metal2 Metal3 Metal4} {
    if {$layer ni $blocked_layers} {
      lappend unblocked "$master_name $layer"
    }
  }
}
result routing_layers [expr {$layers eq "Metal2 Metal5" && $top_layer eq "Metal5" && ![llength $unblocked]}] \
  "flow routes on $layers, sign-off top layer $top_layer, SRAMs block Metal1 to Metal4 [join $unblocked {, }]"

# Scan chains, traced through the database from the scan-in pads: chain k enters on bit 0 of
# rxa_link k (k < 4) or rxb_link k-4 and must leave on bit k/4 of tx_link k%4
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found $inst
      }
    }
  }
  return $found
}

# Output ports within a few gates of a net, through the output pads
proc ports_near {net depth} {
  set ports {}
  foreach bterm [$net getBTerms] {
    lappend ports [$bterm getName]
  }
  if {$depth == 0} {
    return $ports
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] || [[$inst getMaster] getName] in {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2}} {
      continue
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend ports {*}[ports_near [$out getNet] [expr {$depth - 1}]]
      }
    }
  }
  return [lsort -unique $ports]
}

proc core_side {port_name} {
  set net [[[ord::get_db_block] findBTerm $port_name] getNet]
  foreach iterm [$net getITerms] {
    foreach pin [[$iterm getInst] getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        return [$pin getNet]
      }
    }
  }
  return NULL
}

proc clock_group {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    if {[regexp {g_group\\?\[(\d)\\?\]\.u_group_gate} [$driver getName] -> group]} {
      return $group
    }
    switch -glob [[$driver getMaster] getName] {
      sg13g2_slgcp_* { set net [[$driver findITerm CLK] getNet] }
      sg13g2_mux2_*  { set net [[$driver findITerm A1] getNet] }
      sg13g2_buf_* -
      sg13g2_inv_*   { set net [[$driver findITerm A] getNet] }
      default        { break }
    }
  }
  return none
}

set scan_flops 0
foreach inst [$block getInsts] {
  # Spare flip-flops stay off the chains by plan
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    incr scan_flops
  }
}
set lengths {}
set impure {}
set broken {}
set sync_ends {}
set on_chains 0
for {set chain 0} {$chain < 8} {incr chain} {
  set scan_in [expr {$chain < 4 ? "rxa_link$chain\[0\]" : "rxb_link[expr {$chain - 4}]\[0\]"}]
  set scan_out "tx_link[expr {$chain % 4}]\[[expr {$chain / 4}]\]"
  set loads [scan_loads [core_side $scan_in]]
  set length 0
  set last NULL
  while {[llength $loads] == 1} {
    set inst [lindex $loads 0]
    incr length
    set group [clock_group $inst]
    if {$group ne $chain / 2} {
      lappend impure "[$inst getName] (group $group) on chain $chain"
    }
    set last $inst
    set loads [scan_loads [[$inst findITerm Q] getNet]]
  }
  if {[llength $loads] > 1 || $last eq "NULL"} {
    lappend broken "chain $chain splits or is empty after $length registers"
  } elseif {$scan_out ni [ports_near [[$last findITerm Q] getNet] 6]} {
    lappend broken "chain $chain does not reach $scan_out"
  } elseif {[regexp {\.stage1\$} [$last getName]]} {
    lappend sync_ends "chain $chain"
  }
  lappend lengths $length
  incr on_chains $length
}
set mean [expr {[llength $lengths] ? double($on_chains) / [llength $lengths] : 0.0}]
set spread [expr {$mean > 0 ? 100.0 * max([tcl::mathfunc::max {*}$lengths] - $mean, $mean - [tcl::mathfunc::min {*}$lengths]) / $mean : 100.0}]
result scan_chains [expr {[llength $lengths] == 8 && ![llength $broken] && $on_chains == $scan_flops}] \
  "[llength $lengths] chains with $on_chains of $scan_flops scan registers [join $broken {, }]"
result scan_balance [expr {$spread <= 5.0}] \
  [format "lengths %s, mean %.1f, furthest %.1f%% from it (at most 5%%)" [join $lengths /] $mean $spread]
result scan_groups [expr {![llength $impure] && ![llength $sync_ends]}] \
  "[llength $impure] registers outside their chain's group, [llength $sync_ends] chains end on a synchronizer's first stage [join [lrange $impure 0 4] {, }] [join $sync_ends {, }]"

if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: passed, with the open items of signoff/pending shown"
