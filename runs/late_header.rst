Late header in the reference window
===================================

The reference window of commit 302f4dc could overwrite the reference of a container slice whose
header reached the top after the window had moved on. The interface manual orders the headers by
position, but sets no order between a header and the reference beats, so a DMA may send a header
at any point of the reference stream. The reads of such a container slice were served from
rewritten rows with status 0, and its trailer was good.

Cause and mend
--------------

``low`` was the minimum of one word for each enabled slice, and a busy slice counted with its low
word, or with the oldest header waiting for it if that was lower. While every enabled slice was
busy, nothing bounded ``low`` by the start of a header that the DMA had not sent yet. The busy
slice's low word can lie far above the newest header start, so the credits let the write pointer
run up to that word plus 2,048, past the rows of any later header that starts between the two.
Once the slice was idle it counted with the newest start again, and ``low`` fell back below the
write pointer less 2,048.

The window now takes the newest header start sent to any slice as one more term of the minimum
(``crd_refwin``). Headers come in position order, so no later header can start below ``low``, and
every container slice keeps its 2,048 words. The term for the oldest waiting header stays: a header
for a later position, sent while an earlier one waits, raises the newest start above the waiting
one. The interface manual's Reference window section gives the rule and its reason.

Test
----

``top_late_header`` runs in the ``window`` run behind a core reset, after ``top_waiting_header``.
Slice 0 alone decodes a container slice from word 5 whose reads run to word 1,767, while the egress
is held after ten read records until the reference stops. The next container slices, from words 40
and 1,200, are sent only once the one before has returned its trailer (params line 7 bit 18). The
reference runs to word 2,999.

On the RTL of commit 302f4dc (``signoff run signoff/crd_top.toml --only bench`` on commit 220573a,
which adds the case to that RTL) the window wrote the whole reference while the first container
slice was busy, and the run failed at the first read record of the second::

   egress released at core cycle 49213, 3000 of 3000 reference words sent
   ERROR at 46456404 (core cycle 51107, ring cycle 4646): egress beat 2 of a record of slice 0: got 44444547484747474354414354434154 last 0

