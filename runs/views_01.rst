views_01: hand-off views of route_05, read back
===============================================

The views were written by ``make views`` from the final database of run
``route_05``, and read back by ``make check-views``, which times the flat
netlist with its SPEF and SDC in ``sta`` and the block by its LEF and Liberty
in ``openroad``. The flow was not run again: ``make views`` was called with
``-o build/flow/gds.done``, because the stamps of the route and GDS stages
no longer match the working tree.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - File under ``build/views/``
     - Written from
   * - GDS
     - ``gallego_ssw.gds``
     - the flow's final GDS, copied
   * - LEF
     - ``gallego_ssw.lef``
     - the final database, slow session
   * - netlist
     - ``gallego_ssw.v``
     - the final database, with the nine antenna diodes and without fill
   * - Liberty
     - ``gallego_ssw_slow.lib``, ``_fast.lib``, ``_typ.lib``
     - one session a corner, only that corner's cell and SRAM Liberty loaded
   * - SPEF
     - ``gallego_ssw_slow.spef``, ``_fast.spef``, ``_typ.spef``
     - one extraction a corner, all with the same rules
   * - SDC
     - ``gallego_ssw_func.sdc``, ``gallego_ssw_shift.sdc``
     - the ``func`` and ``shift`` constraints as read at the slow corner

The typical Liberty takes the kit's 1.20 V, 25 C views of the cells and the
SRAMs (``sg13g2_stdcell_typ_1p20V_25C`` and ``*_typ_1p20V_25C``), as the
platform's configuration names them. It is meant for chip power analysis.

The netlist is now written in the views step. The flow's ``final.v`` leaves
out the nine ``sg13g2_antennanp`` diodes, which the SPEF and the GDS hold, so
the SPEF read on it gave "instance ANTENNA_n:A not found" warnings and left
their 1.1 fF pins out of the timing.

Wires of each corner
--------------------

Every SPEF comes from ``extract_parasitics`` with the platform's
``rcx_patterns.rules`` (a link to ``IHP_rcx_patterns.rules``), which holds one
nominal model (``DensityModel 0``). No extraction corner, capacitance scale or
``set_layer_rc`` applies to it: the ``set_layer_rc`` and ``set_wire_rc`` values
of the platform's ``setRC.tcl`` act only on estimated wires. The slow, fast
and typical SPEF therefore differ only by the extractor's rounding (6,293 of
2,430,661 lines, in the fourth to sixth digit), and the fast views see
nominal wires. The sign-off command extracts the slow corner with maximum and
the fast corner with minimum RC, about 11% from nominal.

Flat timing on the views
------------------------

The flat netlist was read with each corner's SPEF and each mode's SDC, plus
``set_driving_cell sg13g2_buf_4`` on every input, which the views' SDC leaves
out. No read gave a warning: every name in both SDC files, every SPEF net and
every netlist cell matched.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup WNS slow / fast / typ (ns)
     - Hold WNS slow / fast / typ (ns)
   * - ``func``
     - +0.765 / +2.772 / +2.191
     - +0.216 / +0.102 / +0.152
   * - ``shift``
     - +1.160 / +4.931 / +3.581
     - +0.216 / +0.102 / +0.152

Against run record *Sign-off 02* on the same layout (+0.687 ns setup at the
slow corner, +0.059 ns hold at the fast corner), the nominal wires read
0.078 ns better for setup and 0.043 ns better for hold. The views' figures
are estimates.

Block views against the flat netlist
------------------------------------

The wrapper ``tests/cases/views/gallego_ssw_wrapper.v`` instantiates the
block. With the kit's technology and cell LEF, the LEF and each corner's
Liberty agree on 193 signal pins and the supplies ``VDD`` and ``VSS``, and the
outline is 1,924.32 x 1,391.04 um.

The environment takes the clocks, port budgets, loads and derates of the
block's own SDC, with ``sg13g2_buf_4`` driving every input. The ring ports
and the core outputs count their budgets from the clock arrival at one
register (``-reference_pin``). At the top these budgets are moved by that
register's arrival in the flat timing, late for setup and early for hold:

.. list-table::
   :header-rows: 1

   * - Clock
     - Reference register
     - Early / late arrival, slow (ns)
     - Fast (ns)
     - Typical (ns)
   * - ``clk_ring``
     - ``u_regs.core_cfg_kp[3]``
     - 0.741 / 0.819
     - 0.315 / 0.349
     - 0.473 / 0.523
   * - ``clk_core``
     - ``u_cordic.y[7][27]``
     - 1.041 / 1.151
     - 0.471 / 0.520
     - 0.681 / 0.753

Each port's worst setup and hold slack was taken from both sides. A port
passes when the block is at most 0.010 ns better and at most 0.050 ns worse
than the flat netlist. A pessimistic difference over 0.010 ns is listed. The
worst per clock, port direction and check, block minus flat:

