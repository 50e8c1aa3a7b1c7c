Release RTL, slice and top
==========================

The first released RTL (sources 5eefb8ed47a6, taken from ``rtl/`` as one copy so that later edits did
not move the runs) was synthesized at full size and laid out in ``build/crd_slice`` and
``build/crd_top``. The top was placed on the slice's views written from its placed database
(``ABSTRACT_SOURCE=3_place``). Every layout stage ran on four threads.

Synthesis
---------

``crd_slice`` at ``LANES = 6`` has 139,322 cells and 35,551 registers (49,622 um2 with the macros), in
14 s and 1.0 GB. No ``LANES`` value reaches the plan's 69,000 cells:

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - registers
     - area with macros (um2)
   * - 2
     - 111,276
     - 29,664
     - 26,318
   * - 3
     - 117,499
     - 31,121
     - 32,139
   * - 4
     - 125,086
     - 32,649
     - 37,966
   * - 5
     - 130,689
     - 34,024
     - 43,706
   * - 6
     - 139,322
     - 35,551
     - 49,622
   * - 7
     - 147,113
     - 37,262
     - 55,584

A lane costs about 7,200 cells, and the rest of the slice about 97,000, so ``LANES = 2`` comes nearest
and is still 61% over. The die was sized from the ``LANES = 6`` netlist to 293.28 um (see the slice
budgets document), and the top to 762.56 x 607.56 um. ``crd_top`` has 46,364 cells of its own.

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - stage
     - WNS, slow (ps)
     - TNS, slow (ps)
     - hold, fast (ps)
     - utilization
     - SLVT
   * - slice
     - placement (ideal clocks)
     - -228.0
     - -161,255
     - 0.9
     - 65.2%
     - 9.5%
   * - slice
     - global route
     - -61.2
     - -1,438
     - 23.2
     - 70.0%
     - 14.4%
   * - top
     - placement (ideal clocks)
     - -143.1
     - -49,709
     - 14.2
     - 83.3%
     - 7.1%

The layout check passed on both placed levels. Global routing of the slice left 1,252 tracks of
overflow against the adjusted capacity, all within free tracks; its tightest place was the west pin
channel between the two western table columns (112%, 3% of the die over 100%). The top left 12.

Worst paths
-----------

Slice, placed: the lane's compare stage, ``p2_target`` to ``p3_end`` and ``p3_start`` of lanes 1 and 2
(-228 ps). The path is 21 cells deep, with a 33-load inverter after the launching register: the 64-way
compare of the state against the cumulative frequencies and the selection of start and end stand in one
cycle. The slot map updates of the series (``slot_values``, -189 ps), ``u_rebuilder.read_position``
(-174 ps) and the table address (-162 ps) follow. The cause is logic depth in the RTL, not wire.

Slice, global route: lane 0 ``p2_row`` to ``p3_start`` (-61 ps), of which 59 ps is clock skew (launch
399.7 ps, capture 340.3 ps), and the table SRAMs' write data from the unpacker (-59 ps), which carries
the SRAM's 10% derate.

Top, placed: the scan hop from ``u_slice1/scan_out`` to ``u_slice2/scan_in`` across the die (-143 ps)
and the ingress credit outputs ``ing_credit_stream`` (-125 ps against 590 ps), whose registers sit in
the centre column, 250 um of channel away from their west-edge pins. The first top placement also
timed the scan ports at 909 ps (-420 ps on ``scan_en`` into the slices); the flow's variant of the
top's constraints now drops their setup, and the top was placed again.

The top's global-route figures are not usable: its timing came from slice views without a clock tree,
and the reset and scan ports' input delays, referenced to a register's clock arrival, meet
``set_max_delay -ignore_clock_latency`` on the crossing paths (-5,027 ps on ``scan_mode`` into the
ring node), which needs to be looked at before sign-off.

Failures and what is not done
-----------------------------

Detailed routing of the slice ended with 437 markers (232 metal spacing, 95 end-of-line, 56
end-of-line keep-out, 45 corner spacing, 8 cut spacing, one short), all on M4 and M5 at the pin edge
of lane 4's FIFO (x 133.7 um, y 150 to 190 um), between the routed pin stubs and the FIFO's own M4
supply rails. The final report then stopped in extraction (RCX-0577, two nets touching), so the slice
has no GDS, no final timing and no views from ``6_final``. The pre-release layout at 288 um routed with
no markers. A second run with the FIFO row 8.64 um lower left 447 markers at the same FIFO, so the
table above it is not the cause; the row was put back, and the cause at this FIFO site (the first of
the row, at x 125.388 um) is not found. The second run's layout is the one now in ``build/crd_slice``.

Not run: the clock tree and routing of the top on final slice views, the top's GDS, sign-off of
either level (only ``--early`` on synthesized netlists), the equivalence check, lockup latches at the
scan hops between levels.
