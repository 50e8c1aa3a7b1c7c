Two-lane slice and top at the new synthesis aim
===============================================

Both levels were run again from synthesis once synthesis counted the 5% derate and aimed at 90% of
the period (commit 83d5e32, which holds the RTL timing rework of 0eb604c), with the hold repair, scan reordering and scan port
changes of the earlier records. Each level passed the layout check at placement and at the end.

.. list-table::
   :header-rows: 1

   * - level
     - stage
     - WNS, slow (ps)
     - TNS, slow (ps)
     - hold, fast (ps)
     - cells
     - utilization
     - SLVT
   * - slice
     - synthesis
     -
     -
     -
     - 115,796
     -
     -
   * - slice
     - placed
     - -79.1
     - -268
     - +0.4
     - 123,479
     - 67%
     - 3.7%
   * - slice
     - clock tree
     - +19.4
     - 0
     - +10.0
     - 127,747
     - 68%
     - 4.6%
   * - slice
     - global route
     - +10.0
     - 0
     - +10.0
     - 128,412
     - 68%
     - 3.9%
   * - slice
     - final
     - +14.1
     - 0
     - +9.5
     - 128,412
     - 68%
     - 3.9%
   * - top
     - synthesis
     -
     -
     -
     - 46,761
     -
     -
   * - top
     - placed
     - +6.6
     - 0
     - -1.6
     - 55,402
     - 83%
     - 2.8%
   * - top
     - clock tree
     - -0.2
     - 0
     - +10.0
     - 55,200
     - 83%
     - 4.0%
   * - top
     - global route
     - -37.9
     - -40
     - +3.5
     - 59,529
     - 83%
     - 7.9%
   * - top
     - final
     - -18.9
     - -257
     - +9.7
     - 59,529
     - 83%
     - 7.9%

The slice now has 32,381 registers at synthesis, 2,738 more than before, and took 2,842 hold cells
after the clock tree and 649 at global route. Global routing left 46 tracks of overflow in the slice
and 8 at the top, and detailed routing ended with no violations at either level. The final figures
read the SPEF for each corner.

Sign-off's timing group passed the slice's slack in every mode and corner. At the top it passed
everything but the ingress inputs::

   fail setup/func/SS: -0.011449 ns (at least 0), ing_data[83] to u_ingress.edge_beat[92]$_DFF_P_/D; 21 of 30373 endpoints miss, by 0.1377 ns in all

The cause is the one that the top's layout record gives: the ingress input registers are clocked on
a long branch of the tree whose delay scales less between corners than the mean arrival does. The
top's hold repair at global route rose from about 1,000 cells to 3,070 with the new netlist.

These are the recorded runs of both levels. They include the RTL's timing rework (0eb604c): the
slice's 32,381 registers at synthesis are those of the reworked RTL.
