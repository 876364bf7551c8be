Release 1.2 run
===============

Release 1.2 carries the five RTL mends of ``runs/defect_mends.rst`` through the whole flow. The
release run is ``make signoff RUN_NAME="release 1.2"`` in a fresh clone on the 15-core machine.
It was started at commit 03bec82 with ``THREADS=10`` and ran from synthesis to the fill stage; the
ECO stage hung there (below), and after the ECO script was mended the same ``make signoff``, with
``THREADS=12``, went on in the same clone and build folder at commit 907479e. Between the two
commits only the ECO script and the documents changed, so every stage before the ECO stage is
what a fresh run at 907479e builds. Make took the ECO stage and everything after it again.

The run ended ``SIGNOFF OPEN`` with the top-layer item of the routing check as the only open item
of sign-off, which ``signoff/pending`` lists as a fault of the command, and one check of the
project's own failed: ``make report-clocks`` found the core clock domain's skew at 0.672 ns against
the specification's 0.6 ns (below). Every other check of sign-off and of the project passed::

    OPEN  routing      4 of 5 items passed, 202 s
            fail top_layer: 61 nets above Metal5: clk_core on TopMetal2 at 360.000 105.000 um, ...
    PASS  electrical   37 of 37 items passed, 92 s
    PASS  gatesim      20 of 20 items passed, 480 s
    PASS  drc          3 of 3 items passed, 1240 s
    SIGNOFF OPEN conduit_dps (not signed off): 29 passed; open: routing; not applicable: frozen,
      rebuilt, levels, record

``signoff run --release`` was not run on this database.

.. list-table:: Time of each part (times of the day)
   :header-rows: 1

   * - part
     - time
   * - synthesis to the fill stage, at 03bec82 and ten threads
     - 18:57 to 19:20
   * - ECO stage to the GDS, at 907479e and twelve threads
     - 20:38 to 21:02
   * - ``make handoff``
     - 21:02 to 21:07
   * - ``signoff run``
     - 21:07 to 21:33
   * - ``make checks`` and ``make docs``
     - 21:33 to 21:37

The ECO stage
-------------

The clock round took a delay cell out of seven of the nine SRAM read-clock chains and made eight
output leaf buffers ``sg13g2_buf_2``, and the hold round put one delay cell in front of
``tx_link0[1]`` and one in front of ``tx_clk``::

    [INFO FLW-1034] 9 SRAM read clocks, 7 edits to bring their lead within 0.19 to 0.40 ns; 8 output clock leaf buffers to sg13g2_buf_2
    [INFO FLW-0994] tx_link0[1]: 1 delay cells in front of its pad.
    [INFO FLW-0994] tx_clk: 1 delay cells in front of its pad.
    [INFO FLW-0991] shift at fast: 0 outputs short of 0.18 ns, worst output hold slack 0.241 ns
    [INFO FLW-0986] shift at fast: 0 register pins short of 0.05 ns, worst hold slack 0.072 ns
    [INFO FLW-0996] spi_miso: setup slack 0.512 ns in func at slow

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
     - +0.512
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
     - +6.587 / +8.808
     - shift phase to group 3's gate; ``spi_mosi`` to its synchronizer
     - +0.268 / +0.072; tester's output hold +0.241 (``irq``, fast)
   * - ``capture``
     - slow / fast
     - +6.617 / +14.283
     - ``scan_en`` to ``tx_link1[1]`` and ``tx_link0[0]`` through the scan-out mux
     - +0.268 / +0.072; tester's output hold +0.463 (fast)
   * - ``bist``
     - slow / fast
     - as ``func``
     -
     - as ``func``

.. list-table:: Release 1.2 against release 1.1 (sign-off and ``make checks``)
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - ``func`` setup, slow, pin bounds
     - +0.992 (``tx_link1[3]``)
     - +0.512 (``spi_miso``)
   * - ``func`` setup, slow, register to register
     - +1.010 (link 4 SRAM read)
     - +0.637 (the moving-lock read issue)
   * - hold, fast, every mode
     - +0.071 / +0.071 / +0.061
     - +0.072 in every mode
   * - tester's output hold, fast, shift / capture
     - +0.178 / +0.406
     - +0.241 / +0.463
   * - hold cells, share of cell area
     - 4.77% (1,824)
     - 4.94% (1,916)
   * - clock insertion, sign-off's figure
     - 2.666 (``shift_clk1``)
     - 2.715 (``shift_clk1``)
   * - core skew / rxa / rxb / out
     - 0.477 / 0.347 / 0.525 / 0.149
     - 0.672 / 0.298 / 0.330 / 0.146
   * - shift group skew 0 / 1 / 2 / 3
     - 0.274 / 0.339 / 0.269 / 0.254
     - 0.380 / 0.495 / 0.366 / 0.317
   * - SRAM read clock lead
     - 0.124 to 0.377
     - 0.143 to 0.382

The worst register-to-register path is new: the read that the lock cycle issues for the new count
takes its link position and byte-0 flag from the frame pulse's edge detector, and that decides the
load of the read address. Its +0.637 ns is the price of the moving-lock mend. ``spi_miso``'s pin
bound fell with the new placement of the SPI block's output chain; the ECO stage's bound on small
buffers left it alone.

Core skew is over its limit. The latest core sink is a selector history register of bank 1 at
2.665 ns and the earliest is link 2's SRAM read clock at 1.993 ns. The clock trim took a delay cell
out of that chain to bring the SRAM's lead over its own read registers from 0.178 to 0.365 ns,
which is what the trim is for, but it does not look at the latest register of the domain, and this
run's selector trees came out later than in release 1.1 (groups 0 and 1 up by 0.1 to 0.15 ns in
skew). Sign-off's own clock check, which judges skew at the port registers, passed. The miss stands
in ``signoff/pending`` under ``report_clocks_core_skew``. Bounding the trim by the domain's latest
sink, or balancing the selector trees earlier, was not tried in this session.

