# Signal and clock wiring above Metal5, outside the pad cells and their bond pads

read_db $::env(ODB)
set block [ord::get_db_block]
set top_level [[[ord::get_db_tech] findLayer Metal5] getRoutingLevel]

# Pad areas. The kit draws every pad on all metals and its bond pad (a COVER cell) on TopMetal2,
# so wiring inside them is the kit's, not the router's.
set pad_boxes {}
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type in {PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER COVER}} {
    set box [$inst getBBox]
    lappend pad_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc in_pad {x_min y_min x_max y_max} {
  foreach pad $::pad_boxes {
    lassign $pad pad_x_min pad_y_min pad_x_max pad_y_max
    if {$x_min >= $pad_x_min && $y_min >= $pad_y_min && $x_max <= $pad_x_max && $y_max <= $pad_y_max} {
      return 1
    }
  }
  return 0
}

# A via is judged by the metal above its cut
proc above {layer} {
  if {[$layer getType] eq "CUT"} {
    set layer [$layer getUpperLayer]
  }
  return [expr {[$layer getRoutingLevel] > $::top_level}]
}

proc microns {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}

# Tally by kind and layer, and keep the first few offenders for the log
set counts [dict create]
set outside [dict create segment 0 via 0 patch 0 special 0 port 0]
set examples {}

proc tally {kind layer net box} {
  global counts outside examples
  dict incr counts [list $kind [$layer getName]]
  if {![above $layer] || [in_pad {*}$box]} {
    return
  }
  dict incr outside $kind
  if {[llength $examples] < 10} {
    lassign $box x_min y_min
    lappend examples "$kind on [$layer getName] of [$net getName] at [microns $x_min] [microns $y_min] um"
  }
}

# Routed wires: segments and vias by path, then the router's patches, which the path iterator
# skips. A patch is located by the wire point before it, a few hundred nanometres away at most.
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set decoder [odb::dbWireDecoder]
set signal_nets 0
set routed_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_nets
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr routed_nets
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          tally via [[$via getBottomLayer] getUpperLayer] $net $box
        } else {
          tally segment [$shape getTechLayer] $net $box
        }
      }
    }

    $decoder begin $wire
    set point {0 0}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $odb::dbWireDecoder_POINT} {
        set point [$decoder getPoint]
      } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [$decoder getPoint_ext] 0 1]
      } elseif {$opcode == $odb::dbWireDecoder_RECT} {
        tally patch [$decoder getLayer] $net [concat $point $point]
      }
    }
  }

  foreach special [$net getSWires] {
    foreach box [$special getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [[$via getBottomLayer] getUpperLayer]
      } else {
        set layer [$box getTechLayer]
      }
      tally special $layer $net [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# Ports: on a padded die each signal port is a bond pad, drawn on TopMetal2
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      tally port $layer [$port getNet] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

puts "signal and clock nets $signal_nets, routed $routed_nets"
puts [format "%-8s %-10s %8s" kind layer count]
foreach key [lsort [dict keys $counts]] {
  puts [format "%-8s %-10s %8d" {*}$key [dict get $counts $key]]
}
foreach kind {segment via patch special port} {
  puts [format "%-8s above Metal5 outside the pads %d" $kind [dict get $outside $kind]]
}
foreach example $examples {
  puts "  $example"
}

set segments 0
dict for {key count} $counts {
  if {[lindex $key 0] eq "segment"} {
    incr segments $count
  }
}
set offenders [tcl::mathop::+ {*}[dict values $outside]]
if {$routed_nets == 0 || $segments == 0} {
  puts "TOP LAYER FAIL: no routed signal wiring in $::env(ODB)"
  exit 1
}
if {$offenders > 0} {
  puts "TOP LAYER FAIL: $offenders signal or clock shapes above Metal5 outside the pads"
  exit 1
}
puts "TOP LAYER PASS: $segments segments on $routed_nets signal and clock nets, none above Metal5\
  outside the pads"