On the mended RTL (the same command on commit b40cdca, and again in closure-g's bench) the egress
was released at core cycle 48,320 with 2,048 of the 3,000 words sent,
every record matched the model, and the case took 9,439 core cycles. The bench's ``WINDOW_LOW``
check now takes the newest header start sent as its upper bound. On the RTL of 302f4dc that bound
also failed the ``contention`` run (``WINDOW_LOW reads 9, outside 0 to 0``) and the long-span
phase of ``window_span`` (``long span: WINDOW_LOW reads 944, outside 500 to 750``). The twelve top
runs pass on the mended RTL, with the read interval of ``workload`` still 151 cycles.

The RTL was also simulated with the term for the oldest waiting header taken out, as a trial on a
scratch copy: the ``window`` run passed, ``top_waiting_header`` included. With the new bound the
term matters only when a header for a later position is sent while an earlier one still waits, and
no case makes the window reach its limit then, so the term is not tested. The cause of the pass in
``top_waiting_header`` was not traced further.

Layout
------

The slice did not change, and its layout and views were reused by their content keys. The top was
laid out again from synthesis with four threads (``make gds-crd_top``, 7 minutes), with its
hold-trim ECO stage and no flow change.

.. list-table::
   :header-rows: 1

   * - figure
     - top, closure-f
     - top, closure-g
   * - cells at synthesis (sign-off)
     - 42,679
     - 43,221
   * - cells placed after routing
     - 55,152
     - 57,819
   * - setup slack, sign-off
     - +12.1 ps
     - +10.4 ps
   * - hold slack, sign-off
     - +9.5 ps
     - +9.8 ps
   * - flat timing with both routed netlists, setup and hold
     - +8.0 and +8.8 ps
     - +15.8 and +2.2 ps
   * - power on the workload run (TT)
     - 134.2 mW
     - 135.4 mW
   * - static drop, VDD and VSS (sign-off)
     - 0.59% and 0.88%
     - 0.58% and 0.87%
   * - clock-tree slew at SS
     - 61.6 ps
     - 66.5 ps
   * - routing violations
     - 0
     - 0

The top's worst setup path runs from ``ing_data[20]`` to the ingress edge register, whose hold
buffers on two bits the hold-trim ECO stage swapped to low-threshold cells, 7 ps faster, and the worst hold path
from the window's write data to bank 1's SRAM. The clock trial kept a latency of -8.9 ps at the
slices' clock pins after seven trials, as in closure-f. Flat timing's worst hold, +2.2 ps, is at an
input port of the top at the slow corner, and the mean clock arrival over all registers lies 11.3 ps
before the top's own at SS (531.5 against 542.8 ps). The flip-flop count and the clock-gating
share (93.6%, 13,137 of 14,040) did not change.

Run closure-g
-------------

``make signoff SIGNOFF_FLAGS=--record THREADS=4`` ran on commit c33857f in the working checkout. It
gave ``SIGNOFF PASS crd_slice: 28 passed`` in 63 minutes and ``SIGNOFF PASS crd_top: 29 passed`` in
79, and every project check passed, the bad-input runs failing as they must. The top's bench took
250 s over its twelve runs, and ``window`` gave the figures of the trial above. The mutant check
caught 26 of 30 and 17 of 20 at the top, with coverage at 97.4% of lines and 93.5% of branches.

.. code-block:: text

   SIGNOFF PASS crd_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS crd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   flat timing: PASS
   static drop: VDD 0.43% (3.0 mV) at clkbuf_leaf_0__016926_ VDD M1 373.7880 264.6000, limit 2.5%: pass
   static drop: VSS 0.55% (3.8 mV) at clkbuf_leaf_127_core_clk VSS M1 232.3080 241.6500, limit 2.5%: pass
   equiv crd_top: PASS
   scan flush crd_top: PASS, 16 chains flushed in 9226 cycles

The top's control draw left three survivors, two gate enables stuck at 1 that change only clock
power, and ``one_flag`` of series 2 on lane 1 of slice 2 with its two-byte condition stuck at 1
(``crd_lane.sv:493``), which changes the flag on a step that takes no byte. No top case had a CF
or other stream with a two-byte step at three or one bytes left right after a step that took none.
``top_leftover`` now ends with two container slices for every slice that do (commit d0581e0), and
the ``damage`` run fails on a copy of the RTL with that mutant in slice 2 alone::

   egress record header 02040000000000000000000000000047 last 1 matches no slice

``make handoff`` on the closure-g layouts wrote the views of both levels in 6 minutes, and the
standalone constraints matched the committed ones at every corner and mode (top 698 figures, slice
1,298, none differing), with their bad input failing.

Release run of the top
----------------------

``signoff run signoff/crd_top.toml --release --out build/release_top`` ran alone on commit d21ad60,
whose top testbench adds the ``top_leftover`` traffic, beside the locked files and the slice's
sign-off report of closure-g. It gave ``SIGNOFF PASS crd_top: 30 passed`` in 79 minutes, with the
record check passing 17 of 17 figures. Its mutant check drew the same 50 mutants as closure-g's and
caught 26 of 30 and 18 of 20, the ``one_flag`` mutant now among the caught, and coverage reached
97.4% of lines (2,209 of 2,267) and 93.6% of branches (1,011 of 1,080). The bench took 259 s.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2855 s
   PASS  drc          3 of 3 items passed, 4683 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS crd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The slice's release run was not repeated. It passed on commit 302f4dc, and the slice's RTL,
layout, testbench, cases and constraints have not changed since. The generator of the cases has,
for top cases only.

CI
--

``.ci/run`` ran on a fresh clone of commit 5a9a759, whose design, flow and testbenches are those
of the release run above, with only ``PATH`` and an empty ``HOME`` in the environment and alone on
the machine: 44 passed and 0 failed in 35 minutes. The top's bench step, which holds the mutant
check, took 2,097 s. The synthesized netlists, the placed DEF files and the final databases and
netlists of both levels are byte for byte those of run closure-g. The GDS files differ, as the
merge writes its date into them.
