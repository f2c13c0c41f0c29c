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

``make handoff`` writes the views that chip integration reads into
``build/rsse/handoff/``. They all come from the routed and filled base
database (``final.odb`` and its merged GDS). Note that each stage's stamp holds
its command line, thread count included, so make the target with the
``THREADS`` value that built the database, or make will rebuild the flow from
synthesis first.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``rsse.gds``
     - merged layout with the cells and memories, pin shapes on datatypes 16
       and 20
   * - ``rsse.lef``
     - abstract with every port as a pin, the supplies on the met5 strap ends
       and each layer in use obstructed over the whole block
   * - ``rsse.v``
     - final netlist without supply pins, fill cells and taps
   * - ``rsse_ss_100C_1v60.lib``
     - timing model at the slow corner, functional mode
   * - ``rsse_ff_n40C_1v95.lib``
     - timing model at the fast corner, functional mode
   * - ``rsse_ss_100C_1v60.spef``
     - parasitics extracted with the sky130A maximum rules
   * - ``rsse_ff_n40C_1v95.spef``
     - parasitics extracted with the sky130A minimum rules
   * - ``rsse_func.sdc``, ``rsse_shift.sdc``
     - constraints of each mode, with the shared file inlined
   * - ``sdc.tcl``
     - clock arrival helper that both SDC files source from their own folder

Each timing model is written in a session that has only its own corner
loaded, with the parasitics of its SPEF. With both corners loaded, the fast
model would take the slow clock-to-output delays and hide hold misses at the
top. The models are written from the functional constraints without their
``set_driving_cell`` line, because a driver on the clock ports would be counted
into every arc, and the top adds its own drivers. The SDC files keep that line
for the block's own timing.

The port budgets count from the mean clock arrival at the block's registers
only when ``clock_tree_built`` is set to 1 before the SDC is read. Without it
they count from the clock edge, as in a flow before its clock tree.

The target checks the views every time it is made and fails when one is
missing or short. The LEF must have the die's size and every port as a pin,
each Liberty file every signal port with a setup arc on ``sym_valid`` and a
clock-to-output arc on ``llr_valid``, each SPEF one closed entry for every net
of the database that carries a wire or reaches a port, and each SDC both
clocks and its mode.

The SRAM macros have a typical-only timing view, so every figure that rests
on their timing is an estimate until slow and fast views of the macros exist.
