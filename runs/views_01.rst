views_01: hand-off views of route_06, read back
===============================================

The views were written by ``make views`` from the final database of run
``route_06``, the layout of the RTL at commit ``ad5570f``. They were read
back by ``make check-views``, which times the flat netlist with its SPEF and
SDC in ``sta`` and the block by its LEF and Liberty in ``openroad``. The
layout was not run again: ``make views`` was called with
``-o build/flow/gds.done``, so that make leaves the flow's stages as they
are. All three targets ran with 4 threads, ``make views`` in 43 s,
``make check-views`` in 2 min 5 s and ``make test-check-views`` in 27 s.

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
     - the final database, with the eleven antenna diodes and without fill
   * - Liberty
     - ``gallego_ssw_slow.lib``, ``_fast.lib``, ``_typ.lib``
     - one session a corner, only that corner's cell and SRAM Liberty loaded
   * - SPEF
     - ``gallego_ssw_slow.spef``, ``_fast.spef``, ``_typ.spef``
     - one nominal extraction a corner, capacitance scaled by 1.12, 0.88 and 1.0
   * - SDC
     - ``gallego_ssw_func.sdc``, ``gallego_ssw_shift.sdc``
     - the ``func`` and ``shift`` constraints as read at the slow corner

The typical Liberty takes the kit's 1.20 V, 25 C views of the cells and the
SRAMs (``sg13g2_stdcell_typ_1p20V_25C`` and ``*_typ_1p20V_25C``), as the
platform's configuration names them. It is meant for chip power analysis.

The netlist is written in the views step. The flow's ``final.v`` leaves out
the ``sg13g2_antennanp`` diodes (eleven in ``route_06``), which the SPEF and
the GDS hold. On ``route_05`` the SPEF read on ``final.v`` gave "instance
ANTENNA_n:A not found" warnings and left the diodes' pins out of the timing.

Wires of each corner
--------------------

Every SPEF comes from ``extract_parasitics`` with the platform's
``rcx_patterns.rules`` (a link to ``IHP_rcx_patterns.rules``), which holds one
nominal model (``DensityModel 0``). The ``set_layer_rc`` and ``set_wire_rc``
values of the platform's ``setRC.tcl`` act only on estimated wires. Each
corner's session therefore extracts the nominal wires and writes a copy whose
capacitance unit is scaled as the sign-off timing scales it
(``flow/corner_rc.tcl``). Resistance stays nominal at every corner. The flow's
own timing reports read their wires the same way.

.. code-block:: text

   Corner RC: slow capacitance x1.12 of nominal, rules /opt/orfs/flow/platforms/ihp-sg13g2/rcx_patterns.rules
   Corner RC: fast capacitance x0.88 of nominal, rules /opt/orfs/flow/platforms/ihp-sg13g2/rcx_patterns.rules
   Corner RC: typ capacitance x1.0 of nominal, rules /opt/orfs/flow/platforms/ihp-sg13g2/rcx_patterns.rules

Apart from the ``*C_UNIT`` line, the three SPEF files differ from one another
only by the extractor's rounding and the order of a few entries (1,357 lines
of 2,419,606 between slow and typical, 1,547 between slow and fast). The fast
session's extraction counted 804,039 pieces of metal against 804,037 in the
others.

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
     - +0.814 / +3.035 / +2.554
     - +0.352 / +0.102 / +0.218
   * - ``shift``
     - +0.814 / +5.214 / +3.670
     - +0.352 / +0.102 / +0.217

The slow and fast figures agree within 0.001 ns with the flow's final timing
of ``route_06`` (``build/flow/final_timing_*.txt``: ``func`` +0.814 / +3.035
setup and +0.352 / +0.102 hold, ``shift`` +0.813 / +5.214 setup), which
scales the wires in the same way. The views of ``route_05``, with nominal
wires at every corner, had read +0.765 ns ``func`` setup at the slow corner
and +0.102 ns hold at the fast corner. The layout change and the scaling were
not separated. No sign-off run on ``route_06`` was read here. The views'
figures are estimates.

Block views against the flat netlist
------------------------------------

