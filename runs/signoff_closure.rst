Sign-off of the whole subsystem
===============================

``make signoff THREADS=4`` ran in a clean clone of the main branch, with an empty build folder, one
step after the other and nothing else on the machine beside the two whole sign-off runs. Run
closure-b signed off both levels. It built
both levels from synthesis to GDS, the top's hold-trim ECO stage included, ran ``signoff run`` on
the slice and then on the top, and then every project check.

Run closure-a
-------------

Commit 0e789a2: the RTL with review findings DR-19 to DR-21 fixed, the benches of DR-21 to DR-23,
and the top grid of *Top static drop at the slices' pin middles*. The run took 127 minutes: both layouts 10 minutes,
the slice's sign-off 51, the top's 56 and the project checks 10. Both final DEF files are byte for
byte those of the main checkout's build of the same inputs.

::

   SIGNOFF PASS crd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL crd_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults
     fail cell_area_um2: 9484.2, recorded as 8975.5 (within 180)
     fail excepted_endpoints: 4251, recorded as 8793 (within 0.02)
     fail synth_cells: 48993, recorded as 46216 (within 924)
     fail timed_endpoints: 63888, recorded as 61152 (within 1.22e+03)

.. list-table::
   :header-rows: 1

   * - check
     - slice
     - top
   * - setup, func SS (ps)
     - +25.0, lane 0's multiply stage
     - +11.6, ``ing_data[100]`` to ``u_ingress.edge_beat[109]``
   * - hold, func FF (ps)
     - +7.4
     - +7.3
   * - port registers from the mean, SS (ps, limit 45.5)
     - 13.0
     - 16.8
   * - clock-pin slew at TT (ps, limit 60)
     - 39.6
     - 39.4
   * - static drop, VDD and VSS (limit 0.5% and 2.5%)
     - 0.36%, 0.37%
     - 1.72%, 1.96%
   * - power on the workload run, TT
     - 77.16 mW
     - 386.1 mW
   * - line and branch coverage
     - 96.6%, 94.0%
     - 97.4%, 95.1%
   * - mutants, all and control
     - 28 of 30, 20 of 20
     - 27 of 30, 20 of 20
   * - DRC on the deck's windows
     - 0 judged markers (74,958 in rules that stock blocks break)
     - 0 judged markers (306,398 likewise)
   * - RTL against the routed netlist
     - 32,309 of 32,381 next states proved, the rest in 64 random runs
     - 13,886 of 13,931 proved, the rest in 64 random runs
   * - synthesized cells
     - 116,998 (117,006 with macros)
     - 48,993 (49,005)

The top's ``record`` item failed because the recorded figures in ``runs/signoff.csv`` were those of
layout place-repair, and the RTL fixes moved four of them by more than 2%. The reference window now
keeps eight header starts for each slice, which took the top from 46,191 synthesized cells (with
DR-19 and DR-20 alone) to 48,993, and the endpoints
under an exception fell from 8,793 to 4,251, as the reset bound no longer reaches registers through
logic merged with the test bypass. The slice's figures stayed within 2%.

Project checks:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - utilization of the slice
     - 62.87% (62% to 64), pass
   * - channels between slices
     - 11.688 um (at most 12), pass
   * - clock-tree slew, slow corner
     - 59.1 ps slice, 61.9 ps top (limit 75), pass
   * - scan flush
     - 16 chains of each level, flushed in 2,280 cycles (slice) and 9,223 (top), pass
   * - four-state reset check
     - pass at both levels
   * - flat timing
     - FAIL: setup -26.1 ps at SS, ``ing_data[98]`` to ``u_ingress.edge_beat[107]``
   * - flat timing on constraints with an 800 ps period
     - fails, as it must (15 misses)
   * - reference latency
     - not judged, because flat timing failed
   * - static drop with the slices' current spread along their pins
     - 0.81% VDD, 0.85% VSS (limit 2.5%), pass; the one-bump copy fails at 639%, as it must
   * - equivalence of the routed netlists
     - slice in 52 s, top in 13 s, pass
   * - SLVT share
     - FAIL: the stage report it reads was not made. Made afterwards: 2.9% and 4.4% (limit 28%)

