# Spare cells for metal-only changes. Each island sits at the middle of its unit's registers,
# which keep their RTL names in the flat netlist. A unit whose registers spread wide is cut at
# their median first: the selector into quarters (its four history banks cover its whole region),
# the aligner into a west and an east half and the formatter into a south and a north half.
set spare_islands {
  selector       {^u_core\.u_selector\.}                  xy
  registers_spi  {^u_core\.u_(registers|spi)\.}            -
  monitor        {^u_core\.u_monitor\.}                   -
  aligner        {^u_core\.u_aligner\.}                   x
  formatter      {^u_core\.u_formatter\.}                 y
  receiver_a01   {^u_core\.g_link\[[01]\]\.u_rx_link\.}   -
  receiver_a23   {^u_core\.g_link\[[23]\]\.u_rx_link\.}   -
  buffer_a01     {^u_core\.g_link\[[01]\]\.u_buffer\.}    -
  buffer_a23     {^u_core\.g_link\[[23]\]\.u_buffer\.}    -
  receiver_b01   {^u_core\.g_link\[[45]\]\.u_rx_link\.}   -
  receiver_b23   {^u_core\.g_link\[[67]\]\.u_rx_link\.}   -
  buffer_b01     {^u_core\.g_link\[[45]\]\.u_buffer\.}    -
  buffer_b23     {^u_core\.g_link\[[67]\]\.u_buffer\.}    -
  clocking_reset {^u_core\.u_(clocking|reset)\.}          -
  bist           {^u_core\.u_mbist\.}                     -
}

# Island names, with the cut's south or north and west or east appended
proc spare_island_names {islands} {
  set names {}
  foreach {island pattern cut} $islands {
    switch $cut {
      xy      { lappend names ${island}_sw ${island}_nw ${island}_se ${island}_ne }
      x       { lappend names ${island}_w ${island}_e }
      y       { lappend names ${island}_s ${island}_n }
      default { lappend names $island }
    }
  }
  return $names
}

# The same mix in every island
set spare_mix {
  sg13g2_inv_1        2
  sg13g2_nand2_1      2
  sg13g2_nor2_1       2
  sg13g2_and2_1       1
  sg13g2_or2_1        1
  sg13g2_xor2_1       1
  sg13g2_mux2_1       1
  sg13g2_buf_2        1
  sg13g2_dlygate4sd3_1 1
  sg13g2_dfrbpq_1     1
  sg13g2_sdfrbpq_1    1
}
