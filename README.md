# Conduit-DPS

Conduit-DPS is a dual-plane fabric selector for the line cards of a redundant SONET/SDH
cross-connect. It receives the same traffic from fabric planes A and B on eight 4-bit links at
70 MHz, checks the BIP-8 of every STS-1 slot on both planes, picks the clean plane of each slot at
frame boundaries, and sends four regenerated links to the card's framers. The chip is built in
IHP SG13G2 with a 140 MHz core clock, nine SRAM macros and about 25,000 placed cells inside a
pad-limited ring of 73 pads (2,160 um square), with full scan in four staggered shift groups and
memory BIST.

![Routed chip of release 1.0, with seal ring and fill](runs/img/layout.png)

## Release 1.0

Release 1.0 is commit b62df75. One `make signoff THREADS=8` in a fresh clone of that commit, the
release 1.0 run (`runs/release_1_0.rst`), rebuilt the chip from the RTL to a routed, filled and
sealed GDS, wrote the hand-off views (`make handoff`), ran `signoff run` and every check of the
project's own. The picture above is that run's GDS.

**The design is not signed off.** Sign-off ended `SIGNOFF OPEN`, with one open item: the routing
check's top-layer item, which counts the 61 signal ports, and these are the bond pads that the kit
draws on TopMetal2. That item is a fault of the command on a padded die (`signoff/pending`), and
`make check-top-layer` stands in for it and passes. Every other check of sign-off passed, DRC with
density, LVS, timing in all four modes at three corners and IR among them. `signoff run --release`
on the same database ended `SIGNOFF FAIL`, on the same top-layer item and on the record check,
which compared the run with the figures of the second pass. The RTL is frozen.

## Targets and results

Every figure comes from the release 1.0 run at commit b62df75 unless the table names another run.
The run records are in `runs/`.

| target | limit | measured | run |
|---|---|---|---|
| throughput, `bytes_per_cycle` of the workload | 1.0 | 1.0 | release 1.0 (sign-off bench) |
| setup, `func` and `bist`, slow corner, extracted | 0 ns | +0.622 ns on the `spi_miso` bound; +1.034 ns register to register (link 4 SRAM read) | release 1.0 |
| setup, `shift` and `capture`, slow corner | 0 ns | +7.344 and +15.857 ns | release 1.0 |
| hold, `func` and `bist`, slow and fast | 0 ns | +0.265 and +0.069 ns | release 1.0 |
| hold, `shift`, slow and fast | 0 ns | +0.247 and +0.017 ns; tester's output hold +0.149 ns (`irq`, fast) | release 1.0 |
| hold, `capture`, slow and fast | 0 ns | +0.247 and +0.017 ns; tester's output hold +0.398 ns (fast) | release 1.0 |
| slew, capacitance, fanout | the kit's limits | met at every corner | release 1.0 (sign-off `electrical`) |
| held nets (`test_mode`, `scan_en`, BIST and group enables) | the kit's limits | 979 nets within their limits at the three corners | release 1.0 (`make report-held-nets`) |
| core clock insertion from the pad | 3.5 ns | 2.63 ns (sign-off) | release 1.0 |
| skew per domain, over the sinks that exchange data | 0.6 ns | core 0.505 ns, rxa 0.356, rxb 0.482, out 0.164; core and `clk_out` leaves together 0.505 ns | release 1.0 (`make report-clocks`) |
| skew per shift group | 0.6 ns | 0.293, 0.310, 0.292 and 0.249 ns | release 1.0 (`make report-clocks`) |
| SRAM read clock lead, every read register | -0.56 to 1.68 ns | 0.128 to 0.425 ns | release 1.0 (`make report-clocks`) |
| port skew, clock pin slew | 0.5 ns, 150 ps | 0.19 ns, 113 ps | release 1.0 (sign-off `clocks`) |
| hold buffers | 8% of cell area | 4.51% (1,676 cells) | release 1.0 (`make report-hold`) |
| static drop, functional workload, per rail | 1.6% at its own power | VDD 0.414% (4.97 mV), VSS 0.283% at 93.9 mW (52.3 mW in the pads) | release 1.0 (sign-off `ir`) |
| static drop at 1.25 times the worse workload (functional) | 2% | VDD 0.518%, VSS 0.354% (scaled, and confirmed by a re-run of the shift IR script) | release 1.0 (`make ir-report`) |
| static drop, shift workload, per rail | 1.6% at its own power | VDD 0.146% (1.75 mV), VSS 0.123% (1.48 mV) at 18.9 mW in the core | release 1.0 (`make report-shift-ir`) |
| scan chains | 8, within 5% of the mean | 8 chains of 717 to 742 registers, within 1.8% of the mean; flush passes with 2 captures | release 1.0 (`make scan-flush`) |
| latency, buffer read to output register | 5 (positions 0, 2), 6 (positions 1, 3) | 5, 6, 5, 6 after every reset kind | release 1.0 (`make latency`) |
| memory BIST on the netlist, links active | all nine SRAMs | pass, fail when inverted, and a silent plane times out | release 1.0 (`make netlist-bist`) |
| test procedure followed by both netlist benches | every check | 146 checks passed | release 1.0 (`make procedure-check`) |
| router violations, DRC with fill and density, LVS | 0, clean, clean | 0, clean, clean | release 1.0 |
| signal routing layers | Metal1 to Metal5 | no signal or clock wire, via or patch above Metal5 outside the pads (171,716 segments) | release 1.0 (`make check-top-layer`) |
| pad sides and order | as the pad ring table | 73 pads on their sides, in order and at their slot offsets | release 1.0 (`make check-pins`) |
| gate-level bench, equivalence, crossings, antennas | pass | pass on the final netlist | release 1.0 |
| mutants | 85% and 70% | 96.7% and 95% (both survivors equivalent) | release 1.0 |
| coverage | 90% lines and branches | 99.7% and 98.9% | release 1.0 |
| bench time | 40 s | 24.9 s | release 1.0 (sign-off `rtl_simulation_s`) |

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

