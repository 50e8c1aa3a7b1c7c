Top clock tree and the ingress registers
========================================

The input budgets of ``crd_top`` count from the mean clock arrival at the registers, with the 5%
derates on each side and no reconvergence credit between the reference register and the capturing
one. At a latency of about 430 ps at the slow corner that alone costs the ingress paths some 43 ps
of setup, and some 26 ps of hold at the fast corner. Run ``synth-aim-b`` then missed setup by
18.9 ps in the flow and by 11.4 ps in sign-off, on 21 paths from ``ing_data`` into
``u_ingress.edge_beat``.

Cause
-----

The 50 ps and 42 ps of the record "Two-lane top, floorplan to GDS" (section Results) compare the
late launch of the reference register with the early capture of ``edge_beat``, derates included.
Midway between early and late, as the port budgets count, the registers on port paths of the routed
top lay from -3.9 to +16.4 ps around the mean at the slow corner and from -3.1 to +17.5 ps at the
fast one (sign-off: at most +28.4 ps, on ``edge_beat[127]``). Their branch carries more wire than
the rest. The leaves along the 12 um west channel hang on one buffer (``clkbuf_8_3__f``) whose net
spans 140 um, so the routed clock path of ``edge_beat[19]`` holds 53.0 ps of wire at the slow corner
and 51.4 ps at the fast one, against 35.6 ps and 35.5 ps for the reference register
``blk_series[11]``, with 336.9 ps and 185.7 ps of cells against 347.1 ps and 191.5 ps.

The stage estimates price that wire higher than the extraction does. In the run with the skew
limit alone (below), the clock path of ``edge_beat[127]`` after global routing reads 361.3 ps at the
fast corner and 287.2 ps once routed. Its wire segments read 1.5 to 1.8 times their extracted delay
(for example 14.3 against 8.5 ps and 21.9 against 14.0 ps). The port registers then sit far from
the mean in the stage where hold is repaired:

.. list-table::
   :header-rows: 1

   * - stage of ``synth-aim-b``
     - port registers around the mean, slow (ps)
     - fast (ps)
   * - tree built
     - -5.4 to +36.2
     - -5.7 to +30.2
   * - global route
     - -11.1 to +51.0
     - -10.9 to +45.5
   * - routed
     - -3.9 to +16.4
     - -3.1 to +17.5

Hold repair at those two stages padded the input paths for the later clock, and the routed layout
then kept the surplus: ``edge_beat[92]`` met hold at the fast corner by 49.8 ps in the flow's
routed timing, with five hold buffers that cost 195 ps at the slow corner::

   ing_data[83] (in)                     26.8 1064.5
   hold11894/Y (BUFx4_ASAP7_75t_R)       66.6 1147.6
   hold11895/Y (BUFx4_ASAP7_75t_R)       41.7 1189.3
   hold11896/Y (BUFx2_ASAP7_75t_R)       30.0 1219.3
   hold17140/Y (BUFx2_ASAP7_75t_R)       28.2 1247.6
   hold17141/Y (BUFx2_ASAP7_75t_R)       28.3 1275.9
   slack (VIOLATED)                                -4.2

The tree builder also spends skew on timing unless ``-max_skew`` bounds it, which left the channel's
leaves at the late end of the tree.

Change
------

The top builds its tree with ``-max_skew 15``, so that it spends no skew of its own choice, and
with ``-latency_as_skew``. A pre-tree hook of the top finds the input registers of the ingress and
egress links by query (269 registers) and gives their clock pins a latency of 20 ps, which the tree
builds as skew. Against ``-max_skew`` alone, that put the latest of them 8 ps later at the tree
stage and 12 ps later once routed. The later capture gives back at the slow corner part of the
setup that the surplus hold cells take. The slice's flow is unchanged, and the hook adds to the clock stage's key
only for the top.

Other settings were tried at the same placement (the flow reproduces a layout exactly from the
same inputs):

