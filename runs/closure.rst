Closure pass: test-mode output hold, BIST enable slew, clock skew and the hold ECO
===================================================================================

The release run of the second pass (commit 91400fb) ended with two misses of sign-off and one of
our clock report: output hold in shift at the fast corner on ``spi_miso`` and ``irq``, slew on the
BIST enable pins of the link 0 SRAM, and the core skew with the output clock divider counted as a
sink. This pass found the cause of each on that database, changed the flow, tried the changes in
two trial runs, and rebuilt everything once with ``make signoff`` from a clean checkout (the
release run of release candidate 1, below). The RTL did not change.

Output hold in shift
--------------------

Sign-off's worst path ended at the pad through six delay cells and one ``sg13g2_buf_1``::

    output_hold12223/X (sg13g2_buf_1)            0.1779    2.8360 v
    u_pad_spi_miso/pad (sg13g2_IOPadOut30mA)     1.4428    4.2788 v
    -0.1930   slack (VIOLATED)

On the database of the clock tree the same chain had nine delay cells on ``spi_miso`` and ten on
``irq``, with 0.53 and 0.71 ns in hand. The repair at global route took three cells out of each
chain and turned one into a buffer, because the chains also carry the functional bound on these
pins, 13 ns at the slow corner, and met it with 0.1 ns at most. The two corners pull apart: the
chain must take 4.5 ns after the test clock edge at the fast corner, and every cell on it, the pad
included, is 2.5 to 3 times slower at the slow corner (``irq``: 4.44 ns fast against 12.88 ns slow
on the release database). A 13 ns bound leaves no room for both, so the functional bound is now two
core cycles (14.28 ns), which still keeps MISO within the 3 to 7 core cycles that the interface
states. The test-mode step keeps 0.15 ns on the outputs, where its placement estimate came within
0.03 ns of sign-off once the removed cells are allowed for, and 0.5 ns on the inputs as before, and
it marks its cells ``dont_touch`` so that later repairs keep them.

The ECO stage then scans each test mode at the fast corner on the routed database and puts delay
cells in front of the pads that are short of 0.1 ns, with incremental global and detailed routing.
Its timer first read 0.4 ns worse than sign-off. Annotated straight from the extractor, the
coupling capacitance was left out; written to SPEF and read back, it came within 0.05 ns; with the
capacitance scaled by 0.88, as sign-off scales it at the fast corner (1.12 at the slow one), it
gave sign-off's -0.193 and -0.032 ns to the picosecond. The same scaling now goes into every repair
session of the flow (``corner_rc.tcl``). On a copy of the release database the ECO added two cells
on ``spi_miso`` and one on ``irq``; the flow's own timer then read +0.282 ns (shift) and +0.304 ns
(capture) of output hold at the fast corner and +0.668 ns of setup on ``spi_miso`` at the slow one.

The router of the ECO session also reworked a clock trunk net that the ECO had not touched, and
left it partly open (sign-off's parasitics check: ``1 of 24754 loaded nets have no or partial
parasitics ... clock_trunk_net_210564``). The same net came out the same way in both trial runs.
The ECO now routes every such net again from scratch, and it stops when any driver is only partly
extracted; that check failed on the trial database and passed once the net was routed again.
Where the ECO lengthens a link output, ``tx_clk`` gets as many cells as the longest added chain,
so that the links keep their functional setup against it.

The second trial run (``make signoff`` at commit 54e1503, 6 threads) showed two more faults of the
new steps in sign-off::

    fail rules/Min_Area/Metal2: 8167 in build/signoff/conduit_dps/routing/violations.txt: ...
    fail pins: 448 supply pins are on no net of their kind (global_connect ties cells that were
      added late): output_hold12224/VDD, output_hold12224/VSS, ...

The database held 46,875 of the small rectangles that detailed routing adds for minimum area
before the ECO and none after it. Step by step on a copy of the release database, global routing
and the router kept them (46,627 before, 46,625 after the router), and ``extract_parasitics``, which
the ECO ran for its check of whole extraction, removed all of them from the database in memory,
which the ECO then wrote. The ECO now writes the database first and extracts afterwards. It also
reads the routed database with its fill cells (``5_3_fillcell.odb``) and writes ``5_route.odb``,
so it can run again, and it keeps each wire aside and puts it back wherever its router left the
net's path unchanged. And ``global_connect`` skips a cell marked ``dont_touch``, so the test-mode
step and the ECO now connect the supplies of their cells before they mark them. The same trial
run also showed that the link outputs came out of routing up to 0.36 ns short of the test-mode
step's estimate, where the SPI outputs had come within 0.05 ns, so the link outputs keep 0.5 ns in
that step and the ECO is left with less to do.

BIST enable slew
----------------

