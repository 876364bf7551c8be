Release 1.1 run
===============

Release 1.1 is commit e5bd28c. The release run was ``make signoff THREADS=8 RUN_NAME="release
1.1"`` in a fresh clone of that commit on the 15-core machine, with the clean-clone CI run beside it
for its first 17 minutes and nothing else. It rebuilt the chip from the RTL to the routed, filled
and sealed GDS, wrote the hand-off views, ran ``signoff run signoff/conduit_dps.toml -j 8
--record``, then ``make checks`` and ``make docs``, and ended with exit status 0: every part
passed.

Release 1.1 adds two things to release 1.0, both in the constraints and the flow, with the RTL
frozen: the scan enable is built as a buffer tree from its pad and timed in capture mode, and 280
spare cells in 20 islands sit in the base layers for metal-only changes. The trials that judged
both are in ``runs/scan_enable_and_spares_trial.rst``. The first release 1.1 run, at commit b1fac06
(``runs/release_1_1_first_run.rst``), did not keep four margins of release 1.0; the clock trim of
the ECO stage, judged on that run's database (``runs/margin_trim_trial.rst``), is what this commit
adds to it.

.. list-table:: Time of each part (start 12:41, end 16:49)
   :header-rows: 1

   * - part
     - time
   * - ``make flow`` (synthesis to GDS); of it detailed routing 66 min, the ECO stage's two rounds
       32 min, fill and GDS 42 min
     - 167 min
   * - ``make handoff`` (16 views, the spare list among them)
     - 11 min
   * - ``signoff run``
     - 53 min
   * - ``make checks`` and ``make docs``
     - 17 min

The parts took longer than in the first run (87, 1.5, 41 and 13 minutes) on the same machine and
thread count; the cause was not traced.

The ECO stage
-------------

The clock trim measured the nine SRAM read-clock leads and the output leaf buffers at the slow
corner on extracted parasitics, and found the same database as the first run's::

    [INFO FLW-1031] u_core.g_link\[2\].u_buffer.u_ram.u_macro: B_CLK lead 0.147 ns over 16 read registers, 4 chain cells, remove (0.286 ns predicted)
    [INFO FLW-1031] u_core.g_link\[3\].u_buffer.u_ram.u_macro: B_CLK lead 0.177 ns over 16 read registers, 4 chain cells, remove (0.297 ns predicted)
    [INFO FLW-1031] u_core.g_link\[5\].u_buffer.u_ram.u_macro: B_CLK lead 0.435 ns over 16 read registers, 3 chain cells, insert (0.329 ns predicted)
    [INFO FLW-1034] 9 SRAM read clocks, 3 edits to bring their lead within 0.19 to 0.40 ns; 5 output clock leaf buffers to sg13g2_buf_2

The hold round on the trimmed database then put two ``sg13g2_buf_1`` at the head of
``spi_miso``'s chain and a delay cell in front of each of four scan inputs, and left ``irq`` alone,
since a buffer there would take its functional setup under 0.95 ns::

    [INFO FLW-0994] spi_miso: 2 sg13g2_buf_1 at the head of its chain, output_hold12229/A.
    [INFO FLW-0984] 4 delay cells in front of 4 register pins.
    [INFO FLW-0995] 6 delay cells on 0 outputs, 1 outputs with small buffers and 4 register pins; ...
    [WARNING FLW-1039] irq: 1 small buffers wanted for hold, 0 allowed by its setup slack 1.007 ns

and the scans after it::

    [INFO FLW-0991] shift at fast: 1 outputs short of 0.18 ns, worst output hold slack 0.178 ns
    [INFO FLW-0986] shift at fast: 0 register pins short of 0.05 ns, worst hold slack 0.071 ns
    [INFO FLW-0986] capture at fast: 0 register pins short of 0.05 ns, worst hold slack 0.061 ns
    [INFO FLW-0996] tx_link1[3]: setup slack 0.992 ns in func at slow
    [INFO FLW-1034] 9 SRAM read clocks, 0 edits to bring their lead within 0.19 to 0.40 ns; 0 output clock leaf buffers to sg13g2_buf_2

The hand-off wrote ``conduit_dps.spares`` through the spare check (``SPARE CHECK PASS: 280 spares in
20 islands``) and read every view back (``HANDOFF PASS: 16 views``).

Sign-off
--------

Sign-off ended ``SIGNOFF OPEN``, with the top-layer item of the routing check as the only open
item, which ``signoff/pending`` lists as a fault of the command::

    OPEN  routing      4 of 5 items passed, 406 s
            fail top_layer: 61 nets above Metal5: clk_core on TopMetal2 at 360.000 105.000 um, ...
    SIGNOFF OPEN conduit_dps (not signed off): 28 passed; open: routing; not applicable: lock,
      frozen, rebuilt, levels, record

The lock check had nothing to compare in the fresh clone, which has no copy of the locked limits
beside it, and was not applicable; the release bars run below had them and passed it. Every other
check passed. The run wrote its main figures to ``runs/signoff.csv``.

