# Scan capture mode

# Test clock on the core clock pad, with every group gate open
create_clock -name clk_test -period 50.0 [get_ports clk_core]

# Forwarded clock pad, driven from the test clock through the output clock mux and inverter
create_generated_clock -name tx_clk -source [get_ports clk_core] -master_clock clk_test -divide_by 1 -invert \
  [get_ports tx_clk]

set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The tester holds test mode high through the capture cycle
set_case_analysis 1 [get_ports test_mode]

# Board
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 10.0 [all_outputs]

# Tester timing on every other pin. The reset reaches the flip-flops through the synchronizer
# bypass, so it is timed here like any other input. Scan enable falls 6.25 ns after the last shift
# edge and rises 6.25 ns after the capture edge, one capture period before the next edge in both
# cases, so it is timed here too: to every scan enable pin, to the group gates, and through the
# scan-out muxes to the tx_link pads. The flip-flops' scan inputs are then timed in this mode as
# well as their data inputs.
set held_inputs {clk_core test_mode}
set inputs {}
foreach port [get_ports -filter "direction == input" *] {
  if {[get_full_name $port] ni $held_inputs} {
    lappend inputs $port
  }
}
set_input_delay -clock clk_test -max 10.0 $inputs
set_input_delay -clock clk_test -min 2.5 $inputs
set outputs [get_ports -filter "direction == output" {spi_miso irq tx_link*}]
set_output_delay -clock clk_test -max 20.0 $outputs
set_output_delay -clock clk_test -min -4.0 $outputs
