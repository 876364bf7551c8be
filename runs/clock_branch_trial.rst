Clock branch trial
==================

Release 1.1 (commit e5bd28c, ``runs/release_1_1.rst``) left sign-off's insertion, the mean clock
arrival of its latest clock at the slow corner, at 2.666 ns on ``shift_clk1`` against 2.623 ns in
release 1.0, and ``irq``'s tester output hold in shift 0.2 ps short of release 1.0. These trials
looked for the cause of the first on the release 1.1 databases and judged fixes of the tree step
at global route, each from a copy of that run's placed database (``3_place.odb`` and the stages
before it) through ``make cts`` and the kit flow's global route at 8 threads. The trial build
folders are not kept, and only trial 5 has a layout picture. The figures below were read from them
by a probe script that is not part of the flow: mean, latest and earliest arrival of the register
clock pins of each clock at the slow corner, without the OCV derate, in shift mode with the test
clock stopped at the group gates as ``make report-clocks`` does, on the global route's parasitics.
On the routed release 1.1 database the probe gives ``shift_clk1`` 1.636 ns where sign-off gives
2.666 ns; the cause of that offset was not traced, so only differences between databases are read.

Cause on the release 1.1 database
---------------------------------

Each shift group's clock gate drives a root buffer beside it (``clock_root*``, ``sg13g2_buf_8``),
and that buffer drives every branch of the group: the group's own tree, a delay chain in front of a
register branch that the tree step delays to the latest median, and, for groups 0 and 1, the
receive test mux of plane A or B, which carries the whole receive tree in shift mode. On the routed
release 1.1 database, group 1's root buffer sits at (1084, 1055) um and drives the head of its
register branch's delay chain at (1171, 590) um, 552 um away, and the plane B receive mux at
(1444, 1402) um, 708 um away. Group 0's mux is 410 um from its root and its chain 354 um. The
probe on the release 1.1 global route split each group's sinks by root branch:

.. list-table:: Release 1.1 at global route, slow, mean arrival by branch (probe, ns)
   :header-rows: 1

   * - group
     - branch behind the root buffer
     - distance (um)
     - sinks
     - mean
   * - 0
     - register branch, delay chain
     - 354
     - 211
     - 1.446
   * - 0
     - plane A receive mux
     - 410
     - 556
     - 1.423
   * - 1
     - register branch, delay chain
     - 552
     - 189
     - 1.417
   * - 1
     - plane B receive mux
     - 708
     - 556
     - 1.589
   * - 2
     - register branch, delay chain
     - 236
     - 689
     - 1.480
   * - 3
     - register branch, delay chain
     - 53
     - 731
     - 1.509

Group 1 is the latest because its receive tree, 38% of its sinks, hangs behind the longest wire
on the heaviest root net: the root buffer drives both the 708 um wire to the mux and the 552 um
wire to the delay chain.

Trials at global route
----------------------

Trial 1 moved the head of group 1's delay chain beside the root buffer on the routed release 1.1
database, as an ECO with incremental routing. Its fill-cell placement had not ended after 35
minutes at one thread, and it was stopped with no figure. The later trials change the tree step
instead.

.. list-table:: Mean arrival of each clock at the slow corner at global route (probe, ns)
   :header-rows: 1

   * - database
     - shift_clk0
     - shift_clk1
     - shift_clk2
     - shift_clk3
     - clk_core (func)
     - group skews 0 / 1 / 2 / 3
   * - release 1.1
     - 1.444
     - 1.522
     - 1.495
     - 1.494
     - 2.558
     - 0.306 / 0.312 / 0.361 / 0.245
   * - trial 2: every chain beside the root, its last cell a root buffer
     - 1.455
     - 1.539
     - 1.493
     - 1.487
     - 2.568
     - 0.393 / 0.274 / 0.349 / 0.275
   * - trial 3: a root buffer beside the root for every delayed branch, target taken again
     - 1.449
     - 1.544
     - 1.578
     - 1.552
     - 2.612
     - 0.436 / 0.260 / 0.344 / 0.261
   * - trial 4: as trial 3 for branches over 100 um away only, chain beside the root
     - 1.462
     - 1.506
     - 1.485
     - 1.494
     - 2.564
     - 0.408 / 0.235 / 0.359 / 0.242
   * - trial 5: as trial 4, chain at the branch
     - 1.459
     - 1.501
     - 1.490
     - 1.495
     - 2.562
     - 0.307 / 0.235 / 0.353 / 0.243
   * - trial 6: as trial 5, balance tolerance 0.065 ns (6 threads)
     - 1.459
     - 1.499
     - 1.491
     - 1.482
     - 2.559
     - 0.309 / 0.236 / 0.354 / 0.245

- Trial 2 kept the first target, so the main trees, now on lighter root nets, came out early and
  the delayed branches late: group 1 later by 17 ps.
- Trial 3 put a root buffer (about 0.1 ns) in front of every branch that wanted more than the
  0.05 ns tolerance, also those that wanted less than the buffer gives; these overshot, the latest median rose from 2.947 to 2.982 ns on the tree step's estimate and
  every clock came out later.
- Trial 4 left branches within 100 um of their root as they were. Group 1's receive branch came
  out 69 ps earlier, but the chains beside the root, whose last cell drives the long wire, came out
  0.10 to 0.15 ns later than the tree step's placement estimate had them, and group 0's skew rose
  by 0.1 ns.
