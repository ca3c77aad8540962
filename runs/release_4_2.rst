Release 4.2: the short take mended, signed off with --record, not released
===========================================================================

Release 4.2 is release 4.1 with the take of a waiting sample set mended for
crossings whose last window closes within three words of its mark word
(design review V41-1 and V41-2), laid out once by the 150 MHz flow in release
4.0's outline (run records *Rules 02*, *Rules 03*, *Route 15* and *Route
16*). One GDS and one DEF are signed off as the 150 MHz grade and as the
133 MHz grade. This record gives the runs on the RTL, the record run of both
grades with the own checks, and the release run.

The function held
-----------------

The testbench and both case sets are locked and unchanged (``signoff lock``
passes in the tree). No locked case file expects anything else after the
mend: the twelve runs pass at both grades on the RTL and on the final
netlist, and every latency is release 4.1's (246.64 ns at 150 MHz and
278.17 ns at 133 MHz). From the record run on the sources of commit
``78107ae`` and, for ``make rules-on-4.1``, the CI run of commit ``09de290``:

.. code-block:: text

   make rules        the 10 rule runs pass on the RTL of rtl/ (the last 2 at W = 12), at 133 and 150 MHz
   make rules-on-4.1 the 5 rule runs fail on their rule on the RTL of release 4.1
                     (the last 2 at W = 12), at 133 and 150 MHz
   make errata       the 7 errata runs pass on the RTL of rtl/, at 133 and 150 MHz

With the errata and rule runs as extra benches the RTL's lines are covered in
full and 571 of 572 branches (99.825%); the mutation check catches 28 of 30
and 19 of 20 at both grades. The survivors of every run are mutants 6, 30
and 108 (design review G-1 and G-2 for 30 and 108).

Record run
----------

``make signoff-die SIGNOFF_FLAGS=--record`` in a clean checkout of commit
``78107ae``, 2,607 s at 8 threads on a machine that ran nothing else: the
die, then at each grade the sign-off command with ``--record`` and every own
check, then the errata and rule runs. The DEF is byte for byte the working
build's of commit ``79cb524`` (SHA-256 ``72af2f16...``). The checkout has no
lock beside it, so ``lock`` is N/A there.

.. code-block:: text

   SIGNOFF PASS gallego_ssw_150: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS gallego_ssw: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   Views: PASS block slow, every budgeted port at most 0.01 ns better and 0.05 ns worse than the flat netlist
   SRAM branches: PASS every delay cell in front of an SRAM input drives that branch only
   PASS: the 8 rule runs pass on build/grade_150/flow/final.v, at 150 MHz   (and at 133 MHz)
   PASS: the 7 errata runs pass on the RTL of rtl/, at 133 and 150 MHz
   PASS: the 10 rule runs pass on the RTL of rtl/ (the last 2 at W = 12), at 133 and 150 MHz

Every own check passed at both grades: ``targets``, ``check-floorplan``
(52.92%), ``test-utilization``, ``scan-shift`` (eight chains, 577 to 891
flip-flops), the four-state runs on the RTL and the final netlist,
``acceptance``, ``sram-reset``, ``sram-branches``, ``check-views``, the
routed class tables, the errata and rule runs on the final netlist, the
further draws, ``check-pins``, ``test-check-pins`` and
``test-check-floorplan``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 150 MHz
     - 133 MHz
   * - setup, func slow / fast
     - +0.142 / +2.378 ns
     - +0.968 / +3.204 ns
   * - setup, shift slow / fast
     - +1.818 / +2.950 ns
     - +2.718 / +3.350 ns
   * - hold, fast / slow, both modes
     - +0.109 / +0.294 ns
     - +0.109 / +0.294 ns
   * - recovery, slow / removal, fast
     - +1.356 / +0.259 ns
     - +1.756 / +0.259 ns
   * - latency, bound
     - 246.64 ns, 266.64 ns
     - 278.17 ns, 300.72 ns
   * - throughput
     - 1,200.1 MS/s
     - 1,064.1 MS/s
   * - stop-restart (bench)
     - 207 stops, 50 gates
     - 205 stops, 50 gates
   * - power, ``workload``, typical (estimate)
     - 44.27 mW
     - 39.66 mW
   * - IR drop, VDD / VSS
     - 0.140% / 0.141%
     - 0.124% / 0.125%
   * - mutants all / control, every run
     - 28 of 30 / 19 of 20
     - 28 of 30 / 19 of 20
   * - mutants all / control, twelve runs alone
     - 25 of 30 / 18 of 20
     - 25 of 30 / 18 of 20

The worst setup path at 150 MHz runs from ``u_frontend.previous_word[14]``
through offset trees to the configuration clock gate
(``u_smp_config.u_cfg_gate``). The worst hold at the fast corner is an SRAM
address input, ``u_postime.table_addr[2]`` to ``u_hist1``'s ``A_ADDR[2]``.

Release run
-----------

``make signoff-die SIGNOFF_FLAGS=--release`` in a clean checkout of commit
``4dc8ad4``, 2,323 s at 8 threads. There is no ``RELEASE_COMMIT_4.2``, so the
run was made in the checkout, not through ``make signoff RELEASE=4.2``. The
DEF is the record run's (SHA-256 ``72af2f16...``).

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 636 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
         note: survivor 4 (all): rtl/ssw_csa_tree.sv:34: u_frontend.g_offset[1].u_metric_tree...a[1] stuck at 0 in 'a ^ b'
         note: survivor 26 (all): rtl/ssw_frontend.sv:322: bit 1 of the value after 'position = 3'(j);' stuck at 1
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF FAIL gallego_ssw_150 (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF FAIL gallego_ssw (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, rebuilt, levels, faults

At a release the bench counts the twelve runs alone, and they catch 25 of 30
mutants and 18 of 20 at both grades. The all-modules bar asks for 26, so the
mutants check fails and nothing else does. The survivors are mutants 4, 6,
13, 26 and 30 and control mutants 102 and 108 (run record *Rules 03*).
``record`` passed: every figure equals the record run's. Every own check
passed at both grades, as in the record run, and the errata and rule runs
passed. Release 4.2 is therefore not signed off. A run of the locked
testbench that catches mutant 4, 13 or 26 would meet the bar: a case set
like ``mark_threshold`` or ``take_after_short_end_sweep``, or the errata run
``r3_reload_smp``. The twelve-run list has no room for one, and the bench and
case sets are locked.

CI
--

``.ci/run`` passed 36 of 36 steps in 1,349 s on a clean checkout of commit
``09de290`` with an empty home, ``make formal-cordic`` among them, on a
machine that ran nothing else.

Not run
-------

``make releases`` and the kit's extra DRC rules were not run for release
4.2. The per-unit power split was not run.
