# Bad input for check_spares.tcl: the aligner island loses its spares, a formatter spare takes an
# ordinary signal on one input, and a monitor spare scan flip-flop takes a register clock on CLK

read_db $::env(DATABASE)
set block [ord::get_db_block]

proc first_inst {pattern masters} {
  foreach name [lsort [lmap inst [[ord::get_db_block] getInsts] {
    expr {[string match $pattern [$inst getName]] && [[$inst getMaster] getName] in $masters ? [$inst getName] : [continue]}
  }]] {
    return [[ord::get_db_block] findInst $name]
  }
  puts "no cell $pattern of $masters"
  exit 1
}

# A dont_touch cell takes no new connection, so the flag is lifted around each edit
proc rewire {inst pin net} {
  set touched [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  [$inst findITerm $pin] disconnect
  [$inst findITerm $pin] connect $net
  $inst setDoNotTouch $touched
  puts "[$inst getName] $pin now on [$net getName]"
}

# Aligner island removed, with its ties and tie nets
set removed [lmap inst [$block getInsts] {expr {[string match spare_aligner_* [$inst getName]] ? $inst : [continue]}}]
foreach inst $removed {
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}
foreach net [lmap net [$block getNets] {expr {[string match spare_aligner_* [$net getName]] ? $net : [continue]}}] {
  odb::dbNet_destroy $net
}
puts "[llength $removed] aligner spares and ties removed"

# Formatter spare NAND input on the data net of a formatter register, where a gate drives it
set signal NULL
foreach name [lsort [lmap inst [$block getInsts] {
  expr {[string match u_core.u_formatter.* [$inst getName]] && [[$inst getMaster] isSequential] ? [$inst getName] : [continue]}
}]] {
  set net [[[$block findInst $name] findITerm D] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isSequential]} {
      set signal $net
    }
  }
  if {$signal ne "NULL"} {
    break
  }
}
rewire [first_inst spare_formatter_* sg13g2_nand2_1] A $signal

# Monitor spare scan flip-flop on the clock of a monitor register
set register [first_inst u_core.u_monitor.* {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2}]
rewire [first_inst spare_monitor_* sg13g2_sdfrbpq_1] CLK [[$register findITerm CLK] getNet]

write_db $::env(OUTPUT)
