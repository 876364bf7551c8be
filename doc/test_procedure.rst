==========================
Conduit-DPS test procedure
==========================

Conduit-DPS has full scan and memory BIST. Every flip-flop except the shift phase counter and the
output clock divider sits on one of eight scan chains, two in each of four shift groups. One test
clock of 80 MHz on ``clk_core`` shifts the groups in turn, so each group shifts at 20 MHz and only a
quarter of the flip-flops switch on any edge. The scan inputs and outputs share the link pads.
Memory BIST runs a March C- test on all nine SRAMs at once in functional mode, started and read over
SPI. The SPI frame and the registers are specified in the interface document.

The chain lengths, the shift count and the BIST run times below come from the |figures_run|. They
are written by ``make procedure-figures`` from the chain description and the netlist BIST run of
that database, and change with a rebuild. Every other figure is fixed by the RTL and the test-mode
constraints.

Pin states
==========

.. list-table:: Pin states
   :header-rows: 1

   * - pins
     - shift
     - capture
     - memory BIST
   * - ``test_mode``
     - 1
     - 1
     - 0
   * - ``scan_en``
     - 1
     - 0
     - 0
   * - ``rst_n``
     - 1
     - pattern
     - 1
   * - ``clk_core``
     - test clock, 80 MHz
     - capture pulse
     - 140 MHz
   * - ``rxa_clk``, ``rxb_clk``
     - 0
     - 0
     - 70 MHz
   * - ``frame_pulse``
     - 0
     - pattern
     - any
   * - ``spi_sclk``, ``spi_mosi``
     - 0
     - pattern
     - SPI
   * - ``spi_cs_n``
     - 1
     - pattern
     - SPI
   * - ``rxa_link*[0]``, ``rxb_link*[0]``
     - scan inputs
     - pattern
     - any
   * - ``rxa_link*[3:1]``, ``rxb_link*[3:1]``
     - 0
     - pattern
     - any
   * - ``tx_link*[1:0]``
     - scan outputs
     - pattern
     - not compared
   * - ``tx_link*[3:2]``, ``spi_miso``, ``irq``
     - not compared
     - pattern
     - SPI and ``irq``
   * - ``tx_clk``
     - not compared
     - not compared
     - not compared

"Pattern" means the value that the scan pattern gives the pin in the capture cycle. ``test_mode``
switches the clock muxes at the roots of the receive and output trees, so it changes only while
``clk_core`` is low. ``scan_en`` opens and closes the group gates, which hold their enable while
``clk_core`` is high, so it changes at the times that the Capture table and the tester timing
give, even during the capture pulse. In shift ``tx_clk`` follows group 2 inverted and is low for
half a test clock in every group period.

In both test modes the reset synchronizers are bypassed, so ``rst_n`` clears every flip-flop
directly. The receive clocks are not used, because the muxes at the tree roots take the group
clocks instead.

Scan
====

Entry and reset
---------------

The shift phase counter decides which group the next edge of ``clk_core`` clocks. It sits outside
the chains and is reset by ``rst_n`` directly in test mode, so one reset pulse after entry makes
group 0 take the first edge. The pulse also clears every flip-flop that has a reset.

.. list-table:: Entry into scan
   :header-rows: 1

   * - step
     - pins
     - time
   * - 1
     - ``clk_core``, ``rxa_clk`` and ``rxb_clk`` low, ``test_mode`` and ``scan_en`` high, the other
       inputs at their shift states
     -
   * - 2
     - ``rst_n`` low
     - at least 50 ns after step 1
   * - 3
     - ``rst_n`` high
     - at least 50 ns after step 2
   * - 4
     - first rising edge of ``clk_core``, which clocks group 0
     - at least 40 ns after step 3

The 40 ns come from the capture constraints, which time the release of ``rst_n`` to every flip-flop
and to the phase counter like any input that changes 10 ns after an edge of the 50 ns capture clock.
After the pulse the counter counts every rising edge of ``clk_core``, so the tester must give no
edge that its program does not count. A glitch on ``clk_core`` needs a new entry.

Shift waveform
--------------

Edge ``n`` after the reset pulse clocks group ``n mod 4``, counting capture pulses as well. Each group
therefore shifts every fourth edge, 12.5 ns after the group before it.

