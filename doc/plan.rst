Frogfish-CRD specification
==========================

Frogfish-CRD decodes CRAM records against a reference window. One subsystem
is a top level, ``crd_top``, with the ingress, a bank array of eight
256x256 SRAMs holding the reference window, a 4x8 crossbar, the egress merge
and the control ring, around four instances of one hardened decoder slice,
``crd_slice``. The chip carries four subsystems, one per DMA cluster. The
kit is ASAP7 and the core clock is 1.1 GHz (909 ps) at SS, 0.63 V, 100 C.
Ports, formats and registers are given in the interface manual (Frogfish-CRD
interface); this document gives the structure behind them.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - macros
   * - top
     - ``crd_top``
     - 1
     - 8 x ``fakeram7_256x256``
   * - slice
     - ``crd_slice``
     - ``u_slice0`` to ``u_slice3``
     - 6 x ``fakeram7_64x256``, 2 x ``fakeregfile_128x64``

The slice parameter ``LANES`` (accepted 2 to 7) sets the number of rANS
lanes. Each lane owns three ``fakeram7_64x256`` (its table) and one
``fakeregfile_128x64`` (its FIFO). ``LANES`` was planned at 6. No value
reached the planned 69,000 slice cells in the first synthesis (run
release), which gave 111,276 cells at 2 lanes, 139,322 at 6 and 147,113
at 7, so ``LANES`` is 2, the count nearest the plan. The subsystem
therefore holds 40 SRAM macros. The slice is instantiated without a
parameter override. The cell counts of both levels are given in section
Cell counts.

Decoding
--------

A container slice is one header block (series 0) and one block for each of
the series 1 to 13, all on the streams of one slice. The slice decodes one
container slice at a time. Its block unpacker parses the header block, then
each series block's rANS header and frequency table, writes the cumulative
frequency rows into the tables of the series' lane and loads the series'
decoding context. The lanes then decode every series ahead of use into a
small symbol buffer for each series. The record rebuilder takes the
integer series through the ITF8 decoder and the byte series directly,
fetches reference words and builds each read's bases. The output packer
sends the record header, then merges the bases with the quality scores of
series QS in read order.

Lanes and series
   QS is decoded by lane 0 alone. Series 0 to 12 are spread over lanes 1 to
   ``LANES-1``: series ``s`` uses lane ``1 + s % (LANES-1)``. Series 0 is not
   decoded, but its stream uses the lane's FIFO like the others. The lane
   FIFO (128 words of 64 bits) is split into equal regions, one for each
   stream of the lane, of ``128 / P`` words, where ``P`` is the number of the
   lane's streams rounded up to a power of two. At ``LANES = 2`` lane 0 has
   one region of 128 words and lane 1 sixteen regions of 8 words, of which
   13 are used. A stream's initial credits are its
   region's words divided by two.

Table rows
   A row holds 64 cumulative frequencies of 12 bits (slot ``k`` in bits
   ``12k+11:12k``) across the three SRAMs of the lane. Slots are the
   series' symbols in increasing byte order, and the slice keeps each
   series' symbol map (slot to byte). An order-0 series with at most 64
   symbols uses one row. An order-0 series with more uses four rows, in
   which slot ``k`` of row ``r`` is the byte ``64r + k`` itself. An order-1
   series has one symbol map, the union of its contexts and of their
   symbols, uses one row for each map entry, and the context of a symbol is
   its slot. Rows are handed out in order as the
   unpacker meets the series of a container slice, and are all free again
   at the next container slice. A container slice whose tables need more
   than 64 rows in a lane is flagged (``evt_table``) and drained. The
   unpacker parses an order-0 table into the four-row layout before it
   knows the symbol count, and a row of that layout that falls past row 63
   of the lane is kept in lane 0 until the narrow row is built. Lane 0
   holds only QS, the last series to be unpacked, so its rows are free
   until then.

