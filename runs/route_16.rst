Route 16: release 4.2, delay cells kept off the shared SRAM branches
=====================================================================

Release 4.2's die of *Route 15* failed ``make sram-branches`` on two loads.
The slew repair had put a ``buf_1`` on ``u_postime.table_read_en[4]`` and
another on the write enable of ``u_rpt``, and the setup repair after the
clock tree had put a pair of inverters behind each that drives both the
macro's ``A_REN`` (or ``A_WEN``) and the OR gate of the two enables:

.. code-block:: text

   SRAM branches: FAIL \u_tables.u_rpt.u_macro/A_REN: delay cell load_slew12594 (sg13g2_dlygate4sd1_1) also drives rebuffer13308/A (sg13g2_inv_2)
   SRAM branches: FAIL \u_tables.u_rpt.u_macro/A_WEN: delay cell load_slew12671 (sg13g2_dlygate4sd1_1) also drives rebuffer13370/A (sg13g2_inv_2)

The stage databases show where the delay came from: both cells are
``buf_1`` in ``4_cts`` and ``dlygate4sd1_1`` from ``5_1_grt`` on. The hold
repair at global route resized them. It keeps the nets that feed both an
SRAM branch and other logic as they are, but not the cells that drive those
nets, so it could still turn such a driver into a delay cell. The setup
repair after the tree had also taken out the branch buffer that the flow gave
these pins before it, so the two macro pins shared their net with the gate.

Fix
---

Commit ``79cb524`` changes two things in the flow:

- ``sram_branch_protect`` also keeps every buffer or inverter that drives a
  kept net (90 cells on this die), through each repair that keeps the nets:
  after the tree, at global route and on the routed design.
- After the repair rounds that follow the tree, SRAM input pins that share a
  net with other logic get a branch buffer once more (33 on this die), so the
  hold repair at global route has a branch of their own to delay.

The die is from commit ``79cb524`` by ``make gds GRADE=150`` at 8 threads
(1 minute 53 seconds), in release 4.0's outline and pin order, with release
4.2's RTL and netlist unchanged.

.. image:: route_16.png
   :alt: routed layout of release 4.2

Before and after
----------------

Worst slack in ns on the routed die (``make stage-classes STAGE=final``,
functional mode at 150 MHz) and ``make targets``:

.. list-table::
   :header-rows: 1

   * - Figure
     - *Route 15*
     - Route 16
   * - ``make sram-branches``
     - FAIL, 2 loads
     - PASS, 476 delay cells in front of SRAM inputs, each on its branch
   * - setup, slow / fast
     - +0.067 / +2.453
     - +0.052 / +2.373
   * - hold, slow / fast
     - +0.282 / +0.115
     - +0.299 / +0.113
   * - delay cells of the routed hold branches
     - 8
     - 22
   * - ``clk_core`` skew / insertion, slow
     - 0.394 / 2.030
     - 0.580 / 2.220
   * - standard cells (``scripts/area_units.py``)
     - 751,969 um2
     - 751,394 um2

The 22 routed hold branch cells stand in front of ``u_postime`` register
inputs behind kept ``hist_wdata`` and ``rpt_wdata`` nets, 16 of them on
``rec_data`` bits, which now miss the routed repair's 0.14 ns hold margin
because the drivers ahead of them may no longer be resized.

``clk_core`` skew rose from 0.394 to 0.580 ns, 0.020 ns inside the 0.6 ns
limit. The latest sinks are ``u_postime.min_magnitude`` registers at
2.220 ns, behind the pair of east tables round whose west end some clock
nets are routed (*Route 15*). The 33 new branch buffers moved the tree's
clusters; the tree settings are those of *Route 15*. Release 4.2 takes the
skew as measured, within its limit.

Routed die
----------

- Router DRC 0 after the seventh pass, no antenna violation after repair;
  global route ends with 910 gcell edges over the adjusted capacity, all with
  free tracks.
- The worst setup paths end at the configuration clock gate
  (``u_frontend.previous_word[14]`` to ``u_smp_config.u_cfg_gate``,
  +0.052 ns), at the first stage's metrics (+0.069 ns) and at
  ``u_smp_config.apply_ack`` (+0.112 ns).
- Every SRAM read data bit goes to its register with no cell, largest load
  7.01 fF.
- Clock trees, slow corner: ``clk_smp`` 1.279 ns insertion and 0.117 ns
  skew, ``clk_ring`` 1.090 and 0.093 ns. Reset release spread, slow corner:
  0.228 (smp), 0.490 (core) and 0.209 (ring) ns.

Sign-off's figures of this die are in run record *Release 4.2*.
