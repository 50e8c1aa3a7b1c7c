Frogfish-CRD interface
======================

This manual gives what is seen at the ports and in the ring registers of
``crd_top`` and ``crd_slice``. Every multi-byte field in a block or a beat
is little-endian, and byte ``k`` of a 128-bit beat is ``data[8k+7:8k]``.
All core ports are sampled on the rising edge of ``core_clk``, and all
ring ports on the rising edge of ``ring_clk``.

A data, word or series field that goes with a valid is defined only in a
cycle in which that valid is 1. In other cycles it can hold any value,
including an unknown one after reset, and a receiver must not sample it.

Top level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``core_clk``
     - in
     - 1
     - core clock, 909 ps
   * - ``core_rst_n``
     - in
     - 1
     - core reset, active low, asynchronous, at least 64 ``core_clk`` cycles
   * - ``ring_clk``
     - in
     - 1
     - ring clock, 10 ns, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ring reset, active low, asynchronous, at least 4 ``ring_clk`` cycles
   * - ``ing_valid``
     - in
     - 1
     - an ingress beat is present
   * - ``ing_data``
     - in
     - 128
     - beat data
   * - ``ing_stream``
     - in
     - 6
     - stream number of the beat
   * - ``ing_sob``
     - in
     - 1
     - first beat of a block
   * - ``ing_eob``
     - in
     - 1
     - last beat of a block
   * - ``ing_link_ack``
     - in
     - 1
     - the DMA has cleared its credit counters
   * - ``ing_credit_valid``
     - out
     - 1
     - one credit is returned
   * - ``ing_credit_stream``
     - out
     - 6
     - stream of the returned credit
   * - ``ing_link_up``
     - out
     - 1
     - the ingress is out of reset and ready to start the credit exchange
   * - ``egr_valid``
     - out
     - 1
     - an egress beat is present
   * - ``egr_data``
     - out
     - 128
     - beat data
   * - ``egr_last``
     - out
     - 1
     - last beat of a record
   * - ``egr_link_up``
     - out
     - 1
     - the egress is out of reset
   * - ``egr_ready``
     - in
     - 1
     - the analysis engine accepts the beat
   * - ``ring_in_valid``
     - in
     - 1
     - a ring flit is present
   * - ``ring_in_data``
     - in
     - 16
     - ring flit
   * - ``ring_out_valid``
     - out
     - 1
     - a ring flit is present
   * - ``ring_out_data``
     - out
     - 16
     - ring flit
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_mode``
     - in
     - 1
     - test mode, bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs

In functional operation ``scan_en`` and ``scan_mode`` are 0.

Streams
-------

A stream number is 6 bits. Data streams carry ``{slice[1:0], series[3:0]}``
with the series codes below. Stream 63 is the reference stream. Every other
value is reserved, and a beat on a reserved stream is dropped and counted as
a spacing error of no slice (top counter ``ING_DROP``).

.. list-table::
   :header-rows: 1

   * - series
     - name
     - content
     - kind
   * - 0
     - HDR
     - container slice header
     - raw, 64 bytes
   * - 1
     - BF
     - bit flags
     - ITF8
   * - 2
     - CF
     - compression flags
     - ITF8
   * - 3
     - RL
     - read length
     - ITF8
   * - 4
     - AP
     - alignment position delta
     - ITF8
   * - 5
     - MQ
     - mapping quality
     - ITF8
   * - 6
     - FN
     - feature count
     - ITF8
   * - 7
     - FC
     - feature code
     - byte
   * - 8
     - FP
     - feature position delta
     - ITF8
   * - 9
     - BS
     - substitution code
     - byte
   * - 10
     - IN
     - inserted bases, each run ended by a 0 byte
     - byte
   * - 11
     - SC
     - soft-clipped bases, each run ended by a 0 byte
     - byte
   * - 12
     - DL
     - deletion length
     - ITF8
   * - 13
     - QS
     - quality scores, one per base
     - byte

Series 1 to 13 are rANS 4x8 blocks and are decoded by the lanes. Series 0 is
read by the block unpacker as it stands.

Ingress link
------------

