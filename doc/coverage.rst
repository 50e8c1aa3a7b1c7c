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
folder's own list.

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
     - a dropped beat, its credit, ``evt_spacing``, the drain to the recorded block end
   * - ``order1``
     - ``slice_layout``
     - interleaved order 1, and the quartered layout flagged and drained
   * - ``wide``
     - ``slice_wide``
     - an order-0 series over four table rows
   * - ``table``
     - ``slice_table``
     - order-1 tables that need more than 64 rows on lane 1
   * - ``corrupt``
     - ``slice_corrupt``
     - an RL of 0xFFFFFFFF and a 257-symbol table, then a good container slice
   * - ``crc``
     - ``slice_crc``
     - records sent before the CRC result, trailer status 0x01
   * - ``lengths``
     - ``slice_lengths``
     - read lengths at the edges of record beats and of ITF8
   * - ``backpressure``
     - ``slice_workload``
     - bursty egress, random sending, reference jitter, and the reference held back from the first
       offer of every read record until its last beat is taken
   * - ``reset_mid``
     - ``slice_workload``
     - a core reset at record line 300
   * - ``reset_min``
     - ``slice_damage``
     - a minimum core reset from a random start, then the damage case whole

.. list-table:: top testbench
   :header-rows: 1

   * - run
     - case
     - what it shows
   * - ``workload``
     - ``top_workload``
     - read interval, a window that loads continuously and wraps
   * - ``latency``
     - ``top_latency``
     - a least latency of 7 cycles on every bank
   * - ``contention``
     - ``top_contention``
     - four slices reading the same words on every bank, the reference written first, bursty egress,
       and the greatest latency of every bank bounded
   * - ``window``
     - ``top_window``
     - container slices whose union exceeds the window, a read across word 2,048
   * - ``window_span``
     - ``top_window_span``
     - a span over the window flagged, the other slices unaffected
   * - ``crc``
     - ``top_bad_page``
     - a reference block with a bad CRC, reads in its page with status 0x40, and ``WINDOW_HIGH``
       read during the traffic
   * - ``corrupt``
     - ``top_corrupt``
     - a bound error and a dropped beat on every slice, the layout errors on slice 0, order-1 BF, RL,
       AP and MQ and an order-0 QS of 64 scores on every slice, a dropped padding beat, beats on
       reserved streams, on slice 3 a dropped last header beat and QS decodes at the start of slot 61,
       and on slices 0 and 2 a beat dropped on an idle stream, with exactly one credit
   * - ``core_reset``
     - ``top_latency``
     - a core reset in mid-record with a late link acknowledge
   * - ``ring_reset``
     - ``top_latency``
     - a ring reset with a frame in flight
   * - ``reset_min``
     - ``top_latency``
     - minimum resets alone and together from a random start
   * - ``reset_sweep``
     - none
     - ring, core and both resets at each offset of a ring write
   * - ``damage``
     - ``top_damage``
     - data blocks with a bad CRC, a dropped beat, a cut compressed size, a dropped last beat,
       single-word reads in a bad page from every slice on every bank, a 43-symbol CF table and a
       60-symbol QS table, with bursty egress

Checks added in the runs
   The ``backpressure`` run holds every reference response and request credit from the cycle in
   which a read record's header is first offered until the record's last beat is taken, so a record
   that still needs the reference after it has started stops the run. The ``crc`` run reads
   ``WINDOW_HIGH`` about 60 times while the traffic flows. Each value must be the end of a reference
   block, no more than the words of the blocks whose CRC beat has been sent, and no lower than the
   value before, and it must change at least twice. The ``core_reset`` run fails if the reset left
   no record of an unfinished container slice for the receiver to discard. Both ``workload`` runs
   fail when the read interval exceeds 160 cycles.

   The ``contention`` run holds the beats of every slice until the whole reference has been written,
   so that no read waits for a word or for a bank write, and then reads ``REF_LATENCY_BANK0`` to
   ``7``. Every bank must have been read, with a least latency of at least 7 cycles and a greatest
   latency above the least and no more than 22 cycles. A read waits at the head of its slice's queue
   for at most three grants to other slices, and up to three requests of its own slice can wait
   ahead of it for as long, so the round robin allows 7 + 4 x 4 - 1 cycles. In the case the greatest
   latency is 8 cycles on every bank.

   Every run checks that a credit of the stream of a dropped beat arrives within 100 cycles of the
   beat. The slice returns one credit a cycle in round-robin order over its 14 series, so at most 13
   credits go ahead of the one of the dropped beat, and the return port's round robin over 64
   streams puts at most 63 more ahead of it. The remaining 24 cycles are left for the path from the
   ingress through the slice and back to the port. The ``corrupt`` run drops eleven beats, and the
   ``damage`` run two. In the runs the credit came at most 16 cycles after the beat.

   Two of the dropped beats of ``top_corrupt`` are checked exactly: the first beat of the QS block of
   the second container slice of slice 0 and the first beat of the DL block of the third container
   slice of slice 2 (flag bit 4). The DMA model holds such a beat until every earlier beat of its
   stream has been credited, sends it in the cycle after a beat of the same slice on another stream,
   and then sends no beat of the stream for 100 cycles. Exactly one credit of the stream must arrive
   in that time. No credit, a late credit or a second credit fails the run, and the run prints the
   cycles that each credit took (16 for both). Both container slices stop at a 257-symbol MQ table,
   so that the lost first beat changes no record but the spacing bit of the trailer, which the
   generator checks. In trials every other dropped beat of the cases stalled the run when it was held
   for an idle stream, because one or two earlier beats of its stream were never credited before it.
   The slice reads a block only as far as its decoding needs bytes, and a dropped last beat carries
   the block end that the slice waits for before it drains the block.

   For the other dropped beats any credit of the stream still counts, so a late credit passes unseen
   while other beats of the stream are being credited, and a second credit shows only as a credit
   beyond the stream's limit. A lost credit shows in the count of the stream's credits at the end of
   the run. The check of those beats fails on a copy of the RTL in which slice 3 returns no credit
   after its first dropped beat. The exact check fails on copies in which the slice returns no
   credit for a dropped beat, returns two, or holds it until the next credit grant of its series. A
   copy that holds it until the next credit grant of any series of the slice passes the exact check,
   because both credits still came within 100 cycles (after 38 and 48), and fails the check of the
   other dropped beats.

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
     - 97.5%
     - 95.2%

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
     - 26 of 30
     - 20 of 20
     - 10.5 min (626 s in the check)
   * - top
     - 22 of 30
     - 17 of 20
     - 26 of 30
     - 20 of 20
     - 11.1 min (661 s in the check)