Flat timing
   The input path that fails meets setup in sign-off by +11.6 ps. In flat timing the port budgets
   count from the mean clock arrival over all 143,062 registers, 541.3 ps at the slow corner and
   329.8 ps at the fast one, against 513.0 ps and 310.4 ps over the top's own 13,506. The slices'
   registers lie 31 ps after the top's at the slow corner. On layout place-repair they lay within
   4 ps. The slice's own mean clock arrival rose from 280.6 to 299.8 ps at the slow corner in its
   sign-off, while the tree of the top still balances the slices' clock pins by the clock tree path
   of their timing view.

SLVT share
   ``make signoff`` read the stage report of each level without making it. The target now makes
   the report first.

Top clock tree and hold trim
----------------------------

The tree of the top was built again from the placed top of closure-a with four latencies, routed
with three threads, trimmed by the ECO stage, and timed flat. A latency on the top's registers
builds later leaves for them. One on the slices' clock pins builds earlier ones for the slices.

.. list-table::
   :header-rows: 1

   * - latency asked for
     - flow setup and hold after the trim (ps)
     - flat means, all minus top's, SS and FF (ps)
     - flat timing
   * - none (closure-a)
     - +2.6, +7.6
     - +28.3, +19.4
     - -26.1 ps setup on an input path
   * - top's registers +20 ps
     - +5.6, +8.5
     - -16.8, -11.1
     - pass, setup +16.8
   * - top's registers +28 ps
     - -4.4, +1.5
     - -19.7, -8.7
     - pass
   * - top's registers +36 ps
     - -10.6, +9.8
     - -3.9, -1.4
     - -8.9 ps setup on ``ing_link_ack``
   * - slices' clock pins -28 ps
     - +1.9, +7.8
     - -3.1, -0.3
     - pass, setup +2.2

Only the latency at the slices' clock pins puts the slices' registers on the top's mean at both
corners. Its input paths then met setup by 1.9 ps in the flow, and the ECO stage left them as they
were, because it acted only when an input path missed. It now takes every input path that ends
within its target of 10 ps, and detailed routing runs after swaps alone too, since a swapped
flavour's pins were not routed again before (the extraction refused the first such layout with 32
faults). On the same routed layout the trim swapped 17 hold buffers to faster flavours:

::

   eco before: setup slow 1.9 fast 143.1, 0 ends miss at slow, hold slow 21.6 fast 7.8 (ps)
   eco after: setup slow 10.2 fast 143.1, 0 ends miss at slow, hold slow 21.6 fast 7.8 (ps)

Flat timing of that layout met setup by 10.6 ps at the slow corner and hold by 6.8 ps at the fast
one, with the two means 3.1 ps apart at SS and 0.3 ps at FF. Commit 4b96d1e makes both changes.

Run closure-b
-------------

Commit 4b96d1e, with ``SIGNOFF_FLAGS=--record``: the flow of closure-a with the slices' clock pins
asked 28 ps early and the hold trim above. The run took 109 minutes (layouts 7, slice 46, top 57,
project checks 9), and ``make signoff`` exited 0. Both levels are signed off::

   SIGNOFF PASS crd_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS crd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The record item is not applicable in a run that records: the runs wrote their figures to
``runs/signoff.csv``, which is committed from this run. The slice's layout is that of closure-a,
byte for byte, and the top's routed layout before the trim is that of the trial above. The trim
swapped 17 hold buffers, as in the trial::

   eco before: setup slow 1.9 fast 143.1, 0 ends miss at slow, hold slow 21.6 fast 7.8 (ps)
   eco after: setup slow 10.2 fast 143.1, 0 ends miss at slow, hold slow 21.6 fast 7.8 (ps)

.. list-table::
   :header-rows: 1

   * - check
     - slice
     - top
   * - setup, func SS (ps)
     - +25.0, lane 0's multiply stage
     - +11.6
   * - hold, func FF (ps)
     - +7.4
     - +5.7
   * - port registers from the mean, SS (ps, limit 45.5)
     - 13.0
     - 31.1
   * - clock-pin slew at TT (ps, limit 60)
     - 39.6
     - 40.7
   * - static drop, VDD and VSS (limit 0.5% and 2.5%)
     - 0.36%, 0.37%
     - 1.72%, 1.96%
   * - power on the workload run, TT
     - 77.16 mW
     - 386.5 mW
   * - line and branch coverage
     - 96.6%, 94.0%
     - 97.4%, 95.1%
   * - mutants, all and control
     - 28 of 30, 20 of 20
     - 27 of 30, 20 of 20
   * - DRC on the deck's windows
     - 0 judged markers
     - 0 judged markers
   * - placed cells
     - 129,593
     - 58,717

