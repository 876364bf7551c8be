Second pass: test-mode pins, SRAM hold, fill and antennas
==========================================================

The first full pass left hold at the SRAM port A pins, the test modes' pin timing, slew on nets held
by case analysis, unextracted clock-root nets, one antenna net, the density rules and NW.b1 open.
This pass ran the flow three times from one placement (runs A, B and C, each to GDS with
``signoff run`` on it) and then rebuilt everything once with ``make signoff`` from a clean checkout
(the release run). The RTL did not change.

Runs A to C
-----------

Run A was the flow as the first pass left it, with the fill steps of ``runs/density_fill.rst`` and
the clock-root buffers moved 6 um off their gates. The density deck passed on the routed chip, and
sign-off ran as far as placement, antenna and power before it was stopped for run B. The antenna
net was the same clk_out leaf as in the first pass::

    fail nets: 1 nets break an antenna rule: clknet_2_3_0_u_core.clk_out on Metal2 at
      u_core.u_formatter.g_link[2].nibble[2]$_DFF_PN0_/CLK (ratio 220.51, at most 200.00)

That net runs 530 um along the east edge on Metal2 and Metal3, and the router's own repair found no
room for a diode in rows that the decaps had filled. From run C on, each clk_out register gets a
diode beside it before the decaps go in (26 diodes), and the antenna check passed in runs B and C.

Run B added the step that times shift and capture after the clock tree (``test_mode_hold.tcl``), a
0.4 ns hold margin at the SRAM inputs (1,177 delay cells) and the shift constraints that time the
non-scan link inputs and the other outputs in their group's cycle. Hold in ``func`` and ``bist``,
parasitics, antennas, capture port skew (with the divider listed as a timing offset), LVS, IR,
power and the gate-level bench passed. Three causes remained::

    fail output_setup/func/slow_1p08V_125C: -4.7962 ns, ... nibble[1]$_DFF_PN0_/Q to tx_link1[1]
    fail output_hold/shift/fast_1p32V_m40C: -1.4155 ns, ... spi_miso$_DFF_PN0_/Q to spi_miso
    fail rule/metal3_filler_Offgrid: 13356 of '3.1 metal3_filler_Offgrid ...'

The link outputs had ten more delay cells each than the test-mode step had put there. With both
corners loaded, the flow's hold repair read tx_clk's new delay chain at slow-corner delays also at
the fast corner, saw hold misses on tx_link that single-corner sign-off does not see (5.7 ns of
slack), and padded the data. The repair now leaves tx_link hold out, as it already left setup.
The spi_miso chain had been cut back to one cell by the functional repair, because the 10 ns bound
on that pin left no room for it. The own metal fill had placed its pieces from free origins, off
the 5 nm grid.

Run C fixed the tx_link setup (``func`` setup +0.133 ns at the slow corner, on the frame pulse
input). It showed the same conflict on the SPI inputs, whose hold cells the functional repair cut
against their 3.57 ns bound, and a buffer of four BIST collars at 334 fF against 300 fF that the
global routes had put under 225 fF. Its fill, now on one lattice from the die origin, cleared the
grid markers but left one 800 um window at 24.9% Metal2. NW.b1 stayed at 112 markers, each a PWell
of 1.77 um between a turned SRAM's well and the cells beside it.

The fixes that followed: 13 ns to the asynchronous outputs and one core cycle from the
asynchronous inputs, so that the test-mode hold cells fit (the interface now gives ``spi_miso`` 3
to 7 core cycles after a rising SCLK edge); a second ``repair_design`` after the global-route
repair with half the capacitance limit in hand; a 3 um row halo beside the SRAMs; and the own
metal fill placed from free origins again and snapped to the grid afterwards, with 4 um blocks
first. On run C's layout that fill gave no fill spacing marker (an own KLayout check of
``MxFil.b`` and ``MxFil.c``, not committed) and ``M2Fil.h`` rose from 24.88% to 24.94% before the
blocks were added. The version with blocks was not checked on its own before the release run.

