Mutant run mutants-1
====================

Sign-off's mutant check ran three draws on each configuration, with the
default seed, ``--seed 2`` and ``--seed 3``, first with the bench of commit
``3d7841e`` and then with the bench of commit ``d5ba8df``. The RTL, the existing
case files, the mutant settings and the seeds stayed as they were.
Revision 2 ran on the patched copy from ``make r2-source``.

.. code-block:: sh

   signoff run signoff/rsse.toml --only mutants [--seed N] --out build/fin-rsse-sN -j 4
   signoff run signoff/rsse_r2.toml --only mutants [--seed N] --out build/fin-r2-sN -j 4

The draws before the change wrote to ``build/mut-rsse-sN`` and
``build/mut-r2-sN``. Each draw took 258 to 326 s before and 347 to 420 s
after, two at a time on 4 cores each.

Counts
------

Each entry gives the mutants caught over all modules (of 30) and in the
control logic (of 20). The bars are 26 and 14.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Draw
     - ``rsse``, before
     - ``rsse``, after
     - ``rsse_r2``, before
     - ``rsse_r2``, after
   * - default seed
     - 30, 19
     - 30, 19
     - 30, 19
     - 30, 19
   * - ``--seed 2``
     - 28, 16
     - 30, 18
     - 28, 16
     - 30, 18
   * - ``--seed 3``
     - 27, 18
     - 28, 19
     - 27, 18
     - 28, 19

The draws were the same on both configurations, so the twelve survivors below
are the same mutants in both. Revision 2 numbers ``d_valid`` 109, the
``shift_pending`` mutant 98 and the ``tag_valid`` mutant 108, and the others
as below.

Survivors and answers
---------------------

.. list-table::
   :header-rows: 1
   :widths: 8 6 38 48

   * - Draw
     - No.
     - Survivor, as sign-off prints it
     - Answer
   * - default
     - 108
     - ``rtl/rsse_trellis.sv:34: u_trellis.d_valid is never reset``
     - No port shows it. Lockstep ``d_valid_no_reset``
   * - 2
     - 1
     - ``rtl/rsse_trellis.sv:294: '!before_b' stuck at 0, in the logic of
       u_trellis.second``
     - Killed by ``test=cases,seed=5`` (case ``sparse_ends``)
   * - 2
     - 17
     - ``rtl/rsse.sv:105: u_reset_sync.scan_mode stuck at 0 in 'hresetn |
       scan_mode', in the logic of u_regbank.hresetn``
     - Killed by the ``gap_hazards`` run (test ``scan_hold``)
   * - 2
     - 96
     - ``rtl/rsse_stream_control.sv:63: u_tap_set.u_staged_gate.enable stuck
       at 0 in '!take', in the logic of u_stream_control.stream_run``
     - Killed by the ``gap_hazards`` run (test ``apply_start``)
   * - 2
     - 98
     - ``rtl/rsse_reorder.sv:30: u_reorder.rd_sel[0] stuck at 1 (Yosys's
       $aldff, pin Q, bit 0 of 2)``
     - No port shows it. Lockstep ``output_bank0_always_read``
   * - 2
     - 104
     - ``rtl/rsse_traceback.sv:114: 'count[5:0] == 6'd0' stuck at 1 as the
       condition of 'if (count[5:0] == 6'd0) begin', in the logic of
       u_traceback.start_seed``
     - Killed by ``test=cases,seed=5`` (case ``sparse_ends``)
   * - 2
     - 106
     - ``rtl/rsse_decision_writer.sv:38: u_traceback.rd_sel[0] stuck at 1 in
       'wr_sel[bank] || rd_sel[bank]', in the logic of
       u_decision_writer.dbank_csb``
     - No port shows it. Lockstep ``decision_bank0_always_read``
   * - 3
     - 1
     - ``rtl/clock_gate.sv:10: u_regbank.g_tap[0].g_lane[0].u_gate.clk
       inverted at pin CLK of u_regbank.g_tap[7].g_lane[1].u_gate.u_cell``
     - Killed by the ``gap_hazards`` run (test ``late_wdata``)
   * - 3
     - 6
     - ``rtl/rsse_stream_control.sv:79: u_stream_control.snapshot_request
       inverted in '!snapshot_request', in the logic of
       u_stream_control.snapshot_load``
     - Killed by ``test=gaps,copy_window,seed=2`` (run mutants-2)
   * - 3
     - 10
     - ``rtl/rsse_traceback.sv:85: u_traceback.access_step is never reset``
     - No port shows it. Lockstep ``access_step_no_reset``
   * - 3
     - 97
     - ``rtl/rsse_trellis.sv:102: 'shift_pending && !shift_load' stuck at 0,
       in the logic of u_trellis.shift_pending``
     - Killed by the ``gap_hazards`` run (test ``apply_gap``)
   * - 3
     - 107
     - ``rtl/rsse_trellis.sv:65: u_input.in_run stuck at 1 in 'tag_valid <=
       1'b0;', in the logic of u_trellis.tag_valid``
     - No port shows it. Lockstep ``tag_kept_after_stop``

Why the bench missed them
-------------------------

The window-end second state and its seed start a traceback pass, and the pass
drops its oldest competitor after 24 steps. Every merge window of the old
cases held more than 24 samples, so neither ever reached an LLR, and a wrong
second state or a seed latched in the wrong cycle went unseen. In
``sparse_ends`` every other window holds 0 to 3 samples.

