Spare cell check
================

The flow places spare cells for metal-only changes right after global placement, in 18 islands
of 14 cells each (the mix in ``flow/scripts/spare_plan.tcl``), every spare with its own
``sg13g2_tielo`` on all of its inputs and its outputs open. ``make check-spares`` lists them by
island and kind and fails on an island that lacks part of the mix, a spare input that no tie cell
drives, a spare output with a load, a spare pin on a scan or clock net, and a spare or tie without
dont_touch. The list goes into the hand-off as ``conduit_dps.spares``.

We ran the check on a trial global placement with the spares, made before the clock tree. Its
spare flip-flops get dont_touch only after the tree, so the dont_touch part was skipped there
(``REQUIRE_DONT_TOUCH=0``). The log still counts the flag: 216 of 252 spares (all but the 36
flip-flops) and all 252 ties have it. At this stage the clock nets are those of the netlist, with
no tree nets yet. ``$TRIAL`` stands for the trial's build folder, and ``CHECKS_BUILD`` pointed
outside the work tree::

    make check-spares ODB=$TRIAL/tree_3_3.odb REQUIRE_DONT_TOUCH=0

    all                  36      36      36      18      18      18      18      18            18       18        18    252
    scan nets 6694, clock nets 54, tie cells of the spares 252
    dont_touch not required (REQUIRE_DONT_TOUCH=0): 216 of 252 spares and 252 of 252 ties have it
    SPARE CHECK PASS: 252 spares in 18 islands

The bad input ``tests/cases/spares/damaged_spares.tcl`` removes the aligner island, puts one
formatter spare input on a gate output in the formatter, and puts the CLK pin of one monitor spare
scan flip-flop on the clock net of a monitor register. The check names all three::

    DATABASE=$TRIAL/tree_3_3.odb OUTPUT=$TRIAL/damaged_spares.odb \
      openroad -exit -no_init -threads 4 tests/cases/spares/damaged_spares.tcl
    make check-spares ODB=$TRIAL/damaged_spares.odb REQUIRE_DONT_TOUCH=0

    SPARE CHECK FAIL: spare_formatter_02_nand2_1 input A is on net _00011_, driven by _12000_ (sg13g2_inv_1), not by a tie cell
    SPARE CHECK FAIL: spare_monitor_13_sdfrbpq_1 input CLK is on net u_core.g_link[4].u_buffer.u_collar.clk, driven by u_core.u_clocking.g_group[2].u_group_gate.u_gate (sg13g2_slgcp_1), not by a tie cell
    SPARE CHECK FAIL: spare_monitor_13_sdfrbpq_1 pin CLK is on clock net u_core.g_link[4].u_buffer.u_collar.clk
    SPARE CHECK FAIL: island aligner has no spare

With dont_touch required, the same undamaged database fails on its 36 spare flip-flops, as it
should before the tree. On the same trial's database after the clock tree (``4_cts.odb``) the check
passed with dont_touch required, and the damage script there put the spare clock pin on a tree
leaf net (``clknet_leaf_115_...``), which the check named as a clock net.

The floorplan check and the chain tracer of the scan flush counted every ``sg13g2_sdf*`` cell as a
scan register, so the 18 spare scan flip-flops failed both. They now leave out cells named
``spare_*``.

.. list-table::
   :header-rows: 1

   * - check on ``tree_3_3.odb``
     - before
     - after
   * - floorplan check, ``scan_chains``
     - FAIL, 5830 of 5848 scan registers on chains
     - ok, 5830 of 5830
   * - ``tests/scan_flush/scan_chains.py`` on its netlist
     - 18 of 5848 scan registers on no chain
     - eight chains traced, 717 to 742 registers
   * - ``make check-spares``, ``REQUIRE_DONT_TOUCH=0``
     - (no check)
     - PASS, 252 spares in 18 islands

Islands clear of the macros
---------------------------

The plan's first form put each island at the median of its unit's registers. On the same trial
placement that put the plane B receivers' islands on their SRAMs and the island of links 2 and 3's
buffers in a channel blockage. The islands now move to the nearest spot clear of the macros and
blockages, the aligner and the formatter get two islands each (20 islands, 280 spares), and the
check fails on a spare within 20 um of a macro or in a channel blockage. With a 20 um margin in the
spare script, legalization pushed two cells of the monitor island back into the band, and the check
caught them on the legalized trial placement::

    SPARE CHECK FAIL: spare_monitor_12_tie lies within 20 um of u_core.u_monitor.u_ram.u_macro
    SPARE CHECK FAIL: spare_monitor_08_xor2_1 lies within 20 um of u_core.u_monitor.u_ram.u_macro

With 30 um in the script the same placement passes (``SPARE CHECK PASS: 280 spares in 20
islands``), and the damage script still fails it, now on both aligner islands.

On the final database of the release 1.1 run the check passed in the hand-off target, with
``dont_touch`` required::

    dont_touch required: 280 of 280 spares and 280 of 280 ties have it
    SPARE CHECK PASS: 280 spares in 20 islands
