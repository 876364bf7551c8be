Release 1.0 run
===============

Release 1.0 is commit 7256b0d. The release run was ``make signoff THREADS=8 RUN_NAME="release 1.0
run"`` in a fresh clone of that commit on the 15-core machine, with the clean-clone CI run (8
threads) and trial sessions of 4 threads beside it for its first half hour. It rebuilt the chip
from the RTL to the routed, filled and sealed GDS, wrote the hand-off views, ran ``signoff run
signoff/conduit_dps.toml -j 8 --record``, then ``make checks``, and last ``make docs``, which
wrote the generated parts of the documents from the build. It took 127 minutes and ended with exit
status 0.

The earlier build that was first named release 1.0 (commit b62df75) is now release candidate 1
(``runs/release_candidate_1.rst``). It left hold in capture and shift at +0.017 ns at the fast
corner on a scan path that no step of the flow repaired; ``runs/closure.rst`` gives the cause and
the fix, which are the one change from that build to this one apart from the hand-off and the
document targets.

.. list-table:: Time of each part
   :header-rows: 1

   * - part
     - time
   * - ``make flow`` (synthesis to GDS, the test-mode hold step, the ECO stage and the density deck)
     - 83 min
   * - ``make handoff``
     - 1.5 min
   * - ``signoff run``
     - 30 min
   * - ``make checks``
     - 9 min
   * - ``make docs`` (procedure figures, pinout, eight IR what-if runs four at a time, tables and maps)
     - 3 min

``make handoff`` wrote the 15 hand-off views of the integration notes from the final database and
read each one back (``HANDOFF PASS: 15 views``). Its manifest names the database by its checksum
(sha256 1f0b9004...) and the commit 7256b0d, and gives the GDS with seal ring and fill as
89,448,676 bytes. The slow and fast SPEF carry ``*C_UNIT 1.12 PF`` and ``*C_UNIT 0.88 PF``.

Test-mode hold and the ECO
--------------------------

At the tree, the test-mode step put 139 delay cells in front of scan inputs and synchronizer first
stages in capture at the fast corner; the other three sessions needed none there::

    [INFO FLW-0983] capture at fast: 139 delay cells at register pins in 1 rounds, 0 pins still
      short of 0.10 ns, worst hold slack 0.052 ns.
    [INFO FLW-0983] shift at fast: 0 delay cells at register pins in 0 rounds, ...

On the routed database the ECO stage's scans, extracted as sign-off extracts, found two register
pins short of 0.05 ns, and no output pin short of its 0.1 ns::

    pin u_core.g_link\[6\].u_buffer.write_gray\[5\]$_DFFE_PN0P_/SCD 1 0.006
    pin u_core.g_link\[3\].u_buffer.g_gray_sync\[4\].u_sync.stage1$_DFF_PN0_/D 1 0.046
    [INFO FLW-0984] 2 delay cells in front of 2 register pins.
    [INFO FLW-0997] Routed again: clock_trunk_net_210564, clock_trunk_net_110563,
      clock_trunk_net_310565, net9174, net9798.
    [INFO FLW-0989] 25011 of 25018 routed nets keep their wires as the first route left them.
    [INFO FLW-0986] capture at fast: 0 register pins short of 0.05 ns, worst hold slack 0.051 ns
    [INFO FLW-0986] shift at fast: 0 register pins short of 0.05 ns, worst hold slack 0.070 ns
    [INFO FLW-0996] irq: setup slack 0.960 ns in func at slow

The path that release candidate 1 left at +0.017 ns (selector ``oldest[28]`` into link 6's
``write_gray[5]`` scan input) came out of this run's routing at +0.006 ns before the ECO: the
placement estimate at the tree had it above 0.1 ns, so only the ECO on the extracted figures
caught it. This is the first run in which the ECO stage changed the routed database; its checks
after the change, and sign-off below, found every net extracted whole and no router violation.

Sign-off
--------

