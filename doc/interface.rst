==========================
Conduit-DPS interface
==========================

This document gives what is seen at the pins and in the registers, fully enough to verify the
chip from. The behaviour behind it is in the Conduit-DPS specification.

Pins
====

.. list-table:: Signal pins
   :header-rows: 1

   * - pin
     - side
     - direction
     - function
   * - ``rxa_clk``
     - west
     - in
     - plane A forwarded clock, 70 MHz
   * - ``rxa_link0[3:0]`` to ``rxa_link3[3:0]``
     - west
     - in
     - plane A links, sampled on the rising edge of ``rxa_clk``; bit 0 of link ``k`` is also
       scan input ``k``
   * - ``rxb_clk``
     - north
     - in
     - plane B forwarded clock, 70 MHz
   * - ``rxb_link0[3:0]`` to ``rxb_link3[3:0]``
     - north
     - in
     - plane B links; bit 0 of link ``k`` is also scan input ``k + 4``
   * - ``tx_clk``
     - east
     - out
     - forwarded output clock, 70 MHz, inverse of ``clk_out``
   * - ``tx_link0[3:0]`` to ``tx_link3[3:0]``
     - east
     - out
     - output links, changing on the falling edge of ``tx_clk``; ``tx_link{k mod 4}[k div 4]``
       is also scan output ``k``
   * - ``clk_core``
     - south (corner slot)
     - in
     - 140 MHz core clock; test clock in test modes
   * - ``rst_n``
     - south
     - in
     - asynchronous chip reset, low active; hold at least 4 core cycles
   * - ``frame_pulse``
     - south
     - in
     - 8 kHz frame pulse, asynchronous, high for at least 2 core cycles
   * - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``
     - south
     - in
     - SPI slave inputs, asynchronous, oversampled
   * - ``spi_miso``
     - south
     - out
     - SPI slave output, low while ``spi_cs_n`` is high
   * - ``irq``
     - south
     - out
     - interrupt, high active, level
   * - ``test_mode``, ``scan_en``
     - south
     - in
     - test controls; both low in functional use

Each side also has one core VDD and one core VSS pad, and the south side has an IOVDD and IOVSS
pair at each end: 73 pads in all.

Link timing. Receive data changes from 2.0 ns to 6.0 ns after each rising edge of the forwarded
clock, taken at the pins (input delay of 6.0 ns maximum and 2.0 ns minimum), and is stable for the
rest of the period. Output data changes on the rising edge of ``clk_out`` and ``tx_clk`` rises
half a period later, so a framer sees 5.0 ns of setup and 1.0 ns of hold into 10 pF.

Link format. Nibbles are sent high nibble first, one per clock. The frame is 4,375 bytes per
125 us: framing word 0xF6 0x28, five BIP-8 bytes, 318 reserved bytes and 4,050 payload bytes of
five byte-interleaved slots, as the specification's frame table gives. The outputs carry the same
format with regenerated framing and BIP-8, and 0x00 in the reserved bytes.

SPI
===

The slave works in mode 0: ``spi_mosi`` is sampled on the rising edge of ``spi_sclk``, and
``spi_miso`` changes 3 to 7 core cycles after a rising edge and holds until 3 core cycles after the
next one. ``spi_sclk`` may run at most at one eighth of the core clock, with high and low times of
at least 4 core cycles. ``spi_cs_n`` must fall at least 4 core cycles before the first rising edge
of ``spi_sclk`` and stay high for at least 8 core cycles between frames.

A frame is 48 bits, most significant bit first:

.. list-table:: SPI frame
   :header-rows: 1

   * - bits
     - field
   * - 47
     - 1 for a read, 0 for a write
   * - 46:40
     - register address
   * - 39:32
     - turnaround, ignored; ``spi_miso`` is 0
   * - 31:0
     - write data, or read data on ``spi_miso``

A read is taken from the register 3 to 5 core cycles after the rising edge of bit 40 (a counter
up to 6 cycles later still) and shifted out from bit 31. ``spi_miso`` is 0 outside the 32 data
bits of a read, and returns to 0 at most 5 core cycles after ``spi_cs_n`` rises. A write takes
effect 3 to 5 core cycles after the rising edge of bit 0. A frame that ends early (``spi_cs_n``
rises before bit 0) writes nothing, but a read frame that ends after bit 40 has still read its
register, and a counter read has loaded MON_HIGH. Bits after bit 0 are ignored. A frame whose
``spi_cs_n`` falls while the chip is in reset is ignored whole, as is a frame that a reset cuts
while ``spi_cs_n`` stays low. For a fall within one core cycle of the rise of ``rst_n`` the
outcome is free.

Registers
=========

Registers are 32 bits. Unlisted bits read 0; unlisted addresses read 0 and ignore writes.

