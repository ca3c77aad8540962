route_11: release 3.0, one die for both grades
===============================================

Release 3.0 is one die, laid out by the tree's 150 MHz flow (``make gds
GRADE=150``) in release 1.1's outline and pins, and signed off from the same
DEF and GDS at both grades. This record gives the flow's run on the RTL of
release 3.0 at commit ``1f3945b`` (8 threads), built again from synthesis in
a clean clone of that commit with the same DEF, byte for byte (SHA-256
``0f2fc76c...``). The flow of release 2.1's tree was run first on release
2.1's RTL, to find what the new flow changes; that baseline is given where it
decided something.

.. image:: route_11.png
   :alt: the routed die of release 3.0

The routed die, drawn by ``flow/readme_picture.py`` from ``final.def``: the
eight SRAMs by instance name, the cells coloured by unit, the 33 spare sets
in black and enlarged.

What the flow changes
---------------------

- The 410 SRAM read registers are placed by ``flow/sram_capture.tcl`` in the
  rows beside their macro's pin edge, data input over the pin, after global
  placement and again before detailed placement, and stay fixed (see *SRAM
  reads*).
- The repair at global route keeps the nets that feed both an SRAM branch and
  other logic as they are (``flow/pre_grt.tcl``), as the repairs after the
  tree and on the routed design already did. The first build of release
  3.0's RTL without it left one hold delay cell, ``hold16905``, in front of
  ``A_DIN[60]`` of three history tables that also drove ``rebuffer8546`` and
  a scan input, which ``make sram-branches`` refused:

  .. code-block:: text

     SRAM branches: FAIL \u_tables.u_hist1.u_macro/A_DIN[60]: delay cell hold16905 (sg13g2_dlygate4sd3_1) also drives \u_postime.hist_wdata[51]$_DFFE_PP0P_/SCD (sg13g2_sdfrbpq_1)
     SRAM branches: FAIL 8 loads behind a delay cell that an SRAM input needs

  With the nets kept, 413 delay cells stand in front of SRAM inputs, each on
  its branch alone.
- ``DIE_GRADE`` (150) names the grade whose flow lays out the die. At
  ``GRADE=133`` every layout stage is handed to a make call at ``GRADE=150``,
  and the own checks and views of the 133 MHz grade read the die with the
  133 MHz constraints and case set (``flow/README.rst``, *One die for both
  grades*). Both sign-off configurations read the die and hold its ports, pin
  shapes, pin order and outline to release 2.0's DEF (``[frozen]``).
- The class tables give the loop filter's last stage (``u_loop.freq_word``
  and ``integrator``) and the position chain (``u_postime.first_phase``,
  ``difference``, ``difference_sum`` and the ``reference_*`` registers)
  classes of their own.

Stages
------

Placement is timed with ideal clocks on estimated wires, the tree and global
route stages with the built trees on estimated wires, the final stage on
extracted wires; each corner in a session of its own (``make gds``). The
whole flow took 1 min 57 s from synthesis to GDS.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup func slow / fast (ns)
     - Setup shift slow / fast (ns)
     - Hold slow / fast (ns)
     - Other
   * - placed
     - +0.472 / not timed
     - not timed
     - no hold repair yet
     - ideal clocks
   * - tree
     - +0.302 / +1.994
     - +2.004 / +2.769
     - +0.151 / +0.100
     -
   * - global route
     - +0.344 (slow)
     - not timed
     - not timed
     - overflow 0
   * - routed
     - +0.213 / +2.092
     - +1.907 / +2.802
     - +0.251 / +0.070
     - 0 router violations, 0 antenna violations

The flow's fast-corner hold of +0.070 ns is read with all the routed
repair's margins; sign-off reads the same die at +0.1 ns or more (run record
*Release 3.0*).

Endpoints by class
------------------

``make stage-classes GRADE=150 STAGE=place|cts|grt|final``, worst slack of
setup, recovery and bounds in ``func`` at the slow corner (ns). No endpoint
fails in any mode or corner at any stage. Release 2.1's columns are release
2.0's placement and tree (run record *Route 10*), which release 2.1 kept,
and release 2.1's routed layout timed by the same scripts (``make eco
GRADE=150``, its DEF equal to the released one); the two new classes did not
exist in release 2.0's tables. The sign-off column is read on the SPEF of the
150 MHz record run (``make stage-classes GRADE=150 STAGE=signoff``, run
record *Release 3.0*), where the largest SRAM read load is 6.65 fF.

