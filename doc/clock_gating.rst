Frogfish-CRD clock gating
=========================

This document lists, for every unit, the register groups behind a clock gate with their enables and
widths, and the groups on the free clock with the reason. The rules are those of Frogfish-CRD
specification, section Clock gating. Widths are flip-flops in the RTL, given as bits x copies, and the
shares in the unit sections are counted from the RTL. The shares that the specification's figure is
judged on come from the synthesized and the final netlists (``make clock-gating-crd_slice``,
``make clock-gating-crd_top``) and are given in section Measured shares.

Measured shares
---------------

A flip-flop counts as gated when its clock pin reaches the output of an ICG through buffers and
inverters only. Lockup latches, the gates themselves and macro clock pins are not counted, and at the
top only the top's own flip-flops are. The synthesized and the final netlists of run closure-g give the
same figures at both levels, so one table serves each. Every macro clock pin is gated: the slice's 10
and the top's 8.

.. list-table:: Slice
   :header-rows: 1

   * - unit
     - flip-flops
     - gated
     - share
   * - block input
     - 566
     - 424
     - 74.9%
   * - unpacker
     - 2,503
     - 2,435
     - 97.3%
   * - lane 0 pipeline, table and FIFO
     - 2,175
     - 2,167
     - 99.6%
   * - lane 0 stream readers
     - 672
     - 649
     - 96.6%
   * - lane 0 series contexts
     - 956
     - 916
     - 95.8%
   * - lane 1 pipeline, table and FIFO
     - 2,498
     - 2,478
     - 99.2%
   * - lane 1 stream readers
     - 4,056
     - 3,757
     - 92.6%
   * - lane 1 series contexts
     - 10,668
     - 10,224
     - 95.8%
   * - decoder control
     - 241
     - 86
     - 35.7%
   * - ITF8 decoder
     - 34
     - 31
     - 91.2%
   * - reference fetch
     - 1,539
     - 1,258
     - 81.7%
   * - base builder
     - 2,315
     - 2,299
     - 99.3%
   * - rebuilder FIFOs
     - 841
     - 820
     - 97.5%
   * - rebuilder control
     - 583
     - 559
     - 95.9%
   * - packer
     - 2,424
     - 2,286
     - 94.3%
   * - packer FIFO
     - 262
     - 258
     - 98.5%
   * - slice control
     - 30
     - 0
     - 0.0%
   * - total
     - 32,363
     - 30,647
     - 94.7%

.. list-table:: Top level
   :header-rows: 1

   * - unit
     - flip-flops
     - gated
     - share
   * - reset
     - 12
     - 0
     - 0.0%
   * - ingress
     - 3,360
     - 3,186
     - 94.8%
   * - credit return
     - 542
     - 456
     - 84.1%
   * - bank logic, eight banks
     - 2,248
     - 2,072
     - 92.2%
   * - crossbar
     - 2,064
     - 2,056
     - 99.6%
   * - reference window control
     - 2,152
     - 2,057
     - 95.6%
   * - latency monitor
     - 364
     - 348
     - 95.6%
   * - egress
     - 1,570
     - 1,424
     - 90.7%
   * - ring nodes
     - 609
     - 450
     - 73.9%
   * - ring counters
     - 960
     - 960
     - 100.0%
   * - ring control
     - 59
     - 28
     - 47.5%
   * - top control
     - 100
     - 100
     - 100.0%
   * - total
     - 14,040
     - 13,137
     - 93.6%

Units below 85% are argued in their sections. In the slice these are the block input and the
reference fetch (registers loaded from an input port), the decoder's own registers (valid bits and
counts that load every cycle) and the slice's 30 copies of its control ports. At the top they are the
reset synchronizers, the credit return, the ring nodes (port-fed header, output registers and
synchronizers) and the ring control (event registers that load every cycle).

Memories
--------

Every macro clock pin is behind a gate in the memory wrapper, whose enable
is the access. A macro's read data changes only on a clock edge with the
access enabled, so it holds through idle cycles with or without the gate,
and each reader samples it in the cycle after the access, as before.

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - gate
     - enable
     - reader of the read data
   * - ``fakeram7_64x256``, lane table
     - 3 x 2 per slice, one gate for the three
     - ``u_table.u_gate``
     - ``issue_valid || table_read`` (read) or ``table_write``
     - the compare stage's row registers, gated on ``p1_valid || p1_readback``
   * - ``fakeregfile_128x64``, lane FIFO
     - 1 x 2 per slice, two gates each
     - ``u_fifo.u_write_gate``, ``u_fifo.u_read_gate``
     - ``fifo_write_valid`` (write port), ``fetch_any`` (read port)
     - the stream reader's ring word, gated on ``fetch_pending && tail == k``
   * - ``fakeram7_256x256``, reference bank
     - 8 at the top
     - ``u_ram.u_gate``
     - ``address_read | address_write``
     - the bank's ``out_data``, gated on ``ram_valid``

In shift the test enable opens every memory gate, as the free clock did
before, so the memories are clocked and their contents are not kept
through a scan test.

Slice
-----

Lanes and decoder
~~~~~~~~~~~~~~~~~

Each slice has two lanes. Lane 0 reads and decodes series 13, lane 1 reads
streams 0 to 12 and decodes series 1 to 12, so the slice holds 14 stream
readers, 13 series contexts and 13 symbol buffers (12 of depth 8, one of
depth 16). Widths below are flip-flops in the RTL, given as bits x copies
per slice. Synthesis removes a few of them (lane 0 reads no fetch or issue
order but its own), so the synthesized counts are somewhat lower.

