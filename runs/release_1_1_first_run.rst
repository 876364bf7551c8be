Release 1.1, first run
======================

This is the record of the first release 1.1 run, at commit b1fac06. Four figures of release 1.0
that it did not keep led to the clock trim of the ECO stage (``runs/margin_trim_trial.rst``), and
the second release 1.1 run, at the commit with that trim, is the release of record
(``runs/release_1_1.rst``).

The run was ``make signoff THREADS=8 RUN_NAME="release
1.1"`` in a fresh clone of that commit on the 15-core machine, with the routed trial's ECO, GDS and
sign-off run (7 to 8 threads) beside it for its first 70 minutes. It rebuilt the chip from the RTL
to the routed, filled and sealed GDS, wrote the hand-off views, ran ``signoff run
signoff/conduit_dps.toml -j 8 --record``, then ``make checks`` and ``make docs``. It took 142
minutes and ended with exit status 2, because one of the project's own checks, ``make
report-held-nets``, failed (below). Every other part passed.

Release 1.1 adds two things to release 1.0, both in the constraints and the flow, with the RTL
frozen: the scan enable is built as a buffer tree from its pad and timed in capture mode, and 280
spare cells in 20 islands sit in the base layers for metal-only changes. The trials that judged
both before this run are in ``runs/scan_enable_and_spares_trial.rst``.

.. list-table:: Time of each part
   :header-rows: 1

   * - part
     - time
   * - ``make flow`` (synthesis to GDS, the test-mode hold step, the ECO stage and the density deck)
     - 87 min
   * - ``make handoff`` (16 views, the spare list among them)
     - 1.5 min
   * - ``signoff run``
     - 41 min
   * - ``make checks``
     - 10 min
   * - ``make docs``
     - 3 min

Scan enable tree and spares in the flow
---------------------------------------

After global placement the flow removed the 900 buffers that timing-driven placement had strung on
the scan enable, built the tree and placed the spares::

    [INFO FLW-1000] Scan enable: 900 placement buffers removed, 5850 scan enable pins and 1 logic pins found.
    [INFO FLW-1001] Scan enable tree level 0: 836 sg13g2_buf_2 for 5850 loads.
    [INFO FLW-1001] Scan enable tree level 1: 105 sg13g2_buf_4 for 836 loads.
    [INFO FLW-1001] Scan enable tree level 2: 14 sg13g2_buf_8 for 105 loads.
    [INFO FLW-1001] Scan enable tree level 3: 2 sg13g2_buf_8 for 14 loads.
    [INFO FLW-1002] Scan enable tree: 958 buffers in 5 levels for 5850 scan enable pins, and 1 logic pins on the pad's net.

The islands moved at most 110 um from the middle of their units' registers to clear the macros
and channel blockages (``receiver_b23`` and ``buffer_a23``), and 13 islands did not move. The
test-mode step put 138 delay cells at register pins in capture at the fast corner (139 in release
1.0). On the routed database the ECO stage found four scan inputs short of 0.05 ns, the worst the
same ``write_gray[5]`` of link 6 at +0.007 ns, and put a delay cell in front of each; the router
then reworked only the three clock trunk nets besides them::

    [INFO FLW-0984] 4 delay cells in front of 4 register pins.
    [INFO FLW-0997] Routed again: clock_trunk_net_210564, clock_trunk_net_310565, clock_trunk_net_110563.
    [INFO FLW-0989] 25356 of 25364 routed nets keep their wires as the first route left them.
    [INFO FLW-0986] capture at fast: 0 register pins short of 0.05 ns, worst hold slack 0.061 ns
    [INFO FLW-0986] shift at fast: 0 register pins short of 0.05 ns, worst hold slack 0.071 ns
    [INFO FLW-0996] tx_link1[3]: setup slack 0.992 ns in func at slow

The hand-off wrote ``conduit_dps.spares`` through the spare check (``SPARE CHECK PASS: 280 spares in
20 islands``, every spare and tie cell ``dont_touch``) and read every view back (``HANDOFF PASS: 16
views``). The manifest names the database by its checksum (sha256 4dbee43a...) and the commit
b1fac06.

Sign-off
--------

Sign-off ended ``SIGNOFF OPEN``, with the top-layer item of the routing check as the only open
item, which ``signoff/pending`` lists as a fault of the command::

    OPEN  routing      4 of 5 items passed, 295 s
            fail top_layer: 61 nets above Metal5: clk_core on TopMetal2 at 360.000 105.000 um, ...
    SIGNOFF OPEN conduit_dps (not signed off): 29 passed; open: routing; not applicable: frozen,
      rebuilt, levels, record

Structure, equivalence, LVS, DRC with density (0 markers), antenna, the gate-level bench,
crossings, constrained, clocks and electrical passed with the spares and the tree in, and none of
them needed an entry for either. ``scan_en`` is now timed in capture mode and its paths are the
worst setup paths of that mode. The run wrote its main figures to ``runs/signoff.csv``.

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
     - +0.962
     - link 2 SRAM ``B_DOUT[15]`` to ``read_word[15]``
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
     - +0.275
     - link 3 ``write_gray[4]`` to its synchronizer's first stage
   * - ``capture``
     - fast
     - +13.968
     - ``scan_en`` to ``tx_link1[1]``
     - +0.061
     - as at slow
   * - ``bist``
     - slow
     - +0.962
     - as ``func``
     - +0.289
     - as ``func``
   * - ``bist``
     - fast
     - +1.536
     - as ``func``
     - +0.071
     - as ``func``

The pin bounds in ``func`` at the slow corner give +0.992 ns on ``tx_link1[3]`` and more on
``irq`` and ``spi_miso``. The output hold in the test modes at the fast corner is +0.158 ns in
shift (``spi_miso``) and +0.408 ns in capture (``tx_link3[0]``).

