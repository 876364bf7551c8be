# Rows and placement keep-outs around the SRAMs

# With a 2 um halo the PWell between a turned SRAM's NWell and the cells' beside its long sides came
# to 1.77 um (112 NW.b1 markers), under the kit's 1.8 um between wells of different nets, so the
# halo beside the macros is 3 um.
cut_rows -halo_width_x 3 -halo_width_y 2

# Each buffer pair faces a 90 um pin channel. Its middle 50 um is blocked softly so that the
# placer leaves the channel mouth to the wires, while the 20 um along each pin edge takes the
# DOUT registers, write registers and BIST collar.
set edge_band 20.0
set channel_block 50.0
set blocked 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_2P_256x16_c2_bm_bist"} {
    continue
  }
  set box [$inst getBBox]
  lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}] \
    x_min y_min x_max y_max
  set near $edge_band
  set far [expr {$edge_band + $channel_block}]

  # The lower SRAM of an upright pair (MX) and the left one of a turned pair (R90) mark the
  # channel from their own pin edge
  switch [$inst getOrient] {
    MX      { set region [list $x_min [expr {$y_max + $near}] $x_max [expr {$y_max + $far}]] }
    R90     { set region [list [expr {$x_max + $near}] $y_min [expr {$x_max + $far}] $y_max] }
    R0 -
    R270    { continue }
    default {
      utl::error FLW 921 "[$inst getName] has orientation [$inst getOrient], which faces no channel."
    }
  }
  create_blockage -region $region -soft
  incr blocked
}
utl::info FLW 922 "$blocked channel blockages."
