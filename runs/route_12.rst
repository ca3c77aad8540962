route_12: release 3.1, the die in fewer cells
=============================================

Release 3.1 is release 3.0's function with 156 fewer registers (run record
*Area 02*), laid out by the same 150 MHz flow (``make gds GRADE=150``) in
release 1.1's outline and pins. No script, constraint or setting of the flow
changed. This record gives the flow's run on the RTL at commit ``d5beefc``
(8 threads), built again from synthesis in a clean clone of that commit with
the same DEF, byte for byte (SHA-256 ``213c2081...``), and sets it against
release 3.0's run of record *Route 11*.

.. image:: route_12.png
   :alt: the routed die of release 3.1

The routed die, drawn by ``make image-readme GRADE=150``: the eight SRAMs by
instance name, the cells coloured by unit, the 33 spare sets in black and
enlarged. ``u_cordic`` (red) fills less of the rows under the history tables
than in release 3.0.

Stages
------

The whole flow took 1 min 2 s from synthesis to placement and 2 min 26 s
from there to GDS.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup func slow / fast (ns)
     - Setup shift slow / fast (ns)
     - Hold slow / fast (ns)
     - Other
   * - placed
     - +0.394 / +1.937
     - +0.661 / +2.824
     - no hold repair yet
     - ideal clocks, 52.71% at the floorplan, 57.86% placed
   * - tree
     - +0.211 / +2.225
     - +2.288 / +2.896
     - +0.119 / +0.101
     -
   * - global route
     - +0.180 (slow)
     - not timed
     - not timed
     - overflow 0
   * - routed
     - +0.350 / +2.151
     - +1.658 / +2.937
     - +0.237 / +0.105
     - 0 router violations, 0 antenna violations

Endpoints by class
------------------

``make stage-classes GRADE=150 STAGE=place|cts|grt|final``, worst slack of
setup, recovery and bounds in ``func`` at the slow corner (ns), release 3.0
then release 3.1 at each stage. No endpoint fails in any mode or corner at
any stage. The sign-off column is read on the SPEF of each release's
150 MHz record run (``make stage-classes GRADE=150 STAGE=signoff``).

Each cell gives release 3.0 / release 3.1.

.. list-table::
   :header-rows: 1

   * - Class
     - placed
     - tree
     - global route
     - routed
     - sign-off SPEF
   * - position chain, ``u_postime``
     - +0.790 / +0.942
     - +0.770 / +0.930
     - +0.494 / +0.755
     - +0.213 / +0.536
     - +0.294 / +0.592
   * - register to register, ``u_cordic``
     - +0.592 / +0.394
     - +0.704 / +0.590
     - +0.344 / +0.639
     - +0.440 / +0.641
     - +0.510 / +0.731
   * - register to register, ``u_postime``
     - +0.522 / +0.830
     - +0.782 / +0.596
     - +0.751 / +0.495
     - +0.489 / +0.350
     - +0.574 / +0.423
   * - loop filter last stage, ``u_loop``
     - +1.052 / +0.847
     - +1.092 / +0.827
     - +1.355 / +1.242
     - +1.059 / +1.040
     - +1.131 / +1.102
   * - register to register, ``u_core_config``
     - +1.654 / +2.340
     - +1.361 / +2.621
     - +1.361 / +2.619
     - +1.058 / +2.495
     - +1.092 / +2.540
   * - register to register, ``u_loop``
     - +1.345 / +1.299
     - +1.417 / +1.257
     - +1.316 / +1.258
     - +1.243 / +1.265
     - +1.296 / +1.328
   * - SRAM read, burst buffer
     - +0.472 / +0.473
     - +0.503 / +0.561
     - +0.503 / +0.561
     - +0.503 / +0.513
     - +0.501 / +0.511
   * - SRAM read, tables
     - +0.713 / +0.576
     - +0.679 / +0.594
     - +0.679 / +0.594
     - +0.665 / +0.541
     - +0.658 / +0.537
   * - sample bus
     - +1.017 / +0.457
     - +0.406 / +1.939
     - +0.406 / +1.756
     - +0.482 / +0.753
     - +0.502 / +0.791
   * - register to register, ``u_frontend``
     - +1.563 / +1.342
     - +0.635 / +0.644
     - +0.603 / +0.595
     - +0.518 / +0.637
     - +0.604 / +0.701
   * - register to register, ``u_correlator``
     - +1.063 / +0.770
     - +0.302 / +0.211
     - +0.657 / +0.828
     - +0.582 / +0.722
     - +0.636 / +0.769
   * - record port
     - +1.595 / +1.378
     - +1.056 / +1.101
     - +1.056 / +1.183
     - +0.949 / +1.164
     - +1.024 / +1.276
   * - crossing
     - +1.263 / +0.661
     - +1.357 / +1.086
     - +1.357 / +1.083
     - +1.407 / +1.304
     - +1.402 / +1.307
   * - all classes
     - +0.472 / +0.394
     - +0.302 / +0.211
     - +0.344 / +0.426
     - +0.213 / +0.350
     - +0.294 / +0.423

