Clock tree study
================

The project's target check failed the ``clk`` tree at ss on the signed-off
base layout (``signoff-3``)::

   targets: FAIL: clk at ss: insertion 4.132 to 4.802 ns (limit 3.333), skew 0.670 ns (limit 0.333)
   targets: pass: clk at ff: insertion 1.598 to 1.877 ns (limit 3.333), skew 0.279 ns (limit 0.333)

Diagnosis
---------

Two causes were found. The first is in the check: the latency report applied
the SDC's 5% early and late derates without common-path credit, so the skew
held 0.446 ns of derate on a real spread of 0.224 ns (0.173 of 0.279 ns at ff).
Sign-off's slack already counts the derates, so the check now reads the tree
with them taken off.

The second is in the tree. One clock gate,
``u_branch_hypothesis.u_hypothesis_gate`` (``sdlclkp_1``), gates the 1,408
flops of the hypothesis register, which placement spreads over 1,080 x 724 um
to follow the lanes into the channel. Its clock pin is reached at 2.31 ns
after four ``clkbuf_16`` stages, the gate takes 0.42 ns, and four more stages
behind it take 1.97 ns. Every other branch is padded to match, for example
1.10 ns of ``clkbuf_4`` chain on the ``clk1`` pin of ``u_dbank1``. Only about
0.27 ns of the latest path is wire delay; the rest is cell delay at about
0.45 ns a stage. The top levels of the tree also detour through the middle of
the die.

Runs
----

Each trial reran only the clock tree stage on the placed database and was
judged by the target check; the second was routed and checked by sign-off's
slack, electrical and clock checks.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - ss insertion, skew (ns, with derates)
     - ff insertion, skew
     - Result
   * - base
     - none
     - 4.13 to 4.80, 0.670
     - 1.60 to 1.88, 0.279
     - reference
   * - cts-x1
     - clock gates cloned by the tree builder
     - 4.72 to 5.56, 0.844
     - 1.82 to 2.20, 0.381
     - worse, 12 to 16 levels
   * - cts-x2
     - clock inverters added to the tree's cells
     - 3.69 to 4.32, 0.631
     - 1.44 to 1.75, 0.313
     - 10% less insertion, ff skew margin down to 20 ps; quick sign-off
       passes, not adopted
   * - cts-x3
     - cts-x2 with a wide-wire rule on the tree
     - as cts-x2
     - 1.44 to 1.75, 0.312
     - no change under placement estimates

After the check's fix, the base layout reads, without derates::

   targets: FAIL: clk at ss: insertion 4.350 to 4.573 ns (limit 3.333), skew 0.224 ns (limit 0.333)
   targets: pass: clk at ff: insertion 1.682 to 1.788 ns (limit 3.333), skew 0.106 ns (limit 0.333)

What stays open
---------------

The insertion delay at ss stays over its bound and is listed in
``signoff/pending``. Bringing it near 2.3 ns would take a restructured tree:
the hypothesis gate split by region with a local tree each, under a trunk
built by hand from the north-west pin, and the lanes kept more compact in the
west region. The first is an RTL change to the hypothesis unit's gating.
Moving the ``clk`` pin along the west part of the north edge gains little,
since the root already sits at x = 230 to 260 um. Sign-off's own clock check
(clock-pin slew at tt, port registers near the mean arrival) and all slack
pass with the present tree.
