# Delay cells in front of the output pads that the scans found short of hold, on the routed
# database: incremental global route, detailed route of the touched nets, fill cells again. The
# ECO reads a routed database with its fill cells (ECO_INPUT) and writes ECO_OUTPUT, so it can run
# again. The flow runs it twice: the clock edits first, then the hold cells that the scans found on
# the result.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_SCRIPTS)/route_layers.tcl

set block [ord::get_db_block]
set hold_cell sg13g2_dlygate4sd3_1

# Cells per output port and per register pin: the most that any mode asked for. Outputs short by
# less than a delay cell's step get small buffers at the head of their chain instead. The clock
# scan's edits come in the same lists.
set wanted [dict create]
set wanted_pins [dict create]
set wanted_small [dict create]
set clock_removes {}
set clock_inserts {}
set clock_resizes {}
foreach list $::env(ECO_PINS) {
  set file [open $list]
  foreach line [split [read $file] "\n"] {
    if {$line eq ""} {
      continue
    }
    if {[llength $line] != 4 || [lindex $line 0] ni {output output_small pin clock_remove clock_insert clock_resize}} {
      utl::error FLW 985 "Unparsed line in $list: $line"
    }
    lassign $line kind name cells
    switch $kind {
      clock_remove {
        lappend clock_removes $name
        continue
      }
      clock_insert {
        lappend clock_inserts $name
        continue
      }
      clock_resize {
        lappend clock_resizes [list $name [lindex $line 3]]
        continue
      }
      output {
        set table wanted
      }
      output_small {
        set table wanted_small
      }
      default {
        set table wanted_pins
      }
    }
    if {![dict exists [set $table] $name] || [dict get [set $table] $name] < $cells} {
      dict set $table $name $cells
    }
  }
  close $file
}
# An output that also wants a whole delay cell gets that alone
dict for {port cells} $wanted {
  dict unset wanted_small $port
}
# tx_link is timed against tx_clk in functional mode, so the forwarded clock takes as many cells
# as the longest added link chain and the links keep their setup
set link_cells 0
dict for {port cells} $wanted {
  if {[string match tx_link* $port]} {
    set link_cells [expr {max($link_cells, $cells)}]
  }
}
if {$link_cells} {
  dict set wanted tx_clk $link_cells
}

if {[dict size $wanted] == 0 && [dict size $wanted_pins] == 0 && [dict size $wanted_small] == 0 &&
    [llength $clock_removes] == 0 && [llength $clock_inserts] == 0 && [llength $clock_resizes] == 0} {
  utl::info FLW 992 "No edit asked for: the routed database stands."
  write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
  exit
}

# The pad's input pin and the cell that drives it
proc pad_input {port_name} {
  set net [[[ord::get_db_block] findBTerm $port_name] getNet]
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] findITerm c2p] ne "NULL"} {
      return [[$iterm getInst] findITerm c2p]
    }
  }
  utl::error FLW 993 "No pad drives $port_name."
}
proc driver {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return NULL
}

# Wire of every net, as a count of its path elements without patches, to find the nets that the
# router changed
proc wire_sizes {} {
  set sizes [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    set size 0
    if {$wire ne "NULL"} {
      set decoder [odb::dbWireDecoder]
      $decoder begin $wire
      while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode != $odb::dbWireDecoder_RECT} {
          incr size
        }
      }
    }
    dict set sizes [$net getName] $size
  }
  return $sizes
}

# Path of a wire without its patches: opcodes and points
proc wire_path {wire} {
  set path {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_RECT} {
      continue
    }
    if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      lappend path [$decoder getPoint]
    } else {
      lappend path $opcode
    }
  }
  return $path
}

# The router of this session writes back nets that it did not route, and a few of them lost the
# small rectangles that the first detailed route added for minimum area. So each wire is kept
# aside, and put back wherever the router left the net's path as it was.
set kept [dict create]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    set copy [odb::dbWire_create $block]
    $copy append $wire
    dict set kept [$net getName] [list $copy [wire_path $wire]]
  }
}

remove_fillers
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend placed $inst
  }
}
global_route -start_incremental

set touched {}
set inserted 0

