Release 3.3 sign-off
====================

Run ``release-3.3`` is one ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``
of commit ``86b4afb``, in the main checkout with an empty ``HOME``. The
machine was new to the project, so ``build/`` started empty, and the four
databases were built in the same session by ``make gds eco r2 eco-r2
THREADS=8`` from the committed files (12 minutes). The layout is that of
run ``base-3.3``: every sign-off figure that both runs measured is the same.
``make signoff`` started at 20:53 and built the hand-off views and
revision 2's synthesis first. The sign-offs ran from 21:01, in the order
given above the target in the Makefile, and the make ended at 01:59, 5 hours 6 minutes after it started.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Sign-off started
     - drc (min)
   * - ``rsse``
     - ``SIGNOFF PASS rsse: 32 passed; not applicable: frozen, levels``,
       faults 9 of 9 with the three kept for a release
     - 21:01
     - 250
   * - ``rsse_eco``
     - ``SIGNOFF PASS rsse_eco: 31 passed; not applicable: rebuilt, levels,
       faults``
     - 21:01
     - 250
   * - ``rsse_r2``
     - ``SIGNOFF PASS rsse_r2: 31 passed; not applicable: rebuilt, levels,
       faults``
     - 21:23
     - 253
   * - ``rsse_eco_r2``
     - ``SIGNOFF PASS rsse_eco_r2: 31 passed; not applicable: rebuilt,
       levels, faults``
     - 21:23
     - 263
   * - ``rsse_f85``
     - ``SIGNOFF PASS rsse_f85: 31 passed; not applicable: frozen, levels,
       faults``
     - 21:48, ended 22:06
     - KLayout and density only
   * - ``rsse_r2_f85``
     - ``SIGNOFF PASS rsse_r2_f85: 31 passed; not applicable: rebuilt,
       levels, faults``
     - 22:06, ended 22:27
     - KLayout and density only

Sign-off's report lines
-----------------------

::

    PASS  drc          3 of 3 items passed, 14982 s
    PASS  faults       9 of 9 items passed, 176 s
    SIGNOFF PASS rsse: 32 passed; not applicable: frozen, levels
    PASS  drc          3 of 3 items passed, 14981 s
    SIGNOFF PASS rsse_eco: 31 passed; not applicable: rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 15166 s
    SIGNOFF PASS rsse_r2: 31 passed; not applicable: rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 15771 s
    SIGNOFF PASS rsse_eco_r2: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS rsse_f85: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS rsse_r2_f85: 31 passed; not applicable: rebuilt, levels, faults

Magic's full rules on the flat layout
-------------------------------------

The four Magic runs ran side by side, with the other checks of the
sign-offs and the two grade runs beside them in their first 80 minutes, and
CI (9 minutes) from 22:30. Each read the flat GDS for 3 hours 12 to 3 hours
30 minutes and checked it for 46 to 50 minutes, 242 to 256 minutes in all,
with about 3.7 GB resident in the 5-minute samples. Every figure that sign-off recorded in
``runs/signoff.csv`` from run ``signoff-3.3`` came out the same in all six
runs, within 0.1%, and the ``record`` check of ``rsse`` and ``rsse_eco``
passed.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Magic started
     - GDS read to its end
     - Magic ended
     - Result
   * - ``rsse``
     - 21:08
     - 00:21
     - 01:11
     - ``No errors found``
   * - ``rsse_eco``
     - 21:08
     - 00:21
     - 01:11
     - ``No errors found``
   * - ``rsse_r2``
     - 21:30
     - 00:50
     - 01:36
     - ``No errors found``
   * - ``rsse_eco_r2``
     - 21:30
     - 00:59
     - 01:46
     - ``No errors found``

Magic's read was measured as in run ``magic-flat-3.2``, by its position in
the flat GDS, every 5 minutes. The layers without pins, 349 MB, took about
2 minutes. The pin layers then went at 0.7 MB a minute in the met1 pins,
0.38 MB a minute in the li1 pins and 0.23 MB a minute in the pwell pins,
about twice the rates of run ``magic-flat-3.2``. That run read the same file
in 5 hours 20 minutes while layout trials, sign-offs and CI shared the
machine, and the walk of Magic's label list for each pin shape, which slows
with every label read, is bound by memory access, so runs that share the
memory slow each other. The six-hour estimate behind the ``tool:`` rows
therefore described how the runs were scheduled, not the command.

The sign-offs ran with ``GLIBC_TUNABLES=glibc.malloc.hugetlb=1``, which
lets the C library's allocator ask for huge pages. Before the run, a 200 um
clip of the base's flat GDS read in 62.8 and 63.6 s without it and in 51.5
and 55.2 s with it, one at a time, and in 56 to 68 s with four copies side
by side. The setting changes no result.

Project checks
--------------

The project's checks ran after the sign-offs, in the same make, on the
four routed databases, and gave the figures of run ``signoff-3.3``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Reset check, scan shift, scan input reach
     - pass on all four netlists
   * - Outline, hold buffers, ECO forecast
     - pass: die 1,915.0 x 1,205.0 um, start utilization 44.52%, 4 hold
       buffers, forecast 35 cells
   * - ``clk`` at ss
     - **fail**: insertion 3.576 to 3.853 ns on the base against 3.333 ns,
       and against 2.941 ns at the grade; skew 0.278 ns (pending rows
       ``clk_insertion_ss`` and ``clk_insertion_ss_f85``)
   * - ``hclk``, and ``clk`` at tt and ff
     - pass
   * - Hand-off read-back
     - every check passed on the four sets, the commercial ones at both
       grades

::

    targets: FAIL: clk at ss: insertion 3.576 to 3.853 ns (limit 3.333), skew 0.278 ns (limit 0.333)
    targets: FAIL: clk at ss: insertion 3.576 to 3.853 ns (limit 2.941), skew 0.278 ns (limit 0.294)

``make signoff`` therefore ended with an error, on the listed miss alone.

Changes for this run
--------------------

- The four ``NAME:drc:run`` rows left ``signoff/pending``, since sign-off
  fails a row under which nothing fails.
- The tile check (``scripts/magic_tiles.py``) and its planted fault
  ``magic_tiles_narrow_metal`` left ``make signoff`` and ``signoff/rsse.toml``,
  since sign-off's own Magic run now judges the GDS.
- ``patience`` went from 5 to 8 in the six configurations, so that the
  time-out of Magic is 480 minutes instead of 300 with four Magic runs side
  by side.

What was not checked
--------------------

- The run was made in the main checkout on a build of this session, not
  in a separate clean clone. The machine was new, so the build folder
  started empty, and every figure matched run ``signoff-3.3``.
- The ``rtl`` and ``structure`` notes of the sign-offs (scan outputs not
  compared, ``rst_n`` listed and not verified) are as in earlier releases.
- No flat Magic run was timed alone on this machine, so the share of the
  slowdown that the four runs side by side cost is not known.
