Release 2.1
===========

Release 2.1 of ``gallego_ssw`` is the 150 MHz grade: release 2.0 with the
fixes of findings F-1 and F-5, made in the metal and via layers only on
release 2.0's spare cells (run record *ECO 02*). Its commit is ``c78aaef``.
Release 1.1 stays the 133 MHz grade.

Clean checkout
--------------

A clean clone beside the working tree, with its own build folder under
``/var/cache``, built everything from committed files:

- ``make release RELEASE=2.0``: release 2.0 rebuilt from commit ``7b746c7``
  from an empty build folder, on 8 threads; its DEF equals the released one
  by SHA-256.
- ``make eco GRADE=150``: the change on that database, DEF SHA-256
  ``a9f56d288f39a534...``, byte for byte that of the working build of run
  record *ECO 02*; the GDS equals the working build's record for record,
  apart from the date stamps of its library and cell headers.
- ``signoff run signoff/gallego_ssw_150.toml --record -j 6 --out
  build/signoff/record`` at commit ``cd0a43d``, 1,633 s, which wrote the
  grade's rows of ``runs/signoff.csv`` (part of its check lines):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        17 of 17 items passed, 204 s
   PASS  equiv        6 of 6 items passed, 246 s
   PASS  slack        36 of 36 items passed, 305 s
   PASS  coverage     3 of 3 items passed, 331 s
   PASS  frozen       7 of 7 items passed, 380 s
   PASS  power        5 of 5 items passed, 609 s
   PASS  gatesim      24 of 24 items passed, 790 s
   PASS  routing      6 of 6 items passed, 911 s
   PASS  lvs          12 of 12 items passed, 1416 s
   PASS  ir           2 of 2 items passed, 1441 s
   PASS  drc          3 of 3 items passed, 1458 s
   PASS  rtl          7 of 7 items passed, 1585 s
   PASS  mutants      2 of 2 items passed, 1615 s
   SIGNOFF PASS gallego_ssw_150: 30 passed; not applicable: rebuilt, levels, faults, record

Its figures: setup +0.412 / +2.083 ns in ``func`` (slow / fast) and +2.199 /
+2.933 ns in ``shift``, hold +0.309 / +0.101 ns in both modes, recovery
+1.413 ns (slow) and removal +0.348 ns (fast); power 62.6 mW over the 163.44
us in which the workload's clocks run, and IR drop 0.139% (1.66 mV) on VDD
and 0.155% (1.86 mV) on VSS; 39,819 logic cells; 590 KLayout rules without a
marker; LVS compared 325,253 instances, 51,835 nets and 195 ports without a
fault; the mutation check caught 28 of 30 and 19 of 20 in control logic; the
rtl check rests 103 of 19,812 compare points on random cycles; ``frozen``
counted 0 cells added, removed, resized or moved and 32 nets rerouted.

A first full run at commit ``d0b6831`` passed too (SIGNOFF PASS, 30 checks,
2,280 s) with the same figures but power and IR drop, which it still took
over the whole simulation: 3.653 mW and 0.0086% (run record *Power 01*). An
earlier start at ``09341e0`` stopped at the design check, ``fail bench/runs:
14 runs (at most 12)``, since the two new runs had joined the bench list;
they now run beside it.

Release run
-----------

The commits from ``cd0a43d`` to ``c78aaef`` change only documents, the
record of ``runs/signoff.csv``, the tool notes, the power split's scripts and
its simulator command, a variable of the errata runs' make fragment and
``make eco``'s prerequisites; no source, constraint, flow script or bench
file that sign-off reads. A second clean clone, checked out at ``c78aaef``,
ran ``make release RELEASE=2.0`` (4 min, the DEF equal to the released one),
``make eco GRADE=150`` (1 min, DEF SHA-256 ``a9f56d28...`` again), and then
``signoff run signoff/gallego_ssw_150.toml --release -j 6 --out
build/signoff/release``, 1,886 s in all:

.. code-block:: text

   PASS  lvs          12 of 12 items passed, 1415 s
   PASS  drc          3 of 3 items passed, 1501 s
   PASS  mutants      2 of 2 items passed, 1561 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS gallego_ssw_150: 31 passed; not applicable: rebuilt, levels, faults

Nothing was open: ``signoff/pending`` holds no row. The record check compared
the run's figures with the rows of ``runs/signoff.csv`` that the record run
wrote, and every one agreed.

Rebuilds of the earlier releases from a third clean clone: ``make release
RELEASE=1.0`` in 453 s and ``make release RELEASE=1.1`` in 402 s, each with
its DEF equal to the released one; release 2.0 was rebuilt in each of the
clones above.

