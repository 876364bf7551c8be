# Core power grid, fed from the eight core supply pads

# Supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}

# global_connect skips dont_touch cells, so the flag is lifted while their supply pins are joined
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend kept $inst
  }
}
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}

set_voltage_domain -name CORE -power VDD -ground VSS

# Core ring on the top metals, tied to every VDD and VSS pad, with straps of both top metals
# across the core and Metal1 rails along the rows
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 5.0 -pad_offsets 6.0 \
  -connect_to_pads -connect_to_pad_layers {TopMetal1 TopMetal2}
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAMs as placed: upright Metal4 supply pins, crossed by Metal5 stripes that drop to the
# TopMetal1 straps above
set srams {RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
define_pdn_grid -name sram_upright -macro -cells $srams -orient {R0 MX MY R180} -voltage_domains CORE
add_pdn_stripe -grid sram_upright -layer Metal5 -width 2.0 -spacing 6.0 -pitch 16.0 -offset 4.0
add_pdn_connect -grid sram_upright -layers {Metal4 Metal5}
add_pdn_connect -grid sram_upright -layers {Metal5 TopMetal1}

# Turned SRAMs: their Metal4 pins run across the row, so TopMetal1 stripes reach them through
# via stacks and tie into the TopMetal2 straps
define_pdn_grid -name sram_turned -macro -cells $srams -orient {R90 R270 MXR90 MYR90} -voltage_domains CORE
add_pdn_stripe -grid sram_turned -layer TopMetal1 -width 2.2 -spacing 7.8 -pitch 20.0 -offset 4.0
add_pdn_connect -grid sram_turned -layers {Metal4 TopMetal1}
add_pdn_connect -grid sram_turned -layers {TopMetal1 TopMetal2}
