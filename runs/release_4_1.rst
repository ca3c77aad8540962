Release 4.1: three faults of release 4.0 mended, signed off at 150 MHz and at 133 MHz
=====================================================================================

Release 4.1 is release 4.0 with the faults V4-1 to V4-3 of its RTL mended and
the 133 MHz pointer bound halved (V4-4), laid out once by release 4.0's flow
in its outline (run records *Rules 01* and *Route 14*). One GDS and one DEF
are signed off as the 150 MHz grade and as the 133 MHz grade. This record
gives the runs on the RTL, the sign-off of both grades with the own checks,
and the release's own sign-off command.

The function held
-----------------

The testbench and both case sets are locked and unchanged (``signoff lock``
passes at both grades). No locked case file expects anything else after the
mends: the twelve runs pass at both grades on the RTL, on the synthesized
netlist and on the final netlist, and every record and latency is release
4.0's (latency 246.642 ns at 150 MHz and 278.166 ns at 133 MHz). On the
sources of commit ``7aca09b``:

.. code-block:: text

   make test         lock, design, bench, coverage and mutants at 133 and 150 MHz: 5 passed each
   make unit         core path at W = 6, 8 and 12, CORDIC, ring (2456 frames): pass;
                     sample path: 17 passed, 0 failed
   make rules        the 4 rule runs pass on the RTL of rtl/, at 133 and 150 MHz
   make rules-on-4.0 the 4 rule runs fail on their rule on the RTL of release 4.0
   make errata       the 7 errata runs pass on the RTL of rtl/, at 133 and 150 MHz

With the errata and rule runs as extra benches the RTL's lines are covered in
full and 557 of 558 branches (99.821%); the mutation check catches 28 of 30
and 19 of 20. The survivors of every run are mutants 5, 29 and 108, as in
release 4.0 (design review G-1, G-2). By the twelve runs alone, as a release
counts them, control mutant 102 survives as well: it inverts the gate-low term
of the take's new condition, which only matters when a set is applied during
close crossing traffic; ``f2_sample_apply`` catches it, and the twelve runs
apply no set there.

Record run
----------

