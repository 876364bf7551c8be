Scan enable tree and spare cells, trial runs
=============================================

Two trials took the new scan enable tree, the capture-mode timing of ``scan_en`` and the spare
cells through the flow before the release run. Both started from release 1.0's placed-IO database
(commit 7256b0d's build, stage 3_2), ran the flow's own stage scripts at 8 threads and wrote only to
their own build folders. The first (at commit f76525a, 252 spares in 18 islands, leaves of 8) went
on through routing, the ECO, the GDS with fill and a whole ``signoff run``. The second (the scripts
of commit 34ae797, 280 spares in 20 islands, leaves of 7) stopped at global route, where the
changes were judged.

At global route
---------------

The tree replaced the 900 buffers that timing-driven placement had strung on the net::

    [INFO FLW-1000] Scan enable: 900 placement buffers removed, 5850 scan enable pins and 1 logic pins found.
    [INFO FLW-1001] Scan enable tree level 0: 836 sg13g2_buf_2 for 5850 loads.
    [INFO FLW-1001] Scan enable tree level 1: 105 sg13g2_buf_4 for 836 loads.
    [INFO FLW-1001] Scan enable tree level 2: 14 sg13g2_buf_8 for 105 loads.
    [INFO FLW-1001] Scan enable tree level 3: 2 sg13g2_buf_8 for 14 loads.
    [INFO FLW-1002] Scan enable tree: 958 buffers in 5 levels for 5850 scan enable pins, and 1 logic pins on the pad's net.

The placement repair after it found the same 17 slew, 13 fanout and 6 capacitance violations as in
release 1.0 and added one buffer on the pad's net, on the long wire to the gate that forms the
shift select. Global route had no overflow in either trial (11.61% and 11.66% of the capacity used,
against 11.25% in release 1.0), with 2.9% more wire. The test-mode hold step put 138 delay cells at
register pins in capture at the fast corner (139 in release 1.0), since the scan inputs, now timed
in capture as well, repeat the shift paths.

.. list-table:: Scan enable at global route (placement estimate, ``make report-scan-enable``), ns
   :header-rows: 1

   * - figure
     - release 1.0, routed (sign-off parasitics)
     - second trial, global route
   * - buffers, levels
     - 901, 60
     - 959, 5
   * - insertion from the pin, slow
     - 0.396 to 24.052
     - 2.023 to 2.849
   * - insertion from the pin, fast
     - 0.164 to 9.904
     - 0.972 to 1.457
   * - worst slack to the scan enable pins, setup slow, hold fast
     - 16.648, 1.546
     - 38.284, 1.857
   * - worst slack to the scan-out pads, setup slow
     - -9.988
     - 4.784
   * - scan-out pads settled after the capture edge, slow
     - 34.620
     - 20.551

On release 1.0's database the capture constraints that now time ``scan_en`` fail the scan-out path
by 9.99 ns, and ``make report-scan-enable`` fails there, which is its bad input.

Routed and signed off (first trial)
-----------------------------------

The ECO stage stopped at once::

    [ERROR FLW-0999] 1058 drivers are only partly extracted after the ECO:  scan_enable_tree_0_0/X ...

Each tree net had its buffer's name, and the SPEF reader took the net's node
``scan_enable_tree_0_269:32`` for pin 32 of that buffer. The spare tie nets had the same fault. The
nets are now named apart (``scan_enable_<level>_<index>``, ``spare_<island>_<index>_tied``); the
trial's database was renamed in place and the ECO, GDS and fill run again. ``signoff run`` on it
then gave::

    PASS  structure    6 of 6 items passed, 18 s
    PASS  equiv        6 of 6 items passed, 56 s
    PASS  crossings    12 of 12 items passed, 120 s
    PASS  electrical   37 of 37 items passed, 329 s
    PASS  slack        78 of 78 items passed, 344 s
    PASS  lvs          21 of 21 items passed, 946 s
    PASS  constrained  33 of 33 items passed, 990 s
    PASS  gatesim      18 of 18 items passed, 1611 s
    PASS  drc          3 of 3 items passed, 2191 s
    SIGNOFF FAIL conduit_dps (not signed off): 29 passed; failed: record; open: routing; not applicable: frozen, rebuilt, levels

So no check needs an entry for the spares: the tied clock pins of the spare flip-flops do not count
as unconstrained (R19 of the design review), and structure, equivalence, LVS and power accept spares
with open outputs. The record check failed because the figures moved from the recorded release 1.0
run (timed endpoints 67,928 against 62,072, with the scan inputs now timed in capture; wire 1.568 m
against 1.522 m), and the top-layer item is the known fault of the command (``signoff/pending``),
tried again here with the same result.

The capture mode's worst setup path is now the scan enable's, ``scan_en`` to ``tx_link1[1]``, at
+5.691 ns (slow). Hold at the fast corner came out at +0.069 ns in all three test and functional
modes. Two figures fell short of release 1.0 in this trial: setup in ``func`` at the slow corner,
+0.910 ns on the ``irq`` bound (+0.947 ns in release 1.0, ``tx_link1[3]``), and the tester's output
hold in shift, +0.156 ns (+0.179 ns), both on outputs whose registers placement moved.

``make check-spares`` failed on the first trial's database with 125 lines, as it should: its islands
were placed before the fix from the review, with one island each for the aligner and the formatter
under names that the plan no longer has, and spares
of the plane B receivers, the buffers of links 0 to 3 and the monitor inside the 20 um band of their
SRAMs or in a channel blockage. ``make report-scan-enable`` passed there (scan-out pads settled
19.687 ns after the capture edge at slow, insertion 1.708 to 2.472 ns).

The second trial's scripts are those of the release run.
