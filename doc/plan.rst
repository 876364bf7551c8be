==========================
Conduit-DPS specification
==========================

Conduit-DPS sits on each line card of a redundant SONET/SDH cross-connect. It receives the same
traffic from two fabric planes, A and B, checks every STS-1 time slot on both, and passes the clean
copy of each slot to the card's framers. It is built in IHP SG13G2 with a 140 MHz core clock, nine
SRAM macros and about 30,000 cells inside a pad-limited ring of 73 pads.

The ports, registers and the SPI frame are specified in the interface document. This document
specifies the behaviour behind them, the clocks, modes and test structures, and the floorplan.

Rates and frame
===============

Each plane delivers four links of 4 bits at 70 MHz with one forwarded clock per plane, so a link
carries 35 Mbyte/s. A fabric frame lasts 125 us and holds 4,375 bytes per link. Bytes are sent high
nibble first.

.. list-table:: Fabric frame, per link
   :header-rows: 1

   * - byte index
     - content
   * - 0, 1
     - framing word 0xF6, 0x28
   * - 2 to 6
     - BIP-8 of slots 0 to 4, computed over that slot's payload bytes of the previous frame
   * - 7 to 324
     - reserved (318 bytes); ignored on receive, sent as 0x00
   * - 325 to 4,374
     - payload, 4,050 bytes of five byte-interleaved STS-1 slots; payload byte ``k`` (counting
       from 0 at byte 325) belongs to slot ``k mod 5``, so each slot has 810 bytes

BIP-8 is even bit-interleaved parity: bit ``i`` of the BIP byte is the XOR of bit ``i`` of every
payload byte of the slot in the previous frame. The error count of a slot in a frame is the number
of bit positions (0 to 8) in which the received BIP byte differs from the parity computed over the
bytes actually received.

The core period is 7.14 ns, so one frame is exactly 17,500 core cycles. Four links deliver 17,500
bytes per plane per frame, and the core handles one byte per plane in every cycle, round-robin over
the four link positions, with no idle cycle.

Data path
=========

Receiver
--------

Each of the eight receivers (``dps_rx_link``) runs on its plane's receive clock. It samples the
nibble on every rising edge, finds the framing word at any nibble phase and packs bytes.

.. list-table:: Framing states
   :header-rows: 1

   * - state
     - entered when
     - writes to the buffer
   * - hunt
     - reset, or four frames in a row whose framing word was wrong
     - no
   * - presync
     - the four nibbles F, 6, 2, 8 are seen in hunt
     - no
   * - sync
     - the framing word is seen again exactly 8,750 nibbles later; otherwise back to hunt
     - yes

In sync the receiver keeps its byte and nibble count from the frame it locked to (flywheel). A
wrong framing word sets the framing-error tag on that frame's first word and counts one miss; a
right one clears the miss count.

In hunt the receiver compares the last four nibbles with F, 6, 2, 8 on every clock, which is how
it finds the framing word at any phase. Presync and sync look only at the expected position, so a
copy of the framing word inside the payload costs at most one frame in a false presync.

In sync the receiver writes one 16-bit word per byte into its buffer:

.. list-table:: Buffer word
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - the byte
   * - 8
     - frame start, set on byte 0 only
   * - 12:9
     - BIP-8 error count, 0 to 8, on bytes 2 to 6 (the count of slot ``byte - 2``); 0 elsewhere
   * - 13
     - framing error, on byte 0 of a frame whose framing word was wrong
   * - 14
     - BIP invalid, on bytes 2 to 6 when the previous frame was not received whole in sync
   * - 15
     - 0

The slot number is not stored, because the frame counter gives it. Putting each slot's count in
the tags lets the selector and the monitor learn it in the core domain without another crossing.

The receiver writes every byte from byte 0 of the frame whose framing word completes sync up to
byte 4,374 of the frame before the fourth wrong framing word. Byte 0 of that fourth frame is not
written, so a loss of sync never leaves a frame-start word behind. Each byte is held back by one
byte, because byte 0 must carry the framing check, which ends with byte 1. The SRAM write of a byte
takes place on the fourth receive clock edge after the edge that samples its low nibble.

The BIP-8 parity of each slot is accumulated in every state and cleared when its BIP byte has
been compared. On bytes 2 to 6 of the first frame written after sync is reached, the BIP invalid
bit is set and the count is 0.

BIST stop. The receiver takes its plane's stop request through a two-flop synchronizer and stops
writing between two words. It holds ``stop_ack`` high from the edge of its last write until the
request has fallen, then resumes with the next word at the write address where it stopped.
Framing, flywheel and BIP-8 keep running meanwhile, so the BIP words after a stop are valid. A
receiver that is hunting acknowledges like one in sync, and a receiver in reset holds ``stop_ack``
low, so a plane in reset never acknowledges.

Elastic buffer
--------------

Each link has one two-port 256x16 SRAM (``dps_elastic_buffer``). Port A writes on the receive clock,
port B reads on the core clock. The write side holds the 8-bit write pointer, which increments with
every word, its Gray copy, and the address of the last frame-start word with a toggle that changes
each time that address is loaded. The write pointer is the address of the next word to be written.
The core side synchronizes the Gray pointer and the toggle through two flip-flops each, converts the
pointer to binary, and captures the frame-start address when it sees the toggle change (held data
behind a synchronized toggle: the address is stable for a whole frame before and after). It also
synchronizes the receiver's sync state for the status register.

256 words hold 7.3 us per link. Skew of up to 3 us between any two links leaves about 4 us of
window for the read offset.

Read side registers sit beside each macro. ``B_DOUT`` is registered beside its pins with no logic
in between but the test bypass. This ``DOUT`` register loads on every core clock, and the macro
holds ``B_DOUT`` between reads. In test mode it loads ``{read_address, read_address}`` instead,
because the SRAM clocks are stopped.

