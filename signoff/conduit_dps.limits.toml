# Conduit-DPS chip level: the specification's limits

kind = "block"
kit = "ihp-sg13g2"
cells = 60000                      # twice the planned 30,000, since synthesis settings alone move the count by half

[limits]
ir_drop_pct = 1.6                  # 2% per rail at 1.25 times the workload's power; static drop scales with current

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5; the top metals carry supply only

[decks]
density = true                     # the chip is filled

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# Clocks by mode

[[timing.clock]]
name = ["rxa_clk", "rxb_clk"]
modes = ["func", "bist"]
period_ns = 14.28
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["clk_out", "tx_clk"]
modes = ["func", "bist"]
period_ns = 14.28

[[timing.clock]]
name = ["clk_core"]
modes = ["func", "bist"]
period_ns = 7.14

[[timing.clock]]
name = ["clk_test"]
modes = ["shift"]
period_ns = 12.5

[[timing.clock]]
name = ["shift_clk0", "shift_clk1", "shift_clk2", "shift_clk3"]
modes = ["shift"]
period_ns = 50.0

[[timing.clock]]
name = ["clk_test"]
modes = ["capture"]
period_ns = 50.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.2]

# Ports by interface and mode

[[timing.port]]
name = ["rxa_link*", "rxb_link*"]
modes = ["func", "bist"]
input_ns = [2.0, 6.0]              # against the forwarded receive clock at its pin
against = "pin"

[[timing.port]]
name = ["*"]
modes = ["func", "bist"]
output_ns = [-1.0, 5.0]            # 5.0 ns setup and 1.0 ns hold at the receiver
against = "pin"

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_pct = [5, 20]                # tester timing against the test clock at the pin
output_pct = [-8, 40]
against = "pin"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10000                    # 10 pF board load on every output

# Throughput of the sustained workload: bytes on the four output links per core cycle, over whole frames

[[goal]]
figure = "bench_bytes_per_cycle"
min = 1.0

# Die outline, fixed at RTL freeze by the pad ring at minimum pitch: 2,160 um by 2,160 um

[[goal]]
figure = "die_area_um2"
max = 4665600