.. list-table:: Worst path of each mode at the slow and fast corners (sign-off, ns)
   :header-rows: 1

   * - mode
     - corner
     - setup
     - setup path
     - hold
     - hold path
   * - ``func``
     - slow
     - +0.992
     - formatter ``nibble[3]`` of link 1 to ``tx_link1[3]`` (pin bound); register to register
       +1.010, link 4 SRAM ``B_DOUT[9]`` to ``read_word[9]``
     - +0.289
     - selector bank 1 ``total[7]`` of slot 0 to that of slot 4 (scan input)
   * - ``func``
     - fast
     - +1.536
     - formatter ``nibble[3]`` to ``tx_link1[3]``
     - +0.071
     - link 4 ``nibble_count[5]`` to ``nibble_count[4]`` (scan input)
   * - ``shift``
     - slow
     - +7.288
     - ``spi_mosi`` to its synchronizer
     - +0.289
     - as ``func``
   * - ``shift``
     - fast
     - +8.799
     - ``spi_mosi`` to its synchronizer
     - +0.071
     - as ``func``
   * - ``capture``
     - slow
     - +5.808
     - ``scan_en`` to ``tx_link1[1]`` through the scan-out mux
     - +0.276
     - link 3 ``write_gray[4]`` to its synchronizer's first stage
   * - ``capture``
     - fast
     - +13.968
     - ``scan_en`` to ``tx_link1[1]``
     - +0.061
     - as at slow
   * - ``bist``
     - slow
     - +0.992
     - as ``func``
     - +0.289
     - as ``func``
   * - ``bist``
     - fast
     - +1.536
     - as ``func``
     - +0.071
     - as ``func``

The output hold in the test modes at the fast corner is +0.178 ns in shift (``irq``) and +0.406 ns
in capture (``tx_link3[0]``).

.. list-table:: Margins against release 1.0 (sign-off and ``make checks``)
   :header-rows: 1

   * - figure
     - release 1.0
     - first run (b1fac06)
     - release 1.1
     - kept
   * - ``func`` setup, slow, pin bounds
     - +0.947 (``tx_link1[3]``)
     - +0.992
     - +0.992 (``tx_link1[3]``)
     - yes
   * - ``func`` setup, slow, register to register
     - +0.982
     - +0.962
     - +1.010 (link 4 SRAM read)
     - yes
   * - hold, fast, ``func`` / ``shift`` / ``capture``
     - +0.070 / +0.070 / +0.051
     - +0.071 / +0.071 / +0.061
     - +0.071 / +0.071 / +0.061
     - yes
   * - tester's output hold, fast, shift / capture
     - +0.1786 (``irq``) / +0.399
     - +0.158 (``spi_miso``) / +0.408
     - +0.1785 (``irq``) / +0.406
     - capture yes; shift 0.2 ps short (below)
   * - hold cells, share of cell area
     - 4.83% (1,817)
     - 4.77% (1,822)
     - 4.77% (1,824)
     - yes
   * - clock insertion, sign-off's figure
     - 2.62
     - 2.67
     - 2.67 (2.666, ``shift_clk1``)
     - no (below)
   * - core skew / rxa / rxb / out
     - 0.500 / 0.371 / 0.535 / 0.168
     - 0.524 / 0.347 / 0.525 / 0.172
     - 0.477 / 0.347 / 0.525 / 0.149
     - yes
   * - shift group skew 0 / 1 / 2 / 3
     - 0.301 / 0.344 / 0.301 / 0.262
     - 0.274 / 0.339 / 0.293 / 0.254
     - 0.274 / 0.339 / 0.269 / 0.254
     - yes
   * - SRAM read clock lead
     - 0.077 to 0.404
     - 0.062 to 0.439
     - 0.124 to 0.377
     -

The register-to-register setup, the core and out skews and group 2's skew moved with the clock
trim: link 2's SRAM read clock is now 0.30 ns ahead of its registers, link 5's SRAM is no longer the
core's earliest sink (link 7's is, with 0.371 ns of lead), and the out domain's leaf buffers load
their upper net half as much. The worst register-to-register path is now link 4's SRAM read, whose
lead the trim left alone at 0.231 ns, inside its window.

Two figures of release 1.0 were not kept:

- The tester's output hold in shift, on ``irq``, is +0.17846 ns against +0.17864 ns, 0.2 ps short.
  The smallest step the ECO has, one ``sg13g2_buf_1`` at the head of ``irq``'s chain, adds about
  21 ps of hold and takes about 61 ps of functional setup, which would leave ``irq`` at +0.946 ns,
  under release 1.0's +0.947 ns pin bound. The stage warns of it (FLW-1039) and leaves it.
- Sign-off's insertion, the mean arrival of its latest clock, is 2.666 ns on ``shift_clk1``
  against 2.623 ns on ``shift_clk0`` in release 1.0. The group 1 root net is routed with 161 fF
  against 132 fF, and every group 1 sink arrives about 45 ps later. A stronger root driver, tried on
  the first run's database, made sign-off's figure and group 1's skew worse (trial record), and no
  step of the flow targets the root's routed load. The project's clock report gives the latest core
  sink at 2.427 ns, as in the first run.

