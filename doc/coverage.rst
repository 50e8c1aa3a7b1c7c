Frogfish-CRD verification coverage
==================================

The RTL of both levels is exercised by two testbenches, ``crd_slice_tb`` on one slice and
``crd_top_tb`` on the whole subsystem. Every run compares each record beat with the records that
the reference model predicts for its case, checks the event counts or ring counters, and checks the
port rules of the Frogfish-CRD interface manual as it goes. This document gives the runs, the line and branch
coverage that they reach, and the mutants that they catch.

Runs
----

A run is named by its plusargs in the design files. The cases are described in the test case
folder's own list, and the top cases that a run adds behind a core reset also in their own folders.

.. list-table:: slice testbench
   :header-rows: 1

   * - run
     - case
     - what it shows
   * - ``workload``
     - ``slice_workload``
     - read interval, interleaved order-1 QS
   * - ``burst``
     - ``slice_burst``
     - blocks sent whole and beat by beat at the two-cycle limit
   * - ``spacing``
     - ``slice_spacing``
     - a dropped beat, its credit, ``evt_spacing``, the drain to the recorded block end, and QS
       compressed sizes cut so that lane 0 breaches with no byte left, and with one left and two
       needed
   * - ``order1``
     - ``slice_layout``
     - interleaved order 1, the quartered layout flagged and drained, and series that encode up to
       3,000 more symbols than the records take, each container slice followed by a clean one
   * - ``wide``
     - ``slice_wide``
     - an order-0 series over four table rows, and an MQ decode on the even start of slot 27
   * - ``table``
     - ``slice_table``
     - order-1 tables that need more than 64 rows on lane 1, narrow order-0 DL tables from rows 61
       to 63 of lane 1 that decode, and a wide one from row 61 and a lane of 65 rows that are
       flagged
   * - ``corrupt``
     - ``slice_corrupt``
     - an RL of 0xFFFFFFFF and a 257-symbol table, then a good container slice, and spans of
       exactly 2,048 window words from start offsets 0, 1 and 63 that decode, and one of 2,049
       words that is a window error
   * - ``crc``
     - ``slice_crc``
     - records sent before the CRC result, trailer status 0x01
   * - ``lengths``
     - ``slice_lengths``
     - read lengths at the edges of record beats and of ITF8, and substitution matrices that are not
       their own inverse, with every reference base, ``N`` included, meeting every BS code
   * - ``backpressure``
     - ``slice_workload``
     - bursty egress, random sending, reference jitter, and the reference held back from the first
       offer of every read record until its last beat is taken
   * - ``reset_mid``
     - ``slice_workload``
     - a core reset at record line 300
   * - ``reset_min``
     - ``slice_damage``
     - a minimum core reset from a random start, then the damage case whole, which ends with a read
       beyond a span whose end lies just above a multiple of 65,536 bases

.. list-table:: top testbench
   :header-rows: 1

   * - run
     - case
     - what it shows
   * - ``workload``
     - ``top_workload``
     - read interval, a window that loads continuously and wraps, ``WINDOW_LOW`` read during the traffic
   * - ``latency``
     - ``top_latency``, ``top_latency_slice0`` to ``3``
     - a least latency of 7 cycles on every bank, then each slice alone after a core reset, with
       exactly 7 cycles on each bank
   * - ``contention``
     - ``top_contention``, ``top_round_robin``
     - four slices reading the same words on every bank, the reference written first, bursty egress,
       and the greatest latency of every bank bounded, then after a core reset one read of bank 1 from
       every slice freed in one cycle, the records leaving in the bank's round-robin order
   * - ``window``
     - ``top_window``, ``top_window_top``, ``top_window_high``, ``top_waiting_header``,
       ``top_late_header``
     - container slices whose union exceeds the window, a read across word 2,048, ``WINDOW_LOW`` read
       during the traffic, then after core resets a window whose last word is genome word 0xFFFFFF and
       one across genome word 0x800000, with several runs of the reference fetch in one word, and
       two headers waiting behind a busy slice while the egress is held and the reference is sent
       as far as the window allows. Last, headers sent only once the slice has finished the
       container slice before, whose reads must still find their own words in the window
   * - ``window_span``
     - ``top_window_span``, ``top_long_span``
     - a span over the window flagged, the other slices unaffected, then after a core reset one
       container slice a slice over 1,945 of the window's 2,048 words, with ``WINDOW_LOW`` bounded
       from below by the read records already taken at the egress
   * - ``crc``
     - ``top_bad_page``, ``top_page_generations``
     - a reference block with a bad CRC, reads in its page with status 0x40, and ``WINDOW_HIGH``
       read during the traffic, then after a core reset a failed page read while the next
       generation of its rows is written, and a good page read after a later generation of its
       rows failed
   * - ``corrupt``
     - ``top_corrupt``
     - a bound error and a dropped beat on every slice, the layout errors on slice 0, order-1 BF, RL,
       AP and MQ and an order-0 QS of 64 scores on every slice, a dropped padding beat, beats on
       reserved streams, on slice 3 a dropped last header beat and QS decodes at the start of slot 61,
       and on slices 0 and 2 a beat dropped on a stream that owes no credit, with exactly one credit
   * - ``core_reset``
     - ``top_latency``
     - a core reset in mid-record with a late link acknowledge
   * - ``ring_reset``
     - ``top_latency``, ``top_insert_early``
     - a ring reset with a frame in flight, then after a core reset a first record that waits in its
       insertion for IN symbols while lane 1 shares its issue slots with ten other series
   * - ``reset_min``
     - ``top_latency``
     - minimum resets alone and together from a random start
   * - ``reset_sweep``
     - none
     - ring, core and both resets at each offset of a ring write, then a minimum ring reset that
       starts 32 to 21 ns after a minimum core reset, in 0.55 ns steps, after an odd and at three
       steps an even number of ring accesses, each step followed by a read of ``ID``
   * - ``damage``
     - ``top_damage``
     - data blocks with a bad CRC, a dropped beat, a cut compressed size, a dropped last beat,
       single-word reads in a bad page from every slice on every bank, a 43-symbol CF table and a
       60-symbol QS table, with bursty egress, then after a core reset ``top_leftover``, whose
       series on every slice encode 40 to 45 more symbols than the reads take, followed by CF
       streams with a two-byte step right after a step that takes no byte, at three bytes left
       and, cut short, at one

