Frogfish-CRD integration
========================

``crd_top`` is delivered as a hardened block of 624.904 by 476.904 um in ASAP7. It contains four
copies of the hardened slice ``crd_slice`` and the top's own logic and banks, and is placed in the
chip as one macro. Ports, formats and registers are given in Frogfish-CRD interface, and the
structure behind them in Frogfish-CRD specification.

Hand-off views
--------------

``make handoff-crd_top`` routes both levels and writes the views under ``build/handoff/crd_top``.
``make handoff-crd_slice`` does the same for the slice alone.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``6_final.gds``
     - layout, with the slices and the SRAM abstracts merged
   * - ``crd_top.lef``
     - abstract: outline, pins, and obstructions on every layer the block uses
   * - ``crd_top_slow.lib``, ``crd_top_typ.lib``, ``crd_top_fast.lib``
     - timing views at the SS, TT and FF corners, each written in a session of its own
   * - ``6_final.v``
     - routed netlist, scan stitched, slices as instances of ``crd_slice``
   * - ``6_final.spef``
     - parasitics of the top's own nets
   * - ``crd_top_func.sdc``, ``crd_top_shift.sdc``
     - constraints of the functional and the shift mode

The timing views count from the clock pin. The source latency of the chip's clock tree must be
added at the chip level.

Clocks and resets
-----------------

``core_clk`` runs at 1.1 GHz (909 ps) and ``ring_clk`` at 100 MHz, asynchronous to each other. Both
enter on the south edge within the center column. The block's own tree has its insertion delay in
the timing views. In the shift mode both clocks run at 100 MHz from the same pins.

``core_rst_n`` and ``ring_rst_n`` are asynchronous and active low. Each is synchronized inside the
block for assertion and release, so it may come from any domain. The minimum lengths are 64
``core_clk`` cycles and 4 ``ring_clk`` cycles. A core reset acts four cycles after the pin falls and
ends four cycles after it rises.

Neighbours
----------

The block relies on the DMA and the analysis engine as Frogfish-CRD specification, section DMA and
analysis engine rules, states. In short, the DMA spaces the beats of one slice two cycles apart,
holds a credit for each beat, restarts the credit exchange when ``ing_link_up`` falls, and sends
container-slice headers in position order and the reference in blocks of at most 256 words. The
analysis engine keeps a container slice's records only after its good trailer, and discards every
record of an unfinished container slice when ``egr_link_up`` falls.

Port timing
-----------

The port budgets are the specification's, counted from the mean clock arrival at the block's edge
registers. The chip must deliver inputs and take outputs within the rest of the cycle.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - budget inside the block
   * - ``ing_*``
     - west
     - 590 ps
   * - ``egr_*``
     - east
     - 410 ps
   * - ``ring_in_*``, ``ring_out_*``
     - south
     - 5.0 ns
   * - ``scan_*``
     - south
     - shift mode only, 10 ns period

Power
-----

The supply straps are on M8 and M9, VDD and VSS interleaved under flip-chip bumps at a 50 um
pitch for each rail. The bump columns stand 24.236 um (first VSS column) and 49.236 um (first VDD
column) from the core's west edge, and the bump rows 50 um (VSS) and 25 um (VDD) above its south
edge. Each 16 um pad covers three 2 um M9 straps of its rail. The static drop inside the block is
budgeted at 2.0% from the bumps to every pin of the top, including the slice pins, and 1.0% inside
a slice. The chip's bump plan must keep these positions, which ``make signoff/crd_top_bumps.toml``
writes from the core outline and the routed straps.

Test
----

The block has 16 scan chains. Chain ``k`` runs from ``scan_in[k]`` through the top's own segment
and chain ``k`` of each slice, with a lockup latch at every hop between levels, to
``scan_out[k]``. ``scan_en`` is the shift enable, also of every clock gate. ``scan_mode`` bypasses
both reset synchronizers and must be 1 during shift and capture. In the functional mode both are 0.
The chains invert the data at every flip-flop, because the scan flip-flops have only an inverted
output, so a pattern tool must read the stitched netlist.