.. list-table::
   :header-rows: 1

   * - Paths
     - Slow flat / block (ns)
     - Fast flat / block (ns)
     - Typical flat / block (ns)
   * - ``clk_smp`` input to register, setup
     - +1.177 / +1.177
     - +2.772 / +2.772
     - +2.191 / +2.191
   * - ``clk_smp`` input to register, hold
     - +0.995 / +0.995
     - +0.613 / +0.613
     - +0.738 / +0.738
   * - ``clk_ring`` input to register, setup
     - +16.139 / +16.145
     - +17.693 / +17.699
     - +17.127 / +17.133
   * - ``clk_ring`` input to register, hold
     - +1.146 / +1.140
     - +0.457 / +0.451
     - +0.696 / +0.690
   * - ``clk_core`` register to output, setup
     - +1.988 / +1.985
     - +3.340 / +3.340
     - +2.845 / +2.844
   * - ``clk_core`` register to output, hold
     - +0.493 / +0.493
     - +0.172 / +0.172
     - +0.287 / +0.287
   * - ``clk_ring`` register to output, setup
     - +18.109 / +18.101
     - +18.523 / +18.516
     - +18.371 / +18.364
   * - ``clk_ring`` register to output, hold
     - +0.429 / +0.436
     - +0.144 / +0.149
     - +0.247 / +0.253

Over the 332 judged port figures of each corner, the block lies from
0.036 ns worse to 0.007 ns better than the flat netlist. The one figure over
0.010 ns is the hold of a rising ``smp_valid``, where the model is
pessimistic by 0.036 (slow), 0.013 (fast) and 0.020 ns (typical). Its cause
was not traced. The ``clk_smp`` data inputs have no register output, and the
``clk_core`` domain has no data input.

Two settings were needed before the figures agreed:

- The model's clock-to-output arcs carry no derate. Without the block's
  ``set_timing_derate -early 0.95`` and ``-late 1.05`` at the top, the core
  outputs read about 0.15 ns better for setup at the slow corner than flat
  timing. With them, as in the block's SDC, the outputs agree within 0.008 ns.
- OpenSTA takes the late arrival of a reference register for setup and the
  early one for hold, at both launch and capture. A virtual clock with an
  early and a late source latency splits them the other way, so the check
  moves the budgets instead.

Ports under exceptions
----------------------

The asynchronous inputs (``stop_req``, ``core_clk_en``, the three resets),
the scan ports and ``stop_ack`` have ``set_max_delay -ignore_clock_latency``
bounds, and the asynchronous inputs ``set_false_path -hold``. The timing
model keeps neither (the writer warns that it leaves out exceptions with
``-through`` or ``-to``, and here it also dropped ``-from`` bounds), so
their figures are listed and not judged. At the slow corner:

.. list-table::
   :header-rows: 1

   * - Port
     - Flat (ns)
     - Block (ns)
     - Reason
   * - ``rst_ring_n``, setup
     - +7.061
     - +39.102
     - flat bound 7.5 ns; model timed against the 40 ns period
   * - ``scan_in[6]``, setup
     - +4.406
     - +5.234
     - flat bound 7.5 ns without clock latency; model counts the capture latency
   * - ``scan_out[4]``, setup
     - +6.009
     - +4.599
     - flat bound 7.5 ns without clock latency; model counts the launch latency
   * - ``stop_ack``, setup
     - +6.527
     - +5.407
     - as ``scan_out[4]``
   * - ``rst_core_n``, hold
     - none
     - -0.917
     - flat has a false hold path; model checks hold against the capture latency
   * - ``stop_req``, hold
     - none
     - -0.125
     - as ``rst_core_n``

The hold figures of the scan ports agree within 0.007 ns. At the top these
ports need the block's own bounds and false hold paths on the block's pins.

Failure test
------------

``make test-check-views`` copies the views with two faults: the slow Liberty
without the pin group of ``stop_ack``, and the ``shift`` SDC naming
``u_frontend.u_stop_sync.stage[9]``, which is not in the netlist. The check
refuses both:

.. code-block:: text

   Views: FAIL SDC of the shift mode gave 4 warnings, the first: Warning 363: gallego_ssw_shift.sdc line 766, pin 'u_frontend.u_stop_sync.stage[9]$_DFF_PP1_/D' not found.
   Views: FAIL Liberty of the slow corner gave 1 warnings, the first: [WARNING ORD-2002] Liberty cell gallego_ssw pin stop_ack missing from LEF macro.
   PASS: the view check refused the Liberty view without stop_ack and the SDC with a missing register

Not checked
-----------

- The GDS was not read back; it is the flow's final GDS, copied.
- The views' SPEF and Liberty rest on nominal wires at every corner, and the
  typical Liberty on typical cells with nominal wires: all are estimates.
  Sign-off's corner extraction was not reproduced here.
- The block's figures were compared at its ports only. Paths inside the block
  are in the flat figures above, not in the model.
- The cause of the 0.036 ns pessimism of ``smp_valid`` hold was not traced.
- The ``shift`` mode has no timing model. Its SDC was only read back on the
  flat netlist.
- The typical views were checked like the others, but no sign-off run uses a
  typical corner for timing.
