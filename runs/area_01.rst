Area 01: where release 3.0's cell area lies
===========================================

Release 3.0 starts at 53.58% in release 1.1's outline, over the planned 53%.
This record measures its cell area by unit and by kind of cell before any RTL
change, on the counted basis of both utilization checks, and lists the
registers that hold no information. It is the measurement that the plan's
*Release 3.1* section asks for (review items AR-1 and AR-2).

The counted basis is the synthesized netlist before scan replacement, without
hold, tie, tap or spare cells, so every register is a plain
``sg13g2_dfrbpq_1`` or ``sg13g2_dfrbp_1`` of 49.0 um2. ``scripts/area_units.py``
sums the LEF area of each cell by unit and kind. A cell named with a unit's
prefix counts to that unit, and an unnamed cell to the unit of the nearest
named cell that it feeds, so the split between units is an approximation and
the totals are exact. The routed die is read from its final DEF, with the
clock and reset trees as rows of their own and fill, taps, ties, antenna
diodes and spare cells apart.

Synthesized area
----------------

``make synth GRADE=150`` at commit ``c16bf92`` (release 3.0's RTL), 42,770
cells, 6,081 registers:

.. list-table:: Release 3.0, synthesized cells by unit and kind (um2)
   :header-rows: 1

   * - Unit
     - Registers
     - Clock gates
     - Logic
     - Buffers and inverters
     - Total
   * - ``u_burst``
     - 10,826
     - 0
     - 2,362
     - 279
     - 13,468
   * - ``u_clocks``
     - 492
     - 31
     - 18
     - 0
     - 541
   * - ``u_cordic``
     - 59,550
     - 0
     - 74,708
     - 11,808
     - 146,066
   * - ``u_core_config``
     - 2,204
     - 0
     - 584
     - 330
     - 3,119
   * - ``u_core_snapshot``
     - 3,282
     - 0
     - 827
     - 524
     - 4,634
   * - ``u_correlator``
     - 74,822
     - 0
     - 106,961
     - 9,821
     - 191,604
   * - ``u_frontend``
     - 33,361
     - 0
     - 54,303
     - 6,368
     - 94,033
   * - ``u_loop``
     - 9,702
     - 0
     - 11,249
     - 1,796
     - 22,747
   * - ``u_postime``
     - 54,724
     - 185
     - 37,750
     - 6,575
     - 99,235
   * - ``u_regs``
     - 31,843
     - 0
     - 13,926
     - 5,207
     - 50,976
   * - ``u_ring``
     - 9,798
     - 771
     - 2,005
     - 1,032
     - 13,606
   * - ``u_smp_config``
     - 4,072
     - 0
     - 1,208
     - 608
     - 5,888
   * - ``u_smp_snapshot``
     - 3,282
     - 0
     - 764
     - 501
     - 4,547
   * - ``u_tables``
     - 0
     - 0
     - 54
     - 49
     - 103
   * - total
     - 297,959
     - 987
     - 306,721
     - 44,901
     - 650,568

The whole netlist is 650,582 um2 with 14.5 um2 of tie cells
(``apart: tie 14.5, tap 0.0, fill 0.0, antenna 0.0, spare 0.0, all cells 650582.2 um2``).
The eight macros take 707,811 um2 and the core 2,535,261 um2, so the start is
53.58%. One point of utilization is 25,353 um2, and the band of 52.5% to
53.0% asks 14,705 to 27,381 um2 out of the cells.

The plan estimates logic cells, not area, by group. Against its estimate
(*Size*), release 3.0 counts 13,095 logic cells in the correlator (9,000),
9,721 in the CORDIC (6,000), 6,966 in position, timing, tables and the loop
filter (6,000), 6,449 in the front end (4,000) and 4,275 in the ring,
crossings and control (6,000), 40,506 in all against 31,000
(``flow/unit_cells.py``).

Registers take 46% of the cell area and logic 47%. The CORDIC is the
second largest unit and holds 1,215 registers, 59,550 um2.

Routed area
-----------

The final DEF of the same release (``make gds GRADE=150``, record *Route 11*):

.. list-table:: Release 3.0, routed standard cells by unit and kind (um2)
   :header-rows: 1

   * - Unit
     - Registers
     - Clock gates
     - Logic
     - Buffers and inverters
     - Hold delay
     - Total
   * - clock tree
     - 0
     - 771
     - 0
     - 17,952
     - 0
     - 18,723
   * - reset tree
     - 0
     - 0
     - 38
     - 13,668
     - 0
     - 13,706
   * - top
     - 0
     - 0
     - 0
     - 722
     - 0
     - 722
   * - ``u_burst``
     - 14,052
     - 0
     - 2,326
     - 2,634
     - 1,920
     - 20,933
   * - ``u_clocks``
     - 637
     - 31
     - 20
     - 240
     - 33
     - 960
   * - ``u_cordic``
     - 77,190
     - 0
     - 74,788
     - 13,800
     - 1,268
     - 167,046
   * - ``u_core_config``
     - 2,863
     - 0
     - 588
     - 430
     - 0
     - 3,881
   * - ``u_core_snapshot``
     - 4,260
     - 0
     - 846
     - 1,277
     - 64
     - 6,447
   * - ``u_correlator``
     - 97,136
     - 0
     - 107,318
     - 13,639
     - 78
     - 218,171
   * - ``u_frontend``
     - 43,393
     - 0
     - 54,292
     - 9,094
     - 1,664
     - 108,443
   * - ``u_loop``
     - 12,603
     - 0
     - 11,208
     - 2,043
     - 0
     - 25,853
   * - ``u_postime``
     - 71,104
     - 185
     - 38,184
     - 18,385
     - 568
     - 128,427
   * - ``u_regs``
     - 41,492
     - 0
     - 13,918
     - 5,998
     - 0
     - 61,408
   * - ``u_ring``
     - 12,739
     - 0
     - 2,003
     - 1,448
     - 379
     - 16,569
   * - ``u_smp_config``
     - 5,274
     - 0
     - 1,212
     - 796
     - 0
     - 7,283
   * - ``u_smp_snapshot``
     - 4,258
     - 0
     - 760
     - 510
     - 0
     - 5,528
   * - ``u_tables``
     - 0
     - 0
     - 54
     - 5,155
     - 4,603
     - 9,812
   * - total
     - 387,002
     - 987
     - 307,555
     - 107,792
     - 10,576
     - 813,913

Apart: ``tie 14805.5, tap 0.0, fill 954042.4, antenna 5.4, spare 8505.9, all cells 1791271.8 um2``.
The routed cells take 813,913 um2, 163,345 um2 more than the synthesized
ones: 89,043 um2 from scan replacement (a scan flip-flop with reset takes
about 63.5 um2 against 49.0), 32,429 um2 for the clock and reset trees,
10,576 um2 of hold delay cells (4,603 um2 of them on the SRAM branches of
``u_tables``) and the rest port buffers and repair.

Registers that hold no information
----------------------------------

The release's synthesis keeps every register under its RTL name, so that the
rtl check pairs RTL and netlist register by register. A probe synthesis with
the register policy free (``SYNTH_REGISTER_POLICY=free make synth-variant
GRADE=150 SYNTH_DIR=build/grade_150/synth_free30``) drops or joins registers
that are constant or equal to another from reset on. It has 5,964 registers
and 632,485 um2 of cells, 52.87%, 18,097 um2 less. The registers that it
drops beyond the release's own synthesis:

.. list-table:: Registers dropped by the probe, by register group
   :header-rows: 1

   * - Group
     - Registers
     - Found as
   * - ``u_cordic.z``
     - 70
     - 38 constant 0, 8 constant 1, 24 equal to another bit of the stage
   * - ``u_cordic.x``
     - 1
     - equal to a bit of ``y`` (``x[1][0]``)
   * - ``u_postime`` phase chain
     - 17
     - bit 0 of ``first_phase``, ``reference_phase``, ``reference_difference``,
       ``difference``, ``difference_sum`` and the low bits of ``row_sum_q`` and
       ``row_carry_q``, constant 0 or unread because the CORDIC phase is even
   * - ``u_regs`` status
     - 9
     - reserved status bits, constant 0
   * - ``u_smp_snapshot``, ``u_core_snapshot``
     - 7
     - reserved status bits, constant 0
   * - ``u_correlator.fifo_data_q``
     - 7
     - bits 31:25, equal to bit 24
   * - ``u_loop`` terms
     - 3
     - bits 31:30 of both terms, equal to the error's sign
   * - ``u_frontend.header_i``
     - 3
     - constant 0

By unit the probe saves 11,142 um2 in ``u_cordic``, 2,549 in
``u_postime``, 1,818 in ``u_regs``, 1,304 in ``u_loop``, 484 in
``u_correlator`` and 800 in the rest. The 117 registers are worth 5,733
um2; the rest is logic that the constants simplify and buffers that a
register with fewer loads no longer needs.

The probe cannot see registers that hold copies only for the values that the
design feeds them. The CORDIC is the clearest case: its inputs are 25-bit
window sums, so bits 27:26 of every ``X`` and ``Y`` register copy bit 25
(*CORDIC* in the plan gives the bound), 68 registers that no synthesis can
prove constant.

What follows
------------

The CORDIC alone holds most of the margin, so it is changed first, at the
cause of each register: ``Z`` by the turns taken and the parity of the
angles, ``X`` and ``Y`` by their bound. The loop filter's sign copies and
the Q word's sign copies come next. The result is in record *Area 02*.
