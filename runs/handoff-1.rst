Hand-off port slack
===================

Run ``handoff-1`` is ``make handoff THREADS=4`` at commit ``a6934df`` on a
copy of the build whose four DEFs are those of ``release-2.0``. The databases
were not made again: ``make -o`` kept their ``final.odb``, ``final.def``,
``final.gds`` and ``final.v``, whose stamps hold ``THREADS=8``. Sign-off's
figures come from the runs of ``signoff-four-1`` in ``build/rsse/signoff*``,
made on the same DEFs. The flight ECO's run failed its routing check there,
but its timing checks ran and passed. The target took 4 minutes for the four
sets with their views already made, and about 2 minutes a set where they are
made afresh.

Cause
-----

The read-back of the hand-off views gave the AHB input setup at ss 126 to 150
ps below ``make port-slack``, and 119 to 145 ps below sign-off. The worst path
is the same in all three readings (``haddr[9]`` to
``u_regbank.hrdata[13]``), and so are the reference arrival, the capture clock
and the setup time to within 7 ps. The data path differs. From the input
delay to the D pin it took 5.990 ns in the read-back and 5.859 ns in sign-off,
every cell a few picoseconds slower::

   read-back   0.722   17.168 ^ u_regbank._0716_/Y (sky130_fd_sc_hd__a2111oi_0)
               18.221   data arrival time
                2.442   slack (MET)
   sign-off    0.713   17.068 ^ u_regbank._0716_/Y (sky130_fd_sc_hd__a2111oi_0)
               18.083   data arrival time
                2.583   slack (MET)

The hand-off netlist timed with sign-off's SPEF gave sign-off's 2.583 ns, and
sign-off's layout timed with the hand-off SPEF gave the read-back's 2.442 ns,
so the SPEF alone made the difference, and neither the hand-off SDC nor the
timer did. The hand-off SPEF came from the router's own extractor, while
sign-off extracts the routed DEF with OpenROAD's extractor and the kit's cut
resistances. On the base the two gave this much wire capacitance:

.. list-table::
   :header-rows: 1

   * - Corner
     - Hand-off SPEF before (pF)
     - Sign-off SPEF (pF)
     - More
   * - ss
     - 534.2
     - 496.1
     - 7.7%
   * - tt
     - 473.6
     - 451.5
     - 4.9%
   * - ff
     - 415.8
     - 399.2
     - 4.1%

The median net had 20% more capacitance and 4% less resistance, the cuts
having none in the technology LEF. Taking the metal fill out of the router's
extraction removed 7 pF of the 38 pF at ss, and giving the cuts the kit's
resistance raised its total resistance by 1.5% and left the capacitance as it
was. The rest is the extractor's own model. The read-back was therefore pessimistic on the AHB input setup and the
timing models, written from the same SPEF, were pessimistic too. Sign-off was
right by definition, and ``make port-slack``, on sign-off's parasitics, was
within 19 ps of it.

Fix
---

Each hand-off SPEF is now extracted in a session of its own by OpenROAD's
extractor on the routed DEF, with the cut resistances of sky130A's Magic
technology file (mcon 9.3, via 4.5, via2 3.41, via3 3.41 and via4 0.38 ohms)
and the corner's rules. The three files of the base equal sign-off's byte for
byte, but for the date line. The timing models and the hand-off SDC's
reference registers follow from the new SPEF. The abstract's net count now
holds only the nets with wires, which are those that the extractor writes
(46,212 on the base).

``scripts/port_slack.tcl`` now reads the parasitics before the constraints and
again after them, and sorts the paths of both clock groups by slack. Its
reference registers had been chosen with no parasitics read, which moved its
figures by up to 19 ps, and it had missed the +0.314 ns scan input hold of
``scan_in[0]`` on ``hclk``. Its figures at ss now equal sign-off's on all four
databases.

``make handoff`` now compares every interface with the database's sign-off
run. The tolerance is derived in the integration notes (section Hand-off
views).

Before and after
----------------

AHB input setup in the functional mode, worst slack in ns, and the read-back's
difference from sign-off in ps:

