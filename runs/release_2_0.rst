Release 2.0
===========

Release 2.0 of ``gallego_ssw`` is commit ``7b746c7``: the 150 MHz speed grade,
laid out anew in the outline and pins of release 1.1 (run record *Route
10*). Release 1.1 stays the 133 MHz grade.

Clean checkout
--------------

A clean clone beside the working tree, with its own build folder under
``/var/cache``, built everything from committed files:

- ``make release RELEASE=1.1``: release 1.1 rebuilt from commit ``fac1fbd``
  in 389 s; its DEF equals the released one by SHA-256. The grade's
  ``frozen`` check reads this DEF.
- ``make gds GRADE=150`` at commit ``7b5de7b``: synthesis to GDS in 407 s on
  8 threads, DEF SHA-256 ``786c68738b7ff649...``, byte for byte that of the
  working build of run record *Route 10*.
- ``signoff run signoff/gallego_ssw_150.toml --record -j 8 --out
  build/signoff/record`` on that build, 2,533 s, which wrote the
  grade's rows of ``runs/signoff.csv``:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 3 s
   PASS  design       14 of 14 items passed, 6 s
   PASS  size         2 of 2 items passed, 34 s
   PASS  bench        17 of 17 items passed, 90 s
   PASS  structure    6 of 6 items passed, 135 s
   PASS  coverage     3 of 3 items passed, 150 s
   PASS  placement    3 of 3 items passed, 292 s
   PASS  crossings    11 of 11 items passed, 354 s
   PASS  grid         7 of 7 items passed, 404 s
   PASS  antenna      1 of 1 items passed, 404 s
   PASS  equiv        6 of 6 items passed, 430 s
   PASS  parasitics   3 of 3 items passed, 445 s
   PASS  electrical   19 of 19 items passed, 445 s
   PASS  slack        36 of 36 items passed, 461 s
   PASS  corners      12 of 12 items passed, 472 s
   PASS  macros       15 of 15 items passed, 614 s
   PASS  constrained  19 of 19 items passed, 696 s
   PASS  clocks       22 of 22 items passed, 696 s
   PASS  exceptions   3 of 3 items passed, 697 s
   PASS  sdc          24 of 24 items passed, 737 s
   PASS  frozen       4 of 4 items passed, 783 s
   PASS  power        5 of 5 items passed, 845 s
   PASS  gatesim      24 of 24 items passed, 898 s
   PASS  mutants      2 of 2 items passed, 1552 s
   PASS  ir           2 of 2 items passed, 1559 s
   PASS  routing      6 of 6 items passed, 1622 s
   PASS  rtl          7 of 7 items passed, 1736 s
   PASS  drc          3 of 3 items passed, 2461 s
   PASS  lvs          12 of 12 items passed, 2509 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS gallego_ssw_150: 30 passed; not applicable: rebuilt, levels, faults, record

Its notes: the rtl check rests 99 of its 19,812 compare points on 20,000
random cycles, not on a proof; the three surviving mutants are 6
(``u_burst.write_gray`` never reset), 29 (``u_regs.resp_rdata[4]``
inverted) and 108 (``u_postime.out_window`` stuck at 1 in
``min_magnitude``), those of run record *Mutants 01* under its numbers 7,
30 and 108; the extra DRC rules and the density rules were not run; the
crossings check does not search the ``shift`` mode, which only shifts the
chains.

Release run
-----------