The lane's state recurrence runs from the state register through the table
read, compare, select, multiply and add stages back to the state register.
Its late results are the new state (``renormalized``), the bytes taken
(``byte_need``) and the breach that stops a push. No gate takes its enable
from these. The gates on the recurrence open on the add stage's series
select (``mine_p5``, formed from the ``p5`` registers, the series' failed
flag and the abort register), and the late term selects inside the gated
group.

Stream reader (``crd_lane_stream``)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - group
     - width
     - clock
     - enable
     - reason if free
   * - ring word (``g_ring[k].word_data``)
     - 64 x 4 x 14
     - gated, one gate per word
     - ``fetch_pending && tail == k``
     -
   * - word flags (``flag_last``, ``flag_crc_bad``, ``flag_dropped``)
     - 3 x 8 x 13 and 3 x 128 x 1
     - gated, one gate per stream
     - ``word_write || (mark_valid && mark_last)``
     -
   * - read position (``read_words``, ``pending_last``)
     - 9 x 14
     - gated
     - ``fetch_request || !rst_n``, with ``fetch_grant`` inside
     -
   * - window counters (``byte_count``, ``word_count``, ``head``, ``tail``)
     - 16 x 14
     - free
     -
     - counters that move on every pop and fetch, with pops from
       ``byte_need`` on the recurrence
   * - block end and fetch state (``at_end``, ``fetch_pending``,
       ``block_done``, ``block_crc_bad``, ``block_dropped``,
       ``fetchable_seen``, ``dropped_pending``)
     - 7 x 14
     - free
     -
     - single flags, each narrower than 4

From the RTL: 4,406 of 4,728 flip-flops gated (93%).

Symbol buffer (``crd_lane_symbol_buffer``)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - group
     - width
     - clock
     - enable
     - reason if free
   * - entry (``g_entry[k].entry_data``)
     - 8 x 8 x 12 and 8 x 16 x 1
     - gated, one gate per entry
     - ``push_select && write_pointer == k``, with ``push`` inside
     -
   * - pointers and count
     - 10 x 12 and 13 x 1
     - free
     -
     - counters that change with every push and pop

``push_select`` is ``mine_p5``. ``push`` adds the breach, which is late on
the recurrence, so it stays the load condition inside the gate.

From the RTL: 896 of 1,029 flip-flops gated (87%).

Series context (``crd_lane``, ``g_series``)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - group
     - width
     - clock
     - enable
     - reason if free
   * - context (``order1_flag``, ``wide_flag``, ``base``, ``bound_values``)
     - 47 x 13
     - gated
     - ``context_load``
     -
   * - symbols to issue (``symbols_left``, ``state_index``, ``more``)
     - 35 x 13
     - gated
     - ``context_load || eligible[s]``, with ``mine_issue`` inside
     -
   * - bytes left (``bytes_left``, ``none_flag``, ``one_flag``)
     - 34 x 13
     - gated
     - ``context_load || mine_p5``, with ``byte_need`` inside
     -
   * - state (``state_values[k]``)
     - 32 x 4 x 13
     - gated, one gate per state
     - ``context_load || (mine_p5 && p5_state == k)``
     -
   * - order 1 slots and picked symbol (``slot_values``, ``picked``)
     - 32 x 13
     - gated
     - ``context_load || mine_p3``, with ``p3_state`` and ``order1_flag``
       inside
     -
   * - map (``map_entries``)
     - 512 x 13
     - gated (``u_map_gate``, release 1.0)
     - ``map_write && context_series == s``
     -
   * - wide rows (``wide_rows``)
     - 8 x 13
     - free
     -
     - loads every cycle, a registered compare of the states with the bounds
   * - next row (``next_row``, ``next_wide_row``)
     - 8 x 13
     - free
     -
     - loads every cycle, the row ahead of the next issue
   * - issue room and bytes (``room``, ``bytes_ok``, ``pipe_empty``)
     - 7 x 13
     - free
     -
     - counter and flags that change in every cycle of traffic
   * - series flags (``loaded_flag``, ``failed_flag``) and ``wait_count``
     - 4 x 13
     - free
     -
     - narrower than 4, and ``failed_flag`` is set by the breach

From the RTL: 10,244 of 10,595 flip-flops gated (97%), of which 6,656 are the
map of release 1.0.

Lane pipeline and arbiters (``crd_lane``)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - group
     - width
     - clock
     - enable
     - reason if free
   * - fetch order (``fetch_ahead``)
     - 196 x 2
     - gated
     - ``fetch_any || !rst_n``
     -
   * - issue order (``issue_ahead``)
     - 196 x 2
     - gated
     - ``issue_valid || !rst_n``
     -
   * - table read stage (``p1_series``, ``p1_state``, ``p1_wide_row``)
     - 8 x 2
     - gated
     - ``issue_valid``
     -
   * - row (``p2_row``, ``p2_used``)
     - 831 x 2
     - gated (``u_row_gate``, release 1.0)
     - ``p1_valid || p1_readback``
     -
   * - compare stage (``p2_series``, ``p2_state``, ``p2_wide_row``,
       ``p2_x``, ``p2_target``, ``p2_first_start``, ``p2_row_end``)
     - 113 x 2
     - gated (``u_row_gate``)
     - ``p1_valid || p1_readback``
     -
   * - row copy (``p3_row``, ``p3_used``)
     - 831 x 2
     - gated (``u_copy_gate``, release 1.0)
     - ``p2_valid``
     -
   * - select stage (``p3_series``, ``p3_state``, ``p3_wide_row``,
       ``p3_selected``, ``p3_pick``, ``p3_first_start``, ``p3_row_end``,
       ``p3_x``, ``p3_no_table``)
     - 194 x 2
     - gated (``u_copy_gate``)
     - ``p2_valid``
     -
   * - frequency stage (``p4_*``)
     - 62 x 2
     - gated
     - ``p3_valid``
     -
   * - multiply stage (``p5_*``)
     - 62 x 2
     - gated
     - ``p4_valid``
     -
   * - readback field (``forced_field``)
     - 64 x 2
     - gated
     - ``readback_force``
     -
   * - readback data (``readback_data``)
     - 12 x 2
     - gated
     - ``forced``
     -
   * - stage valids (``p1_valid`` to ``p5_valid``, ``p1_readback``,
       ``forced``)
     - 7 x 2
     - free
     -
     - valid bits
   * - skip flags (``skip_seen``)
     - 1 x 14
     - free
     -
     - narrower than 4