.. list-table:: Margins against release 1.0 (sign-off and ``make checks``)
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
     - why it moved
   * - ``func`` setup, slow, pin bounds
     - +0.947 (``tx_link1[3]``)
     - +0.992 (``tx_link1[3]``)
     - placement of the output registers
   * - ``func`` setup, slow, register to register
     - +0.982
     - +0.962
     - the same link 2 SRAM read: its ``B_CLK`` arrives 18 ps later against the same register
       clock (2.598 against 2.580 ns), inside the 0.05 ns tolerance of the tree's SRAM balance
   * - hold, fast, ``func`` / ``shift`` / ``capture``
     - +0.070 / +0.070 / +0.051
     - +0.071 / +0.071 / +0.061
     - the ECO took the four scan inputs under 0.05 ns
   * - tester's output hold, fast, shift / capture
     - +0.179 (``irq``) / +0.399
     - +0.158 (``spi_miso``) / +0.408
     - ``spi_miso`` went from +0.206 to +0.158 ns with its register's new placement; the ECO
       keeps outputs at 0.1 ns, not at release 1.0's figure
   * - hold cells, share of cell area
     - 4.83% (1,817)
     - 4.77% (1,822)
     - the tree and the spares add area
   * - clock insertion from the pad
     - 2.62
     - 2.67
     - sign-off's figure; the project's clock report gives the latest core sink 9 ps earlier than
       in release 1.0 (2.427 against 2.436 ns), and which sink sign-off's figure follows was not
       traced
   * - core skew / rxa / rxb / out
     - 0.500 / 0.371 / 0.535 / 0.168
     - 0.524 / 0.347 / 0.525 / 0.172
     - the earliest core sink is link 5's SRAM read clock in both, now 33 ps earlier (its lead
       0.434 ns mean against 0.401)
   * - shift group skew 0 / 1 / 2 / 3
     - 0.301 / 0.344 / 0.301 / 0.262
     - 0.274 / 0.339 / 0.293 / 0.254
     -
   * - SRAM read clock lead
     - 0.077 to 0.404
     - 0.062 to 0.439
     - as the two rows above

Four figures of release 1.0 were not kept: the register-to-register setup (20 ps), the tester's
output hold in shift (21 ps), the core skew (24 ps) and the insertion (46 ps on sign-off's mean
figure). All four come from the clock tree and placement of a new build, none from the tree or the
spares themselves, and all stay well inside their limits. No step of the flow holds a figure to
the previous release's value, so keeping them would need targets of their own in the tree balance
and the ECO; that was not tried.

Release bars
------------

``signoff run signoff/conduit_dps.toml --release --out build/signoff/release -j 8`` on the same
database, started once the release run had written its figures to ``runs/signoff.csv``, took 21
minutes with the clean-clone CI run beside it for 11 of them, and said::

    FAIL  routing      4 of 5 items passed, 518 s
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
    HELD NETS slow_1p08V_125C FAIL: scan_enable_2_0 max_fanout slack -3; net9473 max_fanout slack -4
    HELD NETS typ_1p20V_25C FAIL: scan_enable_2_0 max_fanout slack -3; net9473 max_fanout slack -4
    HELD NETS fast_1p32V_m40C FAIL: scan_enable_2_0 max_fanout slack -3; net9473 max_fanout slack -4
    TOP LAYER PASS: 175166 segments on 25368 signal and clock nets, none above Metal5 outside the pads
    PINS PASS: every pad on its side and in its order, bond pad centres at the table offset plus 360.000 um
    SPARE CHECK PASS: 280 spares in 20 islands
    SCAN ENABLE slow_1p08V_125C PASS
    SCAN ENABLE fast_1p32V_m40C PASS

The held-nets check failed on two nets whose logic fanout is 8 and 5: the tree's level-2 net
``scan_enable_2_0`` (8 buffers and 3 antenna diodes) and the BIST enable net ``net9473`` (5
registers and 7 diodes). The check took its fanout from OpenSTA, which counts every diode that the
antenna repair puts on a net as a load, while sign-off's electrical check, which the held-nets
check stands in for on the nets that case analysis hides, counts diodes as capacitance and not as
fanout. The check now leaves the diodes out of the fanout, as sign-off does; their capacitance
still counts. Run after the change on the same database::

    HELD NETS slow_1p08V_125C PASS: 1035 nets within their slew, capacitance and fanout limits
    HELD NETS typ_1p20V_25C PASS: 1035 nets within their slew, capacitance and fanout limits
    HELD NETS fast_1p32V_m40C PASS: 1035 nets within their slew, capacitance and fanout limits

and on a copy with two more buffers hung on ``scan_enable_2_0`` (a logic fanout of 10)::

    HELD NETS slow_1p08V_125C FAIL: scan_enable_2_0 max_fanout slack -2

The check at the release commit b1fac06 therefore fails on the release database, and passes from
the commit that records this run on.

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
database and its sign-off parasitics. The 959th buffer is the one that the placement repair put on
the long wire from the pad to the gate that forms the shift select.

Other figures of the run: 93.91 mW at the functional workload (52.3 mW in the pads), static drop
0.342% (4.11 mV) on VDD and 0.304% (3.65 mV) on VSS, 0.428% and 0.380% at 1.25 times, shift drop
0.145% and 0.135%, port skew 0.271 ns in ``capture`` (now over 5,832 port registers, since
``scan_en`` reaches every scan register) and 0.132 ns in ``func``, clock pin slew 104 ps at the
typical corner, 26,291 placed cells in 619,810 um2, 194,042 vias and 0 router violations, 8 chains
of 717 to 742 registers as before. The bench took 20.7 s.

Not run: a second release run with targets for the four figures above.