``make signoff-die SIGNOFF_FLAGS=--record`` in a clean checkout of commit
``7aca09b``, 2,486 s at 8 threads while the kit's extra DRC rules ran beside
it: the die, then at each grade the sign-off command with ``--record`` and
every own check, then the errata and rule runs. The DEF is byte for byte the
working build's (SHA-256 ``e21af6bc...``). A first record run of commit
``a9f2268`` stopped on the mutants check, whose bench could not build the
rule runs' count of acknowledges on the mutants' netlists
(``Can't find definition of 'smp_snap_req'``); the extra bench now runs them
without it (commit ``a54aa67``).

.. code-block:: text

   SIGNOFF PASS gallego_ssw_150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS gallego_ssw: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   === check-views FAILED      (at both grades)
   PASS: the 4 rule runs pass on build/grade_150/flow/final.v, at 150 MHz   (and at 133 MHz)
   PASS: the 7 errata runs pass on the RTL of rtl/, at 133 and 150 MHz
   PASS: the 4 rule runs pass on the RTL of rtl/, at 133 and 150 MHz

Every own check passed at both grades but ``check-views``: ``targets``,
``check-floorplan`` (52.78%), ``test-utilization``, ``scan-shift`` (eight
chains, 620 to 893 flip-flops), the four-state runs on the RTL and the final
netlist, ``acceptance``, ``sram-reset``, ``sram-branches``, the routed class
tables, the errata and rule runs on the final netlist, the further draws,
``check-pins``, ``test-check-pins`` and ``test-check-floorplan``. The view
check's misses are release 4.0's, the same at both grades:

.. code-block:: text

   Views: table slow budget clk_smp in hold flat 0.934 block 0.949 difference 0.015
   Views: table fast budget clk_smp in hold flat 0.56 block 0.571 difference 0.011
   Views: table typ budget clk_smp in hold flat 0.691 block 0.704 difference 0.013

The row ``check-views`` in ``signoff/pending`` lists it.

.. list-table:: Sign-off figures of the record run
   :header-rows: 1

   * - Figure
     - 150 MHz
     - 133 MHz
   * - setup, func slow / fast
     - +0.273 / +2.220 ns
     - +1.099 / +2.942 ns
   * - setup, shift slow / fast
     - +1.457 / +2.831 ns
     - +2.357 / +3.231 ns
   * - hold, fast / slow
     - +0.102 / +0.325 ns
     - +0.102 / +0.325 ns
   * - recovery slow, removal fast
     - +1.465 / +0.347 ns
     - +1.865 / +0.347 ns
   * - power on the running workload
     - 46.02 mW (release 4.0: 45.87)
     - 41.21 mW (release 4.0: 41.08)
   * - clock power
     - 10.75 mW
     - 9.58 mW
   * - IR drop VDD / VSS
     - 0.157% / 0.130%
     - 0.140% / 0.116%
   * - clock slew at register pins, typical
     - 69.0 ps (limit 150)
     - 69.0 ps
   * - latency, workload
     - 246.642 ns
     - 278.166 ns
   * - die area
     - 2,575,454 um2 (at most 2,676,812)
     - the same
   * - cells (buffers and ties aside), DRC, LVS
     - 32,886; 0 violations; clean
     - the same

At 133 MHz the bound of the burst buffer's pointers, flags and flag clears is
now 3.7 ns, and the recovery slack of the flag clears falls from +4.924 to
+1.865 ns accordingly; the sign-off's exceptions count the same 58 paths.

The release's own sign-off
--------------------------

``make signoff RELEASE=4.1`` ran once as one command in a clean clone of
commit ``e58b639``, 2,209 s: it checked release 4.1 out at ``67046b5`` as a
work tree, built the die there, and ran ``make signoff-die
SIGNOFF_FLAGS=--release``, then held the DEF to the released one and ran
``make eco-reproduce``. The work tree has no lock beside it, so ``lock`` is
N/A there; ``signoff lock`` passes in the tree.

.. code-block:: text

   SIGNOFF PASS gallego_ssw_150: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS gallego_ssw: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   record    0 figures are not in runs/signoff.csv (--record writes them); 0 recorded figures were not measured
   coverage  branches 99.642 % (at least 90), 556 of 558 covered
   mutants   90 % (at least 85), 27 of 30 caught; control 90 % (at least 70), 18 of 20 caught
   === release DEF
   build/grade_150/flow/final.def: OK
   PASS: the table_gate run fails on the RTL of release 1.0

Every figure equals the record run's. The own checks gave the same results
as in the record run: all passing but ``check-views``, whose row stands in
``signoff/pending``, and the errata and rule runs passed on the RTL and the
final netlist at both grades. At a release the bench counts the twelve runs
alone: branches 99.642% (the window count of 15 and the integrator's
positive saturation uncovered, as in releases 3.1 and 4.0), mutants 27 of 30
and 18 of 20 (release 4.0: 27 of 30 and 19 of 20). The survivors of the
twelve runs are mutants 5, 13, 29, 102 and 108; 13 and 102 are caught by the
errata runs, the others change nothing at the ports.

``make releases`` in another clean clone of ``e58b639`` rebuilt releases 1.0
to 4.1 from their commits, each DEF equal to the released one, in 1,001 s.
The die and the ``PINS`` sections of the DEFs of releases 4.0 and 4.1 are
byte for byte the same. The kit's extra DRC rules found no marker on the GDS
(run record *DRC extra rules 08*).
CI (``.ci/run``, 35 steps with the rule runs passing and failing on release
4.0's RTL) passed in 1,097 s on a clean clone of ``f939c22`` with an empty
home.
