=================
Integration notes
=================

Conduit-DPS is delivered as a complete pad-limited die of 2,160 um by 2,160 um with its seal ring
and fill. The package and the board see 73 bond pads at 80 um pitch. This page gives what the
package, the board and the card's software need around the chip. What each pin does, its timing
and the registers are specified in the :doc:`interface`.

Pinout
======

The pad ring follows the data flow. Plane A's links and clock are on the west side, plane B's on
the north side, the output links on the east side, and control, SPI and test on the south side,
with ``clk_core`` in the south-west corner slot. Each forwarded clock sits in the middle of its side
between that side's VDD and VSS pads, so no link pad is more than 9 pad pitches (720 um) from its
clock pad. The two IO supply pairs stand at the ends of the south side. The pad order with the pad
coordinates is in the :doc:`pinout`, which is generated from the pin list of the hand-off.

Supplies
========

Every supply pad must be bonded.

.. list-table:: Supply pads
   :header-rows: 1

   * - net
     - pads
     - where
     - nominal
   * - VDD
     - 4
     - one near the middle of each side
     - 1.2 V, core
   * - VSS
     - 4
     - one near the middle of each side, beside VDD
     - 0 V, core
   * - IOVDD
     - 2
     - south side, one at each end
     - 3.3 V, pad ring
   * - IOVSS
     - 2
     - south side, one at each end
     - 0 V, pad ring

The core ring on TopMetal1 and TopMetal2 takes each core rail from its four pads, and sign-off's
static IR analysis feeds each rail from all four (0.41% worst drop on VDD at the functional
workload, release run of the second pass). With one pad open, that figure does not hold. The two
IO supply pairs feed the IO rails of the pad ring, which carry the current of the output drivers.
The drop along the IO rails and the simultaneous switching of the 17 east outputs (16 link bits
and ``tx_clk`` at 30 mA drive into 10 pF) have not been analysed, so the IOVDD decoupling of the
package and the board should allow for it.

Power-up and reset
==================

The chip has no power-on reset of its own, so ``rst_n`` must be held low from power-up until all
of the following hold:

1. VDD and IOVDD are within the range of the corners given under hand-off views. The kit's pad
   library gives no order for the two supplies, and the design adds none. Neither order has been
   simulated.
2. ``clk_core`` has run for at least the reset time that the :doc:`interface` gives for
   ``rst_n``.
3. ``test_mode`` and ``scan_en`` are low. Both must be tied low on the board in functional use.

When ``rst_n`` rises, each clock domain leaves reset through its own synchronizer on the second
edge of its own clock (specification, Resets). A receive clock may therefore start before or after
the release. A plane whose clock is absent stays in reset and is not alive, so every slot carries
the other plane, and its receivers hunt and join on their own once the clock runs.

The SPI slave accepts frames from the first core cycle after the reset ends. A frame whose
``spi_cs_n`` fell while ``rst_n`` was low is ignored whole, so the master must hold ``spi_cs_n``
high around the release. Software then brings the chip up as follows:

1. Read ID to check the SPI connection.
2. Write SEL_CFG, FORCE_LO, FORCE_HI, OFFSET and IRQ_EN as the card needs.
3. Write CTRL.RELOCK. OFFSET is used only at a lock, and the first frame pulse after the reset may
   already have locked the frame counter with the old value.
4. Wait until STATUS shows the lock and every link alive, then clear ALARM by writing ones.

A receiver reaches sync in one to two frames (hunt, then the framing word once more 8,750 nibbles
later), and its link becomes alive at the next byte-0 read that passes the aligner's checks. With
OFFSET inside the read window, every link should therefore be alive within about three frames
(375 us) of its clock and traffic starting. A relock that moves the frame counter drops every
link, and each rejoins at its next byte 0.

Clocks
======

.. list-table:: Clock inputs
   :header-rows: 1

   * - pin
     - frequency
     - phase
   * - ``clk_core``
     - 140 MHz (7.14 ns), timed with a 50% duty cycle
     - the reference of the chip
   * - ``rxa_clk``, ``rxb_clk``
     - 70 MHz, exactly half of ``clk_core``
     - any, against ``clk_core`` and against each other
   * - ``frame_pulse``
     - 8 kHz, one pulse every 17,500 core cycles
     - any against ``clk_core``

Frequency lock. Both receive clocks and the frame pulse must come from the same reference as
``clk_core``. The elastic buffers have no slip, so any frequency offset between a receive clock
and ``clk_core`` walks the read pointer toward the write pointer until the aligner's distance
check fails, the link is dropped and its slots move to the other plane. The phase may wander
slowly, as long as every link's frame start stays inside the read window that OFFSET sets. The
buffer holds 7.3 us, and link skew of up to 3 us leaves about 4 us for OFFSET and wander
(specification, Elastic buffer).

Jitter. The clock uncertainty of the constraints is what sign-off allows for jitter: 0.2 ns for
setup on ``clk_core`` and the clocks derived from it, 0.4 ns for setup on the receive clocks, and
50 ps for hold on every clock. A source with more jitter than that is outside what was signed off.

