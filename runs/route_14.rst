Route 14: release 4.1, release 4.0's flow on the mended RTL
============================================================

Release 4.1's RTL (the mends of design review items V4-1 to V4-3, run record
*Rules 01*) was laid out by the 150 MHz flow in release 4.0's outline, pins
and settings, from synthesis to GDS in one ``make gds GRADE=150`` at 8
threads (100 s). Nothing in the flow, the floorplan or the constraints of the
150 MHz grade changed. Overflow 0, router DRC 0, every port buffered, and
every SRAM read data bit taken by its register with no cell, 6.18 fF at most
(limit 10 fF). The figures below are from the working tree at commit
``a9f2268``; the record run's clean checkout of the same commit wrote the
same DEF (SHA-256 ``e21af6bc...``).

.. image:: route_14.png
   :alt: routed layout of release 4.1

The mends add 34 registers: 30 in ``u_frontend`` (the window length and
holdoff of the third stage, the index kept at admission and the two edges
of the take's delay) and four in ``u_regs`` (the snapshot handshakes). The
synthesized netlist has 34,073 cells in 578,023 um2, against 575,996 um2 in
release 4.0, and starts at 52.78% of the core (release 4.0: 52.69%), inside
the floorplan check's 53.10%.

Timing by class
---------------

Functional mode, slow corner, worst slack in ns (``make stage-classes``;
placement with ideal clocks and the gate enables less a lead of 0.5 ns, the
routed column from ``make classes-final``):

.. list-table::
   :header-rows: 1

   * - Class
     - Placed
     - Trees
     - Global route
     - Routed
     - Release 4.0 routed
   * - clock gate enables, ``clk_core``
     - +0.801
     - +0.411
     - +0.764
     - +0.534
     - +0.716
   * - clock gate enables, ``clk_smp``
     - +1.370
     - +1.213
     - +1.217
     - +1.307
     - +1.368
   * - position chain
     - +0.059
     - +0.334
     - +0.601
     - +0.288
     - +0.337
   * - ``u_frontend``
     - +1.245
     - +0.795
     - +0.616
     - +0.470
     - not recorded
   * - ``u_smp_config``
     - +5.107
     - +5.377
     - +5.377
     - +0.726
     - not recorded
   * - ``u_core_config``
     - +4.133
     - +4.224
     - +4.224
     - +4.172
     - +4.155
   * - all
     - +0.057
     - +0.094
     - -0.104 (2 endpoints in ``u_postime``)
     - +0.195
     - +0.206

The take's new condition reaches ``u_smp_config.apply_ack`` from
``u_frontend.word_count`` and the window rows. Routed, that path keeps
+0.726 ns behind a hold delay cell that the routed repair added; before that
repair the class had more than +5 ns. The two ``u_postime`` endpoints that
global routing left at -0.104 ns were repaired before detailed routing.

Clock and reset trees
---------------------

Slow corner, extracted wires (``make targets``):

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion 4.0 / 4.1 (ns)
     - Skew 4.0 / 4.1 (ns)
     - Reset spread 4.0 / 4.1 (ns)
   * - ``clk_core``
     - 2.276 / 1.918
     - 0.503 / 0.279
     - 0.392 / 0.540
   * - ``clk_smp``
     - 1.379 / 1.412
     - 0.122 / 0.147
     - 0.098 / 0.148
   * - ``clk_ring``
     - 1.169 / 1.217
     - 0.098 / 0.081
     - 0.194 / 0.190

The same tree settings built a shallower ``clk_core`` tree on this
placement; every figure is inside the specification's limits (2.7 ns, 0.6 ns
and 1.0 ns).

Standard-cell area
------------------

``scripts/area_units.py`` on the routed DEF (fill, ties, taps, antenna diodes
and spare cells apart): 748,571 um2, against 746,744 um2 in release 4.0
(+1,827 um2). ``u_frontend`` takes 107,402 um2 (release 4.0: 104,887) and
``u_regs`` 52,099 um2 (51,371).

Not run
-------

The per-unit power split (``make power-split``) and the clock tree's cells
by kind were not run for this layout; sign-off's power figures are in run
record *Release 4.1*.
