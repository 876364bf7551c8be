# Conduit-DPS

Conduit-DPS is a dual-plane fabric selector for the line cards of a redundant SONET/SDH
cross-connect. It receives the same traffic from fabric planes A and B on eight 4-bit links at
70 MHz, checks the BIP-8 of every STS-1 slot on both planes, picks the clean plane of each slot at
frame boundaries, and sends four regenerated links to the card's framers. The chip is built in
IHP SG13G2 with a 140 MHz core clock, nine SRAM macros and about 26,000 placed cells inside a
pad-limited ring of 73 pads (2,160 um square), with full scan in four staggered shift groups and
memory BIST.

![Routed chip of release 1.4, with seal ring and fill](runs/img/layout.png)

## Release 1.4

Release 1.4 is commit 6a3846b. The release 1.4 run (`runs/release_1_4.rst`), `make signoff
RUN_NAME="release 1.4"` in a fresh clone on ten threads, rebuilt the chip from the RTL to a routed,
filled and sealed GDS, wrote the hand-off views, ran `signoff run`, every check of the project's
own and `make docs`, at that commit and without a stop. The picture above is that run's GDS.

Release 1.4 moves the core ring's VDD and VSS lines 5 um apart on both top metals, as the layout
rules ask beside TopMetal2 lines wider than 5 um over a run of more than 50 um (TM2.bR), and
sign-off's drc now runs a deck of the project's own for that rule. The RTL, the constraints and
every other flow script are those of release 1.3, and the bench has the reset run's IRQ_EN check
described under Status. Placement, clock tree, routing and the ECO edits came out as in release
1.3, and every figure of the table below is release 1.3's but for the bench time, a functional
drop 0.01 mV smaller on VSS and two fewer signal segments in the top-layer check.

**The design is not signed off.** Sign-off ended `SIGNOFF OPEN` with one open item, the routing
check's top-layer item, which counts the 61 signal ports, and these are the bond pads that the kit
draws on TopMetal2. That item is a fault of the command on a padded die (`signoff/pending`), and
`make check-top-layer` stands in for it and passes. Every other check of sign-off, the own
TopMetal2 deck included, and every check of the project's own passed. `signoff run --release` was
not run on this database.

Release 1.3 (commit 02744e2, `runs/release_1_3.rst`) is the previous release. Its commit is
unchanged, and it was not rebuilt for this release.

## Targets and results

Every figure comes from the release 1.4 run at commit 6a3846b unless the table names another run.
The run records are in `runs/`.