The CORDIC's own paths lose 0.2 ns at placement, where the adders of its
first iteration are now the unit's worst (``x[0][3]`` to ``x[1][25]``,
26 cells), and gain 0.2 ns from the tree on. The worst path of the die is in
``u_postime`` from the tree on: ``row_carry_q[1]`` to ``timing[15]``, the
sum of the common phase's two rows and the correction, +0.350 ns routed and
+0.423 ns on the sign-off SPEF.

Position chain
--------------

The chain's launch stage is the CORDIC's last, whose ``Z`` now holds bits
15:1. Its routed slack is +0.536 ns, +0.323 ns better than release 3.0's,
so none of the remedies that the plan allows was needed and no removal was
reverted. Its worst path routed:

.. code-block:: text

   Startpoint: u_cordic.z[16][5]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_postime.difference[18]$_SDFFE_PP0P_ (rising edge-triggered flip-flop clocked by clk_core)
     1.41    1.41   clock network delay (propagated)
     0.58    1.98 ^ u_cordic.z[16][5]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
     0.22    2.21 ^ load_slew12949/X (sg13g2_buf_1)
     ...      (four more buffers of the phase's fan-out, 20 gates)
     0.08    6.97 v _43787_/Y (sg13g2_inv_1)
     0.00    6.97 v u_postime.difference[18]$_SDFFE_PP0P_/D (sg13g2_sdfrbpq_1)
     1.32    7.99   clock network delay (propagated)
             0.54   slack (MET)

It ends in an inverter, not a hold delay cell. Of the chain's 116 data pins
(``first_phase``, ``difference``, ``difference_sum`` and the
``reference_*`` registers), release 3.0 had two behind a hold delay cell
(``difference[7]`` and ``reference_difference[18]``) and release 3.1 has
none, counted in each final netlist: the hold of the chain's endpoints is
met by the tree and by the short paths before they join (review item V3-3).

``u_core_config``
-----------------

In release 3.0 the class fell from +2.525 ns (release 2.1) to +1.058 ns on
``u_cordic.tag[14][0]`` to ``u_core_config.cfg_ki[0]``. The path's logic is
the take of a new set: an ``and2``, a ``nor2`` and a ``nand3b`` form the take
from the CORDIC's tags, the request and the acknowledge, and an ``a22oi``
chooses each field's new or held value. The rest of the 14 cells were six
``buf_1`` repair buffers in series on the take net, which fans out to every
field of the set, 1.84 ns between them:

.. code-block:: text

   0.22    3.53 v _37904_/Y (sg13g2_nand3b_1)
   0.35    3.88 v rebuffer15896/X (sg13g2_buf_1)
   0.28    4.16 ^ rebuffer15502/Y (sg13g2_inv_1)
   0.30    4.46 ^ rebuffer14211/X (sg13g2_buf_1)
   ...     (rebuffer14212 to rebuffer14215)
   0.40    6.10 ^ rebuffer14216/X (sg13g2_buf_1)
   0.23    6.32 v _45192_/Y (sg13g2_a22oi_1)

The RTL was not at fault: the take's logic is that of release 2.1, and the
loss was the repair's buffering of one high-fanout net (review item V3-2).
In release 3.1 the take net is driven through a ``buf_4`` and the class is
back at +2.495 ns routed (``u_cordic.tag[14][1]`` to ``cfg_freq_base[9]``).
No change was made for it.

Hold and the SRAM reads
-----------------------

Hold is met at every stage from the tree on, +0.105 ns at the fast corner
routed and +0.103 ns on the sign-off SPEF. Every SRAM read data bit goes to
its register with no cell, the largest load 6.56 fF on the sign-off SPEF
(limit 10 fF), and 407 read registers are placed beside their pins, three
fewer than in release 3.0, because synthesis removes the three burst buffer
read bits that the CORDIC no longer reads (``word_i[26]``, ``word_q[27:26]``).

Area
----

The routed cells by unit against release 3.0's are in run record *Area 02*:
16,912 um2 fewer routed cells, 22,736 um2 of them in ``u_cordic``.

Not run
-------

- The ``shift`` and fast-corner columns and the hold tables by class are in
  the tables that ``make stage-classes`` writes, not copied here.
- No remedy of the position chain was tried, since none was needed.
