Build and sign-off plumbing for the 85 MHz grade
================================================

The commercial databases are now judged at two speed grades, 75 MHz and
85 MHz (``clk`` 11.764 ns), and the make targets carry both. Run ``plumb-1``
proves that plumbing on a build of its own, made from the grade's constraints
at commit ``343a34c`` with ``make gds eco r2 eco-r2 THREADS=4``. No whole
sign-off and no Magic run belongs to it: sign-off ran its ``timing`` group
alone, once for each configuration that a check below compares with.

What changed
------------

- ``make validate`` reads all six configurations, ``rsse_f85`` and
  ``rsse_r2_f85`` included.
- The targets check takes ``TARGETS_SDC_SUFFIX=_f85``. It then reads
  ``constraints/func_f85.sdc`` and ``design_f85.json``, fails when the SDC is
  missing, and fails when a clock's period in the SDC differs from the one in
  the design file, since the skew and insertion bounds (2.5% and 25% of the
  period) follow from it. It prints the period and both bounds.
- The hand-off views of the base and of revision 2 carry
  ``rsse_func_f85.sdc`` and ``rsse_shift_f85.sdc``, written after the other
  views by a rule of their own. ``make handoff-base`` and ``handoff-r2`` read
  the views back at each grade, against ``build/rsse/signoff`` or
  ``signoff_r2`` at 75 MHz and ``signoff_f85`` or ``signoff_r2_f85`` at the
  grade, and at the grade say that the memory is timed with its typical view
  at every corner. The flight views stay at 75 MHz.
- ``make signoff`` runs six sign-offs. The order and the memory it rests on
  are given above the target in the Makefile.

The timing models serve both grades. The ss model written from the grade's
functional SDC came out byte for byte equal to the one written from the
75 MHz SDC, because the port budgets are the same in ns and the crossing and
``rst_n`` bounds do not enter the model.

Results
-------

The five ``timing`` runs (``signoff run CONFIG --only timing -j 4``, one at a
time, about 3 minutes each):

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Worst setup, hold (ns)
   * - ``rsse``
     - FAIL, electrical: ``port_buffers``, ``scan_in[7]``
     - +1.321, +0.008
   * - ``rsse_f85``
     - FAIL, electrical as above, and slack at ss in func
     - -0.248, +0.008
   * - ``rsse_eco``
     - FAIL, electrical as above
     - +0.972, +0.019
   * - ``rsse_r2``
     - FAIL, electrical as above
     - +1.320, +0.009
   * - ``rsse_r2_f85``
     - FAIL, electrical as above, and slack at ss in func
     - -0.249, +0.009

At the grade only the scan ports miss::

   fail setup/func/ss_100C_1v60: -0.14569 ns (at least 0), scan_in[7] to u_trellis.g_lane[2].u_survivor.history[7]$_DFF_PP0_/SCD
   fail output_setup/func/ss_100C_1v60: -0.24839 ns (at least 0), u_trellis.g_lane[0].u_acs.path_metric[2]$_DFF_PP0_/Q to scan_out[2]

The clock targets, with the parasitics of each grade's own run (placement
estimates in parentheses):

.. list-table::
   :header-rows: 1

   * - Database, grade
     - Bounds (skew, insertion)
     - ``clk`` at ss: insertion, skew (ns)
     - Verdict
   * - Base, 75 MHz
     - 0.333, 3.333
     - 4.168 to 4.560, 0.392 (4.185 to 4.609, 0.424)
     - FAIL
   * - Base, 85 MHz
     - 0.294, 2.941
     - 4.168 to 4.560, 0.392 (the same)
     - FAIL
   * - Revision 2, 75 MHz
     - 0.333, 3.333
     - 4.169 to 4.561, 0.392 (4.185 to 4.609, 0.424)
     - FAIL
   * - Revision 2, 85 MHz
     - 0.294, 2.941
     - 4.169 to 4.561, 0.392 (the same)
     - FAIL

``clk`` at tt (2.307 to 2.510 ns, skew 0.203 ns) and ff and every ``hclk``
figure pass at both grades. On this build the ``clk`` skew at ss misses as well
as the insertion, at 75 MHz too.

The hand-off read-back passed every check (123 of 123 a grade) for the base
and revision 2 at both grades and for the flight ECO at 75 MHz. At the grade
the port paths agree with sign-off within the allowed 0.002 to 0.006 ns, the
failing scan paths included (base, func, ss: ``scan_in`` -0.1457 ns in
sign-off, -0.1491 ns from the hand-off SDC). No worst port path starts or ends
at a memory.

Checks seen to fail
-------------------

- ``make validate`` with a misspelt key in ``signoff/rsse_r2_f85.toml``:
  ``SIGNOFF ERROR: unknown setting desgn``, exit 2.
- The targets check with ``set clk_period 13.333`` in
  ``constraints/func_f85.sdc``:
  ``FAIL: clk period 13.333 ns in constraints/func_f85.sdc, 11.764 ns in
  design_f85.json``; with ``TARGETS_SDC_SUFFIX=_f99``:
  ``FAIL: no constraints in constraints/func_f99.sdc``.
- The hand-off check at the grade with the ``clk`` period of
  ``rsse_func_f85.sdc`` set to 13.333 ns: 10 checks failed, among them
  ``signoff_func_ss: 8 of 12 interface paths from the hand-off SDC within
  0.0062 ns of sign-off's``.

Faults found
------------

- Revision 2 did not build on this base at ``343a34c``
  (``no free mux2_1 within 150 um of 140 1192``). Revision 2 was then built
  with the revision-2 scripts of commit ``e9d6004`` placed in the work tree
  for this run alone. The flight revision 2 was not built.
- The hand-off check counted a port budget as unreferenced when its
  reference pin was written without braces. On the flight views the ``hclk``
  budgets count from a spare flop, ``spare_regbank0_flop_0/CLK``, and 8 of 16
  budgets were reported. The check now reads both forms.
- A recipe that names ``$(MAKE)`` runs under ``make -n``. Run ``plumb-0`` was
  such a ``make -n signoff`` on this build. It started the sign-offs, Magic
  among them, and was ended after about 30 minutes with no verdict. The
  hand-off make is now called through a variable, and ``make -n signoff``
  only prints.

Not checked
-----------

The new order of ``make signoff`` and its memory were not run. The memory
figures in the Makefile come from run ``release-2.1b``. The mark of a port
path that starts or ends at a memory never fired, since no such path is an
interface's worst.
