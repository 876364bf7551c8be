# Wire parasitics by corner. Sign-off takes the extracted capacitance 12% lower at the fast corner
# and 12% higher at the slow one. The flow's estimates then read hold about 0.03 ns better and
# setup worse than sign-off did, so every repair session takes the platform's values scaled alike.

proc scale_corner_rc {} {
  if {![info exists ::env(CORNERS)] || $::env(CORNERS) eq ""} {
    return
  }
  set scale {slow 1.12 typ 1.0 fast 0.88}
  set file [open $::env(PLATFORM_DIR)/setRC.tcl]
  set lines [split [read $file] "\n"]
  close $file
  foreach corner $::env(CORNERS) {
    foreach line $lines {
      if {![regexp {^set_(layer|wire)_rc\s} $line]} {
        continue
      }
      set command [lindex $line 0]
      set arguments [lrange $line 1 end]
      set index [lsearch -exact $arguments -capacitance]
      if {$index >= 0} {
        lset arguments [expr {$index + 1}] [expr {[lindex $arguments [expr {$index + 1}]] * [dict get $scale $corner]}]
      }
      $command {*}$arguments -corner $corner
    }
  }
}
scale_corner_rc
