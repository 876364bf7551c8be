# Functional mode

# Core clock
create_clock -name clk_core -period 7.14 [get_ports clk_core]
set_clock_uncertainty -setup 0.2 [get_clocks clk_core]

# Output clock, named on the buffer after the divider register because the tree builder
# cannot start from a register output
create_generated_clock -name clk_out -source [get_ports clk_core] -divide_by 2 \
  [get_pins u_core.u_clocking.u_clk_out_source.u_buf/X]

# Forwarded output clock, the inverse of clk_out at the pad. Its path through the output mux,
# inverter and pad exists before the tree is built, so both clocks are propagated from the start.
create_generated_clock -name tx_clk -source [get_pins u_core.u_clocking.u_clk_out_source.u_buf/X] \
  -master_clock clk_out -divide_by 1 -invert [get_ports tx_clk]
set_propagated_clock [get_clocks {clk_out tx_clk}]
set_clock_uncertainty -setup 0.2 [get_clocks {clk_out tx_clk}]

# Receive clocks
create_clock -name rxa_clk -period 14.28 [get_ports rxa_clk]
create_clock -name rxb_clk -period 14.28 [get_ports rxb_clk]
set_clock_uncertainty -setup 0.4 [get_clocks {rxa_clk rxb_clk}]

set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test pins are tied low on the board in functional operation
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# BIST is off: the controller's enable register and the collar registers that copy it to
# the SRAM BIST_EN pins are held at 0
set bist_enable_registers [get_pins {u_core.*bist_enable*$_*/Q}]
set_case_analysis 0 $bist_enable_registers

# Board
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 10.0 [all_outputs]

# Plane A and plane B links, source-synchronous to their forwarded clocks
set_input_delay -clock rxa_clk -max 6.0 [get_ports rxa_link*]
set_input_delay -clock rxa_clk -min 2.0 [get_ports rxa_link*]
set_input_delay -clock rxb_clk -max 6.0 [get_ports rxb_link*]
set_input_delay -clock rxb_clk -min 2.0 [get_ports rxb_link*]

# Output links, source-synchronous to tx_clk
set_output_delay -clock tx_clk -max 5.0 [get_ports tx_link*]
set_output_delay -clock tx_clk -min -1.0 [get_ports tx_link*]

# Reset, frame pulse and SPI inputs are asynchronous and each enters a synchronizer.
# Bound the pad-to-first-stage path to one core cycle and drop its hold check. The bound leaves
# room for the delay cells that meet the tester's hold in shift, and a cycle of skew between
# them is well inside the SPI and frame pulse timing.
set async_inputs [get_ports {rst_n frame_pulse spi_sclk spi_cs_n spi_mosi}]
set_max_delay -ignore_clock_latency 7.14 -from $async_inputs
set_false_path -hold -from $async_inputs

# SPI data and the interrupt are sampled by a host that is slow against the core clock.
# Bound the register-to-pad path to two core cycles and drop the hold check. MISO then changes at
# most 7 core cycles after a rising SCLK edge, one cycle before the next rising edge at the fastest
# SCLK. The same path must hold for the tester's 4 ns after its test clock edge at the fast corner,
# and its cells are 2.9 times slower at the slow corner, so a bound below about 13.6 ns leaves no
# room for both.
set async_outputs [get_ports {spi_miso irq}]
set_max_delay 14.28 -to $async_outputs
set_false_path -hold -to $async_outputs

# The scan inputs share bit 0 of the link pads, so in functional use the first register of each
# chain sees a link bit on its SCD pin, which it ignores while scan_en is low. Most of those
# registers are in another clock domain. Bound the path to one receive clock period. Before
# scan insertion there is no such path.
set scan_inputs [get_ports {rxa_link0[0] rxa_link1[0] rxa_link2[0] rxa_link3[0] rxb_link0[0] rxb_link1[0] rxb_link2[0] rxb_link3[0]}]
set scan_data [get_pins -quiet */SCD]
if {[llength $scan_data]} {
  set_max_delay -ignore_clock_latency 14.28 -from $scan_inputs -to $scan_data
}

# The receive clocks are asynchronous to the core. Data crosses through the SRAMs, and control
# through two-flop synchronizers and held data behind a synchronized toggle. Bound each crossing
# path to one core cycle, which is less than the two cycles before the toggle is seen, and drop
# its hold check.
foreach receive_clock {rxa_clk rxb_clk} {
  set_max_delay -ignore_clock_latency 7.14 -from [get_clocks $receive_clock] -to [get_clocks clk_core]
  set_max_delay -ignore_clock_latency 7.14 -from [get_clocks clk_core] -to [get_clocks $receive_clock]
  set_false_path -hold -from [get_clocks $receive_clock] -to [get_clocks clk_core]
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks $receive_clock]
}
