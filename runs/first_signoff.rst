First sign-off run
==================

The block was taken from detailed placement through the clock tree, global
and detailed routing, fill and the GDS merge, and the whole sign-off ran once
on that routed layout (``signoff-1``, commit ``56aa5ca``, out folder
``build/rsse/signoff``). It took 13 minutes on 8 cores, far less than the hour
planned for a block of this size. Between layouts only the timing and
electrical checks ran (``--only slack,electrical``, about 70 s each), and a
second whole run with ``--record`` followed on the final layout
(``signoff-2``, commit ``1090315``, ``build/rsse/signoff-final``)::

   SIGNOFF OPEN rsse (not signed off): 29 passed; open: rtl; not applicable: frozen,
   levels, faults, record

Once ``design.json`` gave ``hresetn`` as an asynchronous reset, a third whole
run on the same layout (``signoff-3``, ``build/rsse/signoff-3``) signed the
block off, with the record check comparing against the recorded figures::

   SIGNOFF PASS rsse: 31 passed; not applicable: frozen, levels, faults

Verdict and failing items
-------------------------

::

   SIGNOFF FAIL rsse (not signed off): 28 passed; failed: rtl, structure, record;
   not applicable: frozen, levels, faults

   FAIL  structure    5 of 6 items passed, 20 s
         fail unread_input: 17 unread inputs not listed under [[allow]] what = "unread_input":
         htrans[0], hwdata[16], hwdata[17], hwdata[18], hwdata[19] and 12 more
   FAIL  rtl          6 of 7 items passed, 280 s
         fail sync/hresetn: the design's JSON says "sync": true, but hresetn resets registers
         only asynchronously
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for rsse: run once with --record, and commit it

Timing, electrical rules, clocks, routing, antennas, the power grid, IR drop,
equivalence, gate-level simulation, crossings, DRC and LVS all passed on the
first routed layout. The failures fall into three classes.

.. list-table::
   :header-rows: 1

   * - Class
     - Item
     - Diagnosis
     - Action
   * - Configuration
     - ``structure:unread_input``
     - ``hwdata[31:16]`` and ``htrans[0]`` are unread by design. Every
       register takes its data from ``hwdata[15:0]`` and reads 0 in
       ``[31:16]``, and a transfer is taken on ``htrans[1]`` alone.
     - Listed under ``[[allow]]`` with that reason. The structure check then
       passed (7 of 7, run ``signoff-quick-3``).
   * - Design description
     - ``rtl:sync/hresetn``
     - ``design.json`` calls ``hresetn`` synchronous, while the RTL uses it as
       an asynchronous reset that the AHB system releases in step with
       ``hclk``. The RTL follows the plan, so the entry is wrong.
     - Listed in ``signoff/pending`` for ``signoff-2``. ``design.json`` now
       gives ``"sync": false`` for ``hresetn``, the rtl check passes (run
       ``signoff-rtl``), and the row is gone.
   * - Record
     - ``record:run``
     - No sign-off row had been recorded for the block.
     - The closing whole run was made with ``--record``.

The project's own checks in ``make signoff`` found two more misses. The scan
check stopped on chain 4 after 481 flops, where repair had put a
``bufinv_8`` on the chain, a cell that the check does not trace (it follows
plain buffers and inverters). ``bufinv`` is now kept out of repair, and the
check passes on the routed netlist. The clock targets fail at ss (below), and
are still open.

Fixes between layouts
---------------------

Three quick runs decided the flow after the tree.

* ``signoff-quick-1`` failed removal in the shift mode, where ``rst_n`` is a
  ``clk`` input with a minimum delay of 0::

     fail removal/shift/ss_100C_1v60: -0.94955 ns (at least 0), rst_n to
     u_reset_sync.second_stage$_DFF_PN0_/RESET_B; 2 of 2 endpoints miss

  The flow had repaired hold in the functional mode alone, where ``rst_n`` has
  no hold check. The clock tree and global route stages now time the shift
  mode beside the functional one (scenes ``ss_shift`` and ``ff_shift``), and
  hold repair put a delay cell on ``rst_n``. The next run passed slack with
  0.104 ns of hold.
