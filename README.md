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

Release 1.0 is commit 7256b0d. One `make signoff THREADS=8 RUN_NAME="release 1.0 run"` in a fresh
clone of that commit, the release 1.0 run (`runs/release_1_0.rst`), rebuilt the chip from the RTL
to a routed, filled and sealed GDS, wrote the hand-off views (`make handoff`), ran `signoff run`,
every check of the project's own (`make checks`) and wrote the generated parts of the documents
(`make docs`). The picture above is that run's GDS. An earlier build at commit b62df75, first named
release 1.0, is now release candidate 1 (`runs/release_candidate_1.rst`).

**The design is not signed off.** Sign-off ended `SIGNOFF OPEN`, with one open item: the routing
check's top-layer item, which counts the 61 signal ports, and these are the bond pads that the kit
draws on TopMetal2. That item is a fault of the command on a padded die (`signoff/pending`), and
`make check-top-layer` stands in for it and passes. Every other check of sign-off passed, DRC with
density, LVS, timing in all four modes at three corners and IR among them. `signoff run --release`
on the same database ended `SIGNOFF FAIL` on that item alone, with the record check passed. The RTL
is frozen.

## Targets and results

Every figure comes from the release 1.0 run at commit 7256b0d unless the table names another run.
The run records are in `runs/`.

| target | limit | measured | run |
|---|---|---|---|
| throughput, `bytes_per_cycle` of the workload | 1.0 | 1.0 | release 1.0 (sign-off bench) |
| setup, `func` and `bist`, slow corner, extracted | 0 ns | +0.947 ns on the `tx_link1[3]` output (+0.960 `irq`, +0.976 `spi_miso` bounds); +0.982 ns register to register (link 2 SRAM read) | release 1.0 |
| setup, `shift` and `capture`, slow corner | 0 ns | +7.233 and +15.852 ns | release 1.0 |
| hold, `func` and `bist`, slow and fast | 0 ns | +0.290 and +0.070 ns | release 1.0 |
| hold, `shift`, slow and fast | 0 ns | +0.290 and +0.070 ns; tester's output hold +0.179 ns (`irq`, fast) | release 1.0 |
| hold, `capture`, slow and fast | 0 ns | +0.290 and +0.051 ns; tester's output hold +0.399 ns (fast) | release 1.0 |
| slew, capacitance, fanout | the kit's limits | met at every corner | release 1.0 (sign-off `electrical`) |
| held nets (`test_mode`, `scan_en`, BIST and group enables) | the kit's limits | 977 nets within their limits at the three corners | release 1.0 (`make report-held-nets`) |
| core clock insertion from the pad | 3.5 ns | 2.62 ns (sign-off) | release 1.0 |
| skew per domain, over the sinks that exchange data | 0.6 ns | core 0.500 ns, rxa 0.371, rxb 0.535, out 0.168; core and `clk_out` leaves together 0.500 ns | release 1.0 (`make report-clocks`) |
| skew per shift group | 0.6 ns | 0.301, 0.344, 0.301 and 0.262 ns | release 1.0 (`make report-clocks`) |
| SRAM read clock lead, every read register | -0.56 to 1.68 ns | 0.077 to 0.404 ns | release 1.0 (`make report-clocks`) |
| port skew, clock pin slew | 0.5 ns (1.5 ns in the test modes), 150 ps | 0.130 ns in `func`, 0.242 ns in `capture`; 112 ps | release 1.0 (sign-off `clocks`) |
| hold buffers | 8% of cell area | 4.83% (1,817 cells) | release 1.0 (`make report-hold`) |
| static drop, functional workload, per rail | 1.6% at its own power | VDD 0.339% (4.07 mV), VSS 0.308% (3.70 mV) at 93.8 mW (52.3 mW in the pads) | release 1.0 (sign-off `ir`) |
| static drop at 1.25 times the worse workload (functional) | 2% | VDD 0.424%, VSS 0.385% (scaled, and confirmed by a re-run of the shift IR script) | release 1.0 (`make docs`, IR what-if runs) |
| static drop, shift workload, per rail | 1.6% at its own power | VDD 0.144% (1.73 mV), VSS 0.135% (1.62 mV) at 18.9 mW in the core | release 1.0 (`make report-shift-ir`) |
| scan chains | 8, within 5% of the mean | 8 chains of 717 to 742 registers, within 1.8% of the mean; flush passes with 2 captures | release 1.0 (`make scan-flush`) |
| latency, buffer read to output register | 5 (positions 0, 2), 6 (positions 1, 3) | 5, 6, 5, 6 after every reset kind | release 1.0 (`make latency`) |
| memory BIST on the netlist, links active | all nine SRAMs | pass, fail when inverted, and a silent plane times out | release 1.0 (`make netlist-bist`) |
| test procedure followed by both netlist benches | every check | 146 checks passed | release 1.0 (`make procedure-check`) |
| router violations, DRC with fill and density, LVS | 0, clean, clean | 0, clean, clean | release 1.0 |
| signal routing layers | Metal1 to Metal5 | no signal or clock wire, via or patch above Metal5 outside the pads (172,206 segments) | release 1.0 (`make check-top-layer`) |
| pad sides and order | as the pad ring table | 73 pads on their sides, in order and at their slot offsets | release 1.0 (`make check-pins`) |
| gate-level bench, equivalence, crossings, antennas | pass | pass on the final netlist | release 1.0 |
| mutants | 85% and 70% | 96.7% and 95% (both survivors equivalent) | release 1.0 |
| coverage | 90% lines and branches | 99.7% and 98.9% | release 1.0 |
| bench time | 40 s | 20.2 s | release 1.0 (sign-off `rtl_simulation_s`) |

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
| `make ir-report IR_BUILD=... IR_RUN=... IR_COMMIT=...` | the what-if runs of the shift IR script on one build folder's final database (eight runs, four side by side, about 10 minutes), then the tables and drop maps of the two IR drop reports from that folder's sign-off output and those runs (`make ir-tables` writes the tables and maps alone) |
| `make docs RUN_NAME=...` | the generated parts of the documents from this build: the procedure figures, the pinout and both IR reports' tables and maps, each naming the run and the commit |
| `make signoff RUN_NAME=...` | the whole rebuild from a clean checkout, hand-off views, `signoff run`, `make checks` and `make docs` |

