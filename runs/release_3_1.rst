Release 3.1: the die in fewer cells, signed off at 150 MHz and at 133 MHz
==========================================================================

Release 3.1 is release 3.0's function with 156 fewer registers, laid out
anew by the same flow (run records *Area 02* and *Route 12*). One GDS and
one DEF are signed off as the 150 MHz grade and as the 133 MHz grade. This
record gives the runs on the RTL, the sign-off of both grades with the own
checks, the release's own sign-off command, and the rebuild of the earlier
releases.

The function held
-----------------

The testbench and both case sets are release 3.0's, unchanged
(``signoff lock`` passes at both grades). On the RTL of the tree:

.. code-block:: text

   make test       lock, design, bench, coverage and mutants at 133 and 150 MHz: 5 passed each;
                   lines 100%, branches 99.82% (562 of 563), mutants 29 of 30 / 20 of 20
   make errata     PASS: the 7 errata runs pass on the RTL of rtl/, at 133 and 150 MHz
   make unit       core path at W = 6, 8 and 12, CORDIC (PASS: 22448 checks, 4044 windows), ring: pass;
                   sample path (front end and correlator, to the burst buffer's words): 16 passed, 0 failed

The mutation draw of the changed RTL has the same survivor as release 3.0's
at both grades, mutant 30 (``u_regs.resp_rdata[4]`` inverted); by the
twelve runs alone, as a release counts them, control logic is 19 of 20 as
before. No new survivor arose. The CORDIC unit test was seen to fail on
copies of the RTL with one fault each (a stage's parity inverted, the turn
order reversed, ``X`` or ``Y`` in 25 bits, first windows ignored, the tags
one stage late), and to pass on release 3.0's CORDIC. An inverted parity at
a stage whose angle is even (stages 5, 9, 10 and 15) changes no stored bit
and cannot be seen.

The first record run failed the rtl check, which read the ``Z`` registers'
declared range ``[15:1]`` as bits 14:0 and so left twelve of them without a
partner:

.. code-block:: text

   FAIL  rtl  5 of 6 items passed
   registers  220 of 5896 registers' next states differ from the RTL: u_cordic.z[10][10], ...
   note: 12 registers of the RTL have no partner: u_cordic.z[5][0], u_cordic.z[16][0], ...

``Z`` is now declared with bits 15:0 and stores bits 15:1 (commit
``f419a9b``). The synthesized netlist is the same byte for byte, so the
layout did not change, and the check then paired every register: ``7 of 7
items passed``, 101 of 20,010 compare points on random cycles.

Sign-off of both grades
-----------------------

``make signoff-die SIGNOFF_FLAGS=--record`` in a clean clone of commit
``f419a9b`` built release 2.0 (for the ``frozen`` check), the die, with the
same DEF as the working build (SHA-256 ``213c2081...``), ran ``signoff run``
on each configuration with ``--record``, which wrote ``runs/signoff.csv``,
and every own check at both grades. It ended with exit 0 after 2,663 s and no
step failed:

.. code-block:: text

   signoff/gallego_ssw_150.toml   SIGNOFF PASS gallego_ssw_150: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   signoff/gallego_ssw.toml       SIGNOFF PASS gallego_ssw: 29 passed; not applicable: lock, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - 150 MHz, 3.0 / 3.1
     - 133 MHz, 3.0 / 3.1
   * - setup func slow / fast (ns)
     - +0.294 / +2.098, then +0.423 / +2.162
     - +1.120 / +2.924, then +1.249 / +2.988
   * - setup shift slow / fast (ns)
     - +1.954 / +2.803, then +1.690 / +2.937
     - +2.854 / +5.682, then +2.590 / +5.588
   * - hold slow / fast, both modes (ns)
     - +0.245 / +0.070, then +0.230 / +0.103
     - the same as 150 MHz
   * - recovery slow / removal fast (ns)
     - +1.402 / +0.343, then +1.307 / +0.315
     - +5.045 / +0.343, then +4.867 / +0.315
   * - IR drop VDD / VSS
     - 0.143% / 0.149%, then 0.163% / 0.149%
     - 0.127% / 0.132%, then 0.146% / 0.132%
   * - power over the running workload, typical corner (estimate)
     - 63.9, then 63.8 mW
     - 57.2, then 57.1 mW
   * - latency, margin (ns)
     - 246.642, 19.998, both
     - 278.166, 22.554, both
   * - throughput
     - 1,200.1 MS/s, both
     - 1,064.1 MS/s, both
   * - logic cells, registers
     - 40,506, 6,081, then 39,013, 5,925
     - the same netlist
   * - rtl check, points on random cycles
     - 99 of 20,478, then 101 of 20,010
     - the same
   * - DRC, LVS
     - 0 markers (590 rules), clean, both
     - the same GDS
   * - ``frozen`` against release 2.0's DEF
     - 4 of 4 (ports, pins, pin order, outline), both
     - 4 of 4, both

The worst setup path of the 150 MHz grade is now in ``u_postime``
(``row_carry_q[1]`` to ``timing[15]``, +0.423 ns); the position chain, the
worst class of release 3.0, reads +0.592 ns on the sign-off SPEF (run record
*Route 12*). Hold at the fast corner is +0.103 ns, on an SRAM write data pin
(``u_postime.hist_wdata[39]`` to ``u_tables.u_hist1`` ``A_DIN[39]``).

Own checks at both grades
-------------------------

In the same run, at ``GRADE=150`` and then ``GRADE=133``; every check
passed, with nothing in ``signoff/pending``:

.. code-block:: text

   targets                       skew 0.290 / 0.086 / 0.100 ns, insertion 1.595 / 1.092 / 0.890 ns (core / smp / ring),
                                 reset spread 0.681 / 0.148 / 0.307 ns, slow; Utilization: PASS 52.71% at the floorplan, limit 53.10%
   check-floorplan               PASSED: 649 checks; utilization 52.71% by the synthesized cells and macros
   test-utilization              Utilization: PASS 52.71% on the die, FAIL 58.28% on the core shrunk by 35 rows
   scan-shift                    SCAN PASS through all eight chains (612, 612, 612, 612, 892, 892, 893, 866 flops)
   fourstate, fourstate-netlist  20 runs at two seeds each, RTL and final netlist, at both grades
   acceptance 150                latency 246.642 ns (bound 266.64), 299.141 ns in 80 MHz zones; 207 stops, 50 gates, 39,238 cycles, 266 records
   acceptance 133                latency 278.166 ns (bound 300.72), 322.785 ns in 80 MHz zones; 205 stops, 50 gates, 35,898 cycles, 272 records
   draws-netlist 150             stop_restart_2 to _4: 205, 205 and 204 stops, 50 gates each, 37,690 to 38,488 cycles
   draws-netlist 133             stop_restart_2 to _4: 205, 204 and 205 stops, 50 gates each, 34,818 to 35,089 cycles
   sram-reset, sram-branches     pass (347 delay cells in front of SRAM inputs, each on its branch alone)
   views, check-views            every budgeted port at most 0.01 ns better and 0.05 ns worse than the flat netlist
   classes-final                 every crossing keeps its uncertainty; every SRAM read bit with no cell, 6.62 fF at most
   errata-netlist                the seven errata runs on the final netlist: pass, at both grades
   errata                        the seven errata runs on the RTL: pass, at both grades

The utilization check's bad input, a core shrunk by 35 of its 356 rows,
fails again while the die passes (review item V3-4).

Earlier releases
----------------

``make releases`` in another clean clone of commit ``f419a9b`` rebuilt
releases 1.0, 1.1, 2.0, 2.1 and 3.0 from their commits, each DEF equal to the
released one (``build/flow/final.def: OK`` and so on), in 921 s.

The release's own sign-off command
----------------------------------

``make signoff RELEASE=3.1`` ran once as one command in a fresh clone of
commit ``f2f4f44``, which names the release commit: it checked commit
``ac41ac5`` out as a work tree, laid out the die there, rebuilt release 2.0
for the ``frozen`` check, ran the sign-off command with ``--release`` and
the own checks at 150 MHz and then at 133 MHz, and the errata runs, held the
DEF to ``releases/release_3.1.sha256`` and ran ``make eco-reproduce``. It
ended with exit 0 after 2,582 s, and no step failed:

.. code-block:: text

   SIGNOFF PASS gallego_ssw_150: 30 passed; not applicable: lock, rebuilt, levels, faults
   PASS: the utilization check passed the die and refused the shrunk core
   PASS: the 7 errata runs pass on build/grade_150/flow/final.v, at 150 MHz
   SIGNOFF PASS gallego_ssw: 30 passed; not applicable: lock, rebuilt, levels, faults
   PASS: the 7 errata runs pass on build/grade_150/flow/final.v, at 133 MHz
   PASS: the 7 errata runs pass on the RTL of rtl/, at 133 and 150 MHz
   build/grade_150/flow/final.def: OK
   PASS: the table_gate run fails on the RTL of release 1.0

The ``record`` check passed 25 of 25 figures at each grade against
``runs/signoff.csv``, and every figure equals the record run's and the
README's: setup +0.423 and +1.249 ns, hold +0.103 ns, power 63.8 and
57.1 mW, IR drop 0.163% and 0.146%, latency 246.642 and 278.166 ns. At a
release the twelve runs count alone, and both grades read lines 100%,
branches 99.645% (561 of 563; not the integrator's positive saturation,
``rtl/ssw_loop_filter.sv:64``, nor a window count of 15,
``rtl/ssw_postime.sv:126``), mutants 29 of 30 and 19 of 20 in control logic,
as release 3.0. The control survivor is the mutant of the core set's
transfer copies that only the errata runs catch (number 106 in this draw,
105 in release 3.0's).

Not run
-------

- No simulation with delays; the paths are timed only.
- No formal comparison of release 3.1's RTL with release 3.0's: the function
  rests on the locked case sets, the errata runs, the draws, the four-state
  runs and the unit tests, all unchanged in their expected results, and on
  the bound of the plan's *CORDIC* for the narrower ``X`` and ``Y``.
- The kit's extra DRC rules ran on their own, not in the sign-off run: no
  marker (run record *DRC extra rules 06*).
- The items of the README's *Left open*.
