===================================
IR drop report, functional workload
===================================

Conduit-DPS takes its 1.2 V core supply through four VDD and four VSS pads, one pair in the middle
of each side. Each pad feeds a core ring of TopMetal1 and TopMetal2, and straps of both top metals
cross the core at a 75.6 um pitch, with the Metal1 rails of the rows hanging from the TopMetal1
straps (specification, Power). This report gives the static drop of both core rails on the
functional peak, fed from the bond pads of those eight pads. The shift workload has a report of
its own, and the two share the figures at 1.25 times the worse workload.

The figures come from the release 1.4 run of ``make signoff`` at commit 6a3846b. The functional power
and the drop at the workload's own power are the sign-off command's, from its ``power`` and ``ir``
checks. The what-ifs that the command does not run (1.25 times the power, and a pad left
unbonded) come from the project's own script, ``flow/scripts/report_shift_ir.tcl``, on the same
final database and the same instance power. Every table names the tool and run that made it.

Workload
========

The functional peak is the testbench's sustained run (``test=workload``): all eight links at full
rate with random payload, and every slot changing plane each frame. Sign-off simulates it on the
final netlist with ``clk_core`` at 7.14 ns and both receive clocks at 14.28 ns, and counts the
activity of every pin over whole frames after the frame counter has locked. The power is computed
at the typical corner (1.2 V, 25 C) with that corner's extracted parasitics. Glitches are not
counted, since the simulation has no cell delays.

.. include:: ir/functional_power.rst

The registers include the selector history, and the clock group holds the trees and the clock
gates. The SRAM figure is the energy per access of the kit's Liberty, which gives it at all three
corners. The pad cells' power is mostly their output drivers charging the 10 pF board loads from
IOVDD, and the command leaves it out of the core grid.

Worst drop
==========

The limit is 2% per rail at 1.25 times the worse of the two workloads. Static drop scales with
current, so a rail may drop 1.6% (19.2 mV) at a workload's own power (specification, Power).

.. include:: ir/functional_drop.rst

The last column names the pads that feed each worst terminal. Our script was run with 1 mW drawn
at that instance alone and every other instance at zero (a feed probe), and each side's pad
delivers the share of that current given in the column. The side with the largest share holds the
pad pair that feeds the worst drop.

.. include:: ir/functional_maps.rst

The drop is lowest along the east and west edges and grows toward the middle of the core, where
the selector region and the clock trees draw most of the current. The east and west pads deliver
about four fifths of the current (see the pad currents below), and the north and south pads the
rest. In the release 1.4 run the worst VDD terminal is a clock buffer (``sg13g2_buf_16``) in the
north-east, 9 um from the link 7 buffer's SRAM. Its tree is named after the link 1 buffer's collar
clock. The worst VSS terminal is another ``sg13g2_buf_16``, of the link 4 buffer's collar clock
tree, about 180 um north of the core centre and 28 um from that buffer's SRAM. The east pair
(``u_pad_vdd_east``, ``u_pad_vss_east``) feeds both, with the west pair behind it.

Both worst terminals are large clock buffers, each drawing the current of a whole branch from a
short stretch of Metal1 rail, and the VDD one sits where the link 7 buffer's SRAM interrupts the
rows. An earlier release run found a sliver a few nanometres wide between such a piece of rail and
its via stack, where the solver had split the rail at overlapping cell pins (run record *IR drop
reports of the release run*). The grid of the release 1.1 database, written out with
``write_pg_spice``, had no such sliver between either worst terminal and its via stack. That check
was not repeated on the release 1.4 database. We report the solver's figures as they stand.

At 1.25 times the worse workload
================================

Static drop on a resistive grid is linear in the current that the cells draw, so the figures at
1.25 times the power are the own-power figures scaled by 1.25, and the first table names the worse
workload of each rail. Our script was run once more at 1.25 times each workload's power, and the
ratio of its figures in the second table confirms the scaling.

.. include:: ir/scaled.rst

A missing core supply pad
=========================

The integration notes (Supplies) require all eight core supply pads to be bonded. To see what one
missing pad costs, our script first solves the grid with every pad bonded and measures the current
of each pad. The side whose pair carries the most current is the worst one to lose, and the script
is run once more with that side's VDD pad left out of the VDD analysis and its VSS pad left out of
the VSS analysis.

.. include:: ir/functional_pads.rst

In the release 1.4 run the east pair carries the most current on both rails (41% of VDD and 42% of
VSS). Without the east VDD pad the worst VDD terminal stays where it was and drops by 1.96 mV
more. Without the east VSS pad the worst VSS terminal moves 24 um west, to (1061.2, 1262.7) um,
and drops by 1.56 mV more. Both rails stay far inside the limit.

What is left out
================

* The pads' own current. The pad cells draw mostly from IOVDD and IOVSS, and their small
  core-side current flows along the supply buses of the pad ring, not through the core grid. The
  command and our script both leave it out.
* The IO supplies. IOVDD and IOVSS feed no core cell and are not analysed.
* The SRAMs' internal grid. Each macro's current is drawn at its supply pins, and the kit's
  abstract shows no grid inside the macro, so the drop from those pins to the bit cells is not
  seen.
* Dynamic drop and decoupling. The analysis is static, with each cell's average current.
* Other corners. Power and drop are at the typical corner only.

How the figures were made
=========================

.. list-table::
   :header-rows: 1

   * - figure
     - tool
     - input
   * - power by group, pins annotated
     - sign-off ``power`` check
     - release 1.4 run, bench ``test=workload`` on the final netlist
   * - worst drop at the workload's own power, drop maps
     - sign-off ``ir`` check (``ir/VDD.voltage.csv``, ``ir/VSS.voltage.csv``)
     - release 1.4 run, final database
   * - 1.25 times, pad currents, a pad left out
     - ``report_shift_ir.tcl`` (``make ir-runs``)
     - release 1.4 final database, the ``power`` check's instance table
   * - tables and maps in this document
     - ``flow/scripts/ir_report.py`` (``make ir-report``)
     - the two above

The tables and maps are generated. ``make signoff`` writes them at the end of the rebuild
(``make docs``, which runs ``make ir-report`` on the build), and ``make ir-report IR_BUILD=FOLDER
IR_RUN=NAME IR_COMMIT=HASH`` writes them again from another build folder. On the command's own power table our script finds the same worst terminals and drops as
the command (the drop table against the first column of the table of a pad left out), so the
what-ifs rest on the same grid and power.
