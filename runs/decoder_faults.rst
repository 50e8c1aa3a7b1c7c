Decoder and window faults
=========================

Seven faults were found in the RTL of release 1.1 (commit e28882f), each with an input that the
interface manual and the specification allow. Four lie in the slice and three in the top. Each was
first reproduced by a testbench run that fails on that RTL, then mended, and both levels were laid
out again from synthesis and signed off as run ``closure-f``.

Faults and mends
----------------

.. list-table::
   :header-rows: 1

   * - fault
     - cause
     - mend
   * - a BS code gives the base of the matrix field numbered by the code, so a matrix byte that is
       not its own inverse gives wrong bases with status 0
     - the base builder's substitution and the model's substitution table both read the matrix
       byte as a list of bases in code order
     - the base builder inverts each matrix byte straight from the matrix register, so the path
       from the reference word keeps its two multiplexers, and the model reads the byte as CRAM 3.0
       does. The cases were generated again, and none changed, because every earlier case used
       involutions
   * - symbols left in a series after the last record hang the slice: no trailer, no credits for
       the series' region, and the next container slice never starts
     - a lane decodes a series only while its symbol buffer has room, so the stream never reaches
       its block end, and the trailer waits for every block end
     - the rebuilder registers the point at which the last record has left the packer, and the
       decoder then stops the lanes and drains every stream to its block end as after an error
   * - a span of exactly 2,048 words is a window error
     - the unpacker's bound was 2,047 words (131,008 bases)
     - the bound is the window, 2,048 words of 64 bases
   * - a narrow order-0 table that starts near the end of a lane's 64 rows is a table error
     - the unpacker parses an order-0 table into the four-row layout before it knows the symbol
       count, and flagged a staging row past row 63
     - a staging row past row 63 of its lane is kept in lane 0, whose rows are free until QS, the
       last series, is unpacked, and the check counts the rows that the table keeps
   * - the window overwrites the reference of a container slice that waits behind a busy one
     - a busy slice counted in ``low`` with its own low word only
     - a busy slice counts with the lower of its low word and the registered start of the oldest
       header that waits for it. The interface manual's rule for ``low`` changed with it
   * - a page's bad mark is shared by two generations of the page, so a failed page reads good
       once the next generation starts in its rows, and a good page reads bad after a later
       generation failed
     - one mark for each of the eight pages of the banks, cleared at the next generation's first
       word, while the words of the older generation above ``low`` are still readable
     - 16 marks indexed by word bits 11:8, one for each page of two window generations
   * - the control ring stops answering after a ring reset that ends near the end of a core reset
     - in core reset ``seen`` took the synchronized request and ``acknowledge`` took ``seen``. When
       the cleared request reached the core in the second-to-last cycle of the reset, the two
       parted, and out of reset ``acknowledge`` moved only with a new request, so the node's
       access never completed
     - ``seen`` takes the synchronized request and ``acknowledge`` takes ``seen`` in every cycle,
       in reset and out of it

Tests
-----

The slice testbench stays as it was, and sign-off allows a bench twelve runs, so the new slice
traffic was added to the end of existing cases, whose own container slices keep their beats and
records. At the top the new cases run after a run's own traffic, behind a core reset. The lines
below are each run's first error on the RTL of release 1.1 with the final benches and cases
(``signoff run signoff/LEVEL.toml --only bench`` on a checkout of commit 6309e27 with the new
``tests/cases``, design files and top bench copied in). Every other run passed there.

.. list-table::
   :header-rows: 1

   * - fault
     - run and added traffic
     - first error on the RTL of release 1.1
   * - substitution
     - ``lengths``: three container slices of ``slice_lengths`` with uneven matrices
     - ``record line 252: expected 44464545464646464154415441434754 last 0, got
       44464545464646465454415441434754 last 0``
   * - symbols left over
     - ``order1``: ten container slices of ``slice_layout``; ``damage``: ``top_leftover``
     - ``watchdog: 431 of 1341 record beats after 44327 cycles``; at the top ``watchdog: 100 of
       808 record beats after 37128 cycles, 1500 beats sent``
   * - window edge
     - ``corrupt``: five container slices of ``slice_corrupt``
     - ``record line 236: expected 010000960000c03302103c0300000000 last 0, got
       02200000000000000000000000000000 last 1``
   * - narrow table
     - ``table``: five container slices of ``slice_table``
     - ``record line 202: expected 010000280000502c00013c0300000000 last 0, got
       02100000000000000000000000000000 last 1``
   * - waiting header
     - ``window``: ``top_waiting_header``
     - ``egress beat 1 of a record of slice 0: got 48484448474849485441434141475454 last 0``
   * - page generations
     - ``crc``: ``top_page_generations``
     - ``egress record header 0100003c0002990302103c0300000000 last 0 matches no slice``
   * - ring after overlapped resets
     - ``reset_sweep``: the overlap sweep
     - ``ring frame 0000 to node 0 address 00000000 did not return``, at 27.57 and 27.11 ns
       between the falling edges