The core-side write pointer is registered after the Gray-to-binary conversion. It shows a write
two to three core cycles after the receive clock edge of that write, or one cycle later when a
synchronizer flip-flop resolves late, so never more than four. The frame-start address and its
one-cycle notice ``frame_start_new`` come one core cycle after the write pointer has moved past the
frame-start word.

A notice is given only while the synchronized sync state of the receiver is high. A receive reset
clears the toggle and the receiver's sync state at the same moment. Because the toggle is taken one
core cycle later than the sync state, the reset never announces address 0. After a core reset
alone the buffer may announce the last frame-start address once more, which is still correct.
During a receive reset the Gray pointer jumps to 0, and the core can see one value in between that
is not next to either. The aligner holds the link not alive while ``rx_reset`` is high, so that
value is never used.

Aligner and frame counter
-------------------------

The aligner holds a free-running frame counter from 0 to 17,499 in core cycles, which is the core's
time base. In the cycle when the counter holds ``c``, the aligner issues the reads for link
position ``c mod 4`` and byte index ``c div 4``, on both planes. The byte kind (framing, BIP,
reserved, payload), the slot and the link position travel with each read as a tag.

Lock. The frame pulse is synchronized through two flip-flops and its rising edge is detected. When
the aligner is not locked, the first detected edge locks it: in the next cycle the counter holds
``(17,500 - OFFSET) mod 17,500``, so it reaches 0 exactly ``OFFSET`` cycles later (``OFFSET``
values above 17,499 act as 17,499). OFFSET is used only at that moment, so a new value takes effect
at the next lock, and software writes RELOCK after changing it.

When locked, the predicted edge is the one detected exactly 17,500 cycles after the locking edge,
in the cycle in which the counter holds ``17,499 - OFFSET``. An edge detected up to two cycles
before or after it changes nothing. A frame period in which no edge lands in that five-cycle
window is a miss. Three misses in a row drop the lock and raise the relock alarm, and the next edge
locks again. A software relock request drops the lock at once, and the next edge locks. A relock
request in the cycle of a detected edge drops the lock and that edge is not used, whether the
aligner was locked or not. A relock request while unlocked raises no alarm. Locking never happens
on any other edge, because a frame pulse in the synchronizer's aperture would otherwise move the
time base by one cycle.

The counter runs whether or not it is locked, and links are loaded and read on it in the same way,
so traffic passes on the free-running counter when no frame pulse arrives. A lock that finds the
counter already at the value it loads changes nothing else. A lock that moves the counter makes
every link not alive from the next cycle on, when the first read of the new count is issued. The
funnel takes a word's valid bit from the alive state two cycles after its read, so the words of the
reads issued in the cycle of the locking edge and in the cycle before it are invalid. Their checks
are not made, so they raise no out-of-window alarm. Each link reloads at its next byte-0 read,
which can be the first read of the new count. Every slot then takes a forced plane at the first of
its payload bytes that the new count reaches.

The frame counter also gives the output clock's phase: the output clock rises at the core edges
after which the counter is even. While the datapath is in reset the divider is held low, so the
first rising edge after reset comes when the counter reaches 2. A lock that changes the counter's
parity stretches one half period of the output clock to two core cycles, never less than one.

Read pointers. Each link has an 8-bit read pointer. At the read of byte 0 of a link:

* if the link is alive, the pointer simply continues (it increments by one every read, and
  4,375 words later it lands on the next frame start by itself);
* if the link is not alive and its fresh bit (see Checks) is set, the pointer is loaded with the
  latest frame-start address. This happens after the first lock, after a link fails, and after
  memory BIST, and lets a recovered link rejoin alone without disturbing the frame counter or any
  other link.

A link that is not alive and whose fresh bit is clear is not read at its byte 0 and raises no
alarm.

Checks. At every read of byte 0 the aligner checks that the word read carries the frame-start tag
and that the link's fresh bit is set, and at every read that the distance from the read address to
the synchronized write pointer, ``(write - read) mod 256``, lies between 8 and 248. The distance is
taken in the cycle in which the macro samples the read. A failed check raises the out-of-window
alarm of that link, marks the word of the failing read invalid and makes the link not alive. A
byte-0 read that passes every check makes a link alive from its next read on.

The fresh bit of a link is set when a frame-start address arrives and cleared at each byte-0 slot
of the link. An address whose word has since been overwritten then fails the tag check. Whether a
link whose write pointer has stopped raises the out-of-window alarm at such a load is free. The
fresh bit is also cleared while the link's receive domain is held in soft reset, while the datapath
is quiesced for BIST and by the recheck after it, so a link always reloads from a frame start
written after those events.

Alive. A link is alive while its checks pass, its synchronized write pointer has moved within the
last 8 core cycles, and its receive domain is not held in soft reset. The aligner reads only alive
links, apart from the byte-0 read of a link that is being loaded. A word from a link that is not
alive is marked invalid. The link-lost alarm is raised whenever an alive link stops being alive,
which includes a lock that moves the counter and the stop of the receivers for memory BIST.

Quiesce. While the BIST controller quiesces the datapath, the aligner issues no read from the next
cycle on and every link is not alive. After BIST each link rejoins at a byte-0 read as above.

Funnel. One 4:1 mux per plane selects the word of the current link position from the registers
beside the macros and registers it with its valid bit and tag.

Selector
--------

The selector is time-shared across the four link positions. There are 20 output slots (5 slots on
each of 4 links), each with a plane selection, and 40 slot-plane pairs, each with a history.

History. For each pair the selector keeps the error counts of the last ``HISTORY_DEPTH`` frames
(4 bits each) and their sum. The history is organised in four banks, one per link position. When
the BIP word of slot ``s`` of link ``l`` is read (byte ``2 + s``), both planes' counts for that
pair are shifted in. The count shifted in is 8 when the word is invalid (link not alive) or carries
the BIP-invalid tag, and the count in the word otherwise. The newest entry of a pair, which the
monitor walks, shows the count two cycles after the BIP word leaves the funnel.

