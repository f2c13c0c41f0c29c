Reading of the 2.1 base at 85 MHz
=================================

Before any change for the 85 MHz grade, the routed release 2.1 base (commit
``02cc6b6``, database of run ``release-2.1b``) was timed at ss with the
grade's functional constraints (``constraints/func_f85.sdc``, clk 11.764 ns)
and the parasitics that sign-off extracts (the base's hand-off SPEF at ss).
``scripts/slack_split.tcl`` wrote the worst path to each of 4,979 endpoints and
``scripts/slack_split.py`` sorted them (run ``grade-reading``)::

   SPLIT_DEF=.../final.def SPLIT_SPEF=.../rsse_ss_100C_1v60.spef \
   SPLIT_SDC=constraints/func_f85.sdc SPLIT_OUT=split21.json openroad -exit scripts/slack_split.tcl
   python3 scripts/slack_split.py split21.json

Register-to-register paths
--------------------------

The trellis misses the grade by 0.67 ns on its own, so the scan ports are not
the only limit. Cell delay is nearly the whole path: the wire column is the
RC delay of the nets alone, and the load of the wires is inside the cell
delay. The OCV column estimates the derates' charge on the launch and capture
clock paths less the pessimism removal, from the total arrivals, so it is
rough (negative where the launch latency behind a clock gate is not
reported).

.. list-table::
   :header-rows: 1

   * - Loop
     - Worst slack (ns)
     - Endpoints below 0
     - Cell (ns)
     - Wire (ns)
     - Worst path
   * - Path metric
     - -0.670
     - 30
     - 10.462
     - 0.011
     - ``g_lane[0].u_acs.path_metric[0]`` to ``path_metric[13]``
   * - Tail
     - -0.664
     - 24
     - 10.171
     - 0.044
     - ``g_lane[2].u_survivor.stepping`` to ``lookahead[13]``
   * - Branch hypothesis (precompute)
     - -0.448
     - 41
     - 10.081
     - 0.106
     - ``u_trellis.near_group[110]`` to ``u_branch_hypothesis.g_group[2].group_value[263]``
   * - Branch metric
     - -0.439
     - 89
     - 10.049
     - 0.132
     - ``g_lane[0].u_survivor.lookahead[0]`` to ``g_lane[2].u_survivor.metric[35]``
   * - Window-end order
     - -0.192
     - 4
     - 9.658
     - 0.087
     - ``g_lane[1].u_acs.path_metric[0]`` to ``u_trellis.end_seed[1]``
   * - SOVA
     - +0.189
     - 0
     - 9.651
     - 0.063
     - ``u_sova0.state[0]`` to ``u_sova0.llr[2]``
   * - Memory read capture (typical-only memory view)
     - +3.000
     - 0
     - 1.460
     - 0.050
     - ``u_dbank2.u_sram/dout0[20]`` to ``u_traceback.captured[84]``

The worst path metric path is the modulo add and compare built as a ripple of
13 full-adder cells (``CIN`` to ``COUT`` about 0.8 ns each at ss), which
synthesis chose because the 75 MHz clock left room for it. Synthesis builds
its adders after the clock it is given, so the first attempt synthesizes
the base for the grade's period before any floorplan or RTL work.

Port paths
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Worst slack (ns)
     - Cell (ns)
     - Wire (ns)
     - Worst path
   * - ``scan_in``
     - -0.816
     - 0.740
     - 0.710
     - ``scan_in[3]`` to ``u_trellis.near_group[38]`` (SCD), 650 um south of its pin
   * - ``scan_out``
     - -0.686
     - 1.293
     - 0.076
     - ``g_lane[1].u_acs.decision[1]`` to ``scan_out[2]``, from a gated lane flop
   * - ``sym_valid``
     - +3.301
     -
     -
     - to ``u_input.in_frame``
   * - ``llr_data``
     - +3.821
     -
     -
     - from ``u_reorder.llr_data[0]``
   * - AHB (``haddr``)
     - +3.840
     -
     -
     - to ``u_regbank.hrdata[7]``

The scan ports keep their 10 ns budget in the functional mode, which leaves
1.364 ns for the way between pin and flop at 11.764 ns. At 2.1 the chains
began and ended at the west end of their placed band, up to 650 um from the
pins on the north edge, and on gated lane flops whose clock arrives later than
the mean that the budgets count from. Each ``clk`` chain now starts and ends
at the ungated flops nearest its own pins (``flow/scan_stitch.tcl``).

The bounded paths (crossings, ``rst_n``) keep 9.591 ns or more at the grade,
and recovery 3.839 ns.

What was not read
-----------------

The clock insertion of the 2.1 base (3.885 to 4.177 ns at ss) is far above the
grade's bound of 2.941 ns, as it was above the 75 MHz bound. Hold does not
depend on the period and was not read here.
