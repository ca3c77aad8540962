route_04: a buffer at every port
================================

The sign-off command's electrical check failed ``route_03`` on one item:

.. code-block:: text

   FAIL electrical: fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_out[0], scan_out[4], smp_gate, smp_valid

In ``route_03`` the stock ``buffer_ports`` buffered ``smp_gate`` and
``smp_valid``, and the repair inside timing-driven global placement removed
both buffers again, so that ``smp_gate`` drove a ``nand3`` and a hold delay
cell in ``final.v``. ``buffer_ports`` never buffered the scan ports, which
are tied or open before stitching. The stitching then drove each ``scan_out`` straight from its
chain's last flop. Later repairs put buffers in front of six of them, but
never in front of ``scan_out[0]`` and ``scan_out[4]``.

This run is ``route_03`` with ``flow/port_buffers.tcl`` and
``flow/check_ports.tcl`` (``flow/README.rst``, *Ports*). After stitching,
every port other than a clock gets exactly one buffer, set ``dont_touch``.
The check stops the flow after each stage that repairs. ``make gds`` ran from
synthesis on (``tools/tools.mk`` had changed). It is the layout in
``build/flow/final.*`` and ``build/views``, with ``NUM_WINDOWS`` = 6 and a
core of 1884.00 x 1345.68 um.

.. code-block:: text

   Ports: 19 buffers added (scan_in[0], ..., scan_in[7], scan_out[0], ..., scan_out[7], smp_gate, smp_valid, test_mode), 171 kept, all dont_touch
   Ports: PASS, 77 inputs and 116 outputs buffered, clock ports left to the tree   (place)
   Ports: 0 buffers added (), 190 kept, all dont_touch                             (after the repairs of cts)
   Ports: PASS, 77 inputs and 116 outputs buffered                                 (cts, grt, route, final)

The hold repairs later put a delay cell between 11 input ports and their
buffers, which the check allows. The same check, run alone on ``route_03``'s
final database, failed with the four ports above and also ``scan_en`` (five
buffers) and ``test_mode`` (three muxes), which sign-off leaves out as
constants.
``make test-check-ports`` saw it fail on the new final database with a logic
pin moved onto ``smp_gate`` and ``scan_out[0]`` hung on its flop.
``signoff run signoff/gallego_ssw.toml --only electrical`` then passed 19 of 19
items:

.. code-block:: text

   port_buffers: 0 ports meet logic with no buffer or pad between
   capacitance/func/slow_1p08V_125C: 0 pins over; worst rebuffer11151/X 294.3 fF (at most 300)
   fanout/func/slow_1p08V_125C: 0 pins over; worst _36433_/Y 8 (at most 8)

Routing
-------

Global routing ended with no overflow, 186 tracks over the derated capacity on
149 edges and a worst setup slack of +0.680 ns. The router started with 25,073
violations and had none after its second iteration. It cured the antenna
violations of 187 nets with 188 jumpers and 6 diodes, after 5 diodes at
global routing. On extracted wires the repair read a hold slack of 0.063 ns,
added 14 hold buffers and routed them with no violation left.

Results
-------

Timing on extracted wires of the final database, each mode and corner in a
session of its own (``build/flow/final_timing_*.txt``). No slew, capacitance
or fanout limit is broken in any of the four.

.. list-table::
   :header-rows: 1

   * - Figure
     - route_03
     - route_04
   * - sign-off ``port_buffers``
     - FAIL, 4 ports
     - pass
   * - func setup WNS / TNS slow (ns)
     - +0.867 / 0.000
     - +0.834 / 0.000
   * - func setup WNS fast (ns)
     - +3.063
     - +2.976
   * - func hold WNS / TNS slow (ns)
     - +0.220 / 0.000
     - +0.224 / 0.000
   * - func hold WNS fast (ns)
     - +0.102
     - +0.101
   * - shift setup WNS slow / fast (ns)
     - +1.622 / +5.143
     - +1.485 / +5.066
   * - shift hold WNS slow / fast (ns)
     - +0.220 / +0.102
     - +0.224 / +0.101
   * - insertion slow: clk_core, clk_smp, clk_ring (ns)
     - 1.332, 0.995, 0.794
     - 1.475, 0.859, 0.790
   * - skew slow: clk_core, clk_smp, clk_ring (ns)
     - 0.166, 0.053, 0.042
     - 0.230, 0.056, 0.036
   * - reset spread slow: smp, core, ring (ns)
     - 0.157, 0.427, 0.473
     - 0.189, 0.400, 0.468
   * - standard cells without fill
     - 49,264 (791,075 um\ :sup:`2`)
     - 49,547 (792,452 um\ :sup:`2`)
   * - cells and macros (um\ :sup:`2`), utilization of the core
     - 1,498,999, 59.13%
     - 1,500,376, 59.18%
   * - hold buffers (clock tree, global route, routed)
     - 569, 95, 20
     - 574, 102, 14
   * - global route: tracks over the derated capacity
     - 270 on 219 edges
     - 186 on 149 edges
   * - overflow, router DRC
     - 0, 0
     - 0, 0

The worst setup endpoint at the slow corner is ``u_loop.freq_word[31]`` on
``clk_core``. The paths from ``smp_gate`` and ``smp_valid`` keep +1.55 and
+1.60 ns of setup slack there. ``make targets`` passed at both corners. At the fast corner
insertion is 0.642, 0.387 and 0.348 ns, skew 0.076, 0.029 and 0.026 ns and
the reset spread 0.098, 0.181 and 0.261 ns. The ``clk_core`` skew at the slow
corner comes from ``u_applied``'s clock pin, which is now 0.129 ns ahead of
its domain's mean arrival (limit 0.3 ns). The timing views of ``make views`` give
the same hold (+0.224 and +0.101 ns), and ``make scan-shift`` traced all eight
chains through the new buffers and shifted them. The flow from synthesis to
GDS took 4.5 minutes on 8 threads.

.. image:: route_04.png

The picture shows the signal routing on Metal1 to Metal5, without fill cells
or supply nets. It was drawn from ``build/flow/final.def`` by
``make image-routed``; ``doc/layout.png`` comes from the same run.

Not checked
-----------

Of the sign-off command's checks only ``electrical`` was run on this layout.
Its slack, clocks, routing, antenna, IR, DRC, LVS and the rest are still open.
The four-state runs on the final netlist and the comparison of the placed
netlist with the RTL were not run.
