# Delay cells at SRAM inputs whose hold the repair left short
#
# At the slow corner the macros want up to about 1 ns of hold on their address and data pins, and
# sign-off on the routed chip found 31 port A pins 0.34 ns short where the flow's estimate had
# them met. So each SRAM input under SRAM_HOLD_MARGIN gets delay cells of its own, one a round,
# while its setup slack allows. The cells sit beside the pin.

proc sram_hold_pins {margin} {
  set short {}
  foreach macro [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13*"] {
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
      set hold [get_property $pin slack_min]
      set setup [get_property $pin slack_max]
      if {$hold ne "INF" && $hold < $margin && ($setup eq "INF" || $setup > 1.5)} {
        lappend short $pin
      }
    }
  }
  return $short
}

set sram_hold_cells 0
for {set round 0} {$round < 4} {incr round} {
  set short [sram_hold_pins $::env(SRAM_HOLD_MARGIN)]
  if {![llength $short]} {
    break
  }
  foreach pin $short {
    insert_buffer -load_pins $pin -buffer_cell sg13g2_dlygate4sd3_1 -buffer_name sram_hold \
      -net_name sram_hold_net
    incr sram_hold_cells
  }
  estimate_parasitics -placement
}
utl::info FLW 977 "$sram_hold_cells delay cells at SRAM inputs, [llength [sram_hold_pins 0.0]] pins still short."
