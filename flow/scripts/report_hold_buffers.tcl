# Area of the hold-repair cells against the standard-cell area

set limit_pct 8.0

read_db $::env(ODB)
set block [ord::get_db_block]

# repair_timing names every cell it adds for hold hold<N>, and our scripts name theirs
# sram_hold<N> (SRAM inputs), input_hold<N> and output_hold<N> (pins in the test modes),
# scan_hold<N> (register pins in the test modes), eco_hold<N> (the ECO on the routed database) and
# tx_clk_delay<N> (the forwarded clock's match to the output chains). All of them count. Delay
# cells under any other name are counted apart.
set cell_area 0.0
set cell_count 0
set hold_area 0.0
set hold_count 0
set hold_masters [dict create]
set other_delay_count 0
set other_delay_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match sg13g2_fill* [$master getName]] ||
      [string match sg13g2_decap* [$master getName]]} {
    continue
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  incr cell_count

  if {[regexp {^(hold|sram_hold|input_hold|output_hold|scan_hold|eco_hold|tx_clk_delay)[0-9]+$} [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
    dict incr hold_masters [$master getName]
  } elseif {[string match sg13g2_dlygate* [$master getName]]} {
    set other_delay_area [expr {$other_delay_area + $area}]
    incr other_delay_count
  }
}

set hold_pct [expr {$cell_area > 0 ? 100.0 * $hold_area / $cell_area : 0.0}]
puts [format "standard cells     %8d %12.1f um2" $cell_count $cell_area]
puts [format "hold cells         %8d %12.1f um2  %5.2f%%" $hold_count $hold_area $hold_pct]
foreach {name count} [lsort -stride 2 -index 0 [dict get $hold_masters]] {
  puts [format "  %-16s %8d" $name $count]
}
puts [format "other delay cells  %8d %12.1f um2" $other_delay_count $other_delay_area]

if {$cell_count == 0} {
  puts "HOLD BUFFERS FAIL: no standard cells in $::env(ODB)"
  exit 1
}
if {$hold_pct <= $limit_pct} {
  puts [format "HOLD BUFFERS PASS: %.2f%% of the cell area, limit %.1f%%" $hold_pct $limit_pct]
} else {
  puts [format "HOLD BUFFERS FAIL: %.2f%% of the cell area, limit %.1f%%" $hold_pct $limit_pct]
  exit 1
}
