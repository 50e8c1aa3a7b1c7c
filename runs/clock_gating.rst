Clock gating layouts
====================

Release 1.0 gated 46.6% of the slice's flip-flops and none of the top's, and every SRAM clock pin
took its full energy in every cycle. The gated RTL (Frogfish-CRD clock gating) was laid out three
times before the whole sign-off run. Each run built both levels from synthesis to GDS with four
threads in the main checkout. Setup is the flow's final report at the slow corner and hold at the
fast corner. Flat timing is ``make flat-timing`` on the routed netlists of both levels.

Memory gating alone
-------------------

Before the flip-flop gates, a slice with only its eight macro clock pins gated (the memory wrappers)
was laid out at the release 1.0 outline, and sign-off's power check alone
(``signoff run signoff/crd_slice.toml --only power``) read 51.0 mW against 77.2 mW. The macros'
power fell from 41.7 to 15.5 mW. Their Liberty gives each clock edge 1.345 pJ whether or not the
macro is accessed, so an idle macro drew 1.5 mW per clock pin.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - slice die (um), utilization
     - slice setup / hold (ps)
     - top setup / hold (ps)
     - flat timing, SS: mean of all registers against the top's own (ps)
   * - gating-a
     - gated RTL at the release 1.0 outline
     - 227.952, not read
     - +35.7 / +1.1
     - +10.4 / -1.5
     - 512.2 against 539.2, FAIL (input hold -30.1, ring to gate enable in shift -80.2)
   * - gating-b
     - die derived at 63% with release 1.0's growth from synthesis to routing; shift SDC leaves out
       ring-fed gate enables
     - 223.296, 63.96%
     - +12.9 / +8.7
     - +12.2 / -5.4
     - 527.7 against 548.6, FAIL (input hold -17.4)
   * - gating-c
     - die derived with gating-b's growth; slice clock pin latency from the trial tree (10.5 ps)
     - 225.216, 62.86%
     - +12.3 / +8.8
     - +10.3 / +6.6
     - 569.1 against 565.2, PASS (setup +8.3, hold +6.6)
   * - gating-d
     - ingress channel stages as a packed array; port buffer rule at placement; trial trees in 5 ps
       steps (-4.6 ps kept); the ECO reads each endpoint's worst path of any group
     - 225.216, 62.86%
     - +12.3 / +8.8
     - +10.2 / +4.9
     - 540.1 against 538.9, PASS (setup +8.3, hold +6.4)

gating-a
   The slices' registers arrived 27 ps before the top's own at the slow corner. The top's tree still
   asked the slices' clock pins for the typed -28 ps of release 1.0, measured when the slice's tree
   had no gate at most of its registers. Gating moved the slice's registers later behind their gates
   (their mean arrival from the clock pin rose from 313.9 to 317.0 ps, and the view's insertion
   delay from 324.0 to 341.8 ps), so the fixed figure became wrong, and the ingress input hold, which
   counts from the mean over all registers, failed by 30.1 ps. Shift mode also timed the hold of ring
   registers into core gate enables, which capture nothing while ``scan_en`` holds every gate open.

gating-b
   The slice's standard cells fell from 17,844 to 16,813 um2 at synthesis, and its die was derived
   again at 63% (``scripts/slice_outline.py``). With release 1.0's growth from synthesis to routing
   (1.198) the slice routed to 63.96%, because the gated slice grew more (1.226): its gates need
   tree buffers below them. Flat timing still put the slices 21 ps early.

gating-c
   The die came from gating-b's growth and the slice routed to 62.86%. The slice's view sessions now
   write the mean clock arrival at its flip-flops, and a trial tree on the top's placement
   (``flow/crd_top/clock_trial.tcl``) derives the slice pins' latency: the view's insertion delay
   less that mean gave 25.4 ps, the trial tree then put the slices' registers 14.9 ps after the top's
   (590.2 against 575.3 ps), and the tree stage asked for 10.5 ps. Flat timing then read the mean
   over all registers 3.9 ps after the top's own, and passed at both corners in both modes. The
   view's insertion delay alone would have put the slices about 15 ps late, because the tree lands
   the slice pins off its own aim.

gating-d
   A whole sign-off run of gating-c's slice and top without the bench checks failed only the top's
   ``electrical`` check: ``port_buffers: 1 ports meet logic with no buffer or pad between:
   ing_valid``. Port buffering had left ``ing_valid`` out, and in release 1.0 a buffer of timing
   repair had stood there by chance. The top's placement now puts a buffer before the logic of any
   input port that still reaches logic directly. The top's mutant check also could not try its
   survivors for equivalence, because the ingress channel stages, an unpacked array written under
   two gated clocks, stayed a two-clock memory that the proof cannot model. They are now a packed
   array.

   With the new placement the single-step trial asked 5.5 ps, and flat timing put the slices'
   registers 13.8 ps late and read -1.0 ps of setup on ``ing_valid``. The tree's answer to the
   latency is far from linear: 25.4 ps put the slices' registers 32.4 ps late at the trial's
   estimate, -7.0 ps 18.2 ps early and 11.2 ps 35.0 ps late. The trials now step down from the view's
   latency in 5 ps steps and keep the latency whose tree lands closest, which the tree stage then
   builds again unchanged, since the tree builder gives the same tree for the same inputs. Nine trials
   (2.5 minutes) landed between -24.6 and +18.9 ps, and -4.6 ps at +2.0 ps. The trial also counts the
   slower edge at each slice pin, by the view's clock tree path against the pin's slew.

   That tree clocked the ingress edge registers 55 ps before the top's mean (518 against 574 ps), and
   the ECO stage left ``ing_valid`` to ``edge_valid`` at -1.6 ps: it took the endpoint for met,
   because the endpoint also ends the reset's max delay path (slack +344 ps), which came first in its
   list. Sorted by slack, the ECO removes one hold buffer there, and the top reads +10.2 ps of setup.
   Flat timing passes with the mean over all registers 1.2 ps after the top's own.