Project checks, every one passed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - utilization of the slice
     - 62.87% (62% to 64%)
   * - channels between slices
     - 11.688 um (at most 12)
   * - clock-tree slew, slow corner (limit 75 ps)
     - 59.1 ps slice, 57.4 ps top
   * - scan flush
     - 16 chains of each level, in 2,280 cycles (slice) and 9,223 (top)
   * - four-state reset check
     - both levels
   * - flat timing, worst slack of every session
     - SS func setup +10.6 and hold +25.3, SS shift hold +20.9, FF func setup +142.9 and hold +9.1,
       FF shift hold +6.8 ps; the 800 ps copy fails, as it must
   * - mean clock arrival, all registers and the top's own
     - 529.7 and 532.8 ps at SS, 319.3 and 319.6 ps at FF
   * - reference latency
     - all 92 stages met at both corners (worst setup +121.9 ps, worst hold +13.3 ps); 7 cycles for
       every one of the 32 bank and slice pairs in the bench
   * - static drop with the slices' current spread along their pins
     - 0.84% VDD, 0.85% VSS (limit 2.5%); the one-bump copy fails at 639%, as it must
   * - equivalence of the routed netlists to the RTL
     - both levels
   * - SLVT share
     - 2.9% and 4.3% (limit 28%)

Flat timing, worst path of each class at the slow corner, functional mode (ps)::

   class setup input_top 10.6 from ing_data[17] to u_ingress.edge_beat[26]$_DFF_P_/D
   class setup top_output 72.8 from u_egress.u_edge.out_data[127]$_DFFE_PP_/QN to egr_data[127]
   class setup register_top 63.0 from u_refwin.queue_count[4]$_SDFF_PP0_/QN to u_refwin.queue_word[216]$_DFFE_PP_/D
   class setup register_u_slice0 16.8 from u_slice0/u_rebuilder.u_builder.cursor[0]$_SDFFE_PP0P_/QN to u_slice0/u_rebuilder.u_builder.run_position[24]$_DFFE_PP_/D
   class setup top_u_slice0 176.5 from u_egress.g_slice[0].u_port.skid_valid$_SDFFE_PP0P_/QN to u_slice0/u_packer.rec_data[56]$_DFFE_PP_/D
   class setup u_slice2_top 59.0 from u_slice2/u_decoder.g_lane[1].u_lane.p2_row[700]$_DFF_P_/QN to scan_lockup_10_u_slice3/D
   class hold input_top 34.2 from egr_ready to u_egress.u_edge.out_valid$_SDFFE_PP0P_/D
   class hold register_top 25.3 from u_refwin.u_xbar.output_data[383]$_DFF_P_/QN to u_refwin.g_bank[2].u_bank.out_data[201]$_DFF_P_/SI

The slices' own register paths read +16.8 ps in flat timing with the router's extraction and +25.0
ps in the slice's sign-off with its own. The slice ports in the four placements are tabled in
Frogfish-CRD slice budgets, section Slice ports in the four placements, and the reference read of
every bank and slice in Flat timing of the top, section Reference read of every bank by every
slice (generated by ``scripts/ref_latency.py``).

``make handoff THREADS=4`` then ran in the same checkout and exited 0. It wrote both levels' views
to ``build/handoff`` with a manifest of their sha256 sums, commit 4b96d1e (marked as differing, for
``runs/signoff.csv``) and both layouts' content keys. Each standalone constraint file gave the same
worst slacks and port slacks as the committed constraints, and the copies without reference pins
failed, as they must::

   handoff sdc: crd_top func slow: setup 9.63 ps against 9.63, hold 25.28 ps against 25.28, 698 figures, 0 differ: PASS
   handoff sdc: crd_top func fast: setup 142.69 ps against 142.69, hold 9.67 ps against 9.67, 698 figures, 0 differ: PASS
   handoff sdc: crd_slice func slow: setup 16.84 ps against 16.84, hold 25.27 ps against 25.27, 1298 figures, 0 differ: PASS
   handoff sdc: crd_top func slow: setup -443.55 ps against 9.63, hold -460.42 ps against 25.28, 698 figures, 690 differ: FAIL

Not run here: the equivalence proof of a netlist with a changed gate.

Release runs
------------

