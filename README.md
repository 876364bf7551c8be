# Conduit-DPS

Conduit-DPS is a dual-plane fabric selector for the line cards of a redundant SONET/SDH
cross-connect. It receives the same traffic from fabric planes A and B on eight 4-bit links at
70 MHz, checks the BIP-8 of every STS-1 slot on both planes, picks the clean plane of each slot at
frame boundaries, and sends four regenerated links to the card's framers. The chip is built in
IHP SG13G2 with a 140 MHz core clock, nine SRAM macros and about 25,000 placed cells inside a
pad-limited ring of 73 pads (2,160 um square), with full scan in four staggered shift groups and
memory BIST.

![Routed chip with seal ring](runs/img/layout.png)

**The design is not signed off.** The release run of the second pass rebuilt the chip from a clean
checkout to a routed, filled and sealed GDS with `make signoff`. Sign-off's DRC (with density),
LVS, antenna, IR, crossings, equivalence and gate-level checks are clean. Sign-off failed on two
small misses, spi_miso and irq 0.19 ns short of the tester's hold at the fast corner in shift and
1.03 ns slew against 1.0 on two BIST enable pins, which now stand in `signoff/pending`
(`runs/second_pass.rst`). The project's clock report finds the core and `clk_out` leaves 0.622 ns
apart against 0.6 (`runs/clock_report.rst`). The RTL is frozen.

## Targets and results

All figures come from the run named beside them; the run records are in `runs/`. "Release" is
the `make signoff` run of the second pass.

| target | limit | measured | run |
|---|---|---|---|
| throughput, `bytes_per_cycle` of the workload | 1.0 | 1.0 | release (sign-off bench) |
| setup, every mode, slow corner, extracted | 0 ns | +0.118 ns (`func`, irq pin), +7.29 (`shift`), +16.05 (`capture`) | release |
| hold, `func` and `bist`, slow and fast | 0 ns | +0.191 and +0.038 ns | release |
| hold, `capture`, slow and fast | 0 ns | +0.163 and +0.021 ns | release |
| hold, `shift`, slow and fast | 0 ns | +0.191 ns; -0.193 ns at the fast corner on spi_miso and irq, open | release |
| slew, capacitance, fanout | the kit's limits | 1.03 ns against 1.0 on two BIST enable pins, open | release |
| core clock insertion from the pad | 3.5 ns | 2.62 ns (sign-off), 2.41 ns (own script, latest sink) | release |
| skew per domain, over the sinks that exchange data | 0.6 ns | core 0.45 ns, rxa 0.39, rxb 0.37, out 0.03; core and `clk_out` leaves together 0.62 ns, open | release database, `runs/clock_report.rst` |
| skew per shift group | 0.6 ns | within 0.6 ns in every group | release (`make report-clocks`) |
| clock-generating registers, data input slack | 0 ns | divider +2.29 / +2.79 ns (slow setup / hold), +5.12 / +1.09 (fast); phase counter +0.36 and more | release database, `runs/clock_report.rst` |
| SRAM read clock lead, every read register | -0.56 to 1.68 ns | 0.00 to 0.42 ns | release database, `runs/clock_report.rst` |
| hold buffers | 8% of cell area | 4.30% (1,595 cells) | release database, corrected script |
| static drop, functional workload, per rail | 1.6% at its own power | VDD 0.41% (4.88 mV), VSS 0.28% (3.37 mV) at 41.7 mW in the core (94.0 mW with the pads) | release (sign-off `ir`) |
| static drop, shift workload, per rail | 1.6% at its own power | VDD 0.15% (1.85 mV), VSS 0.13% (1.50 mV) at 18.9 mW in the core | release database, shift IR script at 4c0538f (`make ir-runs`) |
| static drop at 1.25 times the worse workload (functional) | 2% | VDD 0.51%, VSS 0.35% | release, scaled, and re-run by the shift IR script at 4c0538f |
| scan chains | 8, within 5% of the mean | 8 chains of 717 to 742 registers, 1.8%; flush passes | history depth and groups; release (`make scan-flush`) |
| latency, buffer read to output register | 5 (positions 0, 2), 6 (positions 1, 3) | 5, 6, 5, 6 after every reset kind | release (`make latency`, netlist) |
| memory BIST on the netlist, links active | all nine SRAMs | pass, and fail when inverted | release (`make netlist-bist`) |
| router violations | 0 | 0 | release |
| signal routing layers | Metal1 to Metal5 | no signal or clock wire, via or patch above Metal5 outside the pads (171,316 segments and 189,191 vias read) | release database, 91400fb (`make check-top-layer`) |
| pad sides and order | as the pad script places them | 73 pads on their sides, in order and at their slot offsets | release database, 91400fb (`make check-pins`) |
| DRC with fill and density, LVS | clean | clean | release |
| gate-level bench, equivalence, crossings, antennas | pass | pass on the final netlist | release |
| mutants | 85% and 70% | 96.7% and 95% | release |
| coverage | 90% lines and branches | 99.7% and 98.9% | release |

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `conduit_dps` (pad ring) over `dps_core` |
| `tb/` | self-checking top-level testbench, nine runs |
| `model/` | Python reference model and the generator of the workload vectors in `tests/cases/` |
| `tests/` | the project's own checks (scan flush, four-state reset, netlist BIST, latency, test procedure), planted faults, check inputs |
| `flow/` | constraints by mode (`flow/sdc/`), the flow configuration, the pad ring table and one script per job |
| `signoff/` | sign-off configuration, the specification's limits and the open items |
| `doc/` | specification (`plan.rst`), interface, test procedure, design review, integration notes, pinout (generated), the IR drop reports of both workloads (`ir_functional.rst`, `ir_shift.rst`, with generated tables in `doc/ir/` and drop maps in `doc/img/`) |
| `runs/` | run table, run records and pictures |

