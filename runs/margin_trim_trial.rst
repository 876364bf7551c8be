Margin trim trial
=================

The first release 1.1 run (commit b1fac06, ``runs/release_1_1_first_run.rst``) kept most margins of release
1.0 but not all. These trials looked for the cause of each figure that moved and tried fixes on a
copy of that run's routed and filled database (``5_3_fillcell.odb``), so that every change was
judged on the same routing: the ECO stage with the trial scripts, the finish step, then
``signoff run --only parasitics,slack,clocks,electrical`` with its own ``--out`` and ``make
report-clocks`` and ``make report-hold`` on the result, at 8 threads. The trial databases and their
logs were on a build folder that is not kept; the figures below are the ones read from them, and
no layout picture was taken, since the trims move a few cells and the picture of the release run
shows the same floorplan.

Causes on the b1fac06 database
------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - b1fac06
     - cause found
   * - ``func`` setup, slow, register to register
     - +0.982
     - +0.962
     - link 2 SRAM read: its ``B_CLK`` arrives 18 ps later against the same register clock, so
       the read-clock lead is smaller
   * - core skew
     - 0.500
     - 0.524
     - link 5's SRAM read clock leads its read registers by 0.434 ns (0.401 in release 1.0); it is
       the earliest core sink
   * - out skew
     - 0.168
     - 0.172
     - the link 3 nibble registers on leaf buffers (``sg13g2_buf_4``) end about 0.15 ns after the
       other output registers; this figure was missed in the first record
   * - tester's output hold, shift, fast
     - +0.1786 (``irq``)
     - +0.1585 (``spi_miso``), ``irq`` +0.1785
     - ``spi_miso``'s register moved; the ECO held outputs to 0.1 ns only
   * - sign-off insertion (mean arrival of the latest clock)
     - 2.6231 (``shift_clk0``)
     - 2.6663 (``shift_clk1``)
     - the group 1 root net ``clock_root10569`` was routed with 161 fF against 132 fF, by coupling,
       and every group 1 sink arrives about 45 ps later

Trial 1: clock trim and output hold
-----------------------------------

One round of incremental routing: the new ``eco_clock_scan.tcl`` measured each SRAM read-clock
lead and the output leaf buffers at the slow corner on extracted parasitics, and the apply step took
out the delay cell next to the clock gate of link 2's and link 3's SRAM read clock
(``clock_delay10680``, ``clock_delay10684``), put one ``sg13g2_buf_2`` in front of link 5's chain
(before ``clock_delay10691``) and made the output leaf buffers ``sg13g2_buf_2``. The output hold
margin was 0.17 ns, with small buffers at the head of a short output's chain. Leads after the trim:
0.29, 0.27 and 0.32 ns on links 2, 3 and 5.

.. list-table:: Trial 1 against the first release 1.1 run (sign-off, ns)
   :header-rows: 1

   * - figure
     - release 1.0
     - b1fac06
     - trial 1
   * - ``func`` setup, slow, pin bounds
     - +0.947
     - +0.992
     - +0.992
   * - ``func`` setup, slow, register to register
     - +0.982
     - +0.962
     - +1.010 (link 4 SRAM read)
   * - hold, fast, ``func`` / ``shift`` / ``capture``
     - +0.070 / +0.070 / +0.051
     - +0.071 / +0.071 / +0.061
     - +0.071 / +0.071 / +0.061
   * - tester's output hold, fast, shift / capture
     - +0.179 / +0.399
     - +0.158 / +0.408
     - +0.1785 (``irq``; ``spi_miso`` +0.208 with one ``sg13g2_buf_1``) / +0.406
   * - core skew / rxa / rxb / out
     - 0.500 / 0.371 / 0.535 / 0.168
     - 0.524 / 0.347 / 0.525 / 0.172
     - 0.477 / 0.347 / 0.525 / 0.149
   * - shift group skew 0 / 1 / 2 / 3
     - 0.301 / 0.344 / 0.301 / 0.262
     - 0.274 / 0.339 / 0.293 / 0.254
     - 0.274 / 0.339 / 0.269 / 0.254
   * - hold cells, share of cell area
     - 4.83%
     - 4.77% (1,822)
     - 4.77% (1,823)
   * - sign-off insertion
     - 2.62
     - 2.67
     - 2.666

Trial 1 kept every figure but two: the insertion, which the trims do not touch, and ``irq``'s
output hold in shift, 0.2 ps below release 1.0. ``irq`` has no room for more: its shift hold at the
fast corner is +0.1785 ns and its functional setup at the slow corner +1.007 ns, and the smallest
step, one ``sg13g2_buf_1`` at the head of its chain, gives about +21 ps of hold and costs about
61 ps of setup, which would take its setup to 0.946 ns, under release 1.0's pin-bound +0.947 ns.
The stage therefore caps small buffers by the functional setup they leave (``ECO_SETUP_FLOOR``,
0.95 ns) and says so when the cap stops it (FLW-1039).

Trial 2: a stronger group 1 root (rejected)
-------------------------------------------

On trial 1's database, the group 1 root buffer went from ``sg13g2_buf_8`` to ``sg13g2_buf_16`` to
win back the 45 ps of the routed root net. Sign-off's mean arrival of ``shift_clk1`` rose instead,
to 2.6845 ns, group 1's skew rose to 0.349 ns (over release 1.0's 0.344), and ``irq``'s shift hold
fell to +0.162 ns with its setup at +1.003 ns, leaving no room for a buffer. Why sign-off's figure
rose with a stronger driver was not traced. The change was dropped, and the group branch left the
clock scan.

What went into the flow
-----------------------

Trial 1's configuration, with the output margin at 0.18 ns so that ``spi_miso`` gets two small
buffers, and the setup cap above, is the ECO stage of commit e5bd28c (specification, Clocks, clock
trim on the routed database). The clock trim runs first, with its own round of incremental routing,
and the hold scans run on the trimmed database. The release run at that commit gives the figures of
record (``runs/release_1_1.rst``). Not tried: a target in the tree step for the group roots' routed
load, which is where the insertion figure comes from.