The ingress is a credited link without backpressure. A beat is transferred
in every cycle in which ``ing_valid`` is 1. Each beat uses one credit of its
stream, and one credit stands for one beat of space.

Link start
   ``ing_link_up`` is 0 while the core is in reset. It rises in the first
   cycle after the core reset has ended at the ingress. The DMA then clears
   its credit counters and raises ``ing_link_ack``, which it keeps at 1 while
   the link is up. Only after ``ing_link_ack`` has been seen at 1 does the top
   return the initial credits, one a cycle. When ``ing_link_up`` falls, the
   DMA forgets every credit that it holds and lowers ``ing_link_ack``.

Credits
   The initial credits of a data stream equal its region in the lane FIFO
   (below). The reference stream has 32 credits at most outstanding. After
   that a credit is returned for each beat that leaves its buffer. Credits
   of all streams share the one return port, one credit a cycle, in
   round-robin order over the streams with credits pending.

Spacing
   Two beats for one slice (any of its streams) must be at least two cycles
   apart, because each beat is written into a lane FIFO as two 64-bit
   words. A beat that arrives in the cycle after another beat of the same
   slice is dropped. Its credit is still returned, within 100 cycles of the
   beat whether or not other credits of the slice are due. Its block marks
   (``ing_sob``, ``ing_eob``) are still recorded, but the CRC result of a
   block whose last beat is dropped is lost. The slice raises
   ``evt_spacing``, and the spacing bit marks the container slice bad. The
   reference stream has no spacing rule.

Reset
   While the core is in reset every beat is dropped, no credit is returned
   and ``ing_link_up`` is 0. A credit that was due in the cycle in which the
   reset starts is lost, which the DMA allows for by clearing its counters
   at the next link start.

Blocks
------

A block is the sequence of beats of one stream from the beat with
``ing_sob`` to the beat with ``ing_eob`` (one beat may carry both). Blocks of
different streams may interleave beat by beat. Every block is a whole number
of beats. Its last four bytes (bytes 12 to 15 of the last beat) hold the
CRC32 (IEEE 802.3, reflected, initial value and final XOR 0xFFFFFFFF) of all
bytes before them in the block. Bytes between the end of the content and
the CRC are padding and must be 0.

The top computes the CRC of each block with a running state for each
stream. The result, good or bad, travels with the block's last beat to the
slice (``blk_crc_bad``) or to the reference window.

Container slice header (series 0)
   A 64-byte content followed by padding and the CRC, so five beats.

.. list-table::
   :header-rows: 1

   * - bytes
     - field
   * - 0 to 3
     - container slice number, echoed in the trailer
   * - 4 to 7
     - record count
   * - 8 to 11
     - reference start position (0-based genome position of the first base
       that any record of the container slice may use)
   * - 12 to 15
     - reference span in bases
   * - 16 to 20
     - substitution matrix, five bytes for reference bases A, C, G, T, N
   * - 21 to 63
     - 0

The substitution matrix follows CRAM 3.0. For reference base ``R`` its byte
holds the 2-bit code of each of the other four bases, taken in the order A,
C, G, T, N with ``R`` left out: bits 7:6 for the first of them down to bits
1:0 for the last. A BS code ``c`` therefore selects the base whose field
holds ``c``.

Data series block (series 1 to 13)
   A rANS 4x8 stream as in CRAM 3.0 with one change to order 1:

.. list-table::
   :header-rows: 1

   * - bytes
     - field
   * - 0
     - order code: 0x00 order 0, 0x01 order 1 in the CRAM 3.0 quartered
       layout (flagged, see errors), 0x81 order 1 in the interleaved layout
   * - 1 to 4
     - compressed size, the bytes after this 9-byte header
   * - 5 to 8
     - raw size, the number of symbols
   * - 9 onward
     - frequency table, four initial states (4 bytes each), then the byte
       stream

The frequency tables have the CRAM 3.0 rANS 4x8 run-length format, with
frequencies summing to 4096 in each context. In order 0 and in the
interleaved order 1, symbol ``j`` is decoded by state ``j % 4``. In the
interleaved order 1 the context of symbol ``j`` is symbol ``j - 4``, and the
context of symbols 0 to 3 is 0. Renormalization reads bytes from one shared
byte stream in symbol order.

