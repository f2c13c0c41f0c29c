Release 1.0
===========

Release candidate: commit ``79be97c``. It was cloned into a new folder with an
empty ``build/`` (a link to an empty cache folder) and an empty ``HOME``, and
``make signoff THREADS=8`` was run once, as a new user would.

What it did
-----------

- Rebuilt the base from synthesis to GDS. Its ``final.def`` has the same
  checksum as the one that ``signoff-7`` signed off (``41aec747...``), and the
  layout and ECO pictures came out byte for byte as committed.
- Ran the flight ECO on the routed base and streamed its GDS.
- Signed off both databases and ran the project's checks on each:

::

   SIGNOFF PASS rsse: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS rsse_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

- Reset check and scan check (eight chains, resets released and asserted):
  passed on both routed netlists.
- Targets on both databases: outline, utilization and hold buffers (20,
  0.02% of cell area) pass, the ECO forecast passes on the base (17 cells),
  and the ``clk`` insertion at ss fails on both (3.245 to 3.503 ns on the
  base, 3.240 to 3.489 ns on the flight database, against 3.333 ns). This is
  the open item in ``signoff/pending``.
- Built the hand-off views of both databases and read them back: every check
  passed for both sets.

``make signoff`` therefore ended with an error (exit status 2), from the
``clk`` insertion target alone. The LLR stream was bit-exact at 266 cycles on
the RTL, the synthesized netlist and each final netlist (sign-off's bench and
gate-level runs in both configurations).

The lock check had nothing to judge in the new folder, since the locked limits
are compared only where the project's reference copy can be read; in the
project's own checkout it passed in ``signoff-7`` and ``signoff-eco-2``.

Release bars
------------

``signoff run --release`` ran on each configuration in the same folder after
``make signoff`` (runs ``release-rsse`` and ``release-rsse-eco``, 14 cores),
one after the other::

   SIGNOFF PASS rsse: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS rsse_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

Both reports give verdict PASS with the release bars applied. The sign-off
command judges its own checks only; the ``clk`` insertion bound is the
project's target, in ``scripts/check_targets.tcl``, and its pending row has a
key of the project's own, so it does not show in these verdicts.

Verdict
-------

Release 1.0 is **not signed off** as the project's release, although both
databases pass the sign-off command with its release bars: one of the
project's own targets stays open:

- ``clk`` insertion at ss: best figure 3.240 to 3.489 ns (flight) and 3.245 to
  3.503 ns (base) against the project's bound of 3.333 ns. Cause: the clk pin
  sits at x = 277 um on the north edge while the ungated sinks gather around
  x = 1,436 um and reach the east edge 2,380 um away, and the gated branches
  need 1.0 to 2.0 ns behind their gates (``runs/clock-tree-study.rst``). A
  central pin would cut about 540 um and needs an integration decision.
