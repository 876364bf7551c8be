# Scan shift mode

# Test clock on the core clock pad
create_clock -name clk_test -period 12.5 [get_ports clk_core]

# Shift group clocks on the four group gates. The phase counter opens one gate per test clock
# cycle, so each group sees every fourth edge and the groups rise 12.5 ns apart.
for {set group 0} {$group < 4} {incr group} {
  create_generated_clock -name shift_clk$group -source [get_ports clk_core] -master_clock clk_test \
    -edges [list [expr {2 * $group + 1}] [expr {2 * $group + 2}] [expr {2 * $group + 9}]] \
    [get_pins "u_core.u_clocking.g_group\[$group\].u_group_gate.u_gate/GCLK"]
}

# Forwarded clock pad, driven from group 2 through the output clock mux and inverter
create_generated_clock -name tx_clk -master_clock shift_clk2 -divide_by 1 -invert \
  -source [get_pins {u_core.u_clocking.g_group[2].u_group_gate.u_gate/GCLK}] [get_ports tx_clk]

set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The tester holds test mode and scan enable high and the reset inactive while it shifts
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports rst_n]

# Board
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 10.0 [all_outputs]

# Scan inputs and outputs, two chains per group, against their group clock.
# Chain k enters on bit 0 of rxa_link k (k < 4) or rxb_link k-4, and leaves on bit k/4 of tx_link k%4.
set scan_inputs {
  {rxa_link0[0] rxa_link1[0]}
  {rxa_link2[0] rxa_link3[0]}
  {rxb_link0[0] rxb_link1[0]}
  {rxb_link2[0] rxb_link3[0]}
}
set scan_outputs {
  {tx_link0[0] tx_link1[0]}
  {tx_link2[0] tx_link3[0]}
  {tx_link0[1] tx_link1[1]}
  {tx_link2[1] tx_link3[1]}
}
for {set group 0} {$group < 4} {incr group} {
  set inputs [get_ports [lindex $scan_inputs $group]]
  set outputs [get_ports [lindex $scan_outputs $group]]
  set_input_delay -clock shift_clk$group -max 10.0 $inputs
  set_input_delay -clock shift_clk$group -min 2.5 $inputs
  set_output_delay -clock shift_clk$group -max 20.0 $outputs
  set_output_delay -clock shift_clk$group -min -4.0 $outputs
}

# The links that carry no scan data are captured by the receivers alone, plane A in group 0 and
# plane B in group 1, so the tester drives them in that group's cycle as it does the scan inputs
set link_inputs {}
for {set group 0} {$group < 2} {incr group} {
  set plane [lindex {rxa rxb} $group]
  set inputs {}
  foreach port [get_ports ${plane}_link*] {
    if {[get_full_name $port] ni [join $scan_inputs]} {
      lappend inputs $port
    }
  }
  set_input_delay -clock shift_clk$group -max 10.0 $inputs
  set_input_delay -clock shift_clk$group -min 2.5 $inputs
  lappend link_inputs {*}[lmap port $inputs {get_full_name $port}]
}

# Every other output changes only on the edge of one group, so the tester strobes it in that
# group's cycle too. The SPI slave shifts in group 0, the registers in group 1 and the output
# link registers in group 2.
set group_outputs {
  {spi_miso}
  {irq}
  {tx_link0[2] tx_link0[3] tx_link1[2] tx_link1[3] tx_link2[2] tx_link2[3] tx_link3[2] tx_link3[3]}
}
for {set group 0} {$group < 3} {incr group} {
  set outputs [get_ports [lindex $group_outputs $group]]
  set_output_delay -clock shift_clk$group -max 20.0 $outputs
  set_output_delay -clock shift_clk$group -min -4.0 $outputs
}

# Every other input against the test clock
set held_inputs {clk_core test_mode scan_en rst_n}
set other_inputs {}
foreach port [get_ports -filter "direction == input" *] {
  set name [get_full_name $port]
  if {$name ni $held_inputs && $name ni [join $scan_inputs] && $name ni $link_inputs} {
    lappend other_inputs $port
  }
}
set_input_delay -clock clk_test -max 2.5 $other_inputs
set_input_delay -clock clk_test -min 0.625 $other_inputs