.. list-table:: Sign-off of runs B and C (ns, worst of each mode; slow, typical, fast)
   :header-rows: 1

   * - item
     - run B
     - run C
   * - setup ``func``
     - -4.796, -2.112, -0.828
     - +0.133, +1.302, +1.508
   * - hold ``func``
     - +0.255, +0.138, +0.067
     - +0.257, +0.137, +0.060
   * - hold ``shift``
     - -0.416, -0.082, -1.415
     - -0.390, -0.092, -1.422
   * - hold ``capture``
     - +0.244, +0.123, -0.985
     - +0.243, +0.123, -0.991
   * - setup ``shift`` / ``capture`` (slow)
     - +6.106 / +11.447
     - +6.273 / +16.030
   * - clock latency, skew, port skew
     - 2.662, 1.811, 0.282
     - 2.662, 1.804, 0.279
   * - electrical
     - 5 SRAM pins over their slew limit, one net at 328 fF
     - one net at 334 fF
   * - DRC markers
     - 44,656 off-grid fill, 112 NW.b1
     - one M2Fil.h and one M3Fil.h window, 112 NW.b1
   * - power, IR drop
     - 93.6 mW, 0.377%
     - 93.5 mW, 0.377%

Release run
-----------

``make signoff THREADS=8`` in a clean clone at the commit that carries the fixes above took 132
minutes: 83 for ``make flow`` (46 of them in detailed routing and its antenna rounds), 1 for
``make handoff``, 40 for ``signoff run`` and 8 for ``make checks``. Other jobs ran beside it on
the 15 cores. Three commits made after the clone (the capacitance margin of the global-route
repair, and the metal fill script and fill target) were pulled into it before its flow reached
the stages they change, so every stage ran on the files of commit ``91400fb``.

Sign-off gave SIGNOFF FAIL with 27 checks passed, among them drc (with density), lvs, antenna,
parasitics, clocks, crossings, equiv, gatesim, power, ir, rtl, coverage and mutants. The DRC is
clean: the 3 um halo removed every NW.b1 marker and the snapped fill every grid marker, and the
flow's density deck printed ``DENSITY PASS: no marker in 1 report(s)``. Two checks failed::

    fail slew/func/slow_1p08V_125C: 2 pins over; worst u_core.g_link[0].u_buffer.u_ram.u_macro/A_BIST_EN
      1.03 ns (at most 1), u_core.g_link[0].u_buffer.u_ram.u_macro/B_BIST_EN 1.03 ns (at most 1)
    fail output_hold/shift/fast_1p32V_m40C: -0.193 ns (at least 0), u_core.u_spi.spi_miso$_DFF_PN0_/Q
      to spi_miso; 2 of 18 endpoints miss, by 0.2252 ns in all

The second is the tester's 4 ns hold on spi_miso and irq in their groups' shift cycle, which the
test-mode step met with 0.5 ns in hand on the placement estimate. Both now stand in
``signoff/pending`` with these figures. ``routing:top_layer`` stays open as a limit that misstates
the requirement for a padded die. The ``record`` check wrote ``runs/signoff.csv`` and compared
nothing. A later ``signoff run --only electrical,slack`` on the same database with the new rows
read both as open (``SIGNOFF PARTIAL``, slack and electrical open). Every item that failed in the
release run is now listed, but a whole run with these rows was not made.

Worst path of each mode (ns, slow and fast corner)::

    mode     corner setup   worst setup path                               hold    worst hold path
    func     slow  +0.118   irq register to irq (13 ns bound)               +0.191  selector update_sum to a history total
    func     fast  +1.522   tx_link1[3] against tx_clk                      +0.038  the same
    shift    slow  +7.286   spi_mosi to its synchronizer                    +0.191  the same
    shift    fast  +8.788   spi_mosi to its synchronizer                    -0.193  spi_miso register to spi_miso
    capture  slow  +16.053  tx_link1[3]                                      +0.163  link 3 Gray pointer to its synchronizer
    capture  fast  +23.882  tx_link1[3]                                      +0.021  the same
    bist           as func