The collar's enable register drives ``A_BIST_EN``, ``B_BIST_EN`` and one scan input with the
weakest flop, from 100 to 250 um away. Functional mode holds these nets by case analysis, and the
flow's SDC held them too, so the repair after the clock tree (which lifts the case analysis) saw
them only on the placement estimate, and the repairs at global route did not see them at all. The
flow SDC now releases the BIST enable registers, as it released ``scan_en``, and each collar's
enable register is placed beside its macro's BIST_EN pins before the tree.

Sign-off checks no capacitance or fanout on a pin that the constraints hold constant, so a new
report (``make report-held-nets``) lifts the case analysis and reads slew, capacitance and fanout
of every held net and its buffer tree (``test_mode``, ``scan_en``, the BIST enables and the four
shift group enables) at the three corners on sign-off's parasitics. On the release database it
failed::

    HELD NETS slow_1p08V_125C FAIL: u_core.g_link[0].u_buffer.u_collar.bist_enable max_slew slack
      -0.0299; net10682 max_fanout slack -4

``net10682`` is a buffer of the controller's enable that drives 12 collar inputs, which sign-off
never saw. On the first trial run all 980 held nets passed at every corner.

Clock skew
----------

The clock report now takes the skew of a domain over its data sinks, prints the output clock
divider and the phase counter on lines of their own, and reports the core and ``clk_out`` leaves
together (``runs/clock_report.rst``). On the release database the core skew over its data sinks is
0.451 ns, so the core tree needed no third attempt, but the core and ``clk_out`` leaves together
spread 0.622 ns: routed, the ``clk_out`` leaves ended 0.47 ns before the core median, where the
placement estimate had them 0.1 ns before it. The balance step now delays the top of the output
clock tree to the core target as well.

