Top clock tree and the slices' registers
========================================

The port budgets of the chip count from the mean clock arrival over every register of ``core_clk``,
the slices' registers included, because the chip's tree balances the DMA's and the analysis engine's
registers to that mean. The top's sign-off reading counts only the top's own registers, since a
slice is a macro there. Flat timing of layout place-repair put the mean over all registers 12.2 ps
after the top's own (549.0 against 536.8 ps at the slow corner), and one ingress input path read
-2.7 ps in flat timing against +9.2 ps in sign-off.

Cause
-----

The slice's timing view gives its clock pin a clock tree path of about 240 to 290 ps at the slow
corner, and the mean arrival over the slice's own registers is 280.6 ps (the slice's routed layout
in its own constraints' reading, 32,389 registers). The tree balances the slices' clock pins with the
view's path, and it was built from three buffer sizes (``BUFx4``, ``BUFx8``, ``BUFx12``). The tree
builder said that these were too few to build the latencies asked for::

   [WARNING CTS-0941] The latencies asked for at the registers of core_clk span 20.0 ps. The tree is
   off by up to +16.7 ps (scan_lockup_12_u_slice3/CLK). ... the cells that were named (-buf_list, in
   the flow CTS_BUF_LIST) are too few for it: name more sizes, or none.

On the placed top of run place-repair, the tree put the slices' registers 4.9 to 16.2 ps after the
top's mean (mean arrival at each slice pin plus 280.6 ps, estimated parasitics).

Trials
------

Each trial built the tree on the same placed database (3_place of run place-repair, 30 s each), and
was measured at the slow corner with estimated parasitics: the mean over the top's 12,822 registers,
and the mean over all registers with each slice's registers at its pin arrival plus 280.6 ps.

.. list-table::
   :header-rows: 1

   * - tree
     - top's mean (ps)
     - all registers minus top's (ps)
   * - three sizes (place-repair)
     - 535.9
     - +9.9
   * - three sizes, slice pins -12 ps
     - 569.9
     - +0.6
   * - three sizes, slice pins -10.85 ps
     - 501.4
     - +25.5
   * - three sizes, slice pins -8 and -14 ps
     - 517.6, 515.1
     - +23.6, +4.7
   * - three sizes, top registers +9, +11, +13 ps
     - 516.0, 525.8, 544.4
     - +24.3, +10.9, -1.7
   * - every size and VT (no list)
     - 591.0
     - -3.0
   * - every LVT size
     - 514.5
     - -2.8
   * - every LVT size, slice pins +4, -4, -8 ps
     - 492.0, 462.9, 480.6
     - +7.7, +24.2, +9.9

A latency on the slice pins or on the top's registers moved the result by more than the latency
asked for and in no steady direction, which is what CTS-0941 warns of. With every LVT size the tree
lands the slices' registers within 3 ps of its own mean without any latency on them, and its
latency falls by 21 ps.

Change
------

The top builds its tree from the twelve LVT buffer sizes (``BUFx2`` to ``BUFx24``). The slice keeps
its three sizes. Routed from the same placement, the first layout missed hold at the fast corner by
2.6 ps on three ingress input paths (``edge_beat[76]``, ``[47]``, ``[70]``), which had 78 ps of setup
in hand, with the flow's hold margin of 10 ps. The top's hold repair after global routing now aims
16 ps past zero.

.. list-table::
   :header-rows: 1

   * - layout from 3_place of place-repair
     - place-repair
     - every LVT size
     - and hold margin 16 ps
   * - setup, slow, after the hold trim (ps)
     - +9.5
     - +10.0
     - +9.3
   * - hold, fast (ps)
     - +1.5
     - -2.6
     - +2.4
   * - top's mean, slow, routed (ps)
     - 536.8
     - 490.8
     - 491.3
   * - all registers minus top's, slow, routed (ps)
     - +12.2 (flat timing)
     - +1.7 (estimate)
     - +1.2 (estimate)
   * - cell area (um2)
     - 239,456
     - 239,511
     - 239,665

The figures are the flow's routed timing after the hold trim. The estimate adds 280.6 ps to each
slice pin's routed arrival. Flat timing of the rebuilt layouts gives the two means directly, at both
corners. These trials ran on the placement of run place-repair. The layouts that sign-off reads are
built again from the RTL with the review findings fixed.