The first runs took 16 and 27 minutes. CI runs the two checks side by side, beside the layout, so
the top's check sets the length of a CI run. The slice RTL changed for timing between the first and
the last runs, so some of the slice's mutants were drawn afresh. At the slice level one control
mutant was proved equivalent and replaced.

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

Survivors
   These mutants are not caught, with the reason.

.. list-table::
   :header-rows: 1

   * - level
     - place
     - change
     - reason
   * - slice
     - ``crd_rebuilder.sv:318``
     - bit 3 of the carried upper half of the span end stuck at 1
     - The carried half is used only when the span end crosses a multiple of 65,536 bases, and it
       shows only in ``ref_low_word`` while the clamp to the span end acts. No case has such a
       span, and no check bounds ``ref_low_word`` by the span.
   * - slice
     - ``crd_lane_compare.sv:18``, lane 1
     - bit 0 of the cumulative frequency of slot 27 stuck at 1
     - A decode changes only when the state's low 12 bits equal the start of slot 27 and that start
       is even, about once in 4,096 decodes of a lane-1 series with 28 or more symbols. No case
       decodes that many.
   * - slice
     - ``crd_lane.sv:399``, FP
     - the context load of FP taken in every cycle in which the unpacker is on FP
     - The extra loads go into a series that is not loaded yet, and the real load writes the same
       values, so no output changes.
   * - slice
     - ``crd_lane_stream.sv:88``, BF stream
     - the mark write of ``flag_dropped`` at region offset 4 inverted
     - A block is written in pairs of words, so its last word always lies at an odd offset, and the
       flag at an even offset is never read.
   * - top
     - ``crd_event_counter.sv:15``, slice 1 ``CRC``
     - bit 16 of the count stuck at 1 in the upper half's increment
     - The upper half steps only after 65,536 events in one counter. A ring write sets a counter to
       0, so no run can start a counter near its carry, and 65,536 bad blocks on one slice take more
       than 131,000 cycles, about 13 s of simulation against the 40 s that all runs share.
   * - top
     - ``crd_ring_node.sv:142``, node 1
     - ``state == WAIT`` with bit 2 of the state ignored
     - The only other state that would match is code 7, which the state machine never takes.
   * - top
     - ``crd_clock_gate.sv:8``, slice 3 packer ring entry 13
     - clock of the gate inverted
     - The entry is written half a cycle early with the same data, and no check sees the
       difference.
   * - top
     - ``crd_round_robin.sv:28``, bank 1
     - slice 0 always in the upper half of the round robin
     - Slice 0 then wins every meet on bank 1. The greatest latency rises above what a fair round
       robin gives only if slice 0 wins bank 1 twice while another slice waits there. Within a read
       a slice requests the words of its runs of bases in increasing order, and a deletion skips at
       most 256 bases, so two requests of one slice on bank 1 have a request on another bank between
       them. In the runs a slice requests at most about one word every three cycles, so bank 1 stays
       contended for only a few cycles at a time. A trial case in which all four slices read only
       banks 1 and 5 (a deletion of 255 bases after every base, 20 reads each) gave a greatest
       latency of 9 cycles on bank 1 with and without the mutant. The mutant changes which slice
       waits, which no port shows.

Yosys reading of the RTL
   The first mutant runs could not start, because the RTL as Yosys reads it failed the workload run
   with window-error records. A variable part-select as an assignment target (the byte window of
   the lane stream and the quality merge of the packer) is written by Yosys as shifts whose
   part-select reaches partly out of range, and Verilator reads such a select as zero. Both targets
   now take a decoded index. Every slice run passes on the Yosys-read RTL.