From the RTL: 5,138 of 5,166 flip-flops gated (99%), of which 3,324 are the
row registers of release 1.0.

The lane compare (``crd_lane_compare``) holds no flip-flops.

Decoder (``crd_decoder``, own registers)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - group
     - width
     - clock
     - enable
     - reason if free
   * - write stage (``write_lane``, ``write_address``, ``write_data``,
       ``write_series``, ``write_last``, ``write_crc_bad``)
     - 80
     - gated
     - ``fifo_write_valid``
     -
   * - mark stage (``marked_series``, ``marked_last``, ``marked_dropped``)
     - 6
     - gated
     - ``mark_valid``
     -
   * - written word counts (``written_words``)
     - 112
     - free
     -
     - loads every cycle from the block input's counts
   * - valids, run and status (``write_valid``, ``marked``, ``offer``,
       ``decode_run``, ``slice_abort``, ``slice_blocks_done``,
       ``slice_status``, ``done_seen``, ``crc_pending``)
     - 43
     - free
     -
     - valid bits and state that change in every cycle of a container slice

From the RTL: 86 of 241 flip-flops gated (36%). The lanes and the unpacker are
counted on their own.

Lanes in total: about 20,680 of 21,520 RTL flip-flops gated (96%), of which
9,980 were gated in release 1.0.

Data gated on a valid
^^^^^^^^^^^^^^^^^^^^^

These groups loaded in every cycle before and now load only behind a valid.
No reader uses them, and no port shows them, while that valid is low.

* ``p1_*`` behind ``issue_valid``: read only by ``p1_x`` and the compare
  stage's inputs, which load behind ``p1_valid``, and by the in-flight count
  under ``p1_valid``.
* ``p2_*`` behind ``p1_valid || p1_readback``: read by the compare and the
  select stage registers, which load behind ``p2_valid``, and by the
  in-flight count under ``p2_valid``. A readback also loads them, with
  values that nothing reads.
* ``p3_*`` behind ``p2_valid``: read under ``mine_p3`` (slots, picked symbol,
  row bypass), by the frequency stage behind ``p3_valid`` and by the
  in-flight count under ``p3_valid``.
* ``p4_*`` behind ``p3_valid`` and ``p5_*`` behind ``p4_valid``: the ``p5``
  values are read under ``p5_valid`` (``pop_bound``, ``p5_live``) or under
  ``mine_p5`` (state, bytes left, push, failed flag, pops).
* ``picked`` behind ``context_load || mine_p3``: read only through
  ``p5_symbol``, which is written into the buffer on a push.
* ``forced_field`` behind ``readback_force``: read only into
  ``readback_data``, which loads under ``forced``, the next cycle.
* Decoder write and mark stages behind ``fifo_write_valid`` and
  ``mark_valid``: every lane reader qualifies them with ``write_valid`` or
  ``marked``.

Unpacker
~~~~~~~~

The unpacker's tables are gated per entry: a row of the row build register, a slot of the symbol list and a slot of
the rank table each have their own gate, decoded from the state and the row or slot index. Where the exact load
condition goes through the symbol lookup (order-1 rows in S_APPLY, symbol list appends), the gate opens on the state
and the lookup stays as the data select behind it. Every enable is a decode of registers. The port registers towards
the lanes and the state machine stay on the free clock.