`make handoff` writes the Liberty view and the SPEF of each corner from a session with that
corner's libraries alone and every clock propagated, and the SDC of each mode from the final
database. The Liberty views model the functional mode only and leave out the board's driving
cells, and each SPEF carries sign-off's capacitance scale for its corner (Integration notes,
Hand-off views). On the release database the target took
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

The release 1.0 run, `make signoff THREADS=8` in a fresh clone, took 127 minutes on a machine of 15
cores that ran other jobs of 4 to 8 threads beside it for its first half hour: 83 minutes for
`make flow`, 1.5 minutes for `make handoff`, 30 minutes for `signoff run`, 9 minutes for
`make checks` and 3 minutes for `make docs`. `make docs` writes the procedure figures, the pinout
and the IR reports' tables and maps into `doc/` with the run's name (`RUN_NAME`) and commit; a
release's record commits them. In the release 1.0 run the documents' step named the commit
7256b0d-dirty, since the run had already written its record into the work tree; the committed
documents were written again from the same build by the same generators with the commit 7256b0d
(`runs/release_1_0.rst`). The Makefile now takes the commit once when `make` starts, and
`RUN_NAME` now names the run without the word run (`RUN_NAME="release 1.0"`), which the IR
report's generator adds itself.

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
the bench of the second pass, and 20.2 s of CPU in the release 1.0 run against the 40 s budget in
`design.json` (run record *Bench time*). Both surviving mutants are equivalent, as the design
review argues under *Surviving mutants*.

Known weaknesses of release 1.0, each written down in its run record:

- Hold in `capture` at the fast corner is +0.051 ns, just over the 0.05 ns that the ECO stage
  keeps on register pins. The placement estimate at the tree misjudges these cross-domain paths by
  up to 0.14 ns either way, so the last step rests on the ECO's extracted figures
  (`runs/closure.rst`).
- The release 1.0 run is the first in which the ECO stage changed the routed database (two delay
  cells). Its router reworked five untouched nets, three of them clock trunk nets, which the stage
  routed again and checked; sign-off then found every net extracted whole and no violation
  (`runs/release_1_0.rst`).
- The worst register-to-register setup path in `func` at the slow corner lost 52 ps against
  release candidate 1 (+0.982 ns against +1.034 ns), from a different placement of the same logic
  (`runs/closure.rst`).
- The `scan_en` net is buffered as a string of small buffers, about 5.5 ns from the pad at the fast
  corner, so the scan-out mux settles 36.1 ns after the capture edge at the slow corner, 3.9 ns
  before the tester's first strobe. That path is timed in neither test mode and is reported in the
  test procedure (Capture).