## Tools

The project needs the installed `signoff` command, which is its sign-off, as well as OpenROAD with
OpenROAD-flow-scripts, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and the IHP
SG13G2 kit in `$PDK_ROOT`. No file of the kit is copied into the repository.

## Commands

| command | what it does |
|---|---|
| `make test` | the CI test: lock, design, bench, coverage and mutants checks of `signoff`, the flow through global placement, `signoff --early` on the placed database, and the floorplan and scan check |
| `make synth`, `make place`, `make cts`, `make route`, `make final` | the flow by stage into `build/flow/` |
| `make flow` | synthesis to the final GDS with seal ring and fill |
| `make handoff` | GDS, LEF, netlist, Liberty and SPEF per corner, SDC per mode, pin list and scan chains into `build/flow/handoff/`, each read back by `make handoff-check`, with a manifest of checksums |
| `make checks` | the project's own checks on the latest database |
| `make check-top-layer` | signal and clock wiring above Metal5 on the routed database (`ODB=...`) |
| `make pin-list` | the pin list of the final database into `PIN_LIST` (default `build/flow/handoff/conduit_dps.pins.csv`) |
| `make check-pins` | the pin list against the pad ring table |
| `make pinout-doc PINOUT_RUN=...` | the pinout document from the pin list, naming the run and commit of the database |
| `make scan-chains` | the scan chain description of the final database into `build/flow/handoff/` |
| `make procedure-check` | the scan flush and netlist BIST against the test procedure |
| `make procedure-figures FIGURES_RUN=...` | the chain table and BIST run times of the test procedure from one named run |
| `make ir-report IR_BUILD=... IR_RUN=... IR_COMMIT=...` | the what-if runs of the shift IR script on one build folder's final database (about 30 minutes), then the tables and drop maps of the two IR drop reports from that folder's sign-off output and those runs (`make ir-tables` writes the tables and maps alone) |
| `make signoff` | the whole rebuild from a clean checkout, hand-off views, `signoff run` and `make checks` |

`make handoff` writes the Liberty view and the SPEF of each corner from a session with that
corner's libraries alone and every clock propagated, and the SDC of each mode from the final
database. The Liberty views model the functional mode only, and the SPEF carries the kit's nominal
RC at every corner (Integration notes, Hand-off views). On the release database the target took
80 s on two threads with the hand-off check (commit 4981196, run record "Hand-off views of the
release database").

`make check-top-layer` stands in for the routing check's `top_layer` item of `signoff`. The
command counts ports against the top signal layer, and the 61 signal ports of this padded die are
its bond pads, which the kit draws on TopMetal2, so the item fails on any pad ring. Our check reads
every signal and clock net of the routed database and fails on a wire, via, router patch or special
wire above Metal5 that lies outside a pad cell or its bond pad, and on a database without routed
signal wiring. The open item stands in `signoff/pending` with the command's own line.

Every pad's side, slot offset, function and test function stand once, in `flow/pad_ring.csv`. The
pad script places the ring from it, `make pin-list` takes the functions from it, and
`make check-pins` holds the pin list of the database to it.

The release run, `make signoff THREADS=8` in a clean clone, took 132 minutes on a machine
of 15 cores that ran other jobs beside it: 83 minutes for `make flow` (46 of them in detailed
routing with its antenna rounds), 1 minute for `make handoff`, 40 minutes for `signoff run`
and 8 minutes for `make checks`. It ended with an error status, since sign-off failed.

## RTL freeze

The RTL was frozen after the reset synchronizer fix found by the scan flush
(`runs/scan_reset_fix.rst`). The die outline that the pad ring at minimum pitch gives is
(0, 0) to (2,160, 2,160) um, 4,665,600 um2.

## Status

Every open item stands in `signoff/pending` with its figure and cause. The bench has no open item
(`tb/pending` is absent).

The nine bench runs take 85.8 billion instructions in sign-off's build, against 160.8 billion for
the release bench. Three runs at commit 25abc06 measured 17 to 24 s of CPU against the 40 s budget
in `design.json`, where the release run's bench took 40.5 s (run record *Bench time*). Both
surviving mutants are equivalent, as the design review argues under *Surviving mutants*.
