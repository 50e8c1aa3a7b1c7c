Flat timing of the top
======================

Run ``flat-timing`` timed the routed top of run ``place-repair`` (flow of commit 2dba386, which CI
rebuilt byte for byte at commit 92b718a) with each of the four slices read from the slice's routed
netlist and parasitics, one session for each corner and mode, with the scripts of this record's
commit. Every session met setup and hold at its corner::

   flat timing: PASS
   ref_latency_cycles 7
   reference latency: PASS

.. list-table::
   :header-rows: 1

   * - session
     - worst setup (ps)
     - worst hold (ps)
     - worst path
   * - slow, func
     - +8.1
     - +13.7
     - both on input ports: ``ing_data[58]`` and ``ing_data[82]`` into ``u_ingress.edge_beat``
   * - slow, shift
     - +4,134.9
     - +13.7
     - setup on a scan hop into ``u_slice2``, hold on ``ing_data[82]``
   * - fast, func
     - +140.0
     - +2.0
     - both on input ports: ``ing_data[73]`` and ``ing_data[82]``
   * - fast, shift
     - +4,547.4
     - +2.0
     - setup on a scan hop into ``u_slice2``, hold on ``ing_data[82]``

Each session times both setup and hold. The sign-off corners are setup at the slow corner and hold
at the fast one, and the other two checks are judged as well.

The port budgets' reference register
------------------------------------

The earlier reading of flat timing (record "Whole sign-off after the slice's placement repair")
missed setup by 2.7 ps on ``ing_data[58]`` to ``u_ingress.edge_beat[67]``, which sign-off reads at
+9.2 ps, and put the difference down to a mean clock arrival 12.2 ps later over all registers than
over the top's own. The means do not differ so. The session read the constraints before the
parasitics, and ``at_mean_arrival`` picks its reference register as the constraints are read.
Without wires it picked ``u_slice2/u_decoder.g_lane[1].u_lane.g_series[2].g_on.picked[1]`` (275.0 ps
early, 316.5 ps late), whose clock with the wires arrives at 483.1 ps early and 549.0 ps late.
Midway it lies at 516.1 ps, 10.2 ps after the mean of 505.9 ps, and the input budgets started that
much late.

The session now reads the parasitics before the constraints, and again after them, because the
constraints' loads are timed only from the next reading. The reference register is then
``u_ingress.stream_state[1150]``, midway at the mean:

.. list-table:: Input port path ``ing_data[58]`` to ``u_ingress.edge_beat[67]``, slow corner
   :header-rows: 1

   * - item
     - constraints before parasitics
     - parasitics first
   * - reference register, clock arrival midway (ps)
     - 516.1
     - 505.9
   * - reference register, late arrival (ps)
     - 549.0
     - 538.2
   * - setup slack (ps)
     - -2.7
     - +8.1
   * - worst hold at the fast corner (ps)
     - +6.1
     - +2.0

Each session prints the mean clock arrival over all rising-edge registers of each clock and over
the top's own, midway between early and late, with the reference register that the constraints
picked and the top register nearest the top's mean. In a flat session ``at_mean_arrival`` counts the
slices' registers as well: its register lies within 0.1 ps of the mean over all 142,378 registers,
of which 12,822 are the top's.

.. list-table:: Mean clock arrival (ps), func mode
   :header-rows: 1

   * - corner
     - clock
     - all registers
     - top's own
     - reference register, early and late
   * - slow
     - ``core_clk``
     - 505.9
     - 509.6
     - 473.5 and 538.2
   * - slow
     - ``ring_clk``
     - 216.7
     - 216.7
     - 202.7 and 230.8
   * - fast
     - ``core_clk``
     - 310.0
     - 311.7
     - 290.4 and 329.6
   * - fast
     - ``ring_clk``
     - 129.8
     - 129.8
     - 121.7 and 137.9

The two means of ``core_clk`` agree within 3.7 ps, and the mean over all registers is the earlier
one. The shift sessions give the same figures.

Path classes
------------

Every path falls in one class by the levels of its start and its end: top input port, top register
or macro, or a register or macro of one slice. The judging script requires the worst slack of each
session to be the worst of one class. Scan shift (paths ending at a scan input of a flip-flop) and
the crossings between the clocks are shown beside the classes.