Checks added in the runs
   The ``backpressure`` run holds every reference response and request credit from the cycle in
   which a read record's header is first offered until the record's last beat is taken, so a record
   that still needs the reference after it has started stops the run. The ``crc`` run reads
   ``WINDOW_HIGH`` about 60 times while the traffic flows. Each value must be the end of a reference
   block, no more than the words of the blocks whose CRC beat has been sent, and no lower than the
   value before, and it must change at least twice. The ``core_reset`` run fails if the reset left
   no record of an unfinished container slice for the receiver to discard. Both ``workload`` runs
   fail when the read interval exceeds 160 cycles.

   Every slice run bounds ``ref_low_word`` by the span of the container slice being decoded. The
   interface manual defines it as the lowest word that the slice may still request, and a read whose
   reference range leaves the span breaches, so the slice never requests a word past its span. While
   ``ref_low_valid`` is 1 the value must not pass the word that holds the span end (start plus span,
   less the window base). The manual does not say what the value is once no request can follow, for
   example after a read that lies beyond its span, or whether the word just past the span's last
   base is allowed. The check allows that word, which is where the rebuilder clamps. The bench takes
   start and span from the first beat of each header and follows the container slices by the rises
   of ``ref_low_valid``. It fails if their count differs from the headers at the end, and a case
   that drops the first beat of a header stops the run. The check failed on a copy of the RTL that
   keeps ``ref_low_valid`` at 1 between container slices, in ``order1`` and ``corrupt``, with both
   messages.

   The ``contention`` run holds the beats of every slice until the whole reference has been written,
   so that no read waits for a word or for a bank write, and then reads ``REF_LATENCY_BANK0`` to
   ``7``. Every bank must have been read, with a least latency of at least 7 cycles and a greatest
   latency above the least and no more than 22 cycles. A read waits at the head of its slice's queue
   for at most three grants to other slices, and up to three requests of its own slice can wait
   ahead of it for as long, so the round robin allows 7 + 4 x 4 - 1 cycles. In the case the greatest
   latency is 8 cycles on every bank.

   The ``latency`` run then measures every bank against every slice. The bench may not reach inside
   the design, so after a core reset it enables one slice alone, with a case whose reads cover all
   eight banks and whose reference is written first, and reads ``REF_LATENCY_BANK0`` to ``7`` after
   the traffic. These registers count from the slice request register to the slice response
   register, as the seven-cycle bound does. Each of the 32 pairs must show a least and a greatest
   latency of exactly 7 cycles, and the run prints one line for each, in the form ``bank 3 slice 1
   reference latency: least 7, greatest 7 cycles``. The check failed on slice 2 alone with a copy of
   the RTL whose latency monitor adds one cycle to the samples of slice 2, which the check of each
   bank passes, because it does not bound the greatest latency. The four passes took the run from
   12,203 to 35,250 core cycles.

   The ``workload``, ``latency``, ``contention``, ``window``, ``window_span``, ``crc``, ``corrupt``
   and ``damage`` runs read ``WINDOW_LOW`` over the ring while the traffic flows, and compare each
   value with the bounds that the interface manual's rule gives at that time. For each enabled slice
   the bench knows the container slice headers that it has sent to the slice and the trailers that
   it has received from it. A busy slice counts with a low word from its container slice's start up,
   or with the start of a header that waits for it if that is lower, and an idle one with a waiting
   or the newest header start. The slice therefore counts at least the start word of its oldest
   container slice whose trailer has not been received, or the newest header start if that is lower.
   The window also counts the newest header start, which is therefore its upper bound.
   ``WINDOW_LOW`` must lie between the least of the slices' lower bounds, taken at its lowest over
   the cycles from the start of the read frame to its return, and the newest header start sent,
   taken at its highest over the same cycles. A header start counts for the lower bound only 16
   cycles after the header's first beat, which allows for the top's pipeline from the ingress port.
   For the upper bound it counts from its first beat on, because the starts rise in header order and
   the top can only lag behind with an older, lower start. The ``workload`` and ``window`` runs also
   fail if the value changes fewer than two times. The check fails on a copy of the RTL whose window
   takes the least low of slices 2 and 3 only. The upper bound fails the ``contention`` run
   (``WINDOW_LOW reads 9, outside 0 to 0``) and the long-span phase of ``window_span`` (``long span:
   WINDOW_LOW reads 944, outside 500 to 750``) on a window that counts a busy slice with its
   ``ref_low_word`` alone, above the newest header start.

   The credit of every dropped beat is checked within 100 cycles of the beat, the interface manual's
   bound. The DMA model sends no other beat of the stream in those 100 cycles and notes the credits
   that the stream owed for its earlier beats when the beat was sent. Only those and the credit of
   the dropped beat can then arrive, so the run fails if no credit of the stream arrives, or more
   than the owed ones and one. A beat sent while its stream owes nothing must get exactly one
   credit. A beat marked with flag bit 4 is held until its stream owes nothing: the first beat of
   the QS block of the second container slice of slice 0 and the first beat of the DL block of the
   third container slice of slice 2 in ``top_corrupt``. Both container slices stop at a 257-symbol
   MQ table, so that the lost first beat changes no record but the spacing bit of the trailer,
   which the generator checks. The other dropped beats are sent where the case places them. The
   slice reads a block only as far as its decoding needs bytes, and a dropped last beat carries
   the block end that the slice waits for, so in trials every other dropped beat of the cases
   stalled the run when it was held until its stream owed nothing.

   In ``corrupt`` 2 of the 11 dropped beats were sent with nothing owed, and the others with 1 to 63
   credits owed. In ``damage`` the two dropped beats were sent with 3 and 45 owed. Every first
   credit came 16 cycles after its beat. Where credits are owed, a late credit of the dropped beat
   still passes if an owed credit arrives in its place within the 100 cycles, because the port does
   not tell the credits of one stream apart. Since no beat of the stream arrives in that time, the
   slice frees an owed beat there only if the dropped beat's marks let it end the block.

   The check fails on three copies of the RTL whose block input credits a dropped beat never, twice,
   or only at the next credit grant of its series. The first fails 5 windows in ``corrupt`` and both
   in ``damage``. The second gives a credit beyond the stream's limit in both runs and two credits
   for the idle beat of slice 0. The third fails 6 windows in ``corrupt``, 4 of them with credits
   owed, and both in ``damage``. The check before this one took any credit of the stream for the
   dropped beat and saw the third copy only at the two marked beats.

   After ``top_contention`` the ``contention`` run resets the core and runs ``top_round_robin``. The
   DMA model holds each of its two reference blocks until 4,000 cycles have passed with no data
   beat sent, no record beat taken and no block ended, so that every slice waits at the head of its
   queue. In trials the slowest slice first requested 3,050 cycles after the last data beat. The
   first block frees one read of bank 1 from slices 0 and 1 and one of bank 5 from slices 2 and 3,
   so bank 1 last grants slice 1. The second frees one read of bank 1 from every slice in one cycle,
   which the round robin grants to slices 2, 3, 0 and 1. The reads are alike (40 bases in one word
   and no features), so the second read records leave the egress in that order, and any other order
   fails the run. A copy of the RTL with slice 0 always in the upper half of bank 1's round robin
   sends them in the order 0, 1, 2, 3 and fails.

   Every top run follows the credits on ``ing_credit_*`` from the link start. The initial credits of
   every data stream and of the reference stream count as pending from the first cycle with
   ``ing_link_ack`` at 1 until they are returned, and a credit that passes, in rising stream order
   after the last credit, a stream with initial credits still pending fails the run. The first
   credit after a link start is not judged, because the manual does not say where the round robin
   starts. A credit of a sent beat never counts as pending, because the ports do not show when the
   beat leaves its buffer. The runs judge 1,919 to 17,206 credits each. The check was seen to fail
   on a copy of the bench that expected the reverse order.

   The ``window`` run's high windows and the ``window_span`` run's long spans each follow the run's
   own traffic behind a core reset, with the ring configuration, the records, the counters and
   ``WINDOW_HIGH`` checked as in the other runs. While ``top_long_span`` runs, ``WINDOW_LOW`` is read
   over the ring and must be no lower than the least, over the enabled slices, of each slice's own
   bound, and no higher than the existing bound. A slice's own bound is the start of the container
   slice that it is decoding, raised to the alignment word of its newest read record taken at the
   egress at least 16 cycles before, and the header rules of the manual apply to a slice that waits. A read record is offered only once all its bases are built, and the positions
   of a container slice never fall, so the slice can no longer request a word below that record.
   The manual does not say how soon the low word follows a record, so the 16 cycles are the bench's
   own allowance. The phase also fails if no read had a bound above the first container slice's
   start.

   The ``window`` and ``crc`` runs end with phases of their own, ``top_waiting_header`` and
   ``top_late_header`` in ``window`` and ``top_page_generations`` in ``crc``, each behind a core
   reset with the records, counters and window registers checked as in the other runs. Three
   sending rules of these cases, set in params line 7, make the window reach its limit. A data beat
   waits until the reference ahead of its container slice's header has been sent and the reference
   has been quiet for 64 cycles. Every beat of a container slice, its header included, waits until
   its slice has returned the trailers of its earlier container slices. After a given number of
   read records ``egr_ready`` is held at 0 until the reference has been sent whole or has sent no
   beat for 1,000 cycles, so the window fills while a slice is busy. In ``top_waiting_header`` the
   window must stop short of the rows of the waiting container slices. In ``top_late_header`` the
   only header known while the slice is busy starts at word 5, so the window must stop near word
   2,053, and the container slice from word 40 that is sent after it must read its own words, not
   those 2,048 words above them. In ``top_page_generations`` a read of a failed page must carry status
   0x40 while the next generation of its rows is written, and a read of a good page must not once a
   later generation of its rows has failed.

   The ``reset_sweep`` run ends with a sweep of a minimum ring reset across the end of a minimum
   core reset. The ring clock is fixed and the core reset starts a little earlier at each step, so
   that the cleared handshake request reaches the core in each of the last cycles of its reset
   and the first cycles after it. The core clock drifts about 27 ps a step against the ring clock,
   which with the 0.55 ns step visits every alignment of the two at the run's ring period. After
   every step a read of ``ID`` must return status 1 within the ring watchdog, retried while its
   status is 2.

