Two-lane top, floorplan to GDS
==============================

``crd_top`` was taken from synthesis to GDS on the two-lane slice's views, written from the routed
slice in one session a corner (``make abstract``). The floorplan holds the four slices in the corners
(u_slice0 R0, u_slice1 MY, u_slice2 MX, u_slice3 R180), two columns of four banks with their pins
facing the crossbar, 12 um channels between the north and south slices, and the M8 and M9 straps.
Every run passed the layout check at placement and at the end, with 16 chains of 827 to 828 own
flip-flops, four slice segments each and a lockup latch at every hop between levels.

Runs
----

The first run stopped in the macro placement step: the ingress credit region read the slices'
outlines through ``expr`` on an odb object (``invalid bareword "yMax"``). With that mended, run a
reached GDS. Sign-off's timing group (``signoff run signoff/crd_top.toml --only timing``) then found
four faults of the scan set-up, which runs b and c mended:

.. list-table::
   :header-rows: 1

   * - miss (slow corner unless named)
     - cause
     - change
   * - ``scan_in[0]`` to a ring node's ``SI``, -121 ps
     - the flow's variant of the constraints dropped the setup of the scan ports, and chain 0 started
       on ring flip-flops, so its input crossed to the ring clock against the 909 ps bound
     - the flow times ``scan_in`` and ``scan_out``; the ring flip-flops sit in the middle of chain 0
   * - ``scan_lockup_5_out/Q`` to ``scan_out[5]``, -408 ps
     - a lockup latch after the last slice launched on the falling edge into a 454 ps output budget
     - no latch at a chain's end, which is no hop between levels
   * - 1,281 ends in the shift mode, -237 ps
     - the tester runs both clocks as one, and the ring tree (129 ps) is 320 ps earlier than the
       core tree; 1,280 ends are data pins of core flip-flops fed by ring registers, one is the
       chain's hop from ring to core
     - lockup latches on the launching clock where a chain changes clock; data pins of core
       flip-flops leave their hold against the ring clock out in shift, with the reason in the SDC
   * - ``u_slice0/core_clk`` minimum period, -8.3 ps
     - the slice's own worst path, in its timing view
     - none at the top

The scan ports got a third of the period on each side in the functional mode (``[[timing.port]]``
``scan_*``), because a chain ends in a slice whose scan outputs come 594 ps after the clock at the
slice's pin. The top's false path on the setup of the hop into a slice rests on the layout check's
``scan:inputs`` item, which shows on the slice's layout that a scan input reaches ``SI`` pins alone.

Results
-------

Run d is run c with the HB delay cells barred again (see the slice's hold record), which took the
delay cells off the ingress port buffers and hold repairs.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - WNS, slow (ps)
     - TNS, slow (ps)
     - hold, fast (ps)
     - cells
     - utilization
   * - a
     - placed
     - +37.2
     - 0
     - +0.5
     - 56,023
     - 83%
   * - a
     - final
     - -8.3
     - -28
     - +7.5
     - 56,553
     - 83%
   * - b
     - final
     - -37.0
     - -232
     - +8.5
     - 56,771
     - 83%
   * - c
     - final
     - -27.5
     - -460
     - +7.2
     - 57,275
     - 83%
   * - d
     - placed
     - +15.7
     - 0
     - +3.7
     - 56,457
     - 83%
   * - d
     - final
     - -11.8
     - -55
     - +2.6
     - 57,900
     - 83%

The top synthesizes to 46,432 cells, 13,247 of them registers. Global routing left 4 to 43 tracks
of overflow, and detailed routing ended with no violations in every run. A top run takes about
4.5 minutes on four threads, with a peak of 2.3 GB.

Sign-off's timing group on run d passed setup in both modes (+1.9 ps at the slow corner, on
``u_ingress.edge_beat[103]``), and left these misses::

   fail min_period/func/SS: -0.002844 ns (at least 0), u_slice0/core_clk; 4 of 4 endpoints miss
   fail hold/func/FF: -0.001402 ns (at least 0), ing_data[11] to u_ingress.edge_beat[20]$_DFF_P_/D; 1 of 30420 endpoints miss
   fail hold/shift/SS: -0.009775 ns (at least 0), core_rst_n to u_reset.u_core_sync.u_sync.first_stage$_DFF_P_/D; 1 of 30430 endpoints miss

The first is the slice's own worst path, seen through its view. The third comes from the shift
mode, which times the resets' hold against the tester while the functional mode cuts it, so the
flow never padded it; the flow's variant of the constraints now keeps that hold. (Cutting it in the
shift mode as well failed sign-off's ``constrained`` check, since the resets keep their setup there.)
The second is
the ingress input registers ``u_ingress.edge_beat``, 95 um into the west channel, which run c
showed plainly. The input delay of 590 ps counts from the mean arrival, which the register
``u_ingress.blk_series[11]`` gives (446.7 ps slow, 232.8 ps fast). ``edge_beat[19]`` was clocked at
397.0 ps slow and 275.1 ps fast, on a branch of long wires whose delay does not shrink at the fast
corner as the buffers' does. It is 50 ps early for setup at the slow corner and 42 ps late for hold
at the fast one, so the ingress inputs have almost no window left between the two, and each hold
cell costs two to three times its fast delay at the slow corner. In run c, with HB cells::

   ing_data[10] (in)                                   20.6  1057.3
   rebuffer519/Y (HB1xp67_ASAP7_75t_R)                 60.4  1117.7
   hold13403/Y (HB4xp67_ASAP7_75t_R)                  102.4  1220.0
   hold15106/Y (HB1xp67_ASAP7_75t_R)                   36.9  1256.9
   hold15553/Y (HB1xp67_ASAP7_75t_R)                   33.1  1290.0
   slack (VIOLATED)                                           -27.5

Clock latency at the top (run a, final, derates included) runs from 379 to 493 ps at the slow
corner, the slices' internal latency from their views included, and from 226 to 300 ps at the fast
one. The plan asks for one latency within 30 ps; the tree was not balanced further.
