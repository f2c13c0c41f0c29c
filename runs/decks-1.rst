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
     - Result on every layout
   * - KLayout deck (``sky130A_mr.drc``)
     - 9 to 10 minutes
     - no marker
   * - Density deck (``met_min_ca_density.lydrc``)
     - 1 minute
     - no marker
   * - Magic, ``drc(full)`` on the flat layout
     - over 180 minutes
     - stopped by sign-off's time-out, no marker printed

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

Magic reads the flattened GDS (530 MB) and its log ends at ``Loading DRC CIF
style.``. Before that it warns of a layer it does not know (14/0) and of input
off its lambda grid, both while reading. ``decks-1`` ran Magic on the four
rebuilt layouts in the same way, and it had given no result after 75
minutes on any of them when this record was written.

The unknown layer was the GDS merge's. The platform's layer file streams
the placement blockages of the DEF onto layer 14/0, which the kit does not
have, so the GDS carried the twelve blockage boxes of the floorplan (the
routing margins at the core's edges, the gaps between macro columns and the
channel mouths). ``flow/gds.py`` now leaves them out and stops on any shape on
a layer that the kit's map does not name. The old merge fails that check::

   gds: FAIL, 12 shapes on layer 14/0 (PLACEMENT_BLK), which the kit's map does not name

and on the base the new GDS equals the old one once layer 14/0 is removed
from the old (KLayout's layout comparison, run ``gds-blk``). The GDS files
of the four databases change by those boxes alone; the decks runs above read
the old ones.

Sign-off hands Magic the layout flattened, the kit's SRAM macros included.
Counted with KLayout on the base's GDS, one macro holds 4.08 million shapes
once flattened and the whole block 32.8 million, so the six macros are 75%
of what Magic checks, although the decks page treats the kit's macros as
black boxes whose pins and outer metal are checked.

A time-out is no pass, so drc fails on every database, and the miss stands
in ``signoff/pending`` as ``rsse*:drc:run``. Sign-off's patience multiplies
every tool's time-out, and a run with more patience, which would give
Magic's run time and its markers, has not been made. The reason is not shown
to be a fault of sign-off, so the row does not start with 'tool:'.

What it adds to make signoff
----------------------------

The density deck adds about a minute to each sign-off, beside the KLayout
deck. Magic runs beside the other checks from the start, so a whole sign-off
now lasts until Magic ends or its time-out, at least 180 minutes against
about 15 before, and ``make signoff``, which runs the sign-offs two at a time,
at least six hours. Running all four at once would halve that, but four
sign-offs without drc side by side at ``-j 3`` (run ``signoff-four-2``)
reached 48 GB of the machine's 47 GB within six minutes, and the routing
check of ``rsse_eco`` was killed (``openroad exited with -9``), as at ``-j 4``
in run ``signoff-four-1``. They were stopped there.

Not run
-------

- Magic to its end on any layout, and so its markers.
- A whole sign-off with the decks on; the ``v21`` runs left drc out.
