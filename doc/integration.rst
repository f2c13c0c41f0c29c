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

``make handoff`` writes two sets of views that chip integration reads. The
base set in ``build/rsse/handoff/base/`` comes from the routed and filled base
database (``final.odb`` and its merged GDS), and the ECO set in
``build/rsse/handoff/eco/`` comes from the ECO's database in
``build/rsse/eco/`` with the constraints ``constraints/eco_func.sdc`` and
``constraints/eco_shift.sdc``. ``make handoff-base`` and ``make handoff-eco``
make one set alone. Each set is remade only when its own database, constraints
or scripts change. Note that each stage's stamp holds its command line, thread
count included, so make the target with the ``THREADS`` value that built the
database, or make will rebuild the flow from synthesis first.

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
   * - ``rsse_ss_100C_1v60.lib``, ``rsse_tt_025C_1v80.lib``,
       ``rsse_ff_n40C_1v95.lib``
     - timing models at the slow, typical and fast corners, functional mode
   * - ``rsse_ss_100C_1v60.spef``, ``rsse_tt_025C_1v80.spef``,
       ``rsse_ff_n40C_1v95.spef``
     - parasitics extracted with the sky130A maximum, nominal and minimum
       rules
   * - ``rsse_func.sdc``, ``rsse_shift.sdc``
     - constraints of each mode as plain SDC

Each timing model is written in a session that has only its own corner
loaded, with the parasitics of its SPEF. With several corners loaded, the fast
model would take the slow clock-to-output delays and hide hold misses at the
top. The models are written from the functional constraints without their
``set_driving_cell`` line, because a driver on the clock ports would be counted
into every arc, and the top adds its own drivers. The SDC files keep that line
for the block's own timing.

The project's constraints count each port budget from the mean clock arrival
at the block's registers, which sign-off's helper measures on the layout. The
hand-off SDC files carry the result instead of the helper, so a timer reads
them alone. They propagate both clocks, and every ``set_input_delay`` and
``set_output_delay`` names as ``-reference_pin`` the clock pin of the register
whose arrival lies nearest the mean at all three corners. Timed from the
netlist and a SPEF, each budget then counts from that register's arrival at
the corner in use. The timing models already contain the block's clock tree,
so time a top that uses them with propagated clocks. With ideal clocks the
timer takes the tree's delay off the arcs.

The target reads each set back every time it is made, and fails on a missing
or short view, on an error, and on any warning of a reader, among them a name
in the SDC that matches nothing. It reads the block twice:

- as a macro, from the abstract and the three timing models under a top that
  holds one instance of the block. It reports setup and hold at ``sym_valid``
  and ``hsel`` and the clock-to-output delay of ``llr_valid`` and
  ``hreadyout`` at each corner, and the clock-to-output delay must fall from
  ss to tt to ff.
- from its netlist, SPEF and SDC with the cells' and the memories' Liberty,
  one corner a session for each mode. It reports the clock latency at the
  registers and the worst path of ``sym_*``, of ``llr_*``, and of the AHB
  inputs and outputs.

Each netlist session is run a second time with the project's constraints as
sign-off reads them. The two readings must give the same clock latency and the
same constraints apart from the reference registers, and every reported slack
must agree within 5 ps. Sign-off picks its reference register at each corner
alone, so a small difference remains. The logs and results are in each set's
``work/readback/``.

The SRAM macros have a typical-only timing view, so every figure that rests
on their timing is an estimate until slow and fast views of the macros exist.