Lane pipeline
   Symbol ``j`` of a series is decoded by state ``j % 4``. A lane issues one
   state a cycle:

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - issue
     - choose the series and state, form the row address (row base, plus
       the previous slot of this state in order 1, plus the row chosen from
       the state in a wide order-0 series)
   * - table read
     - the SRAMs read the row, which is registered
   * - compare
     - the state's low 12 bits against the 64 cumulative frequencies, giving
       slot, start and frequency
   * - multiply
     - ``freq * (x >> 12)``
   * - add and renormalize
     - ``x = product + (x & 0xfff) - start``, then while ``x < 2^23`` up to
       two bytes enter from the series' byte window, in state order

The state is needed again at compare, so each state's loop is compare,
multiply, add and renormalize, and one spare cycle. In order 1 the slot of a
symbol is known after compare, three cycles before that state's next issue.
A series therefore decodes one symbol a cycle while it is chosen. A wide
order-0 series chooses its row from the state itself and issues one state
every four cycles. The lane may switch series between any two issues: each
series keeps its own four states, its next state index, its byte window and
read position, and its symbol buffer, and is chosen only while that buffer
has room. Symbols that no record takes are therefore left undecoded. Once
the last record of the container slice has left the packer, every lane
stops and drains each of its streams to the block end, as after an error.

Reference reads
   The rebuilder requests the words of each read in order, at most four
   outstanding, and takes reference runs several bases a cycle. A record is
   offered to the egress only once all its bases are built, so a slice that
   holds the egress merge never waits for the reference.

Errors
   Every input bound of the interface manual is checked where the value is
   first seen. On a breach the slice raises the event, stops decoding the
   container slice, moves every stream of it to the block end that the
   block input recorded, and closes each remaining record as an error
   record. The trailer follows with the container slice's status.

Throughput
   Lane 0 decodes the 150 quality scores of a read in 150 cycles, and lane
   1 decodes the other series, which need far fewer symbols a read. The
   packer takes one quality score a cycle, so a slice emits one 150-base
   read every 160 cycles or less. With more lanes the other series spread
   over lanes 1 to ``LANES-1``. The interval grows once a lane has more
   than 160 symbols a read.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
     - reaches
   * - ``core_clk``
     - 909 ps
     - 10 ns
     - every datapath register, both levels
   * - ``ring_clk``
     - 10 ns
     - 10 ns
     - the control ring, top level only

The clocks are asynchronous. Uncertainty is 27 ps for setup and 8 ps for
hold, with 5% OCV on cells and nets and 10% on the SRAMs, which have a
typical view only. In ``shift`` mode ``scan_en`` and ``scan_mode`` are 1 and
both clocks run at 100 MHz.

Each reset is synchronized on its own clock by two flip-flops, for its
assertion as well as its release, and the synchronizer is bypassed by
``scan_mode``. Every register has a synchronous reset or none. The
synchronized core reset reaches each slice through two more registers. A
core reset therefore acts four cycles after ``core_rst_n`` falls and ends
four cycles after it rises. The minimum lengths are 64 ``core_clk`` cycles
and 4 ``ring_clk`` cycles; 64 core cycles (58 ns) also cover five ring
cycles, so the ring side always sees a core reset.

.. list-table::
   :header-rows: 1

   * - event
     - core domain
     - ring domain
   * - core reset alone
     - all state cleared, links down, counters and configuration cleared
     - an access that waits on the core ends with status 2
   * - ring reset alone
     - keeps its configuration and counters, keeps decoding
     - acts two ``ring_clk`` cycles after ``ring_rst_n`` falls and ends two
       cycles after it rises, ring registers to defaults, frame in flight
       dropped
   * - both
     - as core reset
     - as ring reset

The ring writes configuration into the core domain through a held-data
handshake (request toggled on the ring side, synchronized, data sampled
once the synchronized request is seen, acknowledge toggled back) and reads
core counters the same way.

Reference read pipeline
-----------------------

The pipeline has the same length for every bank:

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - place
   * - 0
     - slice request register
     - slice, at its port
   * - 1
     - top request register
     - center, at that slice's port
   * - 2
     - bank address register, after arbitration
     - beside the bank's pin edge
   * - 3
     - the SRAM takes the address
     - bank
   * - 4
     - bank read register, 256 bits
     - beside the bank's pin edge
   * - 5
     - crossbar output register, 8:1 select
     - center
   * - 6
     - return register
     - center, at the slice's port
   * - 7
     - slice response register
     - slice, at its port

