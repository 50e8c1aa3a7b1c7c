Scan shift flush of the routed netlists
=======================================

The routed netlists of both levels were simulated in four states in the shift mode, and a
pseudo-random stream was flushed through each of the 16 chains. The slice ran alone from its
``6_final.v``. The top ran from its own ``6_final.v`` with the slice's ``6_final.v`` as module
``crd_slice`` in all four instances, which is 573,000 cells flat. Both netlists are those in
``build/`` from the committed design at commit ``41ffc23``. The cells are the ASAP7 platform's
Verilog models without specify blocks, with the project's own SRAM models, so every register and
latch starts at X.

``scan_en`` and ``scan_mode`` are 1 from time 0, and ``core_clk`` and ``ring_clk`` run in phase
at a 10 ns period from their own ports, as the shift constraints give them. The resets are held
released. With ``scan_mode`` at 1 the reset pins bypass the synchronizers, and with ``scan_en`` at
1 every scan flip-flop loads SI, so no reset value reaches a chain. A probe run of the top with both
resets held asserted passed in the same way. Functional inputs are held at 0, with ``rec_ready`` and
``egr_ready`` at 1.

Each chain gets its own stream, driven 3.5 ns after the rising edge, and ``scan_out`` is sampled at
9 ns. The scan flip-flops have only QN, so the output must equal the input delayed by the chain
length and inverted when the length is odd. The lockup latches are open while the clock is low and
add no cycle. A chain passes when all of these hold:

* exactly one delay makes the output repeat the first 64 bits driven, and it equals the expected
  length
* the output stays unknown until that cycle, so no flip-flop of the chain was known before it was
  filled
* from then on no bit is X or Z and none differs from the delayed input
* the checked bits hold at least 16 zeros, 16 ones and 16 transitions

Chain lengths
-------------

The expected lengths come from the stitch report in the placement log of each level
(``3_1_place_gp_skip_io.log``), which gives the flip-flops and block segments of every chain. The
count of scan cells in each netlist, split by the stitch order (chain ``k`` takes cells
``k*N/16`` to ``(k+1)*N/16``), must agree with the report for every chain. The top's length is its
own segment plus four times the slice's chain of the same number. The netlist count checks only
the total against the report, because the split is the same rule that the stitch step used.

.. list-table::
   :header-rows: 1

   * - chains
     - slice length
     - top own segment
     - top length
     - output
   * - 0
     - 2,023
     - 827
     - 8,919
     - inverted at both levels
   * - 5, 10
     - 2,023
     - 828
     - 8,920
     - inverted at the slice, true at the top
   * - 1 to 4, 6 to 9, 11 to 15
     - 2,024
     - 828
     - 8,924
     - true

The slice has 32,381 scan cells and the top 13,247 of its own, of which 433 are on ``ring_clk``.
The flush measured every one of the 32 lengths exactly.

Results
-------

Both levels pass with ``make scan-flush-crd_slice`` and ``make scan-flush-crd_top`` on four
threads. The wall time includes the compile, which a cleared cache did not lengthen.

.. list-table::
   :header-rows: 1

   * - level
     - cycles
     - wall time
     - peak memory
   * - ``crd_slice``
     - 2,280
     - 2.6 s
     - 0.47 GB
   * - ``crd_top``
     - 9,180
     - 8.9 s
     - 1.26 GB

.. code-block:: text

   scan flush crd_slice: chain 0 length 2023, measured 2023 (1 fits), inverted, first known at cycle 2023, 257 bits checked: 121 zeros, 136 ones, 132 transitions, 0 unknown, 0 wrong
   scan flush crd_slice: chain 1 length 2024, measured 2024 (1 fits), true, first known at cycle 2024, 256 bits checked: 130 zeros, 126 ones, 138 transitions, 0 unknown, 0 wrong
   scan flush crd_slice: PASS, 16 chains flushed in 2280 cycles
   time 2.59 s, peak memory 467424 kB
   scan flush crd_top: chain 0 length 8919, measured 8919 (1 fits), inverted, first known at cycle 8919, 261 bits checked: 123 zeros, 138 ones, 133 transitions, 0 unknown, 0 wrong
   scan flush crd_top: chain 5 length 8920, measured 8920 (1 fits), true, first known at cycle 8920, 260 bits checked: 135 zeros, 125 ones, 135 transitions, 0 unknown, 0 wrong
   scan flush crd_top: PASS, 16 chains flushed in 9180 cycles
   time 8.87 s, peak memory 1262120 kB

Bad inputs
----------

``make scan-flush-bad-crd_slice`` and ``make scan-flush-bad-crd_top`` write a broken copy of the
netlist into ``build/scan/bad/`` and pass only if the run fails with a FAIL line or a missing file.

.. list-table::
   :header-rows: 1

   * - level
     - bad input
     - result
   * - ``crd_slice``
     - the first scan cell fed straight from another takes its SI from the cell before that, so
       chain 4 skips one flip-flop
     - chain 4 measured 2,023 against 2,024, FAIL
   * - ``crd_slice``
     - no netlist at the given path
     - stops before the simulator with the path and ``missing``
   * - ``crd_top``
     - the lockup latches of chains 0 and 1 into ``u_slice0`` take each other's input
     - no delay fits on either chain, FAIL
   * - ``crd_top``
     - no netlist at the given path
     - stops before the simulator with the path and ``missing``

.. code-block:: text

   scan flush crd_slice: chain 4 length 2024, measured 2023 (1 fits), true, first known at cycle 2023, 256 bits checked: 128 zeros, 128 ones, 137 transitions, 0 unknown, 118 wrong FAIL
   scan flush crd_slice: FAIL, 1 of 16 chains
   scan flush: build/scan/bad/crd_slice_missing/6_final.v: missing
   scan flush crd_top: chain 0 length 8919, measured -1 (0 fits), inverted, first known at cycle 8920, 261 bits checked: 132 zeros, 128 ones, 141 transitions, 1 unknown, 135 wrong FAIL
   scan flush crd_top: chain 1 length 8924, measured -1 (0 fits), true, first known at cycle 8923, 256 bits checked: 121 zeros, 135 ones, 131 transitions, 0 unknown, 133 wrong FAIL
   scan flush crd_top: FAIL, 2 of 16 chains
   scan flush: build/scan/bad/crd_top_missing/6_final.v: missing

Cell models
-----------

The platform ships RVT models only. ``scripts/scan_flush.py models`` writes a run-time copy into
``build/scan/cells/`` with the names of all three flavors, removes the specify blocks and ties each
cell's ``delayed_*`` nets to its pins, which the timing checks would otherwise drive. It also puts
20 ps on the outputs of flip-flops and latches. The clock tree has no delay in this simulation, so
this keeps a flip-flop from racing the next stage of its chain. A probe of both levels without that
delay passed as well.

Not checked
-----------

* Timing. The simulation has no delays and no SDF, so hold at the hops and the lockup latches' half
  cycle are left to static timing in the shift mode.
* The capture cycle and ``scan_en`` falling, including the clock gates with their test enable at 0.
* The flush is not part of ``make ci``.
