Crossing repairs and the base of release 3.2
============================================

Two faults of the crossings between ``hclk`` and ``clk`` were found in the
released RTL, in both revisions. One change of the RTL mends both, and the
four databases are built again from it by their scripts. This record covers
the tests that showed the faults, the review of the mend, the rebuilt base
and the record runs of its sign-off figures.

Faults seen before the mend
---------------------------

Run ``repair-tests`` ran the new bench tests and the probe runs on the RTL of
commit ``90c5281`` (before the mend) and on the mended RTL, in the team's
simulator.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL before the mend
     - Mended RTL
   * - ``+test=apply_enable +seed=4``
     - fail: ``LLR pair at edge 979 but the oldest outstanding sample was
       taken at edge 721: latency 258``. The write ended before edge 710,
       the stream started at once and took the sample of edge 713, 8 edges
       before the stated first sample, with the old taps.
     - pass, 6 starts bit for bit
   * - ``+test=reset_copy +seed=8``
     - pass at the ports, as no simulation without delays shows the mix
     - pass
   * - probe run of ``+test=reset_copy +seed=8``
     - fail: 16 copy changes while the ``hclk`` side held its acknowledge,
       the first ``copy changed from symbols 266 frames 10 set 1 to 0 0 0
       while the hclk side was busy``
     - pass: 691 changes and 748 take-overs checked
   * - probe run of ``+test=reset_clk +seed=8``
     - fail: 44 changes while busy, and 4 take-overs 5.5 to 12.6 ns after
       the copy changed
     - pass: 10,525 take-overs checked
   * - probe run of ``+test=apply_enable +seed=4 +request_late``
     - fail, as without the probe
     - pass: 8 requests delayed by one edge

The cause of the first fault is the start condition of
``rsse_stream_control``, which started the stream whatever state an apply
request was in, while the take needs the request armed one edge after it is
seen. ENABLE and APPLY cross by separate synchronizers, so holding the start
on the clk side alone does not cover a request that resolves one edge after
ENABLE. The hclk side now passes ENABLE on (``u_regbank.stream_enable``) only
once a request raised with it or before it has been up for three ``hclk``
cycles. The cause of the second is ``snapshot_load``, true during and right
after ``rst_n`` because the reset cleared the request. ``rst_n`` now sets the
request without a load. After ``hresetn`` the ``hclk`` side answers a request
that it has not seen low without taking the copy, because a request that
``rst_n`` raised at power-up carries a copy that was never loaded. The bench
runs of ``reset_both`` first failed on this (``FRAME_COUNT reads 19 115.3 ns
after the assertion, expected 0 after both resets``) until the ``hclk`` side
counted a low request only once its synchronizer had refilled.

Review
------

A review of the mend worked cases edge by edge with crossing delays up to the
bound, at both grades, in scratch simulations that are not committed (rows C1
to C5 of the design review). It found one serious case that predates the
change: after a ``hresetn`` of 2 ``hclk`` cycles, the acknowledge of an apply
taken before it could reach the ``hclk`` side after the release when both
crossings take about 11 ns or more at 75 MHz (5 of 220 phases at 11 ns, 31 at
13.33 ns). It cancelled an ``APPLY`` written in the first cycle after the
release, and the stream then started with the old set. The minimum length of
``hresetn`` is now 4 ``hclk`` cycles on the interface page, and the bench and
the reset check hold it that long. The review also corrected the
arithmetic of the three-cycle hold (two would do, the third is margin) and the
copy edge after a write, which the crossing's delay can move by up to two
edges.

The same review listed which mutants of the new logic the ports show without
delays. The bench test ``apply_enable`` gained a start with ``ENABLE`` six
``hclk`` cycles after ``APPLY``, which catches a request age that saturates
one count late (first sample at *c* + 9 instead of the pass edge + 3). A hold
of one cycle only, and a request kept through ``rst_n``, are caught by the
probe runs alone.

Mutants
-------

Run ``mutants-3``: sign-off's ``coverage`` and ``mutants`` checks on the
mended RTL with the default draw, ``mutants 2 of 2 items passed`` in 353 s.
One survivor, ``u_stream_control.snapshot_request is never reset``. It
changes only how soon the copy may be loaded after ``rst_n``, which no port
shows without delays. ``make probes`` answers it with the copy
``snapshot_request_without_reset``, on which the copy monitor fails.