.. list-table:: Shift waveform
   :header-rows: 1

   * - quantity
     - value
   * - test clock period
     - 12.5 ns (80 MHz)
   * - test clock high time
     - 6.25 ns
   * - group period
     - 50 ns (20 MHz)
   * - scan inputs change, after their group's edge
     - 6.25 ns
   * - scan outputs strobed, before their group's edge
     - 10 ns

Each scan input changes on the falling edge of the test clock cycle that shifted its chain, and
each scan output is strobed 10 ns before its group's next edge, which is 2.5 ns into the cycle of
the group before. Both points lie well inside the tester timing below. Over one group period, with
time 0 at an edge of group 0 and one character for 1.25 ns:

::

   time (ns)     0         12.5      25        37.5      50
                 |         |         |         |         |
                  ____      ____      ____      ____      ____
   clk_core  ____|    |____|    |____|    |____|    |____|    |____|
   edge          group 0   group 1   group 2   group 3   group 0
   in 0, 1   =========X=======================================X======
   in 2, 3   ===================X====================================
   in 4, 5   =============================X==========================
   in 6, 7   =======================================X================
   strobe 0, 1                                   ^
   strobe 2, 3     ^                                       ^
   strobe 4, 5               ^
   strobe 6, 7                         ^

A scan output changes only on its own group's edge, so the edges of the other groups do not
disturb it between the change and the strobe.

Chains
------

.. include:: test_procedure_figures.inc

The strobe column gives each chain's strobe point in the 50 ns group period, counted from an edge
of group 0. The scan-out mux is part of the RTL and is selected while ``test_mode`` and ``scan_en``
are both high. Chains never cross a group, so they have no lockup latches. A chain marked inverted
would deliver its data complemented at the scan output. No chain of the |figures_run| is.

The chain description lists every chain with its group, pads and length, followed by its registers
in order from scan-in to scan-out. It is written by ``make scan-chains`` from the final database and
is delivered with the hand-off views as ``conduit_dps.chains``:

.. list-table:: Chain description
   :header-rows: 1

   * - line
     - fields
   * - ``#`` comment
     - the database that was traced, and the field names
   * - ``CHAIN``
     - ``CHAIN k GROUP g IN pad OUT pad LENGTH n INVERTED 0``
   * - register
     - position (1 next to the scan input), instance name in the hand-off netlist, cell, and 1 if
       the data reaches its scan input inverted

After a load of ``n`` shifts, the bit that went in first sits in position ``n`` of a chain of ``n``
registers, and the bit that went in last in position 1.

Loads, capture and unload
-------------------------

A load is |shift_count| shifts of every group, the length of the longest chain (|longest_chain|).
That is 4 x |shift_count| edges of the test clock, or |load_time|. A shorter chain takes padding
bits first, as many as it is shorter than the load, and these leave at its scan output during the
load.

After the load the pattern's capture cycle follows:

.. list-table:: Capture
   :header-rows: 1

   * - step
     - event
     - time
   * - 1
     - ``scan_en`` falls and the inputs take the pattern's capture values
     - 6.25 ns after the last shift edge
   * - 2
     - ``clk_core`` rises with every group gate open (capture edge)
     - 50 ns after the last shift edge
   * - 3
     - ``scan_en`` rises and the inputs take the first bits of the next load
     - 6.25 ns after the capture edge
   * - 4
     - ``clk_core`` falls
     - 25 ns after the capture edge
   * - 5
     - first shift edge of the next load
     - 50 ns after the capture edge

The next load unloads the captured state at the same time. The first strobe of each chain after
the capture reads the captured value of its last register, and each later strobe the register
before it, so the response of a chain is complete after as many strobes as it has registers. The
strobes that follow see the padding bits of the next load. After the last pattern an unload of
|shift_count| shifts without a capture reads the last response.

The capture edge is an edge of ``clk_core`` too and advances the phase counter. With
4 x |shift_count| edges per load, each load therefore starts one group later than the one before.
The first load after the reset pulse starts with group 0, the load after the first capture with
group 1, and so on. The waveform above moves with it, since every input change and every strobe
belongs to a group, so the tester program repeats after four patterns.

