CI on the final outline
=======================

``.ci/run`` was run on a fresh clone of commit d207034, with an empty ``HOME`` and only ``PATH`` and
``FLOW_HOME`` in the environment, and ended with ``38 passed, 0 failed`` after 18.5 minutes of wall
time, while a whole sign-off run of the slice went on beside it. Every layout stage ran on four
threads. The synthesized netlists and the final DEF files of both levels, the top's after its
hold-trim ECO stage, are byte for byte those of run ``outline-g`` and its ECO, from which the
sign-off runs were made::

   gate crd_slice: PASS
   gate crd_top: PASS
   crd_slice 6_final: 3361 SLVT of 129531 cells, 2.6% (limit 28%)
   crd_top 6_final: 5875 SLVT of 56694 cells, 10.4% (limit 28%)
   utilization 62.86% (limits 62.0% to 64.0%)
   clock slew crd_slice: PASS
   clock slew crd_top: PASS
   scan flush crd_slice: PASS, 16 chains flushed in 2280 cycles
   scan flush crd_top: PASS, 16 chains flushed in 9180 cycles
   channel width: PASS (2 channels at most 12.0 um)

.. list-table::
   :header-rows: 1

   * - step
     - wall time (s)
   * - slice, synthesis to GDS
     - 454
   * - slice views, three corners
     - 35
   * - top, synthesis to GDS with the ECO stage
     - 299
   * - flat timing, four sessions, and the reference latency check
     - 181
   * - sign-off early run, slice and top
     - 481 and 134
   * - sign-off lock, design, bench, coverage and mutants, slice and top
     - 443 and 1,025
   * - equivalence, slice and top
     - 79 and 40
   * - clock-tree slew, slice and top
     - 35 and 50
   * - scan flush and its bad inputs, slice and top
     - 8 and 71

The top's sign-off bench run ended ``SIGNOFF PARTIAL`` with the mutant check open at 25 of 30 (bar
26) and 19 of 20 in control logic, as ``signoff/pending`` lists. The lock check was not applicable in
the clone, which has no locked limits beside it.

Fresh clone after the bundle grid
---------------------------------

``.ci/run`` ran again with an empty ``HOME`` on a fresh clone of commit 3028b4f, which has the top's
bundle grid, the new bump list and the top bench of the dropped-beat credit. It gave 38 passed and
0 failed in about 16 minutes, alone on the machine, and wrote both final DEF files byte for byte as
the main checkout's build did. The bump list check passed on the rebuilt top. The top's sign-off
bench run passed lock (not applicable in the clone), design, bench, coverage and mutants, with the
mutant check at 26 of 30 and 20 of 20. The commits after it change only documents and run records.

Fresh clone after the slice's placement repair
----------------------------------------------

``.ci/run`` ran with an empty ``HOME``, and only ``PATH`` and ``FLOW_HOME`` in the environment, on a
fresh clone of commit 2dba386, which adds the slice's setup repair at placement. It gave 38 passed
and 0 failed in about 15 minutes, alone on the machine, and wrote both final DEF files byte for byte
as the main checkout's build did. The slice's flow to GDS took 306 s and the top's 245 s. The top's
sign-off bench run (design, bench, coverage and mutants) took 783 s.

The next run, on a fresh clone of commit c04b8d5 (the exact credit check of the top bench), had
only ``PATH`` and an empty ``HOME`` in its environment. It failed 3 steps: synthesis of the slice
stopped at once because the synthesis script reads ``FLOW_HOME``, which the Makefile set only as
an unexported default, and the two layout steps after it did not run. The benches, the model tests
and the four-state checks passed (7 steps). Commit 92b718a exports the variable.

On a fresh clone of commit 92b718a, with only ``PATH`` and an empty ``HOME`` in the environment,
``.ci/run`` gave 38 passed and 0 failed in about 16 minutes, alone on the machine. Both final DEF
files were byte for byte those of the main checkout's build. The top's sign-off bench run, with the
exact credit check, took 732 s. The commits after it change only documents and run records.

Fresh clone of the release
--------------------------

On a fresh clone of commit 7ae407d (the design and flow of release 1.0, commit 4b96d1e, with the
records of run closure-b), with only ``PATH`` and an empty ``HOME`` in the environment, ``.ci/run``
gave 39 passed and 0 failed in about 22 minutes. The new step ``ref-latency`` reads the flat
timing and the top bench's latency run once both are there. Both final DEF files were byte for byte
those of run closure-b. The top's sign-off bench run (design, bench, coverage and mutants) took
970 s, with the slice's sign-off release run beside it on the machine.

The next fresh clone, of commit 3b1b64b (release 1.0 with the records of both release runs, the
output-port bad input of the equivalence step and the documents' citations by title), ran alone on
the machine with only ``PATH`` and an empty ``HOME``. ``.ci/run`` gave 39 passed and 0 failed in
about 14 minutes: the slice's flow to GDS took 294 s, the top's 260 s, the top's sign-off bench run
732 s and flat timing 176 s. Both final DEF files were again byte for byte those of run closure-b.

A fresh clone of commit 00b2468 (the two further bad-input targets of the equivalence step and the
integration notes' view figures) ran the same way, alone on the machine: 39 passed and 0 failed in
about 13 minutes, with both final DEF files again byte for byte those of run closure-b.

Release 1.1
-----------

``.ci/run`` ran on a fresh clone of commit bd2e06a (release 1.1's design and flow, commit 0c5c96a,
with records and pictures after it), with only ``PATH`` and an empty ``HOME`` in the environment,
after run closure-d and beside only light work on the machine. It gave 44 passed and 0 failed in
21.7 minutes; the five new steps are both levels' clock gating checks, the clock gating check's bad
input, and the slice outline check with its bad input. The top's mutant check, which is open in
``signoff/pending``, took 1,290 s of the run, and CI reads it as the open item it is (``SIGNOFF
PARTIAL crd_top (not signed off): 3 passed; open: mutants``). Both final DEF files are byte for byte
those of run closure-d.

It ran again on a fresh clone of commit 83e57ca (the records of the release runs), in the same way,
with a drc run of the slice on other windows beside its first ten minutes: 44 passed and 0 failed in
24.7 minutes, and both final DEF files again byte for byte those of run closure-d.

A first run on a fresh clone of commit 498ed3c (the DRC records) stopped when the disk filled with
the outputs of the extra DRC draws: five steps failed with "No space left on device" (the clock
gating check's bad input, the slice's placed DEF and the top's layout, and the two steps that need
it). With the space freed, it ran again on a fresh clone of the same commit alone on the machine: 44
passed and 0 failed in 23.1 minutes, with both final DEF files byte for byte those of run closure-d.

After release 1.1's records, ``.ci/run`` ran on a fresh clone of commit 3da1899 in the same way:
44 passed and 0 failed in 24.1 minutes. A rebuild of closure-d's layouts (``make gds THREADS=4`` in
a clean clone of commit 0c5c96a) ran beside it for its first 20 minutes. The top's bench step, which
holds the mutant check, took 1,433 s. Both final DEF files of the CI run are byte for byte those of
that rebuild, and so of run closure-d and of run closure-e.

Late header
-----------

After run closure-g and the top's release run (*Late header in the reference window*), ``.ci/run``
ran on a fresh clone of commit 5a9a759 with only ``PATH`` and an empty ``HOME`` in the environment,
alone on the machine: 44 passed and 0 failed in 35 minutes, the top's bench step with its mutant
check taking 2,097 s. The synthesized netlists, the placed DEF files and the final databases and
netlists of both levels are byte for byte those of run closure-g.
