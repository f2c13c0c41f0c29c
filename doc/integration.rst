Integration notes
=================

Kinabalu-RSSE is delivered as one hardened block, ``rsse``, on sky130hd. This
page tells you what the block needs from the chip around it. Ports and
registers are in :doc:`interface`, the floorplan and clocking in
:doc:`implementation`.

Placing the block
-----------------

The block is a rectangle of about 1,905 x 1,200 um, long west to east. The
symbol port enters on the west edge and the LLR port leaves on the east edge,
along the central channel between the two macro rows, so place the prefilter
to the west and the LDPC decoder to the east. The AHB port, both clocks, both
resets and the scan ports are on the west part of the north edge.

Signals use met1 to met4 inside the block. Its supply nets ``VDD`` and ``VSS``
run on met5 straps across the whole width, and the block expects to be fed at
both ends of every met5 strap, on its west and east edges. The static IR-drop
limit of 3% per rail covers the block alone. In a hierarchy the drops of the
levels add, so the chip's own grid must keep its share within what is left
of the chip-level budget.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Port
     - Requirement
     - Notes
   * - ``clk``
     - 75 MHz
     - symbol clock, shared with the prefilter and the decoder
   * - ``hclk``
     - 50 MHz
     - AHB fabric clock, asynchronous to ``clk``
   * - ``rst_n``
     - low for 3 ``clk`` cycles or more
     - may be asserted and released asynchronously
   * - ``hresetn``
     - low for 2 ``hclk`` cycles or more
     - must be released synchronously to ``hclk``, as an AHB system reset

Port budgets count from the mean arrival of the block's clock at its
registers, so the chip's clock tree must deliver ``clk`` to the block with the
same insertion delay as to the prefilter and the decoder, within the skew that
the chip's own timing allows. The budgets are 5.3 ns of input delay on
``sym_*``, 6.0 ns of output delay on ``llr_*`` and 10 ns each way on the AHB
port.

In scan shift, hold ``scan_mode`` and ``scan_en`` at 1 and drive both clocks
at 25 MHz. Chain 0 shifts on ``hclk`` and chains 1 to 7 on ``clk``.

Bringing the block up
---------------------

1. Release both resets.
2. Write ``TAP[0]`` to ``TAP[TAIL_LEN+1]`` and ``CTRL.SHIFT``, then write
   ``CTRL`` with ``APPLY`` set. With the stream off, the set is taken at
   once.
3. Poll ``STATUS.APPLY_PENDING`` until it is 0.
4. Set ``CTRL.ENABLE`` and wait for ``STATUS.STREAM_ACTIVE``.
5. Start the symbol stream. LLRs follow 266 cycles after each sample.

To change the channel profile later, follow the apply sequence of
:doc:`interface`. Never write a tap while ``APPLY_PENDING`` is set: the write
gets an ERROR response and is dropped.

The LDPC decoder can count on ``llr_valid`` marking exactly the cycles that
carried a taken sample, 266 cycles earlier, and on ``llr_frame`` marking the
first LLR pair of each frame. Frame sync therefore sees a constant latency.

Hand-off views
--------------

The build writes the views that chip integration reads from the routed
database: GDS, LEF abstract, Liberty timing models for the slow and fast
corners, the final netlist, SPEF and the SDC of each mode. The SRAM macros
have a typical-only timing view, so every figure that rests on their timing
is an estimate until slow and fast views of the macros exist.
