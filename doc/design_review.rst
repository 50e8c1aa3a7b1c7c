Design review
=============

The plan was reviewed against the requirements before design work, and a
second time later, by reading: concrete cases were worked through the plan
step by step, and only faults that could be shown with a failing case were
kept. The table gives each finding, its severity, the change made to the
specification and the test or run that covers it. Findings DR-1 to DR-10
come from the first review, DR-11 to DR-16 from the second, DR-17 from
the review of the lane count chosen at first synthesis, DR-18 from the
top's first whole sign-off run, DR-19 to DR-23 from the review of the
RTL after its freeze, and DR-24 to DR-36 from the review of the clock
gating change, which read only the specification and Frogfish-CRD clock
gating. Bench runs
are named by their plusargs in the design files (slice bench
``crd_slice_tb``, top bench ``crd_top_tb``).

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 30 15

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - DR-1
     - A lane FIFO is written 64 bits a cycle, but the credit rules let the
       DMA send 64 beats of one stream on consecutive cycles, and only 32
       of them can be written.
     - serious
     - Beats for one slice at least two cycles apart, each written as two
       words. A beat that breaks the spacing is dropped and counted, and
       its container slice is marked bad.
     - slice bench ``spacing``, top bench ``damage``
   * - DR-2
     - The CRC result arrives with a block's last beat, long after most
       records of the block have left.
     - serious
     - Each container slice ends with a trailer record carrying the CRC
       and error status of all its blocks. Records count only after a good
       trailer.
     - slice bench ``crc``, top bench ``damage`` (bad data blocks)
   * - DR-3
     - Corrupt input hangs the subsystem: an RL of 0xFFFFFFFF holds the
       egress merge on one slice, and an unsupported block is never
       drained.
     - serious
     - Every input bound is checked. On a breach the container slice is
       drained and every remaining record closes as an error record.
     - slice and top benches, ``corrupt`` runs
   * - DR-4
     - A core reset alone in mid-traffic leaves the DMA holding old
       credits, and a record cut short on the egress is joined to the next.
     - serious
     - Link state on both links. ``ing_link_up`` and ``ing_link_ack`` gate
       the initial credits, ``egr_link_up`` falls in reset.
     - top bench ``core_reset`` and ``reset_min``
   * - DR-5
     - Reference positions past the window wrap and return wrong bases,
       and four long container slices span more than the window.
     - serious
     - Circular window with the loaded range ``[low, high)``, credits only
       into free words, reads above ``high`` wait, a container slice whose
       span exceeds the window is flagged.
     - top bench ``window``, ``window_span`` and ``workload``
   * - DR-6
     - The CRAM 3.0 order-1 layout decodes four quarters in lockstep, and
       merging qualities in read order would need most of the block held.
     - serious
     - The interleaved order-1 layout with its own order code. The
       quartered layout is flagged and drained. The conflict with standard
       CRAM 3.0 files remains an open item of the specification.
     - slice bench ``order1``
   * - DR-7
     - FP takes up to 150 byte values and AP deltas at 10x pass 64, more
       than a table row holds.
     - serious
     - An order-0 series may span four rows at one symbol every four
       cycles. More symbols are flagged.
     - slice bench ``wide``
   * - DR-8
     - Order-1 integer series can take all 64 rows of a lane and leave
       other series without a row.
     - moderate
     - Rows are allocated per lane as headers arrive, and a container
       slice whose tables do not fit is flagged and drained.
     - slice bench ``table``
   * - DR-9
     - With 10 um macro halos the 24 slice macros take more area than the
       core of the 252 um outline.
     - moderate
     - 2 um halos on closed macro edges, pin-access channels at pin edges,
       outline fixed after placement.
     - slice placement run, floorplan check script
   * - DR-10
     - The ingress credit outputs, timed from the clock pin with up to
       430 ps of latency, miss the 590 ps budget.
     - none
     - No fix. Budgets count from the mean clock arrival at the
       registers, so absolute latency cancels. Port registers must lie
       within 30 ps of the mean, so the top's tree is balanced.
     - top run through the clock tree, sign-off clocks and slack
   * - DR-11
     - Slice 0 still needs word 0, so ``high`` stops at 2048. Slice 3 holds
       the egress merge with a record that needs word 2048, and slice 0
       cannot send the records that would raise ``low``. All four slices
       hang.
     - serious
     - A record is offered to the egress only once all its bases are
       built. Once started it waits only for its quality scores, which do
       not depend on the reference.
     - top bench ``window``, and slice bench ``backpressure``, which holds the reference from a read record's first offer to its last beat
   * - DR-12
     - A reference block of 3,000 words has a bad bit in word 10. The
       slice reads word 10, finishes and sends a good trailer before the
       block's CRC fails.
     - serious
     - Reference blocks hold at most 256 words within one 256-word page,
       ``high`` advances only at a block's end, and a failed block marks
       its page bad, which reads return as ``ref_rsp_bad``.
     - top bench ``crc``, which polls ``WINDOW_HIGH`` during traffic, and ``damage``
   * - DR-13
     - An idle slice either holds ``low`` at its last word, so another
       slice waits forever, or drops out of ``low``, so a word that a
       later header needs is overwritten.
     - serious
     - Headers are sent in position order. An idle slice counts with the
       start word of the oldest header waiting for it, or the newest
       header start, taken from the header's first beat at ingress.
       ``low`` never rises above the newest header start, because a busy
       slice's low word can lie above the start of a header not yet sent.
     - top bench ``window`` and ``workload``, with records compared under
       window pressure and ``WINDOW_LOW`` bounded during traffic as for
       DR-21. In ``top_late_header``, run in ``window``, the headers of a
       slice's next container slices are sent only once its busy one has
       finished and the reference has stopped.
   * - DR-14
     - A corrupt size field or a dropped beat makes a drain by header
       sizes remove parts of the following blocks, and later good
       container slices are lost.
     - serious
     - The block input records each block's end as it arrives, also for a
       dropped beat, and a drain moves each stream to that end.
     - slice bench ``spacing``, ``corrupt`` and ``reset_min``, top bench ``damage``
   * - DR-15
     - After a core reset between two records the DMA repeats the
       container slice, and the records sent before the reset are kept
       twice.
     - moderate
     - When ``egr_link_up`` falls, the analysis engine discards every
       record of a container slice whose trailer it has not received. The
       top bench's receiver follows this rule.
     - top bench ``core_reset``, whose receiver discards the unfinished container slice and fails if there is none
   * - DR-16
     - ``ring_rst_n`` falls just before the ring edge that sets a
       handshake request. Its asynchronous assertion reaches the
       synchronous-reset data registers inside their setup window, and the
       core takes a mixed window base.
     - serious
     - Both resets are synchronized by two flip-flops for assertion as
       well as release, so every register sees a reset edge in one cycle.
       The minimum lengths were rechecked with the added cycles.
     - top bench ``reset_sweep``, ``reset_min`` and ``ring_reset``, and the four-state reset check of both levels
   * - DR-17
     - First synthesis gave 139,000 slice cells at six lanes, 117,000 at
       three and 111,000 at two, against the estimate of 69,000. At two
       lanes lane 1 carries twelve decoded series and the header stream,
       so its FIFO regions shrink to 8 words (4 beats) and its 64 table
       rows serve every table of those series. A 5-beat header block and
       tables of several hundred bytes pass through a 4-beat region.
     - moderate
     - ``LANES`` is 2, the count nearest the estimate. Every unit reads its
       stream as the bytes arrive and frees words as it goes, so no block
       needs to fit its region. Lane 1 decodes about 20 symbols of a
       typical read, far below the 160-cycle interval. A container slice
       whose order-1 integer tables need more than 64 rows on lane 1 is
       flagged and drained, which the table run shows.
     - slice bench ``workload``, ``table`` and ``wide``
   * - DR-18
     - The top's grid fed each slice only where a 1.6 um M9 strap at a
       50 um pitch crossed its M6 pins, and the via stacks landed on M6
       and M7 shapes wider than the 640 nm those layers allow. Sign-off
       read 7.0% of static drop against the top's 2.0%, and 376 width
       markers.
     - serious
     - M9 bundles under the bumps with single straps of each rail between
       them, M8 over the slices between their pin pairs, M5 every 5.4 um,
       and stack arrays cut to four rows and two columns
       (Frogfish-CRD specification, section Floorplan, Top grid).
     - sign-off's drc and ir checks of the top, and ``make static-drop``
       with ``make static-drop-bad``
   * - DR-19
     - Reads could pass the end of their arrays. A lane's series code is
       four bits wide, but its per-series arrays hold 14 entries, and the
       unpacker's lane code is three bits wide for ``LANES = 2``. A read at
       series code 14 or 15, or at lane 2 to 7, gives x in simulation, and
       the equivalence proof took any value of the netlist there as equal,
       so the netlist was unverified at those reads.
     - moderate
     - Each such read is bounded. In ``crd_lane`` series codes 14 and 15
       read series 13 (``first_byte``, ``second_byte``, ``byte_count``,
       ``exhausted``, ``failed``, ``left_none``, ``left_one``, ``states``,
       ``wide``, ``bounds`` and ``symbol_pick``). In ``crd_decoder`` lane
       codes from ``LANES`` up read the last lane (``lane_unpack_byte``,
       ``lane_unpack_byte_valid``, ``lane_unpack_exhausted`` and
       ``lane_readback_data``), and so do the unpacker's reads of
       ``rows_used``. The unpacker's ``LANE_OF`` gives lane 0 past series
       13. Three reads of ``bounds`` stay as written, because the
       condition around each one excludes the only index past the end.
       The equivalence step no longer takes an unknown value of the RTL
       as any value.
     - ``make equiv-crd_slice`` and ``make equiv-crd_top`` on the
       synthesized netlists, ``make equiv-bad-crd_slice``, and both benches
   * - DR-20
     - The reset synchronizer's test bypass
       (``scan_mode ? async_rst_n : synced_rst_n``) was merged by
       synthesis into the reset logic behind it. With ``scan_mode`` at 0
       the raw ``core_rst_n`` still reached registers through gates that
       case analysis could not block, and the crossing check could take
       that path only on a written reason.
     - moderate
     - The bypass is one kit AND-OR cell (``AO22x2``) in
       ``crd_reset_sync``, which synthesis keeps. With ``scan_mode`` at 0
       each raw reset reaches only its synchronizer's first stage and
       that cell, and both resets are listed as plain reset crossings.
       The slice has no synchronizer and takes its reset already
       synchronized from the top.
     - the synthesized top, in which ``core_rst_n`` and ``ring_rst_n``
       each drive one bypass cell and one first stage, top bench
       ``reset_sweep``, ``reset_min`` and ``ring_reset``, the four-state
       reset check of the top, and sign-off's crossings check of the next
       routed top
   * - DR-21
     - ``WINDOW_LOW`` was read only once the traffic had drained, so a low
       that leaves the rule while container slices are decoded went
       unseen. It does: when a second header reaches a slice before the
       slice has taken the first, the window keeps only the first start,
       and once idle the slice counts with the start of the header already
       taken. In ``top_workload`` the low falls from 427 to 0 while slice
       0 waits with a header of start word 1,920.
     - moderate
     - The top bench reads ``WINDOW_LOW`` during the traffic of eight runs
       and bounds each value by the rule of the interface manual, section
       Reference window. The window now keeps the starts of a slice's
       waiting headers in arrival order, up to the seven that it counts,
       and an idle slice counts with the oldest of them
       (``crd_refwin``).
     - top bench ``workload``, ``window`` and six other runs. The
       ``workload``, ``window_span``, ``corrupt`` and ``damage`` runs fail
       on the frozen RTL and pass on the fixed one.
   * - DR-22
     - Only two dropped beats, sent while their streams owed nothing,
       were checked exactly. For the other eleven any credit of the stream
       counted, so a credit held until the next credit grant of its series
       passed whenever another beat of the stream was credited in time.
     - moderate
     - No beat of a dropped beat's stream is sent for 100 cycles after
       it, and the credits of the stream in that time must be at least one
       and at most the owed ones and one, and exactly one where none was
       owed.
     - top bench ``corrupt`` and ``damage``, and copies of the RTL that
       credit a dropped beat never, twice or at the next grant of its
       series
   * - DR-23
     - Four mutants survive at each level. At the top they are bit 16 of
       slice 1's ``CRC`` counter in its upper half's increment, ring node
       1's ``state == WAIT`` with bit 2 ignored, the clock of slice 3's
       packer ring entry 13 inverted, and slice 0 always in the upper half
       of bank 1's round robin.
     - moderate
     - The round-robin mutant is caught by a case in which bank 1 grants
       a read to every slice in one round. The ring node and clock gate
       mutants change no output, which Frogfish-CRD verification coverage
       shows in section Survivors. The counter mutant needs 65,536 events
       in one counter and survives.
     - top bench ``contention`` (``top_round_robin``), sign-off's mutant
       check
   * - DR-23, slice
     - At the slice the four are bit 3 of the carried upper half of the
       span end stuck at 1 in the rebuilder, bit 0 of slot 27's start
       stuck at 1 in lane 1's compare, the context load of FP in lane 1
       taken in every cycle in which the unpacker is on FP, and the mark
       write of ``flag_dropped`` at offset 4 of the BF stream inverted.
     - moderate
     - The bench bounds ``ref_low_word`` by the span in every run, and a
       read beyond a span whose end lies just above a multiple of 65,536
       bases catches the span end mutant. MQ decodes that land on the
       even start of slot 27 catch the compare mutant. The other two
       change no output, which Frogfish-CRD verification coverage shows in
       section Survivors. QS compressed sizes cut in ``slice_spacing``
       catch a mutant of lane 0's series code bound that came with DR-19.
     - slice bench ``reset_min`` (``slice_damage``), ``wide`` and
       ``spacing``, sign-off's mutant check (28 of 30)
   * - DR-24
     - The clock gating section gave a figure of 85% per level but no
       measured share, and the unit tables counted on mixed bases (RTL
       widths in some units, synthesized widths in others).
     - moderate
     - A flip-flop counts as gated when its clock pin reaches the output
       of an ICG through buffers and inverters only. Lockup latches, the
       gates themselves and macro clock pins are not counted. The shares
       are measured on the synthesized and the final netlist of each
       level and given in Frogfish-CRD clock gating, section Measured
       shares.
     - ``make clock-gating-crd_slice``, ``make clock-gating-crd_top``,
       ``make clock-gating-bad`` (the lanes' gates bypassed, 15.8%)
   * - DR-25
     - The specification gates every macro clock pin by its access, but
       no table listed those gates, their enables, or what the macros'
       read data does while the clock is stopped. The lane table's gate
       opens on the issue decision, the deepest decode of the lane.
     - moderate
     - Frogfish-CRD clock gating, section Memories, lists one gate per
       table, per bank and per port of each FIFO. A macro's read data
       changes only on a clock edge with the access enabled, so it holds
       through idle cycles with or without the gate, and every reader
       samples it in the cycle after the access as before. In shift the
       test enable opens the gates, as the free clock did before, and the
       memory contents are not kept through a scan test.
     - sign-off's gating slack at SS and FF in both modes, the clock
       gating check's macro line (10 of 10 slice macro pins and 8 of 8
       bank pins gated), every bench run
   * - DR-26
     - A gate enable that comes from a port of its level is checked
       against a clock that arrives earlier than the flip-flops' mean, so
       the port budget does not cover it. The unit tables also applied
       the port rule both ways: the block input declined ``blk_valid``
       while the slice used ``rst_n``.
     - moderate
     - One rule in the specification: a register whose only load
       condition is an input port of its level stays free. A gate enable
       from a slice output at the top, or from the slice's reset input,
       is a register output in the other level, and its gate check is
       timed at both levels and in flat timing.
     - sign-off's gating slack of both levels, flat timing at SS and FF
       in both modes
   * - DR-27
     - The core gates of ``ctl_enable``, ``window_base`` and the ring
       nodes' read hold decode ring registers (``held_write``,
       ``held_address``). A ring reset alone in the cycle in which the
       core takes a configuration write could change those fields while
       the gate's enable is sampled.
     - moderate
     - Every such enable is qualified by the synchronized request, a core
       register, and the held-data handshake keeps the fields still for
       two ring cycles around it. The gate's latch holds its enable while
       the clock is high, so a late change gives no runt pulse. A change
       within the latch's setup window is the same hazard that the data
       pins had in release 1.0, and is not changed here. Listed as open
       in the README.
     - top bench ``ring_reset``, flat timing class ``ring_core``
   * - DR-28
     - ``slice_low`` is gated on ``ctl_enable`` of its slice, a level, so
       it is unknown until its slice is enabled, freezes when the slice
       is disabled, and its gate is open in every cycle of an enabled
       slice.
     - minor
     - ``slice_low`` is read only under ``slice_counted`` (the enable one
       cycle later), so a frozen or unknown value is never read. The
       gate saves clock power only while a slice is disabled.
     - top bench ``window`` and ``window_span``, four-state reset check
       ``make xcheck-crd_top``
   * - DR-29
     - A breach moves every stream of the container slice to its block
       end. If that move loaded ``read_words``, whose gate opens only on
       a fetch request or reset, the move would be lost.
     - minor
     - The move loads no gated register: ``read_words`` changes only on
       reset and on a granted fetch, and the block end is reached by
       fetching and dropping words. A waiting ring access ended by a core
       reset alone loads ``frame_status`` through ``issue_done``.
     - slice bench ``corrupt`` and ``reset_mid``, top bench
       ``core_reset``
   * - DR-30
     - The unit tables do not say which gated groups reset, nor on which
       reset.
     - minor
     - Every gated group with a reset in the slice and in the top's core
       domain resets on the core reset. In the ring nodes it is the ring
       reset. The reset is in the gate's enable in every case.
     - top bench ``core_reset``, ``ring_reset``, ``reset_min``, slice
       bench ``reset_mid``, ``reset_min``
   * - DR-31
     - A gate enable stuck at 1 on data gated by its valid, or on a
       coarse enable that keeps the load condition as a select inside,
       changes power only, and no functional bench can see it. A removed
       reset term shows only when the reset meets a nonzero value.
     - moderate
     - None in the design. The clock gating check counts each unit's
       gated flip-flops on both netlists, and sign-off's power run
       reports the power. The mutants that survive the locked benches
       are listed in Frogfish-CRD verification coverage, section
       Survivors.
     - sign-off's mutant check, ``make clock-gating-LEVEL``, sign-off's
       power check
   * - DR-32
     - Some gates are open in nearly every cycle of traffic (``slice_low``,
       ``header_bytes`` while the unpacker is idle), so the share counts
       flip-flops whose clock rarely stops.
     - minor
     - The share is a structural figure. The power goals are judged on
       sign-off's power run of the workload, whose figures are in the
       run record of release 1.1.
     - sign-off's power check at both levels
   * - DR-33
     - ``ref_req_word`` and ``blk_credit_series`` are gated with their
       valid and reach slice output ports, where they hold old values
       while their valid is low.
     - minor
     - The interface manual now says that a field that goes with a valid
       is defined only while that valid is 1. The top samples both only
       under their valids.
     - every top bench run
   * - DR-34
     - The specification and the unit tables named different selects for
       the gates on the lane's state recurrence, and neither said that
       the add stage's select includes its valid.
     - minor
     - The gates open on ``mine_p5``, which is ``p5_valid`` with the
       series' failed flag and the abort, decoded from registers. The
       specification now says so.
     - sign-off's slack at SS, every slice bench run
   * - DR-35
     - ``config_changed`` is a register that serves only a gate's enable,
       which the specification's rule against added enable logic seems
       to forbid.
     - minor
     - It marks the cycle after a configuration write, an event that
       already exists, and stops 100 flip-flops in every other cycle. The
       rule forbids enable logic that serves only the count, and this
       one serves power.
     - top bench ``window``, ``ring_reset``
   * - DR-36
     - No mode times ``scan_en`` to the test enables of the gates.
     - minor
     - ``scan_en`` is held at 1 for the whole shift and changes only
       between shift and capture, as for the scan flip-flops' own select
       pins, which release 1.0 did not time either. Every gated
       flip-flop shifts, which the scan flush shows.
     - ``make scan-flush-crd_slice``, ``make scan-flush-crd_top``
