Bench time
==========

The release run of sign-off (commit 91400fb) passed the bench with a note::

    note: the runs took 41 s in all; over 40 s makes gatesim and mutants slow

The 40 s budget in ``design.json`` is the CPU time of the nine runs added together (sign-off's
``rtl_simulation_s``, 40.5 s in that run). The same bench took 31.1 s and 37.1 s in two later
``--only bench`` runs on this machine at other loads, so the figure follows the load as much as the
bench. To compare versions we therefore counted instructions with callgrind, on the binary that
sign-off builds for each run, and took CPU seconds only from runs made back to back.

Cause
-----

The design costs the same in every version of the bench. A profile of the workload run, in our own
build of the bench with everything at ``-O1``, showed where the rest went:

* The link drivers launched each nibble 4 ns after the receive edge, and the receive clocks fell
  halfway through their period. Each was a time step of its own, in which the simulator checks
  every trigger of the design, so a receive period had ten time steps where the design needs six.
* The frame check was inlined into the ``tx_clk`` sampler and set up all of its locals, two copies
  of an 810-byte slot among them, on every ``tx_clk`` edge (12% of the workload run).
* Every call of ``set_rx_clock`` and ``pause_rx_clock`` waited on an event that named the task's
  argument, so each call got a trigger of its own, and all 25 were polled in every delta cycle
  (12%).
* The frame check compared each slot with the received data for all 32 selector states, not only
  for those the model allows, because both sides of an ``&&`` are evaluated.
* Sign-off's build compiles long processes without optimization. A first version that moved the
  frame check into a waiting process of its own lost most of its gain there: the workload run took
  10.6 billion instructions in sign-off's build against 6.97 billion in our own build of the same
  sources at ``-O1``. The scoreboard queries had always run unoptimized for the same reason.

Fix
---

Each receive clock process now drives its own links. A nibble leaves on the first core clock edge
at least 2.0 ns after the receive edge, inside the 2.0 to 6.0 ns of the link timing, and the clock
falls on the core clock edge nearest its half period (a high time of 37.5 to 62.5%). Only the
rising edge times the receivers. The frame check and the scoreboard queries run in blocks woken by
a counter in the same time step, waits on a receive clock name the plane, and a slot is compared
only for the states the model allows. The changes are in commits ee2c266, cdcc7f2 and 25abc06.

No check was removed and no run was shortened. Every run prints the same lines as the release
bench, apart from the source line of ``$finish``, and ends at the same simulated time. The planted
skipped read still fails every run, the workload with ``bytes_per_cycle`` 0.999943 (sign-off's
``faults`` check at commit 25abc06).

Results
-------

Instructions were counted by callgrind on the binaries that sign-off built (Verilator 5.046). CPU
seconds come from two ``signoff run --only bench -j 3`` runs made one after the other (load
average about 5), the release bench from a copy of commit e5ca38f, whose ``tb/`` is that of
91400fb.

.. list-table::
   :header-rows: 1

   * - run
     - simulated (ms)
     - instructions, release bench (10\ :sup:`9`)
     - instructions, commit 25abc06 (10\ :sup:`9`)
     - CPU, release bench (s)
     - CPU, commit 25abc06 (s)
   * - ``test=workload``
     - 1.12
     - 11.79
     - 6.30
     - 2.74
     - 2.22
   * - ``test=monitor``
     - 1.54
     - 16.17
     - 8.58
     - 3.97
     - 2.50
   * - ``test=skew``
     - 1.50
     - 16.76
     - 9.47
     - 3.35
     - 2.06
   * - ``test=framepulse``
     - 2.63
     - 27.52
     - 14.53
     - 5.47
     - 4.20
   * - ``test=errors``
     - 1.63
     - 17.11
     - 9.04
     - 3.33
     - 2.77
   * - ``test=deadplane``
     - 1.75
     - 18.49
     - 9.57
     - 3.66
     - 3.23
   * - ``test=resets``
     - 1.88
     - 19.69
     - 10.38
     - 4.12
     - 2.84
   * - ``test=latency``
     - 1.88
     - 16.20
     - 9.27
     - 3.62
     - 2.24
   * - ``test=bist``
     - 1.57
     - 17.06
     - 8.65
     - 3.58
     - 1.83
   * - all nine
     - 15.50
     - 160.8
     - 85.8
     - 33.8
     - 23.9

The instruction count fell by 47%. The CPU sum fell by 29% in that pair of runs, and the same
bench measured 16.6 s in a run a few minutes earlier, so the CPU figure of a single run can only be
read against a run made beside it. The budget in ``design.json`` stays at 40 s.

Sign-off's function checks at commit 25abc06 (``signoff run ... --only bench,coverage,mutants -j
3``) passed with the same figures as the release run::

    PASS  bench        14 of 14 items passed, 115 s
    PASS  coverage     3 of 3 items passed, 124 s
    PASS  mutants      2 of 2 items passed, 428 s
        note: survivor 21 (all): rtl/dps_sram_1p_64x64.sv:32: '~write' stuck at 1, ...
        note: survivor 100 (control): rtl/dps_aligner.sv:354: u_core.u_mbist.clear stuck at 0 ...

.. list-table::
   :header-rows: 1

   * - figure
     - release run (commit 91400fb, 8 cores)
     - commit 25abc06 (3 cores)
   * - bench CPU, nine runs
     - 40.5 s
     - 19.3 s (beside the coverage build)
   * - lines, branches covered
     - 99.743%, 98.867%
     - 99.743%, 98.867%
   * - mutants caught, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20, the same verdict for every mutant
   * - mutants check
     - 2,058 s
     - 428 s

The two survivors are equivalent, as the design review argues.

The flow was not run again, because the RTL did not change. Sign-off's ``gatesim`` check ran this
bench on the release run's synthesized and final netlists instead (``--only gatesim``, with
``-D flow=`` set to the release build's flow folder) and passed, 72 runs in 2,689 s of CPU
against 4,162 s in the release run. The project's own netlist benches under ``tests/`` do not use
``tb/`` and were not run.
