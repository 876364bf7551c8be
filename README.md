# Conduit-DPS

Conduit-DPS is a dual-plane fabric selector for the line cards of a redundant SONET/SDH
cross-connect. It receives the same traffic from fabric planes A and B on eight 4-bit links at
70 MHz, checks the BIP-8 of every STS-1 slot on both planes, picks the clean plane of each slot at
frame boundaries, and sends four regenerated links to the card's framers. The chip is built in
IHP SG13G2 with a 140 MHz core clock, nine SRAM macros and about 26,000 placed cells inside a
pad-limited ring of 73 pads (2,160 um square), with full scan in four staggered shift groups and
memory BIST.

![Routed chip of release 1.1, with seal ring and fill](runs/img/layout.png)

## Release 1.1

Release 1.1 is commit e5bd28c. One `make signoff THREADS=8 RUN_NAME="release 1.1"` in a fresh
clone of that commit, the release 1.1 run (`runs/release_1_1.rst`), rebuilt the chip from the RTL
to a routed, filled and sealed GDS, wrote the hand-off views, ran `signoff run`, every check of the
project's own and `make docs`. The picture above is that run's GDS. It adds two things to release
1.0, in the constraints and the flow alone (the RTL is frozen):

- The scan enable is built after global placement as a buffer tree from its pad (959 buffers, five
  levels, 1.7 to 2.6 ns to every scan enable pin at the slow corner), where slew repair had left a
  string some 60 buffers deep, and capture mode times it from its pin to every scan enable pin and
  through the scan-out muxes to the scan-out pads. The specification derives its timing from the
  test procedure (Test, scan enable), and the scan flush checks that the tester's sequence keeps it.
- 280 spare cells in 20 islands beside the units, inputs tied, outputs open, `dont_touch`, for
  metal-only changes (specification, Floorplan, spare cells). `make check-spares` lists them and
  the list goes with the hand-off views.
- The ECO stage on the routed database first trims the clock: it brings each SRAM read-clock lead
  within 0.19 to 0.40 ns and makes the output clock tree's leaf buffers the smallest clock buffer,
  and then scans hold on the trimmed database, with 0.18 ns kept on the tester's output hold where
  functional setup allows (specification, Clocks, clock trim on the routed database). This keeps
  every margin of release 1.0 but two, which the known weaknesses give.

**The design is not signed off.** Sign-off ended `SIGNOFF OPEN` with one open item, the routing
check's top-layer item, which counts the 61 signal ports, and these are the bond pads that the kit
draws on TopMetal2. That item is a fault of the command on a padded die (`signoff/pending`), and
`make check-top-layer` stands in for it and passes. Every other check of sign-off passed.
`signoff run --release` on the same database ended `SIGNOFF FAIL` on that item alone, with the
record check passed. Every check of the project's own passed in the release run.

The first release 1.1 run, at commit b1fac06 (`runs/release_1_1_first_run.rst`), did not keep four
margins of release 1.0; the clock trim above was judged on its database
(`runs/margin_trim_trial.rst`) before this run.

Release 1.0 (commit 7256b0d, `runs/release_1_0.rst`) is the previous release. Its commit is
unchanged, and its record gives the `make signoff` run that built it; it was not rebuilt for this
release.

## Targets and results

Every figure comes from the release 1.1 run at commit e5bd28c unless the table names another run.
The run records are in `runs/`.

