Speed 01: the 150 MHz grade timed on the layout of release 1.1
==============================================================

This is a what-if timing. The routed layout of release 1.1 was built, repaired
and signed off for 133 MHz, and here it is timed against the constraints of the
150 MHz grade, unchanged. No cell was moved or resized for it. The figures show
which paths the grade's own layout must treat differently, and by how much. They
are not a result of that layout, which does not exist yet.

The inputs are release 1.1's final netlist (``eco_final.v``), its DEF and GDS,
sign-off's SPEF of the release run at the slow and fast corners, and the
grade's constraints ``constraints/func_150.sdc`` and ``shift_150.sdc`` at
commit ``ccde023``. The timer is OpenSTA 3.1.0, the sign-off command 1.6d.

Constraints at 133 MHz
----------------------

The 133 MHz files now take their period and bounds from variables. To show
that they still give exactly the constraints of release 1.1, the timer read
the netlist and SPEF of release 1.1 with the files before the change and
with the new ones, and wrote back what it held (``scripts/effective_sdc.tcl``,
``write_sdc``). In ``func`` and ``shift``, at the slow and at the fast corner,
the two SDCs are the same byte for byte (1,743 lines in ``func``, 1,745 in
``shift``), and the worst slacks are those of the release run to the
picosecond: +0.699, +3.117 and +1.008 ns of setup (func slow, func fast, shift
slow), +0.327 and +0.100 ns of hold. Synthesis reads the old, the new and the
grade's files of both modes without a warning, with the periods of the
grade. A file that reads ``crossing_bound`` after ``func.sdc`` gets a warning
in synthesis that the variable does not exist, so ``func.sdc`` does clear
the grade's values.

The grade's SDC written back by the timer holds periods of 6.666 ns, setup
uncertainties of 0.200 ns and, in ``func``, 18 bounds of 6.6 ns and 7 of
3.3 ns (17 and 7 in ``shift``).

Sign-off
--------

Two probe configurations in ``build/probes/`` are copies of
``signoff/gallego_ssw_150.toml`` and ``signoff/gallego_ssw.toml`` whose
``[files]`` name release 1.1's synthesized netlist, DEF and GDS, without the
``[frozen]`` table. Each ran with ``--only timing``: the 150 MHz one with
``-j 3`` (``--out build/probe_150_timing``, 10 minutes), the 133 MHz one with
``-j 2`` (``--out build/probe_133_timing``, 12 minutes).

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 322 s
           fail setup/func/slow_1p08V_125C: -0.12718 ns (at least 0), u_tables.u_rpt.u_macro/A_DOUT[44]
                to u_postime.rpt_data[44]$_DFFE_PP_/D; 22 of 12258 endpoints miss, by 0.6208 ns in all
   SIGNOFF FAIL gallego_ssw_150-rel11 (not signed off): 7 passed; failed: slack; not run: ...

   SIGNOFF PARTIAL gallego_ssw-rel11 (not signed off): 8 passed; not run: ...

At 150 MHz every timing check but ``slack`` passes: ``sdc``, ``constrained``,
``exceptions``, ``clocks``, ``electrical``, ``corners`` and ``parasitics``.
At 133 MHz all eight pass, and the figures are those of the release run.

.. list-table:: Sign-off's timing figures on the layout of release 1.1
   :header-rows: 1

   * - Figure (ns)
     - 133 MHz grade
     - 150 MHz grade
   * - setup, func, slow / typical / fast
     - +0.699 / +2.616 / +3.117
     - -0.127 / +1.790 / +2.291
   * - hold, func, slow / typical / fast
     - +0.327 / +0.203 / +0.100
     - +0.327 / +0.203 / +0.100
   * - setup, shift, slow / typical / fast
     - +1.008 / +3.621 / +5.034
     - +0.108 / +2.595 / +2.862
   * - hold, shift, slow / typical / fast
     - +0.327 / +0.203 / +0.100
     - +0.327 / +0.203 / +0.100
   * - recovery, func, slow
     - +4.840
     - +1.106
   * - removal, func, fast
     - +0.480
     - +0.480

