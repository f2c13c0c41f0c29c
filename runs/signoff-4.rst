Sign-off run signoff-4
======================

``make signoff`` rebuilt the block from synthesis to GDS out of the files of
commit ``43d0bbe`` (the change of ``hresetn`` to an asynchronous reset in
``design.json`` touched the synthesis inputs, so every stage ran again) and
then ran the whole sign-off with ``--record``. The layout came out the same
as that of ``signoff-3``, and every figure repeated.

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 7 s
   PASS  structure    7 of 7 items passed, 23 s
   PASS  bench        15 of 15 items passed, 28 s
   PASS  grid         7 of 7 items passed, 56 s
   PASS  placement    4 of 4 items passed, 76 s
   PASS  antenna      1 of 1 items passed, 86 s
   PASS  crossings    13 of 13 items passed, 95 s
   PASS  parasitics   3 of 3 items passed, 108 s
   PASS  electrical   19 of 19 items passed, 109 s
   PASS  corners      12 of 12 items passed, 110 s
   PASS  equiv        6 of 6 items passed, 110 s
   PASS  slack        48 of 48 items passed, 110 s
   PASS  coverage     3 of 3 items passed, 136 s
   PASS  macros       7 of 7 items passed, 148 s
   PASS  constrained  19 of 19 items passed, 185 s
   PASS  clocks       16 of 16 items passed, 185 s
   PASS  exceptions   3 of 3 items passed, 185 s
   PASS  sdc          23 of 23 items passed, 185 s
   PASS  rtl          6 of 6 items passed, 243 s
   PASS  power        4 of 4 items passed, 317 s
   PASS  routing      6 of 6 items passed, 335 s
   PASS  gatesim      22 of 22 items passed, 351 s
   PASS  ir           2 of 2 items passed, 359 s
   PASS  mutants      2 of 2 items passed, 466 s
   PASS  lvs          10 of 10 items passed, 526 s
   PASS  drc          3 of 3 items passed, 766 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rsse: 30 passed; not applicable: frozen, levels, faults, record

The project's checks that follow sign-off in ``make signoff``::

   xcheck: PASS, no control output unknown from the first edge in reset on
   scan: PASS, every chain returns its pattern after its length
   targets: pass: ECO forecast 0 cells (0 hold endpoints, 0 slow nets), budget 900 (3 % of cells is 1297)
   targets: FAIL: clk at ss: insertion 4.132 to 4.802 ns (limit 3.333), skew 0.670 ns (limit 0.333)

The clock line above still counted the derates. With them taken off (see the
clock tree study) the same layout reads an insertion of 4.350 to 4.573 ns and
a skew of 0.224 ns at ss, so the insertion bound stays missed and is listed in
``signoff/pending``.