Failing runs
   On the frozen RTL the ``WINDOW_LOW`` check fails the ``workload``, ``window_span``, ``corrupt``
   and ``damage`` runs. When a second header reaches a slice before the slice has taken the first,
   the window keeps only the first header's start, and once the slice has finished that container
   slice it counts with the start of the header already taken, not with the one waiting. In
   ``workload`` ``WINDOW_LOW`` falls from 427 to 0 at core cycle 12,135, while slice 0 waits with a
   header of start word 1,920. The value is below the rule's, so it can hold back reference credits
   but never lets a word be overwritten early. A copy of the RTL whose window keeps the start of
   every waiting header passes every run.

Line and branch coverage
------------------------

Coverage is measured by the sign-off command's coverage check, which runs every bench run of a
level with line and branch coverage and needs 90% of each
(``signoff run signoff/LEVEL.toml --only coverage``). Points in constant functions and in code that
constants switch off are not counted (16 at the slice, 27 at the top). The figures below are from
its runs on commit 83af5a9 for the slice, and for the top on the bench and cases of the last change
that the section Mutants describes.

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
   * - slice
     - 95.9%
     - 94.0%
   * - top
     - 97.4%
     - 95.1%

While the benches were extended, the points not reached were read from Verilator's own coverage
report. The two that are unreachable by construction at the top are these, and the sign-off figures
above count them as not reached.

