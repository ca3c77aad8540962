views_01: hand-off views of route_08, read back
===============================================

The views were written by ``make views`` from the final database of run
``route_08``, the layout of the RTL at commit ``ad5570f``. They were read
back by ``make check-views``, which times the flat netlist with its SPEF and
SDC in ``sta`` and the block by its LEF and Liberty in ``openroad``. Both
targets ran among the layout's own checks, after ``make gds``, with 4
threads. Going by the times of the files they wrote, ``make views`` took
about 55 s and ``make check-views`` less than 3 minutes.
``make test-check-views`` ran on the same views in 28 s.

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
the ``sg13g2_antennanp`` diodes (eleven in ``route_08``, ``ANTENNA_1`` to
``ANTENNA_11``), which the SPEF and the GDS hold. Read on ``final.v``, the
SPEF would name instances that the netlist does not have, and the diodes'
pins would be left out of the timing. The views' netlist also leaves out the
filler cells (``sg13g2_fill_1`` and ``sg13g2_fill_2``).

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
only by the extractor's rounding and the order of a few entries (1,248 lines
of 2,445,625 between slow and typical, 1,523 between slow and fast). The
sessions' extractions counted 817,489 (slow), 817,483 (fast) and 817,487
(typical) pieces of metal.

Flat timing on the views
------------------------

The flat netlist was read with each corner's SPEF and each mode's SDC, plus
``set_driving_cell sg13g2_buf_4`` on every input, which the views' SDC leaves
out. No read gave a warning: every name in both SDC files, every SPEF net and
every netlist cell matched. Each read reports 71 drivers without parasitics.
Seventy of them are SRAM outputs that drive no net (the ``A_DOUT`` pins of
both burst buffers and six unused ``B_DOUT`` bits) and one is an inverter,
``_42180_``, whose output drives nothing.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup WNS slow / fast / typ (ns)
     - Hold WNS slow / fast / typ (ns)
   * - ``func``
     - +0.741 / +3.075 / +2.571
     - +0.331 / +0.100 / +0.207
   * - ``shift``
     - +0.953 / +5.099 / +3.674
     - +0.331 / +0.100 / +0.208

The slow and fast figures agree within 0.001 ns with the flow's final timing
of ``route_08`` (``build/flow/final_timing_*.txt``: ``func`` +0.741 / +3.075
setup and +0.331 / +0.100 hold, ``shift`` +0.952 / +5.099 setup and
+0.332 / +0.100 hold), which scales the wires in the same way. The sign-off
timing of the same layout, in run record *Sign-off 03*, reads ``func``
+0.699 / +3.117 ns setup and +0.327 / +0.100 ns hold at the slow and fast
corners. Its setup figures differ from those of the views by 0.042 ns, at the
slow corner lower and at the fast corner higher. The cause was not traced. The
views' figures are estimates.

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
     - ``u_regs.core_status[15]``
     - 0.969 / 1.071
     - 0.390 / 0.431
     - 0.597 / 0.660
   * - ``clk_core``
     - ``u_cordic.y[9][9]``
     - 1.132 / 1.251
     - 0.475 / 0.525
     - 0.713 / 0.788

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
     - +1.682 / +1.682
     - +3.075 / +3.075
     - +2.571 / +2.570
   * - ``clk_smp`` input to register, hold
     - +0.972 / +0.973
     - +0.600 / +0.599
     - +0.728 / +0.728
   * - ``clk_ring`` input to register, setup
     - +15.166 / +15.167
     - +17.304 / +17.304
     - +16.550 / +16.550
   * - ``clk_ring`` input to register, hold
     - +1.711 / +1.711
     - +0.687 / +0.685
     - +1.041 / +1.041
   * - ``clk_core`` register to output, setup
     - +1.880 / +1.876
     - +3.443 / +3.442
     - +2.878 / +2.877
   * - ``clk_core`` register to output, hold
     - +0.471 / +0.472
     - +0.165 / +0.165
     - +0.275 / +0.275
   * - ``clk_ring`` register to output, setup
     - +18.138 / +18.135
     - +18.538 / +18.537
     - +18.395 / +18.394
   * - ``clk_ring`` register to output, hold
     - +0.500 / +0.501
     - +0.161 / +0.162
     - +0.283 / +0.283

