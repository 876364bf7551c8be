Release 1.3 run
===============

Release 1.3 brings the core clock skew back inside the specification's 0.6 ns. The RTL, the
constraints and every stage up to the routed and filled database are those of release 1.2; only
the clock edits changed. The release run is ``make signoff RUN_NAME="release 1.3"`` in a fresh
clone at commit 02744e2, on ten threads (``THREADS=10``) of the 15-core machine, from synthesis to
``make docs`` without a stop.

The run ended ``SIGNOFF OPEN`` with the top-layer item of the routing check as the only open item
of sign-off, the same fault of the command as in every earlier release (``signoff/pending``).
Every other check of sign-off and every check of the project's own passed, the clock report
included::

    OPEN  routing      4 of 5 items passed, 237 s
            fail top_layer: 61 nets above Metal5: clk_core on TopMetal2 at 360.000 105.000 um, ...
    PASS  clocks       41 of 41 items passed, 551 s
    SIGNOFF OPEN conduit_dps (not signed off): 29 passed; open: routing; not applicable: frozen,
      rebuilt, levels, record
    CLOCKS func PASS: insertion within 3.5 ns of the clk_core pad, skew within 0.6 ns in every
      domain and from core to clk_out, clock-generating registers met at slow_1p08V_125C and
      fast_1p32V_m40C, SRAM lead within -0.56 to 1.68 ns

``signoff run --release`` was not run on this database, since the open item would fail it.

.. list-table:: Time of each part (times of the day)
   :header-rows: 1

   * - part
     - time
   * - synthesis to the fill stage
     - 22:59 to 23:24
   * - ECO stage
     - 23:24 to 23:36
   * - finish, seal ring and fill to the GDS
     - 23:36 to 23:52
   * - ``make handoff``
     - 23:52 to 23:57
   * - ``signoff run``
     - 23:57 to 00:22
   * - ``make checks`` and ``make docs``
     - 00:22 to 00:30

Cause
-----

In release 1.2 the clock report read 0.672 ns of core skew. Its latest core sink was a selector
register of bank 1 at 2.665 ns, and its earliest was link 2's SRAM read clock at 1.993 ns. The
bulk of the core registers lay between 2.17 and 2.53 ns; the late tail came from selector
``total`` registers of slot 4 that CTS had hung 250 to 280 um from their tree driver, each of
which the tree step gives a leaf buffer of its own, one stage more than its neighbours. Before the
ECO six SRAM read clocks sat 0.16 to 0.19 ns ahead of their own read registers and the monitor's
0.04 ns, and the skew was 0.569 ns in the ECO's own extraction. The clock trim then took a delay
cell out of those seven chains to lift their leads to about 0.3 ns, moving each SRAM 0.11 to
0.14 ns earlier, and nothing in it looked at the latest register of the domain.

Fix
---

``flow/scripts/clock_skew.tcl`` takes the spread of a domain as the clock report takes it: every
clock pin that the clock reaches, SRAM pins included, without the clock-generating registers, at
the latest rising arrival and without the derate. The ECO's clock trim now keeps every SRAM read
clock within the skew limit less 0.05 ns of the latest core or ``clk_out`` register. An SRAM
clock that starts earlier gets a delay cell whatever its lead, and a chain cell is removed only
where the predicted arrival stays inside the bound. The tree step's SRAM lead takes the same
bound, with the balance tolerance as margin. The fanout split, the tree balance and both ECO
clock scans log the skew of every domain (``FLW-1043``), and a warning (``FLW-1044``) where it is
over the limit.

The tree step's bound raised the delay asked for two write-clock gates of plane A (link 0 from
0.145 to 0.189 ns, link 1 from 0.130 to 0.174 ns) but not the number of cells, so its edits are
those of release 1.2, and so are the tree, routed and fill-stage databases (the same checksums of
``4_1_cts``, ``5_2_route`` and ``5_3_fillcell``). The global-route database's checksum differed
from release 1.2's and from that of the first start at 70bffb6, which equalled release 1.2's,
while the detailed route that followed gave the same database. At the tree, on the placement
estimate::

    [INFO FLW-1043] Tree balance: clk_core skew 0.586 ns, latest 3.246 ns at u_core.u_selector.g_bank[0]...
    [WARNING FLW-1044] Tree balance: rxa_clk skew 0.613 ns over 0.60 ns.

