Whole sign-off of the final layouts
===================================

Both levels were run whole on the layouts of runs ``outline-g`` (slice) and ``outline-i`` (top, with
the hold-trim ECO stage), from the checkout's build folder, one level at a time and with ``--record``,
which wrote ``runs/signoff.csv``.

Slice
-----

``signoff run signoff/crd_slice.toml --record`` took 53 minutes, 15 of them beside the CI run of
*CI on the final outline*, and gave the verdict::

   SIGNOFF PASS crd_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - slack
     - setup +17.4 ps (func, SS, ``u_rebuilder.low_stage_word[23]``), hold +6.2 ps (func, FF, a scan
       input to its first flip-flop)
   * - clocks
     - port registers within 16 ps of the mean, clock-pin slew 41.8 ps at TT (limit 60)
   * - ir
     - 0.36% on VDD and 0.37% on VSS (limit 1.0%), at 77.2 mW on the workload run
   * - coverage
     - 96.2% of lines and 93.8% of branches
   * - mutants
     - 26 of 30 and 20 of 20 in control logic
   * - drc
     - 258 rules on 106 of the die's 529 windows; 74,830 markers in 13 rules that stock blocks break too
   * - rtl
     - 71 of 99,217 compare points rest on 20,000 random cycles (lane multiply products), the rest proved

A note of each check says what it left out: the SRAMs have typical views only, so paths through them
and their power are estimates, and the DRC deck ran on a sample of windows.

Top
---

The first whole run of the top (outline-g with the ECO) failed structure, crossings, equiv and
slack, and a second (outline-h) failed structure, crossings and slack; *Slice outline at 63%, synthesis aim and supply grid* gives
each finding and its fix. A third run, on outline-i, was stopped by the machine's memory after
seven minutes while a CI run went on beside it. The fourth run, ``signoff run signoff/crd_top.toml
--record`` on outline-i, ran alone. It passed lock, size, placement, structure, design, grid, bench,
crossings, macros, coverage, equiv, parasitics, electrical, slack, corners, gatesim, exceptions,
constrained, clocks, sdc, power, rtl, lvs, routing, levels and goals, and ended ``SIGNOFF FAIL crd_top
(not signed off): 26 passed; failed: ir, drc; open: mutants`` after 53 minutes. Its mutant check stayed open as listed::

   OPEN  mutants      1 of 2 items passed, 1281 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

Its ir check could not start, because the committed bump feed points lay beside the M9 straps::

   ERROR ir           0 of 2 items passed, 994 s
           error drop/VDD: power.sources: ['M9', 29.5, 21.5] lies on no wire of VDD

The generator now places the points on the routed straps. ``--only power,ir`` on the same layout
then measured the drop, which misses the top's share of 2.0% by far and is listed as pending::

   FAIL  ir           0 of 2 items passed, 744 s
           fail drop/VDD: 7.0281 % (at most 2), 49.2 mV at u_refwin.g_bank[4].u_bank.u_ram.u_ram (365.735, 47.04)
           fail drop/VSS: 7.091 % (at most 2), 49.6 mV at u_slice3 (506.349, 119.211)

The top draws 384.6 mW. Its grid feeds each slice's M6 pins only through via stacks where the M9
straps cross them, and the centre column's M9 straps start 40.5 um above the core edge, so the
southern bumps there reach nothing. A denser M8 and M9 grid, with M8 joined to the slices too, is
the next change; it has not been tried.

On the same layout, slack and clocks alone (``--only slack,clocks``) gave setup +17.2 ps and hold
+7.0 ps over both modes and three corners, with core-clock port registers within 13.2 ps of the mean at every
corner (limit 45 ps) and clock-pin slew of 38.9 ps at TT (limit 60 ps).

The DRC deck, on 605 of the die's 3,024 windows, found the maximum widths of M6 and M7 broken at the
via stacks of the top's grid, which is listed as pending::

   fail rule/M6.W.2: 147 of 'Max. vertical width of M6 : 640nm' at (329.03, 241.29) in crd_top, ...
   fail rule/M7.W.2: 229 of 'Max. horizontal width of M7 : 640nm' at (203.74, 247.33) in crd_top, ...

Project checks on the final layouts
-----------------------------------

On outline-g (slice) and outline-i (top) every project check passed: the slice's utilization at
62.86%, channel widths of 11.736 um, clock-tree slew at the slow corner of 61.4 ps (slice) and 57.0 ps
(top) against 75 ps, the scan flush of all 16 chains at each level, the layout checks, the SLVT share
(2.6% and 2.5%), the equivalence proofs of both routed netlists, and flat timing of both levels
(setup +8.0 ps at the slow corner and hold +7.7 ps at the fast one in the functional mode, all 92
reference read stages met, reference latency 7 cycles on every bank).