.. list-table:: Worst slack of each class (ps)
   :header-rows: 1

   * - class
     - slow func setup
     - slow shift setup
     - fast func hold
     - fast shift hold
   * - register to register in the top
     - 70.9
     - 4,556.0
     - 9.9
     - 9.9
   * - register to register in a slice, worst of the four
     - 25.6
     - 9,116.6
     - 8.3
     - 8.3
   * - top into a slice, worst of the four
     - 142.8
     - 4,134.9
     - 51.0
     - 51.0
   * - slice into the top, worst of the four
     - 39.4
     - 4,584.9
     - 33.4
     - 33.4
   * - top input ports
     - 8.1
     - 5,691.8
     - 2.0
     - 2.0
   * - top output ports
     - 78.1
     - 5,992.0
     - 31.5
     - 31.5
   * - reference read stages
     - 85.2
     - not timed
     - 13.7
     - not timed
   * - scan shift
     - 175.5
     - 4,134.9
     - 8.3
     - 8.3
   * - ``core_clk`` to ``ring_clk``
     - 655.1
     - 4,556.0
     - no hold check
     - 182.3
   * - ``ring_clk`` to ``core_clk``
     - 165.9
     - 5,019.9
     - no hold check
     - 4,855.9

No path runs from one slice into another or from a top input to a top output, and no top input
reaches a slice register without a top register between. The four slices' internal paths read the
same slack in every placement, 25.6 ps of setup on lane 0's multiply (``p4_x[24]`` to
``p5_product_high[19]``) and 8.3 ps of hold on a scan input in the rebuilder. The register paths'
least hold in the func sessions is on scan inputs as well, because the flip-flops' scan inputs keep
their hold check with ``scan_en`` at 0.

The worst input hold path at the fast corner counts from the reference register's early arrival::

   Fanout    Cap   Slew  Delay   Time   Description
                           0.0    0.0   clock core_clk (rise edge)
                         290.4  290.4   clock network delay (propagated)
                           0.0  290.4 v input external delay
        1   17.0   27.8    7.0  297.4 v ing_data[82] (in)
        1   11.8   37.0   41.4  338.8 v rebuffer531/Y (BUFx2_ASAP7_75t_R)
                   41.6    6.5  345.3 v u_ingress.edge_beat[91]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                         332.5  332.5   clock network delay (propagated)
                           8.0  340.5   clock uncertainty
                           2.8  343.3   library hold time
                                  2.0   slack (MET)

The worst stage of the reference read is an arbitration path from slice 3's request word to bank 0's
address register::

   Fanout    Cap   Slew  Delay   Time   Description
                         546.4  546.4   clock network delay (propagated)
        6   12.9  165.9  136.8  683.2 ^ u_refwin.request_word[74]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        1    7.9   63.0  105.2 1285.4 v _063022_/Y (AO332x2_ASAP7_75t_R)
                   63.3    2.9 1288.3 v u_refwin.g_bank[0].u_bank.address_row[6]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                         472.5 1381.5   clock network delay (propagated)
                          38.9 1393.3   clock reconvergence pessimism
                         -19.9 1373.4   library setup time
                                 85.2   slack (MET)

The worst path of every class, of the slice ports and of the stages stands in full at the end of
each session's log.

Reference read of every bank by every slice
-------------------------------------------

Every stage of the seven-cycle read meets setup and hold at both corners for every pair of bank and
slice, 92 stages in all. The table gives the setup slack of each stage at the slow corner and the
worst hold slack of the pair's seven stages at the fast corner. The bench's count comes from the
``latency`` run of the top's whole sign-off run on the same layouts. The latency monitor keeps the
least and the greatest count of each bank over all slices, so the bench gives one count for each
bank and not for each pair. Its four rows of a bank repeat that count.

.. include:: flat_timing_pairs.rst

The slice port table of the budgets document and the table above were written by the judging
scripts' ``--rst`` option from this run's sessions.

Checks on bad inputs
--------------------

``make flat-timing-bad`` runs the four sessions on a copy of the constraints with an 800 ps period.
Flat timing then failed with 11 misses, among them the slices' multiply paths at -83.4 ps, the
top's own registers at -38.1 ps and the input path at -100.9 ps, and the target passed::

   miss slow func setup class input_top -100.9 ps (ing_data[58] to u_ingress.edge_beat[67]$_DFF_P_/D)
   miss slow func setup class register_top -38.1 ps (u_refwin.request_word[74]$_DFF_P_/QN to u_refwin.queue_word[130]$_DFFE_PP_/D)
   flat timing: FAIL (11)

The judging script also failed on copies of the good sessions' logs with one log removed, the last
line cut, a garbled line in the class section, the slice port section removed, one stage line
removed, a tool warning inside the port section, one negative class slack, and a session's worst
slack that no class holds. The latency script failed on a negative stage, a missing session, and a
bench log without bank 5 or with a count of 8.

Open
----

* The bench does not count the read latency of each pair of bank and slice.
* The least hold of flat timing is 2.0 ps, on the input ports at the fast corner. Sign-off read
  +6.3 ps of hold on another input port path of the same layout. The difference was not analysed
  beyond the reference register, whose early arrival is 2.1 ps before that of the top register
  nearest the top's own mean.
* The SRAMs have typical timing views only, as in every other reading of the layouts.
