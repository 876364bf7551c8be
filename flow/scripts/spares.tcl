# Spare cells, placed after the scan chains are stitched so that no chain takes a spare
# flip-flop. Every input of a spare is tied low through its own tie cell and its output is left
# open. Flip-flops get dont_touch after the clock tree, since the tree builder stops on a
# dont_touch register.

source $::env(FLOW_SCRIPTS)/spare_plan.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set tie_master [$db findMaster sg13g2_tielo]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]

# Middle of each island's registers, by median. The selector's registers are first cut into
# quarters at their median x and, on each side, their median y.
proc median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

set places {}
foreach {island pattern} $spare_islands {
  set points {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && [regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      set box [$inst getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {![llength $points]} {
    utl::error FLW 1011 "Spare island $island finds no register of its unit."
  }
  if {$island ne "selector"} {
    lappend places $island [median [lmap point $points {lindex $point 0}]] [median [lmap point $points {lindex $point 1}]]
    continue
  }
  set cut_x [median [lmap point $points {lindex $point 0}]]
  foreach side {w e} {
    set half [lmap point $points {
      expr {($side eq "w") == ([lindex $point 0] < $cut_x) ? $point : [continue]}
    }]
    set cut_y [median [lmap point $half {lindex $point 1}]]
    foreach level {s n} {
      set quarter [lmap point $half {
        expr {($level eq "s") == ([lindex $point 1] < $cut_y) ? $point : [continue]}
      }]
      lappend places selector_$level$side [median [lmap point $quarter {lindex $point 0}]] \
        [median [lmap point $quarter {lindex $point 1}]]
    }
  }
}

foreach {island middle_x middle_y} $places {
  # Spares in two rows around the middle, each with its tie cell beside it
  set index 0
  set x $middle_x
  foreach {master_name count} $spare_mix {
    set master [$db findMaster $master_name]
    for {set copy 0} {$copy < $count} {incr copy} {
      set name [format "spare_%s_%02d_%s" $island $index [string map {sg13g2_ {}} $master_name]]
      set spare [odb::dbInst_create $block $master $name]
      set tie [odb::dbInst_create $block $tie_master [format "spare_%s_%02d_tie" $island $index]]
      set net [odb::dbNet_create $block [format "spare_%s_%02d_tied" $island $index]]
      [$tie findITerm L_LO] connect $net
      foreach iterm [$spare getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $net
        }
      }
      set y [expr {$middle_y + ($index % 2) * $row_height}]
      $spare setLocation $x $y
      $tie setLocation [expr {$x + [$master getWidth]}] $y
      if {$index % 2} {
        set x [expr {$x + [$master getWidth] + [$tie_master getWidth]}]
      }
      $spare setPlacementStatus PLACED
      $tie setPlacementStatus PLACED
      incr index
    }
  }
  utl::info FLW 1012 [format "Spare island %s: %d cells at %.1f %.1f um." $island $index \
    [ord::dbu_to_microns $middle_x] [ord::dbu_to_microns $middle_y]]
}

# Supplies first, since a dont_touch cell takes no new connection
global_connect
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
  }
}
