# Pad ring at minimum pitch: 19 slots of 80 um on each side between 180 um corners

set corner_size 180
set ring_offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]
set first_slot [expr {$ring_offset + $corner_size}]

# Supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

make_fake_io_site -name IOLibSite -width 1 -height $corner_size
make_fake_io_site -name IOLibCSite -width $corner_size -height $corner_size
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset $ring_offset

# The pad cell on a port, or a supply pad by its instance name
proc pad_cell {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 901 "No port or pad instance $name."
    }
    return $name
  }
  foreach iterm [[$port getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      return [[$iterm getInst] getName]
    }
  }
  utl::error FLW 902 "Port $name reaches no pad cell."
}

# Every pad's side and its offset from the first slot of that side come from the pad ring table.
# West, north and east hold 19 abutting pads, bottom to top or left to right. On the south side
# the core clock takes the corner slot, and each IOVDD pad stands 10 um clear of its neighbours,
# because it breaks the cut rules of most of them at abutment.
set table [open $::env(PAD_RING)]
gets $table
while {[gets $table line] >= 0} {
  lassign [split $line ,] name side offset
  place_pad -row IO_[string toupper $side] -location [expr {$first_slot + $offset}] [pad_cell $name]
}
close $table

place_corners sg13g2_Corner

set io_fillers [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}

connect_by_abutment

place_bondpad -bond $::env(IO_BONDPAD_NAME) *u_pad_* \
  -offset [list 5.0 [expr {-1.0 * $::env(IO_BONDPAD_SIZE)}]]

remove_io_rows