.. list-table:: Unpacker register groups
   :header-rows: 1
   :widths: 22 12 8 40 18

   * - Group
     - Flip-flops
     - Clock
     - Enable
     - Reason if free
   * - row_fields
     - 12 x 64
     - gated
     - S_CONTEXT_START, S_APPLY (order 1, or row at or above fill_from in the current wide row),
       S_NARROW_TAKE at slot_index, S_ROWS_TAKE at field_index
     -
   * - symbols
     - 8 x 64
     - gated
     - S_APPLY or S_CONTEXT_START with symbol_count at the slot
     -
   * - inverse, final_context
     - 7 x 64
     - gated
     - S_RANK_WRITE with rank at the slot
     -
   * - header_bytes
     - 8 x 21
     - gated
     - S_IDLE, or S_HEADER with byte_ready and count at the slot
     -
   * - state_bytes
     - 128
     - gated
     - S_STATES and byte_ready
     -
   * - order_code
     - 8
     - gated
     - S_SERIES, byte_ready, count 0
     -
   * - compressed_size
     - 32
     - gated
     - S_SERIES, byte_ready, count 1 to 4
     -
   * - raw_size
     - 32
     - gated
     - S_SERIES, byte_ready, count 5 and above
     -
   * - order1, row_base
     - 8
     - gated
     - S_SERIES
     -
   * - consumed
     - 32
     - gated
     - S_SERIES, or body and byte_ready
     -
   * - cumulative
     - 24
     - gated
     - S_SERIES, S_APPLY, S_CONTEXT_START, S_ROWS_NEXT, S_ROWS_TAKE
     -
   * - symbol, symbol_run
     - 16
     - gated
     - S_SERIES, S_SYMBOL_FIRST, S_NEXT, S_RUN
     -
   * - frequency_high, frequency
     - 22
     - gated
     - S_FREQ_HIGH or S_FREQ_LOW, and byte_ready
     -
   * - context_byte, context_run
     - 16
     - gated
     - S_SERIES, S_CONTEXT_FIRST, S_CONTEXT_NEXT, S_CONTEXT_RUN
     -
   * - symbol list and bounds (symbol_count, context_count, is_context, flags, wide_row, fill_from,
       wide_last, narrow_last, order0_symbols, bounds)
     - 149
     - gated
     - S_SERIES, S_APPLY, S_TABLE_END, S_CONTEXT_START
     -
   * - row passes (rank_index, map_index, rank, rank_byte, rank_context, slot_index, field_index,
       contexts_left, narrow_byte, loaded_valid, loaded_row, loaded_spill, last_slot)
     - 69
     - gated
     - S_CHECK to S_ROWS_WRITE, the states that load them
     -
   * - rows_used
     - 7 x 2
     - gated
     - S_IDLE, S_CONTEXT_LOAD, or reset
     -
   * - state, series, count
     - 17
     - free
     -
     - state machine, changes in most cycles of a series
   * - error_kind
     - 2
     - free
     -
     - narrower than 4, loads every cycle
   * - input_byte, input_valid, input_exhausted, input_fresh
     - 11
     - free
     -
     - loads every cycle, its valid arrives with it
   * - table_row, port_no_table, port_field_zero
     - 19
     - free
     -
     - loads every cycle, and its valid (table_write, table_read) comes through the slot muxes
   * - table_write, table_read, map_slot_valid, map_write
     - 4
     - free
     -
     - valid bits
   * - map_slot, map_byte
     - 14
     - free
     -
     - loads every cycle (map port stage), not gated
   * - table_spill
     - 1
     - free
     -
     - loads every cycle with table_write, narrower than 4

Of 2,514 flip-flops in the RTL, 2,446 (97%) are behind 226 gates.

Block input
~~~~~~~~~~~