Reference block (stream 63)
   ``2N`` beats of reference data, then one beat whose bytes 12 to 15 hold
   the CRC and whose other bytes are 0. ``N`` is 1 to 256 words, and a block
   never crosses a multiple of 256 words. Each pair of beats forms one
   256-bit word, first beat in bits 127:0. Base ``i`` of a word (0 to 63) is
   in bits ``4i+3:4i``, coded A=1, C=2, G=4, T=8, N=15. Reference words are
   sent in order from word 0 of the window onward.

Accepted profile and limits
---------------------------

.. list-table::
   :header-rows: 1

   * - item
     - limit
   * - read length (RL)
     - 1 to 256
   * - distinct symbols of an order-0 series
     - 256; over 64 uses four table rows and one symbol every four cycles
   * - distinct symbols of an order-1 series
     - 64, and at most 64 contexts
   * - table rows of a lane
     - 64
   * - ITF8 value
     - at most 5 bytes, read as an unsigned 32-bit number (an AP delta with
       bit 31 set is above 2^24); RL, FN, FP and DL at most 256, AP delta at
       most 2^24
   * - feature codes
     - ``X`` (BS), ``I`` (IN), ``D`` (DL), ``S`` (SC)
   * - feature position
     - 1-based, at most the read length, not decreasing
   * - reference window
     - 2,048 words (131,072 bases)

