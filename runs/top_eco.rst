Hold trim on the routed top
===========================

The routed ``crd_top`` of the record "Top clock tree and the ingress registers" (run
``clock-late``, slice at 218.592 um) missed setup in sign-off at the slow corner in the functional
mode by 4.6 ps on 8 ends, all from ``ing_data`` or ``ing_stream`` into ``u_ingress.edge_beat``.
Hold repair after the clock tree and at global routing padded these inputs for a later clock
arrival than the routed tree gives, so each of them carries five or six hold cells and keeps 31 to
38 ps of hold at the fast corner in sign-off. In the router's own timing of the routed database::

   ing_data[115] (in)                              1061.6
   hold11652/Y (BUFx2_ASAP7_75t_R)         30.9    1128.4
   hold11653/Y (BUFx2_ASAP7_75t_R)         28.0    1156.4
   hold11654/Y (BUFx2_ASAP7_75t_R)         28.0    1184.4
   hold11655/Y (BUFx4_ASAP7_75t_R)         39.5    1223.9
   hold11656/Y (BUFx4_ASAP7_75t_R)         42.3    1266.2
   hold16963/Y (BUFx2_ASAP7_75t_R)         31.5    1297.7
   u_ingress.edge_beat[124]$_DFF_P_/D       0.1    1297.8
   slack (VIOLATED)                                  -7.5

Change
------

A stage after the final report trims the surplus on the routed database. It reads the routed top
with its extracted parasitics at both corners and takes the setup paths that start at an input
port and end within 10 ps of the period at the slow corner, worst first. On each it changes one
hold cell at a time until the path has 10 ps. A cell can move to the LVT flavour of the same
footprint, which is tried and timed, or be removed, which is judged from the cell's delay on the
worst hold path through it at the fast corner. A change stands only where that hold path keeps at
least 10 ps at the fast corner (12 ps for a removal, whose wire change is estimated). Of the changes
that reach the target, the smallest is taken, so hold is spent no more than needed. Reg-to-reg paths
are left alone.

A removal leaves a gap, which gets filler cells, and one merged net, whose wire is destroyed inside
an incremental global route before detailed routing repairs it. An LVT cell keeps its pins, so its
wires stand. The stage then extracts the layout again, times it, and hands the database to the
flow's final report, which writes the final DEF, netlist and SPEF that the GDS and sign-off read.
Where no input path misses setup the stage says so and leaves the routed results as they are.

The stage keeps the routed results as ``6_routed_*`` and starts from them on every run, so a
changed script never trims a trimmed layout. A new final report removes those copies with the rest
of ``6_*``.

Results
-------

The stage removed 10 hold cells and moved 19 to LVT, all on ``u_ingress.edge_beat`` inputs.
Ten nets were routed again, and detailed routing ended with no violations.

.. list-table::
   :header-rows: 1

   * - cell
     - master
     - change
     - endpoint ``edge_beat``
     - setup gained, slow (ps)
     - hold expected, fast (ps)
   * - ``hold11653``
     - BUFx2_ASAP7_75t_R
     - removed
     - 124
     - 27.9
     - 26.3
   * - ``hold16783``
     - BUFx4_ASAP7_75t_R
     - removed
     - 21
     - 39.2
     - 20.0
   * - ``hold11936``
     - BUFx2_ASAP7_75t_R
     - removed
     - 6
     - 28.2
     - 27.3
   * - ``hold16873``
     - BUFx2_ASAP7_75t_R
     - removed
     - 127
     - 30.7
     - 22.6
   * - ``hold11957``
     - BUFx2_ASAP7_75t_R
     - removed
     - 23
     - 28.3
     - 28.3
   * - ``hold11660``
     - BUFx2_ASAP7_75t_R
     - removed
     - 114
     - 29.6
     - 24.9
   * - ``hold16874``
     - BUFx2_ASAP7_75t_R
     - removed
     - 24
     - 30.2
     - 22.1
   * - ``hold12016``
     - BUFx2_ASAP7_75t_R
     - removed
     - 41
     - 28.9
     - 33.2
   * - ``hold11975``
     - BUFx2_ASAP7_75t_R
     - removed
     - 22
     - 28.2
     - 26.2
   * - ``hold11986``
     - BUFx2_ASAP7_75t_R
     - removed
     - 56
     - 28.5
     - 26.1
   * - ``hold16829``, ``hold11651``, ``hold16796``, ``hold16307``
     - BUFx4_ASAP7_75t_R
     - to BUFx4_ASAP7_75t_L
     - 75, 46, 73, 19
     - 9.9 to 10.4
     - 30.1 to 41.8
   * - ``hold11558``, ``hold17637``, ``hold11746``, ``hold11969``, ``hold16553``, ``hold11568``,
       ``hold11963``, ``hold11946``, ``hold11999``, ``hold11982``, ``hold11952``, ``hold12006``,
       ``hold12012``, ``hold16292``, ``hold16384``
     - BUFx2_ASAP7_75t_R
     - to BUFx2_ASAP7_75t_L
     - 17, 9, 3, 4, 130, 5, 1, 62, 11, 7, 8, 125, 126, 135, 12
     - 7.2 to 7.5
     - 31.8 to 41.7