.. list-table::
   :header-rows: 1

   * - tree
     - routed WNS, slow (ps)
     - routed port registers, slow and fast (ps)
   * - stock (``synth-aim-b``)
     - -18.9
     - -3.9 to +16.4, -3.1 to +17.5
   * - ``-max_skew 15``
     - -14.3
     - -5.9 to +6.4, +1.0 to +10.8
   * - and ``-sink_clustering_max_diameter 20``
     - -18.9
     - -12.0 to +2.6, -3.7 to +7.1
   * - and estimates by the extraction rules
     - -22.9
     - -1.5 to +21.3, -3.2 to +19.8
   * - ``-max_skew 15``, input registers 20 ps early
     - -18.7
     - -29.9 to -0.9, -18.5 to -0.4
   * - ``-max_skew 15``, input registers 20 ps late
     - -7.5
     - -8.9 to +18.0, +0.1 to +13.3

Port register positions are midway between early and late arrival, from the flow's own parasitics.
Sign-off's extraction put them about 12 ps later on ``synth-aim-b``.

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - ``synth-aim-b``
     - ``clock-late``
   * - WNS, slow: tree, global route, routed (ps)
     - -0.2, -37.9, -18.9
     - -13.3, -21.5, -7.5
   * - TNS, slow, routed (ps)
     - -257
     - -40
   * - hold, fast: tree, global route, routed (ps)
     - +10.0, +3.5, +9.7
     - +10.0, +10.0, +5.1
   * - port registers routed, slow and fast (ps)
     - -3.9 to +16.4, -3.1 to +17.5
     - -8.9 to +18.0, +0.1 to +13.3
   * - port registers at global route, slow and fast (ps)
     - -11.1 to +51.0, -10.9 to +45.5
     - +4.7 to +32.7, +4.0 to +28.8
   * - clock buffers, core and ring
     - 548 and 17
     - 584 and 33
   * - hold buffers at the tree and at global route
     - 785 and 3,071
     - 644 and 2,209
   * - sign-off setup, func SS (ps)
     - -11.4, 21 ends
     - -4.6, 8 ends
   * - sign-off hold, worst (ps)
     - +8.6
     - +6.4
   * - sign-off port registers from the mean, SS, TT, FF (ps)
     - 28.4, 26.9, 26.0
     - 18.8, 17.9, 16.8
   * - sign-off clock pin slew at TT (ps)
     - 28.0
     - 28.3

Sign-off ran ``--only clocks,slack`` on both layouts. Its ``clocks`` check passed in both modes at
every corner, with the port registers of ``core_clk`` at most 18.8 ps from the mean
(``u_egress.u_edge.out_data[115]`` at the slow corner, ``edge_beat[127]`` at the others). Its setup
miss is still on the ingress::

   fail setup/func/SS: -0.004635 ns (at least 0), ing_data[115] to u_ingress.edge_beat[124]$_DFF_P_/D; 8 of 30373 endpoints miss

That path carries six hold cells (199 ps at the slow corner) and meets hold at the fast corner by
37.7 ps in the flow's routed timing, so the surplus from the stage estimates is smaller but still
there. Removing it needs hold repair that trusts the routed clock arrival more than the global-route
estimate does.

The slices' own registers are not yet at the top's latency. Their clock pins are reached at 213 to
220 ps at the slow corner and 128 to 135 ps at the fast one, and their views give an internal
latency of about 258 ps and 159 ps midway between early and late (at a pin slew of 20 to 40 ps). The
slices' registers then lie 33 to 40 ps after the top's mean at the slow corner and 21 to 28 ps after
it at the fast one (``synth-aim-b``: 31 to 43 ps and 24 to 38 ps), beyond the 30 ps that the plan
asks for. The change moved them little, and how the tree builder weighs the views' insertion delay
was not examined further.

The flow's routed hold at the fast corner fell from +9.7 to +5.1 ps (sign-off: +6.4 ps), below the
flow's 10 ps margin, and the share of SLVT cells rose from 7.9% to 10.6%. Neither the rest of
sign-off, nor routing checks beyond the flow's own, nor the slice were run on this layout.