- Trial 5 gives each far branch (three of 24: the register branches of groups 0, 1 and 2) a root
  buffer of its own beside the group's root buffer, which drives the long wire; the branch's delay
  chain stays at the branch and is sized as before on the target taken again once those buffers
  stand (2.944 ns against 2.947). Group 1's receive branch comes out 85 ps earlier (1.504 ns) and
  its register branch 96 ps later (1.514 ns); group 1's mean is 21 ps earlier, the latest mean of
  any clock is 21 ps earlier, no group skew is worse by more than 1 ps, ``clk_core`` moves by
  +4 ps, and global route leaves no overflow (2,144,037 um of wire against 2,139,667).

What sets every clock's insertion is the latest median of the 24 gated register branches (the 20
selector slot trees of 144 registers each and the four groups' register branches), to which the
tree step delays the others on the placement estimate. On trial 5's global route the slot trees
that got no delay end at medians of 2.63 to 2.69 ns (probe, functional mode), and those that got a
chain at 2.69 to 2.81 ns: a branch that wants just over the 0.05 ns tolerance gets a whole first
cell of about 0.127 ns (four slot branches wanted 0.056 to 0.093 ns), and the chains come out later
at global route than on the estimate. The latest branch is therefore one that was delayed, not the
one that set the target. Trial 6 raised the tolerance to half a cell's step (0.065 ns), which
left one slot branch (0.056 ns wanted) without its cell: group 3's mean came out 13 ps earlier and
the latest mean 2 ps earlier, so it was not kept. A balance on the global route, which would lower
the target for every clock, was not tried.

Trial 5 routed
--------------

Trial 5 went on through ``make route`` (detailed route at 8 threads, no violation, 1,579,109 um of
wire). Its ECO stage did not finish: the first round's fill-cell placement, after the incremental
route, had not ended after 43 minutes at one thread, and the run was stopped (see below). The
routed and filled database before the ECO (``5_3_fillcell.odb``) was measured with the same probe
on parasitics extracted as the ECO stage extracts them (the kit's rules, cut resistances, 12%
heavier wires), against release 1.1's database at the same stage:

.. list-table:: Routed, before the ECO stage, slow, all register clock pins of each clock (probe, ns)
   :header-rows: 1

   * - database
     - shift_clk0 mean / spread
     - shift_clk1 mean / spread
     - shift_clk2 mean / spread
     - shift_clk3 mean / spread
   * - release 1.1
     - 1.587 / 0.316
     - 1.636 / 0.386
     - 1.592 / 0.332
     - 1.594 / 0.282
   * - trial 5
     - 1.604 / 0.273
     - 1.631 / 0.293
     - 1.591 / 0.321
     - 1.601 / 0.319

.. figure:: img/clock_branch_trial_5.png

   Trial 5, routed and filled before the ECO stage: routing on Metal1 to TopMetal2 drawn from a DEF
   of ``5_3_fillcell.odb`` with the kit's LEF abstracts (``flow/scripts/def_image.py``), so the pad
   cells show their pins only.

Routed, trial 5 brings the latest mean 5 ps earlier, not the 21 ps of the global route, and group
0's and 3's means 17 and 7 ps later, with group 3's spread 37 ps wider. That gains too little of
the 43 ps against the risk to the skew figures of release 1.1, so the tree step's change was **not
kept**; the flow's tree step is as in release 1.1.

Fill-cell placement in the ECO stage
------------------------------------

Both ECO runs of these trials (trial 1 and trial 5) stalled in the ECO stage's
``filler_placement``, after the incremental route; a stack read with gdb showed it creating filler
instances one at a time (``dpl::Opendp::fillerPlacement`` in ``odb::dbInst::create``). The same
step had placed its 75,599 fill cells at once in the release 1.1 run, with the same tool build,
and ``filler_placement`` alone on trial 5's database, after ``remove_fillers`` in a fresh session,
placed 75,602 cells in under a second. The release 1.1 run's own first ECO round, run again in the
same session as the trials on that run's database and list of clock edits, placed its 75,599 fill
cells at once and ended in 13 minutes, as in the release run, so the tool build and the machine
are not the cause. The stall comes with the database: trial 5's first ECO round was run again up to
the fill placement and its database written there; ``filler_placement`` on that database in a
fresh session did not end within 5 minutes, while ``check_placement`` passed on it and no core cell
was off the site grid of its row. What in the two trial databases makes fill placement stall was
not found; a release run could meet it, and would then stop in the ECO stage.

Small output buffers in the ECO stage
-------------------------------------

In the release 1.1 run the ECO stage put two ``sg13g2_buf_1`` at the head of ``spi_miso``'s chain.
Its shift output hold at the fast corner went from +0.158 to +0.250 ns, and its functional setup
at the slow corner from +1.533 to +1.268 ns (the stage's own scans, ``eco_hold_*_shift.pins`` and
``eco_setup_*.tsv``): each buffer gave 0.046 ns of hold and cost 0.13 ns of setup, where the stage
counted 0.02 and 0.065. With 0.065, a buffer on ``irq`` (setup +1.007 ns) would have been allowed
once its setup passed 1.015 ns and would have left it near 0.88 ns, under release 1.0's +0.947 ns
pin bound. The stage now counts 0.04 ns of hold and 0.135 ns of setup for each buffer.

The top-layer row
-----------------

``signoff run signoff/conduit_dps.toml --only routing`` ran again (signoff 1.6d, 214 s) on the
release 1.1 database in the release run's clone and printed the same line as in every earlier run:
'61 nets above Metal5: clk_core on TopMetal2 at 360.000 105.000 um, ...', each point the centre of
a bond pad. The row stays open as a 'tool:' row.