Uncontended latency, with the word loaded, is 7 cycles for every bank.

Floorplan
---------

The top die is 619.432 by 471.432 um. The slices sit in the four corners, and
a center column about 160 um wide runs from the south edge to the north edge
between the west and the east slices. It holds the banks, the crossbar and
the top logic. The banks form two columns of four, with their pin edges
facing the crossbar between them. A 12 um channel between the north and
south slices carries the ingress from the west edge to the center, and
another the egress from the center to the east edge. Ring, scan, clock and
reset pins are on the south edge within the center column.

.. list-table::
   :header-rows: 1

   * - instance
     - place
     - orientation
     - port edge faces
   * - ``u_slice0``
     - north-west
     - R0
     - east
   * - ``u_slice1``
     - north-east
     - MY
     - west
   * - ``u_slice2``
     - south-west
     - MX
     - east
   * - ``u_slice3``
     - south-east
     - R180
     - west

Every slice port is on the slice's east edge in R0, in the half nearest the
die center, with the reference port nearest the center. One pin plan then
serves all four placements, because mirroring keeps the port edge facing
the center column.

Top signals cross the banks on M5 to M7, since the SRAMs obstruct M1 to M4,
and cross the slices only on M7. The top's clock tree is balanced so that
the west and east edge registers and the center logic reach one latency
within 30 ps, matched to the slices' internal latency from their views.
Port budgets count from the mean clock arrival at the registers, so the
tree's absolute latency does not enter them.

Slice outline
   In R0 the lane tables stand along the west and north edges with their
   pin edges facing the lane logic, and each lane's FIFO sits between its
   lane and the block input. The unpacker, ITF8 decoder, rebuilder and
   packer are near the east edge and the ports. Macros have a 2 um halo on
   their closed edges and a pin-access channel at their pin edge.

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
   * - 6 x ``fakeram7_64x256`` (33.25 x 46.8 um)
     - 9,337
   * - 2 x ``fakeregfile_128x64`` (8.36 x 33.6 um)
     - 562
   * - standard cells and taps after routing
     - 20,764
   * - sum
     - 30,663
   * - core at 63% utilization
     - 48,671, about 220.6 x 220.6 um

The die is 225.216 um square with a 2.16 um core margin, sized at 63% from the
synthesized area of the gated RTL. Utilization is
(standard cells and taps + macros) / core area. ``scripts/slice_outline.py``
derives the side from the synthesized netlist: the standard cells at
synthesis times the growth from synthesis to routing that the first layout
of the gated RTL showed (1.226, run gating-b), plus the macros, over 63%
less the taps' share, rounded up to whole rows and a whole number of M4
pitches. ``make slice-outline`` fails when the flow's side differs from the
derived one. The derivation of the top die is in Frogfish-CRD slice
budgets, section Floorplan.

At the RTL freeze the slice's die area joined its sign-off limits as a goal
of at most 51,963 um2, which the release 1.0 outline of 227.952 um square
(51,962.1 um2) met, so the outline may not grow. Clock gating removed about
6% of the slice's standard cell area, and the outline was derived again at
63%, which gives 50,722 um2. The top's floorplan follows the slice's side.

Layers and power
   Signals use M1 to M6 in the slice and M1 to M7 at the top. The slice
   grid ends in M6 straps, which are its power pins. The top grid has M8
   and M9 straps with via stacks through M7 to the slice pins. Supply comes
   from flip-chip bumps at a 50 um pitch per rail, VDD and VSS interleaved,
   and the IR analysis feeds each rail at its bumps. The drops of the two
   levels add, so the 3% static drop of each rail is shared between them:
   2.5% at the top, from the bumps to every pin including the slice pins,
   and 0.5% inside the slice. At the analysis supply of 0.7 V these are
   17.5 mV and 3.5 mV. The first split was 2.0% and 1.0%. It moved to the
   top after the slice read 0.36% on VDD and 0.37% on VSS in its whole
   sign-off run (layout place-repair). SRAM power for the analysis is
   3.0 mW per 256x256, 1.5 mW per 64x256 and 1.0 mW per 128x64, one access
   a cycle. These powers are estimates.

