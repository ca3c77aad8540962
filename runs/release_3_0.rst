Release 3.0: one die, signed off at 150 MHz and at 133 MHz
============================================================

Release 3.0 fixes design review findings F-2, F-3 and F-4 in the
specification, the model and the RTL, keeps the fixes of F-1 and F-5, and
lays the tree's RTL out anew in every layer (run record *Route 11*). One
GDS and one DEF are signed off as the 150 MHz grade and as the 133 MHz
grade. This record gives the runs that show each erratum on release 2.1 and
its fix on release 3.0, the sign-off of both grades, the acceptance runs on
the final netlist at both grades, and the release's own sign-off command.

Errata runs on releases 2.1 and 3.0
-----------------------------------

The errata runs of F-2, F-3 and F-4 (``model/gen_errata_cases.py``, both
case sets) include the locked bench in ``tb/errata_tb.sv``, which adds each
run's own check of its rule. Every record and frequency word is also
compared with the model, as in every run.

.. list-table::
   :header-rows: 1

   * - Run
     - What it does
     - Release 2.1's RTL, both grades
     - Release 3.0, RTL and final netlist, both grades
   * - ``f2_sample_apply``
     - 32 trials: ``APPLY`` under a held crossing, ``rst_ring_n`` swept over
       16 ``clk_smp`` cycles around the take, at two phases
     - fails: ``F-2 (sample side): trial 8, no record of spiral 37 after the
       ring reset``
     - passes; the set is taken on the first and second edges after the reset
       in trials 8, 9 and 24, 25 (133 MHz) and 8, 9 and 25, 26 (150 MHz)
   * - ``f2_core_gate``
     - 17 trials: core ``APPLY`` seen in a gated stretch while a record holds
       the take, ring reset with the gate closed
     - fails: ``F-2 (core side): trial 7 ... has no frequency word``
     - passes
   * - ``r3_reload_smp``
     - R3-1: ``clk_smp`` stopped 1 to 11 edges after the request, ring reset,
       set B written while stopped, restart at each edge count with either set
     - fails: ``F-2 reload (sample side): trial 0 ... not 021210fe5e005d02
       under set A``
     - passes, 39 records compared
   * - ``r3_reload_core``
     - the same with the core gate closing 0 to 5 edges after the request
     - fails: ``F-2 reload (core side): trial 2, frequency word 7ffec26c after
       the probe's record, not 3ffe8670``
     - passes, 179 records and frequency words
   * - ``f3_freq_limit``
     - R3-3: ``FREQ_BASE`` 0xFFF00000, ``KP`` 8, ``KI`` 4, the word held from
       the 50th record for 24 records and off the limit at the first reversed
       error; then the low limit after a core reset
     - fails: ``F-3: frequency word 49 is 00001c60 where the held sum gives
       ffffffff``
     - passes
   * - ``f4_half_turn``
     - position swept from 29,000 to 37,000
     - fails: ``F-4: record 5 (swept position 31500) ... -10923 off``
     - passes
   * - ``f4_weak_window``
     - R3-4 and windows on either side of the quarter threshold
     - fails: ``F-4: record 2 (case 2) ... -10923 off``
     - passes

``make errata-on-2.1`` takes release 2.1's RTL by ``git archive`` of commit
``c78aaef`` and passes only when every run fails on the line that names its
erratum: ``PASS: the 7 errata runs fail on their erratum on the RTL of
release 2.1, at 133 and 150 MHz``. ``make errata`` passes all seven at both
grades on the tree's RTL, and ``make errata-netlist`` at ``GRADE=150`` and
``GRADE=133`` on the die's final netlist.

Sign-off of both grades
-----------------------

``make release RELEASE=2.0`` (for the ``frozen`` check) and ``make gds synth
GRADE=150`` in a clean clone of commit ``1f3945b`` built the die with the
same DEF as the working build (SHA-256 ``0f2fc76c...``). ``signoff run`` then
ran on each configuration with ``-j 4 --record``, side by side, and wrote
``runs/signoff.csv``:

.. code-block:: text

   signoff/gallego_ssw_150.toml   SIGNOFF PASS gallego_ssw_150: 29 passed; not applicable: lock, rebuilt, levels, faults, record   (1,196 s)
   signoff/gallego_ssw.toml       SIGNOFF PASS gallego_ssw: 29 passed; not applicable: lock, rebuilt, levels, faults, record       (1,180 s)

.. list-table::
   :header-rows: 1

   * - Figure
     - 150 MHz
     - 133 MHz
   * - setup func slow / fast (ns)
     - +0.294 / +2.098
     - +1.120 / +2.924
   * - setup shift slow / fast (ns)
     - +1.954 / +2.803
     - +2.854 / +5.682
   * - hold slow / fast, both modes (ns)
     - +0.245 / +0.070
     - +0.245 / +0.070
   * - recovery slow / removal fast (ns)
     - +1.402 / +0.343
     - +5.045 / +0.343
   * - IR drop VDD / VSS
     - 0.143% / 0.149%
     - 0.127% / 0.132%
   * - power over the running workload, typical corner (estimate)
     - 63.9 mW (to 163.44 us)
     - 57.2 mW (to 178.36 us)
   * - latency, margin (ns)
     - 246.642, 19.998
     - 278.166, 22.554
   * - throughput
     - 1,200.1 MS/s
     - 1,064.1 MS/s
   * - logic cells, registers
     - 40,506, 6,081
     - the same netlist
   * - lines, branches
     - 100%, 99.64%
     - 100%, 99.64%
   * - mutants all / control
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20
   * - rtl check
     - 99 of 20,478 points on random cycles
     - the same
   * - DRC, LVS
     - 0 markers (590 rules), clean
     - the same GDS
   * - ``frozen`` against release 2.0's DEF
     - 4 of 4 (ports, pins, pin order, outline)
     - 4 of 4