``HISTORY_DEPTH`` is 16. The accepted range was 4 to 16, and the first synthesis at 8 gave about
half the planned cell count, so the top of the range is used. A count therefore leaves the sum
exactly 16 frames after it entered, and the selector holds 40 x 16 x 4 = 2,560 history flip-flops
and 40 sums of 8 bits.

Decision. Two cycles after the BIP word, one shared decision stage sets the slot's plane, with
``cur`` the current plane and ``oth`` the other. At most one slot is decided per cycle, since the
BIP words of the four link positions arrive one per cycle.

1. If the slot is forced to a plane, that plane is selected and the hold-off counter keeps its
   value.
2. Otherwise, if ``cur``'s link is not alive and ``oth``'s is, the slot moves to ``oth`` and its
   hold-off counter is loaded with ``HOLDOFF``.
3. Otherwise, if the hold-off counter is not zero, it counts down by one and the slot stays.
4. Otherwise, if ``cur``'s newest count is greater than ``oth``'s newest count and ``oth``'s
   history sum, which already includes its newest count, is at most ``THRESHOLD``, the slot moves
   to ``oth`` and the hold-off counter is loaded with ``HOLDOFF``.
5. Otherwise the slot stays.

The link states are those of the cycle of the decision. For example, with ``HOLDOFF`` at 2 a slot
that moves in frame ``n`` stays on its new plane in frames ``n + 1`` and ``n + 2`` whatever the
counts, unless it is forced or its link fails, and can move back in frame ``n + 3``.

The newest counts describe the previous frame, since the BIP words of frame ``n`` arrive in frame
``n + 1``. A decision made at byte ``2 + s`` takes effect at the slot's first payload byte in the
same frame, so it uses the newest count, and every slot changes plane only at that point. SELECT
shows the plane of the slot's latest payload byte, so it also changes at the first payload byte.

Forced selection. A force that is written between a slot's BIP byte and its first payload byte
still takes effect at that payload byte. A force that is removed in that interval leaves the slot
on the forced plane for the rest of the frame, and the rule above resumes at the next BIP byte.

Payload bytes. For a payload byte, the selector passes the byte of the slot's selected plane. When
that plane's word is invalid (its link is not alive), it passes 0xFF (all-ones), whether or not the
other plane is alive. Such a slot moves to the live plane, without hold-off, at its next first
payload byte, unless it is forced. Non-payload bytes pass through with their tag, since the
formatter replaces them.

Freeze and clear. While the datapath is quiesced for BIST no BIP word is taken in, so no history,
decision or hold-off counter changes. The clear after BIST sets every history entry, sum and
hold-off counter to zero, and keeps each slot's selected plane and its force. The history is
cleared by shifting in zeros for ``HISTORY_DEPTH`` cycles. A BIP word that arrives in that time is
not taken in, and its slot is not decided in that frame. A forced slot still takes its forced plane
at the first payload byte.

Formatter
---------

The formatter builds each output link's frame: the framing word 0xF6 0x28 on bytes 0 and 1, the
BIP-8 of each output slot's payload bytes of the previous output frame on bytes 2 to 6, 0x00 on
the reserved bytes, and the selector's bytes on the payload. It needs no counter of its own,
because the lane tag gives the byte kind, the slot and the link. There are 20 BIP accumulators, one
per link and slot. Each payload byte is added into its slot's accumulator, and at the slot's BIP
byte the accumulator is sent and cleared. The accumulators are reset to zero, and the first frame
after a core reset carries the BIP-8 of the payload bytes sent since the reset.

Each link has a byte register in the core domain with a toggle flag that changes on every load,
and a 4-bit register on ``clk_out`` beside the east pads that drives the link. At the first
``clk_out`` rising edge that sees the toggle changed, the nibble register takes the high nibble,
and at the next edge the low nibble. An edge with neither drives 0.

A byte register is loaded only at a core edge at which ``clk_out`` does not rise, and a byte whose
load would fall on a rising edge is held for one more core cycle. In steady state links 0 and 2 are
loaded at core edge 4 of the read pipeline, one core cycle before a ``clk_out`` edge, and links 1
and 3 at edge 5. After a chip or core reset the formatter loads nothing until the first byte of the
restarted count reaches it, so link 0 sends 0xF6 0x28 first. The nibbles that a link sends before
its first byte are free. Every byte register therefore changes between two ``clk_out`` edges, after
every reset and lock as well, which gives each crossing a full core cycle of setup and of hold and
keeps a zero-delay simulation in step with the silicon. For example, a link 1 byte read while the
counter holds 5 is chosen at edge 3, held at edge 4 and loaded at edge 5, after which the counter
holds 11. ``clk_out`` rises at edge 6 with its high nibble and at edge 8 with its low nibble.

The copy of the toggle on ``clk_out`` has no reset. It keeps following the toggle while the output
domain is held in reset, and after the release the first edge that sees a change starts a whole
byte, with the link in phase.

Monitor
-------

The monitor keeps one 64-bit word per slot-plane pair in the 64x64 SRAM: the sum of error counts
(bits 31:0) and the number of frames with a non-zero count (bits 63:32), both saturating. Pair
index ``i = 20 * plane + 5 * link + slot`` (plane A is 0) is also the SRAM address.

Once per frame, after the last BIP word of link 3 has been read, the monitor walks the selector's
newest history entry of each of the 40 pairs in index order through a read-modify-write. It uses
only cycles in which no SPI read waits. An SPI read takes priority, and a read-modify-write is
never split, so a read returns a counter from before or after a whole update. The walk ends long
before the next frame's counts arrive.

The walk starts two cycles after that BIP word's tag leaves the funnel, when the selector's newest
counts have settled. A read-modify-write takes four cycles: the read, the capture of ``A_DOUT`` in
the register beside the macro, the addition and the write. A counter read takes three cycles of the
port and is answered at most 6 cycles after its request, even in mid-walk. The last counter of a
frame is therefore written no later than 170 core cycles after link 3's byte 6 is read, plus 3
cycles for each counter read served in between.