The commits from ``7b5de7b`` to ``7b746c7`` change only documents, run
records and ``runs/signoff.csv``. In the clean clone at ``7b746c7``, with the
same build, the sign-off command ran with its release bars (``signoff run
signoff/gallego_ssw_150.toml --release -j 8 --out build/release``,
3,191 s, with other runs sharing the machine):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 3 s
   PASS  design       14 of 14 items passed, 7 s
   PASS  size         2 of 2 items passed, 38 s
   PASS  structure    6 of 6 items passed, 146 s
   PASS  bench        17 of 17 items passed, 149 s
   PASS  coverage     3 of 3 items passed, 217 s
   PASS  equiv        6 of 6 items passed, 391 s
   PASS  placement    3 of 3 items passed, 401 s
   PASS  crossings    11 of 11 items passed, 416 s
   PASS  grid         7 of 7 items passed, 537 s
   PASS  antenna      1 of 1 items passed, 814 s
   PASS  parasitics   3 of 3 items passed, 906 s
   PASS  electrical   19 of 19 items passed, 907 s
   PASS  slack        36 of 36 items passed, 935 s
   PASS  corners      12 of 12 items passed, 955 s
   PASS  frozen       4 of 4 items passed, 1012 s
   PASS  macros       15 of 15 items passed, 1308 s
   PASS  exceptions   3 of 3 items passed, 1457 s
   PASS  constrained  19 of 19 items passed, 1458 s
   PASS  clocks       22 of 22 items passed, 1459 s
   PASS  sdc          24 of 24 items passed, 1481 s
   PASS  power        5 of 5 items passed, 1494 s
   PASS  gatesim      24 of 24 items passed, 1615 s
   PASS  routing      6 of 6 items passed, 2164 s
   PASS  ir           2 of 2 items passed, 2196 s
   PASS  rtl          7 of 7 items passed, 2422 s
   PASS  mutants      2 of 2 items passed, 2429 s
   PASS  drc          3 of 3 items passed, 3161 s
   PASS  lvs          12 of 12 items passed, 3174 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS gallego_ssw_150: 31 passed; not applicable: rebuilt, levels, faults

Nothing was open: ``signoff/pending``, the project's one list of open
items, is empty, and the report marks the run as a release with no check
left out.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (133 MHz)
     - Release 2.0 (150 MHz)
   * - setup slack, func, slow / fast (ns)
     - +0.699 / +3.117
     - +0.412 / +2.084
   * - setup slack, shift, slow / fast (ns)
     - +1.008 / +5.034
     - +2.199 / +2.933
   * - hold slack, fast / slow (ns)
     - +0.100 / +0.327
     - +0.101 / +0.309
   * - recovery, func, slow (ns)
     - +4.840
     - +1.414 (a flag clear, against 3.3 ns)
   * - period of ``clk_smp`` and ``clk_core`` (ns)
     - 7.518
     - 6.666
   * - latency, last sample word to record (ns)
     - 278.166 against 300.72
     - 246.642 against 266.64 (margin 19.998)
   * - power, ``workload``, typical (mW)
     - 3.69 (estimate)
     - 3.652 (estimate)
   * - static IR drop, VDD / VSS
     - 0.008%
     - 0.0079% / 0.0086%
   * - mutants caught, all / control
     - 93.3% / 95%
     - 93.3% / 95%
   * - line / branch coverage
     - 100% / 99.8%
     - 100% / 99.8%
   * - DRC markers, LVS
     - 0, clean
     - 0 (590 rules), clean
   * - ``stop_restart``: stops, gates, cycles
     - 205, 50, 35,898
     - 207, 50, 39,238
   * - synthesized logic cells / cells counted by sign-off
     - 39,768 / not recorded here
     - 39,854 / 42,161
   * - cell area / die area (um\ :sup:`2`)
     - not recorded here / 2,676,806
     - 815,616 / 2,676,806

Power is an estimate: the sign-off command's figure at the typical corner
with the activity of the ``workload`` run, which has no cell delays, so
glitch power is left out, on the kit's typical Liberty.

Endpoints by class at sign-off
------------------------------

``make stage-classes GRADE=150 STAGE=signoff SIGNOFF_OUT=build/signoff/record``
in the clean clone timed the final netlist with the SPEF of the record run
above, in ``sta``, each mode and corner in a session of its own. Its worst
slacks equal sign-off's: setup +0.412 / +2.083 ns in ``func`` (slow / fast),
+2.199 / +2.933 ns in ``shift``, hold +0.309 / +0.101 ns. Every crossing path
keeps its capture clock's setup uncertainty. Setup, recovery and bounds,
failing of all endpoints / worst slack (ns), classes under +3 ns:

.. list-table::
   :header-rows: 1

   * - Class
     - func slow
     - func fast
     - shift slow
   * - SRAM read, burst buffer
     - 0 of 58 / +0.412
     - 0 / +4.231
     - 0 / +32.746
   * - register to register, ``u_cordic``
     - 0 of 2,429 / +0.537
     - 0 / +4.053
     - 0 / +32.871
   * - register to register, ``u_postime``
     - 0 of 1,758 / +0.572
     - 0 / +4.069
     - 0 / +32.906
   * - register to register, ``u_correlator``
     - 0 of 3,052 / +0.576
     - 0 / +4.065
     - 0 / +32.910
   * - sample bus
     - 0 of 131 / +0.583
     - 0 / +2.083
     - not timed
   * - SRAM read, tables
     - 0 of 352 / +0.624
     - 0 / +4.322
     - 0 / +32.958
   * - register to register, ``u_loop``
     - 0 of 326 / +0.689
     - 0 / +4.123
     - 0 / +33.023
   * - register to register, ``u_frontend``
     - 0 of 1,310 / +0.802
     - 0 / +4.253
     - 0 / +33.136
   * - record port
     - 0 of 98 / +1.394
     - 0 / +2.773
     - not timed
   * - crossing
     - 0 of 567 / +1.414
     - 0 / +2.453
     - 0 of 486 / +2.199
   * - register to register, ``u_burst``
     - 0 of 355 / +2.185
     - 0 / +4.746
     - 0 / +34.519
   * - register to register, ``u_core_config``
     - 0 of 89 / +2.503
     - 0 / +4.955
     - 0 / +34.837
   * - register to register, ``u_smp_snapshot``
     - 0 of 133 / +2.833
     - 0 / +5.056
     - 0 / +35.167
   * - all classes
     - 0 of 16,538 / +0.412
     - 0 / +2.083
     - 0 of 12,988 / +2.199

Hold: no endpoint misses; the least is the SRAM write and address class,
+0.309 / +0.101 ns (slow / fast). Crossings in ``shift`` at the slow corner:
table access fields +2.199 ns (0.999 ns over the 1.2 ns uncertainty), Gray
pointers +2.526 ns, boundary pointer +2.481 ns, ready flags +2.343 ns; the
flag clears, timed in ``func`` only, +1.414 ns against 3.3 ns. SRAM reads by
macro: setup +0.412 (``u_ram_q``) to +0.706 ns (``u_applied``) slow, hold
+1.747 ns or more fast, no cell on any read data bit, loads 10.7 fF at most
(two bits of ``u_hist3`` over 10 fF), clock pin slew 0.073 ns at most, and
the captures clocked 0.068 to 0.247 ns before their macro at the slow
corner.

Acceptance on the final netlist
-------------------------------

``make fourstate-netlist GRADE=150`` ran all twelve runs of the 150 MHz set,
``ring``, ``tables`` and ``table_gate`` included, in four states on the
grade's final netlist (``build/grade_150/flow/final.v``, scan chains
stitched, scan held off), at two seeds each: all 24 pass, and the two seeds
of each run give the same log. ``make acceptance GRADE=150`` then read them:

.. code-block:: text

   workload: latency with bound 267 ns: max 246.642 ns
   zones: latency with bound 267 ns: max 246.624 ns
   zones: latency with bound 325 ns: max 299.141 ns
   Acceptance: PASS

The FIGURE lines of the twelve runs (seed 1):