The scan-out mux follows ``scan_en``, and capture mode times that path from the pin like any
tester input (input delay 2.5 to 10 ns, pads valid 30 ns after the edge), which is 10 ns stricter
than the first strobe at 40 ns. In the routed database of the release 1.1 run (commit e5bd28c), with
the sign-off parasitics, the scan-out pads have settled 19.6 ns after the capture edge at the slow
corner when ``scan_en`` rises 6.25 ns after it, 20.4 ns before the first strobe, and 11.8 ns after it
at the fast corner. The enable reaches every scan enable pin through its buffer tree 1.7 to 2.6 ns
after the pin at the slow corner and 0.7 to 1.0 ns at the fast corner, well inside the 43.75 ns
before the next edge (``make report-scan-enable``).

Chain test
----------

Before the patterns a chain test shifts ``0011`` repeated into every chain for |shift_count| + 8
shifts, with ``scan_en`` high throughout. Each scan output must give the same sequence delayed by
its chain's length. The strobes are those of the shift waveform.

Tester timing
-------------

The shift and capture constraints were signed off against this tester timing. Each input figure
is an input delay and each output figure comes from an output delay of 20 ns (max) and -4 ns (min)
in a 50 ns period, which means valid 30 ns after the launching edge and held until 4 ns after the
next one. Times are taken at the pins from the rising edge of ``clk_core``. In shift each pin that
belongs to one group is timed from that group's edges, because its registers change on no other.

.. list-table:: Tester timing
   :header-rows: 1

   * - pins
     - shift
     - capture
   * - scan inputs (``rxa_link*[0]``, ``rxb_link*[0]``)
     - change 2.5 to 10 ns after their group's edge
     - change 2.5 to 10 ns after the edge
   * - ``rxa_link*[3:1]``, ``rxb_link*[3:1]``
     - change 2.5 to 10 ns after the edge of group 0 (plane A) or group 1 (plane B)
     - change 2.5 to 10 ns after the edge
   * - ``frame_pulse``, ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``, ``rxa_clk``, ``rxb_clk``
     - change 0.625 to 2.5 ns after each edge
     - change 2.5 to 10 ns after the edge
   * - ``rst_n``
     - held at 1
     - change 2.5 to 10 ns after the edge
   * - ``scan_en``
     - held at 1
     - fall 2.5 to 10 ns after the last shift edge, rise 2.5 to 10 ns after the capture edge
   * - scan outputs (``tx_link*[1:0]``)
     - valid from 30 ns after their group's edge until 4 ns after its next edge
     - valid from 30 ns after the edge until 4 ns after the next edge
   * - ``spi_miso``, ``irq``, ``tx_link*[3:2]``
     - valid from 30 ns after an edge of group 0 (``spi_miso``), group 1 (``irq``) or group 2
       (``tx_link*[3:2]``) until 4 ns after that group's next edge
     - valid from 30 ns after the edge until 4 ns after the next edge

Memory BIST
===========

Set-up
------

Memory BIST runs in functional mode at the core clock. Each receiver must acknowledge a stop request
in its own clock domain before the macros change to BIST, so both receive clocks must run. The links
may carry traffic or idle, since a receiver that hunts for framing acknowledges like one in sync.

.. list-table:: Memory BIST set-up
   :header-rows: 1

   * - step
     - pins
     - time
   * - 1
     - ``test_mode`` and ``scan_en`` low, ``clk_core`` at 140 MHz, ``rxa_clk`` and ``rxb_clk`` at
       70 MHz
     -
   * - 2
     - ``rst_n`` low with ``clk_core`` running
     - at least 4 core cycles
   * - 3
     - first SPI frame
     - at least 20 core cycles after ``rst_n`` rises

A run
-----

A run takes these SPI frames:

.. list-table:: Memory BIST run
   :header-rows: 1

   * - step
     - frame
     - register
     - data
   * - 1
     - write
     - ALARM (0x08)
     - 0xFFFF_FFFF
   * - 2
     - write
     - IRQ_EN (0x09)
     - 0x0004_0000
   * - 3
     - write
     - BIST_CTRL (0x0A)
     - 0x0000_0001, or 0x0000_0003 to compare against inverted data
   * - 4
     - read until done
     - BIST_STATUS (0x0B)
     - until bit 1 (done) reads 1, for at most 100 us after step 3
   * - 5
     - read
     - ALARM (0x08)
     - bit 18 (BIST done) reads 1, and bit 19 (BIST failed) reads 1 unless BIST_STATUS showed pass