Hold at the fast corner is +0.070 ns, against release 2.1's +0.101 ns; the
worst hold endpoint of the flow's own final report read +0.070 ns too.
Power at 150 MHz is 1.3 mW above release 2.1's 62.6 mW over the same
window; the fixes add 224 registers. The split by unit was not run on
release 3.0.

The two survivors of the mutation draw are the same at both grades:

.. code-block:: text

   survivor 30 (all): rtl/ssw_regs.sv:358: u_regs.resp_rdata[4] inverted (Yosys's $aldff, pin Q, bit 4 of 32)
   survivor 105 (control): rtl/ssw_regs.sv:425: u_regs.core_apply inverted as the condition of 'if (core_apply) begin', in the logic of u_regs.core_cfg_loop

Mutant 105 loads the core set's transfer copies on every ``clk_ring`` edge
but the one that accepts an ``APPLY``. While the readable copies stand still
this changes nothing; only a ring reset with an apply waiting shows it,
which no run of the twelve makes. The errata runs make it, so both
configurations list them as an extra bench (``[[extra_bench]]``), which
sign-off counts for coverage and mutants outside a release. With them,
``signoff run ... --only design,bench,coverage,mutants`` catches 20 of 20
mutants in control logic at both grades (mutant 105 among them), and still
29 of 30 over all modules; at a release the twelve runs count alone. A third
part of ``f3_freq_limit`` drives the integrator to its positive saturation
with the word in range (``FREQ_BASE`` 0, ``KP`` 0, ``KI`` 15, errors of
+20,000), the branch that the twelve runs no longer reach.

Own checks at both grades
-------------------------

On the working build of the same die, each at ``GRADE=150`` and
``GRADE=133`` (run in turn by one script; every check passed):

.. code-block:: text

   views, check-views            every budgeted port at most 0.01 ns better and 0.05 ns worse than the flat netlist, at both grades
   targets-listed                skew 0.289 / 0.097 / 0.072 ns, insertion 1.765 / 0.992 / 0.938 ns (core / smp / ring), reset spread 0.509 / 0.119 / 0.218 ns, slow;
                                 utilization FAIL 53.58%, limit 53.10%: a listed miss
   check-floorplan-listed        FAILED: 1 of 649 checks, the utilization: a listed miss
   scan-shift                    SCAN PASS through all eight chains
   fourstate, fourstate-netlist  20 runs at two seeds each, RTL and final netlist, at both grades
   acceptance 150                latency 246.642 ns (bound 266.64), 299.141 ns in 80 MHz zones; 207 stops, 50 gates, 39,238 cycles, 266 records
   acceptance 133                latency 278.166 ns (bound 300.72), 322.785 ns in 80 MHz zones; 205 stops, 50 gates, 35,898 cycles, 272 records
   draws-netlist 150             stop_restart_2 to _4: 205, 205 and 204 stops, 50 gates each, 38,110 to 38,488 cycles
   draws-netlist 133             stop_restart_2 to _4: 205, 204 and 205 stops, 50 gates each, 34,818 to 35,089 cycles
   sram-reset, sram-branches     pass (413 delay cells in front of SRAM inputs, each on its branch alone)
   classes-final                 every crossing keeps its uncertainty; every SRAM read bit with no cell, 6.54 fF at most
   errata-netlist, eco-runs-netlist   the seven errata runs, burst_full and table_discard on the final netlist: pass

The release's own sign-off command
----------------------------------

``make signoff RELEASE=3.0`` ran once as one command in a fresh clone of
commit ``3cb804a``, which names the release commit: it checked commit
``90d225b`` out as a work tree, laid out the die there, rebuilt release 2.0
for the ``frozen`` check, ran the sign-off command with ``--release`` and
the own checks at 150 MHz and then at 133 MHz, and the errata runs, held the
DEF to ``releases/release_3.0.sha256`` and ran ``make eco-reproduce``. It
ended with exit 0 after 2,671 s, and no step failed:

.. code-block:: text

   SIGNOFF PASS gallego_ssw_150: 30 passed; not applicable: lock, rebuilt, levels, faults
   targets: every failure is a listed miss of signoff/pending (utilization)
   check-floorplan: every failure is a listed miss of signoff/pending (utilization)
   PASS: the 7 errata runs pass on build/grade_150/flow/final.v, at 150 MHz
   SIGNOFF PASS gallego_ssw: 30 passed; not applicable: lock, rebuilt, levels, faults
   PASS: the 7 errata runs pass on build/grade_150/flow/final.v, at 133 MHz
   PASS: the 7 errata runs pass on the RTL of rtl/, at 133 and 150 MHz
   build/grade_150/flow/final.def: OK
   PASS: the table_gate run fails on the RTL of release 1.0

The ``record`` check passed 25 of 25 figures at each grade against
``runs/signoff.csv``, and every figure equals the record run's: setup
+0.294 and +1.120 ns, hold +0.070 ns, power 63.9 and 57.2 mW, IR drop
0.149% and 0.132%. The listed miss of ``signoff/pending``, a row of the
project's own checks, did not hold the sign-off command's release run back.

Not run
-------

- No simulation with delays; the changed paths are timed only.
- The kit's extra DRC rules ran on their own, not in the sign-off run: no
  marker (run record *DRC extra rules 05*).
- The race-window rows of F-2 that rest on reasoning alone, and the other
  items of the README's *Left open*.
