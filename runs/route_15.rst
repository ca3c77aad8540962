Route 15: release 4.2, the short take's mend in release 4.0's outline
=====================================================================

Release 4.2's RTL (design review V41-1 and V41-2, run record *Rules 02*) was
laid out by the 150 MHz flow in release 4.0's outline and pin order, from
synthesis to GDS with ``make gds GRADE=150`` at 8 threads (about 4 minutes).
Two flow changes came out of the runs below: a delay cell of its own for each
register input that misses hold behind a net kept for an SRAM branch, and a
bound of 120 um on the clock tree's sink clusters. The final die is from
commit ``aca221a`` (DEF SHA-256 ``9467a184...``); the working build rebuilt it
byte for byte at commit ``29bd208``, whose only change is a comment.

.. image:: route_15.png
   :alt: routed layout of release 4.2

Runs
----

Functional mode at 150 MHz, worst slack in ns on the routed die (``make
stage-classes STAGE=final``), and the floorplan's utilization by the
synthesized cells:

.. list-table::
   :header-rows: 1

   * - RTL and flow
     - Utilization
     - Setup, slow
     - Hold, fast
     - ``clk_core`` skew, slow
     - Kept
   * - compare of the input word in a copy of the second stage
     - 53.29%
     - +0.020
     - +0.046
     - not measured
     - no: over the floorplan's 53.10%
   * - metric registered, input word compared after its carry chain
     - 52.56%
     - +0.041
     - +0.082
     - not measured
     - no: the take's path at +0.041 ns
   * - tree split into older and newer words
     - 52.92%
     - -0.048
     - +0.103
     - not measured
     - no: the older words' taps pass both trees
   * - one tree per offset with the threshold as a row
     - 52.92%
     - +0.223
     - -0.048
     - 0.724
     - RTL kept; hold and skew repaired below
   * - the same, with the routed hold branch cells
     - 52.92%
     - +0.223
     - +0.109
     - 0.724
     - no: skew over 0.6 ns
   * - the same, with sink clusters of at most 120 um
     - 52.92%
     - +0.067
     - +0.115
     - 0.394
     - yes, release 4.2
   * - first stage registering its flags alone
     - 52.27%
     - not laid out
     - not laid out
     - not laid out
     - no: under the floorplan check's 52.5%

The take's path runs from the input register through a tree to the
configuration clock gate (31 cells at +0.041 ns in the second run). The
gate's clock arrives 0.735 ns ahead of the input register's, and the compare
behind the metric's carry chain cost a second chain; with the threshold as a
row of the tree the sign comes out of one chain.

Hold. The routed repair keeps every net that feeds both an SRAM branch and
other logic as it is, and three scan data pins stitched after
``u_postime.hist_wdata`` bits (``min_magnitude[22]``, ``reference_quarter[19]``
and ``[22]``) stayed at -0.073 to -0.055 ns after it. They were late because a
clock net of ``u_postime`` went round the ``u_rpt`` and ``u_hist3`` pair. The
repair now ends by putting a delay cell in front of every register input
under its hold margin behind a kept net (8 cells) and repairing once more.

Skew. Detailed routing took five clock nets of ``clk_core`` round the west
end of the ``u_rpt`` and ``u_hist3`` pair, up to 2,149 um of wire on nets
whose pins span 335 to 624 um, because no vertical routing layer crosses the
tables. The tree builder's estimate gives such a net its straight length.
25 registers of ``u_postime`` arrived 2.2 to 2.52 ns against a bulk of 1.8 to
2.1 ns, for 0.724 ns of skew. With the sink clusters limited to 120 um the
tree came out different, with six such nets, and a skew of 0.394 ns and an
insertion delay of 2.030 ns. The bound does not keep a net from going round a
pair; it changed the tree, and the skew of each new layout has to be read.

Routed die
----------

- Overflow 0, router DRC 0, no antenna violation after repair.
- Setup +0.067 / 0.000 ns slow and +2.453 ns fast; hold +0.282 ns slow and
  +0.115 ns fast, in ``func``. The worst setup paths start at
  ``u_smp_config.cfg_sync_pattern`` and end at the first stage's metrics
  (+0.067 ns), at ``u_smp_config.apply_ack`` (+0.071 ns) and at the
  configuration clock gate (+0.097 ns).
- Clock trees, slow corner (``make targets``): ``clk_core`` 2.030 ns insertion
  and 0.394 ns skew, ``clk_smp`` 1.281 and 0.116 ns, ``clk_ring`` 1.085 and
  0.085 ns; reset release spread 0.229 (smp), 0.435 (core) and 0.212 (ring) ns.
- Scan chains of 577 flip-flops (four on ``clk_smp``), 891 (three on
  ``clk_core``) and 862 (``clk_ring``), spare flip-flops included.
- Standard cells 751,969 um2 by ``scripts/area_units.py`` on the routed DEF
  (release 4.1: 748,571), ``u_frontend`` 105,963 um2 (release 4.1: 107,402).
  Cells and macros without fill: 1,482,303 um2.

Not run
-------

The per-unit power split and the clock tree's cells by kind were not run for
this layout; sign-off's power figures are in run record *Release 4.2*.
