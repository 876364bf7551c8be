Scan enable against the capture constraints
============================================

The capture constraints now time ``scan_en`` like any other input of ``clk_test``, with no
multicycle. It must change 2.5 to 10 ns after a rising edge of ``clk_core``, the next edge must come
one 50 ns period after that edge, and through the scan-out muxes the ``tx_link`` pads must be valid
30 ns after the edge (an output delay of 20 ns). The Capture table of the test procedure meets this.
The tester moves ``scan_en`` 6.25 ns after the last shift edge and 6.25 ns after the capture edge,
the next edge comes 50 ns after the edge in both cases, and the first strobe after the capture comes
40 ns after it.

The scan flush bench now checks its own waveform against those four figures. An always block
on ``scan_en`` times every change after scan entry from the latest rising edge of ``clk_core``,
the next edge closes the 50 ns check, and the strobe task flags a strobe within 30 ns of the edge
before a rise. The bench was run with ``make scan-flush`` on the release 1.0 database (commit
7256b0d) in a build folder of its own::

    chain group length checked errors captured_changes
        0     0    741    1631      0              284
        ...
        7     3    725    1679      0              478
    scan_en changes checked: 4, 0 outside the capture timing
    SCAN FLUSH PASS: 8 chains, groups 12.5 ns apart, 3854 shifts and 2 capture pulses

The pin trace is byte for byte the one that the bench before the check left in that database's build
folder, and the shift activity has the same changes on every pin and net of the chip.
``make procedure-check`` on the same database still passes::

    PROCEDURE PASS: 146 checks of both simulations against the procedure

A simulator hazard
------------------

The first form of the late plusarg used an intra-assignment delay, ``scan_en <= #(late) value``.
Verilator runs that as a blocking wait, and with a zero delay it resumes the bench in its inactive
region. In the generated model, the netlist logic that reads ``scan_en`` is evaluated only when a
timed wait resumes, so the group gate enables kept the old ``scan_en`` until the capture edge
itself. In a dump of the first capture only the gate of group 0 opened, and groups 2 and 3 took
neither capture pulse. The default run then failed on the captured responses, with the timing check
clean. The bench now changes ``scan_en`` in line when no delay is asked, and otherwise forks a
process that waits the delay, which resumes as a timed wait.

Bad inputs
----------

The target passes no extra plusargs, so ``checks.mk`` was left alone and the late runs called the
bench binary in its folder with the target's own chain arguments::

    obj/Vscan_flush_tb $(cat chains.args) +scan_en_late_ns=5

A 5 ns delay puts every change 11.25 ns after its edge::

    SCAN FLUSH FAIL: scan_en fell at 74758.750 ns, 11.250 ns after the clk_core edge at 74747.500 ns
    SCAN FLUSH FAIL: scan_en rose at 74808.750 ns, 11.250 ns after the clk_core edge at 74797.500 ns
    SCAN FLUSH FAIL: scan_en fell at 111946.250 ns, 11.250 ns after the clk_core edge at 111935.000 ns
    SCAN FLUSH FAIL: scan_en rose at 111996.250 ns, 11.250 ns after the clk_core edge at 111985.000 ns
    scan_en changes checked: 4, 4 outside the capture timing
    SCAN FLUSH FAIL

A 50 ns delay moves each fall past the capture edge and each rise to 6.25 ns after the first shift
edge, so the delays are met but the rise is followed by shift edges and strobes::

    SCAN FLUSH FAIL: scan_en changed at 74853.750 ns, next clk_core edge 12.500 ns after the edge at 74847.500 ns
    SCAN FLUSH FAIL: scan_en rose at 74853.750 ns, group 3 strobed 15.000 ns after the edge at 74847.500 ns
    SCAN FLUSH FAIL: scan_en rose at 74853.750 ns, group 0 strobed 27.500 ns after the edge at 74847.500 ns
    ...
    scan_en changes checked: 4, 6 outside the capture timing
    SCAN FLUSH FAIL

A delay alone cannot break the strobe check without the 50 ns check, because the only strobes
within 30 ns of an edge are those of shift, where the edges are 12.5 ns apart. A delay of 1 ms
puts every change after the end of the run, and the bench fails with ``SCAN FLUSH FAIL: scan_en did
not change after scan entry``. Chains 0 to 3 still count captured changes in that run, because
with ``scan_en`` high each capture edge shifts the group of its phase once more. The procedure
check also fails on the pin traces of the 5 ns and 50 ns runs, on 4 and 20 of its 146 checks.

.. list-table::
   :header-rows: 1

   * - run
     - scan_en changes checked
     - outside the capture timing
     - captured changes, chains 0 to 7
     - result
   * - bench before the check, from the build folder
     - not checked
     - not checked
     - 284 367 311 378 333 434 466 478
     - pass
   * - first form, intra-assignment delay
     - 4
     - 0
     - 149 355 129 84 0 0 0 0
     - fail
   * - bench with the check
     - 4
     - 0
     - 284 367 311 378 333 434 466 478
     - pass
   * - ``+scan_en_late_ns=5``
     - 4
     - 4
     - 284 367 311 378 333 434 466 478
     - fail
   * - ``+scan_en_late_ns=50``
     - 4
     - 6
     - 510 345 752 697 632 677 472 475, 3 bits wrong
     - fail
   * - ``+scan_en_late_ns=1000000``
     - 0
     - 0
     - 372 356 386 361 0 0 0 0
     - fail

The check holds the bench's waveform to the constraints, and through the procedure check the
tester's Capture table too. It says nothing about the tester's own edge placement accuracy, and
the timing of the paths themselves is left to sign-off. Only the release 1.0 database was run.
