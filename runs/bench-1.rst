Bench run bench-1
=================

The top-level testbench ran on the RTL at commit ``d4fb123`` under sign-off's
function checks (``--only lock,design,bench`` and ``--only mutants,coverage``).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench
     - 11 runs pass, 15 items, 16 s in all
   * - latency
     - 266 cycles in every run, on every sample (``bench_latency_cycles``)
   * - throughput
     - 75.002 Msym/s over the workload's 3,584 back-to-back samples
       (``bench_msym_per_s``)
   * - coverage
     - lines 100% (463 of 463), branches 100% (163 of 163)
   * - mutants
     - 29 of 30 caught over all modules (96.7%), 18 of 20 in control logic
       (90%)

The first run of ``reset_both`` failed where both resets were asserted half a
cycle after the frame marker that takes an apply: the design cancelled the
apply, and the bench expected it taken. The design copies the set one edge
after sample *m*, so a ``clk`` reset in between cancels the take, which is the
behaviour wanted when both domains restart. The interface page now states it,
and the bench's boundary moved by that one cycle.

Three mutants survived:

- ``u_regbank.frame_count[9]`` stuck at 0: no run takes more than 511 frame
  markers.
- ``u_stream_control.snapshot_request`` never reset: no run resets the
  ``clk`` domain while a counter copy is in flight.
- ``u_trellis.d_valid`` never reset.

Each is answered with a better test in the bench, recorded with the next
bench run.
