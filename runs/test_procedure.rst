Test procedure against the scan flush and netlist BIST
======================================================

The test procedure was written from the RTL (``dps_clocking``, ``dps_reset``, ``dps_mbist``,
``dps_registers``, ``dps_spi_slave``), the shift and capture constraints and the release database
(commit 91400fb). The scan flush and netlist BIST benches were then held to it. Neither the RTL nor
the constraints changed, and all runs below are on that database, whose netlist the checks write.

Differences
-----------

Six differences were found. In five the bench was wrong and was changed. In one the old tester
table was wrong and the procedure gives the figure that the constraints hold.

.. list-table::
   :header-rows: 1

   * - item
     - procedure and constraints
     - bench or document before
     - fixed
   * - scan input change
     - 2.5 to 10 ns after the group's edge (input delay of the shift constraints), 6.25 ns in the
       procedure
     - scan flush drove each scan input 6.25 ns before its group's edge, 43.75 ns after the last
       one, outside the signed-off window
     - bench
   * - scan output strobe
     - valid from 30 ns after the group's edge until 4 ns after its next one (output delay of 20 ns
       and -4 ns in a 50 ns period), strobed 10 ns before the next edge
     - scan flush read the outputs 1 ns after the edge, where the pads may still hold the old bit.
       The tester table read "valid 20 ns after the group's edge", which the constraints do not
       give.
     - bench, and the tester table in the procedure
   * - capture
     - capture cycle with ``scan_en`` low and one pulse 50 ns after the last shift edge, next load
       50 ns after it. The pulse moves the phase counter on, so the next load starts one group
       later.
     - scan flush ran no capture. The old text said only "give capture pulses at 20 MHz".
     - bench, and the procedure states the group order after a capture
   * - shift count per load
     - longest chain, 742 shifts, with the unload of the last response overlapping the next load
     - only the chain test (longest chain + 8) and one load with its unload (2 x longest + 8)
     - bench, with two loads of exactly 742 between capture pulses
   * - entry and reset
     - ``test_mode`` and ``scan_en`` high with ``clk_core`` low, ``rst_n`` low 50 ns later for
       50 ns, first edge 40 ns or more after the release
     - ``test_mode`` high from time 0, a 20 ns pulse, and the other inputs tied inside the bench
       where no trace could see them
     - bench
   * - memory BIST frames
     - alarm clear, IRQ_EN for done, START, BIST_STATUS polled until done for at most 100 us,
       ALARM, and after the last run STATUS 250 us after done and an alarm clear
     - no IRQ_EN write, a limit of 40 polls, no return-to-traffic step, and no run with a silent
       plane
     - bench

The capture rule was confirmed with a copy of the scan flush that counted the groups from 0 again
after each capture pulse. It failed on every chain after the first capture::

    chain 0: bit 2235 reads 1, expected 0
    chain group length checked errors captured_changes
        0     0    741    1631    463              572
        ...
        7     3    725    1679    467              684
    SCAN FLUSH FAIL

The old netlist BIST record gave 4,000 core cycles from the START write to the read that found
done. That figure holds seven SPI frames of polling. The run itself, from the last SCLK edge of the
START write to ``irq``, is 2,605 core cycles (18.6 us), close to the specification's 2,600.

Runs
----

All with ``CHECK_THREADS=2`` and ``NETLIST=.../6_final.odb`` of the release run unless named.

.. list-table::
   :header-rows: 1

   * - run
     - before
     - after
   * - ``make scan-flush``
     - pass, 2,370 shifts, no capture
     - pass, 3,854 shifts and 2 capture pulses, 351 to 698 bits per chain changed by a capture
   * - ``make scan-flush`` with ``stuck_shift_enable.sed``
     - fail on chain 3 (what-if netlist of the first pass)
     - fail on chain 3, 834 bits wrong
   * - ``make netlist-bist``
     - pass, 0x0006 and 0x0FFE, 4,000 cycles to the done read
     - pass, 0x0006, 0x0FFE and 0x2002, runs of 2,605, 2,605 and 1,041 cycles
   * - ``make netlist-bist`` with ``dout_bit_open.sed``
     - 0x0042, fail (``3_place.odb``)
     - 0x0042, fail
   * - ``make procedure-check``
     - none
     - pass, 146 checks
   * - ``make procedure-check`` with ``scan_input_before_edge.awk`` on the scan trace
     - none
     - fail, 15,358 scan input changes off
   * - ``make procedure-check`` with ``short_poll_limit.sed`` on the procedure
     - none
     - fail, the polls of all three runs end 10.8 to 25.1 us after START
   * - ``make scan-chains``
     - none
     - 8 chains of 717 to 742 registers, pads and groups as the specification gives them
   * - ``make scan-chains`` with ``tests/cases/scan_chains/scan_out_open.sed``
     - none
     - fail, the scan-out cell of chain 5 reaches no output pad

Not run
-------

No ATPG patterns were generated or simulated, and the captured responses are not compared with
expected values. Both benches run at zero delay, so their timing rests on sign-off of the ``shift``,
``capture`` and ``bist`` modes of the release run. The path from the ``scan_en`` pin to the scan-out
pads, which the first strobe after a capture depends on, is timed in neither mode. It was read once
from the release database with an unconstrained path report at the slow corner (26.2 ns) and is not
checked by any script. ``make signoff`` was not rerun, and ``make handoff`` does not yet write the
chain description.
