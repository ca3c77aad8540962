Release 4.0: clock gating throughout, signed off at 150 MHz and at 133 MHz
===========================================================================

Release 4.0 is release 3.1's function with 98.5% of its registers with an
enable behind clock gates, laid out in an outline fitted to the gated
netlist (run records *Gating 01*, *Route 13* and *Power 03*). One GDS and one
DEF are signed off as the 150 MHz grade and as the 133 MHz grade. This record
gives the runs on the RTL, the sign-off of both grades with the own checks,
and the release's own sign-off command.

The function held
-----------------

The testbench and both case sets are release 3.1's, unchanged (``signoff
lock`` passes at both grades, and the lock's copy changes only the two limits
files, whose die area is now a bound). On the RTL of the tree at commit
``00b2142``:

.. code-block:: text

   make test       lock, design, bench, coverage and mutants at 133 and 150 MHz: 5 passed each;
                   lines 100%, branches 99.82% (541 of 542), mutants 28 of 30 / 19 of 20
   make unit       core path at W = 6, 8 and 12, CORDIC (PASS: 22448 checks, 4044 windows), ring (2456 frames):
                   pass; sample path: 16 passed, 0 failed
   make equiv      EQUIVALENT (exit 0), clock_gates: as_enables
   make eco-reproduce, make test-table-gate: the table_gate run fails on each bad input as before
   make formal-cordic   release 3.1's CORDIC equal to release 3.0's; the mutant differs in frame 38

The mutation draw of the gated RTL is a new one. Besides mutant 5
(``write_gray`` never reset, a survivor of earlier draws), two of its mutants
survive: mutant 29 of all modules and mutant 107 of control logic. Both were
run by hand on copies of the RTL through the twelve runs and the seven errata
runs at both grades, with every port traced on every cycle: the ports were
byte for byte those of the real RTL (design review, *Release 4.0 as built*,
G-1 and G-2). No test can catch them, and none was added. The figures are
therefore lower than release 3.1's (29 of 30 and 20 of 20) with no weaker
test behind them. By the twelve runs alone branch coverage is 99.6%, the same
two branches uncovered as in release 3.1 out of 542 instead of 563.

The ring unit test's resets now start high and fall at 1 ns. A two-state
simulator saw no falling edge on a reset held low from time 0, and a register
behind a gate that is closed in reset took no reset value; the locked bench
already starts its resets high.

Record run
----------

``make signoff-die SIGNOFF_FLAGS=--record`` in a clean checkout of commit
``00b2142``, 1,900 s at 8 threads: the die, then at each grade the sign-off
command with ``--record`` and every own check, then the errata runs. The DEF
is byte for byte the working build's (SHA-256 ``6bec475b...``).

.. code-block:: text

   SIGNOFF PASS gallego_ssw_150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS gallego_ssw: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   === check-views FAILED      (at both grades)
   === sign-off at 150 MHz FAILED
   === sign-off at 133 MHz FAILED

Every own check passed at both grades but ``check-views``: ``targets``,
``check-floorplan`` (52.69%), ``test-utilization``, ``scan-shift`` (eight
chains, 614 to 891 flip-flops), the four-state runs on the RTL and the final
netlist, ``acceptance``, ``sram-reset``, ``sram-branches``, the routed class
tables, the errata runs on the final netlist, the further draws,
``check-pins``, ``test-check-pins`` and ``test-check-floorplan``. The view
check's misses, the same at both grades:

.. code-block:: text

   Views: miss slow in smp_gate hold: flat 0.956 (clk_smp), block 0.971 (clk_smp)
   Views: miss slow in smp_valid hold: flat 0.972 (clk_smp), block 0.986 (clk_smp)
   Views: miss fast in smp_gate hold: flat 0.577 (clk_smp), block 0.588 (clk_smp)
   Views: miss typ in smp_gate hold: flat 0.711 (clk_smp), block 0.724 (clk_smp)

The block's Liberty views are optimistic by 0.011 to 0.015 ns on these two
inputs, whose hold paths run through two of the hold repair's delay cells;
every other port is within 0.010 ns. The row ``check-views`` in
``signoff/pending`` lists it.

.. list-table:: Sign-off figures of the record run
   :header-rows: 1

   * - Figure
     - 150 MHz
     - 133 MHz
   * - setup, func slow / fast
     - +0.277 / +2.453 ns
     - +1.103 / +3.365 ns
   * - setup, shift slow / fast
     - +1.662 / +2.945 ns
     - +2.562 / +5.641 ns
   * - hold, fast / slow
     - +0.018 / +0.317 ns
     - +0.018 / +0.317 ns
   * - recovery slow, removal fast
     - +1.364 / +0.381 ns
     - +4.924 / +0.381 ns
   * - power on the running workload
     - 45.87 mW (release 3.1: 63.8, -28.1%)
     - 41.08 mW (release 3.1: 57.1, -28.1%)
   * - clock power
     - 10.56 mW
     - 9.42 mW
   * - IR drop VDD / VSS
     - 0.142% / 0.134%
     - 0.126% / 0.120%
   * - clock slew at register pins, typical
     - 58.8 ps (limit 150)
     - 58.8 ps
   * - latency, workload
     - 246.642 ns
     - 278.166 ns
   * - die area
     - 2,575,454 um2 (at most 2,676,812)
     - the same
   * - cells (buffers and ties aside), DRC, LVS
     - 32,749; 0 violations; clean
     - the same

The release's own sign-off
--------------------------

``make signoff RELEASE=4.0`` ran once as one command in a clean clone of
commit ``45275ea``, 1,899 s: it checked release 4.0 out at ``16c685b`` as a
work tree, built the die there, and ran ``make signoff-die
SIGNOFF_FLAGS=--release``, then held the DEF to the released one and ran
``make eco-reproduce``. The work tree has no lock beside it, so ``lock`` is
N/A there; ``signoff lock`` passes in the tree.

.. code-block:: text

   SIGNOFF PASS gallego_ssw_150: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS gallego_ssw: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   record    0 figures are not in runs/signoff.csv (--record writes them); 0 recorded figures were not measured
   coverage  branches 99.631 % (at least 90), 540 of 542 covered
   mutants   90 % (at least 85), 27 of 30 caught; control 95 % (at least 70), 19 of 20 caught
   === release DEF
   build/grade_150/flow/final.def: OK
   PASS: the table_gate run fails on the RTL of release 1.0

Every figure equals the record run's. The own checks gave the same results
as in the record run: all passing but ``check-views``, whose row stands in
``signoff/pending``. At a release the bench counts the twelve runs alone:
branches 99.631% (the window count of 15 and the integrator's positive
saturation uncovered, as in release 3.1), mutants 27 of 30 and 19 of 20
(release 3.1: 99.645%, 29 of 30 and 19 of 20). The survivors of the twelve
runs are mutants 5, 13, 29 and 107. Mutant 13 holds the sample set's transfer
gate open, so that the copies load on every ``clk_ring`` edge; as with
release 3.1's mutant 106, only a ring reset with an apply waiting shows it,
and the errata runs catch it. Mutants 29 and 107 change nothing at the ports.

``make releases`` in another clean clone of ``45275ea`` rebuilt releases 1.0
to 4.0 from their commits, each DEF equal to the released one, in 834 s. The
kit's extra DRC rules found no marker on the GDS (run record *DRC extra
rules 07*). CI (``.ci/run``, 33 steps with ``make formal-cordic``) passed in
1,047 s on a clean clone of ``45275ea`` with an empty home.
