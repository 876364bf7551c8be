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

# Middle of each island's registers, by median, with cut units halved at the median first
proc median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

set places {}
foreach {island pattern cut} $spare_islands {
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
  set parts [list {} $points]
  foreach axis [split [string map {- {}} $cut] {}] {
    set index [expr {$axis eq "x" ? 0 : 1}]
    set letters [expr {$axis eq "x" ? {w e} : {s n}}]
    set halves {}
    foreach {suffix group} $parts {
      set middle [median [lmap point $group {lindex $point $index}]]
      foreach letter $letters low {1 0} {
        set half [lmap point $group {
          expr {([lindex $point $index] < $middle) == $low ? $point : [continue]}
        }]
        dict set suffix $axis $letter
        lappend halves $suffix $half
      }
    }
    set parts $halves
  }
  foreach {suffix group} $parts {
    set name $island
    if {[dict size $suffix]} {
      append name _
      foreach axis {y x} {
        if {[dict exists $suffix $axis]} {
          append name [dict get $suffix $axis]
        }
      }
    }
    lappend places $name [median [lmap point $group {lindex $point 0}]] [median [lmap point $group {lindex $point 1}]]
  }
}

# An island is moved to the nearest spot, in 5 um steps, that keeps it off the macros, out of the
# 20 um band along their edges that the pin registers take, and out of the channel blockages. The
# band is taken 20 um wider here, since legalization moves a spare a row or two and up to about
# 11 um sideways where the island lands among placed cells.
set band [ord::microns_to_dbu 40.0]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $band}] [expr {[$box yMin] - $band}] \
      [expr {[$box xMax] + $band}] [expr {[$box yMax] + $band}]]
  }
}
set margin [ord::microns_to_dbu 10.0]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
set core [$block getCoreArea]
set island_width [ord::microns_to_dbu 70.0]
set island_height [expr {3 * $row_height}]
set step [ord::microns_to_dbu 5.0]

proc island_free {x y} {
  upvar keepouts keepouts core core island_width island_width island_height island_height
  set x_max [expr {$x + $island_width}]
  set y_max [expr {$y + $island_height}]
  if {$x < [$core xMin] || $y < [$core yMin] || $x_max > [$core xMax] || $y_max > [$core yMax]} {
    return 0
  }
  foreach keepout $keepouts {
    lassign $keepout x_min y_min other_x_max other_y_max
    if {$x_max > $x_min && $x < $other_x_max && $y_max > $y_min && $y < $other_y_max} {
      return 0
    }
  }
  return 1
}

set snapped {}
foreach {island middle_x middle_y} $places {
  set found 0
  for {set ring 0} {$ring <= 100 && !$found} {incr ring} {
    for {set dx -$ring} {$dx <= $ring && !$found} {incr dx} {
      foreach dy [lsort -unique [list [expr {$ring - abs($dx)}] [expr {abs($dx) - $ring}]]] {
        set x [expr {$middle_x + $dx * $step - $island_width / 2}]
        set y [expr {$middle_y + $dy * $step - $island_height / 2}]
        if {[island_free $x $y]} {
          set found 1
          break
        }
      }
    }
  }
  if {!$found} {
    utl::error FLW 1013 "Spare island $island finds no free spot within 500 um of its registers."
  }
  lappend snapped $island $x [expr {$y + $row_height / 2}] \
    [ord::dbu_to_microns [expr {abs($x + $island_width / 2 - $middle_x) + abs($y + $island_height / 2 - $middle_y)}]]
}

foreach {island middle_x middle_y moved} $snapped {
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
  utl::info FLW 1012 [format "Spare island %s: %d cells at %.1f %.1f um, %.0f um from the middle of its registers." \
    $island $index [ord::dbu_to_microns $middle_x] [ord::dbu_to_microns $middle_y] $moved]
}

# Supplies first, since a dont_touch cell takes no new connection
global_connect
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
  }
}