The routed ``rxa_clk`` skew is 0.298 ns, so the estimate at the tree is only logged.

The ECO stage
-------------

The clock round left seven SRAM chains alone, six of which the bound kept from being shortened
(link 6's lead of 0.192 ns needed no edit), put a delay cell in front of link 4's chain, which
started 0.019 ns before the bound, and took one out of the monitor's chain, whose lead was
0.044 ns. The output leaf buffers and the hold round were as in
release 1.2::

    [INFO FLW-1045] Latest core or output register at 3.015 ns, so no SRAM read clock before 2.465 ns.
    [INFO FLW-1031] u_core.g_link\[4\].u_buffer.u_ram.u_macro: B_CLK at 2.446 ns, lead 0.297 ns over 16 read registers, 4 chain cells, insert (0.184 ns predicted)
    [INFO FLW-1031] u_core.u_monitor.u_ram.u_macro: A_CLK at 2.665 ns, lead 0.044 ns over 64 read registers, 5 chain cells, remove (0.181 ns predicted)
    [INFO FLW-1034] 9 SRAM read clocks, 2 edits to bring their lead within 0.19 to 0.40 ns; 8 output clock leaf buffers to sg13g2_buf_2
    [INFO FLW-0994] tx_link0[1]: 1 delay cells in front of its pad.
    [INFO FLW-0994] tx_clk: 1 delay cells in front of its pad.
    [INFO FLW-1043] ECO clock scan of 5_route.odb: clk_core+clk_out skew 0.551 ns, latest 3.013 ns at ...
    [INFO FLW-0991] capture at fast: 0 outputs short of 0.18 ns, worst output hold slack 0.461 ns
    [INFO FLW-0991] shift at fast: 0 outputs short of 0.18 ns, worst output hold slack 0.241 ns

Six SRAM leads stay under the trim's 0.19 ns floor (0.163 to 0.187 ns), each logged with
``FLW-1032``, because the bound comes first. They lie inside the specification's range of
-0.56 to 1.68 ns.

Sign-off
--------

.. list-table:: Worst path of each mode at the slow and fast corners (sign-off, ns)
   :header-rows: 1

   * - mode
     - corner
     - setup
     - setup path
     - hold
   * - ``func``
     - slow
     - +0.517
     - ``spi_miso`` (pin bound); register to register +0.637, the aligner's frame pulse edge
       to ``read_address[16]``
     - +0.268
   * - ``func``
     - fast
     - +1.695
     - formatter ``nibble[3]`` of link 1 to ``tx_link1[3]``
     - +0.072
   * - ``shift``
     - slow / fast
     - +6.587 / +8.806
     - shift phase to group 3's gate; ``spi_mosi`` to its synchronizer
     - +0.268 / +0.072; tester's output hold +0.241 (fast)
   * - ``capture``
     - slow / fast
     - +6.627 / +14.286
     - ``scan_en`` to ``tx_link1[1]`` and ``tx_link0[0]`` through the scan-out mux
     - +0.268 / +0.072; tester's output hold +0.461 (fast)
   * - ``bist``
     - slow / fast
     - as ``func``
     -
     - as ``func``

.. list-table:: Release 1.3 against release 1.2 (sign-off, ``make checks`` and the ECO scans)
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - core skew / core and ``clk_out`` / rxa / rxb / out
     - 0.672 / 0.672 / 0.298 / 0.330 / 0.146
     - 0.529 / 0.531 / 0.298 / 0.330 / 0.147
   * - shift group skew 0 / 1 / 2 / 3
     - 0.380 / 0.495 / 0.366 / 0.317
     - 0.380 / 0.495 / 0.367 / 0.317
   * - SRAM read clock lead, over every read register
     - 0.143 to 0.382
     - 0.041 to 0.249
   * - clock insertion, sign-off's figure
     - 2.715 (``shift_clk1``)
     - 2.711 (``shift_clk1``)
   * - ``func`` setup, slow, pin bound / register to register
     - +0.512 / +0.637
     - +0.517 / +0.637
   * - worst SRAM read path setup, slow (``func``, sign-off's parasitics and constraints)
     - +0.949 (link 5)
     - +0.866 (link 5)
   * - ``shift`` setup, fast / ``capture`` setup, slow
     - +8.808 / +6.617
     - +8.806 / +6.627
   * - hold, fast, every mode
     - +0.07169
     - +0.07169 (1 fs less)
   * - tester's output hold, fast, shift / capture
     - +0.241 / +0.463
     - +0.241 / +0.461
   * - port skew, ``func`` / ``capture``
     - 0.090 / 0.305
     - 0.090 / 0.305
   * - hold cells, share of cell area
     - 4.94% (1,916)
     - 4.94% (1,916)
   * - static drop, functional, VDD / VSS; at 1.25 times
     - 0.340% / 0.312%; 0.424% / 0.390%
     - 0.340% / 0.312%; 0.425% / 0.390%
   * - placed cells, cell area
     - 26,655, 626,358 um2
     - 26,662, 626,422 um2

The SRAM read paths lost what the trim no longer gives them: the least setup of an SRAM read path
fell from +0.949 to +0.866 ns and stays 0.35 ns above the chip's worst path. The monitor's SRAM
and link 4's had leads of 0.044 and 0.297 ns before the trim and 0.191 and 0.199 ns after it.
Four other figures moved by 1 fs to 2 ps with the clock edits: the capture output hold
(+0.463 to +0.461 ns), shift setup at the fast corner (+8.808 to +8.806 ns), the hold slack of
every mode, and the functional drop at 1.25 times (0.424% to 0.425% on VDD). So these release 1.2
margins are not kept to the last picosecond, though each stays far inside its limit.

Own checks
----------

On the release 1.3 database, in the run's ``make checks``::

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
    HELD NETS fast_1p32V_m40C PASS: 1039 nets within their slew, capacitance and fanout limits
    TOP LAYER PASS: 178693 segments on 25714 signal and clock nets, none above Metal5 outside the pads
    PINS PASS: every pad on its side and in its order, bond pad centres at the table offset plus 360.000 um
    SPARE CHECK PASS: 280 spares in 20 islands
    SCAN ENABLE slow_1p08V_125C PASS
    SCAN ENABLE fast_1p32V_m40C PASS

Other figures of the run: 94.14 mW at the functional workload (52.3 mW in the pads), shift drop
0.149% (1.78 mV) on VDD and 0.139% (1.67 mV) on VSS at 19.2 mW in the core, clock pin slew 96 ps
at the typical corner, 197,416 vias and 0 router violations, 8 chains of 720 to 743 registers, a
scan enable tree of 961 buffers in five levels (1.741 to 2.470 ns from the pin at the slow
corner), 26,744 cells in the hand-off netlist. The ten bench runs took 19.3 s of CPU.

Trial and stopped start
-----------------------

Before the release run, the new ECO stage ran on a copy of the release 1.2 build's fill-stage
database (commit 70bffb6, four threads), and ``report_clocks.tcl`` on its result read 0.529 ns of
core skew, the figure that the release run then gave. Its ECO edits were the same as the release
run's.

The first start of the release run, at 70bffb6, was stopped in detailed routing: the new
skew messages had taken numbers that the macro gap and hand-off scripts already used
(``FLW-0970``, ``FLW-0971``) and the ECO apply script used (``FLW-1035``, ``FLW-1036``). Commit
02744e2 renumbered them, and the run above started afresh.

Not checked
-----------

* The late selector registers themselves were left as they are. The latest core register is
  still a leaf-buffered ``total`` register of bank 1 at 2.661 ns, 0.13 ns after the bulk of the
  core registers, and it now sets how early the SRAM read clocks may run.
* The IR drop reports' sliver check (``write_pg_spice`` between the worst terminals and their via
  stacks) was not repeated on this database.
* No ECO script or patch of an earlier layout is left unused: every clock and hold edit runs in the
  ECO stage of ``make route``.
