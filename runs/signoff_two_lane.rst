Sign-off of the two-lane layouts
================================

Sign-off was run on the layouts of the hold repair record (slice run hold-fix-b, top run d), each
with its own output folder under the build folder and four cores.

Early checks
------------

``signoff run signoff/crd_slice.toml --early build/crd_slice/3_place.def`` took 409 s and passed
every check it runs::

   PASS  exceptions   3 of 3 items passed, 407 s
   PASS  constrained  19 of 19 items passed, 408 s
   PASS  sdc          22 of 22 items passed, 408 s
   SIGNOFF PARTIAL crd_slice (not signed off): 5 passed

The top's early run (218 s) failed the port budgets of the scan ports in the functional mode, for
which no ``[[timing.port]]`` entry gave a budget::

   fail input_delay/func: scan_in[10], scan_in[11], scan_in[12] and 12 more: no [[timing.port]] gives input_ns
   fail output_delay/func: scan_out[0], scan_out[10], scan_out[11] and 13 more: no [[timing.port]] gives output_ns

``signoff/crd_top.toml`` now gives them a third of the period on each side, as the constraints do.
Its exceptions passed, with one note: the false path on the setup of the hop into a slice needs the
project's own proof, which the layout check's ``scan:inputs`` item gives.

Slice
-----

A whole run of the slice was stopped by the machine's memory limit after 750 s, while other jobs held
over 30 GB; the checks it had finished by then::

   PASS  placement    4 of 4 items passed, 56 s
   PASS  size         2 of 2 items passed, 67 s
   PASS  design       14 of 14 items passed, 69 s
   FAIL  structure    5 of 6 items passed, 82 s
           fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": blk_sob, scan_mode
   PASS  grid         7 of 7 items passed, 88 s
   PASS  crossings    2 of 2 items passed, 223 s
   PASS  lvs          7 of 7 items passed, 466 s
   PASS  equiv        6 of 6 items passed, 660 s

The two inputs are unread in the RTL: the block input marks a block by ``blk_eob`` alone, and the
slice has nothing for ``scan_mode`` to bypass. They are listed under ``[[allow]]``, and the structure
check then passed. The timing group (``--only timing,structure``, 794 s) passed::

   PASS  electrical   13 of 13 items passed, 788 s
   PASS  parasitics   3 of 3 items passed, 790 s
   PASS  slack        36 of 36 items passed, 794 s
   PASS  corners      11 of 11 items passed, 794 s

The DRC check (``--only drc``, 1,132 s, 4.4 GB) passed; it ran the deck on 97 of the die's 484
windows::

   PASS  drc          3 of 3 items passed, 1130 s
           note: the deck ran on 97 of the die's 484 windows; --seed draws others
           note: 50677 markers lie in 11 rules that stock blocks break too, and are not judged

Not run on the slice: bench, coverage, mutants, gatesim, rtl, macros, routing, power, ir, clocks and
the project checks of a whole run (the early run covered sdc, constrained and exceptions).

Top
---

The timing group of the top (544 s) passed setup in both modes and failed the slice's minimum period
(-2.8 ps, the slice's own path through its view), one hold end of the ingress inputs (-1.4 ps at the
fast corner) and the reset pins' hold in the shift mode (-9.8 ps), which the flow now pads; the
top's layout record gives the causes. No whole run of the top was made.

A second early run of the top, on the run with the new synthesis aim, passed ``sdc`` with the scan
port budgets, and failed ``constrained`` on a first try that cut the resets' hold in the shift mode::

   fail port_hold: 2 ports are timed against a clock for setup, with hold cut (give an asynchronous one a set_max_delay): core_rst_n, ring_rst_n

At the new synthesis aim
------------------------

On the runs of the record of the new synthesis aim, the slice passed every check of
``--only timing,structure,macros,routing,clocks`` (2,547 s, 10.7 GB)::

   PASS  structure    7 of 7 items passed, 74 s
   PASS  macros       11 of 11 items passed, 788 s
   PASS  electrical   13 of 13 items passed, 972 s
   PASS  parasitics   3 of 3 items passed, 975 s
   PASS  slack        36 of 36 items passed, 982 s
   PASS  corners      11 of 11 items passed, 982 s
   PASS  routing      6 of 6 items passed, 1084 s
   PASS  exceptions   3 of 3 items passed, 2539 s
   PASS  constrained  19 of 19 items passed, 2540 s
   PASS  clocks       10 of 10 items passed, 2542 s
   PASS  sdc          22 of 22 items passed, 2543 s
   SIGNOFF PARTIAL crd_slice (not signed off): 11 passed

The top's timing group (535 s) failed only the ingress inputs' setup (-11.4 ps on 21 ends, listed
in ``signoff/pending``); the reset pins' hold in the shift mode and the slice's minimum period
passed. The top's early run passed once the shift constraints no longer cut the resets' hold.