Own checks
----------

On the release 1.2 database, in the run's ``make checks``::

    RESET X PASS: spi_miso, irq, tx_clk and tx_link0-3 known from cycle 200 to 500 after reset
    LATENCY PASS: 5, 6, 5, 6 core cycles for positions 0 to 3 after chip, core and output resets
    SCAN FLUSH PASS: 8 chains, groups 12.5 ns apart, 3859 shifts and 2 capture pulses
    NETLIST BIST PASS: all nine SRAMs pass March C- with both planes in traffic, fail it inverted, and a silent plane times out
    PROCEDURE PASS: 146 checks of both simulations against the procedure
    CLOCKS func FAIL: core skew 0.672 ns over 0.6; core to clk_out leaf skew 0.672 ns over 0.6
    CLOCKS shift PASS: insertion within 3.5 ns of the clk_core pad and skew within 0.6 ns in every shift group
    HOLD BUFFERS PASS: 4.94% of the cell area, limit 8.0%
    SHIFT IR PASS: both rails within 1.6% at 1.0 times the shift workload's power
    BIST TIMING PASS: read and compare paths of all 9 collars are timed in bist mode
    HELD NETS slow_1p08V_125C PASS: 1039 nets within their slew, capacitance and fanout limits
    TOP LAYER PASS: 178688 segments on 25707 signal and clock nets, none above Metal5 outside the pads
    PINS PASS: every pad on its side and in its order, bond pad centres at the table offset plus 360.000 um
    SPARE CHECK PASS: 280 spares in 20 islands
    SCAN ENABLE slow_1p08V_125C PASS
    SCAN ENABLE fast_1p32V_m40C PASS

Other figures of the run: 94.11 mW at the functional workload (52.3 mW in the pads), static drop
0.340% (4.07 mV) on VDD and 0.312% (3.75 mV) on VSS, shift drop 0.149% (1.79 mV) and 0.139% at
19.2 mW in the core, port skew 0.090 ns in ``func`` and 0.305 ns in ``capture``, clock pin slew
96 ps at the typical corner, 26,655 placed cells in 626,358 um2, 197,372 vias and 0 router
violations, 8 chains of 720 to 743 registers, a scan enable tree of 961 buffers in five levels
(1.741 to 2.470 ns from the pin at the slow corner). The ten bench runs took 16.1 s of CPU. Two
clock buffers of bank 2 slot 2's slot clock were split by the new fanout step (``FLW-1040``).


Runs that stopped
-----------------

Four starts before it stopped. The first was stopped by hand when the selector was mended a
second time (``runs/defect_mends.rst``); each of the others stopped on a fault that the next
start mended.

.. list-table:: Stopped starts of the release run
   :header-rows: 1

   * - commit
     - stopped at
     - what was seen
     - mend
   * - fd84ad0
     - stopped by hand in detailed routing
     - a lock that lands on a slot's first payload byte left that slot on its old plane
     - the selector mend of 758fdb5
   * - 758fdb5
     - ``make handoff`` (spare check), after 74 minutes
     - ``SPARE CHECK FAIL: spare_buffer_a23_00_inv_1 lies within 20 um of
       u_core.g_link\[3\].u_buffer.u_ram.u_macro``; detailed placement had moved the spare 8.7 um
       and the tree 1.9 um sideways, to 19.7 um from the SRAM
     - spare islands keep 40 um from the macros before legalization (45dafa4)
   * - 45dafa4
     - stopped by hand in the ECO stage
     - ``signoff run`` on the first start's database (``-j 4``, its own output folder) failed the
       electrical check at every corner and mode: ``clkbuf_1_0_0_..g_bank[2].u_bank.g_slot[2].slot_clk/X
       16 (at most 8)`` and its twin, two branching buffers of one selector slot clock that CTS
       left with 16 loads each; this start had the same tree
     - a clock buffer over the fanout of 8 has its loads split by position with copies of itself
       driven from the same net (03bec82, ``flow/scripts/clock_fanout.tcl``)
   * - 03bec82
     - ECO stage, clock round, fill placement
     - no output for 18 minutes after the fill stage; the stack was in ``dbHashTable<_dbInst>::hasMember`` under
       ``dbInst::create`` under ``Opendp::fillerPlacement``, and one lookup did not end in 40 s
     - see below (907479e)

On the first start's database every other check of ``signoff run`` passed (gate-level bench on the
final netlist, equivalence, the RTL comparison, crossings, DRC, LVS, every slack item), and
``make checks`` passed the reset, latency, scan flush, netlist BIST, procedure, shift IR, BIST
timing, top-layer and pin checks.

The ECO stage's fill placement
------------------------------

The hang was reproduced in a few minutes by cutting the ECO script short and placing the fill
cells at successive points of it: after the removal of the old fill cells, after the incremental
global route started and after the detailed placement of the edits, filler placement took under a
second; after the loop that hands the locked cells back their placement status it hung. The ECO
keeps the cells it locks in a list, and a clock chain cell that the clock trim destroys was still
in that list, so the loop set the placement status of a freed instance. Filler placement, the next
call that creates instances, then hung in the instance name lookup. The destroyed cell now leaves
the list before it is destroyed, and filler placement after the same cut took under a second. This
is the stall that two trial databases of ``runs/clock_branch_trial.rst`` met; release 1.1's clock
round destroyed two chain cells as well, and its fill placement did not hang.