.. code-block:: text

   config: cycles 41584, records 104, records_lost 0, records_repeated 0
   learning: cycles 68959, records 2048, records_lost 0, records_repeated 0
   overflow: cycles 19574, smp_stops 2, core_gates 4, records 157, records_lost 0, records_repeated 0
   reset_core: cycles 48214, smp_stops 1, core_gates 2, records 58, records_lost 0, records_repeated 0
   reset_ring: cycles 32847, smp_stops 1, core_gates 2, records 81, records_lost 0, records_repeated 0
   reset_smp: cycles 32187, smp_stops 5, core_gates 2, records 87, records_lost 0, records_repeated 0
   ring: cycles 39602, smp_stops 1, core_gates 2, records 18, records_lost 0, records_repeated 0
   stop_restart: cycles 39238, smp_stops 207, core_gates 50, records 266, records_lost 0, records_repeated 0
   table_gate: cycles 304289, core_gates 162, records 0, records_lost 0, records_repeated 0
   tables: cycles 68611, records 1280, records_lost 0, records_repeated 0
   workload: cycles 24500, records 640, records_lost 0, records_repeated 0, smp_msps 1200.1, latency_max_ns 246.642, latency_bound_ns 266.640
   zones: cycles 21128, smp_stops 5, records 240, records_lost 0, records_repeated 0

Every record of every run is compared with the reference model bit for bit,
and the four-state runs fail on an unknown output after a restart. The
sign-off command's own gate-level runs (``gatesim``, 24 items) passed on the
same netlist in the runs above. These four-state and acceptance runs, the
scan shift run and the other own checks ran on the working build of run
record *Route 10*, whose DEF and netlist are those of the clean build.

The scan shift run (``make scan-shift GRADE=150``) passed a pattern through
all eight chains of the final netlist (613, 613, 613, 614, 913, 913, 913 and
731 flip-flops, spare flip-flops included).

The SRAM reset sweep of finding DR-8 ran on the RTL with the grade's own
case set (``tests/cases/grade_150/sram_reset_*.hex``, written by ``make
cases`` with the grade's periods): 114 reset offsets across SRAM write edges,
751 records and 637 frequency words checked, pass (``make sram-reset
GRADE=150``). Like the 133 MHz sweep, it runs on the RTL with SRAM models
that spoil a disturbed write, not on a netlist with delays.

The 133 MHz function (finding RV-4)
-----------------------------------

The twelve runs of the 133 MHz set ran in four states at two seeds each on
the tree's RTL and on the RTL before the grade's change (``rtl/`` of commit
``cddf0ea^`` in a copy of the tree): the 24 logs, with every FIGURE line and
verdict, are byte for byte the same. Each run compares every record with the
model. ``make test`` passes at both grades on the tree (933 s, in the
working tree at commit ``7b746c7``'s sources). In the clean clone ``make
release RELEASE=1.0`` (795 s) and ``RELEASE=1.1`` rebuilt the released DEFs
byte for byte, and in the working tree ``make release RELEASE=2.0`` rebuilt
release 2.0 from its commit in 887 s with its DEF equal to the released one
(``releases/release_2.0.sha256``).

Hand-off views
--------------

In the work tree of ``make release RELEASE=2.0``, ``make -C
build/releases/2.0 views check-views GRADE=150`` wrote the views of release
2.0 (GDS, LEF, netlist, Liberty and SPEF at the slow, fast and typical
corners, SDC of both modes) and read them back in 307 s: every view read
without a warning, and every budgeted port figure of the block's Liberty
lay at most 0.01 ns better and 0.05 ns worse than flat timing of the
netlist with its SPEF, at all three corners. Flat timing of the views'
netlist gave setup +2.083 ns and hold +0.102 ns at the fast corner. The
constraints of both modes are the grade's files with a written reason above
every exception (*Gallego-SSW constraints*).

Own checks
----------

Run on the working build of run record *Route 10* (same DEF):
``make targets``, ``check-floorplan``, ``scan-shift``, ``views`` and
``check-views``, ``fourstate`` and ``fourstate-netlist``, ``acceptance``,
``sram-reset``, ``sram-branches`` and ``stage-classes`` at every stage, all
with ``GRADE=150``, all passing. Their figures are in run record *Route 10*.

Not part of the release run: the kit's extra DRC rules, which a release
leaves out. A first run of them on the same GDS stopped at the sign-off
command's time limit, with decks extra0 and extra4 unfinished (run record
*DRC extra rules 02*). A second run with a longer limit ended every deck
without a marker (run record *DRC extra rules 03*). The density rules were not run, since the block leaves metal
fill to the chip.
