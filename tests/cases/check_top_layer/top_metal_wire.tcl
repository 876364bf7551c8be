# Bad input for check_top_layer.tcl: the irq output net gets a 100 um TopMetal1 run into the
# core, dropped from Metal5 through TopVia1

read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set net [[[$block findInst u_pad_irq] findITerm c2p] getNet]
set box [[[$block findInst u_pad_irq] findITerm c2p] getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2}]
set y [expr {[$box yMax] + [ord::microns_to_dbu 400]}]

set via NULL
foreach candidate [$tech getVias] {
  if {[[$candidate getBottomLayer] getName] eq "Metal5" && [[$candidate getTopLayer] getName] eq "TopMetal1"} {
    set via $candidate
  }
}

set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath [$tech findLayer Metal5] ROUTED
$encoder addPoint $x $y
$encoder addTechVia $via
$encoder addPoint $x [expr {$y + [ord::microns_to_dbu 100]}]
$encoder end

puts "added to [$net getName] at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] um"
write_db $::env(OUTPUT)
