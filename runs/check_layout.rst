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

Scan inputs
-----------

The item ``scan:inputs`` walks each ``scan_in[k]`` through buffers and inverters and fails on any load
other than a scan flip-flop's ``SI`` or a lockup latch's ``D``. It backs the top's false path on the
setup of the hop into a slice. It was run once on a copy of the final slice in which a router session
had moved the ``D`` pin of ``u_decoder.u_unpacker.state[3]`` onto the net of ``scan_in[5]``, and
failed there::

   FAIL scan:inputs                  loads other than scan inputs: u_decoder.u_unpacker.state\[3\]$_SDFFE_PP0P_/D
   layout check: FAIL (1)

It passes on the final slice and top of the two-lane runs.

The scan chain walk followed at most eight buffers from a flip-flop to the next scan input. On the
two-lane slice after setup repair, the link from ``u_decoder.u_unpacker.state[3]`` shares that
register's buffer tree nine buffers deep, and chains 2 and 3 were reported broken although they were
whole. The walk now follows up to 32.

