Release candidate 1 run
=======================

Release candidate 1 is commit b62df75, the first build that was named release 1.0; the test-mode
hold between registers was repaired after it (``runs/closure.rst``) and release 1.0 was built
again. Its release run was ``make signoff THREADS=8`` in a fresh clone of that commit on the 15-core machine, with another job of 4 to 6 threads beside it for most of the
time. It rebuilt the chip from the RTL to the routed, filled and sealed GDS, wrote the hand-off
views, ran ``signoff run signoff/conduit_dps.toml -j 8 --record`` and then ``make checks``.

.. list-table:: Time of each part
   :header-rows: 1

   * - part
     - time
   * - ``make flow`` (synthesis to GDS, the ECO stage and the density deck)
     - 74 min
   * - ``make handoff``
     - 1 min
   * - ``signoff run``
     - 43 min
   * - ``make checks``
     - 8 minutes

``make handoff`` wrote the 15 hand-off views of the integration notes from the final database and
read each one back (``HANDOFF PASS: 15 views``). Its manifest names the database by its checksum
(sha256 e6e3be0e...) and the commit b62df75, and gives the GDS with seal ring and fill as
89,649,556 bytes.

Sign-off
--------

Sign-off ended ``SIGNOFF OPEN``, with the top-layer item of the routing check as the only open
item, and that item is the one that ``signoff/pending`` lists as a fault of the command (the 61
signal ports are the bond pads that the kit draws on TopMetal2)::

    OPEN  routing      4 of 5 items passed, 597 s
            fail top_layer: 61 nets above Metal5: clk_core on TopMetal2 at 360.000 105.000 um, ...
    SIGNOFF OPEN conduit_dps (not signed off): 29 passed; open: routing; not applicable: frozen,
      rebuilt, levels, record

DRC with density (0 markers), LVS, antenna, parasitics, grid, IR, power, slack in all four modes at
three corners, clocks, electrical, crossings, equivalence, the gate-level bench, bench, coverage,
mutants and faults passed. The run wrote its main figures to ``runs/signoff.csv`` (``--record``),
so the record check had nothing to compare.

The ECO stage found no output short of its 0.1 ns margin (shift +0.265 ns, capture +0.398 ns on
its own timer) and left the routed database as the router wrote it::

    [INFO FLW-0992] No output short of hold: the routed database stands.
    [INFO FLW-0996] spi_miso: setup slack 0.622 ns in func at slow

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
     - +0.622
     - ``u_spi.spi_miso`` to ``spi_miso`` (14.28 ns bound)
     - +0.265
     - selector ``total[5]`` to ``total[6]`` (scan input)
   * - ``func``
     - fast
     - +1.521
     - formatter ``nibble[3]`` to ``tx_link1[3]``
     - +0.069
     - selector ``total[6]`` to ``total[5]`` (scan input)
   * - ``shift``
     - slow
     - +7.344
     - ``spi_mosi`` to its synchronizer
     - +0.247
     - selector ``oldest[28]`` to link 6 ``write_gray[5]`` (scan input)
   * - ``shift``
     - fast
     - +8.822
     - ``spi_mosi`` to its synchronizer
     - +0.017
     - selector ``oldest[28]`` to link 6 ``write_gray[5]`` (scan input)
   * - ``capture``
     - slow
     - +15.857
     - formatter ``nibble[3]`` to ``tx_link1[3]``
     - +0.247
     - selector ``oldest[28]`` to link 6 ``write_gray[5]`` (scan input)
   * - ``capture``
     - fast
     - +23.799
     - formatter ``nibble[3]`` to ``tx_link1[3]``
     - +0.017
     - selector ``oldest[28]`` to link 6 ``write_gray[5]`` (scan input)
   * - ``bist``
     - slow
     - +0.622
     - as ``func``
     - +0.265
     - as ``func``
   * - ``bist``
     - fast
     - +1.521
     - as ``func``
     - +0.069
     - as ``func``

The worst register-to-register setup path in ``func`` at the slow corner, apart from the pin
bounds, is the link 4 SRAM read: ``B_DOUT[8]`` to ``read_word[8]`` at +1.034 ns. The output
hold in the test modes at the fast corner is +0.149 ns in shift (``irq``) and +0.398 ns in
capture (``tx_link3[0]``).

Other figures of the run: 93.9 mW at the functional workload (52.3 mW of it in the pads), static
drop 0.414% (4.97 mV) on VDD and 0.283% on VSS, clock insertion 2.63 ns and port skew 0.19 ns,
clock pin slew 113 ps at the typical corner, 25,463 placed cells in 607,675 um2, 190,474 vias and
0 router violations.