``signoff run --release -j 4`` ran on the closure-b layouts in the same checkout, the slice's and
the top's side by side, beside a CI run on a fresh clone. The top's run was killed by the kernel for
want of memory (14 GB resident, with the slice's run and CI beside it) after its equiv item, and
again in a second try beside the slice's run alone. It was not run alone, because that takes about
an hour. The slice's run gave:

::

   SIGNOFF PASS crd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It took 77 minutes beside the other runs. Its record item passed (15 of 15 figures within 2% of
``runs/signoff.csv``), and nothing is open at the slice.

The top's run was then made alone, in the same checkout of commit 4b96d1e with its closure-b
layouts and the recorded ``runs/signoff.csv``, with ``-j 4`` and nothing else on the machine but two
short equivalence runs in its first ten minutes. It gave:

::

   PASS  mutants      2 of 2 items passed, 4999 s
   PASS  drc          3 of 3 items passed, 8128 s
           note: the deck ran on 605 of the die's 3024 windows; --seed draws others
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS crd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

It took 136 minutes, 83 of them up to the mutants item and 52 more in DRC, with about 12 GB
resident. Its figures were those of the recorded run (setup +11.6 ps, hold +5.7 ps, 386.45 mW),
and its mutant survivors the three of the sign-off run. Both levels' release runs have now given
``SIGNOFF PASS``; what they leave open is the list in the README's Open section.

Release 1.1
-----------

Release 1.1 gates the clocks of both levels (Frogfish-CRD clock gating, *Clock gating layouts*).
Each run below is ``make signoff SIGNOFF_FLAGS=--record THREADS=4`` in a clean clone with an empty
build folder, run alone.

Run closure-c, commit 25ef945, signed off the slice (27 passed) and failed the top on two checks::

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: egr_ready
   FAIL  slack        32 of 36 items passed
           fail hold/func/FF: -0.002493 ns (at least 0), ing_data[20] to u_ingress.edge_beat[28]$_DFF_P_/D

Timing repair after placement had removed ``egr_ready``'s port buffer, and the rule that puts one
back ran only in the slice's placement hook. The hold miss was on an ingress input path that no ECO
edit had touched and that the router's extraction read at about +5 ps. The run was stopped there.
Commit 0c5c96a puts the port buffer rule after the tree's repair at the top and keeps every port
buffer, and the hold-trim ECO slows hold cells on an input path that holds by less than 10 ps.

Run closure-d, commit 0c5c96a, took 93 minutes to the end of sign-off::

   SIGNOFF PASS crd_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN crd_top (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, faults, record
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)

The top's mutant check is the one open item (``signoff/pending``, and *Frogfish-CRD verification
coverage*, section Release 1.1). The lock check is not applicable in a clone, which has no locked
files beside it. Every project check passed but three, which failed because the disk filled during
the run: both equivalence proofs stopped with "no synthesis stages" and the clock gating check's bad
input could not be written (``No space left on device``). Run again in the same checkout with space
freed, both proofs passed (``equiv crd_slice: PASS``, ``equiv crd_top: PASS``) and the bad input
failed the clock gating check as it must, so every project check passed. The ECO stage swapped and removed hold cells on the ingress inputs::

   eco before: setup slow -27.2 fast 134.9, 31 ends miss at slow, hold slow 20.2 fast 8.7 (ps)
   eco after: setup slow 10.0 fast 134.2, 0 ends miss at slow, hold slow 19.9 fast 9.1 (ps)

