Frogfish-CRD integration
========================

``crd_top`` is delivered as a hardened block of 619.432 by 471.432 um in ASAP7, placed in the chip as
one macro for each of the four subsystems. It contains four copies of the hardened slice
``crd_slice``, eight 256x256 reference banks and the top's own logic. Ports, formats and registers
are given in Frogfish-CRD interface, and the structure behind them in Frogfish-CRD specification.

The views come from the RTL and flow of commit c33857f, laid out and signed off in run closure-g,
and were written by ``make handoff`` on those layouts (record "Late header in the reference
window"). The slice's layout is unchanged since run closure-f. Later commits change test cases and
documents only. Release 1.1 (commit e28882f, run closure-e) is the
last release, and release 1.0 came from commit 4b96d1e and run closure-b. Figures below name the
run that made them.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - functional mode
     - shift mode
     - reaches
   * - ``core_clk``
     - 909 ps (1.1 GHz)
     - 10 ns
     - every datapath register, the slices included
   * - ``ring_clk``
     - 10 ns
     - 10 ns
     - the control ring at the top

The two clocks are asynchronous in the functional mode. In the shift mode the tester drives both
from one source, in phase, and they are timed as one synchronous pair. Both clock pins are on the
south edge under the centre column. The block was timed with 27 ps of setup and 8 ps of hold
uncertainty on each clock, which the chip's jitter must stay within, and with a clock-path slew
limit of 75 ps inside the block. Registers that hold their value for most cycles are clocked through
clock gates at both levels (Frogfish-CRD clock gating).

The timing views count from the clock pin, with no source latency, so the chip adds the latency of
its own tree up to the pin. Port budgets count from the mean clock arrival at the block's registers,
measured from the clock pin with every input driven by ``BUFx4_ASAP7_75t_L``:

.. list-table:: Mean clock arrival at the registers (``make handoff`` of run closure-g)
   :header-rows: 1

   * - clock and registers
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``core_clk``, the top's registers
     - 542.8
     - 404.3
     - 325.3
   * - ``ring_clk``, the top's registers
     - 246.6
     - 180.0
     - 141.7
   * - ``core_clk``, a slice's registers (slice alone)
     - 322.2
     - 239.1
     - 191.9

A register of the DMA or the analysis engine that is clocked earlier or later than this mean takes
the difference out of its own part of the budget.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are asynchronous and active low. Each is synchronized by two
flip-flops on its own clock, for its assertion as well as its release, so a reset acts only while its
clock runs. The chip must keep both clocks running throughout a reset. ``scan_mode`` bypasses both
synchronizers.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect
   * - ``core_rst_n``
     - 64 ``core_clk`` cycles
     - Acts four cycles after the pin falls and ends four cycles after it rises. Clears all core
       state, the links, the counters and the configuration. A ring access that waits on the core
       ends with status 2.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - Acts two ``ring_clk`` cycles after the pin falls and ends two cycles after it rises. Returns
       the ring registers to their defaults and drops the frame in flight. The core keeps its
       configuration and counters and goes on decoding.

Either reset may come alone or with the other, and both together act as each does alone. The 64
core cycles (58 ns) of a core reset cover five ring cycles, so the ring side always sees it. Inside
the block each reset pin is bounded to 909 ps of wire and logic up to its synchronizer's first stage,
and it has no hold requirement in the functional mode.

Port timing
-----------

Each input and output path is split between the chip and the block. The chip's part runs from the
mean clock arrival at the block's registers to the block's input pin, or from the block's output pin
to the capturing register's setup at the chip. It is given as the largest delay at SS, derates
included, and the smallest delay at FF, which must not be negative. The block keeps the rest of the
period, less the setup uncertainty.

.. list-table::
   :header-rows: 1

   * - ports
     - neighbour
     - clock
     - chip's part, max
     - chip's part, min
   * - ``ing_valid``, ``ing_data``, ``ing_stream``, ``ing_sob``, ``ing_eob``, ``ing_link_ack``
     - DMA, launching
     - ``core_clk``
     - 590 ps
     - 0 ps
   * - ``ing_credit_valid``, ``ing_credit_stream``, ``ing_link_up``
     - DMA, capturing
     - ``core_clk``
     - 590 ps
     - 0 ps
   * - ``egr_ready``
     - analysis engine, launching
     - ``core_clk``
     - 410 ps
     - 0 ps
   * - ``egr_valid``, ``egr_data``, ``egr_last``, ``egr_link_up``
     - analysis engine, capturing
     - ``core_clk``
     - 410 ps
     - 0 ps
   * - ``ring_in_*``, ``ring_out_*``
     - ring master
     - ``ring_clk``
     - 5.0 ns
     - 0 ns
   * - ``scan_*`` (functional mode, static)
     - tester
     - ``core_clk``
     - 300 ps
     - 0 ps
   * - every port (shift mode)
     - tester
     - its own clock
     - 3.5 ns
     - 0 ns

The DMA must therefore launch each ingress input from a register and bring it to the block's west
pins within 590 ps of the block's mean clock arrival, with its clock-to-output, wire and clock skew
included. Its path from the credit outputs to its capturing register, setup and skew included, may
take up to 590 ps. The analysis engine meets the same rules on the east pins with 410 ps. Every
input was timed with a ``BUFx4_ASAP7_75t_L`` driver and every output with a load of 10 fF, and a
weaker driver or a larger load must be timed at the chip with the views. Inside the block every input
pin drives exactly one buffer, the clock pins the root buffer of their tree.

The block relies on the rules of Frogfish-CRD specification, section DMA and analysis engine rules:
the DMA spaces the beats of one slice two cycles apart, holds a credit for each beat, clears its
credits when ``ing_link_up`` falls, answers with ``ing_link_ack``, and sends container slice headers
in position order and the reference in blocks of at most 256 words. The analysis engine keeps a
container slice's records only after its good trailer, and discards every record of an unfinished
container slice when ``egr_link_up`` falls.

Control ring
------------

``ring_in`` enters node 0 (the top), passes nodes 1 to 4 (``u_slice0`` to ``u_slice3``) and leaves
from node 4 at ``ring_out``. The ring master keeps one frame of three flits on the ring at a time and
waits for it at ``ring_out``. Node numbers 0 to 4 are fixed inside the block and a frame carries no
other address, so each subsystem needs a ring loop of its own from the ring master.

Test
----

The block has 16 scan chains. Chain ``k`` runs from ``scan_in[k]`` through the top's own segment and
chain ``k`` of ``u_slice0`` to ``u_slice3``, to ``scan_out[k]``. A lockup latch
(``DLLx1_ASAP7_75t_L``, open while its clock is low) sits at every hop from the top into a slice and
between slices, and where a chain changes clock. Chain 0 carries the 433 ring flip-flops in the
middle of its core segment and so has two more latches. The totals count flip-flops only.

.. list-table:: Chain lengths (stitch report of run closure-g)
   :header-rows: 1

   * - chains
     - top's own segment
     - each slice's chain
     - total
     - lockup latches
     - ``scan_out`` against ``scan_in``
   * - 0
     - 877
     - 2,022
     - 8,965
     - 6
     - inverted
   * - 6, 12
     - 877
     - 2,022
     - 8,965
     - 4
     - inverted
   * - 3, 9
     - 878
     - 2,022
     - 8,966
     - 4
     - true
   * - 2, 4, 8, 10, 14
     - 877
     - 2,023
     - 8,969
     - 4
     - inverted
   * - 1, 5, 7, 11, 13, 15
     - 878
     - 2,023
     - 8,970
     - 4
     - true

The scan flip-flops have only an inverted output, so the data inverts at every flip-flop and a
pattern tool must read the stitched netlist. ``scan_en`` is the shift enable, also of every clock
gate. ``scan_mode`` must be 1 during shift and capture. Both are 0 in the functional mode. The
project's scan flush of the routed netlists (``make scan-flush-crd_top``) shifted every chain in
9,226 cycles on run closure-g.

Power and bumps
---------------

The block's supply straps are on M8 and M9, and the chip feeds them from flip-chip bumps of 16 um.
Each rail has 108 bumps in 12 columns and 9 rows at a 50 um pitch, and the two rails interleave.

.. list-table::
   :header-rows: 1

   * - rail
     - first column, from the core's west edge
     - first row, above the core's south edge
     - current (sign-off power of run closure-g)
   * - VDD
     - 49.236 um
     - 18.716 um
     - 193 mA, 1.8 mA a bump on average
   * - VSS
     - 24.236 um
     - 43.716 um
     - 193 mA, 1.8 mA a bump on average

The core edge lies 4.5 um inside the die on every side. The M9 straps are 2 um wide at a 4.2 um
pitch. They end at the last M8 strap of their rail that they cross, 1.3 to 8.2 um inside the core's
north and south edges, so the rows of bumps are centred on the core's height: the array of pads,
441 um high, leaves 10.716 um of core below the south row and above the north row. Every pad then
lies wholly over at least one strap of its rail. Most bumps have three straps of their rail wholly
under them. In the one column of each rail that stands beside a line of the slices' pin middles,
where the grid adds a run of five straps, two lie under each VDD bump and one under each VSS bump.
The sign-off drop analysis feeds each rail at five points on every strap wholly under a bump of
that rail. Its points are those that ``signoff/crd_top_bumps.toml`` lists, 1,575 for VDD and 1,530
for VSS. ``make signoff/crd_top_bumps.toml`` writes the file from the core and the routed straps and
stops on any bump without a strap of its rail wholly under the pad, and ``make bumps-check``
compares. The currents follow from the top's sign-off power of 135.4 mW on the workload run, at the
0.70 V of the drop analysis.

The static drop limits are 2.5% from the bumps to every pin of the top, the slices' pins included,
and 0.5% inside a slice, so the chip's bump plan must keep these positions. On run closure-g
sign-off read 0.58% on VDD and 0.87% on VSS at the top (worst at u_slice1 and at u_slice2), and
0.20% and 0.18% inside the slice. The project's static drop check (``make static-drop``), which
spreads each slice's current along its pins, read 0.43% VDD, 0.55% VSS at the top.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layers
   * - ``ing_*``
     - west, in the channel between the north and south slices
     - M4, M6
   * - ``egr_*``
     - east, in the same channel
     - M4, M6
   * - ``core_clk``, ``ring_clk``, ``core_rst_n``, ``ring_rst_n``, ``ring_*``, ``scan_*``
     - south, under the centre column
     - M5, M7

The block routes signals on M1 to M7 and its supply on M8 and M9. Its abstract obstructs every
layer from M1 to M9 over the whole outline, so the chip routes no wire across the block.

Slices inside the block
-----------------------

The four slices stand in the corners of the block, each with its port edge towards the centre
column. One pin plan serves all four: in R0 every slice port is on the east edge, in the half nearest
the die centre, upward from that corner in the order reference port, block input, record port, then
control, events, clock, reset and scan. Each pin takes three M4 tracks (0.144 um). The slice's side
of 225.216 um (4,692 M4 pitches) with its core 2.16 um inside it comes from the gated netlist at 63%
utilization (``make slice-outline``). The pins are on M4 alone and the side is a whole number of M4
pitches, so a copy that is mirrored upside down keeps its pins on the top's tracks, half a pitch off
the upright copies.

.. list-table:: Placements (DEF of run closure-g)
   :header-rows: 1

   * - instance
     - place
     - orientation
     - origin (um)
     - port edge faces
   * - ``u_slice0``
     - north-west
     - R0
     - 4.536, 241.584
     - east
   * - ``u_slice1``
     - north-east
     - MY
     - 389.664, 241.584
     - west
   * - ``u_slice2``
     - south-west
     - MX
     - 4.536, 4.632
     - east
   * - ``u_slice3``
     - south-east
     - R180
     - 389.664, 4.632
     - west

Over a slice the top respects these rules:

* The slice owns M1 to M6, which its abstract obstructs over the whole outline. Top signals cross a
  slice only on M7.
* The slice's supply pins are its M6 straps, 0.288 um wide, VDD and VSS in turn. The top joins them
  with via stacks up to M9, cut to two columns so that no landing shape on M6 or M7 is wider than
  640 nm, and lays 2 um M8 straps in the gaps between the slice's pin pairs.
* The cell rows stop 2 um from every slice, and a soft blockage 5 um wide keeps cells back from each
  slice's port edge.
* The channel between the north and south slices is 11.736 um wide and the centre column
  159.912 um.

Hand-off views
--------------

``make handoff`` writes the views of both levels under ``build/handoff/crd_top`` and
``build/handoff/crd_slice`` from the routed databases that sign-off reads, the top's after its
hold-trim ECO stage. It depends on both layouts, whose stages run again only where their content
keys have changed.

.. list-table::
   :header-rows: 1

   * - file
     - content and origin
   * - ``6_final.odb``, ``6_final.gds``
     - routed database and layout, the top's GDS with the slices' layout in it
   * - ``6_final.v``
     - routed netlist, scan stitched, without supply pins or physical-only cells, the slices as
       instances of ``crd_slice``
   * - ``6_final.spef``
     - the router's extraction of the level's own nets, with the kit's one set of rules
   * - ``LEVEL_max_rc.spef``, ``LEVEL_min_rc.spef``
     - sign-off's own extraction of the same layout, read at the slow and the fast corner, copied
       from the sign-off run (``make signoff`` must run first)
   * - ``crd_top.lef``, ``crd_slice.lef``
     - abstract from the final database: outline, pins, and every layer in use obstructed
   * - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - timing models at SS, TT and FF, each written in a session of its own with only that corner's
       libraries loaded, from the final database and its SPEF, and from the functional constraints
       without their driver lines, with the test controls free as in the layout flow. In the
       slice's views that the top's flow read on run closure-d the clock-to-output delays at the
       smallest slew and load span 409 to 601 ps at SS and 233 to 349 ps at FF (416 arcs each),
       so the fast view carries the fast corner's delays
   * - ``LEVEL_MODE_CORNER.sdc``
     - constraints of each mode (``func``, ``shift``) at each corner (``slow``, ``typ``, ``fast``),
       standing alone with no file of the sign-off tool sourced
   * - ``manifest.txt``
     - sha256 of every file, the commit (marked where the tree differs from it) and the content
       key of each layout that the views come from

Each timing view is written with one corner loaded, because with several loaded the fast view
takes the slow corner's clock-to-output, and without driver lines, because a driver on the clock
port would be counted into every arc. The slice's views written here are byte for byte the ones that
the top's own flow reads (``make handoff`` of run place-repair; not compared again since).

The committed constraints take the port reference from a helper of the sign-off tool, which picks at
each corner the register clock pin whose arrival is the mean over the registers. The standalone
constraints are written in a session that reads the final database, its SPEF and the committed
constraints as sign-off reads them. Each reference is put in place as that pin, the helper's lines
are dropped, and each switch on the flow's variables keeps the branch that sign-off reads. A second
session reads the netlist, its SPEF and the written constraints alone, and compares the worst setup
and hold slack and the setup and hold slack of every port with the first session's, within 0.01 ps:

.. list-table:: Standalone constraints against the committed ones (``make handoff`` of run closure-g)
   :header-rows: 1

   * - level
     - mode
     - setup at SS (ps)
     - hold at FF (ps)
     - figures at each corner
     - differing
   * - ``crd_slice``
     - func
     - +15.84
     - +6.77
     - 1,298
     - 0 at SS, TT and FF
   * - ``crd_slice``
     - shift
     - +5,973.95
     - +6.77
     - 1,298
     - 0 at SS, TT and FF
   * - ``crd_top``
     - func
     - +5.70
     - +8.86
     - 698
     - 0 at SS, TT and FF
   * - ``crd_top``
     - shift
     - +4,140.52
     - +8.86
     - 698
     - 0 at SS, TT and FF

The same comparison on a copy of the functional constraints at SS with the reference pins taken out
fails, as it must: the top reads -447.67 ps against +5.70 ps with 690 figures differing, and the
slice -105.79 ps against +15.84 ps with 1,292.

What the views leave out
   * The SRAMs have typical timing views only, which the slow and fast timing read too, with a 10%
     derate, so every figure through an SRAM is an estimate, and so are the SRAM power and the drop
     that follows from it. The kit's SRAMs have no layout, and their cells stand empty in the GDS.
   * Sign-off's DRC deck runs on a sample of windows: 596 of the top's 2,976 and 106 of the
     slice's 529 (runs closure-f and closure-g). The further draws that covered about 53% of the top's windows
     and 61% of the slice's were of release 1.1's layouts (record "Sign-off of the whole
     subsystem", section DRC on more windows).
   * ASAP7's extraction rules hold one set, so each SPEF serves every corner. The timing models
     are written from the router's SPEF. Sign-off's own extraction of the same layout differs
     from it: on run closure-g it read the top's setup at +10.4 ps, where the router's SPEF gives
     +5.70 ps.
   * The top's SPEF holds its own nets only. Flat timing reads it with each slice's netlist and
     SPEF.
   * The timing models hold no power data, and they leave out path exceptions given with
     ``-through`` or ``-to``, so a port path under such an exception is timed tighter than the
     constraints time it.
   * The timing models are of the functional mode. The shift mode is timed with the netlist and its
     constraints.

Open items
----------

* Flat timing reads the top with both routed netlists and their SPEF, and counts the port budgets
  from the mean clock arrival over every register, the slices' included. ``make flat-timing``
  judges its setup and hold at the slow and fast corners in both modes. On run closure-g it met
  setup by 15.8 ps and hold by 2.2 ps, with the mean over all registers 11.3 ps before the top's
  own at SS (531.5 against 542.8 ps) and 5.8 ps before it at FF (319.5 against 325.3 ps).
* The top's tree takes the latency at the slices' clock pins from a trial stage of the layout flow
  (stage ``clock_trial``), so a changed slice needs no figure typed in. The first trial asks for the
  slice view's insertion delay less the slice's mean flip-flop arrival (343.2 less 322.2 ps at SS),
  and each further trial for 5 ps less, up to nine trials or until one lands within 2 ps. The
  latency whose trial tree lands the slices' registers closest to the top's mean is kept. On run
  closure-g this was -8.9 ps, with the slices' registers 1.8 ps from the top's in the trial tree
  (seven trials).
  Release 1.0 (run closure-b) asked the slices' clock pins for a typed -28 ps measured on run
  closure-a, and its flat timing met setup by 10.6 ps and hold by 6.8 ps.
* The SRAMs' timing, power and drop are estimates, and the DRC deck runs on a sample of windows,
  as above.
* Sign-off's equivalence check compares the top with the slices' ``scan_in`` held at 0, and the
  project's equivalence proof of the routed netlists ties them to 0 as well. Both hold ``scan_en``
  at 0, so the scan path is checked only by the scan flush.
* On a slice netlist with one gate of its register logic changed, the slice's equivalence proof
  runs to its time budget undecided and shows no difference. The step fails there, as it must, but
  the proof has been seen to find a wrong gate in the slice only where the gate drives an output
  port or the register before one (Equivalence of the routed netlists to the RTL).
* Where a stream owes credits, the top bench's check of a dropped beat's credit cannot tell a late
  credit of that beat from an owed credit of the same stream (Frogfish-CRD verification coverage).
* Six mutants of the top survive on the gated RTL, so the top catches 24 of 30 against a bar of 26
  and its mutant check stands in sign-off's pending list. One sticks bit 16 of an event counter's
  upper-half increment at 1, which shows only at the counter's 65,536th event. Two change only
  clock power or scan shift, and three lie in slice logic that the top's runs do not reach
  (Frogfish-CRD verification coverage, section Release 1.1).
