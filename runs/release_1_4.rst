Release 1.4 run
===============

Release 1.4 moves the core ring's VDD and VSS lines 5 um apart, so that the ring keeps the layout
rules' space beside wide TopMetal2 lines (TM2.bR), and adds a drc deck of the project's own for
that rule. The release run is ``make signoff RUN_NAME="release 1.4"`` in a fresh clone at commit
6a3846b, on ten threads (``THREADS=10``) of the 15-core machine, from synthesis to ``make docs``
without a stop.

The run ended ``SIGNOFF OPEN`` with the top-layer item of the routing check as the only open item
of sign-off, the same fault of the command as in every earlier release (``signoff/pending``).
Every other check of sign-off, the own deck included, and every check of the project's own
passed::

    OPEN  routing      4 of 5 items passed, 283 s
            fail top_layer: 61 nets above Metal5: clk_core on TopMetal2 at 360.000 105.000 um, ...
    PASS  drc          4 of 4 items passed, 1393 s
            (items: own/topmetal2_wide_space "1 rules ran", gds/wires, gds/cells, deck "ran 863 KLayout rules, density")
    SIGNOFF OPEN conduit_dps (not signed off): 29 passed; open: routing; not applicable: frozen,
      rebuilt, levels, record

``signoff run --release`` was not run on this database, since the open item would fail it.

.. list-table:: Time of each part (times of the day)
   :header-rows: 1

   * - part
     - time
   * - synthesis to the fill stage
     - 11:16 to 11:41
   * - ECO stage, finish, seal ring and fill to the GDS
     - 11:41 to 12:11
   * - ``make handoff``
     - 12:11 to 12:17
   * - ``signoff run``
     - 12:17 to 12:42
   * - ``make checks`` and ``make docs``
     - 12:42 to 12:50

Cause
-----

The ring was drawn with ``add_pdn_ring -widths 10.0 -spacings 4.0``. On the south and north sides,
where the ring runs on TopMetal2, the VDD and VSS lines are 10 um wide and 4 um apart over about
1,480 um. TM2.bR asks for 5.0 um beside a TopMetal2 line wider than 5.0 um over a parallel run of
more than 50 um. From the floorplan's DEF::

    VDD  NEW TopMetal2 10000 + SHAPE RING ( 326000 331000 ) ( 1834000 331000 )
    VSS  NEW TopMetal2 10000 + SHAPE RING ( 340000 345000 ) ( 1820000 345000 )

The kit's deck has TM2.bR among its recommended rules, and sign-off runs it, but it gave no marker.
The rule sizes TopMetal2 down and up to find the wide parts and checks TopMetal2 against them with
KLayout's default shielding. Each wide part lies exactly on its own line, and its edges then
shield the pair of facing edges, so two plain parallel lines are never reported. We saw this on
the kit's deck with the ``topmetal2`` table alone (``run_drc.py``, recommended rules on): no marker
on a test layout of two 10 um lines 4 um apart, none on a GDS streamed from the floorplan
database with the 4 um ring, in deep and in flat mode.

Fix
---

``flow/scripts/pdn.tcl`` draws the ring with ``-spacings 5.0`` on both top metals, so the inner
line moves 1 um inward and the outer line stays 6 um inside the pad ring. The Metal1 rails and the
straps still reach the ring, and nothing else in the floorplan moved.

``signoff/rules/topmetal2_wide_space.drc`` is listed in ``[decks] own`` of the sign-off
configuration. It draws TM2.bR as the layout rules state it, with shielding off, and merges the
two markers that each pair then gives. ``make deck-cases`` runs it on four layouts that
``tests/cases/topmetal2_wide_space/lines.py`` writes, and ``make test`` runs that target::

    DECK CASE wide_4um: 1 markers, 1 expected
    DECK CASE wide_5um: 0 markers, 0 expected
    DECK CASE narrow_2um: 0 markers, 0 expected
    DECK CASE short_4um: 0 markers, 0 expected
    DECK CASES PASS

With shielding on, as the kit draws the rule, the same target gives ``DECK CASE wide_4um: 0
markers, 1 expected`` and ``DECK CASES FAIL``.

Before and after, on the floorplan
----------------------------------

Both floorplans were built with ``make floorplan`` (the old one from a clone with the spacing set
back to 4.0), written out as DEF and streamed to GDS with the flow's ``def2stream.py``. Sign-off's
drc was run on each with ``signoff run --only drc`` on four threads. A floorplan has no standard
cells, fill or routing, so the kit's deck fails it on density and front-end rules, and only the
own deck's item is read here::

    4 um:  fail own/topmetal2_wide_space/TM2.bR: 2 of 'Min. space beside a TopMetal2 line wider than
           5.0 um, over a parallel run of more than 50.0 um, is 5.0 um' at (1080.00, 338.00) in
           conduit_dps, (1080.00, 1822.00) in conduit_dps
    5 um:  pass own/topmetal2_wide_space: 1 rules ran

.. list-table:: Ring space against TM2.bR
   :header-rows: 1

   * - check
     - ring lines 4 um apart
     - ring lines 5 um apart
   * - own deck, floorplan GDS (KLayout alone)
     - 2 markers, centred at (1080, 338) and (1080, 1822) um
     - 0
   * - own deck in sign-off's drc, floorplan GDS
     - ``own/topmetal2_wide_space/TM2.bR`` fails, 2 markers
     - passes
   * - kit's deck, ``topmetal1``, ``topmetal2``, ``topvia1`` and ``topvia2`` tables, floorplan GDS
     - 0 markers
     - 0 markers
   * - sign-off's drc on the final GDS
     - not run (release 1.3 ran without the own deck)
     - passes, own deck and kit's deck

