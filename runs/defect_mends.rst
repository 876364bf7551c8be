Five RTL defects mended
=======================

Five defects were found at the chip's pins on the release 1.1 design. All five are mended in the
RTL, each with a test in the bench that fails before the mend and passes after it, and the chip is
laid out again from the mended RTL in the release 1.2 run (``runs/release_1_2.rst``). The
specification and the interface were corrected in the same change.

.. list-table:: Defects, causes and mends
   :header-rows: 1

   * - defect
     - cause
     - mend
   * - after a lock that moves the frame counter, links whose byte-0 read falls in the first cycles
       of the new count miss their reload for a whole frame
     - the read decided in the lock cycle followed the old count, the drop went through a
       registered flag, so the first byte-0 reads of the new count still saw the links alive, and
       an old-count byte-0 slot in the lock cycle cleared the fresh bit
     - the lock cycle issues the first read of the new count (position and byte-0 flag from
       registers beside ``lock_start``); a moving lock takes every link down at the end of the lock
       cycle and may load it in the same cycle; the checks of the two old reads still in the
       pipeline are dropped
   * - a force is not taken at the slot's first payload byte when its BIP word made no decision
     - a slot was armed for a force only by a decision
     - a slot is armed by its BIP byte, by its link's reserved bytes and by a counter jump, whether
       or not a decision is made, and an armed slot's payload byte takes the force itself
   * - an SPI frame whose chip select falls in reset is taken from the release on
     - the chip-select synchronizer reset to idle, so a low chip select at the release started a
       frame at the next SCLK edge
     - the chip-select synchronizer takes no reset, and the slave counts no edge until it has seen
       chip select high
   * - CTRL.CORE_RST leaves BIST_STATUS at 0x2 after a run
     - the done bit sat in the register block under the chip reset, the rest in the BIST controller
       under the core reset
     - a core reset clears the done bit too, so BIST_STATUS reads 0 whole
   * - after a reset, and at a lock that changes the counter's parity, the formatter's byte
       registers change on core edges at which ``clk_out`` rises
     - links 0 and 2 loaded whenever a tag named them, with no look at the output clock's phase,
       and the tags reset to link 0
     - the formatter keeps a copy of the divider and holds any byte whose load would fall on a
       ``clk_out`` rising edge for one core cycle; it loads nothing until the first tag after the
       reset arrives; the toggles are reset by the chip reset alone

Tests
-----

The bench gained a run (``relock``) and checks in three others. Each was run on the RTL of
release 1.1 (commit 63076ad) and on the mended RTL:

.. list-table:: Bench checks, release 1.1 RTL and mended RTL
   :header-rows: 1

   * - defect
     - run
     - release 1.1 RTL
     - mended
   * - moving lock
     - ``relock``: relocks from OFFSET 1,351 onto 0, 1, 17,499, 17,498 and 17,497, STATUS link
       alive 60 cycles after each locking edge
     - 0xCC, 0xEE, 0x88, 0x00, 0x00
     - 0xFF, 0xFF, 0xEE, 0xCC, 0x88 as expected
   * - force without a decision
     - ``relock``: forces after frame 9's decisions, lock from counter 2 to 959; ``bist``: every
       slot forced to plane B, BIST command ending so that frame 13's BIP words fall in the freeze
       or the history clear
     - SELECT 0x00000 and 0x84210
     - 0x0EAB9 and 0xFFFFF
   * - force without a decision, further cases
     - ``bist``: the force on slot 12 removed between its BIP byte and its link's first reserved
       byte in frame 13; ``relock``: forces after frame 11's first payload bytes, then a lock from
       17,499 onto slot 2.1's first payload byte (counter 1,306)
     - not run on the release 1.1 RTL (see below)
     - SELECT 0xFFFFF and 0xF1546
   * - SPI frame across the reset
     - ``monitor``: write frame to OFFSET and read frame whose chip select falls with ``rst_n``
       low, release after the eighth SCLK edge
     - OFFSET 0x7F00; ``spi_miso`` high at 7 of 48 bits
     - OFFSET 0; ``spi_miso`` low
   * - BIST_STATUS over a core reset
     - ``bist``: after a pass and after an INVERT run, CTRL = 0x8, then CTRL = 0
     - 0x2 in every read
     - 0
   * - formatter loads on ``clk_out`` edges
     - every run: a concurrent assertion in ``dps_formatter`` that no byte register or toggle
       changes at a core edge at which ``clk_out`` rises
     - fires twice after every reset and at each lock that changes the counter's parity
     - never fires

The defect report's first case (a chip locked at OFFSET 1,351 with frame starts 300 to 700 cycles
before each byte-0 read, relocked onto 0) cannot be set up as written, because the two offsets put
the byte-0 reads 338 words apart and the read window is 240 words wide. The ``relock`` run places
the frame starts for OFFSET 0, and its readings on the release 1.1 RTL are those of the report.
Scratch simulations outside the repository also ran the relock from 400 to 0 with every link alive
before the lock (0xCC before the mend, 0xFF after), swept a reset release after each of the 47
bits of read and write frames (163 failures before the mend, none after) and drove the selector
alone through clear, freeze and counter-jump cases (25 failures before, none after).

The two further force cases came after the first mend of the selector had been judged. The first
kills sign-off mutant 100 of that mend (the BIP byte's term of the arming held at 0 for slot 12),
which fails it with ``SELECT reads 0xfefff in frame 13, the test expects 0xfffff``. The second
found that a lock landing on a slot's first payload byte left that slot on its old plane, because
the jump armed the slot in the same cycle as the byte arrived, so the force had not reached the
slot's plane yet. The selector was mended again so that an armed slot's payload byte takes the
force itself; before that mend the run gave ``SELECT reads 0xf1d46 in frame 12, the test expects
0xf1546``, and after it the run passes.

On the first mended RTL (commit fd84ad0) ``signoff run --only lock,design,bench,coverage,mutants``
passed with two survivors, mutant 21 (the monitor SRAM's read enable, equivalent, as the design
review argues) and mutant 100 (the BIP byte's arming term above). On the final RTL (commit
758fdb5) the same run gave::

    PASS  bench        15 of 15 items passed, 304 s
    PASS  coverage     3 of 3 items passed, 307 s
    PASS  mutants      2 of 2 items passed, 492 s
            note: survivor 21 (all): rtl/dps_sram_1p_64x64.sv:32: '~write' stuck at 1, in the logic of u_core.u_monitor.u_ram.read_data

Lines 99.75% and branches 98.9%, mutants 96.7% and 100% (control), and 24.9 s of simulation for
the ten runs, with a layout run on ten of the machine's 15 cores beside it (15.2 s at commit
fd84ad0 with the machine otherwise idle). Gate-level simulation of the ten runs on the synthesized
netlist of commit 0af424b (the RTL of fd84ad0 before the assertion, which synthesis leaves out)
passed; the gate-level runs on the final RTL are part of the release 1.2 run. On the RTL of commit 758fdb5, ``make latency`` gave 5, 6, 5, 6 after chip, core and output resets,
and ``make reset-x`` passed with the last unknown output 11 cycles after reset, once its RTL
elaboration was told to leave the formatter's assertion out (Yosys reads no sampled-value function).