The recovery figure of the grade is the sample reset's clear of the core's
flag synchronizer, which the grade bounds at 3.3 ns.

Endpoints by class
------------------

``scripts/grade_timing.tcl`` timed the same netlist and SPEF in each mode at
each corner (about 90 s a run with 3 threads) and sorted every endpoint into a
class. ``scripts/grade_tables.py`` made the tables below from its four
tables. With the 133 MHz files the script gives release 1.1's figures and no
failing endpoint.

Every register and SRAM path of the fast clocks loses exactly 0.826 ns against
133 MHz (0.852 ns of period less 0.026 ns of uncertainty), and every bound
0.900 ns. So the 22 failing endpoints are the paths that had less than
0.826 ns at 133 MHz. Hold and removal do not change with the period.

.. list-table:: Setup, recovery and bounds: failing of all endpoints / worst slack (ns)
   :header-rows: 1

   * - Class
     - func slow
     - func fast
     - shift slow
     - shift fast
     - func slow at 133 MHz
   * - SRAM read, tables
     - 2 of 352 / -0.127
     - 0 / +3.938
     - 0 / +32.207
     - 0 / +36.272
     - +0.699
   * - register to register, ``u_postime``
     - 20 of 1,752 / -0.052
     - 0 / +3.794
     - 0 / +32.282
     - 0 / +36.128
     - +0.774
   * - register to register, ``u_cordic``
     - 0 of 2,429 / +0.060
     - 0 / +3.829
     - 0 / +32.394
     - 0 / +36.163
     - +0.886
   * - crossing
     - 0 of 567 / +0.108
     - 0 / +2.411
     - 0 of 486 / +0.108
     - 0 / +2.862
     - +1.008
   * - register to register, ``u_loop``
     - 0 of 326 / +0.256
     - 0 / +3.917
     - 0 / +32.590
     - 0 / +36.251
     - +1.082
   * - SRAM read, burst buffer
     - 0 of 58 / +0.523
     - 0 / +4.287
     - 0 / +32.857
     - 0 / +36.621
     - +1.349
   * - register to register, ``u_correlator``
     - 0 of 3,052 / +0.545
     - 0 / +4.091
     - 0 / +32.879
     - 0 / +36.425
     - +1.371
   * - sample bus
     - 0 of 131 / +0.908
     - 0 / +2.291
     - not timed
     - not timed
     - +1.734
   * - register to register, ``u_frontend``
     - 0 of 1,311 / +0.952
     - 0 / +4.280
     - 0 / +33.286
     - 0 / +36.614
     - +1.778
   * - record port
     - 0 of 98 / +1.032
     - 0 / +2.592
     - not timed
     - not timed
     - +1.858
   * - register to register, ``u_burst``
     - 0 of 355 / +1.373
     - 0 / +4.455
     - 0 / +33.707
     - 0 / +36.789
     - +2.199
   * - SRAM write and address
     - 0 of 522 / +3.104
     - 0 / +5.315
     - 0 / +35.438
     - 0 / +37.649
     - +3.930
   * - reset recovery, ``clk_core``
     - 0 of 544 / +4.014
     - 0 / +5.454
     - not timed
     - not timed
     - +4.840
   * - reset recovery, ``clk_smp``
     - 0 of 2,365 / +4.188
     - 0 / +5.536
     - not timed
     - not timed
     - +5.014
   * - port bound
     - 0 of 25 / +4.127
     - 0 / +5.610
     - 0 of 287 / +3.097
     - 0 / +5.154
     - +5.027
   * - the ten other classes
     - 0 / +1.758 or more
     - 0
     - 0
     - 0
     - 
   * - all classes
     - 22 of 16,466 / -0.127
     - 0 / +2.291
     - 0 / +0.108
     - 0 / +2.862
     - +0.699

