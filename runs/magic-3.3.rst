Magic's full rules on the flat layout
=====================================

In run ``release-3.2`` sign-off's drc check failed on all four 75 MHz
configurations because Magic's full rules had not finished after 300 minutes
(``patience = 5``). Release 3.1's layouts took about 220 minutes on another
machine. This record finds where the time goes, measures it on this machine,
and gives the project's own check that stands in.

Where the time goes
-------------------

Sign-off flattens the GDS into one cell, ``flat_layout``, and Magic reads it
with ``gds read``. The log of run ``release-3.2`` ends at the reader's warning
that it rescaled its units, written at 04:53 for a run that started Magic at
00:27, so Magic was still reading the GDS after four and a half hours. No rule
had been checked.

A profile of Magic reading a clip of that flat GDS (``perf record`` for 20 s)
put 99.4% of the time in ``calmaElementBoundary`` itself. For every polygon on
a layer that the technology file marks for port labels, the reader walks the
cell's whole list of labels to find one inside it, and adds an empty label
when none is found. In one flat cell the list grows with every pin shape, so
the read grows with the square of their number.

.. list-table:: Pin shapes and labels in the flat GDS of release 3.2's base
   :header-rows: 1

   * - Layer
     - Shapes
     - Source
   * - met1 pin (68/16)
     - 281,090
     - two supply pins of every cell, signal pins of some
   * - li1 pin (67/16)
     - 281,991
     - signal pins
   * - pwell pin (122/16)
     - 133,683
     - one for every cell but the taps
   * - nwell pin (64/16)
     - 133,677
     - one for every cell but the taps
   * - cell name text (83/44)
     - 138,312
     - one label for every cell

The 80,500 filler cells carry four pin shapes each, 322,000 of the 830,000.
Release 3.1's base has 137,828 cells with 81,090 fillers against 137,534 and
80,500 here, so the layouts differ by under 1% in this count. The difference
in time is the machine's.

Measurements
------------

Clips of the same flat GDS read in Magic, in run ``magic-flat-3.2``:

.. list-table::
   :header-rows: 1

   * - Clip
     - GDS
     - Read
     - Rules
   * - 150 x 150 um
     - 15.7 MB
     - 27 s
     - 13 s
   * - 300 x 300 um
     - 49.2 MB
     - 282 s
     - 66 s
   * - 300 x 300 um, labels removed
     - 
     - 175 s
     - not run

Four times the area took ten times as long to read, and removing the cell
name labels saved about a third. The whole flat GDS of release 3.2's base
(552 MB) was read by the same Magic script as sign-off's, with no time-out,
and its position in the file was logged every minute. The pin layers follow
the other layers in the file, from byte 348,948,774 on.

.. list-table::
   :header-rows: 1

   * - Time
     - Position in the file
     - Reading
   * - 07:25
     - start
     - the layers without pins, 349 MB, in about 2 minutes
   * - 07:27
     - 352.5 MB
     - met1 pins, 868 kB a minute
   * - 08:06
     - 369.6 MB
     - li1 pins, 280 kB a minute
   * - 09:17
     - 383.4 MB
     - li1 pins, 138 kB a minute
   * - 09:27
     - 393.8 MB
     - the cell name labels, after 8 MB of other shapes in a few minutes
   * - 10:22
     - 403.5 MB
     - the cell name labels, 170 kB a minute
   * - 10:27
     - 407.2 MB
     - pwell pins, after 3 MB of cell outlines
   * - 11:15
     - 413.4 MB
     - pwell pins, 131 kB a minute, 3.8 hours after the start
   * - 12:44
     - 423.9 MB
     - end of the nwell pins, 5.3 hours after the start
   * - 12:45
     - 552.6 MB, the end of the file
     - the rest in a minute; Magic then builds its layers from the read
       shapes, 1.6 GB in use, and had printed no rule style at 12:48

Each step of the label walk took about 40 ns, so the reader makes 23 to 29
million steps a second. The file was read to its end 5 hours 20 minutes after
the start, which matches the rate. The rules had not started when this
release landed, so their time on the flat layout is not known.

Consequence
-----------

No time-out lets sign-off's Magic run finish within a working session on this
machine, and a whole ``make signoff`` runs four of them side by side. The
four ``NAME:drc:run`` rows of ``signoff/pending`` therefore give a reason
that starts with ``tool:``, and the project's own check stands in:
``scripts/magic_tiles.py`` (``make magic-tiles``, ``doc/checks.rst``), the
same rules on 160 um tiles with 10 um halos. Each tile reads in seconds,
because it holds about one ninety-sixth of the pin shapes.

.. list-table::
   :header-rows: 1

   * - Run
     - GDS
     - Result
   * - ``magic-tiles-trial``
     - a trial base, 96 tiles, 5 at once
     - no marker, 8 min 22 s
   * - ``magic-tiles-fault``
     - release 3.2's base with a planted met1 sliver 0.10 um wide
     - fails: ``1 markers: Metal1 width < 0.14um (met1.1)``
   * - ``magic-tiles-first``
     - the four GDS of run ``base-3.3``
     - fails: every tile of the first GDS ``stopped early``, since Magic ran
       in the tile folder with paths relative to the checkout. Mended in
       ``fc2cd75``.
   * - ``signoff-3.3``
     - the four GDS of run ``base-3.3``, 4 tiles at once
     - pass, no marker in 96 tiles of each, about 12 minutes a GDS beside the
       sign-off runs
   * - ``signoff-3.3``, fault ``magic_tiles_narrow_metal``
     - a copy of the base's GDS with the sliver, one tile
     - caught by sign-off's ``faults`` check

   * - ``magic-tiles-gap``
     - the base's GDS with two met1 shapes 0.10 um apart across the tile
       edge at x = 480 um, the two tiles beside it
     - fails: ``2 markers: Metal1 spacing < 0.14um (met1.2)``, one in each
       tile, since the marker's centre lies on their shared edge

What was not checked
--------------------

- Magic's full rules have not run to the end on any flat GDS on this machine,
  so nothing shows that the flat run and the tiles would give the same
  markers. The tiles keep only the upper metals of the SRAM macros, and a
  rule that needs more than 10 um of context would not be seen across a
  tile's edge.
- The tile check was seen to find a width error and a spacing error across a
  tile's edge. No other kind of planted error was tried.

Later run
---------

In run ``release-3.3`` sign-off's own Magic run read each of the four flat
GDS files in 3 hours 12 to 3 hours 30 minutes and finished its rules 46 to 50
minutes later, with the four runs side by side and no other long job beside
them after their first 80 minutes (``runs/release-3.3.rst``). The read rates
of run ``magic-flat-3.2`` above were measured while layout trials,
sign-offs and CI shared the machine, and were about half of these, so the
six-hour estimate and the ``tool:`` rows that rested on it did not describe
the command. The rows and the tile check were removed.
