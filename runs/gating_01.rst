Gating 01: release 3.1's enables and clock tree, and the gated synthesis
=========================================================================

Release 3.1 has 32 clock gates for 5,925 registers. This record measures its
enables, its clock tree and the saving that gating can reach before any
change (review items V31-1 and V31-2), finds why synthesis left the enables
as multiplexers, and gives the go or no-go figures of the gated netlist and
the outline fixed at release 4.0's RTL freeze. Every power figure here is an
estimate: typical corner, zero-delay activity of the running workload.

Inputs
------

Release 3.1 was synthesized again from commit ``c4ca978`` (``make synth
GRADE=150``, 41,087 cells, 5,925 registers, 32 gates, the same netlist as the
release's). Its routed database is the one that ``make gds GRADE=150`` built at
that commit (DEF SHA-256 ``213c2081...``, the released DEF). The workload
activity at both grades comes from ``make power-activity`` on its hand-off
netlist, and the split from ``make power-split``, which gives the figures of
run record *Power 02* again (64.173 and 57.400 mW).

Enables by unit
---------------

``scripts/gating_table.py`` reads the synthesized netlist and the register
record. A register with an enable is one whose data input holds its output
for some value of one net, found from the cells' Liberty functions over a
cone of up to 14 inputs. Bits of one vector whose hold is spread over several
nets are grouped by vector name, so the group counts are good to about 15%
(the same script gives 300 groups on the routed netlist). Gated means behind
a gate below the root.

.. list-table:: Release 3.1, synthesized netlist
   :header-rows: 1

   * - Unit
     - Registers
     - With an enable
     - Gated
     - Groups of 1 / 2-3 / 4-7 / 8-15 / 16-31 / 32-63 / 64+
   * - ``u_cordic``
     - 1,072
     - 1,038
     - 0
     - 1 / 0 / 0 / 0 / 0 / 7 / 10
   * - ``u_correlator``
     - 1,520
     - 597
     - 0
     - 10 / 1 / 1 / 13 / 16 / 2 / 0
   * - ``u_postime``
     - 1,117
     - 741
     - 352
     - 19 / 5 / 4 / 4 / 7 / 5 / 3
   * - ``u_frontend``
     - 681
     - 321
     - 0
     - 47 / 5 / 6 / 8 / 0 / 1 / 1
   * - ``u_regs``
     - 650
     - 634
     - 0
     - 35 / 3 / 2 / 6 / 3 / 3 / 4
   * - ``u_ring``
     - 200
     - 121
     - 121
     - 0 / 0 / 0 / 0 / 0 / 1 / 1
   * - ``u_loop``
     - 195
     - 192
     - 0
     - 0 / 1 / 0 / 1 / 1 / 2 / 1
   * - ``u_burst``
     - 218
     - 19
     - 0
     - 9 / 0 / 0 / 1 / 0 / 0 / 0
   * - configuration and snapshot units
     - 262
     - 253
     - 0
     - 3 / 0 / 0 / 0 / 1 / 2 / 2
   * - ``u_clocks``
     - 10
     - 0
     - 0
     - none
   * - total
     - 5,925
     - 3,916
     - 473
     - 124 / 15 / 13 / 33 / 28 / 23 / 22

The 352 gated registers of ``u_postime`` are the table captures behind the
six gates that the RTL instantiates, and are not registers with an enable.
Of the 3,916 registers with an enable, 121 (``u_ring``) were behind a gate.
Eight enabled registers could not be put in a group and are listed by the
script (the snapshot acknowledges, four ``resp_rdata`` bits, ``smp_step[0]``
and ``stop_cycles[0]``).

Why the enables stayed multiplexers
-----------------------------------

The synthesis script asked for gating, but the synthesis reported 25 gates
for 121 bits. Probe runs on the full netlist found two causes. Synthesis keeps
the multiplexer of every register whose asynchronous clear is not timed to
the register's own clock, and of every enable that an exception reaches.
Each domain's clear passes the test-mode bypass of its reset synchronizer,
whose select ``test_mode`` had no input delay (the case analysis holds it),
and the clears of the reset ports and the ready-flag clears carried
exceptions from their ports and synchronizer cells. Only the ring node's
registers, loaded from the port ``ring_in_valid``, were gated. A port can be
timed to one clock only, so ``test_mode`` was given ``clk_core`` in a
synthesis view of the constraints, the reset ports' bounds were left out of
that view, and the ready-flag clears were bounded from their launch clocks
instead of their cells (the same paths). That frees the ``clk_core`` domain:
1,833 bits in 328 gates. The ``clk_smp`` and ``clk_ring`` domains stay
blocked, so their enable groups, and the table data words of ``u_postime``
whose data paths carry exceptions, are gated in the RTL behind
``ssw_clock_gate``.

Clock tree of release 3.1
-------------------------

``scripts/clock_tree_table.tcl`` on the routed database; insertion and skew
from ``scripts/clock_report.tcl`` at the slow corner with extracted wires.

.. list-table::
   :header-rows: 1

   * - Clock
     - Tree cells (gates included)
     - Kinds
     - Sinks
     - Sinks per leaf net (mean, max)
     - Levels
     - Insertion / skew (ns)
   * - ``clk_core``
     - 758
     - 409 ``buf_2``, 158 ``buf_8``, 106 ``buf_4``, 22 ``buf_16``, 13 ``buf_1``, 42 inverters, 7 gates, 1 delay cell
     - 2,685
     - 4.7, 8
     - 12 (402 ``buf_2`` at level 10)
     - 1.595 / 0.290
   * - ``clk_smp``
     - 374
     - 199 ``buf_4``, 107 ``buf_8``, 12 ``buf_16``, 4 ``buf_2``, 52 inverters
     - 2,450
     - 8.0, 8
     - 8
     - 1.092 / 0.086
   * - ``clk_ring``
     - 196
     - 63 ``buf_4``, 28 ``buf_8``, 18 ``buf_16``, 62 inverters, 25 gates
     - 866
     - 7.3, 8
     - 6
     - 0.890 / 0.100

The clock network drew 14.35 mW at 150 MHz and 12.77 mW at 133 MHz. Shared
out by the sinks below each tree cell, ``u_correlator`` took 3.77 mW,
``u_cordic`` 3.10, ``u_postime`` 2.78, ``u_frontend`` 1.86, ``u_burst`` 0.66,
``u_loop`` 0.56 and the rest 1.62 at 150 MHz.

The saving that gating can reach
--------------------------------

``scripts/gating_saving.py`` takes each group's duty (the share of cycles in
which its enable is 1, from the workload SAIF), the clock energy of its
registers from the typical Liberty (clock pin, data equal to output) and their
share of their leaf buffer's power, and charges one ``sg13g2_slgcp_1`` per
eight bits, always clocked. 2,782 registers have an exact duty. 1,007 whose
hold is spread over several nets get a range between no saving and a duty
bounded by their output toggles.

