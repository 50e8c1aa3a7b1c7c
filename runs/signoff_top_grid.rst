Whole sign-off of the top on the bundle grid
============================================

The top of run ``grid-a`` (*Top power grid on bump bundles*), with the bench of commit 8b7233a, was run whole
by ``signoff run signoff/crd_top.toml --record`` in a clean checkout of that commit, with the build
folder of the main checkout. The run took 55 minutes with nothing else on the machine and ended::

   SIGNOFF OPEN crd_top (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lock check had nothing to compare in that checkout. ``signoff run --only lock`` in the main
checkout passed at both levels (2 of 2 items each). The slice was not run again: its layout and
its sign-off (*Whole sign-off of the final layouts*, ``SIGNOFF PASS``) are unchanged.

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - slack
     - setup +12.4 ps at SS, hold +5.5 ps at FF, 61,152 timed ends
   * - clocks
     - port registers of ``core_clk`` within 18.9 ps of the mean at SS (limit 45.5), clock-pin slew
       35.0 ps at TT (limit 60)
   * - coverage
     - 97.5% of lines and 95.2% of branches
   * - mutants
     - 26 of 30 (bar 26) and 20 of 20 in control logic
   * - power
     - 385.3 mW on the workload run, each slice at the 77.18 mW of its own run
   * - ir
     - open, listed with a reason that begins "tool:" (below)
   * - drc
     - 258 rules on 605 of the die's 3,024 windows, no marker; 306,509 markers in 14 rules that stock
       blocks break too
   * - lvs, routing, gatesim, equiv, crossings, structure
     - pass

The mutant check::

   PASS  mutants      2 of 2 items passed, 1307 s

The ir check reads only the pins of the slices over the top's 2.0%::

   OPEN  ir           0 of 2 items passed, 1476 s
           fail drop/VDD: 2.0407 % (at most 2), 14.3 mV at u_slice0 (118.503, 358.029)
           fail drop/VSS: 3.2751 % (at most 2), 22.9 mV at u_slice3 (506.349, 119.211)

Every other pin of the run stays under 0.64% on VDD and 0.68% on VSS. The check feeds each slice's
whole current into the middle node of each of its pin straps (*Top power grid on bump bundles*), and the row
``crd_top:ir`` in ``signoff/pending`` says so. The project's own checks on this layout, run after
it:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make static-drop`` (the slices' current spread along their pins)
     - 0.81% on VDD, 0.85% on VSS, pass; ``make static-drop-bad`` fails as it must (641% on VDD)
   * - ``make clock-slew-crd_top``
     - 64.9 ps at the slow corner (limit 75), pass
   * - ``make channel-width``
     - 11.688 um between the north and south slices, pass
   * - ``make scan-flush-crd_top``
     - 16 chains flushed in 9,180 cycles, pass
   * - ``make flat-timing``, ``make ref-latency``
     - flat setup +3.9 ps at the slow corner, hold +2.9 ps at the fast corner; 7 cycles on every
       bank, pass

Flat hold is 2.9 ps, 2.6 ps less than the top's own hold in sign-off, and flat setup 3.9 ps.
Neither was repaired further.
