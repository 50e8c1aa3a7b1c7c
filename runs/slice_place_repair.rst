Slice setup repair at placement
===============================

The slice of run ``outline-g`` placed at -67.1 ps (TNS -353 ps, 25 ends) at the slow corner, against
the placement target of about -45 ps (*Slice placement under a data slew limit*). Placement repaired only slew,
capacitance and fanout against the library's limits, and the timing repair came after the clock
tree, so weak drivers on long nets stood at placement: on the worst path an ``AO22x1`` drove
13.7 fF with a 216 ps slew. A data slew limit on every net reached the target only with 4.8% to
6.6% more cell area, because it upsized drivers on every net, not only on the failing paths.

Change
------

``flow/place_repair.tcl`` runs the flow's setup repair (``repair_timing_helper -setup``, the same
margins and moves as after the tree) at the end of the slice's resize step, after the design repair
and before detailed placement, which legalises what it changed. The clock is ideal there and the
port budgets count from it; hold waits for the tree as before. The slice's configuration names it
as ``POST_RESIZE_TCL``. The top places with positive slack and does not use it.

Run ``place-repair`` (slice, design of the frozen RTL, flow of commit 2dba386, four threads) repaired
all 25 failing ends in 14 s of repair: it removed 2,743 buffers, inserted 1,878, resized 3,812 cells
up and 1,210 down, and moved 16,176 to another threshold flavour.

.. list-table::
   :header-rows: 1

   * - figure
     - run outline-g
     - run place-repair
   * - placed setup, slow corner (flow)
     - -67.1 ps, TNS -353 ps
     - +17.7 ps, TNS 0
   * - cell area at placement
     - 30,884 um2
     - 30,846 um2
   * - SLVT cells at placement
     - 5.6%
     - 3.8%
   * - routed setup / hold (flow)
     - +14.7 ps / +4.8 ps
     - +25.6 ps / +8.3 ps
   * - utilization after routing (own check)
     - 62.86%
     - 62.72%
   * - SLVT cells after routing
     - 2.6%
     - 3.5%
   * - clock-tree slew, slow corner (own check)
     - 61.4 ps
     - 59.6 ps

The placed worst path is now the lane 1 series buffer's read pointer to ``u_rebuilder.ref_position``
at +17.7 ps, with no slew above 74 ps on it.

The top was built again on the new slice's views (run ``place-repair``, top): it places at +23.1 ps
and routes at +9.5 ps setup and +1.5 ps hold in the flow. Its hold-trim stage found no input path
missing setup and left the layout unchanged. Sign-off's slack check on that layout
(``signoff run --only slack``) read +9.2 ps setup and +6.3 ps hold.

Sign-off of both layouts is recorded in *Whole sign-off after the slice's placement repair*.