The release 1.0 run, `make signoff THREADS=8` in a fresh clone, took 125 minutes on a machine of 15
cores that ran other jobs of 4 to 6 threads beside it: 74 minutes for `make flow`, 1 minute for
`make handoff`, 43 minutes for `signoff run` and 8 minutes for `make checks`. The generated parts
of the documents are not written by `make signoff` itself. For release 1.0, `make ir-report`,
`make pinout-doc` and the procedure figures were run on the build of that run afterwards, and
their output is committed with the run's name and commit.

## RTL freeze

The RTL was frozen after the reset synchronizer fix found by the scan flush
(`runs/scan_reset_fix.rst`). The die outline that the pad ring at minimum pitch gives is
(0, 0) to (2,160, 2,160) um, 4,665,600 um2.

## Status

Release 1.0 is not signed off: the one open item of sign-off is the top-layer item of its routing
check, a fault of the command on a padded die, and it stands in `signoff/pending` with its reason.
Every check of the project's own passed on the release 1.0 database. The bench has no open item
(`tb/pending` is absent).

The nine bench runs take 85.8 billion instructions in sign-off's build, against 160.8 billion for
the bench of the second pass, and 24.9 s of CPU in the release 1.0 run against the 40 s budget in
`design.json` (run record *Bench time*). Both surviving mutants are equivalent, as the design
review argues under *Surviving mutants*.

Known weaknesses of release 1.0, each written down in its run record:

- Hold in `capture` and `shift` at the fast corner is +0.017 ns on one scan path, which no step of
  the flow repairs (`runs/release_1_0.rst`).
- The ECO stage found nothing to do in the release 1.0 run, so its routing was tried only on copies
  of earlier databases (`runs/closure.rst`).
- The hand-off SPEF carries the kit's nominal RC at every corner, where sign-off scales the
  capacitance by 0.88 and 1.12 (`runs/handoff_views.rst`).