No run had written ``CTRL.ENABLE`` in the cycle that an apply is taken with
the stream off, none had paused the stream between samples *m* + 2 and *m* +
3 of an apply, none had driven ``hwdata`` late in its data phase, and none had
raised ``scan_mode``. The four tests of the ``gap_hazards`` run do each of
these. ``apply_start`` must see ``ENABLE`` arrive in the cycle of the earliest
take three times, which took 4 to 9 attempts over bench seeds 1 to 12.

The first error of each killed mutant in the draws after the change (run
folders ``fin-rsse-s2`` and ``fin-rsse-s3``):

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Mutant
     - First error
   * - 2/1
     - ``case sparse_ends pair 258 ... expected frame 0 I 31 Q 19 (0x04df),
       got frame 0 I 31 Q 31 (0x07df)``
   * - 2/17
     - ``no LLR pair at edge 12888 for the sample taken at edge 12622``
   * - 2/96
     - ``LLR pair at edge 3589 but the oldest outstanding sample was taken at
       edge 3327: latency 262, expected 266``
   * - 2/104
     - ``case sparse_ends pair 129 ... expected frame 0 I 7 Q -31 (0x0847),
       got frame 0 I 5 Q -31 (0x0845)``
   * - 3/1
     - ``word writes with late data: 0x05c reads 0x00009b65, expected
       0x0000af65``
   * - 3/97
     - ``APPLY_PENDING cleared 60 hclk cycles into a pause after sample m + 2
       of an apply``

Lockstep runs
-------------

``make lockstep`` (commit ``2fa8a78``, bench of ``d5ba8df``) ran every bench
run of both configurations on the RTL beside a copy with each change, in the
simulator of the make include. ``snapshot_while_requested`` ran alone on the
base configuration, because it is expected to differ. It first ran the
killed change ``start_with_take``, whose outputs differed (2,586 samples in
``apply_start``, first on ``hrdata``), so the comparison can fail.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Change
     - Outputs
     - Inside the design, samples that differ (``rsse``, ``rsse_r2``)
   * - ``d_valid_no_reset``
     - equal, 11 and 12 runs
     - branch metrics of lanes 0 and 3: 23,160 and 23,160
   * - ``access_step_no_reset``
     - equal, 11 and 12 runs
     - ``u_traceback.llr_slot``: 256 and 258
   * - ``output_bank0_always_read``
     - equal, 11 and 12 runs
     - ``u_reorder.obank_csb``: 1,536 and 1,548
   * - ``decision_bank0_always_read``
     - equal, 11 and 12 runs
     - ``u_decision_writer.dbank_csb``: 205,041 and 243,980
   * - ``tag_kept_after_stop``
     - equal, 11 and 12 runs
     - ``u_trellis.tag_valid``: 3,652 and 3,660
   * - ``snapshot_while_requested``
     - differ in 5 of 11 runs (``rsse``)
     - ``snapshot_symbol_count``: 492,458

The changes were exercised inside the design in every case and never reached
an output. This is evidence over the bench's stimuli, among them resets in
mid-stream and at every phase of an apply and a stop inside an apply, and not
a proof.

A model check was also tried, outside the repository. Two renamed copies of
the trellis (for ``d_valid``), or of the input stage, stream control, tap set
and trellis (for ``tag_valid``), ran side by side from a start of zeros with
``scan_en`` low and, for the trellis alone, the input flags and the take held
low during ``rst_n``. Every output had to stay equal (SymbiYosys, ``abc pdr``,
both clocks as logic). Neither run decided within its 25-minute limit, so
neither counts. The same harness with the killed ``shift_pending`` mutant in
place of ``d_valid`` failed at step 7 (``abc bmc3``), so it can see a
difference.

The snapshot mutant loads the copy while the request is up until the
acknowledge is seen, instead of in the cycle before the request rises. Reads
of ``STATUS`` and the counters then differ (``0x5`` against ``0x1``, the
``TAP_SET`` bit), but each value is at most 14 ``hclk`` cycles old, which is
all that the interface page asked then. Run mutants-2 answers it: the
interface page now states the window of ages that the handshake gives, with
a least age as well as a greatest, and the bench checks both on every counter
read, so the mutant fails.

Bench and coverage
------------------

``make bench`` and ``make bench-r2`` (sign-off's ``lock``, ``design``,
``bench``, ``coverage`` and ``mutants`` with the default seed) pass on commit
``fb8e49f``.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Check
     - ``rsse``
     - ``rsse_r2``
   * - bench
     - 11 runs pass, 6.3 s of simulation (59 s with the build)
     - 12 runs pass, 7.0 s of simulation (45 s with the build)
   * - figures
     - 266 cycles, 75.002 Msym/s
     - 266 cycles, 75.002 Msym/s
   * - coverage
     - lines 100% (463 of 463), branches 100% (163 of 163)
     - lines 100% (472 of 472), branches 100% (167 of 167)
   * - mutants
     - 30 of 30, 19 of 20, survivor ``d_valid`` (108)
     - 30 of 30, 19 of 20, survivor ``d_valid`` (109)

The ``gap_hazards`` run took 0.05 s before and 0.37 s with its four new
tests. ``cases`` took 0.09 s before and 0.24 s with ``sparse_ends``. The model
tests pass (39, with ``sparse_ends`` among the generator's cases).

Not checked
-----------

- A formal proof for the five changes that no port shows. The model checks
  of ``d_valid`` and ``tag_valid`` did not decide.
- The netlist runs (gatesim) with the new tests.