| target | limit | measured | run |
|---|---|---|---|
| throughput, `bytes_per_cycle` of the workload | 1.0 | 1.0 | release 1.1 (sign-off bench) |
| setup, `func` and `bist`, slow corner, extracted | 0 ns | +1.010 ns register to register (link 4 SRAM read); +0.992 ns on the `tx_link1[3]` output and more on the `irq` and `spi_miso` bounds | release 1.1 |
| setup, `shift` and `capture`, slow corner | 0 ns | +7.288 and +5.808 ns (capture: `scan_en` through the scan-out mux) | release 1.1 |
| hold, `func` and `bist`, slow and fast | 0 ns | +0.289 and +0.071 ns | release 1.1 |
| hold, `shift`, slow and fast | 0 ns | +0.289 and +0.071 ns; tester's output hold +0.178 ns (`irq`, fast) | release 1.1 |
| hold, `capture`, slow and fast | 0 ns | +0.276 and +0.061 ns; tester's output hold +0.406 ns (fast) | release 1.1 |
| scan enable in capture, slow and fast | 0 ns; settled before the first strobe at 40 ns | setup +5.808 and +13.968 ns, hold +1.523 and +1.939 ns; scan-out pads settled 19.6 and 11.8 ns after the capture edge | release 1.1 (`make report-scan-enable`, sign-off parasitics) |
| scan enable tree | five levels for the kit's fanout of 8 | 959 buffers, five levels; insertion 1.713 to 2.590 ns (slow) and 0.692 to 1.010 ns (fast) from the pin | release 1.1 (`make report-scan-enable`) |
| spare cells | every island of the plan, tied, off chains and clocks | 280 spares in 20 islands, every input tied, every spare and tie `dont_touch` | release 1.1 (`make check-spares`) |
| slew, capacitance, fanout | the kit's limits | met at every corner | release 1.1 (sign-off `electrical`) |
| held nets (`test_mode`, `scan_en`, BIST and group enables) | the kit's limits, antenna diodes aside | 1,035 nets within their limits at the three corners | release 1.1 (`make report-held-nets`) |
| core clock insertion from the pad | 3.5 ns | 2.67 ns (sign-off; 2.62 in release 1.0) | release 1.1 |
| skew per domain, over the sinks that exchange data | 0.6 ns | core 0.477 ns, rxa 0.347, rxb 0.525, out 0.149; core and `clk_out` leaves together 0.477 ns | release 1.1 (`make report-clocks`) |
| skew per shift group | 0.6 ns | 0.274, 0.339, 0.269 and 0.254 ns | release 1.1 (`make report-clocks`) |
| SRAM read clock lead, every read register | -0.56 to 1.68 ns | 0.124 to 0.377 ns | release 1.1 (`make report-clocks`) |
| port skew, clock pin slew | 0.5 ns (1.5 ns in the test modes), 150 ps | 0.113 ns in `func`, 0.271 ns in `capture`; 104 ps | release 1.1 (sign-off `clocks`) |
| hold buffers | 8% of cell area | 4.77% (1,824 cells) | release 1.1 (`make report-hold`) |
| static drop, functional workload, per rail | 1.6% at its own power | VDD 0.342% (4.11 mV), VSS 0.304% (3.65 mV) at 93.9 mW (52.3 mW in the pads) | release 1.1 (sign-off `ir`) |
| static drop at 1.25 times the worse workload (functional) | 2% | VDD 0.428%, VSS 0.380% (scaled, and confirmed by a re-run of the shift IR script) | release 1.1 (`make docs`, IR what-if runs) |
| static drop, shift workload, per rail | 1.6% at its own power | VDD 0.145% (1.74 mV), VSS 0.135% (1.62 mV) at 18.9 mW in the core | release 1.1 (`make report-shift-ir`) |
| scan chains | 8, within 5% of the mean | 8 chains of 717 to 742 registers, within 1.8% of the mean; flush passes with 2 captures and every `scan_en` change inside the capture timing | release 1.1 (`make scan-flush`) |
| latency, buffer read to output register | 5 (positions 0, 2), 6 (positions 1, 3) | 5, 6, 5, 6 after every reset kind | release 1.1 (`make latency`) |
| memory BIST on the netlist, links active | all nine SRAMs | pass, fail when inverted, and a silent plane times out | release 1.1 (`make netlist-bist`) |
| test procedure followed by both netlist benches | every check | 146 checks passed | release 1.1 (`make procedure-check`) |
| router violations, DRC with fill and density, LVS | 0, clean, clean | 0, clean, clean | release 1.1 |
| signal routing layers | Metal1 to Metal5 | no signal or clock wire, via or patch above Metal5 outside the pads (175,178 segments) | release 1.1 (`make check-top-layer`) |
| pad sides and order | as the pad ring table | 73 pads on their sides, in order and at their slot offsets | release 1.1 (`make check-pins`) |
| gate-level bench, equivalence, crossings, antennas | pass | pass on the final netlist, spares included | release 1.1 |
| mutants | 85% and 70% | 96.7% and 95% (both survivors equivalent) | release 1.1 |
| coverage | 90% lines and branches | 99.7% and 98.9% | release 1.1 |
| bench time | 40 s | 29.5 s | release 1.1 (sign-off `rtl_simulation_s`) |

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
| `make handoff` | GDS, LEF, netlist, Liberty and SPEF per corner, SDC per mode, pin list, scan chains and spare list into `build/flow/handoff/`, each read back by `make handoff-check`, with a manifest of checksums |
| `make checks` | the project's own checks on the latest database |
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

Every pad's side, slot offset, function and test function stand once, in `flow/pad_ring.csv`. The
pad script places the ring from it, `make pin-list` takes the functions from it, and
`make check-pins` holds the pin list of the database to it.