After reset, after memory BIST and on a software clear request, the monitor writes zero to all 64
words (64 cycles). Reads during that walk return zero. A clear stops an update walk at once. A frame
whose walk would start while a clear runs is not counted, and the counters start again from the
next whole frame.

While the BIST controller holds the SRAM (``quiesce``), the monitor makes no access from the next
cycle on and serves counter reads without the SRAM. An update whose write has not been issued is
dropped and repeated from its read once the hold ends. A frame whose last BIP word arrives during
the hold is not counted, because the selector history does not move then either.

In both test modes the register beside the macro loads the write data register instead of
``A_DOUT``, because the macro is stopped and its output is unknown to scan.

Control
-------

The SPI slave, the registers and the interrupt run on the core clock, which oversamples SCLK (at
most one eighth of the core clock). The SPI frame and the register map are in the interface
document.

SCLK, chip select and MOSI each pass a two-flop synchronizer, and one more flop on SCLK finds its
rising edge. A counter takes the edges of a frame up to 48 and ignores any after that. After 8 bits
the command (read bit and address) is registered and a read goes to the registers at once. A write
goes after bit 0. One 32-bit shift register takes MOSI, and for a read it is loaded with the answer
during the turnaround and shifted out from bit 31. MISO comes from a flop that follows the shift
register one cycle after each edge is taken. Counted from the SCLK pin, MISO changes 3 to 4 core
cycles after a rising edge, or 5 when the synchronizer resolves late, and a write reaches its
register in the same cycle.

The registers answer a read in the next cycle, apart from the counters, which wait for the
monitor's read port. While ``CTRL.CORE_RST`` is set the registers answer a counter read
themselves, because the monitor is held in reset. Each request bit gives a one-cycle pulse per write of 1, and
``irq`` is registered.

Pipeline and latency
====================

.. list-table:: Read pipeline
   :header-rows: 1

   * - core edge
     - stage
     - where
   * - 0
     - the macro samples the read address (the buffer read)
     - each macro
   * - 1
     - ``B_DOUT`` registered beside each pin
     - each macro
   * - 2
     - 4:1 link mux per plane, registered (funnel)
     - inner corner of the SRAM groups
   * - 3
     - slot decision applied, chosen byte registered
     - selector
   * - 4
     - framing and BIP-8 inserted, per-link byte register
     - formatter
   * - 5 or 6
     - high nibble in the link's register on ``clk_out``
     - beside the east pads

``clk_out`` rises on every second core edge, so the latency from a buffer read to the output
register is 5 core cycles for link positions 0 and 2 and 6 for positions 1 and 3. The frame counter
fixes both the round-robin position and the divider's phase, so these figures hold after every
reset and every lock.

The macro's clock-to-``DOUT`` is about 5.1 ns at the slow corner. With wire and setup this leaves
about 0.8 ns, which is why each ``DOUT`` bit is registered beside its own pin. The SRAM clock pins
lead these registers by about 0.3 ns, within the range derived under Clocks.

Resets
======

``rst_n`` resets the whole chip. The CTRL register holds one soft reset for each clock domain. Each
domain has its own reset synchronizer, which asserts at once and releases on the second edge of its
clock.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - domain
     - held by
     - what happens
     - after release
   * - receive A or B
     - ``CTRL.RXA_RST`` or ``RXB_RST``
     - the plane's four receivers return to hunt and stop writing; its write pointers and
       frame-start addresses return to 0. The aligner sees those links not alive at once, their
       slots count 8 errors and move to the other plane.
     - the receivers hunt and sync again; each link rejoins alone at a byte-0 read whose checks
       pass.
   * - output
     - ``CTRL.OUT_RST``
     - the output nibble registers drive 0; ``tx_clk`` keeps running.
     - each link stays at 0 until its next byte boundary and then resumes in phase, with the byte
       that the formatter holds.
   * - core datapath
     - ``CTRL.CORE_RST``
     - aligner, selector, formatter, monitor and BIST controller return to reset: unlocked, all
       slots on plane A, history and hold-off zero, counters cleared afterwards. Registers and SPI
       keep working. A core or chip reset clears BIST_STATUS, which reads 0 until the next BIST
       command starts.
     - the frame counter runs from 0 and the next frame pulse locks it.
   * - whole chip
     - ``rst_n``
     - every domain and every register.
     - registers at their reset values.

No port accepts a transfer while the logic behind it is in reset: a receiver in reset writes
nothing, the SPI slave ignores frames while the chip is in reset, and the SRAM ports see no access.
A frame that starts in the first cycle after a reset ends is handled normally.

Clocks
======

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - source
     - period
     - domain
   * - ``clk_core``
     - port ``clk_core``, south-west corner
     - 7.14 ns
     - core
   * - ``rxa_clk``, ``rxb_clk``
     - ports of those names
     - 14.28 ns
     - receivers, port A of their buffers
   * - ``clk_out``
     - divider flip-flop, defined on the buffer after it
     - 14.28 ns
     - output registers
   * - ``tx_clk``
     - generated on port ``tx_clk``, inverse of ``clk_out``
     - 14.28 ns
     - forwarded output clock
   * - ``clk_test``
     - port ``clk_core`` in test modes
     - 12.5 ns (shift), 50 ns (capture)
     - all flip-flops
   * - ``shift_clk0`` to ``shift_clk3``
     - the four group clock gates
     - 50 ns, rising 12.5 ns apart
     - one shift group each

The receive clocks are frequency-locked to the core but of unknown phase, so they are asynchronous
to it and to each other. Data crosses through the SRAM. Control crosses through two-flop
synchronizers: the Gray write pointer, the frame-start address as held data behind a synchronized
toggle, the receivers' sync state, the BIST stop request and its acknowledgement.

The output data changes on the rising edge of ``clk_out`` and ``tx_clk`` rises half a period later,
so the framer's 5.0 ns setup and 1.0 ns hold are met with the clock centred in the data eye.

