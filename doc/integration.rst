=================
Integration notes
=================

Conduit-DPS is delivered as a complete pad-limited die of 2,160 um by 2,160 um with its seal ring
and fill. The board sees 73 pads at 80 um pitch. This page gives what the board and package need.
The pins' functions and timing are in the interface document.

Pinout
======

Pads are listed along each side, west and east from
bottom to top, north and south from left to right.

.. list-table::
   :header-rows: 1

   * - side
     - pads in order
   * - west (19)
     - ``rxa_link0[0:3]``, ``rxa_link1[0:3]``, VDD, ``rxa_clk``, VSS, ``rxa_link2[0:3]``,
       ``rxa_link3[0:3]``
   * - north (19)
     - ``rxb_link0[0:3]``, ``rxb_link1[0:3]``, VDD, ``rxb_clk``, VSS, ``rxb_link2[0:3]``,
       ``rxb_link3[0:3]``
   * - east (19)
     - ``tx_link0[0:3]``, ``tx_link1[0:3]``, VDD, ``tx_clk``, VSS, ``tx_link2[0:3]``,
       ``tx_link3[0:3]``
   * - south (16)
     - ``clk_core`` (corner slot), IOVSS, IOVDD, ``rst_n``, ``frame_pulse``, ``test_mode``,
       ``scan_en``, VDD, VSS, ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, ``irq``,
       IOVDD, IOVSS

Each forwarded clock sits between its side's core supply pair in the middle of its links, so the
skew from the clock pad to the farthest link pad is at most 8 pad pitches (640 um).

Supplies
========

The core runs from 1.2 V (VDD, VSS) and the pad ring from 3.3 V (IOVDD, IOVSS). Every core supply
pad feeds the core ring, so all four VDD and all four VSS pads must be bonded. The two IO supply
pairs stand at the ends of the south side, nearest the west inputs and the east outputs.

Clocks and resets
=================

``clk_core`` must be frequency-locked to both receive clocks at exactly twice their frequency, with
any phase. ``frame_pulse`` must come from the same reference, once every 17,500 core cycles; the
chip tolerates two cycles of wander without moving its time base. ``rst_n`` is asynchronous and
must be held low for at least 4 core cycles with ``clk_core`` running. After ``rst_n`` rises,
software sets OFFSET and IRQ_EN and writes CTRL.RELOCK, since OFFSET is used only at a lock.

Test
====

Scan and memory BIST are run as the Conduit-DPS test procedure gives them. Scan needs the link pads,
``test_mode``, ``scan_en``, ``rst_n`` and ``clk_core`` on the tester, and memory BIST the SPI pins
with both receive clocks running.