# SRAM read clocks: a delay cell out of the chain (its loads move to its input net) or one more in
# front of it, beside the chain's cell next to the gate
foreach name $clock_removes {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 1035 "Clock chain cell $name is not in the database."
  }
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm X] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  $inst setDoNotTouch 0
  # The cell leaves the list of locked cells first. Its placement status set again after the
  # destroy wrote into a freed instance, and the next filler placement then hung in dbInst::create.
  set placed [lsearch -all -inline -not -exact $placed $inst]
  odb::dbInst_destroy $inst
  if {[$output_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$output_net getWire]
  }
  odb::dbNet_destroy $output_net
  lappend touched $input_net
  utl::info FLW 1036 "$name: out of its SRAM clock chain."
}
foreach name $clock_inserts {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    utl::error FLW 1035 "Clock chain pin $name is not in the database."
  }
  set iterm [sta::sta_to_db_pin $pin]
  set location [[$iterm getInst] getLocation]
  set dont_touch [[$iterm getInst] isDoNotTouch]
  lappend touched [$iterm getNet]
  [$iterm getInst] setDoNotTouch 0
  [$iterm getNet] setDoNotTouch 0
  insert_buffer -load_pins $pin -buffer_cell $::env(CLOCK_DELAY_CELL) -buffer_name clock_trim \
    -net_name clock_trim_net \
    -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]]
  [$iterm getInst] setDoNotTouch $dont_touch
  lappend touched [$iterm getNet]
  utl::info FLW 1036 "$name: one $::env(CLOCK_DELAY_CELL) in front of it."
}

# Clock buffers resized in place: the output clock tree's leaf buffers to a smaller cell, a late
# shift group's root buffer to a larger one
foreach resize $clock_resizes {
  lassign $resize name master
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[ord::get_db] findMaster $master] eq "NULL"} {
    utl::error FLW 1035 "Cannot resize clock buffer $name to $master."
  }
  set dont_touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  replace_cell [get_cells $name] $master
  $inst setDoNotTouch $dont_touch
  # A larger cell may overlap its neighbours: legalisation may move it, and only it
  $inst setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
      lappend touched [$iterm getNet]
    }
  }
  utl::info FLW 1036 "$name: now $master."
}

# New cells go at the cell that drives the pad now, so the long wire to the pad keeps its driver
dict for {port cells} $wanted {
  set pad_pin [pad_input $port]
  for {set cell 0} {$cell < $cells} {incr cell} {
    set location [[driver $pad_pin] getLocation]
    set pin [get_pins "[[$pad_pin getInst] getName]/c2p"]
    insert_buffer -load_pins $pin -buffer_cell $hold_cell -buffer_name eco_hold -net_name eco_hold_net \
      -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]]
    incr inserted
  }
  lappend touched [$pad_pin getNet]
  utl::info FLW 994 "$port: $cells delay cells in front of its pad."
}

# Small buffers go in front of the first cell after the launching register, where they drive that
# cell's input alone: about 0.045 ns each at the fast corner, against 0.24 for a delay cell at the
# pad. The chain's cells are dont_touch, which insert_buffer respects, so the head is freed for it.
set small_cells 0
dict for {port cells} $wanted_small {
  set head [pad_input $port]
  while {1} {
    set driver [driver $head]
    if {$driver eq "NULL" || [[$driver getMaster] isSequential] || [$driver findITerm A] eq "NULL"} {
      break
    }
    set head [$driver findITerm A]
  }
  set head_inst [$head getInst]
  set dont_touch [$head_inst isDoNotTouch]
  set location [[driver $head] getLocation]
  for {set cell 0} {$cell < $cells} {incr cell} {
    $head_inst setDoNotTouch 0
    [$head getNet] setDoNotTouch 0
    insert_buffer -load_pins [sta::find_pin [$head getName /]] -buffer_cell $::env(ECO_SMALL_CELL) \
      -buffer_name eco_hold -net_name eco_hold_net \
      -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]]
    lappend touched [$head getNet]
    set new_driver [driver $head]
    lappend touched [[$new_driver findITerm A] getNet]
    $head_inst setDoNotTouch $dont_touch
    incr inserted
    incr small_cells
  }
  utl::info FLW 994 "$port: $cells $::env(ECO_SMALL_CELL) at the head of its chain, [$head getName /]."
}