Top grid
   M9 carries every rail's bumps. The M9 straps end at the last M8 strap
   that they cross, a few um inside the core's edges, so the rows of bumps
   are centred on the core's height and every pad lies over its straps.
   Under each column of bumps lie three 2 um
   straps of its rail at a 4.2 um pitch, and between two such bundles one
   single strap of each rail, so that no point of a slice pin is more than
   18 um from a strap of its rail. The slices' M6 pins are thin (0.288 um),
   and a pin that runs 40 um beyond the last strap of its rail drops over
   10 mV on its own, more than half of the top's 17.5 mV. M8 straps of 2 um
   lie in the gaps between the slices' pin pairs, VDD and VSS in turn, and
   join the single M9 straps to the bundles. Over the centre column and the channel, M8 straps alternate
   every 4.2 um, with one of each rail in the middle of the channel, and M5
   straps every 5.4 um reach the cell rails and the banks' M4 pins. M6 and
   M7 carry only via stacks. Their arrays are cut to four rows (M5 to M8)
   and two columns (slice pins to M9), so that no landing shape is wider
   than the 640 nm that M6 and M7 allow. Every M8 and M9 strap is 2 um
   wide, the greatest width of those layers.

Threshold voltages
   LVT is the primary flavor for flip-flops and clock buffers. SLVT is used
   only where needed, at most 28% of cells, and RVT recovers leakage.

Design for test
---------------

Full scan with 16 chains. Chain ``k`` runs from ``scan_in[k]`` through the
top's own segment, then through chain ``k`` of ``u_slice0`` to ``u_slice3``,
and ends at ``scan_out[k]``. A lockup latch sits at every hop between
levels, and no chain ends on a synchronizer's first stage. Clock gates are
ICG cells behind a wrapper, with the test enable on ``scan_en``. In shift
mode both clocks run at 100 MHz from their own ports.

Clock gating
------------

Registers that hold their value for most cycles are clocked through a
clock gate, so that they draw no clock power while they hold, and their
feedback multiplexers go away. Every gate is an ICG cell behind the
``crd_clock_gate`` wrapper, with its test enable on ``scan_en``, so that
every gated flip-flop shifts in scan mode. Gates are placed in the RTL at
the level where the load condition already exists: a series, a stream, a
table row, a FIFO entry, a window, or the valid of a pipeline stage. No
enable logic is added that serves only the gating.

The rules are:

* A group of registers that loads under one condition gets one gate for
  the group. A group narrower than four flip-flops stays on the free clock,
  because the gate and its enable cost more area than the feedback
  multiplexers they remove.
* The data registers of a pipeline stage are gated by the valid that
  qualifies them, where no reader uses the data and no port shows it while
  that valid is low.
* Valid bits, state machines, and counters that change in every cycle of
  traffic stay on the free clock, and so do the reset synchronizers and
  the clock-domain synchronizers.
* A register whose only load condition is an input port of its level stays
  on the free clock: the ingress edge registers at the top, and the block
  input's beat registers and the reference fetch's response register in the
  slice. The port budgets count from the flip-flops' clock, and a gate's
  clock arrives earlier. A gate enable that comes from a slice output at the
  top, or from the slice's reset input, is a register output in the other
  level, and its gate check is timed at both levels and in flat timing.
* A gate enable in the core domain that decodes ring registers is qualified
  by the synchronized request of the ring's handshake, a core register, so
  it is low in every cycle in which the ring fields can change.
* A gated register with a synchronous reset has the reset in its gate's
  enable, so that it resets while its load condition is low.
* A gate's enable is a register output or a short decode of one, because
  the enable is latched at the gate, earlier in the tree than the
  flip-flops. On the lane's four-cycle state recurrence the gates open on
  the add stage's series select, which comes from the add stage's
  registers, and the recurrence results (the new state, the bytes taken and
  the breach) stay multiplexer selects inside the gated groups.
