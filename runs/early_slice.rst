Pre-release slice, RTL to GDS
=============================

The flow was taken through every stage of ``crd_slice`` on two pre-release versions of the slice RTL,
before the first release was due, with the die widened to 288 um because the RTL came to about twice
the planned cell count (137,806 cells and 32,864 registers at synthesis). Placement met the halo,
pin, orientation and scan targets of the layout check at every stage.

.. list-table::
   :header-rows: 1

   * - RTL
     - stage
     - WNS, slow (ps)
     - TNS, slow (ps)
     - hold, fast (ps)
     - utilization
   * - a
     - placement (ideal clocks)
     - -510.9
     - -814,214
     - 5.5
     - 67%
   * - a
     - global route
     - -270.0
     - -408,027
     - 0.0
     - 69%
   * - b
     - final (extracted)
     - 31.8
     - 0
     - -23.5
     - 69.4%

On version a the worst paths ran from the lane's issue stage (``p2_series``) to the table SRAMs'
address pins, through some 40 levels of logic: the RTL had not yet split the issue stage. Version b
met setup after routing. Version b took 7 minutes 17 seconds from RTL to GDS on four threads, with a
peak of 3.4 GB in detailed routing, which left no violations.

Hold missed by up to 23.5 ps after extraction, on scan inputs (``SI``) and on the table SRAMs' write
data, although the repair after the clock tree had closed it with a 10 ps margin on placement
estimates. ``HOLD_SLACK_MARGIN`` was raised to 25 ps for the release runs.

Global routing left 2,382 tracks of overflow against the adjusted capacity, all within free tracks;
the tightest place was the pin channel between the two eastern table columns of the north rows
(109%).

The layout check first failed the scan enable on 64 flip-flops: repair had built the ``scan_en`` tree
partly of ``CKINVDCx20`` cells, which the check did not yet pass through. The check was corrected, and
passed on the final layout.

Not checked on these versions: sign-off, the slice's timing views, and the top.