.. list-table:: unreachable points (top level)
   :header-rows: 1

   * - module
     - point
     - reason
   * - ``crd_ring_node``
     - ``if (NODE == 0)`` in the register functions
     - The arm is fixed by the ``NODE`` parameter, and only the copies in nodes 1 to 4 keep the
       point.
   * - ``crd_reset_sync``
     - ``scan_mode ? async_rst_n : synced_rst_n``
     - The synchronizer bypass is for test mode, and the functional benches hold ``scan_mode`` at
       0.

Most points not reached are error paths of the record rebuilder and the block unpacker that no
case drives: a feature code other than ``X``, ``I``, ``D`` and ``S``, a BS code above 3, a feature
position before the next base, an FN, FP or DL above 256, an AP delta above 2^24, a reference range
past the span, symbols or contexts out of order, a context byte of 255, and a table that runs past
its block. The slice bench sends no window error and no bad reference page, which the top bench
does. At the top, no event counter reaches its 16-bit carry, the latency monitor's clearing write
never meets a read in the same cycle, and no ring frame is cut short.

Mutants
-------

The mutant check of the sign-off command draws 30 mutants over all modules and 20 in control logic,
in the RTL as Yosys reads it, and needs 26 and 14 of them caught. The check runs every bench run
on each mutant, so its cost grows with the runs' time.