* Each SRAM's clock pin is gated by its access (read or write enable), and
  each port of a register file by its own enable, because a macro's clock
  pin draws its full internal energy on every edge.
* In the ring clock domain the gates run on ``ring_clk``, with the same
  test enable.

At least 85% of each level's flip-flops are behind a clock gate, counted
on the synthesized and on the final netlist. At the top the count covers
the top's own flip-flops, since the slices are hardened blocks there. The
groups of each unit are listed in Frogfish-CRD clock gating, with their
enables and widths, and the free groups with their reasons.

Cell counts
-----------

The planned cell counts are estimates from before the RTL, and the slice's
was made for six lanes. Scaled by the ratio of the first synthesis's
counts at two and six lanes, given above, the slice's plan comes to about
55,100 cells at ``LANES = 2``. The top has no lanes, so its plan stands as
made. The synthesized counts include the macros.

.. list-table::
   :header-rows: 1

   * - level
     - planned
     - planned, corrected to ``LANES = 2``
     - synthesized (run closure)
     - cells setting of the sign-off limits
   * - slice
     - 69,000
     - 55,100
     - 117,006
     - 138,000
   * - top
     - 28,000
     - 28,000
     - 49,005
     - 56,000

The cells setting of each level's sign-off limits is twice its planned
count, on purpose. The planned counts are estimates, and synthesis settings
alone can move a count by half, so a setting at the plan would judge the
estimate and not the design. Both levels are within their settings and both
exceed their plans. The slice is 2.1 times its corrected plan, and the top
is 75% over its own.

Cell account
   The tables give the cells of each unit at synthesis, from the netlists
   that run closure was built from. They are generated by
   ``scripts/unit_cells.py`` (``python3 scripts/unit_cells.py crd_slice``,
   and ``crd_top``) and copied here unchanged. The cells column counts every library cell,
   registers and clock gates included. Registers are the flip-flops, which
   become scan flip-flops only after synthesis. Macros are counted apart, so
   cells and macros add up to the synthesized count.

   The synthesized netlist is flat. Registers, clock gates and macros keep
   their hierarchical names, so their units are exact, but logic cells have
   made-up names and are charged by connection. A logic cell goes to the
   unit whose registers, clock gates, macros and ports it feeds when that is
   one unit, or else to the unit that it reads from when that is one unit.
   The slice instances at the top count as ports. Cells that neither rule
   places are listed as between units. The counts of logic cells are
   therefore approximate, while those of registers, clock gates and macros
   are exact.

   The specification plans each level as a whole and gives no estimate for
   a unit, so no unit can be held to an estimate of its own. The excess is
   explained against the level's plan.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - registers
     - clock gates
     - macros
   * - block input
     - 2,726
     - 566
     - 0
     - 0
   * - unpacker
     - 13,788
     - 2,512
     - 0
     - 0
   * - lane 0 pipeline, table and FIFO
     - 6,842
     - 2,175
     - 2
     - 4
   * - lane 0 stream readers
     - 3,050
     - 672
     - 0
     - 0
   * - lane 0 series contexts
     - 3,309
     - 956
     - 1
     - 0
   * - lane 1 pipeline, table and FIFO
     - 9,037
     - 2,498
     - 2
     - 4
   * - lane 1 stream readers
     - 16,673
     - 4,056
     - 0
     - 0
   * - lane 1 series contexts
     - 36,648
     - 10,668
     - 12
     - 0
   * - decoder control
     - 653
     - 241
     - 0
     - 0
   * - ITF8 decoder
     - 146
     - 34
     - 0
     - 0
   * - reference fetch
     - 2,826
     - 1,539
     - 4
     - 0
   * - base builder
     - 4,260
     - 2,315
     - 64
     - 0
   * - rebuilder FIFOs
     - 2,527
     - 841
     - 0
     - 0
   * - rebuilder control
     - 3,894
     - 592
     - 0
     - 0
   * - packer
     - 5,975
     - 2,424
     - 32
     - 0
   * - packer FIFO
     - 816
     - 262
     - 0
     - 0
   * - slice control
     - 93
     - 30
     - 0
     - 0
   * - between units
     - 3,735
     - 0
     - 0
     - 0
   * - total
     - 116,998
     - 32,381
     - 117
     - 8

