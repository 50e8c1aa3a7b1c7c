Hold repair on the two-lane slice
=================================

The first run of ``crd_slice`` at ``LANES = 2`` reached GDS, but the repair after the clock tree
inserted 25,776 hold buffers and stopped at the resizer's buffer limit, and the repair at global
route added 10,962 more. The 111,405 synthesized cells became 160,511, and utilization rose from the
planned 63% to 72%.

Cause
-----

The hold paths were read after the clock tree and before any repair, in a router session that built
the tree as the flow does. Of the 29,653 clock sinks, 28,107 ends had less than the 25 ps that
``HOLD_SLACK_MARGIN`` asked for, and 26,547 of them were scan inputs. A scan hop is a bare wire from
one flip-flop's ``QN`` to the next one's ``SI``, so its hold slack is the clock-to-output delay less
the hold time, the 8 ps of hold uncertainty and the skew between the two flip-flops::

   clock network delay (propagated)   154.2
   u_block_input.beat_data[90]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)        29.5   183.7
   u_rebuilder.u_builder.g_buffer[1].g_entry[21].bases[26]$_DFF_P_/SI          183.7
   clock network delay (propagated)   188.2
   clock uncertainty                    8.0
   clock reconvergence pessimism       -6.7
   library hold time                    7.0
   slack (VIOLATED)                   -12.8

Two flip-flops under one leaf buffer have about 14 ps of hold slack at the fast corner, and each hop
into another leaf's cluster loses the skew between the leaves and the 5% derates on the unshared
part of the tree. The chains were stitched after global placement in strips across the die, each
sorted upward, so that a chain zigzagged between neighbouring leaf clusters: 18,153 of the hops
crossed from one leaf net to another. With a 25 ps margin nearly every hop needed a hold cell, and
the HB delay cells were barred with the platform's ``*xp*`` cells, so each took a buffer.

The other ends were the table SRAMs' write data and the FIFOs' write data (about 50 ps of hold at
the fast corner), and the reference response inputs, whose minimum input delay of 0 ps counts from
the mean clock arrival while their registers are clocked up to 27 ps later.

Fix
---

Three changes were tried one at a time on the placed database, with hold repair alone:

.. list-table::
   :header-rows: 1

   * - margin (ps)
     - HB cells
     - scan hops by leaf net
     - ends under the margin
     - hold cells
   * - 25
     - barred
     - no
     - 28,107
     - 25,776 (limit reached)
   * - 5
     - barred
     - no
     - 5,277
     - 8,690
   * - 5
     - free
     - no
     - 5,277
     - 7,862
   * - 5
     - free
     - yes
     - 1,166
     - 1,658
   * - 10
     - barred
     - yes
     - 1,989
     - 2,466

The flow now reorders each chain's flip-flops after the clock tree, before the repair
(``flow/scan_reorder.tcl``, from ``flow/post_cts.tcl``). Within each run of bare hops, with its first
and last flip-flop kept, the flip-flops are taken leaf net by leaf net, nearest first. Chain
membership, length and ends are unchanged. This cut the hops between leaf nets from 18,153 to 3,808.
``HOLD_SLACK_MARGIN`` is 10 ps: routing after the last repair took up to 9 ps of it, and hold paths
inside a slice read 4 to 6 ps worse in flat timing at the top.

The HB delay cells saved little once the hops were reordered, and a first full run with them freed
showed their cost elsewhere: the port buffers and the timing-driven placement's buffers became
``HB1xp67`` (2,077 of them in the placed slice), and the placed setup fell from -184 to -265 ps. At
the top, the HB1 port buffer and three HB hold cells on the ingress inputs cost 230 ps of setup at
the slow corner. They are barred again, as the platform has them.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - hold cells after the clock tree
     - 25,776
     - 2,923
   * - hold cells at global route
     - 10,962
     - 586
   * - cells at the end
     - 160,511
     - 127,947
   * - utilization at the end
     - 72%
     - 66%
   * - setup, placed, slow (ps)
     - -183.7
     - -183.7
   * - setup, final, slow (ps)
     - +28.4
     - -2.8
   * - hold, final, fast (ps)
     - -27.9 (SPEF read once)
     - +2.8 (SPEF read for each corner)
   * - global route overflow (tracks)
     - 109
     - 122
   * - detailed route violations
     - 0
     - 0

The slice takes about 6 minutes from the floorplan to GDS on four threads, with a peak of 2.5 GB.
The final setup miss is one end of lane 0's multiply, ``p4_x[14]`` to ``p5_product_low[23]``
through 13 cells (-2.8 ps). The hold figure before the change came from a report that read the SPEF
once in a session with both corners, so the two hold figures are not measured alike. The final
report (``scripts/report_stage.tcl``) now reads the SPEF for each corner. On the run with the HB
cells freed (the same netlist), sign-off's timing group read -0.27 ps of setup where this report read
-8.3 ps, and +6.3 ps of hold at the fast corner where it read +1.2 ps.

The layout check at ``4_cts`` and ``6_final`` first failed ``scan:chains`` on chains 2 and 3. The
chains were whole: after setup repair the link from ``u_decoder.u_unpacker.state[3]`` shares that
register's buffer tree and sits nine buffers deep, past the check's walk of eight. The walk now goes
32 deep, and the check passes at every stage.
