==============================
IR drop report, shift workload
==============================

Conduit-DPS takes its 1.2 V core supply through four VDD and four VSS pads, one pair in the middle
of each side, into a core ring and straps on TopMetal1 and TopMetal2, with the Metal1 rails of the
rows hanging from the TopMetal1 straps (specification, Power). This report gives the static drop
of both core rails on the shift peak, fed from the bond pads of those eight pads. It is the
companion of the functional report, and the two share the figures at 1.25 times the worse
workload.

The sign-off command analyses the functional workload alone, so every shift figure here comes from
the project's own scripts, ``flow/scripts/report_shift_power.tcl`` for the power and
``flow/scripts/report_shift_ir.tcl`` for the grid. They ran on the final database and the scan
flush activity of the release 1.4 run of ``make signoff`` at commit 6a3846b, at the script commit that
each table names, which is 6a3846b as well.

Workload
========

In shift the four groups of scan chains shift on a 20 MHz clock each, a quarter period (12.5 ns)
apart, so one group shifts on every edge of the 80 MHz test clock. The scan flush bench ends with
128 shifts of random data through every chain, and the netlist's activity over those shifts is
dumped. That dump is the shift peak. A quarter of the registers shift on each edge, and with
random data about half of those change, so about an eighth of all registers toggle on each edge.
The table gives the share measured from the dump.

The power comes from OpenROAD's ``report_power`` on the final database with parasitics extracted
by the flow's rules, the shift constraints and the typical corner (1.2 V, 25 C). The SRAM clocks
are stopped in shift, so the SRAMs draw almost nothing.

.. include:: ir/shift_power.rst

Worst drop
==========

The limit is 2% per rail at 1.25 times the worse of the two workloads, which is 1.6% (19.2 mV)
at a workload's own power (specification, Power). The script solves the grid with OpenROAD's
``analyze_power_grid`` in a session of its own, with each instance's power from the power script,
the pads' power set to zero, the kit's resistance for every metal and via layer, and each core
supply pad's bond pad held at the supply.

.. include:: ir/shift_drop.rst

The last column names the pads that feed each worst terminal. Our script was run with 1 mW drawn
at that instance alone and every other instance at zero (a feed probe), and each side's pad
delivers the share of that current given in the column. The side with the largest share holds the
pad pair that feeds the worst drop.

.. include:: ir/shift_maps.rst

In shift the current gathers in the selector region in the middle of the core, which holds about
half of the registers, while the SRAMs rest. Both rails drop most there, and the drop falls off
toward the east and west pads, which deliver about four fifths of the current (see the pad
currents below). As in the functional analysis, the worst terminal of each rail is a clock buffer.
The sliver check of the functional report was not repeated on the release 1.4 database, so we
report the solver's figure as it stands.

In the release 1.4 run the worst VDD terminal is the second buffer of the core clock trunk
(``sg13g2_buf_8``), south-west of the core centre and 7 um from the link 1 buffer's SRAM, and the
west pair feeds it, with the east pair close behind. The worst VSS terminal is a clock buffer
(``sg13g2_buf_16``) of the slot clock of bank 3, slot 2, in the selector south-east of the core
centre, and the east pair delivers the largest share of its current.

At 1.25 times the worse workload
================================

Static drop on a resistive grid is linear in the current that the cells draw, so the figures at
1.25 times the power are the own-power figures scaled by 1.25. The table names the worse workload
of each rail. Our script was run once more at 1.25 times each workload's power, and the ratio of
its figures confirms the scaling.

.. include:: ir/scaled.rst

A missing core supply pad
=========================

The integration notes (Supplies) require all eight core supply pads to be bonded. Our script
measures the current of each pad with every pad bonded, and the side whose pair carries the most
current is the worst one to lose. It is then run once more with that side's VDD pad left out of the
VDD analysis and its VSS pad left out of the VSS analysis.

.. include:: ir/shift_pads.rst

In the release 1.4 run the east pair carries the most current on both rails (42% of VDD and 43% of
VSS), as in the functional workload. Without its VDD or VSS pad the worst terminal of that rail
moves east and drops by 0.84 and 0.79 mV more, which leaves both rails far inside the limit.

What is left out
================

* The pads' own current. The pad cells draw mostly from IOVDD and IOVSS, and their small
  core-side current flows along the supply buses of the pad ring, not through the core grid.
* The IO supplies. IOVDD and IOVSS feed no core cell and are not analysed.
* The SRAMs' internal grid. Each macro's current is drawn at its supply pins, and the kit's
  abstract shows no grid inside the macro. In shift the SRAMs draw about a thousandth of the core
  power, so this leaves out almost nothing here.
* Dynamic drop and decoupling. The analysis is static, with each cell's average current over the
  128 shifts, and the staggered groups spread the shift current over the four edges of the
  50 ns period.
* Glitches. The bench runs at zero delay, so the dump has no glitch activity.
* Other corners. Power and drop are at the typical corner only.

How the figures were made
=========================

.. list-table::
   :header-rows: 1

   * - figure
     - tool
     - input
   * - shift activity
     - scan flush bench (``make scan-flush``)
     - release final netlist
   * - power by group, pins annotated, registers toggling
     - ``report_shift_power.tcl`` (``make ir-runs``, and ``make report-shift-ir`` in ``make checks``)
     - release final database, the dump above
   * - worst drop, drop maps, 1.25 times, pad currents, a pad left out
     - ``report_shift_ir.tcl`` (the same targets)
     - release 1.4 final database, the instance power above
   * - functional figures in the shared table
     - sign-off ``power`` and ``ir`` checks
     - release 1.4 run
   * - tables and maps in this document
     - ``flow/scripts/ir_report.py`` (``make ir-report``)
     - the runs above

The tables and maps are generated. ``make signoff`` writes them at the end of the rebuild
(``make docs``, which runs ``make ir-report`` on the build), and ``make ir-report IR_BUILD=FOLDER
IR_RUN=NAME IR_COMMIT=HASH`` writes them again from another build folder.