The per-stream counters are gated per stream on their increment, the second half of a beat on its acceptance, and
the write and mark fields on the valid that is loaded with them. Every reader of fifo_write_lane, fifo_write_address,
fifo_write_data, fifo_write_series, fifo_write_last and fifo_write_crc_bad (the decoder's write registers, the lane
FIFO and the lane streams' flags and word counts) qualifies them with fifo_write_valid, and every reader of
mark_series and mark_last qualifies them with mark_valid, so they hold their last value while the valid is low.
The beat registers at the block port stay on the free clock.

.. list-table:: Block input register groups
   :header-rows: 1
   :widths: 22 12 8 40 18

   * - Group
     - Flip-flops
     - Clock
     - Enable
     - Reason if free
   * - beat_data, beat_series, beat_eob, beat_crc_bad
     - 134
     - free
     -
     - enable would be blk_valid, straight from the port
   * - beat_valid, previous_valid, second_pending, fifo_write_valid, drop_valid, mark_valid, evt_spacing,
       blk_credit_valid
     - 8
     - free
     -
     - valid bits
   * - issued_words
     - 7 x 14 (46 kept by synthesis)
     - gated
     - write_issue with write_series at the stream, or reset
     -
   * - second_data, second_series, second_eob, second_crc_bad
     - 70
     - gated
     - beat_accept
     -
   * - fifo_write_lane, fifo_write_address, fifo_write_series, fifo_write_data, fifo_write_last,
       fifo_write_crc_bad
     - 80
     - gated
     - write_issue (loads fifo_write_valid)
     -
   * - stream_write_words
     - 8 x 14
     - gated
     - fifo_write_valid with fifo_write_series at the stream, or reset
     -
   * - drop_series, drop_eob
     - 5
     - gated
     - beat_drop (loads drop_valid)
     -
   * - mark_series, mark_last
     - 5
     - gated
     - drop_valid (loads mark_valid)
     -
   * - credited_beats
     - 7 x 14
     - gated
     - credit_pending of the stream, a dropped beat of the stream, or reset
     -
   * - last_grant, blk_credit_series
     - 8
     - gated
     - grant_valid or reset
     -

Of the 566 flip-flops that synthesis keeps, 424 (75%) are behind 47 gates. The block input can't reach 85%,
because the 134 beat registers load from the block port in every cycle and their only enable is the port's
blk_valid.

Reference fetch (``crd_ref_fetch``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Group
     - Flip-flops
     - Clock
     - Enable or reason
   * - Word slots ``g_slot[*].data``, ``bad``
     - 257 x 4
     - gated
     - ``response_valid && fill_pointer == slot``
   * - Slot tags ``g_slot[*].tag``
     - 26 x 4
     - gated
     - ``request && allocate_pointer == slot``
   * - Walk ``walk_word``, ``walk_offset``, ``walk_last``
     - 76
     - gated
     - ``walk_load || walk_step``
   * - Request ``last_requested``, ``ref_req_word``
     - 50
     - gated
     - ``request``
   * - Response port register ``response_data``, ``response_bad``
     - 257
     - free
     - its only qualifier is ``ref_rsp_valid``, an input port
   * - Valids and flags (``credit_in``, ``response_valid``, ``walk_active``, ``last_requested_valid``,
       ``ref_req_valid``, ``slot_arrived``)
     - 9
     - free
     - change in every cycle of traffic, 1 bit per condition
   * - Counters and pointers (``in_flight``, ``credits``, ``allocated``, three 2-bit pointers)
     - 15
     - free
     - narrower than 4 bits each

Gated 1,258 of 1,539 (81.7 %), 10 gates. The unit stays below 85 % because the 257-bit response register
faces the reference port.

Base builder (``crd_base_builder``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Group
     - Flip-flops
     - Clock
     - Enable or reason
   * - Base buffers ``g_buffer[*].g_entry[*].bases``
     - 32 x 64
     - gated
     - ``stage3_write`` with buffer and entry decode
   * - Run and stage 1 (``run_position``, ``run_left``, ``run_sub``, ``run_code``, ``cursor``, ``stage1_*`` data)
     - 140
     - gated
     - ``builder_step || !rst_n``
   * - Low position ``low_position``
     - 32
     - gated
     - ``command_start``
   * - Stage 2 data ``stage2_kind``, ``stage2_bases``, ``stage2_count``, ``stage2_place``, ``stage2_entry``
     - 46
     - gated
     - ``stage1_valid``
   * - Stage 3 ``group``, ``stage3_entry``, ``stage3_buffer``
     - 38
     - gated
     - ``stage2_valid``
   * - Flags and valids (``owned``, ``built``, ``page_bad``, ``read_bad``, ``write_buffer``,
       ``release_buffer``, ``run_active``, ``low_update``, ``stage*_valid``, ``stage3_write``, ``stage3_end``,
       ``merge_buffer``)
     - 16
     - free
     - narrower than 4 bits per condition

Gated 2,304 of 2,320 (99 %), 68 gates.

Rebuilder queues (``crd_small_fifo`` in ``u_command_fifo``, ``u_range_fifo``, ``u_info_fifo``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Group
     - Flip-flops
     - Clock
     - Enable or reason
   * - Command entries
     - 44 x 8
     - gated
     - ``command_window`` and the entry's write pointer decode, with ``command_push`` as select
   * - Range entries
     - 52 x 4
     - gated
     - ``range_window`` and the entry's write pointer decode, with ``range_push`` as select
   * - Info entries
     - 130 x 2
     - gated
     - ``info_push && write_pointer == entry``
   * - Pointers and counts
     - 21
     - free
     - counters of at most 4 bits that change on every push and pop

Gated 820 of 841 (97.5 %), 14 gates.

Rebuilder control (``crd_rebuilder``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Group
     - Flip-flops
     - Clock
     - Enable or reason
   * - Slice header (``number``, ``record_total``, ``ref_start``, ``ref_span``, ``subst``)
     - 168
     - gated
     - ``slice_load``
   * - Record fields ``bf``, ``cf``, ``rl``, ``ap_delta``, ``mq``
     - 16, 8, 9, 25, 8
     - gated
     - one gate each, ``state == ST_BF`` (``ST_CF``, ``ST_RL``, ``ST_AP``, ``ST_MQ``)
   * - Features ``features_left``, ``feature_position``, ``feature_code``
     - 27
     - gated
     - ``state`` in ``ST_FN``, ``ST_START``, ``ST_FC``, ``ST_FP``, ``ST_BS``, ``ST_INSERT``, ``ST_CLIP``,
       ``ST_DL``
   * - Walk ``ref_relative``, ``ref_position``, ``cursor``
     - 75
     - gated
     - ``state`` in ``ST_START``, ``ST_FP_CHECK``, ``ST_BS``, ``ST_INSERT``, ``ST_CLIP``, ``ST_DL``,
       ``ST_TAIL``
   * - Alignment position ``ap_relative``
     - 32
     - gated
     - ``ap_add || slice_load``
   * - Read position ``read_position``
     - 32
     - gated
     - ``state == ST_FN``
   * - Record index ``record_index``
     - 32
     - gated
     - ``slice_load`` or ``state`` in ``ST_CLOSE``, ``ST_CLOSE_ERROR``, ``ST_ERROR_RECORD``
   * - Error status ``error_status``
     - 8
     - gated
     - ``slice_load || packer_breach`` or ``state`` in ``ST_BREACH``, ``ST_ABORTED``
   * - Low word ``ref_low_word``
     - 24
     - gated
     - ``low_stage_valid || state == ST_OPEN || !rst_n``
   * - Span end ``span_end``
     - 32
     - gated
     - ``state == ST_OPEN``
   * - Clamp stage ``low_clamped``, ``low_base``
     - 48
     - gated
     - ``low_update``
   * - Low stage ``low_stage_word``
     - 24
     - gated
     - ``low_clamped_valid``
   * - State register
     - 5
     - free
     - state machine, changes in every cycle of traffic
   * - Flags (``error_mode``, ``breach_pending``, ``ap_add``, ``own_status``, ``slice_done``,
       ``slice_records_done``, ``ref_low_valid``, ``clip_at_start``, ``reference_left``,
       ``reference_overrun``, ``low_clamped_valid``, ``low_stage_valid``)
     - 13
     - free
     - narrower than 4 bits per condition

Gated 568 of 586 (97 %), 16 gates.

ITF8 decoder (``crd_itf8``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Group
     - Flip-flops
     - Clock
     - Enable or reason
   * - ``partial``, ``length``
     - 31
     - gated
     - ``take``
   * - ``count``
     - 3
     - free
     - narrower than 4 bits

Gated 31 of 34 (91 %), 1 gate. The top 4 bits of ``partial`` are never read and are removed by synthesis.

Packer (``crd_packer``)
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Group
     - Flip-flops
     - Clock
     - Enable or reason
   * - Quality ring ``g_ring[*].data``
     - 64 x 32
     - gated
     - ``ring_push && ring_write[4:0] == entry``
   * - Collection (``ring_write``, ``ring_start``, ``collected``, ``filled``, ``assembly``)
     - 88
     - gated
     - ``collect_step || !rst_n``
   * - Output step (``ring_read``, ``beat``, ``emit_length``, ``skid_data``, ``skid_last``, ``skid_read``)
     - 150
     - gated
     - ``push || !rst_n``
   * - Output register ``rec_data``, ``rec_last``, ``out_read``
     - 130
     - free
     - loads on ``!rec_valid || rec_ready``, from the ``rec_ready`` port, and drives the ``rec_data`` port
       while ``rec_valid`` is low
   * - Flags (``collecting``, ``converting``, ``breach``, ``emitting``, ``page_sent``, ``rec_valid``,
       ``skid_valid``, ``evt_record``)
     - 8
     - free
     - narrower than 4 bits per condition
   * - Pending queue entries (``u_pending_fifo``)
     - 129 x 2
     - gated
     - ``pending_push && write_pointer == entry``
   * - Pending queue pointers and count
     - 4
     - free
     - narrower than 4 bits

Gated 2,286 of 2,424 (94.3 %) in the packer, 34 gates, and 258 of 262 (98.5 %) in its queue, 2 gates.

Slice control (``crd_slice``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 30 flip-flops of ``crd_slice`` itself (``enable``, ``window_base`` and the five event registers) stay
on the free clock. They copy the control ports or an event in every cycle and have no load condition.

Top level
---------

The data path of the top level (ingress, reference window control, bank logic, crossbar
and egress) gates its registers through crd_clock_gate with the test enable tied to
scan_en. A data register is gated on the valid that qualifies it, a table row or queue
entry on its write, and a header or window register on its load. Valid bits, state bits
and groups narrower than four flip-flops stay on the free clock. Every enable is a register
output or a short decode of registers. The counts below are taken from the RTL, with
the widths that synthesis keeps (57 used streams in the ingress).

Where a register is gated on a valid that is coarser than its old load condition, its
content in cycles without that valid differs from release 1.0. In each such case the
only readers sample it under the same valid, and no such register drives a port of
the top.

Ingress
~~~~~~~

The west edge register is loaded straight from the ingress port, so it stays on the
free clock. From the channel onwards every stage loads its beat only with the stage's
valid, the running CRC of each stream loads only on a beat of that stream, and the beat
registers at each slice port and at the reference window load only on a beat for that
destination.

.. list-table::
   :header-rows: 1

   * - Group
     - Flip-flops
     - Clock
     - Enable
     - Reason for the free clock
   * - edge_beat (data, stream, sob, eob)
     - 136
     - free
     -
     - loaded straight from the ingress port, the only enable would be ing_valid
   * - edge_valid, edge_link_ack, ing_link_up, ing_credit_valid
     - 4
     - free
     -
     - valid and flag bits
   * - outbound_stream, ing_credit_stream
     - 6 x 3 = 18
     - free
     -
     - reaches the ing_credit_stream port in cycles without ing_credit_valid
   * - outbound_valid, channel_valid, channel_link_ack
     - 6
     - free
     -
     - valid and flag bits
   * - channel_beat[0]
     - 136
     - gated
     - edge_valid
     -
   * - channel_beat[1]
     - 136
     - gated
     - channel_valid[0]
     -
   * - decode_data, decode_stream, decode_sob, decode_eob, decode_select, decode_data_term
     - 128 + 6 + 2 + 57 + 32 = 225
     - gated
     - channel_valid[1]
     -
   * - decode_valid, drop_event
     - 2
     - free
     -
     - valid bits
   * - stream_state, one gate per used stream
     - 32 x 57 = 1,824
     - gated
     - decode_valid & decode_select[stream]
     -
   * - check_data, check_stream, check_sob, check_eob, check_state
     - 168
     - gated
     - decode_valid
     -
   * - check_valid, header_valid
     - 2
     - free
     -
     - valid bits
   * - header_slice, header_word
     - 26
     - gated
     - header_load
     -
   * - blk_data, blk_series, blk_sob, blk_eob, blk_crc_bad, one gate per slice
     - 135 x 4 = 540
     - gated
     - blk_load[slice]
     -
   * - ref_data, ref_sob, ref_eob, ref_crc_bad
     - 131
     - gated
     - ref_load
     -
   * - blk_valid, ref_valid, ref_crc_event
     - 6
     - free
     -
     - valid bits
   * - Total
     - 3,360
     - 3,186 gated (94.8%)
     - 67 gates
     -

Reference window control
~~~~~~~~~~~~~~~~~~~~~~~~

The write side moves only with a reference beat. The header starts are a queue per
slice, each entry gated on its own write. The request queue of a slice is gated on the
presence of a head, because the pop comes from the bank arbitration, too late for a
gate's enable, and stays the mux inside the gated block. The low and request words
from the slices are gated on the slice's valid pin, which is a register output inside
the slice.

.. list-table::
   :header-rows: 1

   * - Group
     - Flip-flops
     - Clock
     - Enable
     - Reason for the free clock
   * - write_pointer, write_phase, window_high, page_bad
     - 24 + 1 + 24 + 16 = 65
     - gated
     - ref_valid | ~rst_n
     -
   * - first_beat
     - 128
     - gated
     - ref_valid & ~ref_eob & ~write_now
     -
   * - write_data
     - 256
     - gated
     - write_now
     -
   * - low_word, one gate per slice
     - 24 x 4 = 96
     - gated
     - ref_low_valid[slice]
     -
   * - low_valid, low_valid_last, slice_counted, held_valid
     - 16
     - free
     -
     - valid bits
   * - headers_waiting, oldest, one gate per slice
     - 6 x 4 = 24
     - gated
     - arrived | taken | ~rst_n
     -
   * - starts, one gate per entry
     - 24 x 8 x 4 = 768
     - gated
     - arrived & (taken | headers_waiting != 7) & (newest == entry)
     -
   * - newest_start
     - 24
     - gated
     - header_valid | ~rst_n
     -
   * - held_start, one gate per slice
     - 24 x 4 = 96
     - gated
     - headers_waiting[slice] != 0
     -
   * - slice_low, one gate per slice
     - 24 x 4 = 96
     - gated
     - ctl_enable[slice]
     -
   * - window_low
     - 24
     - gated
     - (\|pair_counted) | ~rst_n
     -
   * - space_limit
     - 26
     - free
     -
     - loads in every cycle
   * - space_taken, outstanding, ref_credit
     - 26 + 6 + 1 = 33
     - free
     -
     - counters that follow the credit grant, whose compare is too late for an enable
   * - request_word, one gate per slice
     - 24 x 4 = 96
     - gated
     - ref_req_valid[slice]
     -
   * - queue_word, one gate per slice
     - 24 x 4 x 4 = 384
     - gated
     - head_valid[slice]
     -
   * - request_valid, queue_count, ref_req_credit
     - 4 + 12 + 4 = 20
     - free
     -
     - valid bits and counters that change in every cycle of traffic
   * - Total
     - 2,152
     - 2,057 gated (95.6%)
     - 61 gates
     -

Bank logic
~~~~~~~~~~

The read register of each bank loads only with a read. The address register is
loaded from the slices' read requests, whose condition comes through the window
compare and the bank arbitration, so it stays on the free clock. The counts are per
bank, and the eight banks are alike.

.. list-table::
   :header-rows: 1

   * - Group
     - Flip-flops
     - Clock
     - Enable
     - Reason for the free clock
   * - out_data, out_slice, out_bad
     - 256 + 2 + 1 = 259
     - gated
     - ram_valid
     -
   * - address_row, address_slice, address_bad
     - 11
     - free
     -
     - the load condition is the read request, after the window compare
   * - address_read, address_write, ram_valid, out_valid
     - 4
     - free
     -
     - valid bits
   * - ram_slice, ram_bad
     - 3
     - free
     -
     - narrower than 4
   * - u_arbiter (crd_round_robin)
     - 4
     - free
     -
     - its advance is on the read request path, and the gate would cost as much as it saves
   * - Total, eight banks
     - 281 x 8 = 2,248
     - 2,072 gated (92.2%)
     - 8 gates
     -

Crossbar
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Group
     - Flip-flops
     - Clock
     - Enable
     - Reason for the free clock
   * - output_data, output_bad, one gate per slice
     - 257 x 4 = 1,028
     - gated
     - select_valid[slice]
     -
   * - rsp_data, rsp_bad, one gate per slice
     - 257 x 4 = 1,028
     - gated
     - output_valid[slice]
     -
   * - output_valid, rsp_valid
     - 8
     - free
     -
     - valid bits
   * - Total
     - 2,064
     - 2,056 gated (99.6%)
     - 8 gates
     -

Egress
~~~~~~

Each crd_skid keeps its exact load conditions, so the data on the egress port is the
same in every cycle as in release 1.0. The skid register is read only while skid_valid
is set, and it is loaded only when a beat arrives with the skid empty. The output
register of the east edge skid stays on the free clock because its load condition
contains egr_ready, which comes straight from the port.

.. list-table::
   :header-rows: 1

   * - Group
     - Flip-flops
     - Clock
     - Enable
     - Reason for the free clock
   * - out_data of the slice port skids, one gate per slice
     - 129 x 4 = 516
     - gated
     - output_free (out_ready | ~out_valid)
     -
   * - skid_data of the slice port skids, one gate per slice
     - 129 x 4 = 516
     - gated
     - in_valid & ~skid_valid
     -
   * - out_data and skid_data of the center skid
     - 129 + 129 = 258
     - gated
     - output_free, in_valid & ~skid_valid
     -
   * - skid_data of the east edge skid
     - 129
     - gated
     - in_valid & ~skid_valid
     -
   * - out_data of the east edge skid
     - 129
     - free
     -
     - the load condition contains egr_ready from the port
   * - locked, locked_slice
     - 5
     - gated
     - transfer | ~rst_n
     -
   * - out_valid, skid_valid of the six skids
     - 12
     - free
     -
     - valid bits
   * - u_arbiter (crd_round_robin), egr_link_up
     - 4 + 1 = 5
     - free
     -
     - shared arbiter of 4 bits, and a flag bit
   * - Total
     - 1,570
     - 1,424 gated (90.7%)
     - 12 gates
     -

Ring nodes
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Group
     - Flip-flops
     - Clock
     - Enable
     - Reason if free
   * - ``frame_write``, ``frame_address`` (nodes 1 to 4)
     - 9 x 4
     - gated
     - ``capture``
     -
   * - ``frame_write``, ``frame_address`` (node 0)
     - 9 x 1
     - free
     -
     - enable and data from the ``ring_in`` port
   * - ``frame_data[31:16]``
     - 16 x 5
     - gated
     - ``TAKE`` at flit 1, or ``read_done``
     -
   * - ``frame_data[15:0]``
     - 16 x 5
     - gated
     - ``TAKE`` at flit 2, or ``read_done``
     -
   * - ``frame_status``
     - 4 x 5
     - gated
     - ``ISSUE``, or ``issue_done``
     -
   * - ``out_data``
     - 16 x 5
     - free
     -
     - loads in every cycle and reaches ``ring_out_data`` also while its valid is low
   * - ``state``, ``out_valid``
     - 4 x 5
     - free
     -
     - state machine
   * - ``flit_index``
     - 2 x 5
     - free
     -
     - narrower than 4, changes in every cycle of traffic
   * - ``send_index``
     - 2 x 5
     - free
     -
     - narrower than 4
   * - ``request``, ``held_write``, ``held_address``
     - 10 x 5
     - gated
     - ``start`` or ring reset
     -
   * - ``held_write_data`` (node 0)
     - 24 x 1
     - gated
     - ``start``
     -
   * - ``read_hold`` (core clock)
     - 32 x 5
     - gated
     - ``access_valid``
     -
   * - ``seen``, ``acknowledge`` (core clock)
     - 2 x 5
     - free
     -
     - narrower than 4
   * - request and acknowledge synchronizers
     - 4 x 5
     - free
     -
     - clock-domain crossing stages

Gated 450 of 609.

Event counters
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Group
     - Flip-flops
     - Clock
     - Enable
     - Reason if free
   * - ``count[15:0]``
     - 16 x 30
     - gated
     - reset, ``clear``, or an event below saturation
     -
   * - ``count[31:16]``
     - 16 x 30
     - gated
     - reset, ``clear``, or an event below saturation with ``count[15:0]`` at ``FFFF``
     -

Gated 960 of 960. The upper gate opens only on a wrap of the lower half (65,536 events), which the
top's testbench never reaches, so the wrap and the saturation at ``FFFF_FFFF`` need a test of their
own.

Ring control
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Group
     - Flip-flops
     - Clock
     - Enable
     - Reason if free
   * - ``ctl_enable``
     - 4
     - gated
     - ``ctl_write`` or reset
     -
   * - ``window_base``
     - 24
     - gated
     - ``window_write`` or reset
     -
   * - ``events``
     - 28
     - free
     -
     - loads in every cycle (slice event pulses)
   * - ``config_changed``
     - 1
     - free
     -
     - narrower than 4, enable of the configuration copies
   * - core reset synchronizer
     - 2
     - free
     -
     - clock-domain crossing stages

Gated 28 of 59.

Credit return
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Group
     - Flip-flops
     - Clock
     - Enable
     - Reason if free
   * - ``pending``, ``eligible`` of each used stream
     - 8 x 57
     - gated
     - ``start``, ``increment``, ``eligible``, ``pending`` not zero, or reset
     -
   * - ``returned_valid``, ``ref_returned``
     - 5
     - free
     -
     - valid bits, load in every cycle
   * - ``returned_series``
     - 4 x 4
     - free
     -
     - enable would come straight from the slice's output pin
   * - ``acked``
     - 1
     - free
     -
     - narrower than 4
   * - ``credit_valid``, ``credit_stream``
     - 7
     - free
     -
     - load in every cycle, enable would be the arbiter's grant (deep)
   * - arbiter state (``crd_round_robin``)
     - 57
     - free
     -
     - steps on every grant

Gated 456 of 542.

Latency monitor
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Group
     - Flip-flops
     - Clock
     - Enable
     - Reason if free
   * - ``entry_age``, ``entry_bank`` of each entry
     - 11 x 16
     - gated
     - entry occupied, or a request pushed into it
     -
   * - ``sample_bank``, ``sample_latency``
     - 11 x 4
     - gated
     - ``pop``
     -
   * - ``latency_least``, ``latency_greatest`` of each bank
     - 16 x 8
     - gated
     - ``update``, ``clear`` or reset
     -
   * - ``entry_count``
     - 3 x 4
     - free
     -
     - narrower than 4
   * - ``sample_valid``
     - 4
     - free
     -
     - valid bits

Gated 348 of 364. Free entries and the sample registers hold their last value where release 1.0
loaded values that are never read, so their contents differ from release 1.0 while they are free.

Top control and reset
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Group
     - Flip-flops
     - Clock
     - Enable
     - Reason if free
   * - ``slice_enable``, ``slice_window_base``
     - 4 + 96
     - gated
     - ``config_changed`` or reset
     -
   * - core and ring reset synchronizers
     - 2 + 2
     - free
     -
     - reset synchronizer stages
   * - slice reset stages
     - 2 x 4
     - free
     -
     - reset synchronizer stages

Gated 100 of 100 in the top control and 0 of 12 in the reset block. ``config_changed`` is set in the
cycle after a write of ``ctl_enable`` or ``window_base`` or a reset cycle, which is exactly when the
copies at the slice ports can change.