.. list-table::
   :header-rows: 1

   * - level
     - all, first run
     - control, first run
     - all, now
     - control, now
     - wall time now
   * - slice
     - 20 of 30
     - 18 of 20
     - 28 of 30
     - 20 of 20
     - 5.5 min (330 s in the check)
   * - top
     - 22 of 30
     - 17 of 20
     - 27 of 30
     - 20 of 20
     - 13.9 min (830 s in the check)

The first runs took 16 and 27 minutes. CI runs the two checks side by side, beside the layout, so
the top's check sets the length of a CI run. The slice RTL changed for timing between the first and
the last runs, so some of the slice's mutants were drawn afresh. At the slice level one control
mutant was proved equivalent and replaced.

Three slice survivors are caught since three slice cases were extended and the bench bounds
``ref_low_word`` by the span. The last container slice of ``slice_damage`` starts 18,579 bases below
196,608 (3 x 65,536), its span ends 64 bases above that, and an AP delta puts its last read 8,192
bases above it, so the read breaches. The rebuilder clamps the low word to the span end there, and
the mutant that sets bit 3 of the carried upper half of the span end lets ``ref_low_word`` reach the
read's word, which fails ``reset_min``. In ``slice_wide`` the mapping qualities are the first draw,
from 64 values with weights of 1 to 3, of which an MQ decode lands on the start of slot 27 and that
start is even (the eighth decode, start 2,904 of 38 slots). The mutant that sets bit 0 of that start
in lane 1's compare decodes slot 26 there, and ``wide`` fails at the mapping quality of record 7.

The bounded array reads of DR-19 (design review) changed the draw. The mutant of the unpacker's lane
select of the readback data left it, and one in lane 0's bound of the series code came in
(``crd_lane.sv:70``, bit 1 inverted in the logic of ``breach``). Series 13 then reads as code 15,
past the end of the arrays, so one term of ``breach`` is lost. On copies of the RTL with the
mutant, and the read past the end taken as 0, every run fails where it lies at the window's byte
count, and every run passed where it lies at ``left_none`` or ``left_one``, because no slice case
ended a QS stream at its compressed size. Two container slices of ``slice_spacing`` now do. In the
first the QS compressed size is cut past the middle of its byte stream where the first failing
renormalization finds no byte left, and in the second, whose order-0 QS has 22 scores of frequency
4, where it finds one byte and needs two. Both copies fail ``spacing``. The check took 330 s with
the machine's load average between 15 and 22, and the runs 5.6 s of simulation.

At the top the control figure rose from 17 to 19 when ``top_corrupt`` gained a bound error, a
dropped beat and order-1 series on every slice, which catch the order-1 RL mutant of slice 1 and
the ``BOUND`` counter mutant of slice 3. The draw did not change. The top's check took 1,391 s
before and 787 s after, on a machine shared with other jobs, while the bench's own runs grew from
about 30 s to about 34 s of simulation, so the difference is mostly the load of the machine.

Both figures then rose by one with two changes to the last container slice of slice 3 in
``top_corrupt``. Its header loses its last beat, which holds only padding and the CRC, so a dropped
beat falls on the header stream. This catches the control mutant that counts the credit of a dropped
header beat only together with a grant of the same series, because the stream then ends the run one
credit short. Its QS scores are the first weighted draw whose decodes meet both targets just below
the start of slot 61, which catches the stuck bit in the compare of that slot on lane 0 of slice 3.
The top's check took 926 s on the loaded machine. The runs took about 32 s of processor time in all,
of which ``corrupt`` took 3.5 s.

The exact check of a credit on an idle stream then added one container slice on slice 2 to
``top_corrupt`` and dropped the first beats of two blocks. The draw, both figures, the four
survivors and the line and branch coverage did not change. The top's check took 661 s, and the
runs 28.9 s of processor time, of which ``corrupt`` took 3.1 s.