.. list-table::
   :header-rows: 1

   * - Database, corner
     - Sign-off
     - Read-back before
     - Difference
     - Read-back after
     - Difference
   * - Base, ss
     - +2.583
     - +2.439
     - -144
     - +2.583
     - -0.6
   * - Base, tt
     - +5.961
     - +5.903
     - -58
     - +5.964
     - +2.6
   * - Base, ff
     - +7.327
     - +7.302
     - -24
     - +7.330
     - +3.4
   * - Flight, ss
     - +2.583
     - +2.438
     - -145
     - +2.582
     - -0.7
   * - Flight, tt
     - +5.961
     - +5.903
     - -58
     - +5.964
     - +2.7
   * - Flight, ff
     - +7.326
     - +7.302
     - -24
     - +7.330
     - +3.3
   * - Revision 2, commercial, ss
     - +1.601
     - +1.480
     - -122
     - +1.602
     - +0.3
   * - Revision 2, commercial, tt
     - +5.483
     - +5.437
     - -45
     - +5.486
     - +2.6
   * - Revision 2, commercial, ff
     - +7.122
     - +7.099
     - -24
     - +7.126
     - +3.4
   * - Revision 2, flight, ss
     - +1.602
     - +1.483
     - -119
     - +1.602
     - +0.3
   * - Revision 2, flight, tt
     - +5.484
     - +5.440
     - -45
     - +5.487
     - +2.6
   * - Revision 2, flight, ff
     - +7.123
     - +7.100
     - -23
     - +7.126
     - +3.3

Before the fix the other interfaces read back within 30 ps of sign-off either
way, the ``llr_*`` setup 30 ps optimistic at tt among them. The read-back had
no scan interfaces then. One reading of the base's ss timing model by hand
(OpenROAD, the model under a one-instance top with the SDC's clocks,
uncertainty, 5% derates and driving cells on every input, propagated clocks,
and the AHB input budgets counted from the hand-off SDC's reference arrival of
2.2244 ns late and 2.0126 ns early) gave the AHB input setup and hold as
+2.450 and +0.405 ns with the model from before the fix and +2.585 and +0.401
ns after it, against sign-off's +2.583 and +0.403 ns. The same top without
the derates read +2.596 and +0.413 ns, its own clock driver 9 to 11 ps faster
than in the block's timing.

Figures
-------

Functional mode, for each interface and corner: sign-off's worst slack and
the hand-off SDC's reading in ns, and their difference in ps, as the check
printed them. The shift mode gave the same holds and differences, and setups
larger by the longer period. Every set passed every check.

Base

::

   interface  check  ss                         tt                         ff                        
   sym_* in   setup  +5.1704 +5.1697  -0.7      +6.4046 +6.4041  -0.5      +6.8642 +6.8648  +0.6     
   sym_* in   hold   +0.3169 +0.3176  +0.6      +0.1572 +0.1577  +0.5      +0.0948 +0.0942  -0.5     
   llr_* out  setup  +5.1968 +5.1975  +0.7      +5.9975 +5.9980  +0.5      +6.3395 +6.3389  -0.6     
   llr_* out  hold   +0.9604 +0.9598  -0.6      +0.4882 +0.4877  -0.5      +0.3055 +0.3060  +0.5     
   AHB in     setup  +2.5831 +2.5825  -0.6      +5.9611 +5.9637  +2.6      +7.3265 +7.3299  +3.4     
   AHB in     hold   +0.4029 +0.4034  +0.5      +0.1661 +0.1638  -2.3      +0.0842 +0.0811  -3.1     
   AHB out    setup  +7.8993 +7.8999  +0.6      +8.5880 +8.5855  -2.6      +8.8691 +8.8657  -3.4     
   AHB out    hold   +0.9514 +0.9509  -0.5      +0.4672 +0.4695  +2.3      +0.2909 +0.2939  +3.1     
   scan in    setup  +0.9311 +0.9303  -0.7      +1.8901 +1.8896  -0.5      +2.2696 +2.2701  +0.6     
   scan in    hold   +0.3142 +0.3147  +0.5      +0.1328 +0.1305  -2.3      +0.0697 +0.0666  -3.1     
   scan out   setup  +0.7092 +0.7099  +0.7      +1.7049 +1.7054  +0.5      +2.1380 +2.1374  -0.6     
   scan out   hold   +1.0578 +1.0571  -0.6      +0.5105 +0.5100  -0.5      +0.3219 +0.3224  +0.5     

