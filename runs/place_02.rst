place_02: placed design with scan chains by location
====================================================

This run is ``place_01`` with the scan order fixed. It takes the RTL with
``NUM_WINDOWS`` = 8 through synthesis, the floorplan, the scan swap, the power
grid, global placement, scan stitching, resizing at the slow and fast corners
and detailed placement, and ends with a legal placement. Every check after
placement passed, and the slow corner meets setup with 0.872 ns to spare,
with scan flops, clock gates, 5% derates and 3% setup uncertainty in.

Synthesis
---------

Logic cells are all cells but buffers, ties and macros. Gates that synthesis
names without a path are counted in the unit of the nearest register or macro
that they feed.

.. list-table::
   :header-rows: 1

   * - Unit
     - Logic cells
     - Registers
     - Clock gates
     - Gates
   * - ``u_correlator``
     - 14,080
     - 1,639
     - 0
     - 12,441
   * - ``u_cordic``
     - 9,165
     - 1,215
     - 0
     - 7,950
   * - ``u_frontend``
     - 6,665
     - 711
     - 0
     - 5,954
   * - ``u_postime``
     - 5,143
     - 1,033
     - 0
     - 4,110
   * - ``u_regs``
     - 2,041
     - 525
     - 0
     - 1,516
   * - ``u_loop``
     - 1,223
     - 163
     - 0
     - 1,060
   * - ``u_ring``
     - 546
     - 200
     - 25
     - 321
   * - ``u_burst``
     - 465
     - 221
     - 0
     - 244
   * - ``u_smp_config``
     - 278
     - 83
     - 0
     - 195
   * - ``u_core_snapshot``
     - 198
     - 67
     - 0
     - 131
   * - ``u_smp_snapshot``
     - 195
     - 67
     - 0
     - 128
   * - ``u_core_config``
     - 135
     - 45
     - 0
     - 90
   * - ``u_tables``
     - 12
     - 0
     - 0
     - 12
   * - ``u_clocks``
     - 11
     - 10
     - 1
     - 0
   * - top level
     - 3
     - 0
     - 0
     - 3
   * - total
     - 40,160
     - 5,979
     - 26
     - 34,155

The netlist also holds 2,084 buffers and ties and the eight SRAMs. Synthesis
inferred 25 clock gates, all in the ring node, and kept the RTL's root gate of
``clk_core``. The plan (section *Units and data flow*) aims at about 31,000
logic cells. ``make synth-windows`` built the design at the other values of
``NUM_WINDOWS``, with the same RTL and constraints, to show how far the
parameter moves the count:

.. list-table::
   :header-rows: 1

   * - ``NUM_WINDOWS``
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
   * - Logic cells
     - 39,658
     - 39,991
     - 40,160
     - 41,456
     - 41,860
     - 42,454
     - 42,969

No value comes near 31,000. The correlator, the CORDIC and the front end hold
three quarters of the logic.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - synthesized cell area
     - 642,668 um\ :sup:`2`
   * - macro area
     - 707,924 um\ :sup:`2`
   * - core
     - 1889.28 x 1349.46 um, lower left at (20.16, 22.68)
   * - die
     - 1929.60 x 1394.82 um
   * - utilization by the synthesized netlist
     - 52.97%
   * - utilization after the floorplan stage's sizing and tie cells
     - 54.08%
   * - utilization placed, with scan flops and buffers
     - 57.75%
   * - channels of the east stack
     - 202.86 um

.. list-table::
   :header-rows: 1

   * - Macro
     - Orientation
     - Lower left (um)
   * - ``u_ram_i``
     - MX
     - 20.160, 22.680
   * - ``u_ram_q``
     - MX
     - 762.990, 22.680
   * - ``u_applied``
     - R0
     - 20.160, 1253.360
   * - ``u_hist0``
     - R0
     - 1124.960, 1253.360
   * - ``u_hist1``
     - MX
     - 1124.960, 931.720
   * - ``u_hist2``
     - R0
     - 1124.960, 807.940
   * - ``u_hist3``
     - MX
     - 1124.960, 486.300
   * - ``u_rpt``
     - R0
     - 1124.960, 362.520

``clk_smp`` sits at 30.0% of the core height and ``clk_core`` at 55.0% of the
core width. The scan chains hold 643, 643, 643 and 644 flops on ``clk_smp``,
893 each on ``clk_core`` and 727 on ``clk_ring``, with 0.166 m of scan links in
all (1.34 m in ``place_01``).

