Sizing run
==========

The whole block was synthesized at the slow corner (ss_100C_1v60) with every
register kept under its RTL name, at commit ``4bbe865``, for four values of
``TAIL_LEN``. Only the lanes depend on it: each tail tap adds a term to the
deep carry-save tree and a history entry to every lane.

.. list-table::
   :header-rows: 1

   * - ``TAIL_LEN``
     - Cells
     - Registers
     - Area with macros (um2)
     - Worst slack before repair (ns)
   * - 10
     - 37,178
     - 4,512
     - 1,489,057
     - -3.48
   * - 12
     - 38,048
     - 4,672
     - 1,498,297
     - -3.37
   * - 14
     - 38,798
     - 4,832
     - 1,509,925
     - -3.09
   * - 16
     - 40,283
     - 4,992
     - 1,524,709
     - -2.99

``TAIL_LEN`` = 10 comes nearest the planned 37,000 cells and was chosen. The
macros account for 1,144,275 um2 of each area figure, so the logic is about
345,000 um2 at 10.

The worst slack here is synthesis's own figure with ideal clocks and wires
estimated by fan-out alone, before any buffering. The worst path at 16 was a
single gate in the branch hypothesis unit driving 64 loads (13 ns of its
16 ns), which placement repair buffers. The figure that counts is placed
timing at the slow corner.

The test cases were regenerated for ``TAIL_LEN`` = 10, and the model's checks
passed on them (21 passed).
