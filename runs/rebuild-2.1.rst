Rebuild with the stop fix
=========================

The stop fix (commit ``b5836f5``, run record stop-1, ``runs/stop-1.rst``)
adds one flop and an enable to the window-end order registers of
``rsse_trellis``. It is an RTL change, so the four databases were built again
from it, the flight ECO and revision 2 by their scripts, as for any change of
the frozen base. Synthesis now gives 36,811 cells (37,241 before) and the
floorplan, sized from the cell area, came out 2.3 um narrower.

``make signoff THREADS=8`` was run on the integration branch at commit
``e8f09f8`` (run ``rebuild-2.1``, 54 minutes). The sign-offs of that run were
then made again without the drc check on commit ``45b3089``, with the stale
committed files below renewed (runs ``v21-rsse``, ``v21-rsse-eco``,
``v21-rsse-r2`` and ``v21-rsse-eco-r2``).

Revision 2 on the new base
--------------------------

The metal patch (``flow/revision2.tcl``) finds the nets it builds on by their
function, and four of its queries failed on the new base, one after the
other::

   Error: revision2.tcl, 123 key "B1" not known in dictionary
   Error: revision2.tcl, 147 no read enable found at the hrdata registers
   Error: revision2.tcl, 178 no inverter on the CTRL select u_regbank._0097_
   transition limit 1.5 ns, changed nets over it: 1 u_regbank.llr_sm

- ``hwdata[4]`` now carries an antenna diode beside its input buffer, and the
  ``SHIFT`` register's Q reaches its own D logic through a repair buffer, so
  neither matched the pins of the write-enable gate. The script now skips
  diodes among a port's loads and traces each pin's net back through buffers
  before it compares them.
- The read enable's inverse reaches only three ``hrdata`` bits as a forcing
  input, where the script asked for four. It now counts the pins by the net
  that repair's copies start on, and takes the copy at bit 3, which the patch
  uses, with at least three bits.
- The ``CTRL`` select drives no inverter in this netlist. The read term of
  ``hrdata[3]`` is then a spare ``mux2`` that passes the select while the read
  enable's inverse is low, with its other input on the cluster's low tie.
- The ``hclk`` copy of ``LLR_SM`` ran 564 um to the ``clk``-side multiplexer
  from a single-drive flop, 1.653 ns at ss against 1.5 ns. It is now driven
  through spare ``buf_4`` repeaters, the first within 150 um of the flop and
  each within 500 um of the last, as the other long new net already was.

Revision 2 then uses 29 spares on both steppings: 2 ``sdfrtp_1``, 8
``mux2_1``, 3 ``xnor2_1``, 2 ``xor2_1``, 2 ``nand2_1``, 3 ``inv_1``, 1
``a21oi_1``, 6 ``buf_4`` and 2 ``diode_2``. It changes 56 nets, with no
change to met4, via3, met5 or the base layers (sign-off ``frozen``). From
``build/rsse/r2/timing/timing.rpt`` and its flight twin, at ss:

.. list-table::
   :header-rows: 1

   * - Net
     - Commercial
     - Flight
   * - Worst changed net
     - 0.822 ns (``u_reorder._011_``, 0.054 pF)
     - 0.841 ns (0.055 pF)
   * - ``LLR_SM`` copy to the output (three repeated segments)
     - 0.592 ns (0.135 pF)
     - 0.658 ns (0.149 pF)
   * - ``u_regbank.llr_sm``, now into its repeater
     - 0.199 ns (was 1.653 ns)
     - 0.199 ns

Sign-off of the rebuild
-----------------------

Run ``rebuild-2.1`` failed in four checks, each on a committed file that
holds a figure of the old base:

- ``ir`` on all four: ``power.sources: ['met5', 1906.62, 1180.48] lies on no
  wire of VDD``. The east strap ends moved to x = 1,904.32 um, and
  ``signoff/rsse.power.toml`` was renewed from the power grid stage.
- ``rebuilt`` on the base, for the same file.
- ``faults`` on the base: ``hold_buffer_excess`` expected 4,108 hold buffers;
  the new base has 22 of its own, so the fault now prints 4,022.
- ``record`` on the flight database: 185 ECO cells against 228 recorded. The
  figures were written again by ``--record`` in the ``v21`` runs.

The flight ECO's bound was recounted from the new base: 3% of 43,033
standard cells is 1,290.

With these, each ``v21`` run passes every check but ``drc``, which was left
out there and runs on its own with the new decks (run record decks-1,
``runs/decks-1.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rsse``
     - ``rsse_eco``
     - ``rsse_r2``
     - ``rsse_eco_r2``
   * - Setup, func, ss / tt / ff (ns)
     - +0.753 / +1.815 / +2.237
     - +0.319 / +1.599 / +2.110
     - +0.749 / +1.813 / +2.236
     - +0.312 / +1.595 / +2.108
   * - Setup, shift, ss / tt / ff (ns)
     - +11.160 / +12.225 / +12.673
     - +11.160 / +12.226 / +12.674
     - +10.297 / +11.869 / +12.461
     - +10.278 / +11.863 / +12.456
   * - Hold, both modes, ss / tt / ff (ns)
     - +0.102 / +0.039 / +0.019
     - +0.222 / +0.092 / +0.034
     - +0.104 / +0.040 / +0.019
     - +0.225 / +0.094 / +0.034
   * - Worst slew at ss (ns)
     - 0.979
     - 0.900
     - 0.979
     - 0.900
   * - IR drop, VDD
     - 0.384% at 109.2 mW
     - 0.384% at 109.2 mW
     - 0.384% at 109.2 mW
     - 0.385% at 109.25 mW
   * - ECO cells
     -
     - 185 of 1,290
     -
     - none (metal only)
   * - ``clk`` insertion at ss (project target)
     - 3.885 to 4.177 ns
     - 3.885 to 4.181 ns
     - 3.896 to 4.191 ns
     - 3.891 to 4.201 ns

Against release 2.0, setup at ss is 0.13 to 0.15 ns better on the commercial
databases and 0.26 ns worse on the flight ones, and hold at ff is 51 ps lower
on the commercial base (+0.019 against +0.070 ns with 40 ps). The base's own
hold repair left 22 hold buffers (108 before), and the ECO forecast at the
new base freeze is 87 cells of 900. The ``clk`` insertion at ss grew by a
further 0.25 to 0.30 ns with the new placement and stays the listed miss.

A clean clone of commit ``ed477b0`` rebuilt the four databases with ``make
gds eco r2 eco-r2 THREADS=8`` in 16 minutes (run ``clean-2.1``). Its four
DEFs and its synthesis netlist are byte for byte those of this run, and its
GDS files pass the GDS merge's new layer check (run record decks-1).

Not run
-------

- The drc check in the ``v21`` runs, and a whole sign-off of the four
  databases in one run with the release bars.