Pins in the test modes. The tester holds its output strobe for 8% of the test period, which is 4 ns
in capture and in each group's shift cycle, and at the fast corner an output register reaches its
pad about 2.8 ns after the ``clk_core`` edge. So each output pad is driven through a short chain of
delay cells (up to ten of about 0.3 ns each at the fast corner), and ``tx_clk`` takes one cell more
than the longest link chain, so that clock and data still arrive together at the framer. In shift the
asynchronous inputs reach their synchronizers through delay cells for the same reason. The tester's
timing is given in the test procedure.

The same chains bound the functional timing of ``spi_miso`` and ``irq``. Their path must take at
least 4.5 ns from the test clock edge at the fast corner, and every cell on it, the pad included,
is 2.5 to 3 times slower at the slow corner, so the path takes about 13 ns there. The functional
bound on these two pins is therefore two core cycles (14.28 ns), which leaves room at both corners
and keeps MISO within the 3 to 7 core cycles after a rising SCLK edge that the interface states.
The flow keeps 0.15 ns over the tester's hold on the placement estimate and marks the chains
dont_touch, and an ECO on the routed database adds cells where the extracted figure is short of
0.18 ns: a whole delay cell at the pad (about 0.24 ns at the fast corner), or, where the output is
short by 0.05 ns or less, small buffers (``sg13g2_buf_1``) in front of the first cell of its chain,
each about 0.045 ns at the fast corner and 0.13 ns of functional setup at the slow one (what two did
to ``spi_miso`` in the release 1.1 run), and only as many as keep that setup above 0.95 ns. The
links take whole cells only, since ``tx_clk`` follows
them.

Hold between registers in the test modes. A path that crosses between functional clock domains (a
scan path from one domain's register into another's, or a pointer into its synchronizer) has no
hold check in functional mode, where the flow repairs hold, but in shift and capture both of its
ends run on the test clock through different branches of the tree. The flow therefore repairs hold
in each test mode as well: at the tree, every scan input and every synchronizer's first stage with
less than 0.1 ns on the placement estimate at the fast corner gets a delay cell, and the ECO on the
routed database adds a cell in front of any register pin whose extracted hold slack in shift or
capture is short of 0.05 ns. Other data pins are paths of one functional clock, which the
functional repair keeps with its own margin.

Clock tree. The core clock runs from the corner pad as a planned trunk to a root near the core
centre, where the four group clock gates, the divider and the phase counter sit, and balanced
branches go to the four quadrants. Insertion delay is at most 3.5 ns from the pad at the slow
corner.