Decoding rules
   These rules decide every case that the limits leave open.

   * Header and table checks run in this order: the window, then series 1
     to 13 in series order (order code, table, then the lane's rows). The
     first failure sets the error of the container slice.
   * The window check fails if the start word lies below the window base or
     the span covers more than 2,048 words.
   * An order code other than 0x00 and 0x81, a table whose symbols or
     contexts are not in increasing order, a context whose frequencies do
     not sum to 4,096, and a table or initial states that run past the
     series' readable bytes are layout errors (0x01 is a layout error too).
     A symbol or context run past byte 255 and an order-1 symbol map of more
     than 64 entries are bound errors.
   * An order-1 series has one symbol map, the sorted union of its contexts
     and of the symbols of all its contexts, and uses one table row for each
     entry. The context of a symbol is its map entry. An order-0 series
     uses one row, or four above 64 symbols. A lone symbol has frequency
     4,096. A symbol listed with frequency 0 is legal, counts as a symbol of
     its table, and is never decoded.
   * The readable bytes of a series end at its compressed size or 4 bytes
     before its block end, whichever comes first. After a dropped beat the
     block end is the one that the block input recorded, and the readable
     bytes end four bytes before it. A symbol is delivered only if its
     decoding step, the renormalization included, stays within them, and
     only if its context has a table.
   * A record breaches a bound if it needs a symbol that was not delivered,
     if RL is not 1 to 256, an AP delta is above 2^24, FN, FP or DL is above
     256, a feature code is not ``X``, ``I``, ``D`` or ``S``, a BS code is
     above 3, a feature position is 0, beyond RL or before the next base to
     build, an insertion or soft clip runs past RL, a soft clip neither
     starts at position 1 nor ends at RL, or its reference range leaves the
     span of its container slice. BF, CF and MQ are not checked, and the
     record carries their low bits.
   * A read's reference range runs from the alignment position to the last
     reference base that the read copies, substitutes or deletes. A read that
     copies, substitutes and deletes no reference base has no reference range
     and is not checked against the span.
   * Symbols left in a series after the last record are not an error.
   * A reference code other than 1, 2, 4, 8 and 15 reads as ``N``.

A read's bases are built in read order: reference bases are copied between
features, ``X`` replaces the reference base through the substitution matrix,
``I`` and ``S`` insert bases without using the reference, and ``D`` skips
reference bases. ``S`` is allowed at the start and at the end of a read. The
read's first reference base is at the alignment position, which is the
container slice's start position plus the sum of the AP deltas so far.

Slice ports
-----------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``core_clk``
     - in
     - 1
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - synchronous reset, active low, registered twice at the top
   * - ``blk_valid``
     - in
     - 1
     - a beat for this slice
   * - ``blk_data``
     - in
     - 128
     - beat data
   * - ``blk_series``
     - in
     - 4
     - series of the beat
   * - ``blk_sob``
     - in
     - 1
     - first beat of a block
   * - ``blk_eob``
     - in
     - 1
     - last beat of a block
   * - ``blk_crc_bad``
     - in
     - 1
     - with ``blk_eob``: the block failed its CRC
   * - ``blk_credit_valid``
     - out
     - 1
     - one beat of space was freed
   * - ``blk_credit_series``
     - out
     - 4
     - series of the freed space
   * - ``ref_req_valid``
     - out
     - 1
     - a reference word read
   * - ``ref_req_word``
     - out
     - 24
     - word index counted from the window base
   * - ``ref_req_credit``
     - in
     - 1
     - one place of the top's 4-deep request queue is free again
   * - ``ref_rsp_valid``
     - in
     - 1
     - read data, in request order
   * - ``ref_rsp_data``
     - in
     - 256
     - the word
   * - ``ref_rsp_bad``
     - in
     - 1
     - the word belongs to a reference page that failed its CRC
   * - ``ref_low_valid``
     - out
     - 1
     - the slice is working on a container slice
   * - ``ref_low_word``
     - out
     - 24
     - lowest word that the slice may still request
   * - ``rec_valid``
     - out
     - 1
     - a record beat
   * - ``rec_data``
     - out
     - 128
     - beat data
   * - ``rec_last``
     - out
     - 1
     - last beat of a record
   * - ``rec_ready``
     - in
     - 1
     - the egress takes the beat
   * - ``ctl_enable``
     - in
     - 1
     - slice enable, static while 1
   * - ``ctl_window_base``
     - in
     - 24
     - genome word (64 bases) of window word 0, static while enabled
   * - ``evt_crc``
     - out
     - 1
     - a data block failed its CRC
   * - ``evt_spacing``
     - out
     - 1
     - a beat broke the spacing rule
   * - ``evt_bound``
     - out
     - 1
     - an input bound was breached
   * - ``evt_layout``
     - out
     - 1
     - a block had an unsupported order code or layout
   * - ``evt_table``
     - out
     - 1
     - a container slice's tables did not fit its lanes
   * - ``evt_window``
     - out
     - 1
     - a container slice's span exceeds the window
   * - ``evt_record``
     - out
     - 1
     - a read record left the slice
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - scan controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - scan chains

Every ``evt_*`` output is a one-cycle pulse, and more than one may pulse in a
cycle.

Block input
   ``blk_*`` has no backpressure. The slice returns no initial credits, and
   each stream starts with credits for half the words of its region in the
   lane FIFO. The slice returns one credit for each beat of space freed in
   the stream's region, at most one a cycle.

Reference port
   After reset the slice holds four request credits. A request uses one, and
   ``ref_req_credit`` returns one. Responses return in request order, seven
   cycles after the request without contention, and later when a bank is
   contended or the word is not yet loaded. ``ref_low_word`` must never fall
   while ``ref_low_valid`` stays 1.

Record port
   A valid/ready link. ``rec_valid`` does not fall before the beat has been
   taken, and the data does not change. The first beat of a record is
   offered only when every base of the record has been built in the slice,
   so that once started a record waits only for its quality scores.

Records
-------

Every record starts with a header beat.

.. list-table::
   :header-rows: 1

   * - bits
     - read record (kind 1) and error record (kind 2)
     - trailer (kind 3)
   * - 127:120
     - kind
     - kind
   * - 119:112
     - status (error records: the first error seen)
     - status of the container slice
   * - 111:96
     - read length
     - 0
   * - 95:64
     - alignment position
     - container slice number
   * - 63:48
     - BF
     - 0
   * - 47:40
     - MQ
     - 0
   * - 39:32
     - CF
     - 0
   * - 31:0
     - record index in the container slice, from 0
     - records sent, error records included

A read record has ``ceil(RL / 8)`` more beats. Beat ``b`` carries positions
``8b`` to ``8b+7``: bytes 0 to 7 are the bases in ASCII (``A``, ``C``,
``G``, ``T``, ``N``) and bytes 8 to 15 the quality bytes as decoded. Bytes
beyond the read length are 0. Inserted and soft-clipped bytes ``a``, ``c``,
``g``, ``t`` are written as ``A``, ``C``, ``G``, ``T``, and every byte other
than ``A``, ``C``, ``G`` or ``T`` in either case as ``N``. Error records and
trailers are one beat.

Status bits: 0 CRC, 1 spacing, 2 bound, 3 layout, 4 table, 5 window,
6 reference page bad. A trailer's status is the OR of every status bit of
its container slice, and a trailer with status 0 is good. An error record
carries kind, status (the one bit of the error that stopped decoding) and
record index, and every other field is 0. A read record's status is 0, or
bit 6 if a word whose bases the read copies or substitutes lies in a bad
page.

Errors and records
   A CRC error or a dropped beat does not stop decoding: the records are
   decoded from the bytes that reached the lane FIFO, and the trailer
   carries the CRC or spacing bit. The top's CRC covers every beat, the
   dropped one included. A breach found in a record's data
   (a field out of bounds, or a series that runs past its compressed or raw
   size where the record needs it) turns that record and every later record
   of the container slice into error records, whose status names the
   breach. An error found at the container slice's header or tables
   (layout, table rows, alphabet size, window) turns every record of the
   container slice into an error record. Records already sent stand.

Each container slice ends with its trailer once every block of the container
slice has ended, so its CRC results are known. After an error the slice
drains every block of the container slice to its block end as the block
input recorded it, and closes each remaining record as an error record, so
the trailer always follows ``record count`` records.

Egress link
-----------

A valid/ready link. A beat is transferred in a cycle with ``egr_valid`` and
``egr_ready`` both 1. ``egr_valid`` and the data hold until the transfer.
Records from the four slices are merged whole, one record at a time, in
round-robin order over the slices with a record ready, starting after the
slice that sent the last record. The merge chooses the next record when the
last beat of the previous one enters its output buffers, which hold up to
four beats ahead of the link, so a record can be chosen before the previous
one has been taken. ``egr_link_up`` is 0 while the core is in reset, and
``egr_valid`` is 0 then. When ``egr_link_up`` falls, the analysis engine
discards every record of a container slice whose trailer it has not
received.

Reference window
----------------

Word ``w`` of the window lives in bank ``w % 8``, row ``(w / 8) % 256``. The
top writes reference words in order at its write pointer and keeps the
loaded range ``[low, high)``. ``high`` advances to the write pointer only at
the end of a reference block, once its CRC is known. A block that fails its
CRC still advances ``high``, and the 256-word page that it lies in is
marked bad. Every read of a word in a bad page returns ``ref_rsp_bad``. The
mark belongs to the page and not to its bank rows, so the page written
2,048 words later into the same rows starts unmarked, while the words of
the bad page that are still at or above ``low`` go on reading bad.

``low`` is the minimum of the newest header start sent to any slice (0
before the first header) and one word for each enabled slice. A slice that
works on a container slice (``ref_low_valid`` 1) counts with
``ref_low_word``, and a slice with container slice headers waiting for it
counts with the start word of the oldest of them. A slice to which both
apply counts with the lower of the two words, and a slice to which neither
applies counts with the newest header start. A header waits from its first
beat at ingress until the slice's ``ref_low_valid`` next rises. The top
takes the start word from the header's first beat (bytes 8 to 11, divided
by 64, less the window base).

