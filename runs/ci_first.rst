First full CI run
=================

``.ci/run`` was run on a fresh clone of commit 6594c58, with an empty ``HOME`` and only ``PATH`` and
``FLOW_HOME`` in the environment, and ended with ``29 passed, 0 failed`` after 15 minutes of wall
time. Every layout stage ran on four threads, and the figures of both levels came out equal to the
recorded runs ``synth-aim`` (slice) and ``synth-aim-b`` (top) in ``runs.csv``::

   gate crd_slice: wns_slow 14.1 ps, whs_fast 9.5 ps, 0 routing violations, 0 of 131,131 nets unrouted
   gate crd_top:   wns_slow -18.9 ps (pending), whs_fast 9.7 ps, 0 routing violations, 0 of 62,605 nets unrouted
   crd_slice 6_final: 4996 SLVT of 128412 cells, 3.9%
   crd_top 6_final: 4690 SLVT of 59529 cells, 7.9%

.. list-table::
   :header-rows: 1

   * - step
     - wall time (s)
   * - slice, synthesis to GDS
     - 312
   * - slice views, three corners
     - 31
   * - top, synthesis to GDS
     - 290
   * - flat timing, four sessions, and the reference latency check
     - 168
   * - sign-off early run, slice and top
     - 433 and 180
   * - sign-off lock, design, bench, coverage and mutants, slice and top
     - 340 and 908
   * - equivalence, slice and top
     - 67 and 38

The top's sign-off bench run ended ``SIGNOFF PARTIAL`` with the mutant check open (25 of 30, listed
in ``signoff/pending``). The lock check was not applicable in the clone, which has no locked limits
beside it.

Flat timing
-----------

Flat timing of the routed top with the four slices from their routed netlists and parasitics gave
these worst slacks (ps):

.. list-table::
   :header-rows: 1

   * - corner, mode
     - all paths
     - input to register
     - register to output
   * - slow, func
     - -52.6
     - -52.6
     - 72.4
   * - fast, func
     - 9.5
     - 33.7
     - 26.6
   * - slow, shift
     - 4,249.5
     - 5,913.4
     - 5,963.4
   * - fast, shift
     - 9.5
     - 10.9
     - 26.6

The setup miss is the ingress path from ``ing_data`` to ``u_ingress.edge_beat`` that sign-off's
timing reads as -11.4 ps and the flow's final report as -18.9 ps. The flat reading is 34 to 41 ps
worse. It has not been traced; the mean clock arrival that the port budgets count from is taken over
every register in this session, the slices' included, which is a likely cause. All 92 stages of the
reference read, from every bank to every slice, met at both corners (worst 10.4 ps at the fast
corner), so the latency of 7 cycles holds. Several class and port figures read exactly 0.0 ps at
the slow corner in the functional mode (register to register, the slices' scan ports); they were
not examined.