The checks of ``WINDOW_LOW`` and of every dropped beat's credit, and ``top_round_robin`` in the
``contention`` run, then raised the top's figure to 27 of 30, with the round-robin mutant of bank 1
caught by ``contention``. The frozen RTL fails the ``WINDOW_LOW`` check, and the mutant check needs
every run to pass, so these figures and the line and branch coverage above come from one sign-off
run of its lock, design, bench, coverage and mutants checks on a copy of the project whose window
keeps the start of every waiting header, with the RTL of DR-19 and DR-20 as it then stood. One
control mutant of the draw moved with that RTL (``crd_lane_stream.sv:62`` in place of
``crd_lane.sv:204``), and both are caught. The runs took 28.4 s of simulation, and the check 830 s
on a machine with a load of 13 to 19 on 15 cores. The ``contention`` run grew from 17,560 to
28,793 core cycles, most of it the two quiet spells of 4,000 cycles.

Survivors
   These mutants are not caught, with the reason.

.. list-table::
   :header-rows: 1

   * - level
     - place
     - change
     - reason
   * - slice
     - ``crd_lane.sv:404``, FP
     - the context load of FP taken in every cycle in which the unpacker is on FP
     - Equivalent at the ports. The mutant loads ``order1_flag``, ``wide_flag``, ``base``,
       ``bound_values``, ``symbols_left``, ``state_index`` and ``wait_count`` of FP in lane 1 in
       every cycle in which the unpacker's series is 8. These registers are read only for a series
       that issues or is in the lane pipeline, and a series issues only while its ``loaded_flag`` is
       set. That flag is set by FP's own context write (``S_CONTEXT_LOAD`` with series 8) and
       cleared by reset and by ``slice_done``. After ``S_CONTEXT_LOAD`` the series is 9, then only
       counts up to 13 and holds through ``S_ERROR``, ``S_START`` and ``S_WAIT``. It is set to 0
       only in ``S_IDLE``, which follows ``S_WAIT`` on ``slice_done``. ``S_CONTEXT_LOAD`` takes no
       byte, so it never starves into ``S_ERROR`` with series 8. While FP is loaded the series is
       therefore 8 only in the cycle of the real load, and the extra loads before it, into a series
       that is not loaded, are all overwritten by that load.
   * - slice
     - ``crd_lane_stream.sv:88``, BF stream
     - the mark write of ``flag_dropped`` at region offset 4 inverted
     - Equivalent at the ports. The mutant writes ``dropped_pending || mark_dropped``, which is 1,
       into ``flag_dropped[4]`` in every cycle but those of a mark at offset 4. The flag is read
       only into ``block_dropped``, at the fetch of a word with ``flag_last`` set. The block input
       writes each accepted beat as two words in consecutive cycles and counts them per stream from
       reset, so the word at an even offset is the first half of a beat, written with ``word_last``
       0. A mark sets ``flag_last`` on its stream's newest word. It reaches the lane three cycles
       after the dropped beat is registered, when the stream's count holds both halves of every beat
       accepted before it and no half of a later one, because the next beat is accepted two cycles
       after the dropped one at the earliest. The newest word then lies at an odd offset. A word is
       fetched only after it has been written, so ``flag_last[4]`` is 0 at every fetch at offset 4,
       and ``flag_dropped[4]`` is never read.
   * - top
     - ``crd_event_counter.sv:15``, slice 1 ``CRC``
     - bit 16 of the count stuck at 1 in the upper half's increment
     - The upper half first steps at the 65,536th event of the counter, where it becomes 2 instead
       of 1. A ring write only clears a counter and the bench may not reach inside the design, so
       every run starts the counter at 0. Each event is a data block of slice 1 that failed its CRC,
       and beats for one slice are at least two cycles apart, so a run that catches the mutant takes
       at least 131,072 cycles. A trial case, not kept, sent container slices of one 20-base read to
       slice 1 with the CRC of all 13 data blocks inverted (47 beats each). Between 40 and 80 of
       them, each container slice added 1,408 core cycles and 0.155 s of simulation. The 5,042 container slices
       that reach 65,536 events would add about 7.1 million cycles and 780 s to one run, against
       about 288,000 cycles for all the runs together. The mutant check repeats every run for each
       mutant, so 30 mutants would take about 6.5 hours more than the 830 s of the last check, and
       the test is not added.
   * - top
     - ``crd_ring_node.sv:142``, node 1
     - ``state == WAIT`` with bit 2 of the state ignored
     - Equivalent at the ports. The compare then also matches code 7. The state register is written
       only with IDLE, TAKE, ISSUE, WAIT and SEND (codes 0 to 4), at its reset and in every arm of
       its case statement, so code 7 can stand only before the first ring reset acts. What the
       mutant writes to ``frame_status`` and ``frame_data`` then never leaves the node, because
       ``out_data`` shows them only in SEND, and a frame reaches SEND only through TAKE, which loads
       both halves of ``frame_data``, and ISSUE, which writes ``frame_status``.
   * - top
     - ``crd_clock_gate.sv:8``, slice 3 packer ring entry 13
     - clock of the gate inverted
     - Equivalent at the ports. The gate then opens while ``core_clk`` is high and writes the entry
       at the falling edge, half a cycle early, with the data and enable of the same cycle. The ring
       is read only in a cycle with ``beat_go``, at ``ring_read``, and a push writes at
       ``ring_write``. Both pointers have six bits over 32 entries, so their entry indices are equal
       only when the ring is empty or full. A push needs room, so the ring is not full then, and a
       record's beats are sent only after all its entries have been pushed, so it is not empty while
       ``beat_go`` reads. The entry is therefore never read in the cycle in which it is written, and
       every later read sees the same data. The ring's data reaches ``push_data`` only with
       ``beat_go``.

