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
