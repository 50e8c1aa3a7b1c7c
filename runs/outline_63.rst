Slice outline at 63%, synthesis aim and supply grid
===================================================

The first full-size slice routed at 68% of its 214.272 um core, against the specification's 63%, and
placed at -79.1 ps on the unpacker's error kind (run synth-aim). A whole sign-off run of that slice,
the first one made, then failed only the static drop on VDD and the missing record file. This record
follows the runs that set the final outline. Every run below used four threads, and each figure is
from the flow's own reports at the slow corner (setup) and the fast corner (hold).

Whole sign-off of the committed slice
-------------------------------------

``signoff run signoff/crd_slice.toml`` on the layout of run synth-aim took 38 minutes, and 27 checks
passed, among them bench, coverage, mutants, gatesim, equiv, rtl, drc, lvs, routing, slack, clocks
and electrical::

   FAIL  ir           1 of 2 items passed, 1506 s
           fail drop/VDD: 1.2817 % (at most 1), 8.97 mV at clkbuf_leaf_591_core_clk (160.164, 124.47)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for crd_slice: run once with --record, and commit it

The cell rails reached the M5 straps every 5.4 um through one via stack at each crossing. The M5
straps now stand 2.7 um apart, which halves the rail length and doubles the stacks. On the 227.52 um
slice that gave 0.42% on VDD and 0.36% on VSS at 78.4 mW (``--only power,ir``).

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - die (um)
     - cells at synthesis
     - placed WNS (ps)
     - final WNS / hold (ps)
     - utilization
   * - outline-a
     - unpacker error kind set from the state
     - 227.52
     - 115,466
     - -112.8
     - not routed
     -
   * - outline-b
     - synthesis aims at 85% of the period
     - 227.52
     - 113,207
     - +22.9
     - +13.8 / +4.6
     - 62%
   * - outline-c
     - M5 straps at 2.7 um
     - 227.52
     - 113,207
     - +23.2
     - +27.5 / +5.4
     - 62%
   * - outline-d
     - clock-path slew limit of 75 ps
     - 227.52
     - not read
     - +3.6
     - +14.1 / +7.8
     - 62.17%
   * - outline-e
     - die from the routed area
     - 225.936
     - same netlist
     - -70.0
     - +20.9 / +7.3
     - 63.09%
   * - outline-f
     - no full adder cells
     - 225.936
     - 117,108
     - -11.8
     - +26.0 / +7.6
     - 64.21% (fail)
   * - outline-g
     - die from the routed area
     - 227.952
     - 117,108
     - -67.1
     - +14.7 / +4.8
     - 62.86%

The utilization column of outline-d to outline-g is the project's utilization check, and the others
are the flow's rounded figure. The synthesis log of outline-d was overwritten before it was read.

At the synthesis aim of 90%, the placed slice missed by -112.8 ps on lane 1's 13 x 10 multiply
(``p4_x`` to ``p5_product_high``), a path that had placed at +6.0 ps before the unpacker change: the
synthesis result moved with a small change elsewhere. At 85% the slice placed at +22.9 ps. With the
clock slew limit and on the smaller die, lane 1's multiply again placed at -70.0 ps, this time through
three FAx1 sums of 106 to 123 ps on 100 ps slews::

     1    1.5   79.6  106.1  517.1 v _169327_/SN (FAx1_ASAP7_75t_R)
     3    2.0  101.6  122.8  639.9 v _169333_/SN (FAx1_ASAP7_75t_R)

Synthesis is now kept off the kit's only full adder, which comes in one weak size. The slice then
placed at -11.8 ps for 1.1% more cell area, which moved its utilization over 64%. The die was set again
from that routed area, at 227.952 um (4,749 M4 pitches).

On that die the same netlist placed at -67.1 ps on one path, from lane 1's series buffer count to the
rebuilder's ``mq`` capture, through two unrepaired loads of 11 and 14 fF; the next endpoint is at
-37.9 ps::

     4   11.0  175.4  129.7  209.9 ^ _140547_/Y (AND4x1_ASAP7_75t_R)
     1   13.7  216.2  155.7  876.0 ^ _193726_/Y (AO22x1_ASAP7_75t_R)

The placed figure of one netlist moved from -11.8 to -67.1 ps with a die 2 um wider on each side, and
every run met setup and hold after routing. The slice's placement target of about -45 ps is therefore
not held at the final outline.

Top
---

The top of outline-g, with the clock tree of the balance record, placed at +20.0 ps and routed at
-11.8 ps in the ``core_clk`` group on the ingress inputs (``ing_data[118]`` to
``u_ingress.edge_beat[127]``) and -8.0 ps on ``u_refwin.queue_word``. The hold-trim ECO stage
(*Hold trim on the routed top*) removed 8 hold cells and swapped 7 to LVT on those inputs, which then met by
+10.5 to +27.1 ps. Hold was +10.0 ps. Utilization is 83%, with the slices and banks as macros.

The flow's worst path, -31.7 ps on 259 ends, ran from ``core_rst_n`` into the ring counters and the
latency monitor, and a first whole sign-off run of the top read it too::

   fail setup/func/SS: -0.028556 ns (at least 0), core_rst_n to u_ring.g_slice[0].g_counter[0].u_counter.count[31]$_DFFE_PP_/D; 259 of 30373 endpoints miss, by 1.879 ns in all

Synthesis had merged the reset synchronizer's test bypass (``scan_mode ? async_rst_n :
synced_rst_n``) into an OA222 with the logic behind it, where the case analysis on ``scan_mode`` no
longer cuts the arc from the port, and the port's input delay counted from the mean clock arrival,
548 ps, which left 361 ps of the 909 ps bound. The resets are asynchronous and enter a two-stage
synchronizer, so their input delays were removed, and the bound now counts from the port. In run
outline-h the synthesized netlist and the placement were unchanged, the flow routed at -16.7 ps on 11
ingress input ends, and the ECO stage took them to +10.7 ps with +3.6 ps of hold in the flow's report.
The same sign-off run failed the equivalence check on the slices' scan inputs, which the RTL ties to
0 and the stitch connects to the chains::

   fail macros: 64 of 3900 macro inputs differ from the synthesised netlist: u_slice3/scan_in[0], ...

With ``scan_en`` at 0 those inputs reach only the unselected SI pins of each slice chain's first
flip-flop, so the configuration now holds ``crd_slice/scan_in`` at 0 for the comparison, beside
``scan_en``. The check then passed on the outline-g top (``--only equiv``, 44 s). That first run was
stopped after these two results.

A second whole run of the outline-h top failed three checks. Structure and crossings failed because
the top's configuration listed neither the 66 scan lockup latches nor any crossing (13,796 unlisted);
with the latches under ``[[allow]]`` and seven ``[[crossing]]`` entries both passed
(``--only structure,crossings``). Slack failed hold in the shift mode into the core reset
synchronizer::

   fail hold/shift/SS: -0.020544 ns (at least 0), core_rst_n to u_reset.u_core_sync.u_sync.first_stage$_DFF_P_/D

With the resets unclocked in the functional constraints, the flow no longer saw their hold, which it
had padded for the shift mode. The flow's constraints now keep a minimum input delay of 0 on both
resets. In run outline-i the top routed at -13.7 ps on 7 ingress ends before the ECO stage and at
+10.2 ps after it (8 hold cells removed, 3 swapped), with +9.7 ps of hold, and sign-off's slack and
clocks checks passed (setup +17.2 ps, hold +7.0 ps). That second run was stopped after these results.