Frame pulse. The pulse is synchronized, so it may arrive at any phase of ``clk_core``. The first
pulse after a reset or a relock request locks the frame counter, and OFFSET sets where frame
counter 0 falls after it. Later pulses within two core cycles of the predicted one change nothing,
and three missed periods in a row drop the lock and raise the relock alarm (specification, Aligner
and frame counter).

Receive clock phases. Each plane's clock only has to be in phase with its own links, as given
under board timing. Its phase against ``clk_core`` and against the other plane is free, because
every crossing goes through the buffers and two-flop synchronizers. When a receive clock stops,
its four links are no longer alive once their write pointers have stood still for 8 core cycles,
and their slots move to the other plane.

Output clock. ``tx_clk`` is ``clk_core`` divided by two and inverted, so it is locked to
``clk_core``, and its phase follows the frame counter. It stops high while the core datapath is in
reset. A lock that changes the parity of the frame counter stretches one half period of
``tx_clk`` to two core cycles, so a framer must accept one such long half period at each relock.

Board timing
============

Each source-synchronous interface is timed at the chip's pins against its own forwarded clock, in
the functional constraints and with the figures that the :doc:`interface` gives under pins (link
timing). The figures hold at the bond pads, so any skew between a link and its clock on the board
or in the package counts against them. The other pins are asynchronous to every board clock.

.. list-table:: Board timing
   :header-rows: 1

   * - interface
     - pins
     - timed against
     - figures
   * - plane A links
     - ``rxa_link0`` to ``rxa_link3``
     - rising edge of ``rxa_clk`` at its pin
     - input window, interface (link timing)
   * - plane B links
     - ``rxb_link0`` to ``rxb_link3``
     - rising edge of ``rxb_clk`` at its pin
     - input window, interface (link timing)
   * - output links
     - ``tx_link0`` to ``tx_link3``
     - rising edge of ``tx_clk`` at its pin, 10 pF on every pin
     - framer setup and hold, interface (link timing)
   * - SPI
     - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``
     - none, the inputs are oversampled by ``clk_core``
     - in core cycles, interface (SPI)
   * - frame pulse, reset
     - ``frame_pulse``, ``rst_n``
     - none, each enters a synchronizer
     - pulse widths, interface (pins)
   * - interrupt
     - ``irq``
     - none, a level
     - follows ALARM and IRQ_EN one core cycle later, interface (registers)

The inputs are timed with the edge of a strong driver (an ``sg13g2_buf_4`` cell in the
constraints), so a slow board edge takes time out of the input window. Inside the chip each
asynchronous input is bounded to one core cycle from its pad to its synchronizer, and
``spi_miso`` and ``irq`` to two core cycles (14.28 ns) from their register to the pad, which the SPI timing of the
interface allows for.

Output load
===========

