Frogfish-CRD slice budgets
==========================

The slice ``crd_slice`` is hardened once and placed four times in ``crd_top``, so every path through a
slice port is split between the two levels. The slice is timed alone against port delays, and the top
is timed against the slice's timing views. This document derives the floorplan sizes that the split
rests on and the port budgets that follow from them.

Floorplan
---------

Both levels use the slow corner and a period of 909 ps. The slice holds its eight SRAM macros, and the
top holds its eight banks and the four slices.

.. list-table::
   :header-rows: 1

   * - macro
     - size (um)
     - count
     - area (um2)
   * - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 6
     - 9,337
   * - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 2
     - 562
   * - ``fakeram7_256x256``
     - 33.25 x 84
     - 8
     - 22,344

The slice's core is sized for 63% utilization, counting standard cells, taps and macros over the core
area. The plan of 69,000 cells at six lanes gives a die of about 252 um. The slice RTL at ``LANES = 2``
synthesizes to 111,405 cells, of which 29,643 are registers, and holds six table SRAMs and two FIFOs:

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
   * - standard cells at synthesis
     - 16,706
   * - scan flip-flops in place of plain ones (29,643 x 0.073)
     - 2,164
   * - taps
     - 193
   * - 6 x ``fakeram7_64x256`` and 2 x ``fakeregfile_128x64``
     - 9,898
   * - total
     - 28,961
   * - core at 63%
     - 45,970

The first outline was sized from that netlist. The die was set at 218.592 um square (4,554 M4
pitches of 0.048 um), with a core margin of 2.16 um (eight rows), which gave a core of 214.272 um and
63.1% at synthesis. After routing, that layout came to 31,379 um2 of cells, taps and macros, which is
68% of that core: scan, the clock tree and timing repair added about 8% to the standard cells.

The outline was therefore sized again from the routed area. At 63%, 31,379 um2 needs a core of
49,808 um2, and a die of 227.52 um square (4,740 M4 pitches) was tried. With synthesis aiming at 85% of
the period and the clock-path slew limit in the constraints, that layout routed to 30,946 um2, 62.2%
of its core, and a die of 225.936 um then gave 63.1%. Synthesis was then kept off the kit's full adder
cell, on whose chains the lane multiply had placed at -70 ps, and the slice routed to 31,507 um2, 64.2%. The
die is now 227.952 um square (4,749 M4 pitches), which with the same margin gives a core of
223.632 um and 63.0% for that area. The die side is a whole number of M4 pitches, so that a copy
mirrored upside down keeps its M4 pins on the top's tracks. Every table is mirrored so that its pins
face east. One lane's three tables stand on the west edge, one above the other, and take
3 x 49.68 um of the core's height. The other lane's three stand side by side along the north edge,
20 um above the west stack, each with a pin channel of (223.632 - 3 x 33.25) / 3 = 41.3 um in front
of it. Each FIFO stands halfway between its lane's tables and the block input pins, with its pins
facing east.

Clock gating (release 1.1) removed the feedback multiplexers of the gated registers, and the slice's
standard cells at synthesis fell from 17,844 to 16,813 um2. The outline was derived again at 63%
(Frogfish-CRD specification, section Slice outline): the first layout of the gated RTL grew by 1.226
from synthesis to routing, and the die is now 225.216 um square (4,692 M4 pitches), with a core of
220.896 um. It routed to 62.86% (run gating-c). The north tables' pin channels are now
(220.896 - 3 x 33.25) / 3 = 40.4 um.

The top's die follows from the slices in its corners. A core margin of 4.5 um and a 12 um channel
between the north and south slices give a height of 2 x 225.216 + 12 + 2 x 4.5 = 471.432 um. A centre
column of 160 um holds the two bank columns (2 x 33.25 um), a 10 um channel beside each slice and the
crossbar between the banks, which gives a width of 2 x 225.216 + 160 + 2 x 4.5 = 619.432 um. With
release 1.0's slice of 227.952 um the top was 624.904 by 476.904 um.