The ten other classes are register to register in ``u_core_config``,
``u_core_snapshot``, ``u_smp_snapshot``, ``u_clocks``, ``u_smp_config``,
``u_regs`` and ``u_ring``, reset recovery at ``clk_ring``, the ring ports and
the scan ports. No endpoint misses hold or removal in either mode at either
corner. The smallest hold slack is +0.100 ns at the fast corner
(``u_burst.read_addr[6]`` to ``u_burst.u_ram_q`` ``B_ADDR[6]``), and the
smallest removal slack +0.480 ns (``u_clocks.u_core_reset.stage[1]`` to
``u_postime.applied_wdata[0]``), as at 133 MHz.

.. list-table:: Worst path of each class under +1 ns at func slow
   :header-rows: 1

   * - Class
     - From
     - To
     - Cells between
   * - SRAM read, tables
     - ``u_tables.u_rpt.u_macro/A_DOUT[44]``
     - ``u_postime.rpt_data[44]``
     - inv_8 inv_16 nor2b_2 a21o_2
   * - register to register, ``u_postime``
     - ``u_postime.hist_wdata[2]``
     - ``u_postime.rpt_wdata[53]``
     - dlygate4sd3_1 dlygate4sd3_1 buf_2, then 26 cells of the sum
   * - register to register, ``u_cordic``
     - ``u_cordic.y[5][27]``
     - ``u_cordic.y[6][27]``
     - 35 cells, mostly a22oi_1 and a21oi_1
   * - crossing
     - ``u_regs.tbl_table[2]``
     - ``u_postime.tbl_rdata[63]``
     - 19 cells, of which 13 buffers and inverters (3.6 ns)
   * - register to register, ``u_loop``
     - ``u_loop.base_term[0]``
     - ``u_loop.freq_word[30]``
     - 36 cells
   * - SRAM read, burst buffer
     - ``u_burst.u_ram_i.u_macro/B_DOUT[2]``
     - ``u_burst.word_i[2]``
     - none
   * - register to register, ``u_correlator``
     - ``u_correlator.ref_cos_neg[5]``
     - ``u_correlator.product_i[77]``
     - 24 cells
   * - sample bus
     - ``smp_gate``
     - ``u_smp_config.cfg_sync_pattern[12]``
     - buf_2 and3_1 dlygate4sd2_1 or2_2 buf_1 inv_1 inv_1 buf_1 and2_1 a21o_1
   * - register to register, ``u_frontend``
     - ``u_smp_config.cfg_sync_pattern[1]``
     - ``u_frontend.quad_sum[0][0][6]``
     - 21 cells, six of them buffers

The worst table read goes from the macro's pin through an inverter pair that
drives 22.75 fF, then through the capture register's enable mux (``nor2b_2``,
0.46 ns, and ``a21o_2``, 0.12 ns). The access itself takes 5.49 ns, and the
macro's clock arrives 0.12 ns later than the register's. The second failing
table bit, ``rpt_data[35]`` (-0.098 ns), also passes an inverter pair and the
mux, here as ``a22oi_1`` and ``inv_1``.

The 20 failing endpoints of ``u_postime`` are bits of ``rpt_wdata``, the
64-bit sum of the learning step. The worst path starts with two hold delay
cells (1.35 ns) on the net of ``hist_wdata``, which also feeds the data pins of
the history SRAMs and their hold of up to 1.22 ns. The cells sit ahead of the
branch to the adder, so the sum pays for the SRAM's hold. The other 19 paths
were not read one by one.

The crossing with the least slack is a table access field, in both modes: it
keeps +0.108 ns against 6.6 ns, where it had +1.008 ns against 7.5 ns. Of its
6.13 ns, 3.6 ns are buffers and inverters that carry ``tbl_table`` from the
ring's registers to the table select in ``u_postime``.

Crossings
---------

