Top static drop at the slices' pin middles
==========================================

Sign-off's IR check of the top read 2.04% on VDD (14.3 mV at ``u_slice0``) and 3.28% on VSS
(22.9 mV at ``u_slice3``) on the bundle grid of *Top power grid on bump bundles*, against the top's 2.5%,
while every other pin stayed under 0.87%. The check puts each slice's whole current into the middle
node of each of its 84 M6 pin straps, about 2.6 mA a strap, at x 118.503 um on the west slices and
506.349 um on the east ones. From there the current runs along the 0.288 um strap (1.32 Ohm/um) to
the nearest via stacks of its rail.

Rail difference
---------------

The table compares the worst node of each rail, from the routed DEF of run ``place-repair`` and the
current file of its whole sign-off run. The stack from a pin to M9 is the same on both rails: an
M6 landing shape of 2000 x 288 nm, eight 288 x 32 nm V6 cuts under a 628 nm M7 landing shape,
eight V7 cuts, six V8 cuts and a 2 um M9 strap, about 3.1 Ohm with the kit's cut resistances.

.. list-table::
   :header-rows: 1

   * - figure
     - VDD, ``u_slice0``
     - VSS, ``u_slice3``
   * - pin middle, strap
     - x 118.503, y 355.329
     - x 506.349, y 116.511
   * - nearest stack of the rail
     - 1.23 um east, strap 119.736 (single, no bump)
     - 6.39 um east, strap 512.736 (single, no bump)
   * - next stack on the other side
     - 10.6 um west, strap 107.936 (bundle)
     - 11.6 um west, strap 494.736 (single)
   * - current along M6 to the nearest stack
     - 1.94 mA over 1.06 um, 2.7 mV
     - 1.54 mA over 6.22 um, 12.6 mV
   * - drop in the stack and the grid above it
     - 11.6 mV
     - 10.3 mV
   * - nearest bump column of the rail
     - 103.736, 14.8 um away
     - 528.736, 22.4 um away
   * - drop at the node
     - 14.3 mV (2.04%)
     - 22.9 mV (3.28%)

The grid above the stacks costs both rails about the same. VSS loses the extra 10 mV along the pin,
because the 50 um pattern happens to put a VDD strap within 1.6 um of both middle lines (119.736 and
507.936) but no VSS strap closer than 5.8 um (112.736 and 124.536 in the west, 512.736 in the east).
The west slices' VSS reads 15.75 mV for the same reason.

The project's own check, ``make static-drop``, reads 0.91% and 0.85% on the same grid, because the
router's analysis spreads a macro's current along its pins. The same script run in OpenROAD places
it at the pin middles as sign-off does, and read 2.04% and 3.28% on the place-repair grid, at the
same nodes. Grids were therefore compared with that script in OpenROAD (``DROP_GRID``, on the cells
of the routed place-repair top, each in about five minutes) before any was laid out.

Change
------

``flow/crd_top/grid.tcl`` keeps the 50 um pattern and adds a run of five 2 um M9 straps at a 4.2 um
pitch, the rails in turn, centred on each of the two middle lines. The rail whose bump column lies
farther from the line takes the centre and the straps 8.4 um either side of it: VDD in the west
(straps 110.103, 118.503 and 126.903, VSS at 114.303 and 122.703) and VSS in the east (497.949,
506.349 and 514.749, VDD at 502.149 and 510.549). Every strap of the pattern closer than 4.2 um to
one of the run is left out, five of each rail. The lines are found from the slices' pin shapes and
placement. The bump rule is unchanged and feeds the new straps that lie under a pad of their rail,
so ``signoff/crd_top_bumps.toml`` was generated again (3,150 feed points, 3,240 before).

