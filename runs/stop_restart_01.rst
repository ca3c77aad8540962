Stop-restart 01: 200 stops and 50 gates within 50,000 cycles
=============================================================

The specification asks for a stop-restart run within 50,000 ``clk_core``
cycles, with ``clk_smp`` stopped 200 times and ``clk_core`` gated 50 times at
random points, every record bit-exact to the reference model, none lost or
repeated, and no unknown output after any restart. The ``stop_restart`` run
of the testbench had the stops and gates, but it took 97,356 cycles. Its
200th stop came at cycle 93,018 and its 50th gate at cycle 92,104.

Cause
-----

Each stop was followed by a full re-arm over the ring, and the sample stream
waited for it: a ``SPIRAL_NEXT`` write, an ``APPLY`` write and reads of
``APPLY`` until the apply had cleared. A ring frame takes about 20
``clk_ring`` cycles from its first byte to its answer, about 100 ``clk_core``
cycles, so a re-arm took 300 cycles or more. The run averaged 477 cycles per
stop.

Fix
---

The case generator now builds the run from 106 episodes. Each one writes the
next spiral index while one to four crossings are read, then stops
``clk_smp`` once to three times and re-arms the front end once:

- The first stop lands inside a read crossing at a random word, just after
  the last gate word while the last windows and the header drain, or a random
  number of words after the last crossing.
- Further stops follow within 0 to 6 words of the previous restart, while the
  front end is disarmed. Some fall inside a crossing that passes unread.
- The ``APPLY`` write starts as ``stop_req`` of the last stop rises. The stop
  disarms the front end as it is seen, and the apply, pending while
  ``clk_smp`` is stopped, arms it again after the restart. The sample stream
  waits for the answer to that write rather than for reads of ``APPLY``.
  The records of the next crossings carry the new spiral index, and four
  status checks compare the armed bit and the next spiral index in
  ``SMP_STATUS``.
- Stopped times are 10 to 60 ns or 30 to 400 ns, drawn at random.
- Eight episodes pulse the sample reset while ``clk_smp`` is stopped and
  re-arm with a polled apply, and the run ends with the four stops after the
  fourth or fifth window and their polled re-arms, as before.
- The 50 gates keep their kinds. Odd ones close 0 to 200 ns after a point in
  the sample stream, at a random phase of ``clk_core``, for 20 to 900 ns.
  Even ones close 24 to 49 edges after a record, for 30 to 300 ns. A gate
  starts before a read crossing, chosen at random, in each episode that
  begins with fewer gates than a quarter of the stops so far.

The stimulus is seeded (seed 202) and comes from
``python3 model/gen_cases.py --windows 6``, which prints the stops by kind:

.. code-block:: text

   stop_restart: 205 stops (37 inside, 31 drain, 30 between, 59 near,
   36 inside unread, 8 reset, 4 after a window), 50 gates in 106 episodes

A scratch copy of the testbench with monitors on internal signals, not kept,
classified the same run at the moment ``stop_req`` rose or ``core_clk_en``
fell. Of the 205 stop requests, 63 came with a read crossing open, 47 between
read crossings or just after one had closed, 36 inside a crossing that was
not read and 59 with the front end disarmed and no crossing (50 of these less
than 10 cycles after ``stop_ack`` had fallen). 104 came while words were
still in the burst buffer. Of the 50 gates, 24 closed with a crossing open,
14 between crossings, 5 during a stop handshake and 7 while ``clk_smp`` was
stopped. Of the run's 111 sample applies, 14 were requested while ``clk_smp``
was stopped and 2 while ``stop_req`` was still high after the restart.

The testbench now holds the run to the requirement. After the figures, the
``stop_restart`` run fails with BENCH FAIL if there are fewer than 200 stops
or 50 gates, more than 50,000 cycles, or any record lost or repeated. The
figure ``cycles`` counts the rising edges of ``clk_core`` at the pin, which
this run never stops, from the assertion of the power-up resets to the end of
the run's checks, set-up and closing status reads included. A stop is
counted when the testbench stops ``clk_smp``, a gate when ``core_clk_en``
falls.

