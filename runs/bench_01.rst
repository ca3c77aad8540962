Bench 01: case sets for both speed grades
==========================================

The testbench of release 1.1 could run only at 133 MHz. The case generator
fixed every time for a 7.518 ns clock, and the bench found its cases by the
run's name alone. Tried with a design file at 6.666 ns for both fast clocks,
two runs failed:

.. code-block:: text

   workload    BENCH FAIL 83780000 ring thread late: record 363 seen before WREC 318
   table_gate  BENCH FAIL 93540000 no clk_ring edge 6872 to 7472 ps after a clk_core edge in case 1

This record covers the bench as it stands before the layout of the 150 MHz
grade starts: the case generator by grade, the two case sets, and the cases
that drive the two orders of *Table access* that had no run. Every run here
is on the RTL of release 1.1. The RTL did not change.

Case sets
---------

``model/gen_cases.py`` takes the grade's clk_core and clk_smp periods
(``--core-ps``, ``--smp-ps``) and its zone periods (``--zone-ps``, 80 MHz up
to the grade's top clock), and every time in a case follows from them: zone
periods, reset pulses counted in clk_smp cycles, the swept reset and gate
phases, and the request phases of ``table_gate``. The window count defaults to
``NUM_WINDOWS`` of ``rtl/gallego_ssw.sv``, which is 6. ``make cases`` writes
both sets:

.. list-table::
   :header-rows: 1

   * - Grade
     - Folder
     - Command
     - Zones (ps)
     - ``table_gate`` request phases (ps)
   * - 133 MHz
     - ``tests/cases/``
     - ``python3 model/gen_cases.py``
     - 12,500 and 7,518
     - 1,200, 3,759, 6,300
   * - 150 MHz
     - ``tests/cases/grade_150/``
     - ``python3 model/gen_cases.py --core-ps 6666 --smp-ps 6666 --out tests/cases/grade_150``
     - 12,500 and 6,666
     - 1,200, 3,333, 5,400

Each set carries its periods in ``periods.hex``. The bench takes the set of
``+grade=150`` from its folder, and the 133 MHz set without it, and fails a
run at once when ``+period_ns`` differs from the set's period. The stop-restart
bars, the throughput and latency figures and the reset and configuration pin
checks are keyed on the run's name and apply to both sets. The latency bound
is 10 T\ :sub:`smp` + 5 W T\ :sub:`core` from the periods in force.

At 6.666 ns a clk_ring edge moves only 4 ps a cycle against clk_core, since
40 ns is six fast periods and 4 ps. Waiting for a ring edge inside a 600 ps
phase window could take over 1,000 edges, which was the ``table_gate``
failure above. Where the beat is that slow, the bench lengthens one clk_ring
low phase so that the next edge lands in the window. In the 150 MHz
``table_gate`` run 240 ring cycles are lengthened, by up to 6.666 ns each,
and sign-off measured clk_ring at 40.06 ns there, within its 1%. At 7.518 ns
the bench waits for an edge as before. The ``workload`` failure came from ring
traffic spaced for 133 MHz: at 150 MHz the generator spaces it over 27
crossings instead of 24, and the ring thread lags by 6 records at most
against 40 allowed.

Ring reset around a grant
-------------------------

``table_gate`` gained 108 cases, numbered 127 to 234, after its 126 cases of
release 1.1. A new frame operation sends a table frame and pulses
``rst_ring_n`` under it at a clk_core edge and phase. The answer to that frame
may be lost, cut short or absent. Once the ring is out of reset, a read of the
ID register must come back done. A second operation reads the entry of a
cancelled write and accepts the old value or the whole new one, and nothing
else. After each case a read of another entry, then of the case's entry, then
a write and read-back show any stale result. G is the clk_core edge of the
grant, the third after the request rises.

.. list-table::
   :header-rows: 1

   * - Cases
     - Order
     - Reset after edge
     - Gate closed after edge
     - Seen on release 1.1
   * - 127 to 138
     - reset with the core running
     - G-3 (6.3 ns phase)
     - none
     - request dropped before the first stage, no grant, writes keep the old value
   * - 139 to 162
     - reset with the core running
     - G-2, G-1
     - none
     - access granted and performed, never acknowledged
   * - 163 to 198
     - reset with the core running
     - G, G+1, G+2
     - none
     - acknowledge rises on G+3, falls on G+4 (G+5 after a reset at G+2)
   * - 199 to 234
     - gate on the acknowledge of the cancelled access
     - G, G+1, G+2
     - G+2, G+3 (the acknowledge edge), G+4
     - no acknowledge with the gate after G+2; otherwise the gate holds it, the node answers busy, and the next access is correct

Each case names its edge and phase in its progress line and in every failure.
A probe in a copy of the bench, not committed, logged the internal request,
grant, reset, acknowledge and gate events by clk_core edge; all 108 cases hit
their edges, in the four-state simulator and in Verilator alike. Of the 54
write cases 48 took the new value and 6 kept the old one. ``make
test-table-gate`` shows the new cases failing on two bad inputs:

.. code-block:: text

   held_acknowledge.patch  BENCH FAIL 1665980000 read 10e0: got 81ddc50e expected 128a4c99 mask ffffffff in case 203
     (read of u_hist3 entry 112 half 1, ring reset 1200 ps after clk_core edge G, grant G on edge 1 before it,
     gate closed after edge G+3, the acknowledge edge)
   index_reset.patch       BENCH FAIL 896460000 read 1000: got 4371f6d7 expected cc241fe4 mask ffffffff in case 140
     (write of u_hist0 entry 113 half 1, ring reset 6300 ps after clk_core edge G-2, grant G on edge 2 after it,
     core running)

The first lets the ring start an access while it still sees an acknowledge.
The second puts a ring reset back on the entry field alone.

Results
-------

``make test`` runs ``signoff run ... --only lock,design,bench,coverage,mutants``
for both grades (``build/signoff/test_133`` and ``test_150``); both pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - 133 MHz set
     - 150 MHz set
     - Bar at 150 MHz
   * - ``smp_msps``
     - 1,064.1
     - 1,064.1
     - 1,200.1
     - 1,200 or more
   * - ``latency_max_ns``, ``workload``
     - 278.166 of 300.720
     - 278.166 of 300.720
     - 246.642 of 266.640
     - the bound
   * - ``zones`` latency at 80 MHz
     - 322.785 of 350.5
     - 322.785 of 350.5
     - 299.141 of 324.98
     - the bound
   * - ``zones`` latency at the top zone
     - 277.316 of 300.72
     - 277.316 of 300.72
     - 246.624 of 266.64
     - the bound
   * - ``stop_restart``
     - 205 stops, 50 gates, 35,898 cycles, 272 records
     - the same
     - 207 stops, 50 gates, 39,232 cycles, 266 records
     - 200, 50, 50,000 at most, none lost or repeated
   * - lines and branches covered
     - 100%, 99.8%
     - 100%, 99.8%
     - 100%, 99.8%
     - 90%
   * - mutants caught, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 26 of 30, 14 of 20
   * - twelve runs together
     - 6.0 s
     - 8.1 s
     - 7.7 s
     - 40 s

The run times are sign-off's ``rtl_simulation_s`` with other work on the
machine. The uncovered branch is the ``else`` at ``rtl/ssw_postime.sv:120``.
The surviving mutants are 7, 30 and 108 at both grades, the same as after
ECO 01, with their causes in run record *Mutants 01*.

On the 133 MHz set the case files regenerate byte for byte, and eleven runs
print the FIGURE lines of release 1.1 unchanged. ``table_gate`` prints other
lines only because of its 108 new cases:

.. code-block:: text

   release 1.1   test=table_gate: FIGURE cycles 91945    FIGURE core_gates 126   FIGURE records 0
   this bench    test=table_gate: FIGURE cycles 275983   FIGURE core_gates 162   FIGURE records 0

The FIGURE lines of every run before and after are in
``build/probes/figures_133_after.txt`` of this run's build, and the lines
before came from the bench of release 1.1. Release 1.1's own sign-off
configuration, run with this bench (``--only design,bench,record``), passes
its record check against ``runs/signoff.csv``:

.. code-block:: text

   PASS  record       10 of 10 items passed, 0 s
   figures: bench_cycles=23709 bench_records=640 bench_records_lost=0 bench_records_repeated=0 bench_smp_msps=1064.1
     bench_latency_max_ns=278.17 bench_latency_bound_ns=300.72 bench_smp_stops=205 bench_core_gates=50

The four-state simulator runs all twelve runs at two seeds at each grade
(``make fourstate`` and ``make fourstate GRADE=150``, 24 of 24 each), and ``make
test-fourstate`` still refuses the unknown ``stop_ack`` at 150 MHz.

Left open
---------

- The cases of order (b) do not show that the access fields have no reset: a
  copy with their reset put back passes all 234 cases, because the dropped
  acknowledge already hides the cancelled access. That part of the fix of
  V-1 rests on reasoning.
- A reset exactly on a clk_core edge is a race in a zero-delay run and is not
  simulated. Only entry 0 is checked for a cancelled write written elsewhere.
- The ``workload`` run's ring spacing was chosen so that the 133 MHz set stays
  unchanged; at 150 MHz it carries about 11% less ring traffic per crossing.
  Several phase formulas were chosen so that they give the old 133 MHz values
  exactly.
- ``smp_msps`` at 150 MHz is 1,200.1 against 1,200: one more idle sample
  word in the run would miss the bar.
- The phase of clk_ring against the fast clocks moves by 4 ps a cycle at
  150 MHz, so the runs visit phases slowly and in order. clk_smp and clk_core
  edges coincide in the bench at both grades, as before.
- ``check_core_release`` uses fixed release phases of 1.1, 3.7 and 6.3 ns,
  which lie inside a 6.666 ns cycle but do not scale with the period.
- The ``sram_reset`` run, outside the twelve, has only a 133 MHz set.
- Three mutants survive at both grades. Their tests would change the 133 MHz
  set, which had to stay as released, and the bench has its twelve runs.
