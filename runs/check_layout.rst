Layout check on a spoiled placement
===================================

The layout check (``scripts/check_layout.tcl``, run as ``make check-LEVEL STAGE=...``) was run once on
a placement that was spoiled on purpose, to see that it fails. The placement was a stand-in slice with
the release's ports and macros, placed by the flow. A router session then turned one table SRAM to
R180, moved the pin of ``blk_data[5]`` to the north edge and cut the scan input of one flip-flop, and
the check was run on the result with ``MAX_ROUTING_LAYER=M7``. All four faults were found, and the
check ended with ``layout check: FAIL (6)``::

   FAIL settings:top_layer           MAX_ROUTING_LAYER M7
   FAIL macros:halo                  2771 cells inside a 2.0 um halo
   FAIL macros:orientation           g_lane\[0\].u_lane.u_table.g_part\[0\].u_ram R180
   FAIL pins:sides                   blk_data[5] north 251.9
   FAIL scan:chains                  broken: 12, flip-flops off the chains 63, on two 0
   FAIL scan:balance                 own flip-flops per chain 86 to 150

The same check passed on the unspoiled placement, on the stand-in top, and on the placed and final
release layouts of both levels listed in ``runs.csv``.

Two faults of the check itself were found on real layouts and mended: an edge test with a 1 dbu
tolerance put east-edge pins on the north edge, and the scan enable walk did not pass through the
buffers, inverters and ``CKINVDC`` cells that repair puts on ``scan_en``.

Not covered: the pin-edge soft strip is not held to be empty, and the routing-layer rule only counts
nets once they are routed.