The release run
---------------

The floorplan database's checksum changed with the ring, so every later stage ran again. The ECO
stage made the same edits as in release 1.3: the clock round inserted a delay cell in front of
link 4's SRAM chain and took one out of the monitor's, and the hold round put one delay cell in
front of ``tx_link0[1]`` and one in front of ``tx_clk``::

    [INFO FLW-1045] Latest core or output register at 3.015 ns, so no SRAM read clock before 2.465 ns.
    [INFO FLW-1034] 9 SRAM read clocks, 2 edits to bring their lead within 0.19 to 0.40 ns; 8 output clock leaf buffers to sg13g2_buf_2
    [INFO FLW-0994] tx_link0[1]: 1 delay cells in front of its pad.
    [INFO FLW-0994] tx_clk: 1 delay cells in front of its pad.

The 16 figures that ``signoff run --record`` writes to ``runs/signoff.csv`` came out as in release
1.3 to the six digits that the file keeps, and the file did not change.

.. list-table:: Release 1.4 against release 1.3 (sign-off, ``make checks`` and ``make docs``)
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - ``func`` setup, slow / hold, fast, every mode
     - +0.517 / +0.0717
     - +0.517 / +0.0717
   * - core skew / rxa / rxb / out; shift groups 0 to 3
     - 0.529 / 0.298 / 0.330 / 0.147; 0.380 / 0.495 / 0.367 / 0.317
     - the same
   * - placed cells, cell area, vias, router violations
     - 26,662, 626,422 um2, 197,416, 0
     - the same
   * - functional drop, VDD / VSS (mV)
     - 4.077 / 3.747
     - 4.077 / 3.740
   * - functional drop without the east VSS pad (mV), its worst terminal
     - 5.30 (0.442%), (1085.0, 1262.1) um
     - 5.30 (0.441%), (1061.2, 1262.7) um
   * - shift drop, VDD / VSS (mV)
     - 1.784 / 1.669
     - 1.784 / 1.665
   * - top-layer check, signal and clock segments
     - 178,693
     - 178,691
   * - bench time (sign-off ``rtl_simulation_s``)
     - 19.3 s
     - 25.2 s

The VSS line of the ring moved 1 um, and the drop and pad currents moved by at most 0.009 mV and
0.01 mA; the VDD figures did not move. The bench time rose with the reset run's added IRQ_EN check and with the other checks
that ``signoff run`` runs beside the bench.

Own checks
----------

On the release 1.4 database, in the run's ``make checks``::

    RESET X PASS: spi_miso, irq, tx_clk and tx_link0-3 known from cycle 200 to 500 after reset
    LATENCY PASS: 5, 6, 5, 6 core cycles for positions 0 to 3 after chip, core and output resets
    SCAN FLUSH PASS: 8 chains, groups 12.5 ns apart, 3859 shifts and 2 capture pulses
    NETLIST BIST PASS: all nine SRAMs pass March C- with both planes in traffic, fail it inverted, and a silent plane times out
    PROCEDURE PASS: 146 checks of both simulations against the procedure
    CLOCKS func PASS: insertion within 3.5 ns of the clk_core pad, skew within 0.6 ns in every domain and from core to clk_out, ...
    CLOCKS shift PASS: insertion within 3.5 ns of the clk_core pad and skew within 0.6 ns in every shift group
    HOLD BUFFERS PASS: 4.94% of the cell area, limit 8.0%
    SHIFT IR PASS: both rails within 1.6% at 1.0 times the shift workload's power
    BIST TIMING PASS: read and compare paths of all 9 collars are timed in bist mode
    HELD NETS slow_1p08V_125C PASS: 1039 nets within their slew, capacitance and fanout limits
    HELD NETS typ_1p20V_25C PASS: 1039 nets within their slew, capacitance and fanout limits
    HELD NETS fast_1p32V_m40C PASS: 1039 nets within their slew, capacitance and fanout limits
    TOP LAYER PASS: 178691 segments on 25714 signal and clock nets, none above Metal5 outside the pads
    PINS PASS: every pad on its side and in its order, bond pad centres at the table offset plus 360.000 um
    SPARE CHECK PASS: 280 spares in 20 islands
    SCAN ENABLE slow_1p08V_125C PASS
    SCAN ENABLE fast_1p32V_m40C PASS

The hand-off check passed on 16 views, and the netlist holds 26,744 cells. A clean-clone CI run
(``.ci/run`` with an empty HOME) at commit b3138c9 passed in 12.5 minutes, ``make deck-cases``
included.

Not checked
-----------

* The kit's deck was not run on the release 1.3 GDS with the own deck beside it, since that build
  was not kept. The 4 um case above is the floorplan, rebuilt from the old ring.
* The own deck is our reading of TM2.bR. It was held to the four test layouts and the two
  floorplans only, and no layout with an inductor was tried.
* Which two signal segments the top-layer check no longer counts was not looked into. The via
  count, wire length and every timing figure are release 1.3's.