Sign-off ended ``SIGNOFF OPEN``, with the top-layer item of the routing check as the only open
item, and that item is the one that ``signoff/pending`` lists as a fault of the command::

    OPEN  routing      4 of 5 items passed, 275 s
            fail top_layer: 61 nets above Metal5: clk_core on TopMetal2 at 360.000 105.000 um, ...
    SIGNOFF OPEN conduit_dps (not signed off): 29 passed; open: routing; not applicable: frozen,
      rebuilt, levels, record

DRC with density (0 markers), LVS, antenna, parasitics, grid, IR, power, slack in all four modes at
three corners, clocks, electrical, crossings, equivalence, the gate-level bench, bench, coverage,
mutants and faults passed. The run wrote its main figures to ``runs/signoff.csv`` (``--record``).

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
     - +0.947
     - formatter ``nibble[3]`` to ``tx_link1[3]``
     - +0.290
     - selector ``oldest[4]`` to link 6 ``frame_start_address[2]`` (scan input)
   * - ``func``
     - fast
     - +1.520
     - formatter ``nibble[3]`` to ``tx_link1[3]``
     - +0.070
     - selector ``oldest[4]`` to link 6 ``frame_start_address[2]`` (scan input)
   * - ``shift``
     - slow
     - +7.233
     - ``spi_mosi`` to its synchronizer
     - +0.290
     - as ``func``
   * - ``shift``
     - fast
     - +8.778
     - ``spi_mosi`` to its synchronizer
     - +0.070
     - as ``func``
   * - ``capture``
     - slow
     - +15.852
     - formatter ``nibble[3]`` to ``tx_link1[3]``
     - +0.290
     - as ``func``
   * - ``capture``
     - fast
     - +23.801
     - formatter ``nibble[3]`` to ``tx_link1[3]``
     - +0.051
     - link 3 ``frame_start_held[2]`` to ``frame_start_address[2]`` (data input)
   * - ``bist``
     - slow
     - +0.947
     - as ``func``
     - +0.290
     - as ``func``
   * - ``bist``
     - fast
     - +1.520
     - as ``func``
     - +0.070
     - as ``func``

The worst register-to-register setup path in ``func`` at the slow corner, apart from the pin
bounds, is the link 2 SRAM read, ``B_DOUT`` to ``read_word[15]``, at +0.982 ns; the pin bounds
give +0.960 ns on ``irq`` and +0.976 ns on ``spi_miso``. The output hold in the test modes at the
fast corner is +0.179 ns in shift (``irq``) and +0.399 ns in capture (``tx_link3[0]``).

Other figures of the run: 93.82 mW at the functional workload (52.3 mW of it in the pads), static
drop 0.339% (4.07 mV) on VDD and 0.308% (3.70 mV) on VSS, clock insertion 2.62 ns, port skew
0.130 ns in ``func`` and 0.242 ns in ``capture``, clock pin slew 112 ps at the typical corner,
25,647 placed cells in 609,958 um2, 190,708 vias and 0 router violations. The bench took 20.2 s.

Release bars
------------

``signoff run signoff/conduit_dps.toml --release --out build/signoff/release -j 6`` on the same
database, started once the release run had written its figures to ``runs/signoff.csv``, took 25
minutes and said::

    FAIL  routing      4 of 5 items passed, 333 s
            fail top_layer: 61 nets above Metal5: clk_core on TopMetal2 at 360.000 105.000 um, ...
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL conduit_dps (not signed off): 30 passed; failed: routing; not applicable: frozen,
      rebuilt, levels

With ``--release`` nothing may stay open, so the top-layer item, which ``signoff/pending`` lists as
a fault of the command, fails. The record check compared the run with the figures that the
release run had just recorded and passed. Every other check passed. Release 1.0 is therefore not
signed off, and the top-layer item is the only reason.

Own checks
----------