Every output (``tx_clk``, ``tx_link0`` to ``tx_link3``, ``spi_miso`` and ``irq``) is timed into
10 pF, which covers the framer's input and the board trace. The output pads
(``sg13g2_IOPadOut30mA``) drive it with transitions of about 2.5 ns at the slow corner and 1.2 ns
at the fast corner (hand-off timing models of the second pass's release database, commit 91400fb). The kit's Liberty for that
pad gives a maximum capacitance below 10 pF (2.6 pF slow, 4.5 pF typical, 9.7 pF fast), while its
delay tables reach 30 pF. Sign-off therefore times the outputs with the tables and lists the pad
pins as an exception with that reason. A heavier load is not covered. ``tx_clk`` and its data must
see the same load, because a difference shifts the data window against the clock at the framer.

Test access
===========

Scan, capture and memory BIST are run as the :doc:`test_procedure` describes. Scan needs the link
pads, ``test_mode``, ``scan_en``, ``rst_n`` and ``clk_core`` on the tester, and memory BIST the SPI
pins with both receive clocks running.

``scan_en`` is timed in capture mode like the other tester inputs: it may change 2.5 to 10 ns after
a rising edge of ``clk_core``, and the next edge must follow one capture period (50 ns) after that
edge. The specification (Test, scan enable) derives this from the test procedure, and the scan
flush bench checks that its tester program keeps it.

Spare cells
===========

The base layers carry 280 spare cells in 20 islands beside the units, for functional changes in
metal alone. The specification (Floorplan, spare cells) gives the islands, the mix and how a change
takes a spare. ``conduit_dps.spares`` lists every spare of the delivered database with its island,
kind, instance name and position. Spares are ``dont_touch``, their inputs are tied low through their
own tie cells and their outputs are open, so they are in no timing path of the delivered views.

Hand-off views
==============

``make handoff`` writes the views of the final database into ``build/flow/handoff/``. It then
reads each view back, the LEF and the timing models in OpenROAD and the netlist in OpenSTA with
each corner's SPEF and each mode's SDC, and stops on any warning. Last, it writes
``conduit_dps.manifest``, which lists every view with its size and SHA-256 checksum, the checksum
of the database and the commit, and it fails if a view is missing or empty.

.. list-table:: Hand-off views
   :header-rows: 1

   * - file
     - view
     - mode
     - corner
   * - ``conduit_dps.gds``
     - layout with seal ring and fill
     - all
     - all
   * - ``conduit_dps.lef``
     - abstract
     - all
     - all
   * - ``conduit_dps.v``
     - netlist
     - all
     - all
   * - ``conduit_dps_slow.lib``, ``conduit_dps_typ.lib``, ``conduit_dps_fast.lib``
     - timing model
     - ``func`` only
     - slow, typ, fast
   * - ``conduit_dps_slow.spef``, ``conduit_dps_typ.spef``, ``conduit_dps_fast.spef``
     - parasitics
     - all
     - slow, typ, fast (same RC)
   * - ``conduit_dps_func.sdc``, ``conduit_dps_shift.sdc``, ``conduit_dps_capture.sdc``,
       ``conduit_dps_bist.sdc``
     - constraints
     - one file per mode
     - all
   * - ``conduit_dps.pins.csv``
     - pin list
     - all
     - all
   * - ``conduit_dps.chains``
     - scan chain description
     - ``shift``, ``capture``
     - all
   * - ``conduit_dps.spares``
     - spare cells by island and kind
     - all
     - all

The corners are those of the kit's libraries. Every corner has its own SRAM timing, so no view
rests on a typical-only model.

.. list-table:: Corners
   :header-rows: 1

   * - corner
     - VDD
     - IOVDD
     - temperature
   * - slow
     - 1.08 V
     - 3.0 V
     - 125 C
   * - typ
     - 1.20 V
     - 3.3 V
     - 25 C
   * - fast
     - 1.32 V
     - 3.6 V
     - -40 C (the SRAM library is characterized at -55 C)

Timing models. Each Liberty file is a timing model of the functional mode at one corner, with the
library name ``conduit_dps_slow``, ``conduit_dps_typ`` or ``conduit_dps_fast``. OpenSTA writes it
from the final database with that corner's libraries alone, the extracted parasitics and the
functional constraints, with every clock propagated through its tree. It holds the setup and hold
of every receive link against its forwarded clock, the insertion delay of ``clk_core``,
``rxa_clk`` and ``rxb_clk``, the setup of ``rst_n``, ``frame_pulse`` and the SPI inputs from their
one-cycle bound, and the clock-to-output of ``spi_miso`` and ``irq``. Note the following:

* ``tx_clk`` and the output links carry no arc, because they are timed from ``clk_out``, which
  starts at the divider inside the chip. Their timing is given under board timing below.
* Bit 0 of a receive link can also have setup and hold against ``clk_core`` or the other plane's
  clock. These arcs come from the bounded path to the scan input of the first register of each
  chain, which is ignored while ``scan_en`` is low, and they drop out when the three clocks are
  declared asynchronous, as they are.
* The models are written without the board's driving cells, which the model writer would
  otherwise count into every arc from an input, the clock input's too. The integrator's own drive
  applies on top.
* The models carry no on-chip variation. With the 5% derate of the functional constraints,
  ``irq`` reaches its pin 13.32 ns after the ``clk_core`` edge at the slow corner (sign-off), and
  the slow model gives 12.39 ns into 10 pF with the clock propagated through its clock-tree arc
  (9.91 ns with an ideal clock), both on the release 1.0 run's database at commit 7256b0d.
* The test modes and memory BIST have no model. They are timed on the netlist with the mode's SDC.

Parasitics. The SPEF files are extracted by OpenRCX with the kit's rules, one session per corner.
The rules describe one process corner. Sign-off extracts its own SPEF with the same rules and
times the slow corner with 12% more wire capacitance and the fast corner with 12% less, so the
slow and fast files carry that scale in their capacitance unit (``*C_UNIT 1.12 PF`` and
``*C_UNIT 0.88 PF``) and the typical file the nominal unit. The resistance is the same in all
three. The timing models rest on the same scaled parasitics.

Constraints. Each SDC is the mode's constraint file read onto the final database and written out
again with every clock propagated. Generated clocks, case analysis and every pin in them are
resolved to the names of the final netlist, so the files need neither the flow nor each other.

Netlist and abstract. The netlist leaves out the physical-only cells (fill, decap, IO filler,
corner and bond-pad cells) and holds the 26,744 cells of the release 1.4 database that the kit's
Verilog models and Liberty files describe. The LEF abstract gives the die outline, the 73 bond pads
on TopMetal2 as pins (61 signal pins and the four supply nets) and one obstruction over the die
inside the seal ring on every metal layer up to TopMetal2.

Open items
==========

Release 1.4 (commit 6a3846b) is not signed off. Its release run ended ``SIGNOFF OPEN`` with one
item open, which ``signoff/pending`` lists as a fault of the sign-off command, and the project's
own checks all passed on that database.

.. list-table:: Open items of release 1.4
   :header-rows: 1

   * - item
     - figure
     - effect at the pins
   * - top routing layer of the routing check
     - the 61 signal ports are the bond pads, which the kit draws on TopMetal2; no signal or clock
       wire lies above Metal5 outside the pads (``make check-top-layer``, 178,691 segments)
     - none