Both stay well inside their limits (0 ns, and 3.5 ns).

Release bars
------------

``signoff run signoff/conduit_dps.toml --release --out build/signoff/release -j 8`` on the same
database, started once the release run's sign-off had written its figures to ``runs/signoff.csv``
and beside its ``make checks`` and ``make docs``, took 26 minutes and said::

    PASS  lock         2 of 2 items passed, 0 s
    FAIL  routing      4 of 5 items passed, 496 s
            fail top_layer: 61 nets above Metal5: clk_core on TopMetal2 at 360.000 105.000 um, ...
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL conduit_dps (not signed off): 30 passed; failed: routing; not applicable: frozen,
      rebuilt, levels

With ``--release`` nothing may stay open, so the top-layer item, which ``signoff/pending`` lists as
a fault of the command, fails. Every other check passed. Release 1.1 is therefore not signed off,
and the top-layer item is the only reason.

Own checks
----------

On the release 1.1 database, in the release run's ``make checks``::

    RESET X PASS: spi_miso, irq, tx_clk and tx_link0-3 known from cycle 200 to 500 after reset
    LATENCY PASS: 5, 6, 5, 6 core cycles for positions 0 to 3 after chip, core and output resets
    scan_en changes checked: 4, 0 outside the capture timing
    SCAN FLUSH PASS: 8 chains, groups 12.5 ns apart, 3854 shifts and 2 capture pulses
    NETLIST BIST PASS: all nine SRAMs pass March C- with both planes in traffic, fail it inverted, and a silent plane times out
    PROCEDURE PASS: 146 checks of both simulations against the procedure
    CLOCKS func PASS: insertion within 3.5 ns of the clk_core pad, skew within 0.6 ns in every domain and from core to clk_out, ...
    CLOCKS shift PASS: insertion within 3.5 ns of the clk_core pad and skew within 0.6 ns in every shift group
    HOLD BUFFERS PASS: 4.77% of the cell area, limit 8.0%
    SHIFT IR PASS: both rails within 1.6% at 1.0 times the shift workload's power
    BIST TIMING PASS: read and compare paths of all 9 collars are timed in bist mode
    HELD NETS slow_1p08V_125C PASS: 1035 nets within their slew, capacitance and fanout limits
    HELD NETS typ_1p20V_25C PASS: 1035 nets within their slew, capacitance and fanout limits
    HELD NETS fast_1p32V_m40C PASS: 1035 nets within their slew, capacitance and fanout limits
    TOP LAYER PASS: 175178 segments on 25369 signal and clock nets, none above Metal5 outside the pads
    PINS PASS: every pad on its side and in its order, bond pad centres at the table offset plus 360.000 um
    SPARE CHECK PASS: 280 spares in 20 islands
    SCAN ENABLE slow_1p08V_125C PASS
    SCAN ENABLE fast_1p32V_m40C PASS

.. list-table:: Scan enable in capture mode (``make report-scan-enable``, sign-off parasitics, ns)
   :header-rows: 1

   * - figure
     - release 1.0, slow
     - release 1.0, fast
     - release 1.1, slow
     - release 1.1, fast
   * - buffers, levels from the pad
     - 901, 60
     - 901, 60
     - 959, 5
     - 959, 5
   * - insertion to the scan enable pins, from the pin
     - 0.396 to 24.052
     - 0.164 to 9.904
     - 1.713 to 2.590
     - 0.692 to 1.010
   * - spread over the scan enable pins
     - 23.656
     - 9.740
     - 0.877
     - 0.318
   * - worst slack to the scan enable pins, setup / hold
     - 16.648 / 0.365
     - 30.325 / 1.546
     - 38.403 / 1.523
     - 39.272 / 1.939
   * - worst slack to the scan-out pads, setup / hold
     - -9.988 / 21.585
     - 7.369 / 7.694
     - 5.808 / 8.295
     - 13.968 / 2.319
   * - scan-out pads settled after the capture edge (first strobe at 40)
     - 34.620
     - 18.089
     - 19.576
     - 11.805

The release 1.0 columns are the same script with the new capture constraints on the release 1.0
database and its sign-off parasitics (first run record). The 959th buffer is the one that the
placement repair put on the long wire from the pad to the gate that forms the shift select.

Other figures of the run: 93.90 mW at the functional workload (52.3 mW in the pads), static drop
0.342% (4.105 mV) on VDD, port skew 0.271 ns in ``capture`` and 0.113 ns in ``func``, clock pin
slew 104 ps at the typical corner, 26,292 placed cells in 619,788 um2, 194,048 vias and 0 router
violations, 8 chains of 717 to 742 registers. The IR reports give both rails and the shift drop
from this run. The nine bench runs took 29.5 s of CPU (20.7 s in the first run, on a machine that
ran every part slower this time) against the 40 s budget.
