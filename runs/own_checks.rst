Own layout checks
=================

Three checks read the final layouts for rules of the specification that sign-off does not hold: the
slice utilization, the width of the plain channels between slices at the top, and the slew on the
clock trees. Each prints its figures and ends with a line ``NAME: PASS`` or ``NAME: FAIL ...``, and
exits with 1 on a fail. A missing database, SDC or session log, a session that stops early, an
unparsed line or a layout with nothing to measure is a fail.

.. list-table::
   :header-rows: 1

   * - check
     - script
     - session
     - limit
   * - slice utilization
     - ``scripts/utilization.tcl``
     - one router session on a database (``LAYOUT_DB``)
     - 63% within one point (``UTILIZATION_TARGET``, ``UTILIZATION_TOLERANCE``)
   * - channel width
     - ``scripts/channel_width.tcl``
     - one router session on the top's database (``LAYOUT_DB``)
     - 12 um (``CHANNEL_LIMIT``)
   * - clock slew
     - ``scripts/clock_slew.tcl`` and ``scripts/clock_slew.py``
     - one flow ``run`` session for each corner and mode, then the summary
     - ``set_max_transition -clock_path`` of each mode's SDC

The layouts are the committed design at the 218.592 um slice (``build/crd_slice``, ``build/crd_top``)
and a build of the same flow at the 227.52 um slice with the unpacker change, placed and routed at
both levels, which is called the wider slice below.

Slice utilization
-----------------

Utilization is (standard cells and taps + macros) / core area (Frogfish-CRD specification, section
Floorplan). The check counts the area of every instance from its master. Standard cells are all cells
that are not macros, taps, fill or decaps, so scan flip-flops, clock buffers, clock gates and the
buffers of timing and hold repair are counted. Taps are ``TAPCELL`` cells, and macros are the eight
SRAMs. Fill (``FILLER`` cells, LEF class ``CORE SPACER``) and ``DECAP`` cells are left out. The core
area is the database's core box, which is bounded by whole rows: 214.272 x 214.110 um on the
218.592 um die, 0.08% smaller than the square core of the floorplan. Any unplaced instance fails.

.. list-table::
   :header-rows: 1

   * - layout
     - die (um)
     - cells (um2)
     - taps (um2)
     - macros (um2)
     - utilization
     - verdict
   * - slice, placed
     - 218.592
     - 20,718.3
     - 149.8
     - 9,898.4
     - 67.06%
     - FAIL
   * - slice, final
     - 218.592
     - 21,331.1
     - 149.8
     - 9,898.4
     - 68.40%
     - FAIL
   * - wider slice, placed
     - 227.520
     - 20,376.7
     - 157.7
     - 9,898.4
     - 61.14%
     - FAIL
   * - wider slice, final
     - 227.520
     - 20,996.4
     - 157.7
     - 9,898.4
     - 62.39%
     - PASS

The clock tree, hold repair and post-placement repair add about 615 um2 of cells (1.2 to 1.3 points)
between placement and the final layout at both sizes, so the wider slice is below the window when
placed and passes only when routed. It passes by 0.39 points, which is 194 um2 of cells. A netlist
that shrinks by that much, or a placed database taken as the final figure, fails the check.

The committed slice, final layout::

   cells        128412     21331.1 um2  counted
   taps           5138       149.8 um2  counted
   macros            8      9898.4 um2  counted
   fill         134240     12742.0 um2  left out
   decaps            0         0.0 um2  left out
   utilization 68.40% (limits 62.0% to 64.0%)
   utilization: FAIL 68.40% outside 62.0% to 64.0%

Channel width at the top
------------------------

Plain channels between slices are at most 12 um wide (Frogfish-CRD specification, section
Floorplan). The check takes every pair of ``crd_slice`` instances. A pair faces across a gap where
their extents overlap along one axis and are apart along the other. The strip between the facing
edges must hold no other macro, or the gap is a macro channel and is not measured. The gap is measured
between the instances' placed boxes.

.. list-table::
   :header-rows: 1

   * - pair
     - committed top
     - top of the wider slice
   * - ``u_slice0`` and ``u_slice2`` (west)
     - 11.784 um over 218.592 um, ok
     - 11.736 um over 227.520 um, ok
   * - ``u_slice1`` and ``u_slice3`` (east)
     - 11.784 um over 218.592 um, ok
     - 11.736 um over 227.520 um, ok
   * - ``u_slice0`` and ``u_slice1``
     - 159.948 um, bank 2 between, not measured
     - 159.876 um, bank 2 between, not measured
   * - ``u_slice2`` and ``u_slice3``
     - 159.948 um, bank 0 between, not measured
     - 159.876 um, bank 0 between, not measured
   * - diagonal pairs
     - not facing
     - not facing

Both channels are narrower than the 12 um of the plan (by 0.216 um, and 0.264 um at the wider slice),
because the slices stand in the core as bounded by whole rows, which lies up to 0.09 um inside the
4.5 um margin, and their horizontal edges are snapped to the M4 tracks. The check does not measure the 10 um
channels between the slices and the banks, which the layout check holds.