The project's own checks (``make checks``) on the final database::

    RESET X PASS: spi_miso, irq, tx_clk and tx_link0-3 known from cycle 200 to 500 after reset
    LATENCY PASS: 5, 6, 5, 6 core cycles for positions 0 to 3 after chip, core and output resets
    SCAN FLUSH PASS: 8 chains, groups 12.5 ns apart, 2370 shifts each
    NETLIST BIST PASS: all nine SRAMs pass March C- with both planes in traffic, and fail it inverted
    CLOCKS func FAIL: core skew 1.765 ns over 0.6
    CLOCKS shift PASS: insertion within 3.5 ns of the clk_core pad and skew within 0.6 ns in every shift group
    HOLD BUFFERS PASS: 0.66% of the cell area, limit 8.0%
    VDD worst drop 4.81 mV (0.40% of 1.20 V), VSS worst drop 1.95 mV (0.16% of 1.20 V), 18.9 mW
    SHIFT IR PASS: both rails within 1.6% at the shift workload's own power
    BIST TIMING PASS: read and compare paths of all 9 collars are timed in bist mode

The SRAM read clocks lead the registers that take their read data by 0.15 to 0.42 ns (link 0 to
link 7 and the monitor SRAM: 0.148, 0.257, 0.244, 0.249, 0.211, 0.417, 0.353, 0.363 and 0.180 ns),
against the planned 0.3 ns. This is measured by ``make report-clocks`` and has no limit of its own.

.. image:: img/layout.png
   :width: 600

The layout picture is the release run's GDS, drawn by ``flow/scripts/layout_image.py``.

The hold-buffer figure counted only the repair's ``hold<N>`` cells and listed the 1,348 delay cells
of our own scripts apart. The script now counts the cells named by the SRAM hold step, the
test-mode step and the forwarded-clock match as well, and on the same database it reads 4.30%
(1,595 cells, 26,000 um2). That version was run on the release database alone; its failing branch
is the one seen in the first pass and was not run again. The core skew counts the output clock
divider on the trunk root, as in the first pass.

.. list-table:: Before and after (first full pass, release run of the second pass)
   :header-rows: 1

   * - item
     - first full pass
     - release run
   * - worst setup, ``func`` slow
     - +0.446 ns
     - +0.118 ns
   * - worst hold, ``func`` and ``bist``
     - -0.335 ns (31 SRAM port A pins)
     - +0.038 ns
   * - worst hold, ``shift``
     - -1.772 ns (28 link inputs)
     - -0.193 ns (spi_miso, irq)
   * - output hold, ``capture``
     - -1.559 ns
     - met (worst capture hold +0.021 ns)
   * - output setup, ``shift``
     - -1.349 ns
     - met (worst shift setup +7.286 ns)
   * - electrical
     - test_mode slew 5.78 ns, fanout 11
     - two pins at 1.03 ns against 1.0
   * - nets without parasitics
     - 88
     - 0
   * - antenna nets
     - 1
     - 0
   * - capture port skew
     - 1.64 ns against 1.5
     - met, divider listed as an offset
   * - DRC markers
     - fill density windows, GatPoly, 112 NW.b1
     - 0
   * - core skew (own script)
     - 1.807 ns
     - 1.765 ns
   * - hold cells, share of cell area
     - 1.12% (repair cells only)
     - 4.30% (all hold cells)
   * - power, functional IR drop
     - 93.3 mW, 0.367%
     - 94.0 mW, 0.407%

Not done in this pass: an ECO on the routed database for the two remaining misses, and a third
attempt at the divider skew. The two-corner sessions of the flow misjudge a forwarded clock at
the fast corner, which is why tx_link is left out of their repair and the test modes are
repaired one corner at a time.