``make signoff RELEASE=2.1``
---------------------------

The release's documented sign-off command was run once as one command, from
a clean clone of commit ``11f699b``, which names ``c78aaef`` as release 2.1
(review item RV-7). It rebuilt release 2.0 inside release 2.1's work tree,
made the change, wrote the views, ran the sign-off command and every own
check, held the DEF to ``releases/release_2.1.sha256`` and ran ``make
eco-reproduce``. It ended with exit status 2 after 2,221 s:

.. code-block:: text

   ERROR equiv        0 of 1 items passed, 33 s
           error run: files.synth: there is no file build/grade_150/synth/gallego_ssw.v
   ERROR gatesim      12 of 13 items passed, 434 s
           error synth/build: files.synth: there is no file build/grade_150/synth/gallego_ssw.v
   FAIL  record       23 of 24 items passed, 0 s
           fail measured: 1 recorded figures were not measured: synth_cells
   SIGNOFF FAIL gallego_ssw_150 (not signed off): 26 passed; failed: gatesim, size, equiv, record;
     not applicable: lock, rebuilt, levels, faults

The release's ``signoff-tree`` asked only for the change's database, and
the synthesis of the fixed RTL, which sign-off's ``equiv`` compares, was
never built in the work tree; the clean checkouts of the record and release
runs had run ``make synth`` by hand. Every own check passed in the same run:
the targets, the floorplan and scan checks, the four-state runs of the RTL
and of the final netlist, the acceptance figures, the SRAM reset sweep, the
views, the SRAM branches, both reproductions on release 2.0's RTL and
netlist, the draws, the GDS layer comparison, the release DEF and V-1's
reproduction. ``lock`` was not applicable, since a work tree under
``build/`` has no locked limits beside it.

The tree's ``make signoff RELEASE=2.1`` now asks release 2.1's work tree for
its synthesis ahead of ``signoff-tree`` (commit ``fac7041``), and the tree's
own ``signoff-tree`` depends on the synthesis. The command then ran again
from a new clean clone:

``make signoff RELEASE=2.1`` in a clean clone of ``fac7041``, exit status 0
after 2,474 s. It rebuilt release 2.0 in release 2.1's work tree with its DEF
equal to the released one, made the change, synthesized the fixed RTL, wrote
the views, and ran:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 229 s
   PASS  gatesim      24 of 24 items passed, 523 s
   PASS  mutants      2 of 2 items passed, 985 s
   PASS  lvs          12 of 12 items passed, 1411 s
   PASS  drc          3 of 3 items passed, 1436 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS gallego_ssw_150: 30 passed; not applicable: lock, rebuilt, levels, faults
   ...
   GDS layers: PASS base layers equal; changed: Metal1.drawing (8/0), Metal2.drawing (10/0), ...
   === release DEF
   build/grade_150/eco/final.def: OK
   PASS: the table_gate run fails on the RTL of release 1.0

Every own check passed, and every figure that the README gives for release
2.1 came out the same: setup +0.412 / +2.083 / +2.199 / +2.933 ns, hold
+0.309 / +0.101 ns, power 62.6 mW, IR drop 0.139% and 0.155%, 39,819 logic
cells, 28 of 30 and 19 of 20 mutants, 0 cells added and 32 nets rerouted,
latency 246.642 ns and 207 stops, skew, insertion and reset spread as above,
and the same changed mask layers. The GDS of this run, of the release run
and of the working build that the extra DRC rules checked are equal record
for record apart from their date stamps.

Endpoints by class at sign-off
------------------------------

``make stage-classes GRADE=150 LAYOUT=eco STAGE=signoff
SIGNOFF_OUT=<clean clone>/build/signoff/record`` timed the change's final
netlist with the SPEF of the record run above, each mode and corner in a
session of its own. Its worst slacks equal sign-off's, and every crossing
path keeps its capture clock's setup uncertainty. Against release 2.0's
tables at sign-off (run record *Release 2.0*), the classes whose worst
slack moved by more than 0.005 ns:

.. list-table:: Worst slack at sign-off (ns), release 2.0 / release 2.1
   :header-rows: 1

   * - Class
     - func slow
     - func fast
     - shift slow
     - shift fast
   * - setup, register to register, ``u_burst``
     - +2.185 / +1.130
     - +4.746 / +4.426
     - +34.519 / +33.464
     - +37.080 / +36.760
   * - setup, register to register, ``u_core_config``
     - +2.503 / +2.525
     - +4.955 / +4.961
     - +34.837 / +34.859
     - +37.289 / +37.295
   * - setup, crossing, boundary pointer against 3.3 ns
     - +2.481 / +2.475
     - +2.979 / +2.977
     - +2.481 / +2.475
     - +2.979 / +2.977

