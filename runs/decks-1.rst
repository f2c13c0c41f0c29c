Density deck and Magic's rules
==============================

Sign-off's drc check ran only the kit's KLayout deck, and the GDS carries
metal fill on met3 to met5 (``density_fill`` in ``flow/fill.tcl``) that no
density rule had read. The four configurations now set, under ``[decks]``,
``density = true`` (the kit's density deck after fill) and ``magic = true``
(Magic's full rule set on the same GDS). The cells are streamed from the
kit's own GDS in ``flow/gds.py``, as the decks need.

Runs
----

The drc check was run alone, with ``--only drc -j 2`` and an output folder of
its own, on the release-2.0 base (run ``decks-0``, configuration of commit
``3d7841e`` with the two keys added) and on the four databases rebuilt with
the stop fix (run ``decks-1``, commit ``45b3089``), the four side by side.

.. list-table::
   :header-rows: 1

   * - Part
     - Time for one database
     - Result
   * - KLayout deck (``sky130A_mr.drc``)
     - 9 to 10 minutes
     - no marker on any layout
   * - Density deck (``met_min_ca_density.lydrc``)
     - 1 minute
     - no marker on any layout
   * - Magic, ``drc(full)`` on the flat layout
     - 174 to 189 minutes in ``decks-1``
     - no marker on the four rebuilt layouts; stopped by the 180-minute
       time-out in ``decks-0``

From the four logs of ``decks-1``::

   PASS  drc          3 of 3 items passed, 10653 s     (rsse)
   PASS  drc          3 of 3 items passed, 11476 s     (rsse_eco)
   PASS  drc          3 of 3 items passed, 11520 s     (rsse_r2)
   PASS  drc          3 of 3 items passed, 11378 s     (rsse_eco_r2)

The kit's density deck bounds the share of each layer over the whole die from
above (the uncovered area must be at least 40%) and has no minimum and no
windows, as sign-off's note says. The layers cover, on all four rebuilt
databases alike (``drc/density.log``):

.. list-table::
   :header-rows: 1

   * - Layer
     - li1
     - met1
     - met2
     - met3
     - met4
     - met5
   * - Covered, fill included
     - 17.8%
     - 28.2%
     - 20.2%
     - 17.6%
     - 17.7%
     - 39.5%

So the fill on met3 to met5 keeps every layer well under the bound, and
nothing in the fill or its script needed a change.

Magic
-----

``decks-0`` ended after 10,926 s with::

   ERROR drc          2 of 3 items passed, 10926 s
           error run: magic had not finished after 180 minutes (patience = 3 triples every time-out)

That run shared the machine with the rebuild, two sign-offs and the bench
runs. In ``decks-1`` Magic finished on all four layouts (``SCRIPT FINISHED``
in each ``drc/magic_drc.log``) and printed no marker, within 174 to 189
minutes of its script being written, so close to the time-out. The four
configurations now set ``patience = 5``, which gives every tool five times
its own time-out (300 minutes for Magic). No run has been made with it.

Sign-off hands Magic the layout flattened, the kit's SRAM macros included.
Counted with KLayout on the base's GDS, one macro holds 4.08 million shapes
once flattened and the whole block 32.8 million, so the six macros are 75%
of what Magic checks.

Magic's log named a layer that it does not know, 14/0. It was the GDS
merge's. The platform's layer file streams the placement blockages of the DEF
onto layer 14/0, which the kit does not have, so the GDS carried the twelve
blockage boxes of the floorplan (the routing margins at the core's edges, the
gaps between macro columns and the channel mouths). ``flow/gds.py`` now leaves
them out and stops on any shape on a layer that the kit's map does not name.
The old merge fails that check::

   gds: FAIL, 12 shapes on layer 14/0 (PLACEMENT_BLK), which the kit's map does not name

and on the base the new GDS equals the old one once layer 14/0 is removed
from the old (KLayout's layout comparison, run ``gds-blk``). The GDS files
of the four databases change by those boxes alone; the decks runs above read
the old ones.

What it adds to make signoff
----------------------------

The density deck adds about a minute to each sign-off, beside the KLayout
deck. Magic runs beside the other checks, so a whole sign-off now lasts about
three hours against about 15 minutes before, and ``make signoff``, which runs
the sign-offs two at a time, about six and a half. Running all four at once
would halve that, but four sign-offs without drc side by side at ``-j 3``
(run ``signoff-four-2``) reached 48 GB of the machine's 47 GB within six
minutes, and the routing check of ``rsse_eco`` was killed (``openroad exited
with -9``), as at ``-j 4`` in run ``signoff-four-1``. They were stopped there.

Not run
-------

- A whole sign-off with the decks on; the ``v21`` runs left drc out, and
  ``decks-1`` ran drc alone.
- The decks on the GDS files of the new merge, which differ only by the
  blockage boxes.
- Any run with ``patience = 5``.
