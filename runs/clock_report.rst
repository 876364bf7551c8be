Clock report on the release database
====================================

The release run left the core skew of ``make report-clocks`` at 1.765 ns against 0.6. The earliest
core sink was the output clock divider, which is clocked from the trunk root on purpose (0.648 ns
from the pad), and the latest a collar register of link 3 (2.413 ns). The specification now
defines skew over the registers and SRAM clock pins that exchange data in a domain, and treats the
divider and the shift phase counter as part of the clock structure (Conduit-DPS specification,
Clocks). The report was changed to match, and it also reports the skew over the core and
``clk_out`` leaves together, the two clock-generating registers on lines of their own, and the SRAM
read clock lead of every register against the range that the specification derives.

The slack at the data inputs of the clock-generating registers is timed in one OpenROAD session per
corner (``flow/scripts/clock_register_slack.tcl``), on the SPEF that sign-off wrote for that
corner, with that corner's Liberty, the ``func`` SDC (5% derate), propagated clocks and OCV. The
session fails when the database is not routed, when the SPEF is missing, and when a routed net of
the database has no parasitics in it. ``make checks`` finds the SPEF under
``build/signoff/conduit_dps/parasitics`` (``SIGNOFF_DIR``), where ``make signoff`` leaves it.

Figures
-------

``make report-clocks`` at commit a98d573 on the release database (commit 91400fb), with
``SIGNOFF_DIR`` at the release run's sign-off folder, two threads, 52 s::

    domain   clock        sinks macros   latest earliest     skew
    core     clk_core      4709      9    2.413    1.961    0.451
    rxa      rxa_clk        556      4    1.438    1.047    0.391
    rxb      rxb_clk        556      4    1.650    1.278    0.372
    out      clk_out         26      0    1.818    1.791    0.027
    core+out               4735           2.413    1.791    0.622

    clock-generating register                   arrival to first  to last slow setup  hold fast setup  hold
    u_core.u_clocking.divider_q$_DFF_PN0_         0.648   -1.313   -1.765      2.287  2.792      5.123  1.093
    u_core.u_clocking.shift_phase[0]$_DFF_PN0_    2.110    0.148   -0.303      5.697  0.958      6.438  0.357
    u_core.u_clocking.shift_phase[1]$_DFF_PN0_    2.110    0.148   -0.303      4.958  1.190      6.201  0.433

    CLOCKS func FAIL: core to clk_out leaf skew 0.622 ns over 0.6
    CLOCKS shift PASS: insertion within 3.5 ns of the clk_core pad and skew within 0.6 ns in every shift group

The core skew over its data sinks is 0.451 ns, so the core tree needs no change. The earliest core
sink is link 5's SRAM clock pin, which leads by design. The phase counter has been delayed into the
leaf window by the balance step and lies 0.148 ns after the earliest core sink. The divider leads
the earliest core sink by 1.313 ns and the latest by 1.765 ns, and its data input (the next phase
from the aligner at the leaves) keeps 2.287 ns of setup slack at the slow corner.

Our slack figures agree within 0.000001 ns with sign-off's endpoint table of the release run
(``sta.tsv`` of ``func`` at both corners) on all six ``D`` pins, for example 2.286879 ns and
2.792292 ns at the divider at the slow corner against our 2.286879 and 2.792293. None of these
paths is among the five worst of its group in ``setup.rpt`` or ``hold.rpt``. The one path of these
registers that the reports show is the recovery check on the divider's reset pin, 2.6158 ns at the
slow corner and 5.2304 ns at the fast one, which our sessions print as 2.615809 and 5.230409.

SRAM read clock lead, each register that takes the read data, against -0.56 to 1.68 ns::

    macro                                         clock registers    least     mean     most
    u_core.g_link[0].u_buffer.u_ram.u_macro       B_CLK        16    0.004    0.148    0.180
    u_core.g_link[1].u_buffer.u_ram.u_macro       B_CLK        16    0.249    0.257    0.265
    u_core.g_link[2].u_buffer.u_ram.u_macro       B_CLK        16    0.231    0.244    0.254
    u_core.g_link[3].u_buffer.u_ram.u_macro       B_CLK        16    0.237    0.249    0.259
    u_core.g_link[4].u_buffer.u_ram.u_macro       B_CLK        16    0.096    0.211    0.228
    u_core.g_link[5].u_buffer.u_ram.u_macro       B_CLK        16    0.411    0.417    0.422
    u_core.g_link[6].u_buffer.u_ram.u_macro       B_CLK        16    0.240    0.353    0.371
    u_core.g_link[7].u_buffer.u_ram.u_macro       B_CLK        16    0.353    0.363    0.373
    u_core.u_monitor.u_ram.u_macro                A_CLK        64    0.162    0.180    0.195