The fourth survivor of the top's earlier runs, slice 0 always in the upper half of bank 1's round
robin (``crd_round_robin.sv:28``), is caught by the ``contention`` run since ``top_round_robin`` was
added.

Yosys reading of the RTL
   The first mutant runs could not start, because the RTL as Yosys reads it failed the workload run
   with window-error records. A variable part-select as an assignment target (the byte window of
   the lane stream and the quality merge of the packer) is written by Yosys as shifts whose
   part-select reaches partly out of range, and Verilator reads such a select as zero. Both targets
   now take a decoded index. Every slice run passes on the Yosys-read RTL.

Release 1.1
-----------

Release 1.1 gates the clocks of both levels (Frogfish-CRD clock gating) with the testbenches and
test cases of release 1.0 unchanged. Every run gives the same output and cycle count as before. The
figures below are from sign-off's bench, coverage and mutants checks on the gated RTL.

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
     - mutants over all modules
     - mutants in control logic
   * - slice
     - 96.4% (1,609 of 1,669)
     - 92.3% (795 of 861)
     - 28 of 30 (bar 26)
     - 17 of 20 (bar 14)
   * - top
     - 97.1% (2,175 of 2,241)
     - 93.3% (999 of 1,071)
     - 24 of 30 (bar 26), not met
     - 17 of 20 (bar 14)