Release bars
------------

``signoff run signoff/conduit_dps.toml --release --out build/signoff/release -j 6`` on the same
database said::

    FAIL  routing      4 of 5 items passed, 1008 s
            fail top_layer: 61 nets above Metal5: clk_core on TopMetal2 at 360.000 105.000 um, ...
    FAIL  record       14 of 18 items passed, 0 s
            fail hold_slack_ns: 0.016964, recorded as -0.193 (within 0.143)
            fail setup_slack_ns: 0.62151, recorded as 0.11812 (within 0.143)
    SIGNOFF FAIL conduit_dps (not signed off): 29 passed; failed: routing, record; not applicable:
      frozen, rebuilt, levels

With ``--release`` nothing may stay open, so the top-layer item fails. The record check compared
the run with ``runs/signoff.csv`` as the release commit holds it, from the second pass, because the
``--release`` run started before the release run had written its own figures there. Every other
check passed. Release candidate 1 is therefore not signed off.

Own checks
----------

Every check of the project's own passed on the release candidate 1 database (``make checks``)::

    RESET X PASS: spi_miso, irq, tx_clk and tx_link0-3 known from cycle 200 to 500 after reset
    LATENCY PASS: 5, 6, 5, 6 core cycles for positions 0 to 3 after chip, core and output resets
    SCAN FLUSH PASS: 8 chains, groups 12.5 ns apart, 3854 shifts and 2 capture pulses
    NETLIST BIST PASS: all nine SRAMs pass March C- with both planes in traffic, fail it inverted,
      and a silent plane times out
    PROCEDURE PASS: 146 checks of both simulations against the procedure
    CLOCKS func PASS: insertion within 3.5 ns of the clk_core pad, skew within 0.6 ns in every
      domain and from core to clk_out, clock-generating registers met at slow_1p08V_125C and
      fast_1p32V_m40C, SRAM lead within -0.56 to 1.68 ns
    CLOCKS shift PASS: insertion within 3.5 ns of the clk_core pad and skew within 0.6 ns in every
      shift group
    HOLD BUFFERS PASS: 4.51% of the cell area, limit 8.0%
    SHIFT IR PASS: both rails within 1.6% at 1.0 times the shift workload's power
    BIST TIMING PASS: read and compare paths of all 9 collars are timed in bist mode
    HELD NETS slow_1p08V_125C PASS: 979 nets within their slew, capacitance and fanout limits
    HELD NETS typ_1p20V_25C PASS: 979 nets within their slew, capacitance and fanout limits
    HELD NETS fast_1p32V_m40C PASS: 979 nets within their slew, capacitance and fanout limits
    TOP LAYER PASS: 171716 segments on 24880 signal and clock nets, none above Metal5 outside the pads
    PINS PASS: every pad on its side and in its order, bond pad centres at the table offset plus
      360.000 um

.. list-table:: Clock report of the release candidate 1 database (ns, slow corner, from the clk_core pad)
   :header-rows: 1

   * - domain
     - sinks
     - latest
     - earliest
     - skew
   * - core (data sinks)
     - 4,709
     - 2.448
     - 1.943
     - 0.505
   * - rxa
     - 556
     - 1.596
     - 1.240
     - 0.356
   * - rxb
     - 556
     - 1.694
     - 1.213
     - 0.482
   * - ``clk_out``
     - 26
     - 2.195
     - 2.032
     - 0.164
   * - core and ``clk_out`` together
     - 4,735
     - 2.448
     - 1.943
     - 0.505

The output clock divider sits 1.300 ns before the earliest core leaf, with +2.413 / +2.759 ns of
setup and hold at its data input at the slow corner and +5.160 / +1.080 ns at the fast one; the
phase counter sits 0.207 ns after the earliest leaf, with +0.383 ns of hold at the fast corner or
more. The SRAM read clock leads its registers by 0.128 to 0.425 ns, inside the -0.56 to 1.68 ns
that the specification derives. The scan chains are 741, 742, 731, 730, 718, 717, 726 and 725
registers long.

What was not done
-----------------

Hold in ``capture`` at the fast corner is +0.017 ns, 4 ps less than the +0.021 ns of the second
pass, on a scan path from the selector to link 6's write pointer. The flow repairs hold in
functional mode only, where that path crosses clock domains and has no hold check, so the test
modes keep what the tree balance leaves. No step of the flow repairs it, and no ECO was made for
it.
