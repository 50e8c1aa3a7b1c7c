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

The flat timing script read the constraints before the parasitics. ``at_mean_arrival`` picks its
reference register while the constraints are read, so it picked it without wires: a slice register
(``u_slice2/...g_series[2].g_on.picked[1]``) whose clock, once the wires are read, arrives midway at
516.1 ps, 10.2 ps after the true mean of 505.9 ps. The script now reads the parasitics, then the
constraints, then the parasitics again. The reference becomes ``u_ingress.stream_state[1150]``, at the
mean, and the path from ``ing_data[58]`` to ``u_ingress.edge_beat[67]`` reads +8.1 ps. On the same
layouts the two means are:

.. list-table::
   :header-rows: 1

   * - corner
     - all 142,378 registers (ps)
     - the top's 12,822 registers (ps)
   * - slow
     - 505.9
     - 509.6
   * - fast
     - 310.0
     - 311.7

The tree of layout place-repair therefore puts the slices' registers within 4 ps of its own mean, and
the chip's tree, which balances the port registers to the mean over all registers, sees the top's
budgets as sign-off does.

Trials on the tree
------------------

Before the cause was found, the tree was changed to bring the slices' registers earlier. Each trial
built the tree on the placed database of run place-repair (30 s each) and was measured at the slow
corner with estimated parasitics, with each slice's registers at its clock pin's arrival plus 280.6
ps, the mean over the slice's registers in its own constraints' reading (a ``BUFx4`` driving the
clock pin). With three buffer sizes the tree builder warned::

   [WARNING CTS-0941] The latencies asked for at the registers of core_clk span 20.0 ps. The tree is
   off by up to +16.7 ps (scan_lockup_12_u_slice3/CLK). ... the cells that were named (-buf_list, in
   the flow CTS_BUF_LIST) are too few for it: name more sizes, or none.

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

A latency on the slice pins or on the top's registers moved the estimate by more than the latency
asked for and in no steady direction, which is what CTS-0941 warns of. With every LVT size the
estimate put the slices' registers within 3 ps of the top's mean without any latency on them.

That tree was routed from the same placement, with hold repair aiming 16 ps past zero, because with
10 ps three input paths missed hold at the fast corner by up to 2.6 ps. Flat timing with the
corrected script then read the opposite of the estimate:

.. list-table::
   :header-rows: 1

   * - routed top
     - three sizes (place-repair)
     - every LVT size, hold margin 16 ps
   * - flow setup, slow, after the hold trim (ps)
     - +9.5
     - +9.3
   * - flow hold, fast (ps)
     - +1.5
     - +2.4
   * - flat mean, all minus top's, slow (ps)
     - -3.7
     - -12.9
   * - flat mean, all minus top's, fast (ps)
     - -1.7
     - -17.6
   * - flat hold, fast (ps)
     - +2.0
     - -11.7 (``ing_data[99]`` to ``u_ingress.edge_beat[108]``)

The estimate places the slices' registers about 14 ps later than flat timing does, because the
slice's own reading drives its clock pin from a ``BUFx4`` and the top's tree drives it with a sharper
edge. The tree of every LVT size was therefore taken back, and the top keeps its tree of three
sizes and the flow's hold margin of 10 ps. Flat timing of the layouts that sign-off reads gives both
means at both corners (*Flat timing of the top*).