Clock slew
----------

The slew is measured at every pin of every clock net that the timer finds from the clocks of the SDC:
the clock ports, the inputs and outputs of clock buffers and inverters, clock gates, lockup latches,
register clock pins and the macros' clock pins. The enables of the clock gates are not clock pins and
are left out. Each corner is a session of its own with the flow's libraries for that corner
(``CORNERS=slow``, ``typ`` or ``fast``), the final database, the mode's SDC from ``constraints/``
read as sign-off reads it (tree built, test controls held), and ``6_final.spef``, which serves every
corner because the kit has one set of RC rules. The slew of a pin is the worse of rise and fall at
late timing.

The limit is read back from the constraints as the timer holds them (``write_sdc``), so a limit that
the SDC sets through a variable is found too. Where the SDC sets several, the lowest is applied to
every clock. A session whose SDC sets none fails with ``the SDC sets no clock path limit``.

Results
~~~~~~~

The two modes give the same slew at every pin in every corner, because both modes build the same
clock network. Worst slew in ps, with the number of pins in each class:

.. list-table::
   :header-rows: 1

   * - level
     - corner
     - port
     - buffers
     - clock gates
     - lockup latches
     - registers
     - macros
   * - ``crd_slice``
     - slow
     - 46.7 (1)
     - 82.6 (2,686)
     - 70.4 (234)
     - none
     - 39.1 (32,381)
     - 29.1 (10)
   * - ``crd_slice``
     - typ
     - 31.8
     - 74.5
     - 59.2
     - none
     - 28.7
     - 20.8
   * - ``crd_slice``
     - fast
     - 23.4
     - 73.2
     - 55.3
     - none
     - 24.6
     - 16.7
   * - ``crd_top``
     - slow
     - 41.5 (2)
     - 59.8 (1,130)
     - none
     - 27.1 (66)
     - 39.6 (13,247)
     - 29.8 (12)
   * - ``crd_top``
     - typ
     - 28.2
     - 52.2
     - none
     - 19.3
     - 28.8
     - 21.7
   * - ``crd_top``
     - fast
     - 21.3
     - 49.7
     - none
     - 15.3
     - 24.2
     - 17.7
   * - wider slice
     - slow
     - 43.2 (1)
     - 69.8 (2,882)
     - 54.2 (234)
     - none
     - 39.8 (32,381)
     - 29.2 (10)
   * - top of the wider slice
     - slow
     - 41.1 (2)
     - 60.7 (1,152)
     - none
     - 28.6 (66)
     - 40.0 (13,247)
     - 29.4 (12)

Distribution at the slow corner (pins in each 10 ps bin):

.. list-table::
   :header-rows: 1

   * - level
     - 10-20
     - 20-30
     - 30-40
     - 40-50
     - 50-60
     - 60-70
     - 70-80
     - 80-90
   * - ``crd_slice``
     - 207
     - 3,237
     - 31,009
     - 383
     - 449
     - 19
     - 5
     - 3
   * - ``crd_top``
     - 64
     - 222
     - 13,655
     - 404
     - 112
     - 0
     - 0
     - 0
   * - wider slice
     - 201
     - 5,073
     - 30,000
     - 117
     - 83
     - 34
     - 0
     - 0

The median is 35 ps at slow, 25 ps at typical and 20 ps at fast on both levels. The tail of the slice
comes from the clock gates of lane 1 (the symbol-map gates ``u_map_gate`` and the row gate
``u_row_gate``). The net from the tree to eight of the symbol-map gates (``clknet_leaf_2_core_clk``,
170 um of wire) gives 70.4 ps at their ``CLK`` pins. Below each gate one ``BUFx12`` drives 15 to 17
leaf buffers over about 150 um of wire, and below the gate of series 12 this root net
(``clknet_0__034158_``) gives 82.6 ps. These nets are dominated by wire resistance, so the fast corner
gains little on them (73.2 ps). Apart from the root nets below these gates and that one leaf net, no
clock pin of the slice exceeds 58.3 ps at slow.

Sign-off's clock-pin slew at typical counts the register clock pins alone. An earlier sign-off run of
the slice gave 27.9 ps over 32,381 pins against its 60 ps. This check gives 28.7 ps on the same pins
from the flow's parasitics, where sign-off extracts its own. The clock gates (59.2 ps) and the buffers
(74.5 ps) at typical are outside sign-off's figure.

Proposed limit
~~~~~~~~~~~~~~

The proposed clock path limit is 70 ps, which binds at the slow corner, added to the clocks of both
modes at both levels::

   # clock tree
   set_max_transition 70 -clock_path [all_clocks]