# In front of a register pin the cells go at the head of the chain that already stands there, since
# insert_buffer is not given a load pin twice, and beside the register
proc chain_head {iterm} {
  while {1} {
    set driver [driver $iterm]
    if {$driver eq "NULL" || [[$driver getMaster] getName] ni {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd3_1}} {
      return $iterm
    }
    set iterm [$driver findITerm A]
  }
}
set pin_cells 0
dict for {name cells} $wanted_pins {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    utl::error FLW 986 "Register pin $name is not in the database."
  }
  set iterm [sta::sta_to_db_pin $pin]
  set location [[$iterm getInst] getLocation]
  for {set cell 0} {$cell < $cells} {incr cell} {
    set head [chain_head $iterm]
    insert_buffer -load_pins [sta::find_pin [$head getName /]] -buffer_cell sg13g2_dlygate4sd1_1 \
      -buffer_name eco_hold -net_name eco_hold_net \
      -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]]
    incr inserted
    incr pin_cells
  }
  lappend touched [$iterm getNet]
}
utl::info FLW 984 "$pin_cells delay cells in front of [dict size $wanted_pins] register pins."

# Every net on a changed chain is routed again. global_connect skips a dont_touch cell, so the
# supplies go on first.
global_connect
foreach inst [$block getInsts] {
  if {[regexp {^(eco_hold|clock_trim)} [$inst getName]]} {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
        lappend touched [$iterm getNet]
      }
    }
  }
}
detailed_placement
foreach inst $placed {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set before [wire_sizes]
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/[file rootname $::env(ECO_OUTPUT)]_drc.rpt -verbose 1

# The router also reworks wires of nets that the ECO did not touch, and on a clock trunk net it
# left a piece that extraction found open. Every such net is routed again from scratch.
set rerouted [lsort -unique [lmap net $touched {$net getName}]]
for {set round 0} {$round < 3} {incr round} {
  set after [wire_sizes]
  set changed {}
  dict for {name size} $after {
    if {[lsearch -exact -sorted $rerouted $name] < 0 && [dict exists $before $name] &&
        [dict get $before $name] != $size} {
      lappend changed $name
    }
  }
  if {![llength $changed]} {
    break
  }
  utl::info FLW 997 "Routed again: [join $changed {, }]."
  global_route -start_incremental
  foreach name $changed {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set before [wire_sizes]
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/[file rootname $::env(ECO_OUTPUT)]_drc.rpt -verbose 1
  set rerouted [lsort -unique [concat $rerouted $changed]]
}
if {$round == 3} {
  utl::error FLW 998 "The router still changes untouched nets after three rounds."
}

if {[check_antennas]} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/[file rootname $::env(ECO_OUTPUT)]_drc.rpt -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

set restored 0
dict for {name entry} $kept {
  lassign $entry copy path
  set net [$block findNet $name]
  if {$net ne "NULL" && [lsearch -exact -sorted $rerouted $name] < 0 && [$net getWire] ne "NULL" &&
      [wire_path [$net getWire]] eq $path} {
    $copy attach $net
    incr restored
  } else {
    odb::dbWire_destroy $copy
  }
}
utl::info FLW 989 "$restored of [dict size $kept] routed nets keep their wires as the first route left them."

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
utl::info FLW 995 [concat "$inserted delay cells on [dict size $wanted] outputs, [dict size $wanted_small]" \
  "outputs with small buffers and [dict size $wanted_pins] register pins; SRAM clock chains:" \
  "[llength $clock_removes] cells out, [llength $clock_inserts] in; [llength $clock_resizes] clock buffers resized."]
write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)

# Every driver must be extracted whole, as sign-off's parasitics check wants it. The extractor
# drops the routing's minimum-area patches from the database it reads, so it runs once the
# database is written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
set spef $::env(RESULTS_DIR)/[file rootname $::env(ECO_OUTPUT)].spef
write_spef $spef
read_spef $spef
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
file delete $spef
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  utl::error FLW 999 "No parasitic annotation report after the ECO."
}
if {$partial} {
  set listed [string range $annotation [string first "partially unannotated" $annotation] end]
  utl::error FLW 999 "$partial drivers are only partly extracted after the ECO:\
    [join [lrange [split $listed "\n"] 1 6] { }]"
}

