# Bad input for report_shift_ir.tcl: every strap on TopMetal1 and TopMetal2 is narrowed to a
# thousandth of its width about its centre line, so the straps have a thousand times their resistance

read_db $::env(DATABASE)

foreach net_name {VDD VSS} {
  set straps {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getWireShapeType] eq "STRIPE" &&
          [[$box getTechLayer] getName] in {TopMetal1 TopMetal2}} {
        lappend straps $swire $box
      }
    }
  }
  foreach {swire box} $straps {
    set x1 [$box xMin]
    set y1 [$box yMin]
    set x2 [$box xMax]
    set y2 [$box yMax]
    if {$x2 - $x1 < $y2 - $y1} {
      set half [expr {($x2 - $x1) / 2000}]
      set centre [expr {($x1 + $x2) / 2}]
      set x1 [expr {$centre - $half}]
      set x2 [expr {$centre + $half}]
    } else {
      set half [expr {($y2 - $y1) / 2000}]
      set centre [expr {($y1 + $y2) / 2}]
      set y1 [expr {$centre - $half}]
      set y2 [expr {$centre + $half}]
    }
    set layer [$box getTechLayer]
    odb::dbSBox_destroy $box
    odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 STRIPE
  }
}
write_db $::env(OUTPUT)