The first trial run also failed sign-off's clock slew at the typical corner on one register
(200.58 ps against 150). The tree builder had hung it on an upper net of the receive tree, 555 um
from that net's driver. A register more than 250 um from its tree driver now gets a leaf buffer of
its own (35 registers on the trial run's tree).

Trial runs
----------

Trial 1 was ``make flow`` on 8 threads from a clean clone at commit ca77d14, with the scripts of
bee4e19 from the clock tree on, and sign-off's timing groups alone (``--only
parasitics,slack,electrical,clocks``) on its final database. Output hold in shift and the BIST
enable slew passed, and sign-off asked for both pending rows to go::

    fail pending/output_hold/shift/*: nothing fails under the pending row ... remove the row
    fail pending/slew/*: nothing fails under the pending row ... remove the row

It failed on the trunk net that the ECO had left open, and on the clock slew of the register that
the tree builder had hung 555 um from its driver (both above). The held-net report passed on all
980 held nets at the three corners.

Trial 2 was ``make signoff`` on 6 threads at commit 54e1503 (the clock tree and the ECO fixes
above, before the lock file of the die outline was copied in), with the whole sign-off run and
every own check. The own checks all passed, the clock report among them::

    core     clk_core      4709      9    2.443    1.936    0.507
    out      clk_out         26      0    2.201    2.035    0.167
    core+out               4735           2.443    1.936    0.507
    CLOCKS func PASS: insertion within 3.5 ns of the clk_core pad, skew within 0.6 ns in every
      domain and from core to clk_out, clock-generating registers met ...

Sign-off failed on the stale lock copy, the two pending rows that no longer failed, the lost
minimum-area patches (routing and DRC, 27,316 markers, with four Metal2 width and spacing markers
beside them), and the 448 unconnected supply pins, which also stopped the IR check. Parasitics,
LVS, clocks, crossings, equivalence, power and the gate-level bench passed.

Release candidate 1 run
-----------------------

The release candidate 1 run (``make signoff THREADS=8`` at commit b62df75,
``runs/release_candidate_1.rst``) ended
``SIGNOFF OPEN`` with the top-layer item of the routing check as its only open item, and every own
check passed. Before and after, from sign-off (the second pass's release run at 91400fb against the
release candidate 1 run at b62df75):

.. list-table::
   :header-rows: 1

   * - item
     - second pass
     - release candidate 1
   * - output hold, ``shift``, fast corner (``spi_miso``, ``irq``)
     - -0.193 ns
     - +0.149 ns (``irq``)
   * - output hold, ``capture``, fast corner
     - met
     - +0.398 ns
   * - hold, ``func``, fast corner
     - +0.038 ns
     - +0.069 ns
   * - hold, ``capture``, fast corner
     - +0.021 ns
     - +0.017 ns
   * - setup, ``func``, slow corner, pin bounds
     - +0.118 ns (``irq``, 13 ns bound)
     - +0.622 ns (``spi_miso``, 14.28 ns bound)
   * - setup, ``func``, slow corner, register to register
     - not reported apart
     - +1.034 ns (link 4 SRAM read)
   * - slew on the link 0 BIST enable pins, slow corner
     - 1.03 ns against 1.0
     - met (``electrical`` passed)
   * - held nets, own report, three corners
     - slew -0.030 ns, fanout -4
     - 979 nets within their limits at the three corners
   * - core skew over data sinks, own report
     - 0.451 ns (1.765 ns with the divider)
     - 0.505 ns
   * - core and ``clk_out`` leaves together
     - 0.622 ns
     - 0.505 ns
   * - sign-off verdict
     - FAIL (slack, electrical), routing top layer open
     - OPEN (routing top layer only)

Hold in ``capture`` lost 4 ps. Its worst path is a scan path from the selector into link 6's
write pointer, which crosses clock domains in functional mode, where the flow repairs hold and
such a path has no hold check. No step of the flow repairs hold inside the test modes, so that
path keeps what the tree balance leaves. This is the one margin of the list that was not kept.

Test-mode hold between registers
--------------------------------

Cause. The flow repairs hold against the functional constraints, and the test-mode step at the
tree repaired only the pins. A path that crosses between functional clock domains has no hold
check in functional mode, yet in shift and capture both of its ends run on the test clock through
different branches of the tree. On the release candidate 1 database, timed as sign-off times it
(its SPEF and the mode's SDC at the fast corner), 71 register pins had less than 0.1 ns of hold in
capture and shift, every one a scan input or the first stage of a synchronizer, and the worst was
the scan path above at +0.017 ns.

Fix. Two steps, both in ``make flow``:

* At the tree (``flow/scripts/test_mode_hold.tcl``), each scan input and each synchronizer's first
  stage with less than 0.1 ns on the placement estimate gets a delay cell (the smallest,
  ``sg13g2_dlygate4sd1_1``, about 0.09 ns at the fast corner, or the largest where the shortfall
  is 0.08 ns or more), marked dont_touch. Other data pins are paths of one functional clock, which
  the functional repair keeps, and a cell there would cost functional setup. On that database the
  estimate read the selector-to-link paths up to 0.14 ns pessimistic and others optimistic, so the
  estimate alone cannot be trusted to the last hundredth.
* On the routed database (``flow/scripts/eco_hold_scan.tcl`` and ``eco_hold_apply.tcl``), the
  scans that matched sign-off to the picosecond now also list every register pin short of 0.05 ns
  in shift or capture, and the ECO puts delay cells in front of them beside the register, routes
  incrementally and checks the extraction as before.

The first version of the step stopped with a segmentation fault: it read a slack from a path end
that a later search had already freed, so the slack is now read first. A second cell for a pin
goes at the head of the chain that already stands in front of it rather than at the pin again.

Trial. The ECO stage alone, run on a copy of the release candidate 1 build, found the three pins
below 0.05 ns (0.017, 0.030, 0.042 ns), put a cell in front of each, routed them, and its scans
after the change read +0.061 ns in capture and shift at the fast corner, with 24,874 of 24,880
routed nets keeping their wires. The test-mode step at the tree, run on the same copy, added 139
cells in capture at the fast corner and none in the other three sessions.

Release 1.0 run (``runs/release_1_0.rst``), before and after from sign-off (release candidate 1 at
b62df75 against release 1.0 at 7256b0d):

.. list-table::
   :header-rows: 1

   * - item
     - release candidate 1
     - release 1.0
   * - hold, ``capture``, fast corner
     - +0.017 ns
     - +0.051 ns
   * - hold, ``shift``, fast corner
     - +0.017 ns
     - +0.070 ns
   * - hold, ``func``, fast corner
     - +0.069 ns
     - +0.070 ns
   * - output hold, ``shift`` and ``capture``, fast corner
     - +0.149 and +0.398 ns
     - +0.179 and +0.399 ns
   * - setup, ``func``, slow corner, pin bounds
     - +0.622 ns (``spi_miso``)
     - +0.947 ns (``tx_link1[3]``), +0.960 (``irq``), +0.976 (``spi_miso``)
   * - setup, ``func``, slow corner, register to register
     - +1.034 ns (link 4 SRAM read)
     - +0.982 ns (link 2 SRAM read)
   * - hold cells, own report
     - 4.51% (1,676 cells)
     - 4.83% (1,817 cells)
   * - core skew over data sinks, own report
     - 0.505 ns
     - 0.500 ns
   * - sign-off verdict
     - OPEN (routing top layer only)
     - OPEN (routing top layer only)

Every margin that this pass set out to keep was kept or grown: capture hold from +0.021 ns in the
second pass to +0.051 ns, functional hold from +0.038 to +0.070 ns, functional setup on the pin
bounds from +0.118 to +0.947 ns. The register-to-register setup path lost 52 ps against release
candidate 1. It is an SRAM read path that no new cell touches (a read register's data input is
neither a scan input nor a synchronizer), so the loss comes from a different placement and routing
of the same logic, and it stays 0.98 ns above the limit.
