Slice placement under a data slew limit
=======================================

The slice of run ``outline-g`` places at -67.1 ps (TNS -353 ps) at the slow corner, against the
placement target of about -45 ps. Its worst path runs from the lane 1 symbol buffer's count to
``u_rebuilder.mq[0]``, and three weak drivers on it carry most of the delay::

   4   11.0  175.4  129.7  209.9 ^ _140547_/Y (AND4x1_ASAP7_75t_R)
   1    8.0  107.4  115.6  325.5 ^ _172120_/Y (AO221x1_ASAP7_75t_L)
   1   13.7  216.2  155.7  876.0 ^ _193726_/Y (AO22x1_ASAP7_75t_R)

Placement repairs only slew, capacitance and fanout against the library's limits, and timing repair
comes after the clock tree, so a 216 ps slew stands at placement. The routed slice meets timing
(+14.7 ps in the flow, +17.4 ps in sign-off).

Trial
-----

The slice was placed again from the same netlist and floorplan scripts, in a scratch checkout and
build folder, with a limit on every data slew added to the slice's functional constraints. Nothing
of it was committed.

.. list-table::
   :header-rows: 1

   * - data slew limit
     - placed WNS
     - placed TNS
     - cell area at placement
   * - none (run outline-g)
     - -67.1 ps
     - -353 ps
     - 30,884 um2 (62%)
   * - 120 ps
     - -47.6 ps
     - -203 ps
     - 32,352 um2 (65%)
   * - 100 ps
     - -32.8 ps
     - -96 ps
     - 32,930 um2 (66%)

At 120 ps the worst path moves to the unpacker's state register.

Decision
--------

Either limit reaches the placement target, but only with 4.8% or 6.6% more cell area at placement.
The slice outline was fixed at RTL freeze for 63% utilization after routing, within one point, which
the project's utilization check holds (62.86% now). Cells added at placement stay through routing,
so the routed slice would come to about 65% or more and fail that check. The limit is therefore not
adopted, the outline stays, and the placed figure stays open in the README. A slice rebuilt with
the limit would also need its whole sign-off and the top's again, which was not run.

A setup repair at placement, which changes only the failing paths, later reached the target with
less cell area, and the slice uses it (*Slice setup repair at placement*).