.. list-table:: Register map
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ID
     - R
     - 0xC0D5_0001
     - identification
   * - 0x01
     - CTRL
     - RW
     - 0
     - [0] RXA_RST, [1] RXB_RST, [2] OUT_RST, [3] CORE_RST: soft reset of one domain while set;
       [8] RELOCK and [9] CNT_CLR: write 1 to request, read 0
   * - 0x02
     - OFFSET
     - RW
     - 0
     - [14:0] core cycles from the synchronized frame pulse to frame counter 0
   * - 0x03
     - SEL_CFG
     - RW
     - 0x0000_FF02
     - [3:0] HOLDOFF in frames; [15:8] THRESHOLD, the highest history sum of the plane moved to
   * - 0x04
     - FORCE_LO
     - RW
     - 0
     - two bits per output slot ``k = 5 * link + slot`` for ``k`` 0 to 15: 0 and 3 automatic,
       1 force plane A, 2 force plane B
   * - 0x05
     - FORCE_HI
     - RW
     - 0
     - [7:0] the same for ``k`` 16 to 19
   * - 0x06
     - SELECT
     - R
     - 0
     - [19:0] selected plane of output slot ``k`` (1 = plane B)
   * - 0x07
     - STATUS
     - R
     - 0
     - [0] locked; [1] BIST busy; [9:2] link alive (A0 to A3, B0 to B3); [17:10] receiver in
       sync (same order). STATUS reads 0 while ``CTRL.CORE_RST`` is set.
   * - 0x08
     - ALARM
     - R, write 1 to clear
     - 0
     - sticky: [0] relock; [1] frame pulse miss; [9:2] link lost; [17:10] out of window; [18] BIST
       done; [19] BIST failed
   * - 0x09
     - IRQ_EN
     - RW
     - 0
     - one enable per ALARM bit
   * - 0x0A
     - BIST_CTRL
     - RW
     - 0
     - [0] START: write 1 to start, read 0; [1] INVERT: compare against inverted data, so that
       every macro must fail. This checks the compare paths, and BIST_STATUS then reports pass
       when all nine macros failed
   * - 0x0B
     - BIST_STATUS
     - R
     - 0
     - [0] busy; [1] done; [2] pass; [11:3] fail per macro (A0 to A3, B0 to B3, monitor);
       [12] plane A did not acknowledge; [13] plane B did not acknowledge. A core or chip reset
       clears BIST_STATUS, which reads 0 until the next BIST command starts.
   * - 0x0C
     - MON_HIGH
     - R
     - 0
     - errored-frame count (bits 63:32) of the counter read last
   * - 0x40 to 0x67
     - MON
     - R
     - 0 after clear
     - error count sum (bits 31:0) of pair ``i = address - 0x40 = 20 * plane + 5 * link + slot``;
       the read also loads MON_HIGH from the same word

``irq`` is high while any ALARM bit and its IRQ_EN bit are both set. It is registered and
follows a change of either one core cycle later.

The link-lost alarm of a link is set when it stops being alive; the out-of-window alarm when one of
its aligner checks fails. The relock alarm is set when a lock is dropped by three misses or a
RELOCK request. The frame pulse miss alarm is set on every missed frame period while locked.
BIST done is set when a BIST command ends, and BIST failed when it ends without a pass. A core
reset raises no alarm.

Writing 1 to RELOCK, CNT_CLR or START makes one request, and writing 0 there has no effect. Writes
to read-only registers are ignored. BIST_STATUS.done is set when a command ends and cleared when the
next command makes the controller busy or by a reset. The pass, fail and acknowledgement bits keep the result of
the last command until the next one starts or a reset.

A counter read returns 0, and loads 0 into MON_HIGH, while the counters are being cleared, while
memory BIST holds the monitor SRAM and while ``CTRL.CORE_RST`` is set.

Requests that meet
==================

.. list-table:: Outcome where requests meet on one address or resource
   :header-rows: 1

   * - requests
     - outcome
   * - port A write and port B read of one buffer address in one cycle
     - cannot happen while the link is alive: the aligner keeps the read at least 8 words behind
       the synchronized write pointer and stops reading a link outside the window. The SRAM has no
       collision handling, so a byte-0 load is checked on the distance before the link is read on.
   * - SPI counter read against the monitor's update walk
     - the read takes priority and returns the counter before or after a whole read-modify-write,
       never a mixture. MON_HIGH comes from the same word.
   * - SPI counter read during a clear
     - returns 0.
   * - forced selection against errors and hold-off
     - a forced slot takes the forced plane at its next first payload byte, whatever its errors
       and hold-off. A hold-off counter still loaded when the force is removed counts on from its
       value.
   * - forced selection of a plane that is not alive
     - the slot carries all-ones for as long as the forced plane is not alive.
   * - selected plane not alive in mid-frame
     - the slot carries all-ones from the first payload byte read after the link stops being
       alive, and moves to the live plane at its next first payload byte without hold-off.
   * - BIST start while traffic runs
     - receivers stop at a word boundary, the aligner and monitor stop, and the macros switch to
       BIST only after two idle cycles. Traffic is lost while BIST runs; the output keeps its
       framing and carries all-ones payload.
   * - BIST start with a receive clock stopped or a plane in reset
     - that plane does not acknowledge; after 1,024 cycles the command ends with its time-out bit,
       without BIST, and traffic resumes.
   * - BIST start while BIST is busy
     - ignored.
   * - RELOCK request and a frame pulse in the same cycle
     - the lock is dropped and that pulse is not used; the next pulse locks.
   * - CNT_CLR during an update walk
     - the walk stops and the clear runs; the next frame's walk starts from cleared counters.
   * - register write in the same cycle as a status event
     - for ALARM, a write-1-to-clear and a new event on one bit leave the bit set.
   * - access while the logic behind the port is in reset
     - none accepted: a receiver in reset writes nothing, SPI frames are ignored in chip reset.
   * - access in the first cycle after a reset ends
     - accepted normally: a receiver samples its first nibble, the SPI slave sees a frame whose
       chip-select falls in that cycle.

Test modes
==========

Scan and memory BIST are run as the Conduit-DPS test procedure gives them, with the pin states of
each mode and the tester's timing.