The two lanes hold 75,559 of the slice's 116,998 library cells and 21,025
of its 32,381 registers. Most of it is state that each series or stream
keeps for itself, and the number of lanes does not change it. Every decoded
series keeps its symbol map of 64 bytes, its four 32-bit states, its bounds
and its symbol buffer in flip-flops, 889 of them in each series of lane 1.
Every stream keeps a byte window of four 64-bit words. At ``LANES = 2``
lane 1 holds twelve decoded series and thirteen streams, so its series
contexts and stream readers alone come to 53,321 cells and 14,724
registers, nearly the whole corrected plan of the slice. More lanes would
spread the same series over more lanes, which is why four more lanes cost
only about 28,000 cells in the first synthesis. The unpacker, at 13,788
cells, is the next largest unit. The slice's registers alone are 47% of
the planned 69,000 cells.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - registers
     - clock gates
     - macros
   * - reset
     - 31
     - 12
     - 0
     - 0
   * - ingress
     - 9,388
     - 3,360
     - 0
     - 0
   * - credit return
     - 4,310
     - 542
     - 0
     - 0
   * - bank logic, eight banks
     - 2,806
     - 2,248
     - 0
     - 8
   * - crossbar
     - 8,337
     - 2,064
     - 0
     - 0
   * - reference window control
     - 8,720
     - 2,044
     - 0
     - 0
   * - latency monitor
     - 1,879
     - 364
     - 0
     - 0
   * - egress
     - 4,778
     - 1,570
     - 0
     - 0
   * - ring nodes
     - 2,928
     - 609
     - 0
     - 0
   * - ring counters
     - 5,315
     - 960
     - 0
     - 0
   * - ring control
     - 142
     - 58
     - 0
     - 0
   * - slices
     - 0
     - 0
     - 0
     - 4
   * - top control
     - 200
     - 100
     - 0
     - 0
   * - between units
     - 159
     - 0
     - 0
     - 0
   * - total
     - 48,993
     - 13,931
     - 0
     - 12

The top's 13,931 registers are 50% of its planned 28,000 cells. The
ingress is the largest unit. Beside the 128-bit beat pipeline from the west
edge, it keeps a 32-bit CRC state for each of its 57 streams (1,824
flip-flops). The bank read registers, the crossbar output registers and the
return registers of the reference read pipeline hold 256 bits for each bank
or slice, 4,096 flip-flops between them. The ring's event counters take
5,315 cells.

RTL freeze
----------

The RTL is frozen at the commit that sets the unpacker's error kind from the state alone, with
``LANES = 2`` and the slice outline of 227.952 um square (225.216 um from
release 1.1, derived again after clock gating). From here on an RTL change needs a reason
from a timing or sign-off report, a review finding or a failing test, and its commit names that
reason.

DMA and analysis engine rules
-----------------------------

The subsystem relies on these rules of its neighbours:

* The DMA sends beats of one slice at least two cycles apart, uses a credit
  for each beat, clears its credits whenever ``ing_link_up`` falls, and
  answers ``ing_link_up`` with ``ing_link_ack``.
* The DMA sends container slice headers in position order, and the
  reference in order from word 0 of the window, in blocks of at most 256
  words that never cross a multiple of 256 words.
* The analysis engine keeps a container slice's records only after its good
  trailer, and when ``egr_link_up`` falls it discards every record of a
  container slice whose trailer has not arrived.

Open items
----------

* The interleaved order-1 layout differs from the CRAM 3.0 order-1 layout,
  which splits a block's output into four quarters decoded in lockstep.
  Merging qualities in read order from that layout would need three
  quarters of the block held (1.1 MB for a 10,000-read quality block), which
  no memory of the plan can hold. Standard CRAM 3.0 files with order-1
  blocks are therefore not accepted; such a block is flagged and drained.