Result
------

.. code-block:: text

   signoff run signoff/gallego_ssw.toml --only design,bench,coverage --out build/sr_bench -j 4

   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 33 s
   PASS  coverage     3 of 3 items passed, 34 s

   FIGURE cycles 35898
   FIGURE smp_stops 205
   FIGURE core_gates 50
   FIGURE records 272
   FIGURE records_lost 0
   FIGURE records_repeated 0
   BENCH clk_smp stop 200 at cycle 32686, clk_core gate 50 at cycle 32615
   BENCH 272 records, 272 frequency words checked
   BENCH PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - ``clk_core`` cycles of the run
     - 97,356
     - 35,898
   * - cycle of the 200th stop
     - 93,018
     - 32,686
   * - cycle of the 50th gate
     - 92,104
     - 32,615
   * - ``clk_smp`` stops
     - 204
     - 205
   * - ``clk_core`` gates
     - 50
     - 50
   * - records compared, lost, repeated
     - 343, 0, 0
     - 272, 0, 0
   * - all eleven runs in Verilator, simulation time
     - 7.1 s
     - 5.5 s
   * - ``stop_restart`` run in Verilator
     - 0.78 s
     - 0.39 s
   * - coverage, lines and branches
     - 100%, 537 of 538
     - 100%, 537 of 538

The run compares fewer records than before, because crossings are now read
one to four per episode, where the old run read about 1.5 per stop. The one
branch not reached
is the same as before (``ssw_postime``, the ``else`` of the window count
test).

All eleven runs passed in four states with seeds 1 and 2 (the loop of
``make fourstate`` into ``build/sr_fourstate``, 17 s), with the same figures
for ``stop_restart``. The ``stop_restart`` run also passed on the netlist in
``build/flow/final.v`` in four states with seeds 1 and 2.

The mutation check was repeated once on this testbench and these cases. It
catches as many mutants as in *Mutants 01*, with the same four survivors
(7, 29, 101 and 108). The check names the ``stop_restart`` run for one
caught mutant, 20 (``core_tick`` stuck at 1 in the ``rec_valid`` output).

.. code-block:: text

   signoff run signoff/gallego_ssw.toml --only design,bench,coverage,mutants --out build/sr_mut -j 4

   PASS  mutants      2 of 2 items passed, 361 s
   all: 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent, 1 set aside)
   control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

Failing inputs
--------------

The new check was run once on each of two bad inputs, a set of case files
in a folder of its own, with a Verilator build of this testbench in
``build/sr_dev`` (the sign-off command's build options). The case files of
the previous run fail on the cycle count. A case generated with 150 stops in
place of 200 fails on stops and gates:

.. code-block:: text

   cd build/sr_bad_old && ../sr_dev/obj/bench +test=stop_restart +period_ns=7.518
   FIGURE cycles 97356
   BENCH FAIL 732020000 97356 clk_core cycles, 50000 allowed

   python3 model/gen_cases.py --windows 6 --only stop_restart --stops 150 --out build/sr_bad_few/tests/cases
   cd build/sr_bad_few && ../sr_dev/obj/bench +test=stop_restart +period_ns=7.518
   FIGURE smp_stops 154
   FIGURE core_gates 37
   BENCH FAIL 210060000 154 clk_smp stops, 200 required
   BENCH FAIL 210060000 37 clk_core gates, 50 required

Not checked
-----------

- The run measures no latency. Gates hold records back by design, so the
  latency bound does not apply to it. The latency figures come from the
  ``workload`` and ``zones`` runs.
- The lost and repeated checks were not shown failing on a bad input.
  A lost record also fails the existing count of records at the end of
  every run.
- The sign-off command's gate-level runs were not repeated. The netlist run
  above used the four-state simulator only.
- The classification of stop and gate points above comes from a probe that
  reaches inside the design and is not part of the testbench.
