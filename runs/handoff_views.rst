Hand-off views of the release database
======================================

We ran ``make handoff`` on the database of the release run of the second pass (built from commit
``91400fb``), first as the target stood and then as reworked (commit ``4981196``)::

    make handoff RESULTS=<release clone>/build/flow/results HANDOFF_DIR=$PWD/build/handoff THREADS=2

The reworked target took 80 s on two threads, on a machine that ran other jobs beside it, against
48 s before. The ``pin-list`` and ``scan-chains`` targets were not yet in this checkout, so two
placeholder files stood in for their output, and nothing but their presence was checked.

Timing models
-------------

The models had been written in sessions that read ``func.sdc`` alone, where only ``clk_out`` and
``tx_clk`` are propagated. ``clk_core`` and the receive clocks were ideal, so every arc left out
the clock tree: the clock-to-output of ``irq`` lacked the 2.5 ns from the pad to its register, and
the input setup times were that much too large. The three files also had one library name, and
each held an arc from the ``tx_clk`` output to itself. Read back in OpenROAD::

    [WARNING STA-1212] conduit_dps_slow.lib line 335, timing group from output port.
    [WARNING STA-1140] conduit_dps_typ.lib line 1, library conduit_dps already exists.

Every session now propagates all clocks, and each model is named after its corner. The model
writer relates a clock-to-output arc to the pins of the launching clock, so ``tx_clk``, a
generated clock on an output port, became its own related pin. The tx_clk clock is deleted before
the model is written, which removes exactly those two arcs and changes no other value. The output
links have no arc with or without it, because ``clk_out`` is defined on a buffer inside the chip.
The models carry no derate: ``irq`` reaches its pin 12.10 ns after the ``clk_core`` edge in the
slow model at 10 pF, and 12.71 ns in an OpenSTA session with the functional constraints and the
same SPEF, which is 5% more.

.. list-table:: Slow model at 10 pF, before and after (ns)
   :header-rows: 1

   * - arc
     - before
     - after
   * - ``clk_core`` to ``irq``, rising
     - 9.59
     - 12.10
   * - ``clk_core`` to ``spi_miso``, rising
     - 9.29
     - 11.80
   * - ``frame_pulse`` setup to ``clk_core``
     - 3.71 to 4.54
     - 1.27 to 2.09
   * - ``rxa_link*`` setup and hold to ``rxa_clk``
     - 1.30 to 2.18, -1.96 to -1.16
     - -0.33 to 0.62, -0.40 to 0.52
   * - ``rxb_link*`` setup and hold to ``rxb_clk``
     - 1.31 to 2.65, -2.48 to -1.18
     - -0.48 to 0.81, -0.58 to 0.68
   * - ``clk_core`` insertion, maximum
     - 2.70
     - 2.70
   * - arcs from ``tx_clk`` to itself
     - 2
     - 0

Other views
-----------

The four SDC files had been copies of ``flow/sdc``, and ``bist.sdc`` sourced ``func.sdc`` from its
own folder. Each is now read onto the final database and written out with its clocks propagated.
All four read cleanly on the hand-off netlist, and so did the flow's own files, so the change
gives the names of the final netlist and files that stand alone, not a fix of a broken view.

The netlist had held every fill, decap, IO filler, corner and bond-pad cell, 83,299 of its
108,587 cells. OpenSTA made black boxes of the four IO kinds::

    Warning 198: conduit_dps.v line 108419, module sg13g2_Corner not found. Creating black box for IO_CORNER_NORTH_EAST_INST.

The netlist now leaves them out and holds 25,373 cells (4.9 MB against 7.6 MB). Session logs moved
from the hand-off folder to ``build/flow/logs/handoff``.

The SPEF files are the same apart from their date line, because the kit's OpenRCX rules hold one
process corner. Compared with the SPEF of the sign-off command in the release run, the typical
file is the same apart from the date line, and the slow and fast files differ only in the
capacitance unit, which sign-off sets to 1.12 pF and 0.88 pF.

Read back
---------

``make handoff-check`` read every view back on the release database::

    LEF: 65 pins, 2160 um by 2160 um
    slow model: 65 pins, as in the LEF
    typ model: 65 pins, as in the LEF
    fast model: 65 pins, as in the LEF
    func clocks: clk_core clk_out tx_clk rxa_clk rxb_clk
    shift clocks: clk_test shift_clk0 shift_clk1 shift_clk2 shift_clk3 tx_clk
    capture clocks: clk_test tx_clk
    bist clocks: clk_core clk_out tx_clk rxa_clk rxb_clk
    HANDOFF PASS: 15 views in build/handoff, listed in build/handoff/conduit_dps.manifest

Each corner's SPEF annotates every driver of the netlist but 819: 630 dummy clock loads, 128 port
A data outputs of the buffers that nothing reads, and the 61 nets between the pads and the ports,
which have no wire. The manifest gives the database checksum ``20fb2a11``, the one that sign-off
recorded for the release run.

.. list-table:: Views on the release database
   :header-rows: 1

   * - file
     - bytes
   * - ``conduit_dps.gds``
     - 89,541,124
   * - ``conduit_dps.lef``
     - 10,814
   * - ``conduit_dps.v``
     - 4,943,092
   * - ``conduit_dps_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - 32,903, 32,882, 32,880
   * - ``conduit_dps_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - 27,888,847 each
   * - ``conduit_dps_func.sdc``, ``_shift.sdc``, ``_capture.sdc``, ``_bist.sdc``
     - 550,143, 20,503, 19,077, 550,143

The check failed on three bad inputs. The views of the target as it stood (kept in
``build/handoff-baseline``) failed on the model warnings above. An SDC with a pin name that the
netlist lacks, made with ``tests/cases/handoff/stale_clock_pin.sed``, failed in OpenSTA::

    Warning 363: conduit_dps_func.sdc line 12, pin 'u_core.u_clocking.u_clk_out_source.u_clock_buf/X' not found.
    Error 374: conduit_dps_func.sdc line 12, empty ports/pins/nets argument.
    HANDOFF FAIL: see build/flow/logs/handoff/check_func.log

A copy of the views with the chain description removed and the pin list emptied failed in the
manifest step, which then wrote no manifest::

    HANDOFF FAIL: conduit_dps.pins.csv is empty
    HANDOFF FAIL: conduit_dps.chains is missing

The runs were made as follows::

    make handoff-check HANDOFF_DIR=$PWD/build/handoff-baseline RESULTS=...
    cp -r build/handoff build/handoff-bad
    sed -i -f tests/cases/handoff/stale_clock_pin.sed build/handoff-bad/conduit_dps_func.sdc
    make handoff-check HANDOFF_DIR=$PWD/build/handoff-bad RESULTS=...
    cp build/handoff/conduit_dps_func.sdc build/handoff-bad/
    rm build/handoff-bad/conduit_dps.chains; : > build/handoff-bad/conduit_dps.pins.csv
    make handoff-check HANDOFF_DIR=$PWD/build/handoff-bad RESULTS=...

Not checked: the content of the pin list and the chain description, the GDS beyond its copy from
the flow (sign-off's DRC and LVS ran on the same file), and any timing of the netlist with the
hand-off SDC and SPEF beyond the read. The LEF obstruction covers the bond pads on TopMetal2 as
``write_abstract_lef -bloat_occupied_layers`` draws it, and no package tool has read the LEF.