.. list-table:: Sizes at ``LANES = 2`` (run outline-63 of the layout records)
   :header-rows: 1

   * - level
     - die (um)
     - core (um)
     - cells at synthesis
     - registers
     - cells after routing
     - utilization after routing
   * - ``crd_slice``
     - 227.952 x 227.952
     - 223.632 x 223.632
     - 113,207
     - 32,381
     - 125,620
     - 62.3%
   * - ``crd_top``
     - 624.904 x 476.904
     - 615.904 x 467.904
     - 46,390
     - 13,247
     - 55,947
     - 83%

The cells after routing count the scan flip-flops, the clock tree, and the buffers of placement and
timing repair, but not taps or fillers. The top's utilization counts the four slices and the eight
banks as placed macros. Synthesis aims at 85% of the period.

Slice port budgets
------------------

The top registers every slice signal within 60 um of the slice port, on both sides: the slice request
register feeds a top request register at the port, and a return register at the port feeds the slice
response register. A slice port path therefore holds, outside the slice, one register and at most
60 um of wire. Each side gets 35% of the period (318 ps), counted from the mean clock arrival at the
slice's registers, so the slice keeps 591 ps less uncertainty and setup for its own part of the path.

.. list-table:: Outside part of a slice input path, slow corner
   :header-rows: 1

   * - item
     - ps
   * - top register, clock to output
     - 60
   * - 60 um of M4 and M5 wire and one buffer
     - 40
   * - 5% late derate on both
     - 5
   * - top register clocked early against the slice's mean arrival
     - 80
   * - margin for repair and detailed routing
     - 133
   * - budget (35% of 909 ps)
     - 318

.. list-table:: Outside part of a slice output path, slow corner
   :header-rows: 1

   * - item
     - ps
   * - 60 um of M4 and M5 wire and one buffer
     - 40
   * - top register setup
     - 30
   * - 5% late derate on both
     - 4
   * - top register clocked late against the slice's mean arrival
     - 80
   * - margin for repair and detailed routing
     - 164
   * - budget (35% of 909 ps)
     - 318

The 80 ps allow for the top's own clock tree, which is balanced to the latency that the slice's
timing views give at the clock pin, to miss that latency at a register beside the port. Hold is
counted from a minimum delay of 0 on both sides, so the slice itself holds every port path against a
register that is clocked at its mean arrival.

In shift mode every port of the slice has 35% of the 10 ns period on each side. The top's own port
budgets are set by its sign-off limits and are counted from the mean clock arrival in the same way.

.. list-table:: Slice port delays
   :header-rows: 1

   * - ports
     - mode
     - input delay, min to max (ps)
     - output delay, min to max (ps)
   * - all but ``core_clk``
     - func
     - 0 to 318
     - 0 to 318
   * - all but ``core_clk``
     - shift
     - 0 to 3,500
     - 0 to 3,500

Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output loads 11 fF, which is 60 um of wire
and one register input. The slice's timing views are written without the drivers.

Slice ports in the four placements
----------------------------------

The four placements differ in their orientation and in the top's wires and clock tree at each port,
so the split is checked again in flat timing of the routed top, in which each slice is read from its
own routed netlist and parasitics. A path through a slice port then runs from register to register
across both levels and is timed whole. In a flat session the port budgets of the top count from the
mean clock arrival over every register of the clock, the slices' registers included.

The tables give the worst slack of the paths through each group of slice ports, in the functional
mode, at the slow corner for setup and at the fast corner for hold. They come from flat timing of
the layouts of run ``closure-b`` (record "Sign-off of the whole subsystem"). Every group meets in
every placement. The least setup slack is 59.0 ps, on the scan outputs of ``u_slice2``, where a
chain's last flip-flop in the slice feeds the lockup latch of the next hop. The least hold slack is
29.6 ps, on the block and reference request outputs of ``u_slice2``. The scan inputs have no setup path in the functional
mode, because the hops' setup is left to the shift mode.

.. include:: slice_port_slack.rst