| target | limit | measured | run |
|---|---|---|---|
| throughput, `bytes_per_cycle` of the workload | 1.0 | 1.0 | release 1.4 (sign-off bench) |
| setup, `func` and `bist`, slow corner, extracted | 0 ns | +0.637 ns register to register (the read that the lock cycle issues); +0.517 ns on the `spi_miso` output | release 1.4 |
| setup, `shift` and `capture`, slow corner | 0 ns | +6.587 and +6.627 ns (capture: `scan_en` through the scan-out mux) | release 1.4 |
| hold, `func` and `bist`, slow and fast | 0 ns | +0.268 and +0.072 ns | release 1.4 |
| hold, `shift`, slow and fast | 0 ns | +0.268 and +0.072 ns; tester's output hold +0.241 ns (fast) | release 1.4 |
| hold, `capture`, slow and fast | 0 ns | +0.268 and +0.072 ns; tester's output hold +0.461 ns (fast) | release 1.4 |
| scan enable in capture, slow and fast | 0 ns; settled before the first strobe at 40 ns | setup +6.627 and +14.286 ns, hold +1.263 and +1.905 ns; scan-out pads settled 18.8 and 11.5 ns after the capture edge | release 1.4 (`make report-scan-enable`, sign-off parasitics) |
| scan enable tree | five levels for the kit's fanout of 8 | 961 buffers, five levels; insertion 1.741 to 2.470 ns (slow) and 0.697 to 1.027 ns (fast) from the pin | release 1.4 (`make report-scan-enable`) |
| spare cells | every island of the plan, tied, off chains and clocks | 280 spares in 20 islands, every input tied, every spare and tie `dont_touch` | release 1.4 (`make check-spares`) |
| slew, capacitance, fanout | the kit's limits | met at every corner | release 1.4 (sign-off `electrical`) |
| held nets (`test_mode`, `scan_en`, BIST and group enables) | the kit's limits, antenna diodes aside | 1,039 nets within their limits at the three corners | release 1.4 (`make report-held-nets`) |
| core clock insertion from the pad | 3.5 ns | 2.71 ns (sign-off, `shift_clk1`) | release 1.4 |
| skew per domain, over the sinks that exchange data | 0.6 ns | core 0.529 ns (0.531 ns with the `clk_out` leaves); rxa 0.298, rxb 0.330, out 0.147 | release 1.4 (`make report-clocks`) |
| skew per shift group | 0.6 ns | 0.380, 0.495, 0.367 and 0.317 ns | release 1.4 (`make report-clocks`) |
| SRAM read clock lead, every read register | -0.56 to 1.68 ns | 0.041 to 0.249 ns | release 1.4 (`make report-clocks`) |
| port skew, clock pin slew | 0.5 ns (1.5 ns in the test modes), 150 ps | 0.090 ns in `func`, 0.305 ns in `capture`; 96 ps | release 1.4 (sign-off `clocks`) |
| hold buffers | 8% of cell area | 4.94% (1,916 cells) | release 1.4 (`make report-hold`) |
| static drop, functional workload, per rail | 1.6% at its own power | VDD 0.340% (4.08 mV), VSS 0.312% (3.74 mV) at 94.1 mW (52.3 mW in the pads) | release 1.4 (sign-off `ir`) |
| static drop at 1.25 times the worse workload (functional) | 2% | VDD 0.425%, VSS 0.390% (scaled, and confirmed by a re-run of the shift IR script) | release 1.4 (`make docs`, IR what-if runs) |
| static drop, shift workload, per rail | 1.6% at its own power | VDD 0.149% (1.78 mV), VSS 0.139% (1.67 mV) at 19.2 mW in the core | release 1.4 (`make report-shift-ir`) |
| scan chains | 8, within 5% of the mean | 8 chains of 720 to 743 registers; flush passes with 2 captures and every `scan_en` change inside the capture timing | release 1.4 (`make scan-flush`) |
| latency, buffer read to output register | 5 (positions 0, 2), 6 (positions 1, 3) | 5, 6, 5, 6 after every reset kind | release 1.4 (`make latency`) |
| memory BIST on the netlist, links active | all nine SRAMs | pass, fail when inverted, and a silent plane times out | release 1.4 (`make netlist-bist`) |
| test procedure followed by both netlist benches | every check | 146 checks passed | release 1.4 (`make procedure-check`) |
| router violations, DRC with fill and density, LVS | 0, clean, clean | 0, clean (the kit's deck and the own TM2.bR deck), clean | release 1.4 |
| signal routing layers | Metal1 to Metal5 | no signal or clock wire, via or patch above Metal5 outside the pads (178,691 segments) | release 1.4 (`make check-top-layer`) |
| pad sides and order | as the pad ring table | 73 pads on their sides, in order and at their slot offsets | release 1.4 (`make check-pins`) |
| gate-level bench, equivalence, crossings, antennas | pass | pass on the final netlist, spares included | release 1.4 |
| mutants | 85% and 70% | 96.7% and 100% (the one survivor equivalent) | release 1.4 |
| coverage | 90% lines and branches | 99.75% and 98.9% | release 1.4 |
| bench time | 40 s | 25.2 s | release 1.4 (sign-off `rtl_simulation_s`) |

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `conduit_dps` (pad ring) over `dps_core` |
| `tb/` | self-checking top-level testbench, ten runs |
| `model/` | Python reference model and the generator of the workload vectors in `tests/cases/` |
| `tests/` | the project's own checks (scan flush, four-state reset, netlist BIST, latency, test procedure), planted faults, check inputs |
| `flow/` | constraints by mode (`flow/sdc/`), the flow configuration, the pad ring table and one script per job |
| `signoff/` | sign-off configuration, the specification's limits, the open items and the own drc deck (`rules/`) |
| `doc/` | specification (`plan.rst`), interface, test procedure, design review, integration notes, pinout (generated), the IR drop reports of both workloads (`ir_functional.rst`, `ir_shift.rst`, with generated tables in `doc/ir/` and drop maps in `doc/img/`) |
| `runs/` | run table, run records and pictures |

## Tools

The project needs the installed `signoff` command, which is its sign-off, as well as OpenROAD with
OpenROAD-flow-scripts, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and the IHP
SG13G2 kit in `$PDK_ROOT`. No file of the kit is copied into the repository.

## Commands

| command | what it does |
|---|---|
| `make test` | the CI test: lock, design, bench, coverage, mutants and planted-fault checks of `signoff`, the own TopMetal2 deck on its test layouts, the flow through global placement, `signoff --early` on the placed database, and the floorplan and scan check |
| `make synth`, `make place`, `make cts`, `make route`, `make final` | the flow by stage into `build/flow/` |
| `make flow` | synthesis to the final GDS with seal ring and fill |
| `make handoff` | GDS, LEF, netlist, Liberty and SPEF per corner, SDC per mode, pin list, scan chains and spare list into `build/flow/handoff/`, each read back by `make handoff-check`, with a manifest of checksums |
| `make checks` | the project's own checks on the latest database |
| `make deck-cases` | the own TopMetal2 deck of sign-off's drc on four small test layouts, one of which breaks TM2.bR (`DECK=...` runs another deck) |
| `make check-top-layer` | signal and clock wiring above Metal5 on the routed database (`ODB=...`) |
| `make check-spares` | the spare cells of the final database by island and kind, held to the spare plan (`ODB=...`, `SPARE_LIST=...`) |
| `make report-scan-enable` | the scan enable tree, its insertion and spread, the slack of its paths and the scan-out pads' settling time in capture mode at the slow and fast corners |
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

Sign-off's drc runs the kit's deck and one deck of the project's own,
`signoff/rules/topmetal2_wide_space.drc`, for the recommended rule TM2.bR: 5.0 um beside a
TopMetal2 line wider than 5.0 um over a parallel run of more than 50 um. The kit's deck draws the
rule with KLayout's default shielding, and on this machine it gives no marker for two plain 10 um
lines 4 um apart, so our deck checks with shielding off. Its markers are drc items
`own/topmetal2_wide_space/TM2.bR`. `make deck-cases` runs it on four test layouts, and the deck
with shielding on fails there.

Every pad's side, slot offset, function and test function stand once, in `flow/pad_ring.csv`. The
pad script places the ring from it, `make pin-list` takes the functions from it, and
`make check-pins` holds the pin list of the database to it.

The release 1.4 run took 94 minutes on ten threads of a 15-core machine: 25 from synthesis to the
fill stage, 30 for the ECO stage and the GDS, 6 for `make handoff`, 25 for `signoff run` and 8 for
`make checks` and `make docs` (`runs/release_1_4.rst`). `make docs` writes the procedure figures,
the pinout and the IR reports' tables and maps into `doc/` with the run's name (`RUN_NAME`) and
commit, and a release's record commits them; in this run they named 6a3846b.

## RTL freeze

The RTL was frozen after the reset synchronizer fix found by the scan flush
(`runs/scan_reset_fix.rst`), and opened once since, for the five defects of release 1.2
(`runs/defect_mends.rst`). The die outline that the pad ring at minimum pitch gives is
(0, 0) to (2,160, 2,160) um, 4,665,600 um2.

## Status

Release 1.4 is not signed off. The one open item of sign-off is the top-layer item of its routing
check, a fault of the command on a padded die, which stands in `signoff/pending` with its reason.
Every check of the project's own passed on the release 1.4 database. The bench has no open item
(`tb/pending` is absent).

The ten bench runs took 25.2 s of CPU in the release 1.4 run against the 40 s budget in
`design.json` (run record *Bench time*); `signoff run` runs its checks side by side, and
`make function-check` on eight threads gave 16.2 s for the same bench. The one surviving mutant
is equivalent, as the design review argues under *Surviving mutants*.

The bench's reset run (`test=resets`) enables every alarm onto `irq` before the chip reset,
checks that `irq` is high, and reads IRQ_EN back as 0 after the reset. A planted fault that leaves
IRQ_EN out of the chip reset (`tests/faults/irq_enable_no_reset.patch`) fails that run in the
sign-off `faults` check, which `make test` runs as well.

Known weaknesses of release 1.4, each written down in its run record:

- The latest core register is a selector `total` register at 2.661 ns that the tree step gave a
  leaf buffer of its own, 0.13 ns after the bulk of the core registers. With the skew bound it
  sets how early the SRAM read clocks may run, so six of them keep leads of 0.163 to 0.187 ns,
  under the ECO trim's 0.19 ns floor, and the least setup of an SRAM read path is +0.866 ns
  against +0.949 ns in release 1.2. Core skew has 0.07 ns to spare (`runs/release_1_3.rst`).
- Against release 1.2, four figures moved by 1 fs to 2 ps with the new clock edits: the tester's
  capture output hold (+0.463 to +0.461 ns), shift setup at the fast corner, the hold slack of
  every mode (+0.0717 ns, 1 fs less) and the functional drop at 1.25 times on VDD (0.424% to
  0.425%). Each stays far inside its limit.
- Functional setup at the output pins is smaller than in release 1.1: `spi_miso` +0.517 ns against
  +0.992 ns on `tx_link1[3]` before, and the worst register-to-register path, the read that the
  lock cycle issues for the new count, is +0.637 ns against +1.010 ns. Every figure is inside its
  limit, and the ECO stage's bound on small buffers keeps `irq` and `spi_miso` as they are.
- Capture mode times the scan-out path against a strobe 30 ns after the edge, 10 ns earlier than
  the tester's first strobe at 40 ns, so the path holds 6.6 ns of slack at the slow corner on the
  stricter figure.
- The spare islands follow the median of their units' registers, at least 40 um from the SRAMs
  before legalization. The aligner's per-link logic and the formatter's output registers still
  reach a few hundred um from their nearest island, and no check measures that distance (design
  review R21).
- CTS does not bound the fanout of its branching buffers. The flow splits any clock buffer over
  the kit's fanout of 8 after the tree is built (two in this run), which takes a copy of the
  buffer and not a balanced subtree; the balance step and the clock report then see the result.
- Hold in every mode at the fast corner is +0.072 ns, near the 0.05 ns that the ECO stage keeps
  on register pins. The placement estimate at the tree misjudges these cross-domain paths by up
  to 0.14 ns either way, so the last step rests on the ECO's extracted figures
  (`runs/closure.rst`).
- The skew that the tree step logs on the placement estimate is far from the routed figure
  (0.613 ns for `rxa_clk` at the tree, 0.298 ns routed), so only the ECO's bound and the clock
  report hold the limit.
- The own TM2.bR deck is the project's reading of a recommended rule of the layout rules, run with
  KLayout's shielding off. It is held only to the four test layouts of `make deck-cases` and to the
  floorplans with 4 and 5 um between the ring lines, and the kit's own TM2.bR item, which passes
  here, finds neither of the 4 um cases (`runs/release_1_4.rst`).
- The top-layer check counted 178,691 signal and clock segments against 178,693 in release 1.3,
  with the same via count and wire length in sign-off. Which two segments differ was not looked
  into.
