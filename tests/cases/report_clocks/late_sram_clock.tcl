# Bad input for report_clocks.tcl: the final database with two delay cells ahead of link 0's SRAM
# clock pins, about 1.1 ns at the slow corner. The cells are left unplaced and unrouted, so they
# count with their Liberty delay alone.

read_db $::env(DATABASE)
set block [ord::get_db_block]
set macro [$block findInst {u_core.g_link\[0\].u_buffer.u_ram.u_macro}]
set net [[$macro findITerm B_CLK] getNet]

for {set stage 0} {$stage < 2} {incr stage} {
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] late_sram_clock_$stage]
  [$cell findITerm A] connect $net
  set net [odb::dbNet_create $block late_sram_clock_$stage]
  [$cell findITerm X] connect $net
}

# Both clock pins move, since they share one leaf net
foreach pin {B_CLK B_BIST_CLK} {
  set iterm [$macro findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

write_db $::env(OUTPUT)
