=============
Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the plan.
They worked concrete cases through it and reported only faults they could show. A second reading
of the plan and the requirements added R16 to R18. The scan enable's timing and the spare cells were
added to the specification later and reviewed the same way, which gave R19 to R25. Each row gives
the failing case, its severity,
the fix now in the specification, and the test or run that covers it. Bench runs are named by
their plusargs (``test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - case
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - ``clk_out`` rises on every second core edge. With one pipeline depth, bytes read on odd
       positions reach a shared transport register one edge before a non-``clk_out`` edge and
       are overwritten, and which positions are late changes with reset order.
     - Per-link byte register in the core and per-link nibble register on ``clk_out``, loaded at
       the first ``clk_out`` edge after the formatter stage. Divider phase and round-robin
       position both come from the frame counter: 5 cycles for positions 0 and 2, 6 for 1 and 3.
     - ``test=latency`` (every position, after each kind of reset); latency script on the
       netlist
   * - R2
     - serious
     - A frame pulse in the synchronizer's aperture comes out one cycle late. Reloading the read
       pointers on each pulse then slips every link by a byte for a frame, hidden by the
       regenerated BIP-8.
     - Free-running 17,500-cycle frame counter, locked once. Pulses within two cycles of the
       prediction change nothing; three misses or a software request relock with an alarm.
     - ``test=framepulse``
   * - R3
     - serious
     - 4,375 = 17 x 256 + 23, so last frame's start address lies 23 words behind this frame's.
       A stale load passes the distance check in most cases and the link is read 23 bytes early.
     - The frame-start tag and a fresh frame-start address are checked at every byte-0 read. A
       failed check raises the out-of-window alarm and makes the link not alive.
     - ``test=skew`` (skew of exactly 3 us, offset at both window edges and one position
       outside, a stale frame start); skew 0 in ``test=latency`` and ``test=monitor``
   * - R4
     - serious
     - Frame start, slot number, BIP-8 count and alarms need more than the 8 tag bits.
     - Tags are frame start, count (4 bits), framing error and BIP invalid. The slot comes from
       the frame counter.
     - ``test=errors`` (8 errors in one slot with an alarm set)
   * - R5
     - serious
     - A stopped receive clock or a plane held in reset leaves stale words whose tags look clean,
       so the dead plane stays selected.
     - Per-link alive flag (write pointer moving, not in reset, checks passing). A dead link's
       slots count 8 errors and move without hold-off; the buffer is no longer read.
     - ``test=deadplane`` (``rxa_clk`` stopped, ``rst_n`` released with ``rxb_clk`` absent),
       ``test=resets``
   * - R6
     - serious
     - Groups by unit instance leave the selector history's group 24 to 30% over the mean chain
       length.
     - Groups by register bank in the RTL; the history splits into one bank per link position,
       one per group.
     - Chain-balance script on the scan netlist; staggered chain flush on the netlist
   * - R7
     - serious
     - Starting BIST while the receivers write port A breaks the macros' rule of no access one
       cycle before and after ``*_BIST_EN`` changes.
     - Quiesce handshake: stop requests into both receive domains, acknowledgements, aligner and
       monitor stopped, two idle cycles either side of each enable change.
     - ``test=bist`` (started with traffic running); netlist BIST run
   * - R8
     - serious
     - The selector region is too small for the history at depth 16.
     - Selector region x 520 to 1,100 um, y 280 to 900 um, sized for depth 16 at about 60%.
     - Density map of the first placement
   * - R9
     - minor
     - The 40 counts of a frame arrive in 20 cycles while a read-modify-write takes two, and an
       SPI read in that window returns stale data.
     - The monitor walks the newest history column once per frame in spare cycles. SPI reads take
       priority and return a count from before or after a whole update.
     - ``test=monitor``
   * - R10
     - minor
     - The output links never idle, so a byte count reads 1.0 whatever the design does.
     - ``bytes_per_cycle`` counts only output bytes that match the reference model's stream.
     - ``test=workload``; the planted fault that skips one buffer read a frame (sign-off
       ``faults`` check) fails it
   * - R11
     - minor
     - A decision at the frame boundary cannot see the newest count, which arrives in the next
       frame's BIP-8 words.
     - A decision takes effect at the slot's first payload byte, after the BIP-8 words.
     - ``test=errors`` (frame of each switch checked)
   * - R12
     - minor
     - The Liberty times ``B_DOUT`` from ``B_CLK`` only, so BIST reads launched by
       ``B_BIST_CLK`` would be untimed.
     - ``B_CLK``, ``B_BIST_CLK`` and ``A_BIST_CLK`` (both pins of the 64x64) share one leaf net
       and run in ``bist``.
     - STA in ``bist`` mode
   * - R13
     - minor
     - After BIST the history and the monitor SRAM hold march data.
     - Updates freeze during BIST; history, hold-off and counters clear after it.
     - ``test=bist`` (traffic after BIST checked against the model)
   * - R14
     - minor
     - An 80 um soft blockage in a 90 um channel leaves no room for the ``DOUT`` registers.
     - Only the middle 50 um of each channel is blocked.
     - Placed slow-corner slack of the SRAM read paths
   * - R15
     - minor
     - The SRAM clock cannot lead by the whole skew limit, and port B address pins need about
       0.6 ns of hold at the slow corner.
     - SRAM lead target 0.3 ns; one delay cell per SRAM input budgeted.
     - Skew script per domain with SRAM pins; hold-buffer area script
   * - R16
     - serious
     - A link that failed once (plane B card replaced, ``rxb_clk`` restarted) is never read
       again, because pointers load only at lock. Plane B stays out although healthy, and a
       software relock would disturb plane A.
     - A link that is not alive is reloaded alone at each byte-0 read from its newest
       frame-start address and rejoins when its checks pass. The frame counter and other links
       are untouched.
     - ``test=deadplane`` (recovered plane rejoins without relock)
   * - R17
     - serious
     - BIST started with one receive clock stopped waits for an acknowledgement that never comes,
       and plane A's writes stay stopped until a reset.
     - Every acknowledgement wait times out after 1,024 core cycles. At entry all stop requests
       are withdrawn and BIST is not started; the time-out bit names the plane.
     - ``test=bist`` (one clock stopped)
   * - R18
     - serious
     - When the selected link dies in mid-frame, the aligner stops reading it, and stale bytes go
       out under a correct regenerated BIP-8 until the next frame.
     - A payload byte whose selected plane is not alive carries all-ones, even if the other
       plane is alive. The slot moves without hold-off at its next first payload byte unless it
       is forced.
     - ``test=deadplane`` (all-ones from the death to the next first payload byte)
   * - R19
     - serious
     - The spare flip-flops' clock pins are tied low, so OpenSTA's ``check_setup`` reports 36
       unclocked register pins, which sign-off's constrained check may count in every mode.
     - Kept as the plan states: a spare must stay out of the tree and every timing path. Sign-off
       does not count a register whose clock pin is tied (``constrained`` passed with the 36 tied
       pins on the trial database), so no entry is needed.
     - Sign-off ``constrained`` (trial run, record "Scan enable tree and spare cells, trial
       runs", and the release 1.1 run)
   * - R20
     - serious
     - An island at the median of its unit's registers can fall on an SRAM (plane B receivers,
       which sit on both sides of their macros) or in a channel blockage (buffers of links 2 and
       3), and after legalization its cells end up in the pin-register band of a macro.
     - Each island moves to the nearest spot 30 um clear of every macro and 10 um clear of the
       channel blockages. The spare check fails on a spare within 20 um of a macro or in a
       blockage.
     - ``make check-spares`` (failed on a trial placement before the margin was widened)
   * - R21
     - serious
     - The aligner's read pointers sit by both buffer groups, so one island left most of its
       registers several hundred um away; the same held for the formatter's output registers.
     - The aligner and the formatter each get two islands, cut at the median of their registers.
       The specification gives the placement rule instead of a distance that does not hold.
     - Island positions in the flow log (``FLW-1012``)
   * - R22
     - serious
     - Any change that uses a spare leaves it untied and driven, so the spare check in the
       hand-off target would fail on every database after a metal-only change.
     - A used spare is renamed with the prefix ``eco_`` after its ``dont_touch`` and tie cell are
       removed. The check counts only ``spare_`` cells and notes, without failing, an island that
       keeps part of its mix.
     - ``make check-spares``
   * - R23
     - serious
     - A spare scan flip-flop cannot be stitched in metal alone: every leaf of the scan enable
       tree already drives 8 loads, the kit's limit, and so do many clock leaves.
     - Scan enable leaves drive 7 loads at most (836 leaves). A new flip-flop takes its clock
       from a leaf below 8 sinks, with skew checked again.
     - Tree levels in the flow log (``FLW-1001``); ``make report-scan-enable``
   * - R24
     - minor
     - The spare ``sg13g2_dfrbpq_1`` would add a state bit off the chains, against the rule that
       only the phase counter and the divider are.
     - It is kept for changes to those two clock-generating registers; every other new state bit
       uses the spare ``sg13g2_sdfrbpq_1``.
     - Specification, spare mix
   * - R25
     - minor
     - The scan enable table's hold row left out the clock's insertion at the pin, the budget
       sentence gave the output pad 9 ns (it takes about 4.3 ns at the slow corner), and the test
       procedure still called the scan-out path untimed and said ``scan_en`` changes only while
       ``clk_core`` is low, though it rises 6.25 ns into the capture pulse.
     - Table and sentence corrected. The procedure limits the low-clock rule to ``test_mode``
       (the group gates latch their enables while the clock is high) and gives the release
       run's scan-out figures.
     - ``make report-scan-enable``; ``make procedure-check``

Surviving mutants
=================

One mutant of the sign-off draw survives every bench run. It cannot change a pin, so no test can
kill it, and the RTL stays as it is. The argument follows.

Monitor SRAM read enable during a write. The mutant holds ``A_REN`` of the 64x64 macro at 1
(``~write`` stuck at 1 in ``dps_sram_1p_64x64``). A write then also reads, and the macro's
write-through puts the word just written on ``A_DOUT``, where the original keeps the last word
read. The monitor only looks at ``A_DOUT`` through the register beside the macro, and only in the
two cycles after a read, when no other access has reached the macro:

* a register read is answered from the word that its own read left in that register, in the cycle
  after the capture step, and ``MON`` and ``MON_HIGH`` are loaded only on that answer (a read
  during a clear or during BIST is answered with zero without touching the macro);
* the read-modify-write of the walk takes the count from the same register in its modify step, two
  cycles after its read, and the write-back follows it;
* the BIST collar compares words read through the BIST port, whose ``A_BIST_REN`` the mutant leaves
  alone, and in both test modes the register takes the write data instead of ``A_DOUT``.

So a word put on ``A_DOUT`` by a write is overwritten by the next read before anything uses the
register, and the mutant is equivalent.

Redundant guard
===============

The recheck term of a link's hold-down condition in the aligner
(``stalled | rx_reset[link] | quiesce | recheck``) can never act. The controller ends every BIST
command that raised quiesce by dropping quiesce and raising clear on the same edge (step 5 of the
memory BIST sequence in the specification), and clear lasts one cycle. In the cycle in which
recheck is high, quiesce was therefore high in the cycle before, and it has already made every link
not alive and cleared every fresh bit. A link leaves the not-alive state only through a load, and a
load needs the fresh bit, so in that cycle no link can move, with or without the recheck term, and
no link-lost alarm can be raised. A core reset in between changes nothing, because it resets the
controller and the aligner together.

The term is kept as a second guard for the rule that no link is read after BIST until it has passed
a byte-0 check on a frame start written after the march. Quiesce enforces that rule today, and
recheck would enforce it alone if the controller ever let the march run on a buffer whose link
quiesce did not hold down, for example after a change that quiesced only the planes that
acknowledged the stop. Such a link would stay alive through the march, read on into the words the
march left in its buffer (all zeros, the last background written) and pass them as traffic until
its next byte-0 check. With the term, every link goes down at the clear and reloads from a new
frame start.
