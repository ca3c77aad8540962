Route 13: release 4.0, the gated netlist in its fitted outline
===============================================================

Release 4.0's gated netlist was laid out by the 150 MHz flow in the core
fixed at its RTL freeze (1,847.04 x 1,319.22 um, run record *Gating 01*),
from synthesis to GDS in one ``make gds GRADE=150`` at 8 threads (107 s after
the floorplan). Overflow 0, router DRC 0, every port buffered, and every SRAM
read data bit taken by its register with no cell, 7.12 fF at most (limit
10 fF). The figures below are from the working tree at commit ``00b2142``,
whose layout the record run's clean checkout rebuilt.

.. image:: route_13.png
   :alt: routed layout of release 4.0

Two scripts failed on the first run and were fixed before the layout above:

- The scan swap stopped on the root gate: ``Scan:
  u_clocks.u_core_gate.u_cell has a test enable that is neither scan_en nor
  tied``. The floorplan's repair had put 11 buffers and inverters on
  ``scan_en``, which now drives 62 gates of the RTL. The swap now opens every
  gate on that tree to ``scan_en`` itself and removes the cells that then
  drive nothing.
- Detailed placement stopped on ``u_burst.word_q[0]`` overlapping
  ``u_burst.word_i[31]``. The SRAM capture placement kept each macro's
  registers off its own and off earlier fixed cells only, and the two burst
  buffers' rows now meet in their 10 um gap. Each placed capture register is
  now taken for the next macro.

Timing by class
---------------

Functional mode, slow corner, worst slack of each class in ns (``make
stage-classes``; placement with ideal clocks, the gate enables less a lead of
0.5 ns; the sign-off SPEF is the 150 MHz record run's, ``make stage-classes
STAGE=signoff`` in its clean checkout). Release 3.1's routed column was read from its routed database with
the same script; its earlier stages are those of run record *Route 12*.

.. list-table:: Setup
   :header-rows: 1

   * - Class
     - Placed
     - Trees
     - Global route
     - Routed
     - Sign-off SPEF
     - Release 3.1 routed
   * - clock gate enables, ``clk_core``
     - -0.871 (16 of 322)
     - +1.075
     - +1.075
     - +0.716
     - +0.791
     - +4.366 (7 gates)
   * - clock gate enables, ``clk_smp``
     - +1.204
     - +1.485
     - +1.418
     - +1.368
     - +1.439
     - none
   * - clock gate enables, ``clk_ring``
     - +16.924
     - +15.532
     - +15.142
     - +15.257
     - +15.286
     - +15.730 (25 gates)
   * - position chain
     - +0.436
     - +0.653
     - +0.663
     - +0.337
     - +0.417
     - +0.536
   * - loop filter last stage
     - +1.168
     - +1.209
     - +1.209
     - +1.123
     - +1.201
     - +1.040
   * - ``u_core_config``
     - +3.711
     - +4.191
     - +4.191
     - +4.155
     - +4.173
     - +2.495
   * - ``u_cordic``
     - +0.128
     - +0.391
     - +0.396
     - +0.441
     - +0.523
     - +0.641
   * - all
     - -0.664
     - +0.374
     - +0.274
     - +0.206
     - +0.277
     - +0.350

.. list-table:: Hold of the clock gate enables
   :header-rows: 1

   * - Domain
     - Placed slow / fast
     - Trees
     - Global route
     - Routed
   * - ``clk_core``
     - +0.322 / +0.103
     - +0.660 / +0.250
     - +0.659 / +0.250
     - +0.669 / +0.233
   * - ``clk_smp``
     - +0.402 / +0.137
     - +0.653 / +0.286
     - +0.656 / +0.286
     - +0.745 / +0.256
   * - ``clk_ring``
     - +0.432 / +0.145
     - +0.941 / +0.358
     - +0.952 / +0.361
     - +0.970 / +0.348

At placement 16 ``clk_core`` enables fail the 0.5 ns lead in the fitted core
(worst from ``u_loop.candidate[0]``); the trial placement in release 1.1's
outline had +0.364 ns. After the tree the real lead is smaller and the
repairs have run, and the class is +1.075 ns, so no group needed its
multiplexer back. ``u_core_config`` stays far above +1.5 ns and its take net
needs no planned tree (V31-4). The position chain lost 0.2 ns against release
3.1 but keeps +0.337 ns routed.

Clock tree
----------

Tree cells by kind (``scripts/clock_tree_table.tcl`` on the final database)
and insertion and skew at the slow corner on extracted wires (``make
targets``), against release 3.1 (run record *Gating 01*):

.. list-table::
   :header-rows: 1

   * - Clock
     - Buffers 3.1 / 4.0
     - Gates 3.1 / 4.0
     - Sinks per leaf, mean
     - Insertion (ns) 3.1 / 4.0
     - Skew (ns) 3.1 / 4.0
   * - ``clk_core``
     - 751 (409 ``buf_2``, 42 inverters) / 706 (566 ``buf_4``, 111
       ``buf_8``, 19 ``buf_16``, 10 ``buf_2``)
     - 7 / 322
     - 4.7 / 5.1
     - 1.595 / 2.276
     - 0.290 / 0.503
   * - ``clk_smp``
     - 374 / 535 (435 ``buf_4``, 83 ``buf_8``, 13 ``buf_16``, 4 ``buf_2``)
     - 0 / 31
     - 8.0 / 5.8
     - 1.092 / 1.379
     - 0.086 / 0.122
   * - ``clk_ring``
     - 171 / 216 (173 ``buf_4``, 39 ``buf_8``, 4 ``buf_16``)
     - 25 / 37
     - 7.3 / 5.0
     - 0.890 / 1.169
     - 0.100 / 0.098

The tree has no inverters, ``buf_1`` or delay cells now; 14 ``buf_2`` remain
from the repair of long clock wires. ``clk_core``'s insertion grew by a gate
and a buffer level as the plan expected, and its skew to 0.503 ns, inside the
0.6 ns limit: the deepest sinks are the CORDIC's last stage at 2.276 ns and
the earliest the tables' read-pending registers at 1.773 ns. The reset release
spread is 0.086 ns on ``clk_ring``, and every domain is inside its 1.0 ns
(``make targets``).

Standard-cell area
------------------

``scripts/area_units.py`` on the synthesized netlists and the routed DEFs
(fill, ties, taps, antenna diodes and spare cells apart), um2:

.. list-table::
   :header-rows: 1

   * - Unit
     - Routed 3.1
     - Routed 4.0
     - Change
   * - clock tree (gates of synthesis included)
     - 21,644
     - 34,708
     - +13,064
   * - ``u_correlator``
     - 220,426
     - 211,416
     - -9,010
   * - ``u_cordic``
     - 144,310
     - 122,525
     - -21,785
   * - ``u_postime``
     - 127,402
     - 116,729
     - -10,673
   * - ``u_frontend``
     - 109,677
     - 104,887
     - -4,790
   * - ``u_regs``
     - 61,252
     - 51,371
     - -9,881
   * - ``u_loop``
     - 25,804
     - 21,945
     - -3,859
   * - other units, reset tree and top
     - 86,486
     - 83,162
     - -3,324
   * - total
     - 797,001
     - 746,744
     - -50,257

The synthesized cells fell from 628,441 to 575,996 um2 (-52,445), and the
routed die keeps 96% of that. Hold delay cells grew from 8,591 to 11,598 um2,
mostly at the tables' and front end's inputs.
