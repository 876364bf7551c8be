# Clock buffers over the kit's fanout of 8
#
# CTS cuts a gated tree's sinks into clusters of at most CTS_CLUSTER_SIZE within
# CTS_CLUSTER_DIAMETER, but it does not bound the fanout of the branching buffers above them. A
# slot clock of the selector whose 144 sinks were spread over many small clusters came out with
# two branching buffers of 16 loads each. Such a buffer's loads are cut by position into groups of
# at most 8, and each group after the first gets a copy of the buffer, driven from the same net, so
# the tree keeps its depth and each copy sees less load.

set block [ord::get_db_block]
set fanout_limit 8
set copies 0

foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set input NULL
  set output NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input $iterm
    } elseif {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  set net [$output getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match *antenna* [[[$iterm getInst] getMaster] getName]]} {
      lappend loads [list $iterm {*}[[$iterm getInst] getLocation]]
    }
  }
  set count [llength $loads]
  if {$count <= $fanout_limit} {
    continue
  }

  set groups [expr {($count + $fanout_limit - 1) / $fanout_limit}]
  set size [expr {($count + $groups - 1) / $groups}]
  set loads [lsort -integer -index 1 $loads]
  for {set group 1} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_copy$group"]
    set copy_net [odb::dbNet_create $block "[$net getName]_copy$group"]
    $copy_net setSigType CLOCK
    [$copy findITerm [[$input getMTerm] getName]] connect [$input getNet]
    [$copy findITerm [[$output getMTerm] getName]] connect $copy_net
    set x 0
    set y 0
    foreach member $members {
      lassign $member iterm member_x member_y
      $iterm disconnect
      $iterm connect $copy_net
      incr x $member_x
      incr y $member_y
    }
    $copy setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
    $copy setPlacementStatus PLACED
    incr copies
  }
  utl::info FLW 1040 "[$inst getName]: $count loads over $groups buffers."
}
utl::info FLW 1041 "$copies clock buffer copies for the fanout limit of $fanout_limit."

# Skew as the clock report reads it, without the OCV derate
source $::env(FLOW_SCRIPTS)/clock_skew.tcl
unset_timing_derate
estimate_parasitics -placement
report_skew "Clock fanout" {clk_core clk_out {clk_core clk_out} rxa_clk rxb_clk}
