Release 1.1 at the top
======================

Release 1.1 gated the clocks of both levels with the testbenches of release 1.0 locked. Its
sign-off (run closure-d) passed every check at the slice and every check but mutants at the top,
where 24 of 30 mutants were caught against a bar of 26. The top testbench was then opened again for
additions only: every run keeps its traffic and every check, no check was loosened, and the run
count stays at twelve. The new checks were written from the interface manual and the reference
model by authors who had not written the RTL, and each was tried on the RTL with its target mutant
applied by hand. The bump rows of the top were moved at the same time, and the release was run
again from a clean checkout.

Top testbench
-------------

The survivors are those of closure-d's mutant draw, which the bench change does not alter. The
check ran on the merged bench (commit 41e664b) with ``signoff run signoff/crd_top.toml --only
bench,coverage,mutants`` on the closure-d build.

.. list-table::
   :header-rows: 1

   * - survivor
     - added check or traffic
     - result
   * - ``crd_ref_fetch.sv:155``, slice 0, bit 15 of the last requested word stuck at 1
     - the ``window`` run (``+high_windows``) decodes ``top_window_top`` (window base 0xFFFFC0,
       whose last word is genome word 0xFFFFFF) and ``top_window_high`` (base 0x7FFFFF, reads across
       genome word 0x800000 with four substitutions in one word), each after a core reset
     - caught by ``window``; by hand, slice 0 stopped after its first read record of
       ``top_window_high`` (watchdog: 63 of 128 record beats)
   * - ``crd_base_builder.sv:96``, slice 3, ``!run_active`` stuck at 0 in the command start
     - the ``window_span`` run (``+span_case=top_long_span``) decodes one container slice a slice
       over 1,945 of the window's 2,048 words, and bounds ``WINDOW_LOW`` from below by the read
       records taken at the egress
     - caught by ``window_span``; by hand: ``long span: WINDOW_LOW reads 0, outside 16 to 1944``
   * - ``crd_block_input.sv:279``, slice 3, bit 2 of the last grant inverted
     - a monitor in every run checks the round-robin order of ``ing_credit_*`` over the streams
       with initial credits pending
     - survives; by hand the credit sequences of seven runs were identical with and without it
   * - ``crd_event_counter.sv:19``, slice 1, bit 16 of the upper half's increment stuck at 1
     - none
     - survives: the upper half first steps at the 65,536th event
   * - ``crd_latency_monitor.sv:73``, slice 1 entry 3, push term of the entry gate stuck at 1
     - none
     - survives: the entry then loads while free, and a free entry is never read
   * - ``crd_clock_gate.sv:8``, a symbol buffer entry gate's test enable stuck at 0
     - none
     - survives: it shows only in scan shift, which the scan flush covers

.. list-table::
   :header-rows: 1

   * - top bench
     - closure-d
     - after the change
   * - mutants over all modules
     - 24 of 30 (bar 26)
     - 26 of 30
   * - mutants in control logic
     - 17 of 20 (bar 14)
     - 17 of 20
   * - line and branch coverage
     - 97.1%, 93.3%
     - 97.1%, 93.3%
   * - bench items
     - 16 of 16
     - 16 of 16
   * - the runs' time in all, as sign-off notes it in ``make signoff``
     - 116 s (closure-d)
     - 152 s (closure-e)

The credit order survivor changes the order of two credits that become due in one cycle inside
slice 3. A probe on the slice's internal signals, run once and not kept, showed that slice 3 never
had credits of two series due together in the top runs, and slices 0 to 2 only for 0 to 10 cycles
a run. The interface manual fixes the order over the streams with credits pending, but the ports
do not show when a beat leaves its buffer, so a port check can't tell which credits were due
together. The monitor therefore judges only the initial credits, whose order the manual fixes
exactly. It was seen to fail on a copy of the bench that expected the reverse order.

The builder survivor was first read as "a command starts while a run is active". Applied by hand
as its text reads, the command start is never 1, so the slice's low word takes only each container
slice's start. Twenty traffic mixes with slow, random and bursty egress passed with it, because
a container slice's reads lie within 2,048 words of its start, so its own reads never wait. The
mutant shows only in ``WINDOW_LOW``, which the new bound catches.

The twelve runs took 116 s together in closure-d's sign-off and 152 s in closure-e's, and sign-off
aims at 40 s, since the
gate-level and mutant checks repeat them. The added traffic lengthens the ``window`` run by about
7 s and the ``window_span`` run by 6 to 7 s, each timed alone. No run could be shortened without removing traffic,
so the time stays over that aim.

Bump rows
---------

