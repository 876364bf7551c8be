Top layer and pin list
======================

Both checks ran on the release database, the ``6_final.odb`` that ``make signoff`` wrote at commit
91400fb. No flow stage was run again except the floorplan described at the end.

Top signal layer
----------------

Since the first full pass the ``top_layer`` item of sign-off's routing check has stood open. We ran
``signoff run signoff/conduit_dps.toml --only routing -D flow=...`` once more on the release
database, and it said::

    OPEN  routing      4 of 5 items passed, 966 s
            fail top_layer: 61 nets above Metal5: clk_core on TopMetal2 at 360.000 105.000 um,
            frame_pulse on TopMetal2 at 700.000 105.000 um, irq on TopMetal2 at 1420.000 105.000 um,
            rst_n on TopMetal2 at 620.000 105.000 um, rxa_clk on TopMetal2 at 105.000 1080.000 um
            and 56 more

Every point it names is the centre of a bond pad, and its own wire-length figures give 0 um on
TopMetal1 and TopMetal2. The check counts ports, and the ports of a padded die are its bond pads,
which the kit draws on TopMetal2. So the item fails on any pad ring, whatever the router does. The
row in ``signoff/pending`` now gives this as a fault of the command (``tool:``) with the line above.

``make check-top-layer`` stands in for it. It reads every net that is not a supply and counts its
routed segments and vias (by path), the router's patches (by decoding the wire, since the path
iterator skips them), its special wires and its ports, by layer. It fails on any of them above
Metal5 that does not lie inside a pad cell or its bond pad, and on a database without routed
signal wiring. On the release database it printed::

    signal and clock nets 24782, routed 24721
    port     TopMetal2        61
    segment  Metal2       102596
    segment  Metal3        56468
    segment  Metal4         8817
    segment  Metal5         3435
    via      Via1          86841
    via      Via2          84863
    via      Via3          12362
    via      Via4           5125
    TOP LAYER PASS: 171316 segments on 24721 signal and clock nets, none above Metal5 outside the pads

The 189,191 vias match the command's own via figure, and the 61 unrouted nets are those between a
port and its pad cell, which connect by abutment. The patches (35,552 on Metal2 down to 285 on
Metal5) stay below Metal5 too.

The bad input ``tests/cases/check_top_layer/top_metal_wire.tcl`` adds a 100 um TopMetal1 run with
its TopVia1 to the net that drives the ``irq`` pad, 400 um inside the ring. The check failed::

    segment  above Metal5 outside the pads 1
    via      above Metal5 outside the pads 1
      via on TopVia1 of output_hold_net12217 at 1419.250 719.250 um
      segment on TopMetal1 of output_hold_net12217 at 1419.180 719.180 um
    TOP LAYER FAIL: 2 signal or clock shapes above Metal5 outside the pads

A 50 um run of the same kind drawn inside the ``irq`` pad cell (y 220 to 270 um) passed, as it
should. A missing database stops the target with ``TOP LAYER FAIL: no routed database``, and an
unreadable one with ``TOP LAYER FAIL: the script stopped``.

Pin list
--------

The side, slot offset, function and test function of every pad now stand once, in
``flow/pad_ring.csv``. The pad script places the ring from that table. ``make pin-list`` writes the
pin list of the database (bond pad centres, order along each side, direction and supply from the
database, function and test function from the table), and ``make check-pins`` compares it with
the table. On the release database::

    PIN LIST: 73 pads (west 19, north 19, east 19, south 16)
    PINS PASS: every pad on its side and in its order, bond pad centres at the table offset plus 360.000 um

The bad input ``tests/cases/check_pins/swap_spi_data.tcl`` swaps ``spi_mosi`` and ``spi_miso``,
each pad cell with its bond pad, in a copy of the release database. The check failed::

      spi_mosi is south 13, table south 12
      spi_miso is south 12, table south 13
      spi_mosi centre is +80.000 um off its table offset
      spi_miso centre is -80.000 um off its table offset
    PINS FAIL: 4 differences from the pad ring table

The pinout document was generated from the release pin list with ``make pinout-doc``.

Pad script from the table
-------------------------

Before, the pad script held the order of each side in its own lists. To show that the table
changes nothing, we ran the old and the new script with ``place_pad`` recorded instead of run, and
both made the same 73 calls. We then ran ``make floorplan`` with the new script on a copy of the
release run's synthesis results. Its 158 pad ring cells (73 pads, 4 corners, 8 fillers and
73 bond pads) have the same locations and orientations as in the release floorplan, and
``make check-pins`` passes on it.

.. list-table::
   :header-rows: 1

   * - item
     - before
     - after
   * - ``routing.top_layer`` of sign-off
     - open, as a misstated limit
     - open, as a fault of the command (``tool:``), 61 bond pads named
   * - own top-layer check
     - none
     - pass on the release database, fails on the bad input
   * - side and order of the pads
     - in the pad script only
     - in the pad ring table, held to the database by ``make check-pins``
   * - pin list
     - none
     - 73 pads from the release database

Not checked
-----------

The top-layer check reads the database, not the GDS, so the metal fill and the seal ring that go
in with the GDS are left to sign-off's DRC. The pin list takes its functions from the table
without tracing them through the netlist. The new pad script has run only through the floorplan,
and the rest of the flow has not been rebuilt with it.
