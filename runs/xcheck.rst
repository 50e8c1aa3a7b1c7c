Four-state reset check
======================

Both levels were simulated in four states from a start in which every register and every SRAM word
is unknown. The RTL of ``crd_slice`` and ``crd_top`` ran with the project's own SRAM models and a
behavioural model of the clock-gate cell (``tb/icg_model.sv``). The resets were held for their
minimum lengths from the Frogfish-CRD specification, section Clocks, modes and resets: 64
``core_clk`` cycles for ``core_rst_n`` and 4 ``ring_clk`` cycles for ``ring_rst_n``, both asserted
at time 0. Every input was held at an idle value, with the scan ports at 0.

.. list-table::
   :header-rows: 1

   * - level
     - inputs
     - outputs checked at every clock edge
   * - ``crd_slice``
     - no beats, no reference credits or responses, ``rec_ready`` 1, ``ctl_enable`` 1 with window base 0
     - ``blk_credit_valid``, ``ref_req_valid``, ``ref_low_valid``, ``rec_valid``, ``rec_last``, the
       seven ``evt_*`` pulses, and ``blk_credit_series``, ``ref_req_word``, ``ref_low_word`` and
       ``rec_data`` while their valid is 1
   * - ``crd_top``
     - no beats, ``ing_link_ack`` raised one cycle after ``ing_link_up``, ``egr_ready`` 1, ring idle
     - ``ing_credit_valid``, ``ing_link_up``, ``egr_valid``, ``egr_last``, ``egr_link_up`` on
       ``core_clk``, ``ring_out_valid`` on ``ring_clk``, and ``ing_credit_stream``, ``egr_data`` and
       ``ring_out_data`` while their valid is 1

The check runs for 1,000 core cycles after both resets have been released. Any X or Z on a checked
output fails the run with the output, the cycle counted from the release and the time. The testbench
also fails if the outputs are already known before the first clock edge, because a simulator that
started its registers at 0 would otherwise pass without checking anything.

Known values can still hide a register that never left X, where an ``if`` or ``case`` in the
simulator takes its default arm. The idle inputs fix what the outputs must be, so the check also fails
on any valid or event at 1 (credits at the top aside), on a link that is not up 16 cycles after the
release, and at the top on a run in which no credit was returned at all.

Results
-------

Both levels pass: ``make xcheck-crd_slice`` and ``make xcheck-crd_top``, on the RTL of commit
``7640102``.

.. code-block:: text

   xcheck crd_slice: PASS, 1000 cycles after a reset of 64 cycles, no control output unknown or active
   xcheck crd_top: 496 initial credits returned in the checked cycles
   xcheck crd_top: PASS, 1000 core and 91 ring cycles after resets of 64 core and 4 ring cycles, no control output unknown or active

Each run took under a second of wall time on two threads, compile included.

Bad inputs
----------

``make xcheck-bad-crd_slice`` and ``make xcheck-bad-crd_top`` repeat the runs with each bad input
below and pass only if the testbench reports its own failure and the simulator exits with 1.

.. list-table::
   :header-rows: 1

   * - level
     - bad input
     - first report
     - unknown or unexpected samples
   * - ``crd_slice``
     - ``core_rst_n`` held 1 cycle
     - ``rec_last`` is x at cycle 1
     - 1
   * - ``crd_slice``
     - ``blk_credit_valid`` register forced to X for one cycle, 20 cycles after the release
     - ``blk_credit_valid`` is x at cycle 21
     - 2
   * - ``crd_top``
     - ``core_rst_n`` held 2 cycles
     - ``egr_valid`` is x at core cycle 1
     - 2,000
   * - ``crd_top``
     - ``ring_rst_n`` never seen by an edge
     - ``ring_out_valid`` is 1 at ring cycle 1 with idle inputs
     - 91
   * - ``crd_top``
     - ``ing_link_up`` register forced to X for one cycle, 20 cycles after the release
     - ``ing_link_up`` is x at core cycle 21
     - 2

A reset of 2 core cycles leaves ``egr_valid`` and ``egr_last`` unknown for the whole run. The
synchronizer and the two stages toward the slices delay the slices' reset by two cycles against the
egress. With so short a reset the egress leaves its reset while the slices' ``rec_valid`` is still
unknown. Each per-slice input buffer (``crd_skid``) loads the unknown valid, whose ready then depends
on itself, so the buffer never recovers.
A sweep of the reset length passed at every length from 3 to 64 core cycles at the top and from 2 to
64 at the slice, where a single cycle leaves ``rec_last`` unknown for one cycle because it has no
reset. The 64-cycle minimum therefore leaves a wide margin.

With no ring reset the ring nodes' state stays X, and the default arm of their state machine drives
``ring_out_valid`` to a known 1 on every ring cycle. Only the idle check catches this. A ring reset of
1 cycle already passes.

Not checked
-----------

Only idle inputs were run: no beat, reference response, ring frame, or back-pressure on the record
and egress ports. Outputs are sampled at the rising edges only, so an X between edges is not seen. A
core reset or ring reset alone after operation, and ``scan_mode`` at 1, were not run. X hidden by the
simulator's ``if`` and ``case`` semantics is caught only where it shows as a wrong known value on an
idle output.