Flight

::

   interface  check  ss                         tt                         ff                        
   sym_* in   setup  +5.1699 +5.1708  +0.9      +6.4046 +6.4053  +0.7      +6.8642 +6.8645  +0.3     
   sym_* in   hold   +0.2959 +0.2951  -0.8      +0.1364 +0.1358  -0.6      +0.0744 +0.0741  -0.3     
   llr_* out  setup  +5.1985 +5.1976  -0.9      +5.9990 +5.9983  -0.7      +6.3406 +6.3403  -0.3     
   llr_* out  hold   +0.9386 +0.9395  +0.8      +0.4667 +0.4673  +0.6      +0.2844 +0.2846  +0.3     
   AHB in     setup  +2.5826 +2.5819  -0.7      +5.9609 +5.9636  +2.6      +7.3263 +7.3296  +3.3     
   AHB in     hold   +0.3830 +0.3836  +0.6      +0.1463 +0.1439  -2.4      +0.0642 +0.0612  -3.0     
   AHB out    setup  +7.8995 +7.9002  +0.7      +8.5882 +8.5856  -2.6      +8.8691 +8.8658  -3.3     
   AHB out    hold   +0.9313 +0.9306  -0.6      +0.4470 +0.4494  +2.4      +0.2709 +0.2739  +3.0     
   scan in    setup  +0.9306 +0.9315  +0.9      +1.8902 +1.8908  +0.7      +2.2695 +2.2698  +0.3     
   scan in    hold   +0.2942 +0.2949  +0.6      +0.1129 +0.1105  -2.4      +0.0496 +0.0466  -3.0     
   scan out   setup  +0.7090 +0.7080  -0.9      +1.7052 +1.7045  -0.7      +2.1379 +2.1376  -0.3     
   scan out   hold   +1.0378 +1.0386  +0.8      +0.4908 +0.4914  +0.6      +0.3023 +0.3025  +0.3     

Revision 2, commercial

::

   interface  check  ss                         tt                         ff                        
   sym_* in   setup  +5.1652 +5.1659  +0.7      +6.4017 +6.4016  -0.1      +6.8626 +6.8618  -0.8     
   sym_* in   hold   +0.3219 +0.3212  -0.6      +0.1599 +0.1600  +0.1      +0.0963 +0.0970  +0.7     
   llr_* out  setup  +5.1810 +5.1803  -0.7      +5.9885 +5.9886  +0.1      +6.3344 +6.3352  +0.8     
   llr_* out  hold   +0.9705 +0.9711  +0.6      +0.4939 +0.4938  -0.1      +0.3086 +0.3079  -0.7     
   AHB in     setup  +1.6015 +1.6018  +0.4      +5.4829 +5.4855  +2.6      +7.1224 +7.1258  +3.4     
   AHB in     hold   +0.4018 +0.4015  -0.3      +0.1648 +0.1624  -2.3      +0.0835 +0.0805  -3.1     
   AHB out    setup  +7.8982 +7.8978  -0.4      +8.5868 +8.5843  -2.6      +8.8686 +8.8652  -3.4     
   AHB out    hold   +0.9524 +0.9528  +0.3      +0.4683 +0.4706  +2.3      +0.2914 +0.2945  +3.1     
   scan in    setup  +0.9256 +0.9263  +0.7      +1.8871 +1.8870  -0.1      +2.2679 +2.2671  -0.8     
   scan in    hold   +0.3147 +0.3144  -0.3      +0.1326 +0.1303  -2.3      +0.0696 +0.0665  -3.1     
   scan out   setup  +0.6980 +0.6973  -0.7      +1.6986 +1.6988  +0.1      +2.1345 +2.1353  +0.8     
   scan out   hold   +1.0565 +1.0571  +0.6      +0.5096 +0.5095  -0.1      +0.3214 +0.3207  -0.7     

Revision 2, flight