The M9 straps of the top grid end at the last M8 strap of their rail that they cross, 1.3 to 8.2 um
inside the core's north and south edges. With the first VDD row 25 um above the core's south edge,
the 12 VSS bumps of the top row reached 1.1 to 3.8 um past the north ends of their straps, so the
drop analysis, which feeds a rail only from straps wholly under a pad, left them out. The rows of
both rails are now centred on the core's height (the first VDD row 18.716 um above the core's
south edge, the first VSS row 43.716 um), and ``scripts/bump_sources.py`` stops on any bump without a strap of its
rail wholly under the pad. With the old rows it stops on those 12 bumps::

   bump sources: no strap of its rail wholly under the pad of VSS bump at (28.736, 454.500), ...

No layout changed. On the closure-d layout, with the same power of the top's sign-off run:

.. list-table::
   :header-rows: 1

   * - static drop at the top
     - old rows (VSS from 96 bumps)
     - centred rows (every bump)
   * - sign-off, ``--only ir``, VDD
     - 0.470%
     - 0.469%
   * - sign-off, ``--only ir``, VSS
     - 0.553%
     - 0.541%
   * - ``make static-drop``, VDD
     - 0.66%
     - 0.66%
   * - ``make static-drop``, VSS
     - 0.84%
     - 0.83%

These were read in the main checkout's build, whose top sign-off power came from an earlier run
than closure-d's, so they differ from closure-d's own figures (0.58% and 0.94% in sign-off). The
release run below gives the figures of the release.

Run closure-e
-------------

``make signoff SIGNOFF_FLAGS=--record THREADS=4`` ran in a clean clone of commit e28882f beside the
locked files, with an empty build folder and nothing else on the machine. It took 113 minutes: both
layouts 11, the slice's sign-off 35, the top's 57 and the project checks 10. Both final DEF files are
byte for byte those of closure-d, and the figures that ``--record`` wrote equal the committed ones.

::

   SIGNOFF PASS crd_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS crd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  mutants      2 of 2 items passed, 2042 s
     all | 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
     control | 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
   drop/VDD | 0.58657 % (at most 2.5), 4.11 mV at u_slice1 (502.29, 352.641)
   drop/VSS | 0.88771 % (at most 2.5), 6.21 mV at u_slice2 (117.126, 119.175)

.. list-table::
   :header-rows: 1

   * - figure
     - closure-d
     - closure-e
   * - top verdict in ``make signoff``
     - SIGNOFF OPEN, mutants pending
     - SIGNOFF PASS
   * - top mutants, all and control
     - 24 of 30, 17 of 20
     - 26 of 30, 17 of 20
   * - slice mutants, all and control
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20
   * - top line and branch coverage
     - 97.1%, 93.3%
     - 97.1%, 93.3%
   * - top setup and hold (ps)
     - +3.8, +1.7
     - +3.8, +1.7
   * - slice setup and hold (ps)
     - +22.9, +8.7
     - +22.9, +8.7
   * - flat timing, setup and hold (ps)
     - +9.0, +8.8
     - +9.0, +8.8
   * - top power on the workload run
     - 136.0 mW
     - 136.0 mW
   * - top static drop, sign-off, VDD and VSS
     - 0.58%, 0.94% (VSS from 96 bumps)
     - 0.59%, 0.89% (every bump)
   * - top static drop, own check, VDD and VSS
     - 0.52%, 0.62%
     - 0.53%, 0.61%
   * - project checks
     - all passed, two after a rerun
     - all passed

VDD rose by 0.01 point. Its rows moved 6.3 um south with the VSS rows, away from its worst point at
slice 1 in the north half. VSS fell by 0.05 point with the 12 bumps of its north row fed, and its
worst point moved from slice 0 to slice 2.

``make handoff`` then wrote both levels' views in the same checkout, and its comparison of the
standalone constraints passed at every corner and mode.

Release runs
------------

``signoff run --release`` ran at each level alone in the same checkout, beside the locked files, on
the closure-e layouts.

::

   SIGNOFF PASS crd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS crd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s

The slice's run took 40 minutes and the top's 57. The lock check compared the locked limits,
testbench and test cases and passed at both levels, and the record item found every figure within
its tolerance of ``runs/signoff.csv``, 15 at the slice and 17 at the top. The top's mutant check
gave 26 of 30 and 17 of 20 again. The DRC deck ran on 596 of the top's 2,976 windows and 106 of
the slice's 529 with no judged marker (309,992 and 77,245 markers in rules that stock blocks break
too, the top's count as in closure-d's release run). Release 1.1 is signed off at commit e28882f.