.. list-table::
   :header-rows: 1

   * - Class
     - 2.1 placed / tree / routed
     - 3.0 placed
     - 3.0 tree
     - 3.0 global route
     - 3.0 routed
     - 3.0 sign-off SPEF
   * - position chain, ``u_postime``
     - none / none / +0.639
     - +0.790
     - +0.770
     - +0.494
     - +0.213
     - +0.294
   * - register to register, ``u_cordic``
     - +0.479 / +0.221 / +0.446
     - +0.592
     - +0.704
     - +0.344
     - +0.440
     - +0.510
   * - sample bus
     - +1.050 / +0.570 / +0.563
     - +1.017
     - +0.406
     - +0.406
     - +0.482
     - +0.502
   * - register to register, ``u_postime``
     - +0.622 / +0.340 / +0.502
     - +0.522
     - +0.782
     - +0.751
     - +0.489
     - +0.574
   * - SRAM read, burst buffer
     - +0.474 / +0.472 / +0.413
     - +0.472
     - +0.503
     - +0.503
     - +0.503
     - +0.501
   * - register to register, ``u_frontend``
     - +1.400 / +0.765 / +0.735
     - +1.563
     - +0.635
     - +0.603
     - +0.518
     - +0.604
   * - register to register, ``u_correlator``
     - +0.914 / +0.590 / +0.483
     - +1.063
     - +0.302
     - +0.657
     - +0.582
     - +0.636
   * - SRAM read, tables
     - +0.632 / +0.612 / +0.623
     - +0.713
     - +0.679
     - +0.679
     - +0.665
     - +0.658
   * - record port
     - +0.988 / +1.124 / +1.237
     - +1.595
     - +1.056
     - +1.056
     - +0.949
     - +1.024
   * - loop filter last stage, ``u_loop``
     - none / none / +0.622
     - +1.052
     - +1.092
     - +1.355
     - +1.059
     - +1.131
   * - register to register, ``u_loop``
     - +0.845 / +0.722 / +0.623
     - +1.345
     - +1.417
     - +1.316
     - +1.243
     - +1.296
   * - register to register, ``u_burst``
     - +2.205 / +2.172 / +1.130
     - +1.722
     - +1.780
     - +1.780
     - +1.291
     - +1.332
   * - crossing
     - +0.658 / +1.391 / +1.416
     - +1.263
     - +1.357
     - +1.357
     - +1.407
     - +1.402
   * - register to register, ``u_core_config``
     - +2.489 / +2.603 / +2.525
     - +1.654
     - +1.361
     - +1.361
     - +1.058
     - +1.092
   * - all endpoints
     - +0.474 / +0.221 / +0.412
     - +0.472
     - +0.302
     - +0.344
     - +0.213
     - +0.294

The worst routed paths:

.. code-block:: text

   +0.213 ns  u_cordic.z[16][1] to u_postime.reference_difference[18] (28 cells, the last a hold delay cell)
   +0.440 ns  u_cordic.y[11][27] to u_cordic.x[12][23] (27 cells)
   +0.582 ns  u_frontend.win_open_mark[2] to u_correlator.part_open_i[15] (24 cells)
   +1.059 ns  u_loop.candidate[6] to u_loop.integrator[4] (27 cells)

The position chain of F-4 is now the worst class: the phase difference and
the 19-bit sum from the CORDIC's last stage in one cycle, as the plan's
*Release 3.0* planned, with a hold delay cell at its end. It keeps
+0.213 ns; no stage was added, so every latency in cycles is release
2.1's. The loop filter's last stage, with the 34-bit sum, the clamp and the
integrator's hold, keeps +1.059 ns (release 2.1's last stage +0.622 ns), so
the carry-select sum costs it nothing here. ``u_core_config`` keeps
+1.058 ns, 1.5 ns less than in release 2.1, on the take's path from
``u_cordic.tag[14][0]`` to ``cfg_ki[0]`` (14 cells); the cause was not
traced further.

SRAM reads
----------

