# Repair scope for the flow's sessions with both corners loaded
#
# With both corners in one session, a forwarded clock takes the slow corner's latency up to its
# source at the fast corner too, and the link outputs then read 4 ns short of setup where
# single-corner sign-off finds them met. Hold reads short the same way once tx_clk has its delay
# cells, and a hold repair there put ten delay cells on each link output and broke its setup by
# 4.8 ns. Sign-off finds about 5.7 ns of hold on these outputs. Repair leaves both checks out, and
# they are put back before the stage writes its constraints.

proc narrow_repair {} {
  set_false_path -setup -to [get_ports tx_link*]
  set_false_path -hold -to [get_ports tx_link*]
}

proc restore_repair {} {
  unset_path_exceptions -setup -to [get_ports tx_link*]
  unset_path_exceptions -hold -to [get_ports tx_link*]
}
