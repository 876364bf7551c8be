# Scan enable tree, built after global placement from where its loads lie. Left to slew repair,
# the net from the scan_en pad became a string of small buffers some 60 deep.

set block [ord::get_db_block]
set db [ord::get_db]

proc tree_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split a list of {object x y} into parts of at most fanout members, with equal counts, by
# halving along the wider side
proc tree_split {members fanout} {
  set count [llength $members]
  if {$count <= $fanout} {
    return [list $members]
  }
  set xs [lmap member $members {lindex $member 1}]
  set ys [lmap member $members {lindex $member 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $members]
  set parts [expr {($count + $fanout - 1) / $fanout}]
  set first [expr {round(double($count) * ($parts / 2) / $parts)}]
  return [concat [tree_split [lrange $sorted 0 [expr {$first - 1}]] $fanout] \
    [tree_split [lrange $sorted $first end] $fanout]]
}

# Loads of the pad's core-side net, through the buffers that timing-driven placement put in
set pad [$block findInst u_pad_scan_en]
set root_net [[$pad findITerm p2c] getNet]
set fanout 8
# Each leaf keeps one load free for the scan enable of a spare flip-flop that a metal-only change
# stitches into a chain
set leaf_fanout 7
set loads {}
set control {}
set pending [list $root_net]
set removed 0
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set output [$inst findITerm X]
      lappend pending [$output getNet]
      $iterm disconnect
      $output disconnect
      odb::dbInst_destroy $inst
      incr removed
    } elseif {[[$iterm getMTerm] getName] eq "SCE"} {
      lappend loads [concat $iterm [tree_location $inst]]
    } else {
      lappend control $iterm
    }
  }
  if {$net ne $root_net} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $root_net
    }
    odb::dbNet_destroy $net
  }
}
utl::info FLW 1000 "Scan enable: $removed placement buffers removed, [llength $loads] scan enable pins and\
  [llength $control] logic pins found."

# Buffer sizes by level, from the leaves up
set level_masters {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_8}
set level 0
set members $loads
set buffers 0
while {[llength $members] > $fanout} {
  set master [$db findMaster [lindex $level_masters [expr {min($level, [llength $level_masters] - 1)}]]]
  set next {}
  set index 0
  foreach part [tree_split $members [expr {$level == 0 ? $leaf_fanout : $fanout}]] {
    set name scan_enable_tree_${level}_$index
    set buffer [odb::dbInst_create $block $master $name]
    # A net must not share its buffer's name: the SPEF reader takes the net's node "name:7" for
    # pin 7 of the instance
    set net [odb::dbNet_create $block scan_enable_${level}_$index]
    [$buffer findITerm X] connect $net
    set x 0
    set y 0
    foreach member $part {
      lassign $member item member_x member_y
      if {$level == 0} {
        $item disconnect
        $item connect $net
      } else {
        [$item findITerm A] connect $net
      }
      incr x $member_x
      incr y $member_y
    }
    set x [expr {$x / [llength $part]}]
    set y [expr {$y / [llength $part]}]
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    lappend next [list $buffer $x $y]
    incr index
    incr buffers
  }
  utl::info FLW 1001 "Scan enable tree level $level: $index [$master getName] for [llength $members] loads."
  set members $next
  incr level
}

# The top buffers hang on one root buffer beside the pad. The gate that makes the shift select of
# the scan-out muxes and the group gates stays on the pad's own net, so that the unload path is
# short.
set root_master [$db findMaster sg13g2_buf_8]
set root [odb::dbInst_create $block $root_master scan_enable_tree_root]
set net [odb::dbNet_create $block scan_enable_root]
[$root findITerm X] connect $net
foreach member $members {
  [[lindex $member 0] findITerm A] connect $net
}
[$root findITerm A] connect $root_net
lassign [tree_location $pad] pad_x pad_y
set core [$block getCoreArea]
set x [expr {min(max($pad_x, [$core xMin]), [$core xMax] - [$root_master getWidth])}]
set y [expr {min(max($pad_y, [$core yMin]), [$core yMax] - [$root_master getHeight])}]
$root setLocation $x $y
$root setPlacementStatus PLACED
incr buffers

# Supplies first, since a dont_touch cell takes no new connection
global_connect
foreach inst [$block getInsts] {
  if {[string match scan_enable_tree_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
utl::info FLW 1002 "Scan enable tree: $buffers buffers in [expr {$level + 1}] levels for [llength $loads] scan\
  enable pins, and [llength $control] logic pins on the pad's net."