The timer takes no clock uncertainty off a ``set_max_delay`` with
``-ignore_clock_latency``. The grade's plan keeps the capturing clock's setup
uncertainty as margin on each bound, so the table gives the worst slack with
that uncertainty taken off too (0.2 ns for a fast clock in ``func``, 1.2 ns
for ``clk_ring`` and for every clock in ``shift``), and the number of paths
whose slack is less than it.

.. list-table:: Crossings: paths / worst slack / worst less the uncertainty / paths short of it (ns)
   :header-rows: 1

   * - Crossing
     - Bound
     - func slow
     - shift slow
   * - Gray write pointer
     - 3.3
     - 9 / +2.526 / +2.326 / 0
     - 9 / +2.526 / +1.326 / 0
   * - boundary pointer
     - 3.3
     - 9 / +2.492 / +2.292 / 0
     - 9 / +2.492 / +1.292 / 0
   * - writer ready flag
     - 3.3
     - 1 / +2.393 / +2.193 / 0
     - 1 / +2.393 / +1.193 / 0
   * - sample reset flag clear
     - 3.3
     - 1 / +1.106 / +0.906 / 0
     - not timed
   * - Gray read pointer
     - 3.3
     - 9 / +2.537 / +2.337 / 0
     - 9 / +2.537 / +1.337 / 0
   * - reader ready flag
     - 3.3
     - 1 / +2.091 / +1.891 / 0
     - 1 / +2.091 / +0.891 / 0
   * - core reset flag clear
     - 3.3
     - 1 / +1.316 / +1.116 / 0
     - not timed
   * - ``stop_req``, ``core_clk_en``
     - 6.6
     - 1 each / +5.614 / +5.414 / 0
     - 1 each / +5.614 / +4.414 / 0
   * - ``rst_smp_n``, ``rst_core_n``, ``rst_ring_n``
     - 6.6
     - 2 each / +5.749 / +4.980 / 0
     - not timed
   * - sample configuration set
     - 6.6
     - 80 / +4.998 / +4.798 / 0
     - 80 / +4.998 / +3.798 / 0
   * - core configuration set
     - 6.6
     - 43 / +5.283 / +5.083 / 0
     - 43 / +5.283 / +4.083 / 0
   * - set acknowledges, sample and core
     - 6.6
     - 1 each / +5.772 / +4.572 / 0
     - 1 each / +5.772 / +4.572 / 0
   * - snapshot requests, sample and core
     - 6.6
     - 1 each / +5.006 / +4.806 / 0
     - 1 each / +5.006 / +3.806 / 0
   * - sample snapshot
     - 6.6
     - 65 / +5.595 / +4.395 / 0
     - 65 / +5.595 / +4.395 / 0
   * - core snapshot
     - 6.6
     - 65 / +5.497 / +4.297 / 0
     - 65 / +5.497 / +4.297 / 0
   * - table access fields
     - 6.6
     - 246 / +0.108 / -0.092 / 1
     - 246 / +0.108 / -1.092 / 47
   * - table result and acknowledge
     - 6.6
     - 33 / +5.368 / +4.168 / 0
     - 33 / +5.368 / +4.168 / 0

The bits of each pointer lie close together: the Gray write pointer's nine
bits have 2.526 to 2.592 ns of slack, the read pointer's 2.537 to 2.601 ns and
the boundary pointer's 2.492 to 2.547 ns, so the arrivals spread by at most
0.07 ns, within 0.42 to 0.48 ns of the launch. At the fast corner every
crossing has at least +2.411 ns. The run's tables list every crossing path
with its slack (``crossing_path`` lines, 575 paths in ``func`` and 567 in
``shift``).

SRAM read data
--------------

Each of the 410 read data bits that has a load was timed from its pin to the
register that takes it. None of the registers shares a clock net with its
macro: every macro's clock pin hangs on a net of its own, and its clock
arrives 0.04 to 0.19 ns after its registers', which the read loses. The clock
pins' slew is 0.046 to 0.075 ns.

