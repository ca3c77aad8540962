route_05: a halo round the SRAMs
================================

The kit's DRC deck, run by the sign-off command on ``route_03``
(``signoff_01``), found 23 markers at macro edges. Read against that run's
checked GDS (``build/signoff_full/drc``), they come from three sets of shapes:

- NW.b1, 18 markers on the east edge of ``u_ram_q``. The platform's
  ``cut_rows``, given no halo, kept rows about 2 um off a macro, and on the
  site grid the rows east of ``u_ram_q`` started 2.02 um off its edge, at
  x 1467.84. Logic and fill cells there (``sg13g2_a21o_1``,
  ``sg13g2_fill_2``, ...) draw NWell 0.24 um past their west edge, to
  x 1467.60, and the SRAM's NWell runs up to its edge at x 1465.82: 1.78 um
  of PWell where 1.8 um is the rule.
- NW.b1, one marker 785 um long under ``u_rpt`` (y 359.49 to 361.04). The
  last row below it ends 2.16 um under the SRAM. Its cells draw NWell 0.39 um
  over their VDD edge, and the SRAM draws NWell 0.225 um below its own: 1.545 um.
- M1.e, 4 markers along the south edge of ``u_hist2``. No cell stands there.
  A routed Metal1 wire on the track at y 805.14 (805.06 to 805.22, x 1119.3
  to 1613.4) ran 0.20 um below the wide Metal1 of the SRAM's edge flops,
  which starts at its edge (y 805.42); M1.e asks 0.22 um beside a line wider
  than 0.3 um over a run of more than 1 um. The router spaces wires from the
  macro's Metal1 obstruction by the 0.18 um minimum. Of the sixteen long
  edges of the SRAMs only this one has a Metal1 track between 0.18 and
  0.22 um off.

This run is ``route_04`` with ``flow/tapcell.tcl``, which cuts the rows 2.5 um
round every macro on all sides (``MACRO_ROWS_HALO_X`` and
``MACRO_ROWS_HALO_Y``, against 2.415 um that the NWell needs), and a Metal1
obstruction over each macro grown by 0.5 um in ``flow/floorplan.tcl``
(``MACRO_METAL1_HALO``), so that wires keep 0.68 um off, more than M1.f's
0.6 um (``flow/README.rst``, *Floorplan*). The macros keep their places and
orientations (``make check-floorplan``: 648 checks passed). ``make gds`` ran from the floorplan on (synthesis was up to
date) in 3.5 minutes on 8 threads. It is the layout in ``build/flow/final.*``
and ``build/views``, with ``NUM_WINDOWS`` = 6 and a core of 1884.00 x
1345.68 um.

.. code-block:: text

   [INFO ODB-0303] The initial 356 rows (1389125 sites) were cut with 8 shapes for a total of 393 rows (987253 sites).
   Global route: overflow 0 tracks, 458 tracks over the derated capacity on 312 edges
   Global route: worst setup slack +0.580 ns
   Router DRC: 0 report lines in build/flow/reports/ihp-sg13g2/gallego_ssw/base/5_route_drc.rpt
   PASS  drc          3 of 3 items passed, 1153 s

The halo takes 4,461 sites (8,094 um\ :sup:`2`) out of the rows of
``route_04``. The router started with 24,326 violations and had none after
its second iteration. It cured the antenna violations of 198 nets with 205
jumpers and 6 diodes and then of 4 nets with 4 jumpers, after 3 diodes at
global routing. On extracted wires
the repair read a hold slack of 0.051 ns and added 24 and then 6 hold
buffers. ``signoff run signoff/gallego_ssw.toml --only drc --out
build/signoff_drc -j 8`` then passed on ``build/flow/final.gds``, with no
marker in any of its three reports.

Results
-------

Timing on extracted wires of the final database, each mode and corner in a
session of its own (``build/flow/final_timing_*.txt``). No slew, capacitance
or fanout limit is broken in any of the four.

.. list-table::
   :header-rows: 1

   * - Figure
     - route_04
     - route_05
   * - sign-off ``drc`` markers
     - 23 (on ``route_03``, same floorplan)
     - 0
   * - func setup WNS / TNS slow (ns)
     - +0.834 / 0.000
     - +0.764 / 0.000
   * - func setup WNS fast (ns)
     - +2.976
     - +2.772
   * - func hold WNS / TNS slow (ns)
     - +0.224 / 0.000
     - +0.216 / 0.000
   * - func hold WNS fast (ns)
     - +0.101
     - +0.102
   * - shift setup WNS slow / fast (ns)
     - +1.485 / +5.066
     - +1.159 / +4.931
   * - shift hold WNS slow / fast (ns)
     - +0.224 / +0.101
     - +0.216 / +0.102
   * - insertion slow: clk_core, clk_smp, clk_ring (ns)
     - 1.475, 0.859, 0.790
     - 1.261, 0.950, 0.839
   * - skew slow: clk_core, clk_smp, clk_ring (ns)
     - 0.230, 0.056, 0.036
     - 0.187, 0.072, 0.037
   * - reset spread slow: smp, core, ring (ns)
     - 0.189, 0.400, 0.468
     - 0.147, 0.415, 0.317
   * - standard cells without fill
     - 49,547 (792,452 um\ :sup:`2`)
     - 49,462 (792,798 um\ :sup:`2`)
   * - cells and macros (um\ :sup:`2`), utilization of the core
     - 1,500,376, 59.18%
     - 1,500,723, 59.19%
   * - sites in the rows
     - 991,714
     - 987,253
   * - hold buffers (clock tree, global route, routed)
     - 574, 102, 14
     - 568, 116, 30
   * - global route: tracks over the derated capacity
     - 186 on 149 edges
     - 458 on 312 edges
   * - overflow, router DRC
     - 0, 0
     - 0, 0

The worst setup endpoint at the slow corner is now
``u_postime.rpt_data[59]`` on ``clk_core``. ``make targets`` passed at both
corners. At the fast corner insertion is 0.570, 0.413 and 0.355 ns, skew
0.083, 0.029 and 0.014 ns and the reset spread 0.075, 0.189 and 0.182 ns.
The timing views of ``make views`` give the same hold (+0.216 and +0.102 ns).
The tightest area of global routing is now at (1022.4, 777.6) to (1051.2,
806.4) um, west of the lower left corner of ``u_hist2``, at 96% of what
detailed routing can fill.

.. image:: route_05.png

The picture shows the signal routing on Metal1 to Metal5, without fill cells
or supply nets. It was drawn from ``build/flow/final.def`` by
``make image-routed``. The floorplan picture of the README, ``doc/layout.png``,
is generated from the same DEF by ``flow/readme_picture.py`` (``make
image-readme``).

Not checked
-----------

Of the sign-off command's checks only ``drc`` was run on this layout, with
the SRAMs as the kit's black boxes, without the kit's extra rules and without
density. ``route_04`` itself was not run through the deck. The rest of the
sign-off, ``make test-check-ports``, ``make test-targets``, ``make
scan-shift``, the four-state runs on the final netlist and the comparison of
the placed netlist with the RTL were not run.
