include = "signoff/conduit_dps.limits.toml"
design = "design.json"
patience = 3

[vars]
flow = "build/flow"

[files]
synth = "$flow/results/1_2_yosys.v"
odb = "$flow/results/6_final.odb"
gds = "$flow/results/6_final.gds"

# The kit's recommended space beside wide TopMetal2 lines, which the main rules leave out
[decks]
own = ["signoff/rules/topmetal2_wide_space.drc"]

# The pad cells' timing views at each locked corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/sdc/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/sdc/bist.sdc"]

# Scan flip-flops are swapped in after the floorplan and stitched after global placement. Their
# scan enable comes from the scan_en pad, which is low in functional use.
[[inserted]]
hold = { scan_en = 0 }
stage = "layout"
reason = "scan flip-flops replace the plain ones after the floorplan and are stitched by placement"

[power]
mode = "func"
workload = "test=workload"
# Frames 3 to 6 of the workload, after lock and with every slot changing plane each frame
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Output pads drive the 10 pF board load, which their Liberty tables cover but their max_capacitance does not
[[timing.macro_pin]]
name = ["u_pad_tx_clk/pad", "*u_pad_tx_link*/pad", "u_pad_spi_miso/pad", "u_pad_irq/pad"]
reason = "the output pads' max_capacitance of the Liberty lies below the 10 pF board load that their delay tables reach"

# The output clock divider sits on the trunk root, so that clk_out reaches the output registers
# together with the core leaves. It is a port register of the output links and leads the others.
[[timing.offset]]
name = ["u_core.u_clocking.divider_q*"]
reason = "the output clock divider is clocked from the trunk root, about 1.6 ns ahead of the leaves, so that the clk_out tree below it ends with the core tree"

# Clock-domain crossings

[[crossing]]
scheme = "synchroniser"
from = ["spi_sclk", "spi_cs_n", "spi_mosi", "frame_pulse"]
reason = "asynchronous pins, each oversampled by the core clock through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.g_link[*].u_buffer.write_gray", "u_core.g_link[*].u_buffer.write_address", "u_core.g_link[*].u_buffer.frame_start_toggle", "u_core.g_link[*].u_rx_link.in_sync", "u_core.g_link[*].u_rx_link.stop_ack", "u_core.u_mbist.stop_request_*"]
reason = "receive-side control into the core and the BIST stop request back: the Gray write pointer (whose top bit synthesis shares with the binary address), the frame-start toggle, the sync state and the stop handshake, each bit through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.g_link[*].u_buffer.frame_start_held"]
to = ["u_core.g_link[*].u_buffer.frame_start_address"]
reason = "the frame-start address is held in the write domain and loaded into the core domain on a change of the synchronized frame-start toggle"

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_core.u_registers.soft_reset"]
modes = ["func", "bist"]
reason = "the chip reset and the per-domain soft resets reach each domain through its reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["capture"]
reason = "in the test modes the reset synchronizers are bypassed, and rst_n, timed against clk_test by the tester, drives the resets directly"

[[crossing]]
scheme = "other"
from = ["rxa_link*", "rxb_link*"]
to = ["u_core.g_link[*].u_rx_link.nibble_q"]
reason = "the links are synchronous to their forwarded clocks and timed against them; bit 0 of each is also a scan input, and its bounded path to the scan flip-flops makes the bus read as asynchronous"

# A design that skips one buffer read must lower bytes_per_cycle and fail the workload
[[fault]]
patch = "tests/faults/skip_one_read.patch"
fails = "bench"

# A chip reset that leaves IRQ_EN as written must fail the bench's reset run
[[fault]]
patch = "tests/faults/irq_enable_no_reset.patch"
fails = "bench"