.. list-table:: Read data at func slow
   :header-rows: 1

   * - Macro
     - Bits
     - Worst (ns)
     - Cells before the register (bits)
     - Registers with an enable mux
     - Largest load, fF (bits over 10 fF)
     - Capture less launch clock (ns)
   * - ``u_burst.u_ram_i``
     - 30
     - +0.523
     - none
     - 0
     - 7.2 (0)
     - -0.161 to -0.132
   * - ``u_burst.u_ram_q``
     - 28
     - +0.531
     - none
     - 0
     - 34.1 (5)
     - -0.079 to -0.050
   * - ``u_tables.u_applied``
     - 32
     - +0.451
     - a22oi_1 inv_1 (31), nor2b_1 a21o_1 (1)
     - 32
     - 16.7 (3)
     - -0.096 to -0.069
   * - ``u_tables.u_hist0``
     - 64
     - +0.325
     - a22oi_1 inv_1 (60), nor2b_1 a21o_1 (3), a21o_1 (1)
     - 64
     - 8.9 (0)
     - -0.154 to -0.119
   * - ``u_tables.u_hist1``
     - 64
     - +0.398
     - a22oi_1 inv_1 (61), nor2b_1 a21o_1 (3)
     - 64
     - 8.5 (0)
     - -0.087 to -0.041
   * - ``u_tables.u_hist2``
     - 64
     - +0.418
     - a22oi_1 inv_1 (64)
     - 64
     - 9.8 (0)
     - -0.176 to -0.120
   * - ``u_tables.u_hist3``
     - 64
     - +0.325
     - a22oi_1 inv_1 (59), nor2b_1 a21o_1 (3), others (2)
     - 64
     - 26.8 (29)
     - -0.183 to -0.125
   * - ``u_tables.u_rpt``
     - 64
     - -0.127
     - a22oi_1 inv_1 (56), a mux with a buffer or an inverter pair ahead (5),
       nor2b_1 a21o_1 (2), a21o_1 (1)
     - 64
     - 27.1 (7)
     - -0.186 to -0.119

The burst buffers' bits go straight into their registers (``u_burst.word_i``
and ``word_q``). Every table bit passes the two gates of its register's
enable mux (``read_pending`` of ``u_postime``), and some a buffer or an
inverter pair too. A gate counts as an enable mux where it reads the
register's own output, directly or through one more gate.

Commands
--------

``make speed-whatif`` runs the four timings and the tables on release 1.1 as
``make release RELEASE=1.1`` and ``make signoff`` build it under
``build/releases/1.1``, reading the SPEF of that sign-off run (run record
*Sign-off 05*), and writes ``build/grade_150/release_1_1/tables.rst``. Run so,
it gave the tables of this record unchanged, in 4.6 minutes. ``make
test-speed-whatif`` shows the timing refusing a missing SPEF and the tables
refusing a run cut short. By hand, both scripts also stopped with exit 1 on a
constraint file without the ``stop_req`` bound, on an unparsed line and on a
missing run.

Not run
-------

- No layout of the grade was built, and no timing repair, placement or clock
  tree was tried on this one. Sign-off ran only its timing checks.
- The own script times the slow and fast corners, not the typical one, which
  only sign-off timed.
- The flow's netlist lacks the eleven antenna diodes that the SPEF names, so
  the timer warned 45 times and left their pins out. The slacks equal
  sign-off's, which reads the database with the diodes.
- The script's crossing groups repeat the selections of the crossing file. A
  bound added to the file later shows in the class table but not in the
  crossing table until the script names it.
- The enable mux is found by structure, two gates deep. A hold path through
  more gates would count as no mux.
- The slack less the uncertainty is the script's arithmetic on the timer's
  slack, and the timer checks no such margin.
- No simulation ran at 150 MHz for this record.