Step 1 clears the sticky alarms, and step 2 makes ``irq`` rise when the run ends, which is an
alternative to polling for a tester that can wait on a pin. Poll done, not busy. Busy falls one
core cycle before done rises, so a read in that cycle would see neither.

A run on all nine SRAMs takes |bist_cycles| core cycles (|bist_time| at 140 MHz), counted in the
netlist BIST run of the |figures_run| from the last ``spi_sclk`` edge of step 3 to the rise of
``irq``. With INVERT it takes |invert_cycles|. That is 2,560 march operations, 20 settle cycles and
the two handshakes with the receive domains.

Status
------

BIST_STATUS keeps the result of a run until the next one starts, and a core or chip reset clears
it:

.. list-table:: BIST_STATUS after a run
   :header-rows: 1

   * - bits
     - meaning
   * - 0
     - busy, 0 after a run
   * - 1
     - done
   * - 2
     - pass
   * - 3 to 6
     - fail flag of the plane A buffers of links 0 to 3 (``u_core.g_link[0]`` to ``[3]``)
   * - 7 to 10
     - fail flag of the plane B buffers of links 0 to 3 (``u_core.g_link[4]`` to ``[7]``)
   * - 11
     - fail flag of the monitor SRAM (``u_core.u_monitor``)
   * - 12
     - plane A did not acknowledge
   * - 13
     - plane B did not acknowledge

.. list-table:: Typical BIST_STATUS values
   :header-rows: 1

   * - value
     - result
   * - 0x0000_0006
     - pass, no SRAM failed
   * - 0x0000_0FFE
     - pass of an INVERT run: every SRAM failed, so every compare path can report a fault
   * - 0x0000_0042
     - fail, the buffer of plane A link 3 failed
   * - 0x0000_1002
     - fail, plane A did not acknowledge
   * - 0x0000_2002
     - fail, plane B did not acknowledge
   * - 0x0000_3002
     - fail, neither plane acknowledged

A plane that does not acknowledge has its receive clock stopped or its receive domain held in
reset. The controller then waits 1,024 core cycles, withdraws the stop requests, never enables
BIST on the macros and ends the command with the plane's bit set and every fail flag at 0. The
netlist BIST run of the |figures_run| ended such a command |timeout_cycles| core cycles
(|timeout_time|) after the START write. A plane that acknowledges the stop but does not release it
after the march is reported the same way, with the fail flags of the march. A core reset during a run ends it at once
and leaves the contents of the SRAMs undefined.

Return to traffic
-----------------

The receivers resume writing once the stop is withdrawn, and the selector history and error
counters are cleared, as after reset. Each link rejoins at its next byte-0 read after a frame start
has been written, which takes at most two frames, and until then its slots carry all-ones. The run
also raises the link-lost alarm of every link that was alive.

.. list-table:: Return to traffic
   :header-rows: 1

   * - step
     - frame
     - register
     - data
   * - 1
     - wait
     -
     - 250 us after done was read
   * - 2
     - read
     - STATUS (0x07)
     - bit 0 (locked) 1 and bits 9:2 (links alive) 0xFF, with traffic and frame pulses running
   * - 3
     - write
     - ALARM (0x08)
     - 0xFFFF_FFFF

Verification
============

Two netlist simulations follow this procedure at the pins, and ``make procedure-check`` compares
their pin traces with the tables above:

* The scan flush enters scan as in the entry table, runs the chain test, two loads that each end
  in a capture cycle, a third load and its unload, then random shifts for the shift IR workload.
  It checks every bit that was not overwritten by a capture, and that each capture changed some.
* The netlist BIST sets up as above with traffic on both planes, runs March C- and an INVERT run,
  returns to traffic, then stops ``rxb_clk`` and runs once more to see plane B's time-out.

The check finds the figures in the tables of this document and the chain table, and fails when a
table or figure is missing or when the traces differ from it. It covers the pin states, the entry
and the reset pulse, the group of every edge, the time of every scan input change and strobe, the
shift count between captures, the capture cycle, the SPI frames of each BIST run with its polling,
the return to traffic and both run times. Both simulations run at zero delay with the kit's cell
models and functional SRAM models. They show the sequence, not its timing, which sign-off checks in
the ``shift``, ``capture`` and ``bist`` modes. No ATPG patterns were run, the captured responses are
not compared with expected values, and the stuck-at coverage is not known.
