# Spare cells for metal-only changes. Each island sits at the middle of its unit's registers,
# which keep their RTL names in the flat netlist. The selector's four history banks are spread
# over its whole region, so it gets one island in each quarter of its registers.
set spare_islands {
  selector       {^u_core\.u_selector\.}
  registers_spi  {^u_core\.u_(registers|spi)\.}
  monitor        {^u_core\.u_monitor\.}
  aligner        {^u_core\.u_aligner\.}
  formatter      {^u_core\.u_formatter\.}
  receiver_a01   {^u_core\.g_link\[[01]\]\.u_rx_link\.}
  receiver_a23   {^u_core\.g_link\[[23]\]\.u_rx_link\.}
  buffer_a01     {^u_core\.g_link\[[01]\]\.u_buffer\.}
  buffer_a23     {^u_core\.g_link\[[23]\]\.u_buffer\.}
  receiver_b01   {^u_core\.g_link\[[45]\]\.u_rx_link\.}
  receiver_b23   {^u_core\.g_link\[[67]\]\.u_rx_link\.}
  buffer_b01     {^u_core\.g_link\[[45]\]\.u_buffer\.}
  buffer_b23     {^u_core\.g_link\[[67]\]\.u_buffer\.}
  clocking_reset {^u_core\.u_(clocking|reset)\.}
  bist           {^u_core\.u_mbist\.}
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