The DMA must send container slice headers in position order, and may send
a header at any point of the reference stream. A busy slice's low word can
lie far above the start of a header that has not been sent yet, so the
newest header start bounds ``low``, and every container slice keeps the
2,048 words from its start until its slice has finished with them.

Reference credits are returned only while the write pointer plus the words
of beats granted but not yet received stays below ``low + 2048``, with one
beat of slack: otherwise a block that fills the window exactly could never
receive the credit of its CRC beat. A data beat that takes the slack waits,
unwritten, as the first half of its word.

A header start below the window base counts as word 0. With no slice
enabled, ``low`` holds its value.

A read of a word at or above ``high`` waits in its slice's queue until the
word is loaded. If a bank write and a read meet on one bank in one cycle,
the write goes first and the read waits one cycle. If two or more slices
read one bank in one cycle, the bank's round-robin arbiter grants one,
starting after the slice granted last, and the others wait at the heads of
their queues.

Control ring
------------

The ring is a daisy chain of nodes on ``ring_clk``: ``ring_in`` enters node
0 (the top), then nodes 1 to 4 (slices 0 to 3), and node 4 drives
``ring_out``. A frame is three flits on consecutive cycles with
``ring_*_valid`` at 1.

.. list-table::
   :header-rows: 1

   * - flit
     - bits
     - field
   * - 0
     - 15
     - 1 write, 0 read
   * - 0
     - 14:12
     - node
   * - 0
     - 11:4
     - register address
   * - 0
     - 3:0
     - status on return: 0 pending, 1 done, 2 aborted, 3 no such register
   * - 1
     - 15:0
     - data bits 31:16
   * - 2
     - 15:0
     - data bits 15:0