The release 1.1 run, `make signoff THREADS=8` in a fresh clone, took 248 minutes on a machine of 15
cores with the clean-clone CI run beside it for its first 17 minutes: 167 minutes for `make flow`,
11 minutes for `make handoff`, 53 minutes for `signoff run` and 17 minutes for `make checks` and
`make docs`. The first release 1.1 run took 142 minutes on the same machine; why this one was
slower was not traced. `make docs` writes the procedure figures, the pinout and the IR reports'
tables and maps into `doc/` with the run's name (`RUN_NAME`) and commit, and a release's record
commits them; in this run they named e5bd28c.

## RTL freeze

The RTL was frozen after the reset synchronizer fix found by the scan flush
(`runs/scan_reset_fix.rst`). The die outline that the pad ring at minimum pitch gives is
(0, 0) to (2,160, 2,160) um, 4,665,600 um2.

## Status

Release 1.1 is not signed off: the one open item of sign-off is the top-layer item of its routing
check, a fault of the command on a padded die, and it stands in `signoff/pending` with its reason.
With `--release`, which lets no item stay open, sign-off ended `SIGNOFF FAIL` on that item alone
(30 passed, the record check among them). Every check of the project's own passed on the release
1.1 database. The bench has no open item (`tb/pending` is absent).

The nine bench runs take 85.8 billion instructions in sign-off's build, against 160.8 billion for
the bench of the second pass, and 29.5 s of CPU in the release 1.1 run (20.7 s in the first release
1.1 run) against the 40 s budget in `design.json` (run record *Bench time*). Both surviving mutants are equivalent, as the design
review argues under *Surviving mutants*.

Since release 1.1, the ECO stage counts each small buffer at the head of an output's chain as
0.04 ns of hold and 0.135 ns of functional setup, what two such buffers did to `spi_miso` in the
release 1.1 run, where it counted 0.02 and 0.065 (`runs/clock_branch_trial.rst`). No release run
has rebuilt the chip with it; on release 1.1's database it would put one buffer on `spi_miso`
instead of two, and still none on `irq`. Every figure above is release 1.1's, at commit e5bd28c.

Known weaknesses of release 1.1, each written down in its run record:

- Two figures of release 1.0 were not kept, both well inside their limits. The tester's output
  hold in shift is +0.17846 ns on `irq` against +0.17864 ns, 0.2 ps short: the smallest buffer at
  the head of its chain adds about 46 ps of hold and takes about 130 ps of functional setup (what
  two did to `spi_miso` in the release 1.1 run), which would leave `irq` (+1.007 ns) under release
  1.0's +0.947 ns pin bound. Sign-off's insertion is 2.67 ns (2.62) on `shift_clk1`: group 1's
  root buffer drives both the 708 um wire to the plane B receive mux, behind which 38% of the
  group's registers sit, and a 552 um wire to a delayed register branch. A stronger root driver,
  tried, made it and group 1's skew worse; a root buffer of its own for each far register branch,
  tried from placement on, brought the latest clock 21 ps earlier at global route but 5 ps once
  routed, with two other groups later, and was not kept (`runs/release_1_1.rst`,
  `runs/margin_trim_trial.rst`, `runs/clock_branch_trial.rst`).
- Capture mode times the scan-out path against a strobe 30 ns after the edge, 10 ns earlier than
  the tester's first strobe at 40 ns, so the path holds 5.8 ns of slack at the slow corner on the
  stricter figure. The long wire from the pad to the shift-select gate got one repair buffer, the
  959th buffer of the enable's network.
- The spare islands follow the median of their units' registers. The aligner's per-link logic and
  the formatter's output registers still reach a few hundred um from their nearest island, and no
  check measures that distance (design review R21).
- The ECO stage's fill placement stalled on two trial databases after their clock edits, and
  the stall came again in a fresh session on the database written just before it, whose placement
  is legal; the release 1.1 database's own ECO round, run again, did not stall. The cause was not
  found, and a rebuild whose ECO edits meet it would stop in the ECO stage
  (`runs/clock_branch_trial.rst`).
- The ECO stage changes the routed database in two rounds of incremental routing (three SRAM
  clock-chain edits and five leaf buffers, then two small buffers and four delay cells) and the
  router reworked a few clock trunk nets besides them, which the stage routed again and checked;
  sign-off found every net extracted whole and no violation.
- Hold in `capture` at the fast corner is +0.061 ns, near the 0.05 ns that the ECO stage keeps on
  register pins. The placement estimate at the tree misjudges these cross-domain paths by up to
  0.14 ns either way, so the last step rests on the ECO's extracted figures (`runs/closure.rst`).