The page-generation case fails first at its failed page, and the receiver does not recover from
that in the same run, so the reverse direction (a good page read as bad) was seen to fail on a
copy of the case without the failed page: ``egress record header 0140003c0002c60000003c0300000000
last 0 matches no slice``.

Layout
------

Both levels were built again from synthesis with four threads (``make gds-crd_slice``, then ``make
gds-crd_top`` with its hold-trim ECO stage). The flow and its settings did not change, and no
stage needed a repair of its own. The RTL changes added 309 cells to the top at synthesis and took
352 from the slice.

.. list-table::
   :header-rows: 1

   * - figure
     - slice, closure-e
     - slice, closure-f
     - top, closure-e
     - top, closure-f
   * - cells at synthesis (sign-off)
     - 104,766
     - 104,414
     - 42,370
     - 42,679
   * - setup slack, sign-off
     - +22.9 ps
     - +21.8 ps
     - +3.8 ps
     - +12.1 ps
   * - hold slack, sign-off
     - +8.7 ps
     - +6.6 ps
     - +1.7 ps
     - +9.5 ps
   * - utilization after routing
     - 62.86%
     - 62.75%
     - n/a
     - n/a
   * - routing violations
     - 0
     - 0
     - 0
     - 0
   * - power on the workload run (TT)
     - 25.5 mW
     - 25.1 mW
     - 136.0 mW
     - 134.2 mW
   * - flip-flops behind a clock gate, final netlist
     - 94.7%
     - 94.7%
     - 93.5%
     - 93.6%

The worst setup path of the slice runs from the rebuilder's read length to its range FIFO count,
and the top's from ``ing_eob`` to the ingress edge register. Flat timing of the top with both
routed netlists gave setup +8.0 ps and hold +8.8 ps, with the core clock's mean arrival at the
slices' registers 4.1 ps from that at the top's own.

Run closure-f
-------------

``make signoff SIGNOFF_FLAGS=--record THREADS=4`` ran on commit c35c38f in the working checkout, on
the layouts above. It gave ``SIGNOFF PASS crd_slice: 28 passed`` and ``SIGNOFF PASS crd_top: 29
passed``. The slice took 58 minutes and the top 71, on a machine that also ran the top's function
checks (load average about 20 on 15 cores). Every project check passed but two. The slice's release
run was started as soon as the top's sign-off had ended, and it emptied the slice's sign-off folder,
from which ``make static-drop`` and ``make static-drop-bad`` take the slice's power. Both then read
no power and failed. They passed when run again after that release run had written the folder anew
(0.60% on VDD and 0.59% on VSS, and the bad input with each rail fed at one bump failed).

The mutant check at the top drew 20 control mutants of which 16 were caught. The three that
survived in release 1.1 stand, and a fourth is new: bit ``pipe_empty`` of IN on lane 1 of slice 1
inverted, so that a series counts as complete only while symbols are in flight. It used to hang the
slice at the block end, and since the slice drains every stream after the last record, it shows
only as a false symbol to a record that waits in its insertion for IN's last symbols while they are
still in the lane. The case ``top_insert_early``, in the ``ring_reset`` run, makes the first record
of a container slice on every slice wait so, while ten other series share lane 1. On a copy of the
RTL with that mutant applied by hand the run failed (``egress record header
02040000000000000000000000000000 last 1 matches no slice``, a bound error record), and on the RTL
it passes, adding 9,154 core cycles to the run.

Runs after closure-f
--------------------

``make handoff`` on the closure-f layouts wrote the hand-off views of both levels, and the
standalone constraints matched the committed ones at every corner and mode (slice 1,298 figures,
top 698, none differing). Their bad input failed as it must.

The slice's release run (``signoff run signoff/crd_slice.toml --release``) was first started beside
the last project checks of closure-f, ``make handoff`` and a CI run on a fresh clone. A top release
run was started beside them 45 minutes later, the machine ran out of memory, and the kernel ended
the slice run's main process 52 minutes in. The CI run and the top release run were then stopped, so
that the slice's run could be repeated with more room. The repeated run, beside the top's function
checks, gave ``SIGNOFF PASS crd_slice: 29 passed`` in 59 minutes, with the record check passing 15
of 15 figures.

The top's function checks on commit 302f4dc, whose ``ring_reset`` run adds ``top_insert_early``
(``signoff run signoff/crd_top.toml --only bench,coverage,mutants,gatesim``), passed all four
checks: every run passed, coverage reached 97.4% of lines and 93.5% of branches, the mutant check
caught 26 of 30 and 17 of 20 with IN's ``pipe_empty`` caught by ``ring_reset``, and the 24
gate-level runs passed. The runs took 229 s in all.

The top's release run was not repeated in this session, because it takes about an hour alone and
the session's time was spent. Its layouts, constraints and RTL are those that closure-f signed off,
and only its testbench differs by the case above.