Over the 332 judged port figures of each corner, the block lies from
0.007 ns worse to 0.003 ns better than the flat netlist, and no figure is
pessimistic by more than 0.010 ns. The worst are the hold of
``ring_in_data[5]`` at the slow corner (0.007 ns) and of ``smp_valid`` at the
fast corner (0.006 ns). The ``clk_smp`` data inputs have no register output,
and the ``clk_core`` domain has no data input.

.. code-block:: text

   Views: PASS block slow, every budgeted port at most 0.01 ns better and 0.05 ns worse than the flat netlist
   Views: PASS block fast, every budgeted port at most 0.01 ns better and 0.05 ns worse than the flat netlist
   Views: PASS block typ, every budgeted port at most 0.01 ns better and 0.05 ns worse than the flat netlist

Two settings were needed before the figures agreed:

- The model's clock-to-output arcs carry no derate. The block part of the
  check was run once more at the slow corner, on a copy of the ``func`` SDC
  without its two ``set_timing_derate`` lines. The core outputs then read
  0.170 ns better for setup and 0.088 ns better for hold than flat timing,
  and 214 port figures were outside the tolerance. With the derates at the
  top (``set_timing_derate -early 0.95`` and ``-late 1.05``, as in the block's
  SDC), the 196 core output figures agree within 0.005 ns at every corner.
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
     - +7.077
     - +39.339
     - flat bound 7.5 ns; model timed against the 40 ns period
   * - ``scan_in[6]``, setup
     - +5.028
     - +5.921
     - flat bound 7.5 ns without clock latency; model counts the capture latency
   * - ``scan_out[4]``, setup
     - +5.985
     - +4.521
     - flat bound 7.5 ns without clock latency; model counts the launch latency
   * - ``stop_ack``, setup
     - +6.365
     - +5.276
     - as ``scan_out[4]``
   * - ``core_clk_en``, hold
     - none
     - -0.949
     - flat has a false hold path; model checks hold against the capture latency
   * - ``rst_core_n``, hold
     - none
     - -0.645
     - as ``core_clk_en``
   * - ``stop_req``, hold
     - none
     - -0.149
     - as ``core_clk_en``

The hold figures of the scan ports and ``stop_ack`` agree within 0.003 ns. At
the top these ports need the block's own bounds and false hold paths on the
block's pins.

Failure test
------------

``make test-check-views`` copies the views with two faults: the slow Liberty
without the pin group of ``stop_ack``, and the ``shift`` SDC naming
``u_frontend.u_stop_sync.stage[9]``, which is not in the netlist. It was run
on the views of ``route_08`` with its output in a folder of its own
(``VIEWS_CHECK_DIR``), and the check refuses both:

.. code-block:: text

   Views: FAIL SDC of the shift mode gave 4 warnings, the first: Warning 363: gallego_ssw_shift.sdc line 763, pin 'u_frontend.u_stop_sync.stage[9]$_DFF_PP1_/D' not found.
   Views: FAIL Liberty of the slow corner gave 1 warnings, the first: [WARNING ORD-2002] Liberty cell gallego_ssw pin stop_ack missing from LEF macro.
   PASS: the view check refused the Liberty view without stop_ack and the SDC with a missing register

Not checked
-----------

- The GDS was not read back. It was only found equal, byte for byte, to the
  flow's final GDS, of which it is a copy.
- The views' SPEF and Liberty rest on one nominal extraction whose
  capacitance is scaled per corner, with nominal resistance, and the typical
  Liberty on typical cells with nominal wires. All are estimates.
- The block's figures were compared at its ports only. Paths inside the block
  are in the flat figures above, not in the model.
- The comparison without derates was made at the slow corner only.
- The 0.042 ns between the setup figures of the views and of sign-off's own
  timing was not traced.
- The ``shift`` mode has no timing model. Its SDC was only read back on the
  flat netlist.
- The typical views were checked like the others. Sign-off times a typical
  corner too, but the typical Liberty view is meant for chip power analysis,
  not for timing the chip.