On wire-dominated clock nets the typical slew is 0.82 to 0.90 of the slow slew, so 70 ps at slow
keeps the clock gates' pins near sign-off's 60 ps at typical. The top meets it with 10 ps to spare.
The committed slice misses it on two nets (8 pins, worst 82.6 ps), and the wider slice meets it
with 0.2 ps to spare on the root net below the gate of series 5 (``clknet_0__034151_``, 69.8 ps).
Every other clock net of both slices stays at or below 58.3 ps, so a tree that splits the root net
below each of lane 1's gates, and the net that feeds them, meets the limit with some 12 ps to spare. This
has not been tried in the flow. Sign-off also reads the SDC's slew limits, so with this line the
committed slice is expected to fail sign-off's electrical check as well until its tree is rebuilt.

With the line added to a copy of the slice's functional SDC, the timer's own ``report_check_types
-max_slew -violators`` at the slow corner lists the same eight pins as this check.

Runs that fail
--------------

Each check was run on bad inputs, and each of these runs failed.

.. list-table::
   :header-rows: 1

   * - check
     - input
     - last line
   * - utilization
     - committed slice, 6_final
     - ``utilization: FAIL 68.40% outside 62.0% to 64.0%``
   * - utilization
     - wider slice, 3_place
     - ``utilization: FAIL 61.14% outside 62.0% to 64.0%``
   * - utilization
     - a database that does not exist
     - ``utilization: FAIL no database build/checks/none.odb``
   * - channel width
     - committed top, ``CHANNEL_LIMIT=11.5``
     - ``channel width: FAIL u_slice0 u_slice2 11.784 um, u_slice1 u_slice3 11.784 um over 11.5 um``
   * - channel width
     - copy of the committed top with ``u_slice0`` raised by 1 um
     - ``channel width: FAIL u_slice0 u_slice2 12.784 um over 12.0 um``
   * - channel width
     - the slice's database, which holds no slices
     - ``channel width: FAIL no plain channel between slices found``
   * - clock slew
     - committed SDCs, both levels
     - ``clock slew crd_slice: FAIL (6)``, each session ``the SDC sets no clock path limit``
   * - clock slew
     - SDCs with the 70 ps line, committed slice
     - ``clock slew crd_slice: FAIL (6)``, ``slow func: 8 pins on 2 nets over 70.0 ps, worst 82.6``
   * - clock slew
     - SDCs with a 55 ps line, committed top
     - ``clock slew crd_top: FAIL (2)``, ``slow func: 18 pins on 3 nets over 55.0 ps, worst 59.8``
   * - clock slew
     - a session given an SDC that does not exist
     - ``clock slew crd_top: FAIL (1)``, ``slow func: session did not finish``
   * - clock slew
     - a session log with one pin line spoiled
     - ``clock slew crd_top: FAIL (2)``, ``unparsed line`` and ``14456 pins read, 14457 reported``

The passing runs are the wider slice's final utilization (62.39%), the channels of both tops, and
the clock slew of both tops with the 70 ps line.

Commands
--------

The utilization and channel checks run in the router's batch session that the make include names
``LAYOUT_SHELL``, with the database in ``LAYOUT_DB``::

   LAYOUT_DB=build/crd_slice/results/asap7/crd_slice/base/6_final.odb $LAYOUT_SHELL scripts/utilization.tcl
   LAYOUT_DB=build/crd_top/results/asap7/crd_top/base/6_final.odb $LAYOUT_SHELL scripts/channel_width.tcl
   CHANNEL_LIMIT=11.5 LAYOUT_DB=build/crd_top/results/asap7/crd_top/base/6_final.odb $LAYOUT_SHELL scripts/channel_width.tcl

The clock slew sessions run through the flow's ``run`` target, as ``make check-LEVEL`` calls it, once
for each corner and mode, with ``CORNERS`` set to the corner, ``CLOCK_SLEW_MODE`` to the mode,
``CLOCK_SLEW_SDC`` to the mode's SDC, ``LOG_DIR`` to the folder of the logs and ``RUN_LOG_NAME_STEM``
to ``CORNER_MODE``. The summary then reads the six logs::

   python3 scripts/clock_slew.py crd_slice build/checks/clock_slew/crd_slice

The folder must be emptied before the sessions, because the summary would otherwise read an earlier
session's log in place of one that did not run. A slice session takes about 7 s and a top session
about 6 s on four threads.

Not checked
-----------

* The clock slew at the top is measured at the slices' clock pins from their timing views, and the
  slices' own trees are measured on the slice alone.
* Crosstalk is not part of the slew.
* The top's utilization has no rule in the specification and is not held.
* The wider slice and its top are not the committed design. Their figures show where the new outline
  stands, and the committed layouts are to be measured again once it is committed. The wider slice
  was routed twice during these runs, and both final layouts gave the same utilization and clock
  slew.

Bump feed points
----------------

``make bumps-check`` writes the top's bump feed points again from the core of its flow settings and
compares them with ``signoff/crd_top_bumps.toml``. The committed list was found stale, with points up
to 754.5 um across a 606 um die, and was generated again with the new outline. With one line of the
committed list deleted, the check failed::

   build/crd_top_bumps.toml signoff/crd_top_bumps.toml differ: byte 149, line 5
   make: *** [Makefile:207: bumps-check] Error 1