Every read data bit goes to its register with no cell between from the tree
stage on in both builds. The load of a bit is the capacitance of its net at
the slow corner, where the extraction is 12% over nominal. In release 2.1
(two ``u_hist3`` bits at 11.2 fF) and in the first build (``u_ram_i``
``B_DOUT[2]`` at 10.72 fF, ``u_hist3`` ``A_DOUT[31]`` at 10.85 fF), the
heavy bits were registers that the placer had left away from their pins: the
two of the first build stood 68 and 41 um off, where the others stood 5 to
23 um off. A register with one input from the macro pulls no harder to the
pin than its output does to its loads.

``flow/sram_capture.tcl`` now places every capture register itself after
global placement and again before detailed placement, in the rows next to
its macro's pin edge with its data input over the pin, and fixes it there.
Freed after the tree in a trial build, one register was pushed from 10 to
39 um off its pin by the legalizer (10.41 fF routed), so the registers stay
fixed to the end. Each keeps room for ``sdfrbpq_2``. Its log lines:

.. code-block:: text

   SRAM capture: u_burst.u_ram_i.u_macro, 30 registers at its top pins in 1 rows, data input at most 5.37 um from its pin
   SRAM capture: u_tables.u_rpt.u_macro, 64 registers at its bottom pins in 2 rows, data input at most 17.13 um from its pin
   SRAM capture: 410 registers placed and fixed, at most 17.13 um from their pins

Routed, by macro (func; setup and loads at the slow corner, hold at the fast
corner; ``make stage-classes GRADE=150 STAGE=final``):

.. list-table::
   :header-rows: 1

   * - Macro
     - Largest load, fF: release 2.1 / 3.0
     - Setup (ns)
     - Hold (ns)
     - Clock pin slew, slow (ns)
   * - ``u_burst.u_ram_i``
     - 6.3 / 3.7
     - +0.528
     - +1.807
     - 0.088
   * - ``u_burst.u_ram_q``
     - 5.9 / 3.7
     - +0.503
     - +1.811
     - 0.048
   * - ``u_tables.u_applied``
     - 7.4 / 5.1
     - +0.743
     - +1.725
     - 0.050
   * - ``u_tables.u_hist0``
     - 8.5 / 5.4
     - +0.714
     - +1.761
     - 0.049
   * - ``u_tables.u_hist1``
     - 8.6 / 6.6
     - +0.737
     - +1.750
     - 0.047
   * - ``u_tables.u_hist2``
     - 7.6 / 6.0
     - +0.665
     - +1.745
     - 0.049
   * - ``u_tables.u_hist3``
     - 11.2 / 5.9
     - +0.669
     - +1.744
     - 0.047
   * - ``u_tables.u_rpt``
     - 8.9 / 6.7
     - +0.729
     - +1.745
     - 0.047

No read data bit has a cell before its register. The captures are clocked
0.05 to 0.19 ns before their macro at the slow corner. The tables' check
fails on both earlier layouts and passes on this one:

.. code-block:: text

   release 2.1:  Grade tables: FAIL func slow u_tables.u_hist3.u_macro/A_DOUT[52]: load 11.18 fF over 10.0 fF, register u_postime.hist_data[244]$_DFF_P_
   baseline:     Grade tables: FAIL func slow u_burst.u_ram_i.u_macro/B_DOUT[2]: load 10.72 fF over 10.0 fF, register u_burst.word_i[2]$_DFF_P_
   release 3.0:  Grade tables: every SRAM read data bit goes to its register with no cell, largest load 6.54 fF (limit 10.0 fF)

``make test-sram-capture GRADE=150`` refuses a copy of the routed tables
with one ``u_hist3`` bit at 10.5 fF and another with a ``buf_1`` before a
``u_ram_i`` register.

Utilization
-----------

Release 3.0's synthesized cells take 650,582 um\ :sup:`2` against
634,303 um\ :sup:`2` of release 2.1's RTL: F-2 adds 125 flip-flops in
``u_regs`` (121 transfer copies and four synchronizer stages), F-3 35 and
F-4 64, with their logic. In release 1.1's outline, which the plan keeps,
the starting utilization is 53.58%, over the own checks' 53.10% (targets)
and 53.5% (check-floorplan). It stands in ``signoff/pending`` as a listed
miss. A synthesis with the register policy free, which drops registers that
are constant or equal from reset on (71 in ``u_cordic`` alone), gave
52.87%, but the sign-off check against the RTL pairs registers by name and
would have to leave those modules to random runs; higher synthesis effort
gave the same netlist, and a free period gave more area. The die routed with
no overflow and no router violation at this utilization.