The router's timing, from its own extraction read for each corner:

.. list-table::
   :header-rows: 1

   * - item
     - routed
     - after the stage
   * - worst setup, slow (ps)
     - -7.5
     - -3.3
   * - ends that miss setup at slow, of them input paths
     - 12, 10
     - 2, 0
   * - setup on the 29 edited ends, slow (ps)
     - -7.5 to below +10
     - +10.7 to +35.1
   * - hold on the 29 edited ends, fast (ps)
     - not recorded
     - +19.7 to +41.9
   * - worst setup, fast (ps)
     - +143.6
     - +145.5
   * - worst hold, slow and fast (ps)
     - +9.7, +5.1
     - +9.7, +5.1

The two remaining misses are the reg-to-reg paths into ``u_refwin.queue_word[112]`` and ``[107]``,
which sign-off reads at +5.9 and +6.7 ps. The worst hold at both corners lies on scan hops
elsewhere and did not move.

Sign-off ran ``--only slack,electrical,routing`` on the routed top and on the result, with the
same slice views:

.. list-table::
   :header-rows: 1

   * - item, functional mode
     - routed
     - after the stage
   * - worst setup, SS, TT, FF (ps)
     - -4.6, +92.5, +142.9
     - +5.9, +96.2, +144.8
   * - ends that miss setup, SS
     - 8
     - 0
   * - worst setup into ``edge_beat``, SS (ps)
     - -4.6
     - +7.9
   * - setup on the 29 edited ends, SS (ps)
     - -4.6 to +16.3
     - +8.4 to +36.9
   * - hold on the 29 edited ends, FF (ps)
     - +28.9 to +44.6
     - +17.0 to +41.8
   * - worst hold, SS, TT, FF (ps)
     - +10.6, +8.7, +6.4
     - +10.6, +8.7, +6.4

The setup at SS now passes, and the slack check fails only because the pending row for that miss
no longer matches a failing item::

   fail pending/setup/func/SS: nothing fails under the pending row crd_top:slack:setup/func/SS: remove the row

The summary figure of setup at SS reads 0.0 ps, against +5.9 ps for the worst path in the check's
table, and was not traced further (the scan lockup latches, which borrow time, read 0.0 ps in the
router's timing). The electrical check passed 13 of 13 items and the routing check 6 of 6.

Run again on its own result, the stage found no input path within 10 ps and left the layout as it
was.

On four threads the stage and the final report after it take under half a minute, and the GDS
merge 40 s.

A first round with a setup target of 5 ps removed one cell and moved 16 to LVT. Sign-off's setup
at the slow corner then passed with +0.9 ps, on ``edge_beat[5]`` from ``ing_stream[2]``, which the
router's timing had put above 5 ps and the stage had not touched. The target was raised to 10 ps for
that reason.

Not run on this layout: the rest of sign-off (DRC, LVS, antennas, equivalence, gate-level
simulation among them), and the stage on a routed top from the new slice outline.