::

   interface  check  ss                         tt                         ff                        
   sym_* in   setup  +5.1665 +5.1654  -1.1      +6.4027 +6.4015  -1.2      +6.8633 +6.8617  -1.5     
   sym_* in   hold   +0.2989 +0.2999  +1.0      +0.1381 +0.1392  +1.1      +0.0753 +0.0767  +1.4     
   llr_* out  setup  +5.1921 +5.1932  +1.1      +5.9954 +5.9966  +1.2      +6.3388 +6.3403  +1.5     
   llr_* out  hold   +0.9432 +0.9422  -1.0      +0.4694 +0.4683  -1.1      +0.2858 +0.2844  -1.4     
   AHB in     setup  +1.6019 +1.6022  +0.3      +5.4845 +5.4871  +2.6      +7.1229 +7.1262  +3.3     
   AHB in     hold   +0.3821 +0.3818  -0.2      +0.1450 +0.1426  -2.4      +0.0635 +0.0605  -3.0     
   AHB out    setup  +7.8982 +7.8980  -0.3      +8.5869 +8.5843  -2.6      +8.8685 +8.8652  -3.3     
   AHB out    hold   +0.9322 +0.9324  +0.2      +0.4481 +0.4505  +2.4      +0.2714 +0.2744  +3.0     
   scan in    setup  +0.9272 +0.9261  -1.1      +1.8883 +1.8871  -1.2      +2.2686 +2.2671  -1.5     
   scan in    hold   +0.2946 +0.2944  -0.2      +0.1127 +0.1103  -2.4      +0.0495 +0.0465  -3.0     
   scan out   setup  +0.7039 +0.7049  +1.1      +1.7022 +1.7034  +1.2      +2.1364 +2.1379  +1.5     
   scan out   hold   +1.0373 +1.0364  -1.0      +0.4904 +0.4893  -1.1      +0.3021 +0.3008  -1.4     

Each difference equals the separation of the two reference registers at its
corner, 0.7 ps at ss, 2.6 ps at tt and 3.4 ps at ff on the base, for
tolerances of 1.7, 3.6 and 4.4 ps. The reading with the project's constraints
lay within 0.3 ps of sign-off's in every set.

The check seen failing
----------------------

The check ran on edited copies, each once, with these results:

- The base's views with the AHB input ``-max`` budget of ``rsse_func.sdc``
  raised from 10.0 to 10.01 ns, by ``make check-handoff-base
  HANDOFF=build/rsse/checks/handoff_bad`` at a time when that target always
  compared with the base's sign-off run (``CHECK_SIGNOFF`` now asks for it)::

     FAIL  signoff_func_ss: 11 of 12 interface paths from the hand-off SDC within 0.0017 ns of sign-off's ahb_in max -0.0106
     FAIL  signoff_func_tt: 11 of 12 interface paths from the hand-off SDC within 0.0036 ns of sign-off's ahb_in max -0.0074
     FAIL  signoff_func_ff: 11 of 12 interface paths from the hand-off SDC within 0.0044 ns of sign-off's ahb_in max -0.0066

  The older comparison with the project's constraints failed there too.
- A copy of the base's sign-off timer facts with one slack of ``haddr[9]``
  made unreadable at ss, and every AHB input setup line removed at tt::

     FAIL  signoff_func_ss: sign-off's timer facts: unreadable line in ... slack  max  setup  0  2.5831x  u_regbank.hrdata[13]$_DFF_PP0_/D  haddr[9]
     FAIL  signoff_func_tt: 11 of 12 interface paths from the hand-off SDC within 0.0036 ns of sign-off's ahb_in max missing

- A sign-off folder that does not exist: the report and all six facts files
  failed, 13 checks in all.
- The flight ECO's sign-off run named for the base, whose report also lists
  the base's DEF for its frozen check::

     FAIL  signoff: build/rsse/signoff_eco/report.json is of rsse (rsse_eco) and of build/rsse/final.def as it stands (272c61abdb41)

  Its hold figures also lay 20 ps from the base's readings, the flight
  stepping's larger hold uncertainty.

What was not run
----------------

- The timing models are compared with sign-off only by the one reading above.
  The read-back of the macro checks its arcs and their order, not its slack.
- ``hresetn`` is left out of the AHB inputs, since its paths end in recovery
  and removal checks.
- No sign-off was run. ``make signoff`` and sign-off's faults check, whose
  ``handoff_missing_view`` fault runs ``make check-handoff-base``, were not run
  with these changes.
- The databases were not made again, and the views were made with
  ``THREADS=4``, so a build at ``THREADS=8`` makes them again.