Skew. The skew of a domain is the spread of clock arrival over the registers and SRAM clock pins
that exchange data in that domain. It is at most 0.6 ns in every domain and every shift group. We
define it over the data sinks because skew matters only where it takes setup or hold time from a
path between two sinks. A register that generates a clock is part of the clock structure instead.
The output clock divider and the shift phase counter are the two such registers. The divider is
clocked from the trunk root on purpose, so that the ``clk_out`` tree below it ends together with the
core leaves. At a leaf it would start that tree about 1.7 ns later, and the core leaves would have
to wait as long, which breaks the 3.5 ns insertion cap. The phase counter sits beside the group
gates that it opens. For these registers the clock report gives their offset from the core leaves
and the setup and hold slack of their data inputs at the slow and fast corners, timed on the
parasitics that sign-off extracted. ``clk_core`` and ``clk_out`` are synchronous and exchange data
(the formatter's byte registers feed the nibble registers beside the east pads), so the 0.6 ns
limit also holds over the core and ``clk_out`` leaves taken together.

SRAM read clock lead. The lead ``L`` is the clock arrival at a register that takes an SRAM's read
data minus the arrival at that SRAM's read clock pin (``B_CLK``, or ``A_CLK`` of the 64x64). The
read path has one core cycle, from the clock pin through clock-to-``DOUT``, the test bypass gates
and the wire to the register's ``D`` pin. Setup at the slow corner and hold at the fast corner
bound the lead:

.. code-block:: text

   L >= 1.05 (t_CD + t_bypass) + t_setup + 0.2 ns + d_slow - 7.14 ns
   L <= 0.95 t_CD - t_hold - 0.05 ns - d_fast

Here 1.05 and 0.95 are the OCV derates, 0.2 and 0.05 ns the core clock's setup and hold
uncertainty, and ``d`` is 5% of the clock path below the last buffer that the SRAM and its
registers share, counted on both sides. The bypass delay is left out of the hold bound, which can
only make that bound tighter.

.. list-table:: SRAM read clock lead
   :header-rows: 1

   * - term
     - slow corner, setup
     - fast corner, hold
     - taken from
   * - ``t_CD``, clock-to-``DOUT``
     - 5.24 ns (largest)
     - 1.82 ns (smallest)
     - the kit's Liberty of both macros, clock slew up to 0.2 ns and ``DOUT`` load up to 10 fF
       (the 64x64 at the slow corner, the 256x16 falling at the fast corner)
   * - ``t_bypass``
     - 0.30 ns
     - not counted
     - the largest ``DOUT`` to ``D`` delay of the release run (commit 91400fb), link 4 bit 9
       through a repair buffer
   * - ``t_setup``, ``t_hold`` of ``sg13g2_sdfrbpq_1``
     - 0.44 ns
     - -0.06 ns
     - the largest values of the standard-cell Liberty for data slew up to 0.3 ns and clock slew
       up to 0.2 ns
   * - ``d``
     - 0.12 ns (2.4 ns of clock path)
     - 0.06 ns (1.1 ns)
     - the release run (commit 91400fb)
   * - bound
     - ``L`` >= -0.56 ns
     - ``L`` <= 1.68 ns
     -

The clock report measures the lead at the slow corner without derate, for every register that
takes an SRAM's read data, and fails outside -0.56 to 1.68 ns. At the fast corner the tree is about
twice as fast and the lead shrinks with it, so holding the slow-corner figure to the hold bound
errs on the safe side. The tree aims at a lead of 0.3 ns, because a lead also gives hold time at the
SRAM input pins (about 0.6 ns needed at the port B address at the slow corner). Since the SRAM
clock pins and their registers are sinks of the same domain, the 0.6 ns skew limit already keeps
the lead between -0.6 and 0.6 ns. Of the two bounds only the setup bound comes near that, and the
hold bound leaves more than 1 ns of room.

Clock trim on the routed database. The tree step balances on the placement estimate, and the
routed database of release 1.1 came out unlike it in two places that set figures: the SRAM
read-clock leads lay between 0.15 and 0.44 ns, and the output clock tree's leaf-buffered registers
ended about 0.15 ns after the others. The ECO on the routed database therefore measures both at
the slow corner on extracted parasitics, before it scans for hold, and trims them:

* No SRAM read clock may end more than 0.55 ns before the latest core or ``clk_out`` register,
  which is the skew limit less 0.05 ns for the difference between this extraction and the clock
  report's and for the error of a predicted step. An SRAM clock that starts earlier gets one delay
  cell in front of its chain, whatever its lead.
* Inside that bound, each SRAM read-clock lead is brought within 0.19 to 0.40 ns: below, the delay
  cell next to the clock gate leaves the SRAM's chain, and above, one more goes in front of the
  chain, where the predicted lead lands inside the window and the predicted arrival inside the
  bound. The floor is the lead at which release 1.0 had its SRAM read setup (+0.982 ns at 0.187 ns
  of lead), the ceiling the one at which it had its core skew (0.500 ns at 0.401 ns). The bound
  comes first, so a lead can stay a little under the floor, which costs the read path about as
  much setup as it falls short.
* The output clock tree's leaf buffers, each of which drives one nibble register beside it, become
  the smallest clock buffer (``sg13g2_buf_2``), which loads the long upper net half as much as the
  tree step's ``sg13g2_buf_4``.

The hold scans of the test modes then run on the trimmed database, so that the outputs and register
pins that the trim moved get their cells in the same stage.

The tree step's SRAM lead takes the same bound against the latest register of its domain, with the
balance tolerance (0.05 ns) as its margin. The fanout split, the tree balance and both ECO clock
scans log the skew of each domain as the clock report takes it (``FLW-1043``, and ``FLW-1044``
over the limit), on the placement estimate at the tree and on extracted parasitics in the ECO. The
figure after the fanout split comes before the gated trees are balanced, so it reads high. Only
the routed figure is held to the limit, because the estimate is far from it: in the release 1.4
run the tree balance read 0.586 ns for ``clk_core`` and 0.613 ns for ``rxa_clk``, and the clock
report 0.529 and 0.298 ns on the final database.

Test
====

Scan. Every flip-flop but the shift phase counter and the output clock divider is on a scan chain.
There are eight chains, two per shift group, each within 5% of the mean length. Chain ``k`` shifts
in from ``rxa_link{k}[0]`` (``k`` < 4) or ``rxb_link{k-4}[0]`` and out on
``tx_link{k mod 4}[k div 4]``. The scan-out mux is in the RTL and is selected while ``test_mode``
and ``scan_en`` are both high. Chains never cross a group, so they need no lockup latch.

Groups. The groups are assigned in the RTL by register bank so that each holds a quarter of the
flip-flops. The selector's history, which is the largest bank, is split by link position into one
bank per group. Each receive domain and the output domain enter one group whole, through the mux
at the root of their tree.

Shift. ``clk_test`` runs at 80 MHz on the ``clk_core`` pad, and the two-bit phase counter opens one
group gate per cycle, so each group shifts at 20 MHz and the groups are a quarter period apart.
Capture runs ``clk_test`` at 20 MHz with all four gates open. In both test modes reset synchronizers
are bypassed (``rst_n`` drives the resets directly), the SRAM clocks are stopped, and the ``DOUT``
registers take a bypass value.

Scan enable. The tester changes ``scan_en`` only around a capture pulse, each time 6.25 ns after a
rising edge of ``clk_core``: it falls after the last shift edge of a load and rises after the
capture edge. The next rising edge follows one capture period (50 ns) after the edge before the
change in both cases, whichever group the load ended in, since the capture edge opens every gate and
the first shift edge after it is simply the next edge of the test clock. Each chain's first strobe
after the capture comes 10 ns before its group's next edge, so the earliest is 40 ns after the
capture edge. Capture mode times the enable from its pin against ``clk_test`` inside the locked
tester budget (input delay 2.5 to 10 ns, output delay up to 20 ns of the 50 ns period), which
contains the procedure's figures, so no multicycle path is needed. Shift holds it at 1 and the
functional modes at 0 by case analysis, as before.

.. list-table:: Scan enable timing, from the pin, at the slow and the fast corner alike
   :header-rows: 1

   * - path
     - the procedure gives
     - timed in capture mode
   * - ``scan_en`` to every SE pin and to the four group gates, setup
     - 43.75 ns (change at 6.25 ns, next edge at 50 ns)
     - 40 ns less setup and uncertainty (change at 10 ns)
   * - ``scan_en`` to every SE pin and group gate, hold
     - no change before 6.25 ns after the edge
     - 2.5 ns plus the enable's shortest path, less the clock's insertion at the pin, its hold time
       and 0.05 ns of uncertainty
   * - ``scan_en`` through the scan-out mux to ``tx_link*[1:0]``
     - 33.75 ns (change at 6.25 ns, first strobe at 40 ns)
     - 20 ns (change at 10 ns, valid at 30 ns)

The scan-out path is therefore held 13.75 ns tighter than the tester needs. Of its 20 ns, the
output pad into the 10 pF board load takes about 4.3 ns at the slow corner, and the rest is the
input pad, the gate that forms the shift select, its fanout buffer, the mux and the output hold
delay cells. The scan flush bench checks on every change of ``scan_en`` that the program keeps the
timing of the middle column (a change 2.5 to 10 ns after an edge, the next edge at least 50 ns
after that edge, and no strobe within 30 ns of it).

The enable reaches 5,850 scan enable pins and the 20 functional clock gates. The kit allows a
fanout of 8, so the net needs at least five buffer levels (8 to the fourth power is 4,096). The
flow builds it after global placement as a tree from where its loads lie: the loads are cut in
halves along the wider side of their spread until each part holds 7 or fewer, one buffer drives
each part from its centre, and the buffers are grouped the same way, 8 or fewer at a time, level
by level up to one root buffer beside the pad. A leaf drives 7 loads at most, so that a spare
flip-flop stitched into a chain by a metal-only change can take its scan enable from the nearest
leaf. That gives 836 leaf buffers, 105, 14 and 2 above them, and the root. The buffers are kept
from later repair. The gate that forms the shift select for the scan-out muxes and the group gates
stays on the pad's own net, so that the scan-out path does not pass through the tree. The
placement repair puts one buffer on the long wire from the pad to that gate.

Memory BIST. The BIST controller runs a March C- test (``up w0; up r0 w1; up r1 w0; down r0 w1;
down r1 w0; up r0``, solid data backgrounds) on all nine SRAMs at once, at 140 MHz from the core
clock on the ``*_BIST_CLK`` pins. It writes the two-port macros through port A's BIST pins and reads
them through port B's, and uses the single-port macro's one port for both. A collar at each macro
registers the commands and compares the read data locally. The sequence is:

1. A start request sets busy and sends a stop request into both receive domains. Each receiver
   stops writing at its next word boundary and acknowledges.
2. When every receiver of both planes has acknowledged, quiesce rises. The aligner and the monitor
   make no SRAM access from the next cycle on, and five cycles pass.
3. ``*_BIST_EN`` rises on all nine macros and five cycles pass. The march runs, one operation per
   cycle. Five idle cycles later the fail flags are sampled and ``*_BIST_EN`` falls, and five more
   cycles pass.
4. The stop requests are withdrawn and the controller waits for the acknowledgements to fall.
5. Quiesce falls and clear pulses in the same cycle, and busy falls. Clear empties the selector
   history, hold-off counters and monitor counters, as after reset, and every link must pass a
   byte-0 check again before it is read.

Each collar registers the command once, so an operation reaches the macro pins one cycle after the
controller sends it. The collar compares the word in the ``DOUT`` register with the expected data
two cycles after the macro has sampled the read, and keeps a sticky fail flag. At the macro pins
the sequence leaves at least four cycles without any access before the clock edge after which
``*_BIST_EN`` changes, and five after it. The 64x64 macro runs the same 256-address march and
ignores the operations at addresses 64 to 255, so it sees a full March C- over its own 64 words.

A complete command takes about 2,600 core cycles (18.6 us). That is 2,560 march operations, 20
settle cycles and the two handshakes with the receive domains, which take about ten core cycles
each.

Each wait for an acknowledgement gives up after 1,024 core cycles. A time-out at entry withdraws
all stop requests at once, never raises ``*_BIST_EN``, and ends the command with the time-out bit of
each plane that did not answer, once the acknowledgements of the other plane have fallen (about
1,035 cycles after the start). No clear pulse is given in that case and every fail flag reads 0. A
time-out at exit is reported the same way and does not stop the functional ports from restarting,
and clear still pulses. Traffic resumes in both cases.

Pass is set only when the march ran and no wait timed out. A normal run passes when no fail flag is
set. A run with INVERT compares against inverted data and passes when all nine fail flags are set,
which shows that every compare path can report a fault. A core reset during a command ends it at
once. The enable and the stop requests fall with the reset, without the settle cycles, and the
contents of all nine macros are undefined afterwards.

Modes
=====

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
     - held by case analysis
   * - ``func``
     - 0
     - 0
     - ``clk_core``, ``rxa_clk``, ``rxb_clk``, ``clk_out``, ``tx_clk``
     - BIST enable at 0
   * - ``shift``
     - 1
     - 1
     - ``clk_test`` at 12.5 ns, ``shift_clk0`` to ``shift_clk3``
     -
   * - ``capture``
     - 1
     - 0
     - ``clk_test`` at 50 ns
     -
   * - ``bist``
     - 0
     - 0
     - as ``func``
     - BIST enable at 1

Every mode is timed at the slow and fast corners, setup at the slow corner with 5% OCV and hold at
both.

Floorplan
=========

The die is set by the pad ring at minimum pitch. A side holds 19 pad slots of 80 um between two
corner cells of 180 um, which is 1,880 um, and the bond pads (70 um) and the seal-ring offset
(70 um) add 140 um on each side, so the die is 2,160 um square (4.666 mm2). The core rows run from
(360.0, 362.88) to (1,800.0, 1,799.28) um, a core of 1,440 um by 1,436.4 um (2.068 mm2). The die
never grows, and the utilization follows from it.

.. list-table:: Core budget
   :header-rows: 1

   * - item
     - area (um2)
     - share of the core
   * - eight 256x16 buffers, 420 um by 137 um each
     - 460,300
     - 22.3%
   * - 64x64 monitor SRAM, 784 um by 64 um
     - 50,490
     - 2.4%
   * - standard cells after placement (``HISTORY_DEPTH`` 16, scan in)
     - 500,600
     - 24.2%

That leaves the standard cells at about a third of the free core. The spare area is not waste:
the plane B row and the plane A column must sit against their pads, and the selector region in the
middle is sized for the history at depth 16.

Macros are placed by script in core coordinates:

* buffers A0 to A3 form a column at x = 100 um from y = 150 um, in mirrored pairs (MX below R0)
  whose pin edges face a shared 90 um channel, with 20 um between pairs, so the channels open west
  to the receivers and east to the funnel;
* buffers B0 to B3 form a row at y = 900 um from x = 560 um, turned in pairs (R90 and R270) whose
  pin edges face shared 90 um vertical channels that open north to the receivers and south to the
  funnel;
* the monitor SRAM sits on the south edge at x = 460 um, mirrored (MX) so that its pins face north.

The middle 50 um of each channel carries a soft placement blockage, which keeps the placer from
filling its mouth while about 20 um along each pin edge stays free for the ``DOUT`` registers, the
write registers and the collar. The selector region (x 520 to 1,100 um, y 280 to 900 um, about
360,000 um2) holds the 2,560 history flip-flops of at least 63.5 um2 each (162,600 um2) with their
sums and decision logic at about 60% density.

Signals route on Metal1 to Metal5. The SRAMs block Metal1 to Metal4, so only Metal5 crosses a
macro.

Spare cells
-----------

Spare cells in the base layers let a later functional change be made in metal alone. They are
placed after global placement, once the scan chains are stitched, in islands beside the logic that
such a change can touch. An island starts at the median position of its unit's registers, which
keep their RTL names in the flat netlist, so it follows the unit wherever placement puts it. A unit
whose registers spread wide is first cut in halves at their median. The island then moves, in 5 um
steps, to the nearest spot that keeps it 30 um clear of every macro (the 20 um band along an edge
belongs to the SRAM pin registers, and legalization may move a spare a row or two) and 10 um clear
of the channel blockages.

.. list-table:: Spare islands
   :header-rows: 1

   * - island
     - beside the registers of
   * - ``selector_sw``, ``selector_nw``, ``selector_se``, ``selector_ne``
     - the selector, in quarters, because its four history banks spread over its whole region
   * - ``aligner_w``, ``aligner_e``
     - the aligner, in a west and an east half, because its read pointers sit by both buffer groups
   * - ``formatter_s``, ``formatter_n``
     - the formatter, in a south and a north half, along the east output registers
   * - ``registers_spi``, ``monitor``
     - the registers and the SPI slave, and the monitor
   * - ``receiver_a01``, ``receiver_a23``, ``receiver_b01``, ``receiver_b23``
     - the receivers of links 0 and 1 and of links 2 and 3 of each plane
   * - ``buffer_a01``, ``buffer_a23``, ``buffer_b01``, ``buffer_b23``
     - the elastic buffers' logic of the same link pairs
   * - ``clocking_reset``
     - the clock root and the reset synchronizers
   * - ``bist``
     - the BIST controller

Each of the 20 islands holds the same 14 cells:

.. list-table:: Spare mix per island
   :header-rows: 1

   * - cell
     - count
     - use
   * - ``sg13g2_inv_1``, ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - any small function
   * - ``sg13g2_and2_1``, ``sg13g2_or2_1``, ``sg13g2_xor2_1``, ``sg13g2_mux2_1``
     - 1 each
     - gating, a parity bit, a select
   * - ``sg13g2_buf_2``
     - 1
     - a long or heavily loaded new net
   * - ``sg13g2_dlygate4sd3_1``
     - 1
     - hold on a changed path
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - a new state bit, stitched into the nearest chain of its group
   * - ``sg13g2_dfrbpq_1``
     - 1
     - a change to the clock-generating registers (the shift phase counter and the output clock
       divider), which stay off the chains

That is 280 spares, 1.7% of the 16,250 logic cells of synthesis (buffers not counted), and about
6,600 um2 with their tie cells, 1.3% of the cell area. A typical metal-only fix adds a few gates and
at most one or two flip-flops in one unit, and 20 islands give every unit at least one complete set
beside the middle of its logic. The aligner's per-link logic and the formatter's output registers
reach furthest from their islands, a few hundred um at the ends. More islands would mostly add
leakage and crowd the selector region, which is the densest part of the core.

Every input of a spare is tied low through its own ``sg13g2_tielo`` cell and its output is left
open. A spare flip-flop's clock and reset are tied off in the same way, so the clock tree builder
never sees it as a sink and it stays in reset. Spares are created after the chains are stitched and
join no chain, clock net or timing path. Every spare and its tie cell are ``dont_touch``; the
flip-flops get it only after the clock tree is built, because the tree builder stops on a
``dont_touch`` register. A spare is named ``spare_<island>_<index>_<cell>`` and its tie cell
``spare_<island>_<index>_tie``.

A change that uses a spare clears ``dont_touch`` on it and on its tie cell, removes the tie cell,
and renames the spare with the prefix ``eco_``, so that the checks count it as logic from then on.
A new flip-flop takes its clock from the nearest leaf of its domain that drives fewer than 8 sinks,
its reset from the domain's reset net, and its scan enable from the nearest leaf of the scan enable
tree, each of which has a free load. It joins the nearest chain of its group, and chain balance,
skew, setup and hold are then checked again like any other change.

``make check-spares`` lists the spares of the final database by island and kind, and fails on an
island with no spare left, an input that is not tied, an output that drives anything, a spare on a
scan chain or clock net, a spare within 20 um of a macro or in a channel blockage, or a spare
without ``dont_touch``. An island that holds only part of its mix, as after a change, is noted. The
list goes with the hand-off views.

Power
=====

Each side has one core VDD and one core VSS pad. They feed a core ring of 10 um wide straps on
TopMetal1 and TopMetal2, 6 um inside the pad ring. The VDD and VSS lines of the ring are 5 um apart,
which is the layout rules' minimum space beside a TopMetal2 line wider than 5 um over a run of more
than 50 um (TM2.bR). Sign-off runs a deck of the project's own for that rule, since the kit's deck
finds no marker between two plain parallel lines. TopMetal1 and TopMetal2 straps of 4 um at a 75.6
um pitch cross the core from the ring, and the Metal1 rails hang from TopMetal1. The upright SRAMs
get Metal5 stripes (2 um on a 16 um pitch) over their Metal4 supply pins, joined to TopMetal1. The
turned SRAMs, whose supply pins run along x, get TopMetal1 stripes (2.2 um on a 20 um pitch) with
via stacks down to Metal4.

The static drop limit is 2% per rail at 1.25 times the worse of the two workloads, so each rail
may drop 1.6% (19 mV at 1.2 V) at the workload's own power. Static drop scales with current, so the
limit at the workload's own power is the same figure. The functional workload is the bench's
sustained run. The shift workload is a gate-level shift of random loads through the staggered
groups, analysed from the core supply pads by the project's own script.