.. image:: place_02.png

Timing
------

.. code-block:: text

   func  corner slow   setup_wns  0.872  setup_tns  0.000  hold_wns -0.608  hold_tns -56.634
   func  corner fast   setup_wns  2.788  setup_tns  0.000  hold_wns -0.251  hold_tns -23.433
   shift corner slow   setup_wns  1.442  setup_tns  0.000  hold_wns -0.608  hold_tns -56.653

In shift mode the worst setup path is the table request crossing at its
7.5 ns bound, and ``check_setup`` is clean in both modes.

.. list-table::
   :header-rows: 1

   * - Group
     - Startpoint
     - Endpoint
     - Slow slack (ns)
   * - ``clk_core``
     - ``u_tables.u_applied.u_macro``
     - ``u_postime.applied_data[6]``
     - 0.872
   * - ``clk_core``
     - ``u_tables.u_rpt.u_macro``
     - ``u_postime.rpt_data[41]``
     - 0.893
   * - ``clk_core``
     - ``u_cordic.y[9][27]``
     - ``u_cordic.y[10][27]``
     - 0.927
   * - ``clk_smp``
     - ``u_correlator.g_lane[3].u_lane.load_open``
     - ``u_correlator.g_lane[3].u_lane.acc_q[24]``
     - 1.146
   * - crossing
     - ``u_regs.tbl_table[2]``
     - ``u_postime.rpt_wdata[61]``
     - 1.442

.. list-table::
   :header-rows: 1

   * - Figure
     - place_01
     - place_02
   * - slow setup WNS (ns)
     - -0.295
     - +0.872
   * - slow setup TNS (ns)
     - -0.470
     - 0.000
   * - scan links (m)
     - 1.34
     - 0.166

The worst hold slacks are at the SRAM data and address inputs, up to -0.61 ns
at the slow corner, as the plan's section *Timing budgets* expects. They wait
for hold repair after the clock tree.

Run times
---------

On 8 threads: synthesis 22 s, the floorplan stages 9 s (``make floorplan`` with
the DEF of each stage 32 s), placement 24 s (global placement with scan
stitching 13 s, resizing 5 s, detailed placement with the checks 6 s), the two
timing reports and DEFs a few seconds each, the equivalence check 31 s and the
early sign-off 75 s.

Checks
------

The checks after placement found the supplies connected, both grids whole,
the macros fixed, inside the core, on the grid and apart, the placement legal,
``check_setup`` clean and every path between two clocks bounded by a maximum
delay. ``make check-floorplan`` passed its 648 checks, and ``make
test-check-floorplan`` showed it refusing a copy of the placed DEF with
``u_hist2`` turned to MX. ``signoff run signoff/gallego_ssw.toml --early`` on
the placed DEF ended SIGNOFF PARTIAL with lock, sdc, constrained and exceptions
passed.

Each check after placement was seen to fail once: the supply check on the
first power grid (see below), ``check_setup`` on the first scan port
constraints, the macro check on a probe that moved ``u_hist2`` onto
``u_hist1``, the crossing check on a probe without the write pointer's
maximum delay, and the log check on a probe with a misspelt synchronizer name.
The probes were run by hand on this run's database and are not part of the
flow.

Problems met
------------

The first power grid left ``u_hist1`` to ``u_rpt`` unpowered: their positions
were off the 5 nm manufacturing grid, so the grid's vias to their Metal4
supply pins were dropped. The floorplan now snaps every macro to the
manufacturing grid. The core was also moved up to 22.68 um, since rows start on
a multiple of the row height from the die origin.

The crossing check first passed a design without the write pointer's maximum
delay, because it could not read the endpoint lines of the report. After that
was mended it flagged the recovery paths of the flag synchronizers, which are
bounded but are reported in the asynchronous group, so it now reads such
paths in full.

Not checked
-----------

The clock tree, hold repair, routing, DRC and IR drop have not been run.
``make equiv`` proved the synthesized netlist equal to the RTL (EQUIVALENT,
exit 0, in mode replace with registers free and ``control_rule: off``, so
glitches and crossings were not judged). The placed netlist with scan has not
been compared. Shift mode is timed at the slow corner only, and the flow
repairs only for ``func``.

Synthesis stores 41 registers with a reset value of 1 as their complement,
because the kit has no flop with only a set pin. The equivalence run covered
them, but the sign-off check that pairs registers by name has not been run on
them.