Core to clk_out
---------------

The ``clk_out`` leaves end at 1.791 to 1.818 ns, 0.17 ns before the earliest core sink and about
0.47 ns before the median core sink (2.274 ns). The placement estimate had put them 0.1 ns before
the median (``runs/clock_tree.rst``). Below the divider the tree has its clock-to-output
(0.27 ns), the source buffer, the output mux and four buffer levels. The latest core sinks are
link 3's core-side buffer registers (collar address, Gray synchronizers, write pointer and
frame-start address, 2.39 to 2.41 ns), mostly on leaves 32 to 43 of group 3's register tree. That
branch has three balance buffers below the group root (0.36 ns) and eight levels of
``sg13g2_buf_16``. The level-5 buffer drives 0.23 pF, so it and the leaf buffer after it take
0.148 and 0.196 ns. 559 core sinks lie above 2.35 ns.

The two domains are 22 ps outside the limit. Between 0.03 and 0.7 ns more delay in the ``clk_out``
tree below the output mux would put its leaves inside the core window without moving the divider,
and about 0.45 ns would centre them on the core median.
The flow was not changed here. The miss stands in ``signoff/pending``.

.. list-table:: Before and after, release database
   :header-rows: 1

   * - figure
     - second pass script
     - this script
   * - core skew
     - 1.765 ns over every sink, the divider included
     - 0.451 ns over the data sinks
   * - core and ``clk_out`` leaves together
     - not reported
     - 0.622 ns, fail
   * - divider
     - earliest core sink
     - own line, 1.313 ns before the earliest core sink, slack +2.287 / +2.792 ns (slow),
       +5.123 / +1.093 ns (fast)
   * - SRAM lead
     - mean per SRAM, no limit
     - 0.004 to 0.422 ns per register, within -0.56 to 1.68 ns

Bad inputs
----------

Two inputs were made from the release run for this check. ``tests/cases/report_clocks/late_sram_clock.tcl``
puts two delay cells ahead of link 0's SRAM clock pins in a copy of the final database::

    CLOCK REGISTERS slow_1p08V_125C FAIL: 2 routed nets have no parasitics in .../parasitics/slow_1p08V_125C.spef,
      for example clock_delay_net10620
    CLOCKS func FAIL: core skew 1.248 ns over 0.6; core to clk_out leaf skew 1.419 ns over 0.6; no slack table
      .../clock_registers_slow_1p08V_125C.tsv; no slack table .../clock_registers_fast_1p32V_m40C.tsv;
      u_core.g_link[0].u_buffer.u_ram.u_macro lead -1.135 to -0.959 ns outside -0.56 to 1.68

The changed database no longer matches sign-off's SPEF, which the slack sessions catch.
``tests/cases/report_clocks/heavy_divider_net.py`` writes sign-off's two SPEF files with thirty
times the ground capacitance on the divider's data net, and the report ran on the release
database against them::

    u_core.u_clocking.divider_q$_DFF_PN0_/D             -4.773376   8.275661
    CLOCKS func FAIL: core to clk_out leaf skew 0.622 ns over 0.6; u_core.u_clocking.divider_q$_DFF_PN0_ setup
      slack -4.773 ns at slow_1p08V_125C

With ``SIGNOFF_DIR`` at an empty folder both sessions stopped with ``no sign-off parasitics`` and
the report failed on the missing slack tables.

Not checked
-----------

The clock-generating registers are timed in ``func`` only and not at the typical corner. Their
shift-mode paths (the phase counter into the group gates) are left to sign-off. The reset pins'
recovery and removal slack is printed by the sessions but not judged. The SPEF check finds a SPEF
of another netlist or connection, not one of another routing with the same connections. Skew and
lead are read at the slow corner on the report's own extraction, without derate. ``make signoff``
has not run with this script.
