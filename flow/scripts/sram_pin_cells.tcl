# Cells that serve SRAM pins go beside them: each read data bit with its test bypass cells and its
# register, the clock gate of each SRAM clock and the collar's BIST enable register. The read path
# has about 0.8 ns after the macro's clock-to-DOUT, and placement had left some of these registers
# behind the macro or across a channel. A clock gate left there reached its routed macro 0.8 ns
# after the balanced tree.

set block [ord::get_db_block]

proc outward {macro iterm} {
  set box [$macro getBBox]
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set distances [list \
    [list [expr {$x - [$box xMin]}] -1 0] [list [expr {[$box xMax] - $x}] 1 0] \
    [list [expr {$y - [$box yMin]}] 0 -1] [list [expr {[$box yMax] - $y}] 0 1]]
  lassign [lindex [lsort -integer -index 0 $distances] 0] -> dx dy
  return [list $x $y $dx $dy]
}

# The cells from a read data pin to the first register, through at most three gates
proc read_path {iterm} {
  set path {}
  set net [$iterm getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set next NULL
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst [$load getInst]
      lappend path $inst
      if {[[$inst getMaster] isSequential]} {
        return $path
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          set next [$output getNet]
        }
      }
      break
    }
    set net $next
  }
  return {}
}

set placed 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [outward $macro $iterm] x y dx dy
    set step [ord::microns_to_dbu 5.0]
    set distance [ord::microns_to_dbu 4.0]
    foreach inst [read_path $iterm] {
      if {[$inst isFixed]} {
        continue
      }
      set master [$inst getMaster]
      set left [expr {$x + $dx * $distance - ($dx < 0 ? [$master getWidth] : 0)}]
      set bottom [expr {$y + $dy * $distance - ($dy < 0 ? [$master getHeight] : 0)}]
      $inst setLocation $left $bottom
      set distance [expr {$distance + $step}]
      incr placed
    }
  }
}
# Clock gates whose output reaches only pins of one macro, beside the middle of those pins
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set output [$gate findITerm GCLK]
  set macro NULL
  set pins {}
  foreach load [[$output getNet] getITerms] {
    if {[$load isInputSignal]} {
      if {![[[$load getInst] getMaster] isBlock]} {
        set macro NULL
        break
      }
      set macro [$load getInst]
      lappend pins $load
    }
  }
  if {$macro eq "NULL"} {
    continue
  }
  lassign [outward $macro [lindex $pins [expr {[llength $pins] / 2}]]] x y dx dy
  set master [$gate getMaster]
  set distance [ord::microns_to_dbu 4.0]
  $gate setLocation [expr {$x + $dx * $distance - ($dx < 0 ? [$master getWidth] : 0)}] \
    [expr {$y + $dy * $distance - ($dy < 0 ? [$master getHeight] : 0)}]
  incr placed
}
# Each collar's BIST enable register, beside the middle of its macro's BIST_EN pins. Its net is
# held by case analysis in functional mode, and from across a channel it missed the slew limit.
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set pins {}
  set register NULL
  foreach iterm [$macro getITerms] {
    if {![string match {[AB]_BIST_EN} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend pins $iterm
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal] && [[[$other getInst] getMaster] isSequential]} {
        set register [$other getInst]
      }
    }
  }
  if {$register eq "NULL" || [$register isFixed]} {
    continue
  }
  lassign [outward $macro [lindex $pins 0]] x y dx dy
  set master [$register getMaster]
  set distance [ord::microns_to_dbu 4.0]
  $register setLocation [expr {$x + $dx * $distance - ($dx < 0 ? [$master getWidth] : 0)}] \
    [expr {$y + $dy * $distance - ($dy < 0 ? [$master getHeight] : 0)}]
  incr placed
}
utl::info FLW 976 "$placed read path cells, SRAM clock gates and BIST enable registers placed beside their pins."