Every check of the project's own passed on the release 1.0 database (``make checks``)::

    RESET X PASS: spi_miso, irq, tx_clk and tx_link0-3 known from cycle 200 to 500 after reset
    LATENCY PASS: 5, 6, 5, 6 core cycles for positions 0 to 3 after chip, core and output resets
    SCAN FLUSH PASS: 8 chains, groups 12.5 ns apart, 3854 shifts and 2 capture pulses
    NETLIST BIST PASS: all nine SRAMs pass March C- with both planes in traffic, fail it inverted,
      and a silent plane times out
    procedure figures: the document's chain table and run times are those of this database
    PROCEDURE PASS: 146 checks of both simulations against the procedure
    CLOCKS func PASS: insertion within 3.5 ns of the clk_core pad, skew within 0.6 ns in every
      domain and from core to clk_out, clock-generating registers met at slow_1p08V_125C and
      fast_1p32V_m40C, SRAM lead within -0.56 to 1.68 ns
    CLOCKS shift PASS: insertion within 3.5 ns of the clk_core pad and skew within 0.6 ns in every
      shift group
    HOLD BUFFERS PASS: 4.83% of the cell area, limit 8.0%
    SHIFT IR PASS: both rails within 1.6% at 1.0 times the shift workload's power
    BIST TIMING PASS: read and compare paths of all 9 collars are timed in bist mode
    HELD NETS slow_1p08V_125C PASS: 977 nets within their slew, capacitance and fanout limits
    HELD NETS typ_1p20V_25C PASS: 977 nets within their slew, capacitance and fanout limits
    HELD NETS fast_1p32V_m40C PASS: 977 nets within their slew, capacitance and fanout limits
    TOP LAYER PASS: 172206 segments on 25020 signal and clock nets, none above Metal5 outside the pads
    PINS PASS: every pad on its side and in its order, bond pad centres at the table offset plus
      360.000 um

.. list-table:: Clock report of the release 1.0 database (ns, slow corner, from the clk_core pad)
   :header-rows: 1

   * - domain
     - sinks
     - latest
     - earliest
     - skew
   * - core (data sinks)
     - 4,709
     - 2.436
     - 1.936
     - 0.500
   * - rxa
     - 556
     - 1.604
     - 1.233
     - 0.371
   * - rxb
     - 556
     - 1.727
     - 1.193
     - 0.535
   * - ``clk_out``
     - 26
     - 2.204
     - 2.036
     - 0.168
   * - core and ``clk_out`` together
     - 4,735
     - 2.436
     - 1.936
     - 0.500
   * - shift groups 0 to 3
     - 1,483, 1,461, 1,435, 1,451
     - 1.334 to 1.409
     - 1.033 to 1.079
     - 0.301, 0.344, 0.301, 0.262

The output clock divider sits 1.297 ns before the earliest core leaf, with +2.435 / +2.749 ns of
setup and hold at its data input at the slow corner and +5.171 / +1.074 ns at the fast one; the
phase counter sits 0.216 ns after the earliest leaf, with +0.370 ns of hold at the fast corner or
more. The SRAM read clocks lead their read registers by 0.077 to 0.404 ns, inside the derived range
of -0.56 to 1.68 ns. The hold cells are 1,817 (29,417 um2 of 608,564 um2 of standard cells).
The shift IR drop is 1.730 mV (0.144%) on VDD and 1.616 mV (0.135%) on VSS at 18.90 mW in the
core.

Documents
---------

``make docs`` wrote the chain table and BIST run times of the test procedure (unchanged apart from
the run's name), the pinout (positions unchanged), and the tables and maps of both IR drop
reports. It named the commit 7256b0d-dirty, because the run had written its own record into the
work tree before the documents' step began, and the IR tables read "release 1.0 run run", because
their generator adds the word run to ``RUN_NAME``. The committed documents were written again from the
same build with the same generators (``make procedure-figures``, ``make pinout-doc`` and ``make
ir-tables``) naming commit 7256b0d; the IR what-if runs keep the name that they recorded. The
Makefile now takes the commit once when ``make`` starts.
