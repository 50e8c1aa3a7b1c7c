Whole sign-off after the slice's placement repair
=================================================

Both levels of run ``place-repair`` (*Slice setup repair at placement*, flow of commit 2dba386) were
run whole from the main checkout's build folder, one level at a time, the slice first, with nothing
but the project's own checks beside them. Neither run used ``--record``; the record check compares
each run's figures with ``runs/signoff.csv`` within 2%.

Slice
-----

``signoff run signoff/crd_slice.toml`` took 46 minutes and gave::

   SIGNOFF PASS crd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - slack
     - setup +30.4 ps (func, SS, lane 0's multiply stage, ``p4_x[24]`` to ``p5_product_high[19]``),
       hold +6.3 ps (FF, ``scan_in[10]`` to its first flip-flop); was +17.4 and +6.2 ps
   * - clocks
     - port registers within 18.7 ps of the mean at SS (limit 45.5), clock-pin slew 38.9 ps at TT
       (limit 60)
   * - ir
     - 0.36% on VDD and 0.37% on VSS (limit 1.0%), at 77.18 mW on the workload run
   * - coverage
     - 96.2% of lines and 93.8% of branches
   * - mutants
     - 26 of 30 and 20 of 20 in control logic, the same four survivors as before
       (*Frogfish-CRD verification coverage*)
   * - drc
     - 258 rules on 106 of the die's 529 windows; 74,395 markers in 13 rules that stock blocks break
       too, which the deck does not judge
   * - rtl
     - 72 of 99,217 compare points rest on 20,000 random cycles (lane multiply products), the rest
       proved
   * - record
     - every figure within 2% of ``runs/signoff.csv``

Top
---

``signoff run signoff/crd_top.toml`` ran next, alone on the machine, took 55 minutes and gave::

   SIGNOFF OPEN crd_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - slack
     - setup +9.2 ps (SS, ``ing_data[58]`` to ``u_ingress.edge_beat[67]``), hold +6.3 ps (FF,
       ``ing_data[10]`` to ``u_ingress.edge_beat[19]``); was +12.4 and +5.5 ps
   * - clocks
     - port registers of ``core_clk`` within 20.7 ps of the mean at SS (limit 45.5), clock-pin slew
       31.6 ps at TT (limit 60)
   * - coverage
     - 97.5% of lines and 95.2% of branches
   * - mutants
     - 26 of 30 and 20 of 20 in control logic, the same four survivors as before
   * - power
     - 385.0 mW on the workload run, each slice at the 77.18 mW of its own run
   * - drc
     - 258 rules on 605 of the die's 3,024 windows, no marker in a judged rule
   * - rtl
     - 41 of 43,797 compare points rest on 20,000 random cycles (the ingress CRC terms), the rest
       proved
   * - record
     - every figure within 2% of ``runs/signoff.csv``

The ir check is open, as listed in ``signoff/pending`` (row ``crd_top:ir``). It read the same
figures as on the previous layout, at the same nodes, the middles of the slices' M6 pin straps,
while every other pin reads at most 0.87% on VDD and 0.74% on VSS (0.64% and 0.68% before), the
highest at a leaf clock buffer on each rail::

   OPEN  ir           0 of 2 items passed, 1324 s
           fail drop/VDD: 2.0406 % (at most 2), 14.3 mV at u_slice0 (118.503, 358.029) [open: tool: ...]
           fail drop/VSS: 3.275 % (at most 2), 22.9 mV at u_slice3 (506.349, 119.211) [open: tool: ...]

Project checks on the final layouts
-----------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make utilization``
     - 62.72% (62.0% to 64.0%), pass
   * - ``make channel-width``
     - two plain channels of at most 12 um, pass
   * - ``make clock-slew-crd_slice``, ``make clock-slew-crd_top``
     - 59.6 ps and 64.6 ps at the slow corner (limit 75), pass
   * - ``make scan-flush-crd_slice``, ``make scan-flush-crd_top``
     - 16 chains flushed in 2,280 and 9,180 cycles, pass
   * - ``make xcheck-crd_slice``, ``make xcheck-crd_top``
     - no control output unknown or active after reset, pass
   * - ``make equiv-crd_slice``, ``make equiv-crd_top``
     - both routed netlists equivalent to the RTL, pass
   * - ``make static-drop``
     - 0.91% on VDD (at a leaf clock buffer at x 385.4 um, in the centre column), 0.85% on VSS, pass;
       ``make static-drop-bad`` fails as it must (640% on VDD)
   * - ``make bumps-check``
     - the committed bump points equal those generated from the routed top, pass
   * - ``scripts/vt_share.py``
     - 3.5% SLVT (slice) and 3.8% (top), pass
   * - ``make flat-timing``, ``make ref-latency``
     - 92 reference read stages met at both corners, 7 cycles on every bank, pass; flat setup
       -2.7 ps and hold +6.1 ps in the functional mode

Flat timing reads -2.7 ps of setup on the same port path that sign-off reads at +9.2 ps and the flow
at +9.5 ps, ``ing_data[58]`` through four hold buffers to ``u_ingress.edge_beat[67]``. The cells,
wires and capture clock of that path are the same in both readings. The difference is the port
budget's reference: the constraints count input delays from the mean clock arrival over the
registers that the session sees. In the top's own timing those are the top's registers, whose mean is
536.8 ps at the slow corner; in flat timing the slices' 130,000 registers join them and the mean is
549.0 ps, 12.2 ps later. Sign-off times the top with the slices as timing views, so its mean counts
the top's registers only. No check judges the flat reading of port paths; the README lists it. The
hold-trim stage acts only on an input path that misses setup in the flow, and left the layout
unchanged.

Top bench after the exact credit check
--------------------------------------

Commit c04b8d5 changed the top bench and its ``top_corrupt`` case after the whole run above, and no
layout. On the same layouts ``signoff run signoff/crd_top.toml --only design,bench,gatesim,coverage``
passed all four (bench 16 of 16 items, gate-level simulation 24 of 24, coverage 97.5% of lines and
95.2% of branches), and ``--only design,bench,mutants`` caught 26 of 30 and 20 of 20 in control logic,
with the same four survivors (*Frogfish-CRD verification coverage*). The other checks were not run again. The
change touches only the bench and the ``top_corrupt`` case, and the workload case, whose activity the
power check reads, is unchanged.