The draws changed with the RTL's text, since a gate's enable is an expression of its own. Many of
the new mutation points are gate enables whose change costs only clock power (an enable stuck at 1
on a group gated by its stage's valid, or on a coarse enable with the load condition kept as a
select inside the group), or shows only in scan (a gate's test enable stuck at 0). A functional
bench can't see these. Sign-off's proof replaces a mutant that it shows to change no output, and it
proved one at the slice, but at the top it decided none of the six survivors within its minute.

Survivors of release 1.1
   The reasons below were worked out by reading the RTL and the test cases. None was traced
   mutant by mutant in simulation.

   .. list-table::
      :header-rows: 1

      * - level
        - place
        - change
        - reason
      * - slice
        - ``crd_clock_gate.sv:8``, lane 1 series 2 symbol buffer entry 7
        - the gate's enable inverted
        - The entry's clock then runs in every cycle but those of its own push. Entry 7 of the
          series 2 buffer is reached only when eight symbols wait in that buffer, which the slice
          runs do not reach for series 2.
      * - slice
        - ``crd_lane_stream.sv:98``, lane 1 stream 1
        - bit 4 of the dropped-flag write inverted
        - The same mark write at an even offset as the release 1.0 survivor, never read (above).
      * - slice
        - ``crd_lane_stream.sv:91``, lane 1 stream 5
        - ``word_write`` stuck at 1 in the word flags' group
        - The flags then load in every cycle that their gate is open, which the gate limits to word
          writes and marks, so the flags of a word written in the same cycle are the same. Power
          only at the ports.
      * - slice
        - ``crd_block_input.sv:309``, stream 13's credited beats
        - the reset term of the gate's enable stuck at 0
        - The count then keeps its value through a reset while its stream has no traffic. Stream 13
          owes no credit at any reset of the slice runs.
      * - slice
        - ``crd_lane.sv:507``, lane 1 series 2 state 2
        - the state select of the gate's enable inverted
        - The gate opens for the other three states of the series, and the load inside the group
          keeps its own state select, so the value is the same. Power only.
      * - top
        - ``crd_event_counter.sv:19``, slice 1 ``CRC``
        - bit 16 stuck at 1 in the upper half's increment
        - As for release 1.0: the upper half first steps at the 65,536th event.
      * - top
        - ``crd_latency_monitor.sv:73``, slice 1 entry 3
        - the push term of the entry gate's enable stuck at 1
        - The entry then loads in every cycle, and a free entry is never read. Power only.
      * - top
        - ``crd_clock_gate.sv:8``, a symbol buffer entry gate
        - the test enable stuck at 0
        - Shows only in scan shift, which the benches don't run. The scan flush of the routed
          netlists covers shift.
      * - top
        - ``crd_base_builder.sv:96``, slice 3
        - ``!run_active`` stuck at 0 in the command start
        - The command start is then never 1, so the slice's low word takes only the start of
          each container slice and does not rise with its records. The top's containers span
          fewer than 2,048 window words, so the reference credits never wait on that word.
      * - top
        - ``crd_ref_fetch.sv:155``, slice 0
        - bit 15 of the last requested word stuck at 1
        - The top's windows stay below 32,768 words, so bit 15 is 0 in every run.
      * - top
        - ``crd_block_input.sv:279``, slice 3
        - bit 2 of the last grant inverted in the round robin
        - The order of two credits that become due in one cycle changes. The interface manual
          fixes the order (section Ingress link, Credits), but the ports do not show when a
          beat leaves its buffer, so a test can't tell which credits were due together.

The control draw of the top leaves three survivors. Two are gate enables stuck at 1 (the
rebuilder's feature state gate and a latency monitor entry gate), which change only clock power.
The third, a lane's ``one_flag`` select, changes the flag on a step that takes no byte, and the
traffic of section One-byte-left flag now catches it. With the testbenches of release 1.0, the top's mutant check stood in the
pending list of sign-off with these causes.

Top testbench after the gating change
   The top testbench then gained checks and traffic by addition only, each run keeping its traffic
   and checks (section Checks added in the runs): the initial credit order in every run, the high
   windows of ``top_window_top`` and ``top_window_high`` in the ``window`` run, and the long spans
   of ``top_long_span`` with a lower bound on ``WINDOW_LOW`` in the ``window_span`` run. Each was
   tried by hand on the RTL with its target mutant. The draw is unchanged, since the RTL is.

   .. list-table::
      :header-rows: 1

      * - level
        - lines
        - branches
        - mutants over all modules
        - mutants in control logic
      * - top
        - 97.1% (2,175 of 2,241)
        - 93.3% (999 of 1,071)
        - 26 of 30 (bar 26)
        - 17 of 20 (bar 14)

   The high windows catch bit 15 of slice 0's last requested word stuck at 1 (``window``), and the
   lower bound on ``WINDOW_LOW`` catches slice 3's command start stuck at 0 (``window_span``). The
   other four survivors stand: the counter bit, the latency monitor entry gate, the symbol buffer
   gate's test enable, and slice 3's credit round robin, which the credit order monitor does not
   see, because slice 3 never has credits of two series due together in the top runs. The
   control draw keeps its three survivors. The figures are from sign-off's coverage and mutants
   checks in run closure-e (*Release 1.1 at the top*).

Faults of release 1.1
   The traffic for the faults of release 1.1 went into four slice cases and into phases of four top
   runs (section Runs), and the mended RTL changed the draws little. At the slice, run closure-f
   caught 28 of 30 and 17 of 20 with the survivors of release 1.1, and reached 96.8% of lines and
   92.9% of branches. At the top it caught 26 of 30 and 16 of 20, with 97.4% and 93.5%. The four
   survivors over all modules stand. The control draw's three survivors are joined by IN's
   ``pipe_empty`` on lane 1 of slice 1, inverted (``crd_lane.sv:382``), which made the slice hang
   at the block end until the slice began to drain every stream after the last record. Since then
   it shows only as a false symbol to a record that waits in its insertion while IN's last symbols
   are in the lane. ``top_insert_early``, in the ``ring_reset`` run, makes the first record of a
   container slice on every slice wait so, while ten other series share lane 1, and fails on a copy
   of the RTL with the mutant applied by hand. Sign-off's function checks of the top on commit 302f4dc then caught 26 of 30 and 17 of 20, with 97.4% of lines and 93.5% of branches.

One-byte-left flag
   Run closure-g's control draw at the top left CF's ``one_flag`` select on lane 1 of slice 2
   (``crd_lane.sv:493``, ``byte_need == 2'd2`` stuck at 1). It is not a gate enable: it sets the
   flag as for a two-byte step also on a step that takes no byte. ``top_leftover`` now gives every slice a good CF stream
   whose decodes take two bytes at three bytes left right after a step that takes none, and a CF
   stream cut so that such a step finds one byte left, and the ``damage`` run fails on a copy of the
   RTL with the mutant in slice 2 alone, at a bound error record where slice 2 expects read 71:
   ``egress record header 02040000000000000000000000000047 last 1 matches no slice``.
   The top's release run on commit d21ad60 drew the same 50 mutants as closure-g and caught this one
   in the ``damage`` run, 26 of 30 and 18 of 20 in all, with 97.4% of lines (2,209 of 2,267) and
   93.6% of branches (1,011 of 1,080).