The wrapper ``tests/cases/views/gallego_ssw_wrapper.v`` instantiates the
block. With the kit's technology and cell LEF, the LEF and each corner's
Liberty agree on 193 signal pins and the supplies ``VDD`` and ``VSS``, and the
outline is 1,919.04 x 1,387.26 um.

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
     - ``u_ring.tx_data[45]``
     - 0.723 / 0.799
     - 0.293 / 0.324
     - 0.449 / 0.496
   * - ``clk_core``
     - ``u_cordic.z[0][13]``
     - 1.342 / 1.484
     - 0.560 / 0.619
     - 0.846 / 0.935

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
     - +1.690 / +1.690
     - +3.035 / +3.036
     - +2.554 / +2.555
   * - ``clk_smp`` input to register, hold
     - +0.862 / +0.864
     - +0.566 / +0.565
     - +0.668 / +0.667
   * - ``clk_ring`` input to register, setup
     - +16.732 / +16.737
     - +17.973 / +17.977
     - +17.538 / +17.542
   * - ``clk_ring`` input to register, hold
     - +1.140 / +1.136
     - +0.446 / +0.442
     - +0.687 / +0.684
   * - ``clk_core`` register to output, setup
     - +1.973 / +1.971
     - +3.499 / +3.498
     - +2.949 / +2.948
   * - ``clk_core`` register to output, hold
     - +0.539 / +0.540
     - +0.170 / +0.171
     - +0.303 / +0.303
   * - ``clk_ring`` register to output, setup
     - +18.129 / +18.122
     - +18.534 / +18.529
     - +18.391 / +18.385
   * - ``clk_ring`` register to output, hold
     - +0.485 / +0.490
     - +0.158 / +0.163
     - +0.274 / +0.278

Over the 332 judged port figures of each corner, the block lies from
0.028 ns worse to 0.005 ns better than the flat netlist. The one figure over
0.010 ns is the hold of ``smp_valid``, where the model is pessimistic by
0.028 (slow), 0.014 (fast) and 0.019 ns (typical). Its cause was not traced.
The ``clk_smp`` data inputs have no register output, and the ``clk_core``
domain has no data input.

.. code-block:: text

   Views: note slow in smp_valid hold: flat 1.237 (clk_smp), block 1.208 (clk_smp), the block is pessimistic by 0.028 ns
   Views: PASS block slow, every budgeted port at most 0.01 ns better and 0.05 ns worse than the flat netlist
   Views: PASS block fast, every budgeted port at most 0.01 ns better and 0.05 ns worse than the flat netlist
   Views: PASS block typ, every budgeted port at most 0.01 ns better and 0.05 ns worse than the flat netlist

Two settings were needed before the figures agreed:

- The model's clock-to-output arcs carry no derate. Without the block's
  ``set_timing_derate -early 0.95`` and ``-late 1.05`` at the top, the core
  outputs of ``route_05`` read about 0.15 ns better for setup at the slow
  corner than flat timing. That comparison was not repeated on ``route_06``.
  With the derates, as in the block's SDC, the 196 core output figures of
  ``route_06`` agree within 0.004 ns at every corner.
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
     - +7.080
     - +39.110
     - flat bound 7.5 ns; model timed against the 40 ns period
   * - ``scan_in[6]``, setup
     - +3.835
     - +4.941
     - flat bound 7.5 ns without clock latency; model counts the capture latency
   * - ``scan_out[4]``, setup
     - +6.192
     - +4.432
     - flat bound 7.5 ns without clock latency; model counts the launch latency
   * - ``stop_ack``, setup
     - +6.375
     - +5.140
     - as ``scan_out[4]``
   * - ``rst_core_n``, hold
     - none
     - -0.823
     - flat has a false hold path; model checks hold against the capture latency
   * - ``stop_req``, hold
     - none
     - -0.291
     - as ``rst_core_n``

The hold figures of the scan ports agree within 0.005 ns. At the top these
ports need the block's own bounds and false hold paths on the block's pins.

Failure test
------------

``make test-check-views`` copies the views with two faults: the slow Liberty
without the pin group of ``stop_ack``, and the ``shift`` SDC naming
``u_frontend.u_stop_sync.stage[9]``, which is not in the netlist. The check
refuses both:

.. code-block:: text

   Views: FAIL SDC of the shift mode gave 4 warnings, the first: Warning 363: gallego_ssw_shift.sdc line 763, pin 'u_frontend.u_stop_sync.stage[9]$_DFF_PP1_/D' not found.
   Views: FAIL Liberty of the slow corner gave 1 warnings, the first: [WARNING ORD-2002] Liberty cell gallego_ssw pin stop_ack missing from LEF macro.
   PASS: the view check refused the Liberty view without stop_ack and the SDC with a missing register

Not checked
-----------

- The GDS was not read back; it is the flow's final GDS, copied.
- The views' SPEF and Liberty rest on one nominal extraction whose
  capacitance is scaled per corner, with nominal resistance, and the typical
  Liberty on typical cells with nominal wires. All are estimates. Whether
  sign-off's timing of ``route_06`` reads the same figures was not checked,
  because no sign-off run on ``route_06`` was read here.
- The block's figures were compared at its ports only. Paths inside the block
  are in the flat figures above, not in the model.
- The cause of the 0.028 ns pessimism of ``smp_valid`` hold was not traced.
- The ``shift`` mode has no timing model. Its SDC was only read back on the
  flat netlist.
- The typical views were checked like the others. Sign-off times a typical
  corner too, but the typical Liberty view is meant for chip power analysis,
  not for timing the chip.