.. list-table:: Release 1.0 (closure-b) against release 1.1 (closure-d), sign-off's figures unless named
   :header-rows: 1

   * - figure
     - slice 1.0
     - slice 1.1
     - top 1.0
     - top 1.1
   * - cells at synthesis
     - 116,998
     - 104,766
     - 48,993
     - 42,370
   * - placed cells
     - 129,593
     - 119,731
     - 58,717
     - 54,237
   * - standard cell area (um2)
     - 21,370.5
     - 20,607.9
     - 9,456.1
     - 9,002.8
   * - die (um)
     - 227.952 square
     - 225.216 square
     - 624.904 x 476.904
     - 619.432 x 471.432
   * - flip-flops behind a clock gate (own check)
     - 46.6%
     - 94.7%
     - 0%
     - 93.5%
   * - power on the workload run, TT (mW)
     - 77.16
     - 25.49
     - 386.45
     - 136.00
   * - of which sequential (mW)
     - 25.11
     - 4.36
     - 19.06
     - 3.22
   * - of which clock (mW)
     - 9.42
     - 4.51
     - 8.13
     - 3.72
   * - of which macros (mW)
     - 41.66
     - 15.51
     - 357.36
     - 127.41
   * - setup, func SS (ps)
     - +25.0
     - +22.9
     - +11.6
     - +3.8
   * - hold, func FF (ps)
     - +7.4
     - +8.7
     - +5.7
     - +1.7
   * - flat timing setup and hold (own check, ps)
     -
     -
     - +10.6, +6.8
     - +9.0, +8.8
   * - flat timing, mean of all registers after the top's own, SS (ps)
     -
     -
     - -3.1
     - +1.6
   * - static drop VDD, VSS
     - 0.36%, 0.37%
     - 0.19%, 0.19%
     - 1.72%, 1.96%
     - 0.58%, 0.94%
   * - static drop, slices' current along their pins (own check)
     -
     -
     - 0.84%, 0.85%
     - 0.52%, 0.62%
   * - SLVT share (own check)
     - 2.9%
     - 1.9%
     - 4.3%
     - 4.4%
   * - utilization (own check)
     - 62.87%
     - 62.86%
     -
     -
   * - line and branch coverage
     - 96.6%, 94.0%
     - 96.4%, 92.3%
     - 97.4%, 95.1%
     - 97.1%, 93.3%
   * - mutants, all and control
     - 28, 20
     - 28, 17
     - 27, 20
     - 24, 17

At the top the macros' figure holds the four slices, each at its own run's power on the top's
workload, and the eight banks. The top's setup of +3.8 ps is on ``ing_data[121]`` to
``u_ingress.edge_beat[129]``, an input path whose budget counts from the mean clock arrival; the
ECO trims input paths to 10 ps in the router's extraction, and sign-off's reads them 4 to 6 ps lower.

Release runs of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run --release`` ran on the closure-d layouts of commit 0c5c96a, first the slice's and then
the top's, each alone on the machine, in a clone of commit 3e6ee35 (whose design, flow and
constraints are those of 0c5c96a, and whose ``runs/signoff.csv`` is closure-d's record) beside the
locked files, so that the lock check compared them, and it passed at both levels (``signoff lock``
in the same tree reads 0 of 107 locked files missing or changed, and no pending row off the locked
list)::

   PASS  lock         3 of 3 items passed, 0 s
   SIGNOFF PASS crd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  lock         3 of 3 items passed, 0 s
   FAIL  mutants      1 of 2 items passed, 2050 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
           note: survivors were not tried for differences that no output uses: the design is too large
   PASS  drc          3 of 3 items passed, 3006 s
           note: the deck ran on 596 of the die's 2976 windows; --seed draws others
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL crd_top (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults

The slice's run took 33 minutes and the top's 54. A release run fails on an open item, so the top's
pending mutant check, which makes ``make signoff`` end OPEN, makes its release run fail; every other
check of the top passed. The slice's record item passed on 15 figures and the top's on 17, all
within 2% of closure-d's. The mutant draws and their survivors were those of closure-d at both
levels (*Frogfish-CRD verification coverage*, section Release 1.1). At the top, sign-off's proof log
of every one of the 50 mutants is empty, and each proof's command line runs under a CPU limit of
20 s, so no survivor there was decided either way.

Release 1.1 is therefore signed off at the slice and not at the top.

DRC on more windows
~~~~~~~~~~~~~~~~~~~

Sign-off's drc item runs the deck on a fifth of the die's 10 um windows, drawn by its seed: 106 of
the slice's 529 and 596 of the top's 2,976. With the same closure-d layouts and the same checkout,
``signoff run CONFIG --only drc --seed N --out DIR`` drew other windows, seeds 2 to 6 at the slice
and 2 to 5 at the top, two or three runs side by side. Every draw passed, with no judged marker::

   slice, seeds 2 to 6: PASS  drc  3 of 3 items passed (635, 902, 891, 840, 846 s)
   top,   seeds 2 to 5: PASS  drc  3 of 3 items passed (3124, 3696, 4124, 3548 s)

The draws overlap. Placing each window by the centre of its shapes' bounding box, the release runs'
draws and these together cover about 322 of the slice's 529 windows and about 1,566 of the top's
2,976; the placement could not tell apart up to 3 of the 106 or 8 of the 596 windows of a draw, so
both counts are approximate. The rest of each die has not been through the deck.