A node forwards a frame for another node one cycle later. A frame for
itself is taken off the ring, the access is made in the core domain through
a held-data handshake, and the frame is sent on with its status and, for a
read, its data. The ring master sends every frame with status 0, keeps one
frame on the ring at a time and waits for it at ``ring_out``. A frame for no
node (node 5 to 7) leaves ``ring_out`` as it came, also when it is cut
short.

A ring reset alone returns the ring registers to their defaults and drops
the frame in flight, and the core domain keeps its configuration and
counters. A core reset alone aborts the ring accesses that need the core
domain.

Top node (node 0) registers:

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - function
   * - 0x00
     - ``ID``
     - read
     - 0x43524431
     - identification
   * - 0x01
     - ``CTRL``
     - read, write
     - 0
     - bits 3:0 slice enables
   * - 0x02
     - ``WINDOW_BASE``
     - read, write
     - 0
     - bits 23:0 genome word of window word 0
   * - 0x03
     - ``WINDOW_LOW``
     - read
     - 0
     - ``low``
   * - 0x04
     - ``WINDOW_HIGH``
     - read
     - 0
     - ``high``
   * - 0x10
     - ``ING_CRC``
     - read, write clears
     - 0
     - reference blocks that failed their CRC
   * - 0x11
     - ``ING_DROP``
     - read, write clears
     - 0
     - beats on a reserved stream
   * - 0x20 to 0x27
     - ``REF_LATENCY_BANK0`` to ``7``
     - read, write sets 0x00FF
     - 0x00FF
     - bits 7:0 least and bits 15:8 greatest reference read latency seen
       for the bank, in cycles from the slice request register to the slice
       response register, over all slices

Slice node (node 1 + slice) registers, each a saturating 32-bit counter of
its event, read and write clears:

.. list-table::
   :header-rows: 1

   * - address
     - name
   * - 0x10
     - ``CRC``
   * - 0x11
     - ``SPACING``
   * - 0x12
     - ``BOUND``
   * - 0x13
     - ``LAYOUT``
   * - 0x14
     - ``TABLE``
   * - 0x15
     - ``WINDOW``
   * - 0x16
     - ``RECORDS``

A write to a read-only register, or an access to an address that the
node does not have, returns status 3 at any time, also during a core reset,
because the node answers it from the ring side alone. Every other access
passes through the core domain. It returns status 2 when its node finds the
core in reset as it takes the frame, or when a core reset acts while the
access waits on the core domain. A frame that arrives while its node is
busy with another, or that is cut short, is dropped. Latency values saturate
at 255.

A write to a counter sets it to 0. If an event arrives in the cycle in which
the write takes effect in the core domain, the counter reads 1 afterwards.
A latency register that takes a read's latency in that cycle holds it in
both fields.

``CTRL`` and ``WINDOW_BASE`` take effect in the core domain a few cycles
after the frame's last flit. A slice whose enable is cleared finishes the
container slice that it has started but no longer counts in ``low``, so
software clears an enable only while no container slice sent to that slice
is unfinished. A write to ``WINDOW_BASE`` moves no pointer of the window, so
a new window starts after a core reset, with the base written before its
first reference beat. Software changes ``WINDOW_BASE`` only while the slices
are disabled.