.. list-table:: Estimated saving of gating release 3.1
   :header-rows: 1

   * -
     - 150 MHz workload
     - 133 MHz workload
   * - clock power of the registers with an enable and their leaf share
     - 16.40 mW
     - 14.61 mW
   * - gates and their cost
     - 659, 1.22 mW
     - 659, 1.08 mW
   * - net saving
     - 8.8 to 13.1 mW (13.8% to 20.6%)
     - 7.9 to 11.7 mW (13.7% to 20.4%)
   * - target (15%)
     - 9.6 mW
     - 8.6 mW

By unit at 150 MHz the saving is 3.3 to 4.0 mW in ``u_cordic``, 2.5 to 3.4
in ``u_postime``, 0.0 to 2.3 in ``u_correlator``, 0.6 to 0.9 in
``u_frontend`` and 0.8 in ``u_loop``. The estimate leaves out the enable logic
that goes, the gates' output nets and a change of the tree.

Gated synthesis, go or no-go
----------------------------

``make synth GRADE=150`` at the RTL freeze (commit ``53f0905``): 33,947 cells,
5,925 registers, 390 gates (one root gate, 61 in the RTL, 328 inferred), and
synthesis reports its estimate met at 150 MHz but for the reset flag clear
of the burst buffer (0.50 ns over, as in release 3.1, closed by the layout).
Every register is kept under its RTL name, and ``make equiv`` proves the
netlist equal to the RTL.

.. list-table:: Registers with an enable behind a gate, release 4.0
   :header-rows: 1

   * - Unit
     - Gated by synthesis
     - Gated by the RTL
     - Left with a multiplexer
   * - ``u_cordic``
     - 1,038
     - 0
     - 0
   * - ``u_postime``
     - 478
     - 240 (table data words, record count)
     - 23
   * - ``u_loop``
     - 192
     - 0
     - 0
   * - ``u_correlator``
     - 0
     - 597
     - 0
   * - ``u_frontend``
     - 0
     - 313
     - 8
   * - ``u_regs``
     - 0
     - 624
     - 10
   * - ``u_ring``
     - 121
     - 0
     - 0
   * - configuration and snapshot units
     - 0
     - 249
     - 4
   * - ``u_burst``
     - 4
     - 0
     - 15
   * - total
     - 1,833
     - 2,023
     - 60 (98.5% gated)

The 60 left are groups under the minimum width of four bits (control flags,
``access_state``, ``opened``, ``closed``, request and acknowledge levels),
the burst buffer's ``boundary`` (9 bits) and ``smp_step`` (4), whose
crossings are exceptions, and in ``u_postime`` ``table_addr`` (8),
``row_carry_q`` (5, a synchronous reset beside its enable) and 2-bit
counters. Synthesis gates no more than six register clock pins behind one
gate (the direct fanout limit of the plan's clock tree section).

The gated netlist's utilization by the project's check is 50.64% in
release 1.1's outline (release 3.1: 52.71%), under the band of 52.5% to
53.0%. The power estimate of the gated netlist was made on its routed die
(run record *Power 03*): 28% under release 3.1 at both grades, against the
15% target. GO.

Trial placement and the groups that keep their multiplexers
------------------------------------------------------------

The gated netlist was placed in release 1.1's outline (``make place
GRADE=150`` before the outline changed) and the class tables timed the clock
gate enables against a lead of 0.5 ns at the slow corner (0.3 ns fast),
taken off their setup slack. The worst enable was +0.364 ns at the slow
corner (``u_loop.candidate[0]`` into its gate, 322 enables of ``clk_core``),
+1.205 ns on ``clk_smp`` and +16.8 ns on ``clk_ring``, so no group was given
back its multiplexer before the freeze.

Outline
-------

``scripts/fit_outline.py`` fits the core to the synthesized cells and macros
(1,283,935 um2) at 52.7% and 1.4:1 on whole sites and rows: 1,847.04 x
1,319.22 um, 52.69%, with release 1.1's margins (die 1,887.36 x 1,364.58 um,
2,575,455 um2). The south row (``u_ram_i``, the gap, ``u_ram_q``,
``u_applied``) needed 1,862.30 um with release 1.1's 40 um gap. Release 3.1's
routed DEF holds no cell but fill and ties in that gap and no routed wire
below the top of the burst buffers, so the gap is now 10 um and the row needs
1,837.30 um with 5 um to ``u_applied`` (9.74 um spare). The east stack keeps
its arrangement with channels of 192.78 um.
