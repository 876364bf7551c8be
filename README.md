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
small misses that now stand in `signoff/pending` (spi_miso and irq 0.19 ns short of the tester's
hold at the fast corner in shift, and 1.03 ns slew against 1.0 on two BIST enable pins), and the
core clock skew of the project's own script counts the output clock divider, which sits on the
trunk root by design (`runs/second_pass.rst`). The RTL is frozen.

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
| skew per domain | 0.6 ns | core 1.77 ns from the divider on the trunk root to the latest sink, open; rxa 0.39, rxb 0.37, out 0.03 | release (`make report-clocks`) |
| skew per shift group | 0.6 ns | within 0.6 ns in every group | release (`make report-clocks`) |
| hold buffers | 8% of cell area | 4.30% (1,595 cells) | release database, corrected script |
| static drop, shift workload, per rail | 1.6% at its own power | VDD 0.40%, VSS 0.16% at 18.9 mW | release (`make report-shift-ir`) |
| static drop, functional workload, per rail | 1.6% at its own power | 0.41% (4.9 mV) at 94.0 mW | release (sign-off `ir`) |
| scan chains | 8, within 5% of the mean | 8 chains of 717 to 742 registers, 1.8%; flush passes | history depth and groups; release (`make scan-flush`) |
| latency, buffer read to output register | 5 (positions 0, 2), 6 (positions 1, 3) | 5, 6, 5, 6 after every reset kind | release (`make latency`, netlist) |
| memory BIST on the netlist, links active | all nine SRAMs | pass, and fail when inverted | release (`make netlist-bist`) |
| router violations | 0 | 0 | release |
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
| `tests/` | the project's own checks (scan flush, four-state reset, netlist BIST, latency), planted faults, check inputs |
| `flow/` | constraints by mode (`flow/sdc/`), the flow configuration and one Tcl script per job |
| `signoff/` | sign-off configuration, the specification's limits and the open items |
| `doc/` | specification (`plan.rst`), interface, design review, integration notes |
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
| `make handoff` | GDS, LEF, Liberty and SPEF per corner, netlist and SDC into `build/flow/handoff/` |
| `make checks` | the project's own checks on the latest database |
| `make signoff` | the whole rebuild from a clean checkout, hand-off views, `signoff run` and `make checks` |

`make handoff` writes its SPEF from the flow's one set of extraction rules at every corner, and
each Liberty view from a session with that corner's libraries alone.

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