.. list-table::
   :header-rows: 1

   * - grid (OpenROAD trial unless named)
     - VDD
     - VSS
   * - place-repair grid
     - 2.04%, 14.3 mV, ``u_slice0``
     - 3.28%, 23.0 mV, ``u_slice3``
   * - each rail 2.1 um and 6.3 um from each line
     - 2.05%, 14.3 mV, ``u_slice0``
     - 2.30%, 16.1 mV, ``u_slice3``
   * - VDD on both lines, VSS 4.2 um either side
     - 1.72%, 12.1 mV, ``u_slice0``
     - 2.46%, 17.2 mV, ``u_slice3``
   * - VDD on the west line, VSS on the east line
     - 1.72%, 12.1 mV, ``u_slice0``
     - 1.88%, 13.1 mV, ``u_slice3``
   * - as above, two VSS M8 straps to one VDD over the east slices
     - 1.79%, 12.5 mV, ``u_slice1``
     - 1.87%, 13.1 mV, ``u_slice2``
   * - run ``ir-third``, sign-off (so_1)
     - 1.72%, 12.0 mV, ``u_slice1``
     - 1.96%, 13.7 mV, ``u_slice2``

The denser VSS M8 over the east slices gained nothing and was dropped. The trial with VDD on the
west line kept three VSS straps under the west VSS bumps (122.703 to 131.103). The laid-out rule
keeps two there (122.703 and 132.936), because its VDD strap at 126.903 displaces 128.736, and the
west VSS reads 0.6 mV more than in the trial.

Results
-------

Run ``ir-third`` laid the top again from its floorplan with the flow of commit 229c8f1 and the new
grid, on the synthesized netlist and slice of run ``place-repair``. The grid differs from that run's
in those ten M9 straps alone, and the layout has the same number of supply vias. The components and
signal nets of its DEF are identical to that run's, so the new straps cost no routing. Detailed
routing ended with no violation, and global routing with the same 102 tracks of overflow as before.
The hold-trim stage measured +9.4 ps of setup at the slow corner and +1.5 ps of hold at the fast one
(+9.5 ps and +1.5 ps on run place-repair), and left the layout unchanged.

Sign-off on that layout (``--only grid,power,ir``, run so_1, 385.0 mW):

.. code-block:: text

   PASS  ir           2 of 2 items passed, 695 s
           note: nothing fails under the pending row crd_top:ir in signoff 1.6d: remove the row if its fault is mended

   drop/VDD: 1.7183 % (at most 2.5), 12 mV at u_slice1 (506.349, 358.029)
   drop/VSS: 1.9567 % (at most 2.5), 13.7 mV at u_slice2 (118.503, 119.211)

The sign-off grid check passed 7 of 7 items.

The first GDS of this run was streamed with dummy cells, because the KLayout technology file came
with the copied build folder and names the LEF files by paths relative to the old, shallower folder.
Sign-off's LVS check caught it (``gds/cells``, 273,514 cells not at their place in the GDS). The
GDS was streamed again with a technology file written for the new folder, and standard cells then
stand at their DEF places. The DRC check on that GDS (``--only drc -j 4``, run so_drc) had not ended
when this record was written, and LVS was not run again on it.

Sign-off's static drop of the top on the three grids tried so far:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
     - run
   * - one 1.6 um M9 strap and one M8 strap of each rail every 50 um
     - 7.03%
     - 7.09%
     - whole run outline-i
   * - M9 bundles under the bumps, M8 over the slices
     - 2.04%, 14.3 mV
     - 3.28%, 22.9 mV
     - so_top_ir3, whole run place-repair
   * - as above, with runs of five M9 straps over the middle lines
     - 1.72%, 12.0 mV
     - 1.96%, 13.7 mV
     - so_1, run ir-third

The row ``crd_top:ir`` is removed from ``signoff/pending``. On the same layout ``make static-drop``
reads 0.91% on VDD (6.4 mV at a leaf clock buffer in the centre column) and 0.85% on VSS (5.9 mV),
as before, and ``make static-drop-bad`` still fails (637% on VDD). ``make bumps-check`` passes on
the new feed points.

Not checked here: DRC and LVS on the final GDS (above), the rest of sign-off on this layout, and
electromigration in the new stacks (ASAP7 states no current limit).