The base
--------

Run ``base-3.2`` was one ``make gds eco r2 eco-r2 THREADS=8`` of the mended
RTL in the main checkout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.1 (``base-3.1``)
     - Release 3.2 (``base-3.2``)
   * - Synthesized cells, registers
     - 39,614, 4,508
     - 39,330, 4,514 (sign-off's count)
   * - Die
     - 1,910.38 x 1,204.96 um, 2,301,931 um2
     - 1,914.98 x 1,204.96 um, 2,307,473 um2
   * - ``clk`` tree, builder's estimate
     - 11 levels, 3.444 to 3.678 ns
     - 12 levels, 3.477 to 3.695 ns
   * - ``clk`` at ss with sign-off's parasitics
     - 3.621 to 3.865 ns, skew 0.243 ns
     - 3.540 to 3.853 ns, skew 0.314 ns
   * - Flight ECO
     - 117 of 1,369
     - 103 of 1,377 (68 added, 34 resized, 1 moved)
   * - Hold buffers in the base
     - 7
     - 4, 33 um2
   * - npc spacing under 0.27 um on the base GDS (scratch KLayout reading)
     - none
     - none

The skew at ss, 0.314 ns, is under the 75 MHz bound of 0.333 ns and over the
85 MHz grade's 0.294 ns. A scratch reading of every ``clk`` sink with the same
parasitics found the three earliest to be unused spare flops of the two
clusters at the west edge (``spare_x00y04_flop_0`` at 3.540 ns,
``spare_x00y03_flop_0`` and ``_1`` at 3.549 ns). The functional sinks span
3.583 to 3.853 ns (0.271 ns), and the latest are the decision banks' ``clk0``
pins. The miss is listed in ``signoff/pending`` with this cause.

Revision 2 did not build at first. Its script took the ``LLR_SM`` copy's mux
nearest the midpoint of the take's driver and the tap copy's clock gate, which
on this base was a mux of the register bank's corner, and then found no
``clk`` spare flop within 150 um of it (``no free sdfrtp_1 within 150 um of
254 1089``), since that corner's spare flops are on ``hclk``. The script now
takes the flop first, nearest the take, and the mux beside it. Its second
round then stopped on ``no net u_regbank.llr_sm for a diode``, because the
antenna rounds name the nets as renamed and the diodes were placed before the
renames. With both mended, the patch used 29 spares on the commercial
database, two spare diodes among them on ``u_regbank.llr_sm``, which one
diode did not bring under the antenna ratio.

The same commit builds the same layout on this machine: a second synthesis,
started by a change of the bench's run list in ``design.json``, wrote a
netlist equal to the first, so no later stage was run again. Release 3.1's
commit built on this machine did not match release 3.1: its synthesis gave
39,620 cells against 39,614, and its routed DEFs differ.

Record runs
-----------

Run ``base-3.2-record`` ran ``signoff run --record`` of all six configurations
with the checks that give the recorded figures (bench, size, placement,
routing, power, ir, slack, sdc, constrained, exceptions, frozen, rebuilt, and
goals for ``rsse_eco``), and wrote ``runs/signoff.csv`` (commit
``49043be``). Each passed every check that it ran.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup at ss (ns)
     - Hold at ff (ns)
     - Power (mW)
   * - ``rsse``
     - +1.879
     - +0.046
     - 107.32
   * - ``rsse_eco``
     - +1.865
     - +0.026 (60 ps)
     - 107.36
   * - ``rsse_r2``
     - +1.878
     - +0.046
     - 107.35
   * - ``rsse_eco_r2``
     - +1.864
     - +0.026 (60 ps)
     - 107.40
   * - ``rsse_f85``
     - +0.310
     - +0.046
     - 121.48
   * - ``rsse_r2_f85``
     - +0.309
     - +0.046
     - 121.50

What was not checked
--------------------

- The stale acknowledge after a short ``hresetn`` (review row C3) needs
  crossing delays that a simulation without delays does not have. It rests on
  the review's scratch simulations and the arithmetic on the interface page.
- The probe runs simulate the RTL only, not the netlists.
- The three-cycle hold on ``ENABLE`` rests on the crossing bound of one ``clk``
  period, which sign-off's ``constrained`` and ``slack`` checks hold.
