IR drop reports of the release run
==================================

The two IR drop reports of the hand-off ("IR drop report, functional workload" and "IR drop report,
shift workload") were made from the release run of ``make signoff`` at commit 91400fb. The
functional figures are the sign-off command's own. Everything else comes from ``make ir-runs`` on
that run's final database and scan flush dump, followed by ``make ir-report``. On the way, the shift
IR script turned out to have three faults, and the shift figure of the release run's ``make checks``
(VDD 0.40%, VSS 0.16% at 18.9 mW) does not stand.

Grid resistances
----------------

The flow sources the platform's ``setRC.tcl``, whose ``set_layer_rc`` fits for signal wires stay in
the database as layer resistances, and the script sourced it once more. The solver took them::

    layer      database   technology LEF
    Metal1     1.367      0.135 ohm/sq
    Via1-4     2.0        20 ohm per cut
    TopVia1    0.4        4.0
    TopVia2    0.22       2.2

The script now sets every routing and cut layer from the technology LEF before it solves the grid,
and fails when a layer has no resistance there.

Feed points
-----------

Each pad was fed at an 80 um square on its inner edge, which skipped the pad cell between the bond
pad and the ring. The script now holds each core supply pad's bond pad at the supply. With the
sign-off's instance power table and these two changes, the script reads 4.884 mV on VDD and
3.372 mV on VSS at the same two instances as the sign-off's ``ir`` check (4.88 and 3.37 mV), and
its pads deliver 34.74 mA, which is what the cells draw.

Power in the solver's session
-----------------------------

The script computed the shift power with the Liberty loaded and then solved the grid in the same
session. There the solver adds each instance's power from timing to the power it is given, pads
included. On the shift workload the bond pads delivered 46.2 mA while the cells draw 15.8 mA, the
IR report generator stopped on it::

    IR REPORT FAIL: .../shift/shift_VDD.current.csv: pads deliver 46.20 mA, cells draw 15.78 mA

and a run at 1.25 times the power raised the drop by only 1.12 times. The power now comes from
``report_shift_power.tcl``, which writes each instance's power as a table, and
``report_shift_ir.tcl`` solves the grid from that table in a session without the Liberty, as it
does for the functional table.

.. list-table:: Shift workload on the release database (VDD and VSS worst drop)
   :header-rows: 1

   * - script
     - VDD
     - VSS
   * - release ``make checks``: database resistances, inner-edge squares, one session
     - 4.81 mV (0.40%)
     - 1.95 mV (0.16%)
   * - kit resistances, inner-edge squares, one session
     - 9.31 mV (0.776%)
     - 3.69 mV (0.307%)
   * - kit resistances, bond pads, one session
     - 10.78 mV (0.898%)
     - 4.67 mV (0.390%)
   * - kit resistances, bond pads, two sessions (now)
     - 1.85 mV (0.154%)
     - 1.50 mV (0.125%)

On the functional table, which never shared a session with the Liberty, the inner-edge squares
read 3.71 and 2.43 mV and the bond pads 4.88 and 3.37 mV. The shift workload draws 18.9 mW in the
core against the functional workload's 41.7 mW, and its drop is now below the functional drop on
both rails, as that ratio suggests.

Rail pieces at the worst terminals
----------------------------------

The worst terminal of every analysis sits on a short piece of Metal1 rail that reads above the
rows beside it. In the sign-off's functional VDD map, the row at y = 1,561.1 um beside buffer B3
reads 2.72 mV at x = 1,469 um and 3.99 mV from x = 1,472 um on, while the rows above and below
read about 2.8 mV. The Metal1 rail there is one shape from x = 1,444.3 to 1,527.4 um, fed by the
via stack of the TopMetal1 strap at x = 1,467.8 um. The solver's grid, written out by
``write_pg_spice`` on the release database with the kit's resistances, cuts the rail into pieces
where cell pins overlap it and joins the east part through a sliver of 5 nm::

    R587897 Node_Metal1_1470650_1561140 Node_Metal1_1470905_1560400 R=3.917647e-01
    R588074 Node_Metal1_1470905_1560400 Node_Metal1_1470910_1561817 R=3.825900e+01
    R588099 Node_Metal1_1470910_1561817 Node_Metal1_1471165_1561140 R=3.584118e-01

The functional VDD worst terminal (900.7, 834.9) shows the same step, 4.88 mV on its piece against
about 3.5 mV on the next row. The feed probe runs of ``make ir-runs`` measure it as well: 1 mW drawn
at that instance alone drops 42.4 mV there (51 ohm to the pads), while 1 mW at the VSS worst
terminal drops 5.7 mV (6.9 ohm). The reports keep the solver's figures, which are pessimistic
there. ``write_pg_spice`` was run by hand and is not part of the flow.

The check
---------

``make report-shift-ir`` now runs the power script and then the grid script. On the release
database and dump it reads::

    activity from the dump on 87916 of 88792 pins (99.0%)
    registers toggling per 12.5 ns test clock edge: 12.3% of 5830
    core power 18.93 mW, 1.00 times the workload's
    VDD worst drop 1.848 mV (0.154% of 1.20 V) at clkload112/VDD (893.2610, 834.9560)
    VSS worst drop 1.498 mV (0.125% of 1.20 V) at clkbuf_5_8__f_u_core...slot_clk/VSS (1239.1200, 952.9490)
    SHIFT IR PASS: both rails within 1.6% at 1.0 times the shift workload's power

Bad inputs
----------

Each changed script was seen to fail once on the release database. The weak grid case narrowed
the top-metal straps to a hundredth of their width before. With the shift power now a third of
what the one-session script used, that grid reads VDD 0.698% and VSS 0.528% and passes, so the
case narrows them to a thousandth.

.. list-table::
   :header-rows: 1

   * - script
     - bad input
     - seen
   * - ``make report-shift-ir``
     - straps narrowed to a thousandth (``weak_grid.tcl``)
     - ``SHIFT IR FAIL: VDD 2.62% over 1.6%; VSS 2.10% over 1.6%``
   * - ``make report-shift-ir``
     - the dump read under the bench's top scope (``ACTIVITY_SCOPE=scan_flush_tb``)
     - ``SHIFT IR FAIL: 0.0% of the pins annotated from .../shift.vcd``
   * - ``report_shift_ir.tcl``
     - the first 49,999 rows of the sign-off's power table
     - ``SHIFT IR FAIL: 58755 instances of the database are not in .../short_table.tsv``
   * - ``report_shift_ir.tcl``
     - ``OMIT_PADS=u_pad_tx_clk``
     - ``SHIFT IR FAIL: u_pad_tx_clk in OMIT_PADS is not a core supply pad``
   * - ``report_shift_ir.tcl``
     - the standard-cell LEF as ``TECH_LEF``
     - ``SHIFT IR FAIL: no resistance for Cont in .../sg13g2_stdcell.lef``
   * - ``ir_report.py``
     - the one-session shift run above
     - ``IR REPORT FAIL: ... pads deliver 46.20 mA, cells draw 15.78 mA``

Not run
-------

``make checks`` was not run again as a whole, only ``make report-shift-ir`` on the release
database. The rail pieces were read from the grid netlist by hand, and no other piece was traced.
The shift power rests on a zero-delay dump, so glitches are not counted, and every figure is at the
typical corner.