* ``signoff-quick-3`` and ``-4`` failed slew on the ``scan_en`` tree (2.57 ns
  at ``rebuffer4034/A``, on 0.22 pF of net that an ``inv_1`` drives) and load on memory
  outputs (33 fF on ``u_dbank2.u_sram/dout0[23]``, limit 27.56 fF). Both modes
  hold ``scan_en`` constant, so the flow skipped those nets, but sign-off
  holds them to the limits all the same. Global routing now runs
  ``repair_design`` with the test straps free, and ``signoff-quick-5``
  passed.
* The first detailed route did not converge, and ``addr1[5]`` of three
  memories stayed open on met4 after 9 minutes of restarts. ``addr1[4]`` to
  ``addr1[7]`` of the idle port sit at 0.68 um pitch, and a tie shared by
  neighbours needs a wrong-way jog that the router did not find. Each tied
  input of the idle port now gets its own tie cell, and the router finishes
  with no violation in under 10 s.

Figures
-------

Slack is sign-off's, from extracted parasitics. Overflow is the global
router's count of tracks over the derated capacity, none over the real one.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-1``
     - ``signoff-2`` (final)
   * - Verdict
     - FAIL (rtl, structure, record)
     - OPEN (rtl, on the pending list), then PASS in ``signoff-3``
   * - Worst setup slack, ``func``, ss / tt / ff
     - 0.402 / 1.633 / 2.116 ns
     - 0.503 / 1.609 / 2.090 ns
   * - Worst setup slack, ``shift``, ss
     - 11.05 ns
     - 10.65 ns
   * - Total negative slack
     - 0
     - 0
   * - Worst hold slack, ff / tt / ss, both modes
     - 0.104 / 0.187 / 0.337 ns
     - 0.091 / 0.168 / 0.387 ns
   * - Global route overflow
     - 16 tracks on 16 edges
     - 6 tracks on 6 edges
   * - Router and DRC markers
     - 0 and 0
     - 0 and 0
   * - Die
     - 1905.3 x 1199.5 um
     - 1904.9 x 1202.2 um
   * - Core
     - 1885.1 x 1177.8 um
     - 1884.6 x 1180.5 um
   * - Standard cells, area
     - 42,357, 410,545 um2
     - 43,282, 412,872 um2
   * - Utilization of the free rows (no macros, halos or fill)
     - 53.9 %
     - 54.1 %
   * - Utilization of the core (cells, taps and macros)
     - 70.6 %
     - 70.6 %
   * - Power, IR drop
     - 105.8 mW, 6.3 mV (0.35 %)
     - 105.3 mW, 6.4 mV (0.35 %)
   * - Clock latency and skew of ``clk`` at ss
     - 4.46 ns, 0.26 ns
     - 4.27 ns, 0.18 ns
   * - ECO forecast (hold ends and slow nets)
     - 4 cells
     - 0 cells

The final synthesis kept ``bufinv`` out as well, which changed it slightly
(37,155 cells against 36,965) and moved the core by one row and one site.

What stays open
---------------

The project's clock targets fail at ss. On the final layout ``clk`` reaches
its sinks 4.13 to 4.80 ns after the port, against 3.33 ns (25 % of the
period), and the spread with the 5 % derates is 0.670 ns, against 0.333 ns. The ``clk`` tree spans the
whole die and the gated trellis registers, which placement spreads along the
channel up to 1.6 mm from the root, and each buffer level costs 0.4 to 0.5 ns
at ss. Sign-off's own clock check passed (clock pins at most 126 ps at tt,
port registers within 0.07 ns of the mean). At ff the targets are met
(1.60 to 1.88 ns, skew 0.279 ns), and so are those of ``hclk``.

Because of these targets ``make signoff`` still ends with an error, although
sign-off, the reset check and the scan check pass. Density rules were not
checked (``[decks] density`` is off), and paths through the memories rest on
their typical view only.
