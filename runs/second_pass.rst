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

RELEASE_RESULTS