Every other class, setup and hold, moved by 0.005 ns or less at every mode
and corner, and the worst of each mode and corner is unchanged: setup
+0.412 / +2.083 ns in ``func`` and +2.199 / +2.933 ns in ``shift``, hold
+0.309 / +0.101 ns in both. The ``u_burst`` class now ends in the new read
issue, whose nor2 stands 306 um from the read logic; it keeps more than a
nanosecond.

Own checks
----------

Run on the working build of the change, whose DEF equals the clean build's
(``make ... GRADE=150 LAYOUT=eco``):

.. code-block:: text

   Clocks: PASS clk_core sinks  2747 (macros 8)  insertion 1.684 ns  earliest 1.517 ns  skew 0.167 ns
   Clocks: PASS clk_ring sinks   731 (macros 0)  insertion 0.912 ns  earliest 0.844 ns  skew 0.069 ns
   Clocks: PASS clk_smp  sinks  2455 (macros 2)  insertion 0.956 ns  earliest 0.881 ns  skew 0.075 ns
   Resets: PASS smp  on clk_smp  pins  2364  release 2.225 to 2.344 ns  spread 0.119 ns
   Resets: PASS core on clk_core pins   543  release 2.793 to 3.184 ns  spread 0.391 ns
   Resets: PASS ring on clk_ring pins   649  release 2.177 to 2.337 ns  spread 0.160 ns
   Utilization: PASS 52.99% at the floorplan, limit 53.10% (53% and 0.1 for rounding to rows)
   Scan chains: 5923 of 5923 scan flops on a chain
   SCAN PASS
   Acceptance: PASS
   GDS layers: PASS base layers equal; changed: Metal1.drawing (8/0), Metal2.drawing (10/0),
     Via1.drawing (19/0), Via2.drawing (29/0), Metal3.drawing (30/0), Via3.drawing (49/0),
     Metal4.drawing (50/0), Via4.drawing (66/0), Metal5.drawing (67/0)

Skew, insertion, reset release and utilization are those of release 2.0,
since the clock and reset trees did not change. ``make check-floorplan``
passed its 649 checks on the change's DEF, ``make check-views`` read the
views back with every budgeted port at most 0.01 ns better and 0.05 ns worse
than flat timing, and ``make sram-branches`` found no hold delay cell of an
SRAM input that drives other logic.

Acceptance on the final netlist
-------------------------------

``make fourstate-netlist GRADE=150 LAYOUT=eco`` ran the twelve runs of the
150 MHz set and ``burst_full`` and ``table_discard`` in four states at two
seeds each: all 28 passed, with no unknown output. Their FIGURE lines equal
release 2.0's for the twelve runs (run record *Release 2.0*), and for the new
runs they are those of run record *Reproduction 01*. ``make acceptance``:

.. code-block:: text

   workload.1.log: latency with bound 267 ns: max 246.642 ns
   workload.1.log: FIGURE smp_msps 1200.1
   stop_restart.1.log: FIGURE smp_stops 207
   stop_restart.1.log: FIGURE core_gates 50
   stop_restart.1.log: FIGURE cycles 39238
   stop_restart.1.log: FIGURE records_lost 0
   zones.1.log: latency with bound 325 ns: max 299.141 ns
   Acceptance: PASS

The three further draws passed on the same netlist (``make draws-netlist``,
run record *Draws 01*), ``make eco-reproduce-netlist`` showed both new runs
failing on release 2.0's final netlist, and the scan shift passed a pattern
through all eight chains, whose lengths are release 2.0's.

Power
-----

The sign-off run took power over the 163.44 us in which the workload's
clocks run (``[power] to_ns``): 62.6 mW at the typical corner, an estimate.
The split of run record *Power 01* gives 62.98 mW for release 2.1's final
netlist on the flow's typical extraction, 0.005 mW over release 2.0's, and
58.47 mW for release 1.1 at 133 MHz. Releases 1.0 to 2.0 were signed off at
3.65 to 3.69 mW, averages over a 3 ms simulation whose clocks ran for less
than 6% of it.

Not run
-------

The delays of the changed paths were not simulated: every run of the bench
is a zero-delay simulation, and the changed paths are timed by sign-off
only. The errata runs and the draws exist at 150 MHz only. The kit's extra
DRC rules are not part of the sign-off run; they ran on their own on the
change's GDS (run record *DRC extra rules 04*). No run stops ``clk_core`` at
its pin, which the interface forbids and on which the fix of F-1 rests.
